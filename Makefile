include tools/tools.mk

SHELL := /bin/bash
PYTHON ?= python3

CHAN := build/ddc_chan
TOP := build/ddc_top
CHAN_SRAMS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist
TOP_SRAMS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
rtl_of = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(1)'))['files']))")
CHAN_RTL := $(call rtl_of,designs/ddc_chan.json)
TOP_RTL := $(call rtl_of,designs/ddc_top.json)
# each reset port of the top with the clock of its synchronizer
TOP_RESET_CLOCKS := rst_n clk ring_rst_n ring_clk up_rst_n up_clk
lefs_of = $(foreach m,$(1),--macro-lef $(SRAM_DIR)/lef/$(m).lef)
PLACE_SCRIPTS := flow/common.tcl flow/checks.tcl flow/place.tcl flow/supplies.tcl flow/tracks.tcl \
                 flow/scan_swap.tcl flow/scan_stitch.tcl flow/pin_plan.tcl flow/spares.tcl
STAGE_SCRIPTS := flow/corners.tcl flow/checks.tcl flow/ddc_chan.cfg.tcl constraints/ddc_chan.func.sdc
CHAN_LEFS := $(TECH_LEF) $(CELL_LEF) $(foreach m,$(CHAN_SRAMS),$(SRAM_DIR)/lef/$(m).lef)
CHAN_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach m,$(CHAN_SRAMS),$(SRAM_DIR)/gds/$(m).gds)
TOP_STAGE_SCRIPTS := flow/corners.tcl flow/checks.tcl flow/ddc_top.cfg.tcl constraints/ddc_top.func.sdc
TOP_LEFS := $(TECH_LEF) $(CELL_LEF) $(foreach m,$(TOP_SRAMS),$(SRAM_DIR)/lef/$(m).lef) $(CHAN)/views/ddc_chan.lef
TOP_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach m,$(TOP_SRAMS),$(SRAM_DIR)/gds/$(m).gds) $(CHAN)/final.gds
SIGNOFF_CHAN_OUT ?= build/signoff/ddc_chan
SIGNOFF_TOP_OUT ?= build/signoff/ddc_top
VIEWS := $(CHAN)/views/ddc_chan.lef $(CHAN)/views/ddc_chan_slow.lib $(CHAN)/views/ddc_chan_typ.lib $(CHAN)/views/ddc_chan_fast.lib

# The outline is fixed at RTL freeze. outline-check derives it again from the current cell areas,
# for comparison only; a development run may point TOP_CELLS at a planned figure.
OUTLINE := flow/outline.tcl
TOP_CELLS ?= $(TOP)/area/cells.json

# sign-off groups run in CI: coverage joined at RTL freeze, mutants once the testbench passed
CI_CHECKS ?= lock,design,bench,coverage,mutants


.PHONY: ci-parts model cases outline-check synth-chan place-chan cts-chan grt-chan route-chan finish-chan views-chan signoff-chan \
        synth-top units-top place-top cts-top grt-top route-top eco-top finish-top signoff-top pictures ci ci-signoff-top \
        ci-signoff-chan ci-flow ci-equivalence ci-early-chan ci-early-top ci-floorplan ci-benches ci-checks unit-latch-bad signoff \
        clean FORCE

.DEFAULT_GOAL := ci

# Every stage depends on its stamp, build/stamps/NAME.sha256, which holds the sha256 of the stage's committed
# input files (NAME.files) and of its command (NAME.command) with the kit's folders. A stamp is rewritten only
# when one of them changes, so the new file dates of a fresh checkout redo nothing. Outputs of earlier stages
# stay plain prerequisites. The thread count and CPU set change no result and are left out of the stamps.
# Stamps are made under make -n too, so a dry run lists only the stages that would be redone.
STAMPS := build/stamps

# $(call stamp_command,NAME) writes the command of stage NAME with the kit's folders beside its stamp
stamp_command = $(if $($(1).files),,$(error no input files for the stamp $(1)))$(file >$(STAMPS)/$(1).command,$($(1).command) \
	$(PLATFORM_DIR) $(SRAM_DIR))

