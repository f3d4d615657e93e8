# hand-off views for chip integration: GDS, LEF, Liberty, netlists, parasitics and constraints of both
# levels, the netlists and parasitics as the sign-off runs wrote and extracted them
HANDOFF := build/handoff
CORNER_NAMES := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

.PHONY: handoff

handoff: $(HANDOFF)/ddc_top_slow.lib
	mkdir -p $(HANDOFF)
	cp $(TOP)/final.gds $(HANDOFF)/ddc_top.gds
	cp $(CHAN)/final.gds $(HANDOFF)/ddc_chan.gds
	cp $(VIEWS) $(HANDOFF)/
	cp $(SIGNOFF_TOP_OUT)/layout/final.v $(HANDOFF)/ddc_top.v
	cp $(SIGNOFF_CHAN_OUT)/layout/final.v $(HANDOFF)/ddc_chan.v
	for corner in $(CORNER_NAMES); do \
		cp $(SIGNOFF_TOP_OUT)/parasitics/$$corner.spef $(HANDOFF)/ddc_top_$$corner.spef; \
		cp $(SIGNOFF_CHAN_OUT)/parasitics/$$corner.spef $(HANDOFF)/ddc_chan_$$corner.spef; \
	done
	cp constraints/ddc_top.func.sdc constraints/ddc_top.shift.sdc constraints/ddc_chan.func.sdc \
		constraints/ddc_chan.shift.sdc $(HANDOFF)/
	ls -l $(HANDOFF)

top_views.files = flow/top_views.tcl flow/ddc_top.cfg.tcl constraints/ddc_top.func.sdc
top_views.command = mkdir -p $(HANDOFF) && for corner in fast typ slow; do \
	HANDOFF=$(HANDOFF) CORNER=$$corner $(call layout,flow/top_views.tcl,$(HANDOFF)/views_$$corner.log); done

$(HANDOFF)/ddc_top_slow.lib: $(TOP)/6_1_eco.def $(VIEWS) $(STAMPS)/top_views.sha256
	$(top_views.command)
