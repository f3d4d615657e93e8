# hand-off views for chip integration: GDS, LEF, Liberty, netlists, parasitics and constraints of both
# levels, the netlists and parasitics as the sign-off runs wrote and extracted them, listed in MANIFEST.tsv
HANDOFF := build/handoff
HANDOFF_TOP_LAYOUT := $(TOP)/6_1_eco
HANDOFF_TOP_GDS := $(TOP)/final.gds
HANDOFF_TOP_SIGNOFF := $(SIGNOFF_TOP_OUT)
HANDOFF_FILES := flow/handoff_files.tsv
HANDOFF_TAG :=
CORNER_NAMES := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

.PHONY: handoff handoff-views handoff-manifest-bad gds-readback gds-readback-bad pins pins-bad

handoff:
	$(MAKE) handoff-views

handoff-views: $(HANDOFF)/ddc_top_slow.lib $(HANDOFF)/gds_readback.txt
	mkdir -p $(HANDOFF)
	rm -f $(HANDOFF)/MANIFEST.tsv
	cp $(HANDOFF_TOP_GDS) $(HANDOFF)/ddc_top.gds
	cp $(CHAN)/final.gds $(HANDOFF)/ddc_chan.gds
	cp $(VIEWS) $(HANDOFF)/
	cp $(HANDOFF_TOP_SIGNOFF)/layout/final.v $(HANDOFF)/ddc_top.v
	cp $(SIGNOFF_CHAN_OUT)/layout/final.v $(HANDOFF)/ddc_chan.v
	for corner in $(CORNER_NAMES); do \
		cp $(HANDOFF_TOP_SIGNOFF)/parasitics/$$corner.spef $(HANDOFF)/ddc_top_$$corner.spef; \
		cp $(SIGNOFF_CHAN_OUT)/parasitics/$$corner.spef $(HANDOFF)/ddc_chan_$$corner.spef; \
	done
	cp constraints/ddc_top.func.sdc constraints/ddc_top.shift.sdc constraints/ddc_chan.func.sdc \
		constraints/ddc_chan.shift.sdc $(HANDOFF)/
	$(if $(HANDOFF_EXTRA),cp $(HANDOFF_EXTRA) $(HANDOFF)/ddc_top_mask_changes.txt)
	$(call manifest,$(HANDOFF),$(HANDOFF_FILES),$(HANDOFF_TOP_SIGNOFF),$(SIGNOFF_CHAN_OUT),$(HANDOFF)/MANIFEST.tsv)

# every listed file with its level, corner or mode, kind, size, sha256, the commit and the sign-off run it
# came from; a missing or empty file fails it
# $(call manifest,FOLDER,LISTING,TOP RUN,PARTITION RUN,OUTPUT)
manifest = $(PYTHON) scripts/handoff_manifest.py $(1) --files $(2) --signoff ddc_top=$(3) --signoff ddc_chan=$(4) -o $(5)

HANDOFF_BAD := tests/cases/handoff_bad
HANDOFF_BAD_RUN := $(HANDOFF_BAD)/signoff

handoff-manifest-bad:
	mkdir -p build/handoff_bad
	! $(call manifest,$(HANDOFF_BAD)/handoff,$(HANDOFF_BAD)/files.tsv,$(HANDOFF_BAD_RUN),$(HANDOFF_BAD_RUN),build/handoff_bad/MANIFEST.tsv) \
		> build/handoff_bad/manifest.log 2>&1
	grep -q "^FAIL $(HANDOFF_BAD)/handoff/ddc_chan.v: missing" build/handoff_bad/manifest.log \
		|| { cat build/handoff_bad/manifest.log; exit 1; }
	grep -q "^FAIL $(HANDOFF_BAD)/handoff/ddc_chan.shift.sdc: empty" build/handoff_bad/manifest.log \
		|| { cat build/handoff_bad/manifest.log; exit 1; }
	grep -q "^FAIL sign-off run $(HANDOFF_BAD)/signoff: no verdict" build/handoff_bad/manifest.log \
		|| { cat build/handoff_bad/manifest.log; exit 1; }
	test ! -e build/handoff_bad/MANIFEST.tsv
	! $(call manifest,$(HANDOFF_BAD)/handoff,$(HANDOFF_BAD)/files.tsv,$(HANDOFF_BAD)/signoff_118,$(HANDOFF_BAD)/signoff_130,build/handoff_bad/MANIFEST.tsv) \
		> build/handoff_bad/grades.log 2>&1
	grep -q "^FAIL the sign-off runs give different core clock periods: {'ddc_chan': 7.69, 'ddc_top': 8.47}" \
		build/handoff_bad/grades.log || { cat build/handoff_bad/grades.log; exit 1; }
	! $(call manifest,$(HANDOFF_BAD)/handoff,$(HANDOFF_BAD)/files.tsv,$(HANDOFF_BAD)/signoff_118,$(HANDOFF_BAD)/signoff_none,build/handoff_bad/MANIFEST.tsv) \
		> build/handoff_bad/no_grade.log 2>&1
	grep -q "^FAIL sign-off run of ddc_chan: no period_ns, so the grade is not known" build/handoff_bad/no_grade.log \
		|| { cat build/handoff_bad/no_grade.log; exit 1; }
	test ! -e build/handoff_bad/MANIFEST.tsv
	@echo "handoff-manifest-bad: the manifest failed on the missing file, the empty file, the missing verdict and the two grades, as it must"