$(STAMPS)/%.sha256: override THREADS = any
$(STAMPS)/%.sha256: override CPUS = any
$(STAMPS)/%.sha256: override SIGNOFF_FLAGS =
$(STAMPS)/%.sha256: FORCE | $(STAMPS)
	+@$(call stamp_command,$*)sha256sum $($*.files) $(STAMPS)/$*.command > $@.new && \
		{ cmp -s $@.new $@ && rm $@.new || { echo "$*: inputs changed"; mv $@.new $@; }; }

$(STAMPS):
	+mkdir -p $@

FORCE:

# Murphi models of the protocols, run outside CI
-include $(wildcard model/murphi/*.mk)
include flow/lanes.mk
include tb/benches.mk
include scripts/own_checks.mk
include scripts/gating.mk
include scripts/power.mk
include flow/handoff.mk
include eco/metal.mk

model: model-hist model-hist-single murphi

cases:
	$(PYTHON) model/gen_cases.py

# longest lossless defect bursts of the flag FIFOs and the event buffer at both grades' core clocks
evt-burst:
	$(PYTHON) model/evt_burst.py

# the SRAMs' read and write timing at the slow corner against the core period
sram-timing:
	$(PYTHON) scripts/sram_timing.py $(foreach m,$(TOP_SRAMS) $(CHAN_SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib) \
		--period 7.69 --setup-uncertainty 0.2541 --cell-lib $(CELL_LIB_SLOW) --clock-slew 0.008

# partition
synth-chan: $(CHAN)/synth.v $(CHAN)/cells.json

chan_synth.files = $(CHAN_RTL) constraints/ddc_chan.func.sdc tools/synth.tcl designs/ddc_chan.json
chan_synth.command = $(call synthesize,ddc_chan,$(CHAN)/synth.v,constraints/ddc_chan.func.sdc,$(CHAN_RTL),$(CHAN_SRAMS),,,)

$(CHAN)/synth.v: $(STAMPS)/chan_synth.sha256
	$(chan_synth.command)

chan_cells.files = scripts/netlist_cells.py
chan_cells.command = $(PYTHON) scripts/netlist_cells.py $(CHAN)/synth.v --top ddc_chan $(call lefs_of,$(CHAN_SRAMS)) -o $(CHAN)/cells.json

$(CHAN)/cells.json: $(CHAN)/synth.v $(STAMPS)/chan_cells.sha256
	$(chan_cells.command)

place-chan: $(CHAN)/3_place.def

chan_place.files = $(OUTLINE) $(PLACE_SCRIPTS) flow/ddc_chan.cfg.tcl flow/ddc_chan_floorplan.tcl flow/ddc_chan_pdn.tcl \
                   flow/pins/ddc_chan.pins constraints/ddc_chan.func.sdc
chan_place.command = LEVEL=ddc_chan OUTLINE=$(OUTLINE) $(call layout,flow/place.tcl,$(CHAN)/place.log)

$(CHAN)/3_place.def: $(CHAN)/synth.v $(STAMPS)/chan_place.sha256
	$(chan_place.command)

# clock tree, routing and the final layout; each stage starts from the database of the one before
cts-chan: $(CHAN)/4_cts.def

chan_cts.files = flow/cts.tcl flow/scan_enable.tcl $(STAGE_SCRIPTS)
chan_cts.command = LEVEL=ddc_chan $(call layout,flow/cts.tcl,$(CHAN)/cts.log)

$(CHAN)/4_cts.def: $(CHAN)/3_place.def $(STAMPS)/chan_cts.sha256
	$(chan_cts.command)

grt-chan: $(CHAN)/5_1_grt.def

chan_grt.files = flow/grt.tcl flow/port_diodes.tcl $(STAGE_SCRIPTS)
chan_grt.command = LEVEL=ddc_chan $(call layout,flow/grt.tcl,$(CHAN)/grt.log)

$(CHAN)/5_1_grt.def: $(CHAN)/4_cts.def $(STAMPS)/chan_grt.sha256
	$(chan_grt.command)

route-chan: $(CHAN)/5_route.def

chan_route.files = flow/route.tcl $(STAGE_SCRIPTS)
chan_route.command = LEVEL=ddc_chan $(call layout,flow/route.tcl,$(CHAN)/route.log)

$(CHAN)/5_route.def: $(CHAN)/5_1_grt.def $(STAMPS)/chan_route.sha256
	$(chan_route.command)

finish-chan: $(CHAN)/6_final.def $(CHAN)/final.gds

chan_finish.files = flow/finish.tcl $(STAGE_SCRIPTS)
chan_finish.command = LEVEL=ddc_chan $(call layout,flow/finish.tcl,$(CHAN)/finish.log)

$(CHAN)/6_final.def: $(CHAN)/5_route.def $(STAMPS)/chan_finish.sha256
	$(chan_finish.command)

# the kit's technology file names its LEFs and layer map from the DEF's folder, so the merge passes them itself
chan_gds.files = scripts/gds_merge.py
chan_gds.command = $(PYTHON) scripts/gds_merge.py $(CHAN)/6_final.def --tech $(PLATFORM_DIR)/sg13g2.lyt \
	$(foreach f,$(CHAN_LEFS),--lef $(f)) $(foreach f,$(CHAN_GDS),--gds $(f)) -o $(CHAN)/final.gds \
	> $(CHAN)/gds.log 2>&1 || { cat $(CHAN)/gds.log; exit 1; }

$(CHAN)/final.gds: $(CHAN)/6_final.def $(STAMPS)/chan_gds.sha256
	$(chan_gds.command)

views-chan: $(VIEWS)

chan_views.files = flow/views.tcl flow/ddc_chan.cfg.tcl constraints/ddc_chan.func.sdc
chan_views.command = for corner in slow typ fast; do \
	LEVEL=ddc_chan CORNER=$$corner $(call layout,flow/views.tcl,$(CHAN)/views_$$corner.log); done

$(VIEWS) &: $(CHAN)/6_final.def $(STAMPS)/chan_views.sha256
	$(chan_views.command)

# The sign-off runs read the committed files below and the layouts named in their prerequisites. A run counts
# as done only with a verdict of PASS, OPEN or PARTIAL, and its stamp is then copied beside the report. The
# printed summary of every run is kept there in signoff.log. The command empties its folder when it starts.
tracked = $(or $(wildcard $(shell git ls-files --cached --others --exclude-standard $(1))),$(error no files found in $(1)))
# runs/signoff.csv is left out: only a run with --record writes it, with that run's own figures.
SIGNOFF_FILES = $(call tracked,rtl tb tests/cases constraints signoff designs doc/spec.rst model/ddc_model.py)
# SIGNOFF_FLAGS=--record writes the runs' figures to runs/signoff.csv; like the thread count, it is no input
SIGNOFF_FLAGS ?=

# $(call signoff_run,COMMAND,FOLDER,STAMP)
signoff_run = set -o pipefail; rm -f $(2)/inputs.sha256; mkdir -p $(dir $(2)); \
	$(1) --out $(2) 2>&1 | tee $(2).log; status=$$?; mkdir -p $(2); mv $(2).log $(2)/signoff.log; \
	[ $$status -eq 0 ] && tail -n 1 $(2)/signoff.log | grep -qE '^SIGNOFF (PASS|OPEN|PARTIAL) ' && cp $(3) $(2)/inputs.sha256

signoff_chan.files = $(SIGNOFF_FILES) flow/ddc_chan.cfg.tcl
signoff_chan.command = taskset -c $(CPUS) signoff run signoff/ddc_chan.toml -j $(THREADS) $(SIGNOFF_FLAGS)

$(SIGNOFF_CHAN_OUT)/inputs.sha256: $(STAMPS)/signoff_chan.sha256 $(CHAN)/synth.v $(CHAN)/6_final.def $(CHAN)/final.gds $(VIEWS)
	$(call signoff_run,$(signoff_chan.command),$(SIGNOFF_CHAN_OUT),$<)

signoff-chan: $(SIGNOFF_CHAN_OUT)/inputs.sha256
	@tail -n 1 $(SIGNOFF_CHAN_OUT)/signoff.log

# outline again from both levels' measured cell areas
area_synth.files = $(TOP_RTL) constraints/ddc_top.func.sdc tools/synth.tcl designs/ddc_top.json
area_synth.command = $(call synthesize,ddc_top,$(TOP)/area/synth.v,constraints/ddc_top.func.sdc,$(TOP_RTL),$(TOP_SRAMS),ddc_chan,,,$(TOP_RESET_CLOCKS))

$(TOP)/area/synth.v: $(STAMPS)/area_synth.sha256
	$(area_synth.command)

area_cells.files = scripts/netlist_cells.py
area_cells.command = $(PYTHON) scripts/netlist_cells.py $(TOP)/area/synth.v --top ddc_top $(call lefs_of,$(TOP_SRAMS)) -o $(TOP)/area/cells.json

$(TOP)/area/cells.json: $(TOP)/area/synth.v $(STAMPS)/area_cells.sha256
	$(area_cells.command)

outline-check: $(CHAN)/cells.json $(TOP_CELLS) scripts/outline.py
	mkdir -p build/outline
	$(PYTHON) scripts/outline.py $(CHAN)/cells.json $(TOP_CELLS) -o build/outline/outline.tcl \
		--commit "commit $$(git rev-parse --short HEAD)" > /dev/null
	diff <(grep -v '^#' $(OUTLINE)) <(grep -v '^#' build/outline/outline.tcl) && echo "outline: unchanged" || echo "outline: the current areas give another outline"

# top, with the partition's views
synth-top: $(TOP)/synth.v $(TOP)/cells.json

top_synth.files = $(TOP_RTL) constraints/ddc_top.func.sdc tools/synth.tcl designs/ddc_top.json
top_synth.command = $(call synthesize,ddc_top,$(TOP)/synth.v,constraints/ddc_top.func.sdc,$(TOP_RTL),$(TOP_SRAMS),ddc_chan,$(CHAN)/views/ddc_chan_slow.lib,$(CHAN)/views/ddc_chan.lef,$(TOP_RESET_CLOCKS))

$(TOP)/synth.v: $(VIEWS) $(STAMPS)/top_synth.sha256
	$(top_synth.command)

top_cells.files = scripts/netlist_cells.py
top_cells.command = $(PYTHON) scripts/netlist_cells.py $(TOP)/synth.v --top ddc_top $(call lefs_of,$(TOP_SRAMS)) -o $(TOP)/cells.json

$(TOP)/cells.json: $(TOP)/synth.v $(STAMPS)/top_cells.sha256
	$(top_cells.command)

# the same synthesis with the modules kept apart, for the cells of each unit in the sizing record
units-top: runs/sizing_units.rst

$(TOP)/units/synth.v: export SYNTH_BY_MODULE = 1
$(TOP)/units/synth.v: $(TOP_RTL) $(VIEWS) constraints/ddc_top.func.sdc tools/synth.tcl designs/ddc_top.json
	$(call synthesize,ddc_top,$@,constraints/ddc_top.func.sdc,$(TOP_RTL),$(TOP_SRAMS),ddc_chan,$(CHAN)/views/ddc_chan_slow.lib,$(CHAN)/views/ddc_chan.lef,$(TOP_RESET_CLOCKS))

runs/sizing_units.rst: $(TOP)/units/synth.v $(TOP)/synth.v scripts/unit_cells.py
	$(PYTHON) scripts/unit_cells.py $(TOP)/units/synth.v --flat $(TOP)/synth.v -o $@

place-top: $(TOP)/3_place.def

top_place.files = $(OUTLINE) $(PLACE_SCRIPTS) flow/ddc_top.cfg.tcl flow/ddc_top_floorplan.tcl flow/ddc_top_pdn.tcl \
                  flow/pins/ddc_top.pins constraints/ddc_top.func.sdc
top_place.command = LEVEL=ddc_top OUTLINE=$(OUTLINE) $(call layout,flow/place.tcl,$(TOP)/place.log)

$(TOP)/3_place.def: $(TOP)/synth.v $(VIEWS) $(STAMPS)/top_place.sha256
	$(top_place.command)

# the top's clock trees, routing and final layout, each stage from the database of the one before
cts-top: $(TOP)/4_cts.def

top_cts.files = flow/cts.tcl flow/scan_enable.tcl flow/reset_tree.tcl flow/macro_ties.tcl $(TOP_STAGE_SCRIPTS)
top_cts.command = LEVEL=ddc_top $(call layout,flow/cts.tcl,$(TOP)/cts.log)

$(TOP)/4_cts.def: $(TOP)/3_place.def $(VIEWS) $(STAMPS)/top_cts.sha256
	$(top_cts.command)

grt-top: $(TOP)/5_1_grt.def

top_grt.files = flow/grt.tcl flow/port_diodes.tcl flow/block_diodes.tcl $(TOP_STAGE_SCRIPTS)
top_grt.command = LEVEL=ddc_top $(call layout,flow/grt.tcl,$(TOP)/grt.log)

$(TOP)/5_1_grt.def: $(TOP)/4_cts.def $(STAMPS)/top_grt.sha256
	$(top_grt.command)

route-top: $(TOP)/5_route.def

top_route.files = flow/route.tcl $(TOP_STAGE_SCRIPTS)
top_route.command = LEVEL=ddc_top $(call layout,flow/route.tcl,$(TOP)/route.log)

$(TOP)/5_route.def: $(TOP)/5_1_grt.def $(STAMPS)/top_route.sha256
	$(top_route.command)

finish-top: $(TOP)/6_1_eco.def $(TOP)/final.gds

top_finish.files = flow/finish.tcl $(TOP_STAGE_SCRIPTS)
top_finish.command = LEVEL=ddc_top $(call layout,flow/finish.tcl,$(TOP)/finish.log)

$(TOP)/6_final.def: $(TOP)/5_route.def $(STAMPS)/top_finish.sha256
	$(top_finish.command)

# the last repairs on the routed layout, in both modes
eco-top: $(TOP)/6_1_eco.def

top_eco.files = flow/eco.tcl constraints/ddc_top.shift.sdc $(TOP_STAGE_SCRIPTS)
top_eco.command = LEVEL=ddc_top $(call layout,flow/eco.tcl,$(TOP)/eco.log)

$(TOP)/6_1_eco.def: $(TOP)/6_final.def $(STAMPS)/top_eco.sha256
	$(top_eco.command)

top_gds.files = scripts/gds_merge.py
top_gds.command = $(PYTHON) scripts/gds_merge.py $(TOP)/6_1_eco.def --tech $(PLATFORM_DIR)/sg13g2.lyt \
	$(foreach f,$(TOP_LEFS),--lef $(f)) $(foreach f,$(TOP_GDS),--gds $(f)) -o $(TOP)/final.gds \
	> $(TOP)/gds.log 2>&1 || { cat $(TOP)/gds.log; exit 1; }

$(TOP)/final.gds: $(TOP)/6_1_eco.def $(CHAN)/final.gds $(VIEWS) $(STAMPS)/top_gds.sha256
	$(top_gds.command)

# one whole run at a time; at this size it takes up to an hour
signoff_top.files = $(SIGNOFF_FILES) flow/ddc_top.cfg.tcl
signoff_top.command = taskset -c $(CPUS) signoff run signoff/ddc_top.toml -j $(THREADS) $(SIGNOFF_FLAGS)

$(SIGNOFF_TOP_OUT)/inputs.sha256: $(STAMPS)/signoff_top.sha256 $(TOP)/synth.v $(TOP)/6_1_eco.def $(TOP)/final.gds \
                                  $(CHAN)/final.gds $(VIEWS)
	$(call signoff_run,$(signoff_top.command),$(SIGNOFF_TOP_OUT),$<)

signoff-top: $(SIGNOFF_TOP_OUT)/inputs.sha256
	@tail -n 1 $(SIGNOFF_TOP_OUT)/signoff.log

# layout pictures
pictures: doc/img/ddc_chan.png doc/img/ddc_chan_routed.png doc/img/ddc_top.png doc/img/ddc_top_routed.png

# $(call picture,DEF,IMAGE,EXTRA_LEFS,RESOLUTION,LOG)
picture = mkdir -p doc/img && DEF=$(1) IMAGE=$(2) EXTRA_LEFS="$(3)" RESOLUTION=$(4) QT_QPA_PLATFORM=offscreen \
	openroad -exit -no_splash flow/picture.tcl > $(5) 2>&1

picture_chan.files = flow/picture.tcl
picture_chan.command = $(call picture,$(CHAN)/3_place.def,doc/img/ddc_chan.png,,1.0,$(CHAN)/picture.log)

doc/img/ddc_chan.png: $(CHAN)/3_place.def $(STAMPS)/picture_chan.sha256
	$(picture_chan.command)

picture_chan_routed.files = flow/picture.tcl
picture_chan_routed.command = $(call picture,$(CHAN)/6_final.def,doc/img/ddc_chan_routed.png,,2.0,$(CHAN)/picture_routed.log)

doc/img/ddc_chan_routed.png: $(CHAN)/6_final.def $(STAMPS)/picture_chan_routed.sha256
	$(picture_chan_routed.command)

picture_top.files = flow/picture.tcl
picture_top.command = $(call picture,$(TOP)/3_place.def,doc/img/ddc_top.png,$(CHAN)/views/ddc_chan.lef,2.5,$(TOP)/picture.log)

doc/img/ddc_top.png: $(TOP)/3_place.def $(VIEWS) $(STAMPS)/picture_top.sha256
	$(picture_top.command)

picture_top_routed.files = flow/picture.tcl
picture_top_routed.command = $(call picture,$(TOP)/6_1_eco.def,doc/img/ddc_top_routed.png,$(CHAN)/views/ddc_chan.lef,6.0,$(TOP)/picture_routed.log)

doc/img/ddc_top_routed.png: $(TOP)/6_1_eco.def $(VIEWS) $(STAMPS)/picture_top_routed.sha256
	$(picture_top_routed.command)

# continuous integration
ci: ci-signoff-top ci-signoff-chan ci-flow ci-equivalence ci-early-chan ci-early-top ci-floorplan ci-benches ci-checks

ci-parts:
	@echo ci-signoff-top ci-signoff-chan ci-flow ci-equivalence ci-early-chan ci-early-top ci-floorplan ci-benches ci-checks

# the benches of the project's own on the RTL, with the runs that must fail, and the skid buffer's steady scans on
# the bins unit, which must lose samples on a 4-entry buffer
ci-benches: benches
	$(MAKE) -f tests/unit/skid.mk skid-steady skid-steady-bad

# the pin plan script, the pin check, the hand-off manifest, the stricter antenna check, the unit latch check, the
# clock gating check (an ungated group and a tied clock without a reason) and the power breakdown against inputs
# that must fail them
ci-checks: pins-bad pins-check-bad handoff-manifest-bad antenna-cases unit-latch-bad gating-bad gating-tied-bad \
           power-breakdown-bad

# the synthesized case keeps its latch, and the unit check must name it
UNIT_LATCH := build/unit_latch

unit-latch-bad:
	$(call synthesize_unit,unit_latch,$(UNIT_LATCH)/unit_latch.v,tests/cases/unit_latch/unit_latch.sv)
	! $(PYTHON) scripts/unit_netlist_check.py $(UNIT_LATCH)/unit_latch.v --top unit_latch > $(UNIT_LATCH)/check.log 2>&1
	grep -q "^FAIL latch unit_latch: 4 latch cells" $(UNIT_LATCH)/check.log || { cat $(UNIT_LATCH)/check.log; exit 1; }
	@echo "unit-latch-bad: the unit check failed on the inferred latch, as it must"

ci-signoff-top:
	signoff run signoff/ddc_top.toml --only $(CI_CHECKS)

ci-signoff-chan:
	signoff run signoff/ddc_chan.toml --only $(CI_CHECKS)

ci-flow: $(CHAN)/3_place.def

ci-equivalence: $(CHAN)/3_place.def
	$(call equivalence,ddc_chan,$(CHAN)/3_place.v,$(CHAN)/equiv)

ci-early-chan: $(CHAN)/3_place.def
	signoff run signoff/ddc_chan.toml --early $(CHAN)/3_place.def

ci-early-top: $(TOP)/area/synth.v
	signoff run signoff/ddc_top.toml --early $(TOP)/area/synth.v

ci-floorplan: $(CHAN)/3_place.def $(CHAN)/cells.json pins-floorplan-bad
	$(PYTHON) scripts/check_floorplan.py ddc_chan
	$(PYTHON) scripts/pin_check.py $(CHAN)/3_place.def --plan flow/pins/ddc_chan.pins
	! $(PYTHON) scripts/check_floorplan.py ddc_top --def tests/cases/floorplan_keepout/ddc_top.def > $(CHAN)/floorplan_keepout.log 2>&1
	grep -q "^FAIL keep-out cells" $(CHAN)/floorplan_keepout.log
	sed 's/^DIEAREA .*/DIEAREA ( 0 0 ) ( 1201760 514080 ) ;/' $(CHAN)/3_place.def > $(CHAN)/floorplan_wide.def
	! $(PYTHON) scripts/check_floorplan.py ddc_chan --def $(CHAN)/floorplan_wide.def > $(CHAN)/floorplan_wide.log 2>&1
	grep -q "^FAIL starting utilization" $(CHAN)/floorplan_wide.log
	! $(PYTHON) scripts/check_floorplan.py ddc_chan --def tests/cases/floorplan_spare/ddc_chan.def > $(CHAN)/floorplan_spare.log 2>&1
	grep -qF "FAIL scan flops: 1 plain flops, such as ['u_stray_q']" $(CHAN)/floorplan_spare.log
	grep -qF "FAIL spare flops: 1 pins not on their spare tie, such as ['spare_x0y0_dfrbp_1_0 (CLK on clk)']" $(CHAN)/floorplan_spare.log

# The partition first, then the top, the own checks of both layouts and the hand-off views
signoff:
	$(MAKE) signoff-chan
	$(MAKE) signoff-top
	$(MAKE) -k own-checks
	$(MAKE) handoff

clean:
	rm -rf $(CHAN) $(TOP) build/outline $(STAMPS)

# setup endpoints of a stage below 5% of the core period by unit and path class, and its worst 20 paths
STAGE ?= 3_place
ENDPOINTS_MARGIN ?= 0.385
endpoints-chan endpoints-top: endpoints-%:
	mkdir -p build/endpoints/$*_$(STAGE)
	LEVEL=ddc_$* STAGE=$(STAGE) ENDPOINTS_OUT=build/endpoints/$*_$(STAGE) ENDPOINTS_MARGIN=$(ENDPOINTS_MARGIN) \
		$(call layout,flow/endpoints.tcl,build/endpoints/$*_$(STAGE)/endpoints.log)
	$(PYTHON) scripts/endpoint_classes.py build/endpoints/$*_$(STAGE)/endpoints.tsv --margin $(ENDPOINTS_MARGIN) | tee build/endpoints/$*_$(STAGE)/classes.txt

# each SRAM's clock arrival against the mean of its level's flops, and its worst read and write paths
memory-paths-chan memory-paths-top: memory-paths-%:
	mkdir -p build/memory_paths
	LEVEL=ddc_$* LAYOUT=$(if $(filter top,$*),$(TOP)/6_1_eco,$(CHAN)/6_final) MEMORY_PATHS_OUT=build/memory_paths/$*.tsv \
		$(call layout,flow/memory_paths.tcl,build/memory_paths/$*.log)
	column -t -s "$$(printf '\t')" build/memory_paths/$*.tsv
