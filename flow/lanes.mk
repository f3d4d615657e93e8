# cell counts of both levels at one and at two pixel lanes, from the same RTL, for the sizing record in runs/
LANES_DIR := build/lanes

.PHONY: lanes-count

lanes-count: $(foreach n,1 2,$(LANES_DIR)$(n)/ddc_chan/cells.json $(LANES_DIR)$(n)/ddc_top/cells.json)
	@for n in 1 2; do for level in ddc_chan ddc_top; do \
		$(PYTHON) -c "import json, sys; print('LANES', sys.argv[1], sys.argv[2], json.load(open(sys.argv[3]))['logic_cells'])" \
			$$n $$level $(LANES_DIR)$$n/$$level/cells.json; done; done

# the lane count is the default of each level's LANES parameter, so a copy of the RTL carries the value
$(LANES_DIR)%/rtl.stamp: $(TOP_RTL)
	mkdir -p $(LANES_DIR)$*/rtl
	cp $(TOP_RTL) $(LANES_DIR)$*/rtl/
	sed -i -E 's/(parameter int LANES = )2/\1$*/' $(LANES_DIR)$*/rtl/ddc_top.sv $(LANES_DIR)$*/rtl/ddc_chan.sv
	touch $@

$(LANES_DIR)%/ddc_chan/cells.json: $(LANES_DIR)%/rtl.stamp constraints/ddc_chan.func.sdc tools/synth.tcl
	$(call synthesize,ddc_chan,$(LANES_DIR)$*/ddc_chan/synth.v,constraints/ddc_chan.func.sdc,$(addprefix $(LANES_DIR)$*/,$(CHAN_RTL)),$(CHAN_SRAMS),,,)
	$(PYTHON) scripts/netlist_cells.py $(LANES_DIR)$*/ddc_chan/synth.v --top ddc_chan $(call lefs_of,$(CHAN_SRAMS)) -o $@

$(LANES_DIR)%/ddc_top/cells.json: $(LANES_DIR)%/rtl.stamp constraints/ddc_top.func.sdc tools/synth.tcl
	$(call synthesize,ddc_top,$(LANES_DIR)$*/ddc_top/synth.v,constraints/ddc_top.func.sdc,$(addprefix $(LANES_DIR)$*/,$(TOP_RTL)),$(TOP_SRAMS),ddc_chan,,)
	$(PYTHON) scripts/netlist_cells.py $(LANES_DIR)$*/ddc_top/synth.v --top ddc_top $(call lefs_of,$(TOP_SRAMS)) -o $@