# the assembled top read back: its box against the outline, and the partitions and SRAMs counted in the
# flattened hierarchy
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
READBACK_COUNTS := --partition ddc_chan=4 --sram RM_IHPSG13_2P_256x32_c2_bm_bist=8 \
	--sram RM_IHPSG13_2P_512x32_c2_bm_bist=1 --sram RM_IHPSG13_1P_512x64_c2_bm_bist=4 \
	--sram RM_IHPSG13_2P_512x16_c2_bm_bist=4
readback = $(KLAYOUT_PYTHON) scripts/gds_readback.py $(1) --outline $(OUTLINE) --top ddc_top $(READBACK_COUNTS)

gds-readback: $(HANDOFF)/gds_readback.txt

$(HANDOFF)/gds_readback.txt: $(HANDOFF_TOP_GDS) scripts/gds_readback.py $(OUTLINE)
	mkdir -p $(HANDOFF)
	$(call readback,$<) > $@.new 2>&1 || { cat $@.new; rm $@.new; exit 1; }
	mv $@.new $@
	tail -n 1 $@

# the partition's GDS is no top: wrong cell, box and counts
gds-readback-bad: $(CHAN)/final.gds scripts/gds_readback.py
	mkdir -p build/readback_bad
	! $(call readback,$(CHAN)/final.gds) > build/readback_bad/readback.log 2>&1
	grep -q "^FAIL top cell is ddc_chan, not ddc_top" build/readback_bad/readback.log \
		|| { cat build/readback_bad/readback.log; exit 1; }
	grep -q "^FAIL box .* is not the outline" build/readback_bad/readback.log \
		|| { cat build/readback_bad/readback.log; exit 1; }
	grep -q "^FAIL 0 instances of ddc_chan" build/readback_bad/readback.log \
		|| { cat build/readback_bad/readback.log; exit 1; }
	@echo "gds-readback-bad: the readback failed on the partition's GDS, as it must"

top_views$(HANDOFF_TAG).files = flow/top_views.tcl flow/ddc_top.cfg.tcl constraints/ddc_top.func.sdc
top_views$(HANDOFF_TAG).command = mkdir -p $(HANDOFF) && for corner in fast typ slow; do \
	HANDOFF=$(HANDOFF) TOP_LAYOUT=$(HANDOFF_TOP_LAYOUT) CORNER=$$corner \
	$(call layout,flow/top_views.tcl,$(HANDOFF)/views_$$corner.log); done

$(HANDOFF)/ddc_top_slow.lib: $(HANDOFF_TOP_LAYOUT).def $(VIEWS) $(STAMPS)/top_views$(HANDOFF_TAG).sha256
	$(top_views$(HANDOFF_TAG).command)

# pin plan of both levels from the current layouts; it reads them as they stand and rebuilds nothing, so
# name the runs that wrote them
PIN_RUNS ?= top-47 and route-18, release 1.7
PIN_LEF := $(CHAN)/views/ddc_chan.lef
PIN_DEF := $(TOP)/6_1_eco.def
PIN_PLANS := flow/pins/ddc_top.pins flow/pins/ddc_chan.pins

pins:
	$(PYTHON) scripts/pin_plan.py --lef $(PIN_LEF) --def $(PIN_DEF) --runs "$(PIN_RUNS)" $(foreach plan,$(PIN_PLANS),--plan $(plan)) \
		-o doc/pins.rst

# pins off every edge and an unreadable pin shape must each fail the pin plan
PIN_BAD := tests/cases/pin_plan_bad

pins-bad:
	mkdir -p build/pins_bad
	! $(PYTHON) scripts/pin_plan.py --lef $(PIN_BAD)/ddc_chan.lef --def $(PIN_BAD)/ddc_top.def \
		-o build/pins_bad/pins.rst > build/pins_bad/edges.log 2>&1
	grep -q "^FAIL top pin smp_valid: .* on no single edge of the die" build/pins_bad/edges.log \
		|| { cat build/pins_bad/edges.log; exit 1; }
	grep -q "^FAIL ddc_chan pin ring_in\[0\]: .* on no single edge of the partition" build/pins_bad/edges.log \
		|| { cat build/pins_bad/edges.log; exit 1; }
	! $(PYTHON) scripts/pin_plan.py --lef $(PIN_BAD)/ddc_chan_unreadable.lef --def $(PIN_BAD)/ddc_top.def \
		-o build/pins_bad/pins.rst > build/pins_bad/unreadable.log 2>&1
	grep -q "^FAIL pin ring_out\[0\]: cannot read RECT" build/pins_bad/unreadable.log \
		|| { cat build/pins_bad/unreadable.log; exit 1; }
	test ! -e build/pins_bad/pins.rst
	@echo "pins-bad: the pin plan failed on both bad inputs, as it must"
