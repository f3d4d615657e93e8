# Functional ECO of release 1.4 on release 1.3's routed top: NINTH counts every drop. The frozen sources
# stay as released; the patches below are applied to a copy of them, which is synthesized with the
# top's own script for the ECO's reference netlist.

ECO := build/ddc_top-ninth
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/ninth/rtl.patch $(wildcard eco/ninth/tb.patch)
ECO_RTL := $(addprefix $(ECO_SRC)/,$(TOP_RTL))

.PHONY: eco-src eco-frozen-src eco-synth eco-layout signoff-eco

eco-src: $(ECO_SRC)/applied

# the copy holds rtl/ and tb/ as committed, with the patches applied in order
eco_src.files = $(ECO_PATCHES) $(TOP_RTL) $(wildcard tb/*.sv)
eco_src.command = rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r rtl tb $(ECO_SRC)/ && \
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done && \
	echo $(ECO_PATCHES) > $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(STAMPS)/eco_src.sha256
	$(eco_src.command)

# the released RTL with the ECO's testbench, which must fail on NINTH alone
ECO_FROZEN := $(ECO)/frozen

eco-frozen-src: $(ECO_FROZEN)/applied

eco_frozen.files = eco/ninth/tb.patch $(TOP_RTL) $(wildcard tb/*.sv)
eco_frozen.command = rm -rf $(ECO_FROZEN) && mkdir -p $(ECO_FROZEN) && cp -r rtl tb $(ECO_FROZEN)/ && \
	patch -s -p1 -d $(ECO_FROZEN) < eco/ninth/tb.patch && echo eco/ninth/tb.patch > $(ECO_FROZEN)/applied

$(ECO_FROZEN)/applied: $(STAMPS)/eco_frozen.sha256
	$(eco_frozen.command)

# reference netlist: the patched copy through the top's own synthesis script and constraints
eco-synth: $(ECO)/synth.v

eco_synth.files = $(ECO_PATCHES) $(TOP_RTL) constraints/ddc_top.func.sdc tools/synth.tcl designs/ddc_top.json
eco_synth.command = $(call synthesize,ddc_top,$(ECO)/synth.v,constraints/ddc_top.func.sdc,$(ECO_RTL),$(TOP_SRAMS),ddc_chan,$(CHAN)/views/ddc_chan_slow.lib,$(CHAN)/views/ddc_chan.lef,$(TOP_RESET_CLOCKS))

$(ECO)/synth.v: $(ECO_SRC)/applied $(VIEWS) $(STAMPS)/eco_synth.sha256
	$(eco_synth.command)

# the changed registers' cones, taken from the reference netlist
eco_cones.files = scripts/eco_cones.py eco/ninth/registers.txt
eco_cones.command = $(PYTHON) scripts/eco_cones.py $(ECO)/synth.v --liberty $(CELL_LIB_SLOW) \
	--registers eco/ninth/registers.txt --prefix eco_ninth -o $(ECO)/cones.tcl

$(ECO)/cones.tcl: $(ECO)/synth.v $(STAMPS)/eco_cones.sha256
	$(eco_cones.command)

# the change on release 1.3's routed top: only the new cells are placed and only the changed nets routed
eco-layout: $(ECO)/6_2_ninth.def $(ECO)/final.gds

eco_layout.files = flow/eco_ninth.tcl eco/ninth/removed.txt constraints/ddc_top.shift.sdc $(TOP_STAGE_SCRIPTS)
eco_layout.command = ECO_DIR=$(ECO) LEVEL=ddc_top $(call layout,flow/eco_ninth.tcl,$(ECO)/eco.log)

$(ECO)/6_2_ninth.def: $(TOP)/6_1_eco.def $(ECO)/cones.tcl $(VIEWS) $(STAMPS)/eco_layout.sha256
	$(eco_layout.command)

eco_gds.files = scripts/gds_merge.py
eco_gds.command = $(PYTHON) scripts/gds_merge.py $(ECO)/6_2_ninth.def --tech $(PLATFORM_DIR)/sg13g2.lyt \
	$(foreach f,$(TOP_LEFS),--lef $(f)) $(foreach f,$(TOP_GDS),--gds $(f)) -o $(ECO)/final.gds \
	> $(ECO)/gds.log 2>&1 || { cat $(ECO)/gds.log; exit 1; }

$(ECO)/final.gds: $(ECO)/6_2_ninth.def $(CHAN)/final.gds $(VIEWS) $(STAMPS)/eco_gds.sha256
	$(eco_gds.command)

# sign-off of the changed top, beside the top's own
SIGNOFF_ECO_OUT ?= build/signoff/ddc_top-ninth

signoff_eco.files = $(SIGNOFF_FILES) $(ECO_PATCHES) flow/ddc_top.cfg.tcl
signoff_eco.command = taskset -c $(CPUS) signoff run signoff/ddc_top-ninth.toml -j $(THREADS) $(SIGNOFF_FLAGS)

$(SIGNOFF_ECO_OUT)/inputs.sha256: $(STAMPS)/signoff_eco.sha256 $(ECO_SRC)/applied $(ECO)/synth.v $(ECO)/6_2_ninth.def \
                                  $(ECO)/final.gds $(TOP)/6_1_eco.def $(CHAN)/final.gds $(VIEWS)
	$(call signoff_run,$(signoff_eco.command),$(SIGNOFF_ECO_OUT),$<)

signoff-eco: $(SIGNOFF_ECO_OUT)/inputs.sha256
	@tail -n 1 $(SIGNOFF_ECO_OUT)/signoff.log

# The own checks on the changed top: scan shift against the stage's stitching record, unknown outputs after
# reset on the patched RTL and both netlists, flat timing in both modes at both corners against the partition's
# unchanged budgets, the floorplan targets and the stricter antenna reading.
ECO_OWN := $(OWN)/eco

.PHONY: own-checks-eco scan-eco xcheck-eco flat-timing-eco floorplan-eco antenna-strict-eco

own-checks-eco: scan-eco xcheck-eco flat-timing-eco floorplan-eco antenna-strict-eco

scan-eco: $(ECO)/6_2_ninth.def $(CHAN)/6_final.def
	$(PYTHON) scripts/scan_shift.py ddc_top --netlist $(ECO)/6_2_ninth.v --record $(ECO)/scan_record.log \
		--partition-netlist $(CHAN)/6_final.v --partition-record $(CHAN)/place.log --work $(ECO_OWN)/scan

xcheck-eco: $(ECO)/synth.v $(ECO)/6_2_ninth.def $(CHAN)/6_final.def $(ECO_SRC)/applied
	$(PYTHON) scripts/xcheck.py top-rtl top-netlist top-layout --top-design ddc_top-ninth --chan-netlist $(CHAN)/6_final.v \
		--top-netlist $(ECO)/synth.v --top-layout $(ECO)/6_2_ninth.v --work $(ECO_OWN)/xcheck

flat-timing-eco: $(SIGNOFF_ECO_OUT)/inputs.sha256
	$(PYTHON) scripts/flat_timing.py --top-netlist $(SIGNOFF_ECO_OUT)/layout/final.v \
		--top-parasitics $(SIGNOFF_ECO_OUT)/parasitics --chan-netlist $(CHAN_SIGNOFF)/layout/final.v \
		--chan-parasitics $(CHAN_SIGNOFF)/parasitics --work $(ECO_OWN)/flat

floorplan-eco: $(ECO)/6_2_ninth.def $(TOP)/cells.json
	$(PYTHON) scripts/check_floorplan.py ddc_top --def $(ECO)/6_2_ninth.def

antenna-strict-eco: $(ECO)/final.gds
	$(PYTHON) scripts/antenna_strict.py $(ECO)/final.gds ddc_top --work $(ECO_OWN)/antenna_strict --threads $(THREADS)

# where the ECO changed the routed top: added cells red, removed ones blue
eco_picture.files = scripts/eco_picture.py
eco_picture.command = $(PYTHON) scripts/eco_picture.py $(TOP)/6_1_eco.def $(ECO)/6_2_ninth.def \
	$(foreach f,$(CHAN)/views/ddc_chan.lef $(foreach m,$(TOP_SRAMS),$(SRAM_DIR)/lef/$(m).lef),--lef $(f)) \
	-o doc/img/ddc_top_eco_ninth.png

doc/img/ddc_top_eco_ninth.png: $(ECO)/6_2_ninth.def $(STAMPS)/eco_picture.sha256
	$(eco_picture.command)
