include tools/tools.mk
include scripts/own_checks.mk

SHELL := /bin/bash
PYTHON ?= python3

CHAN := build/ddc_chan
TOP := build/ddc_top
CHAN_SRAMS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist
TOP_SRAMS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
rtl_of = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(1)'))['files']))")
CHAN_RTL := $(call rtl_of,designs/ddc_chan.json)
TOP_RTL := $(call rtl_of,designs/ddc_top.json)
lefs_of = $(foreach m,$(1),--macro-lef $(SRAM_DIR)/lef/$(m).lef)
PLACE_SCRIPTS := flow/common.tcl flow/checks.tcl flow/place.tcl flow/supplies.tcl flow/tracks.tcl \
                 flow/scan_swap.tcl flow/scan_stitch.tcl
STAGE_SCRIPTS := flow/corners.tcl flow/checks.tcl flow/ddc_chan.cfg.tcl constraints/ddc_chan.func.sdc
CHAN_LEFS := $(TECH_LEF) $(CELL_LEF) $(foreach m,$(CHAN_SRAMS),$(SRAM_DIR)/lef/$(m).lef)
CHAN_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach m,$(CHAN_SRAMS),$(SRAM_DIR)/gds/$(m).gds)
TOP_STAGE_SCRIPTS := flow/corners.tcl flow/checks.tcl flow/ddc_top.cfg.tcl constraints/ddc_top.func.sdc
TOP_LEFS := $(TECH_LEF) $(CELL_LEF) $(foreach m,$(TOP_SRAMS),$(SRAM_DIR)/lef/$(m).lef) $(CHAN)/views/ddc_chan.lef
TOP_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach m,$(TOP_SRAMS),$(SRAM_DIR)/gds/$(m).gds) $(CHAN)/final.gds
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
        ci-signoff-chan ci-flow ci-equivalence ci-early-chan ci-early-top ci-floorplan signoff clean

.DEFAULT_GOAL := ci

# Murphi models of the protocols, run outside CI
-include $(wildcard model/murphi/*.mk)
include flow/lanes.mk
include flow/handoff.mk

model: model-hist model-hist-single murphi

cases:
	$(PYTHON) model/gen_cases.py

# partition
synth-chan: $(CHAN)/synth.v $(CHAN)/cells.json

$(CHAN)/synth.v: $(CHAN_RTL) constraints/ddc_chan.func.sdc tools/synth.tcl designs/ddc_chan.json
	$(call synthesize,ddc_chan,$@,constraints/ddc_chan.func.sdc,$(CHAN_RTL),$(CHAN_SRAMS),,,)

$(CHAN)/cells.json: $(CHAN)/synth.v scripts/netlist_cells.py
	$(PYTHON) scripts/netlist_cells.py $< --top ddc_chan $(call lefs_of,$(CHAN_SRAMS)) -o $@

place-chan: $(CHAN)/3_place.def

$(CHAN)/3_place.def: $(CHAN)/synth.v $(OUTLINE) $(PLACE_SCRIPTS) flow/ddc_chan.cfg.tcl flow/ddc_chan_floorplan.tcl \
                     flow/ddc_chan_pdn.tcl constraints/ddc_chan.func.sdc
	LEVEL=ddc_chan OUTLINE=$(OUTLINE) $(call layout,flow/place.tcl,$(CHAN)/place.log)

# clock tree, routing and the final layout; each stage starts from the database of the one before
cts-chan: $(CHAN)/4_cts.def

$(CHAN)/4_cts.def: $(CHAN)/3_place.def flow/cts.tcl flow/scan_enable.tcl $(STAGE_SCRIPTS)
	LEVEL=ddc_chan $(call layout,flow/cts.tcl,$(CHAN)/cts.log)

grt-chan: $(CHAN)/5_1_grt.def

$(CHAN)/5_1_grt.def: $(CHAN)/4_cts.def flow/grt.tcl flow/port_diodes.tcl $(STAGE_SCRIPTS)
	LEVEL=ddc_chan $(call layout,flow/grt.tcl,$(CHAN)/grt.log)

route-chan: $(CHAN)/5_route.def

$(CHAN)/5_route.def: $(CHAN)/5_1_grt.def flow/route.tcl $(STAGE_SCRIPTS)
	LEVEL=ddc_chan $(call layout,flow/route.tcl,$(CHAN)/route.log)

finish-chan: $(CHAN)/6_final.def $(CHAN)/final.gds

$(CHAN)/6_final.def: $(CHAN)/5_route.def flow/finish.tcl $(STAGE_SCRIPTS)
	LEVEL=ddc_chan $(call layout,flow/finish.tcl,$(CHAN)/finish.log)

# the kit's technology file names its LEFs and layer map from the DEF's folder, so the merge passes them itself
$(CHAN)/final.gds: $(CHAN)/6_final.def scripts/gds_merge.py
	$(PYTHON) scripts/gds_merge.py $< --tech $(PLATFORM_DIR)/sg13g2.lyt $(foreach f,$(CHAN_LEFS),--lef $(f)) \
		$(foreach f,$(CHAN_GDS),--gds $(f)) -o $@ > $(CHAN)/gds.log 2>&1 || { cat $(CHAN)/gds.log; exit 1; }

views-chan: $(VIEWS)

$(VIEWS) &: $(CHAN)/6_final.def flow/views.tcl
	for corner in slow typ fast; do \
		LEVEL=ddc_chan CORNER=$$corner $(call layout,flow/views.tcl,$(CHAN)/views_$$corner.log); \
	done

signoff-chan: $(CHAN)/final.gds $(VIEWS)
	signoff run signoff/ddc_chan.toml

# outline again from both levels' measured cell areas
$(TOP)/area/synth.v: $(TOP_RTL) constraints/ddc_top.func.sdc tools/synth.tcl designs/ddc_top.json
	$(call synthesize,ddc_top,$@,constraints/ddc_top.func.sdc,$(TOP_RTL),$(TOP_SRAMS),ddc_chan,,)

$(TOP)/area/cells.json: $(TOP)/area/synth.v scripts/netlist_cells.py
	$(PYTHON) scripts/netlist_cells.py $< --top ddc_top $(call lefs_of,$(TOP_SRAMS)) -o $@

outline-check: $(CHAN)/cells.json $(TOP_CELLS) scripts/outline.py
	mkdir -p build/outline
	$(PYTHON) scripts/outline.py $(CHAN)/cells.json $(TOP_CELLS) -o build/outline/outline.tcl \
		--commit "commit $$(git rev-parse --short HEAD)" > /dev/null
	diff <(grep -v '^#' $(OUTLINE)) <(grep -v '^#' build/outline/outline.tcl) && echo "outline: unchanged" || echo "outline: the current areas give another outline"

# top, with the partition's views
synth-top: $(TOP)/synth.v $(TOP)/cells.json

$(TOP)/synth.v: $(TOP_RTL) $(VIEWS) constraints/ddc_top.func.sdc tools/synth.tcl designs/ddc_top.json
	$(call synthesize,ddc_top,$@,constraints/ddc_top.func.sdc,$(TOP_RTL),$(TOP_SRAMS),ddc_chan,$(CHAN)/views/ddc_chan_slow.lib,$(CHAN)/views/ddc_chan.lef)

$(TOP)/cells.json: $(TOP)/synth.v scripts/netlist_cells.py
	$(PYTHON) scripts/netlist_cells.py $< --top ddc_top $(call lefs_of,$(TOP_SRAMS)) -o $@

# the same synthesis with the modules kept apart, for the cells of each unit in the sizing record
units-top: runs/sizing_units.rst

$(TOP)/units/synth.v: export SYNTH_BY_MODULE = 1
$(TOP)/units/synth.v: $(TOP_RTL) $(VIEWS) constraints/ddc_top.func.sdc tools/synth.tcl designs/ddc_top.json
	$(call synthesize,ddc_top,$@,constraints/ddc_top.func.sdc,$(TOP_RTL),$(TOP_SRAMS),ddc_chan,$(CHAN)/views/ddc_chan_slow.lib,$(CHAN)/views/ddc_chan.lef)

runs/sizing_units.rst: $(TOP)/units/synth.v $(TOP)/synth.v scripts/unit_cells.py
	$(PYTHON) scripts/unit_cells.py $(TOP)/units/synth.v --flat $(TOP)/synth.v -o $@

place-top: $(TOP)/3_place.def

$(TOP)/3_place.def: $(TOP)/synth.v $(VIEWS) $(OUTLINE) $(PLACE_SCRIPTS) flow/ddc_top.cfg.tcl flow/ddc_top_floorplan.tcl \
                    flow/ddc_top_pdn.tcl constraints/ddc_top.func.sdc
	LEVEL=ddc_top OUTLINE=$(OUTLINE) $(call layout,flow/place.tcl,$(TOP)/place.log)

# the top's clock trees, routing and final layout, each stage from the database of the one before
cts-top: $(TOP)/4_cts.def

$(TOP)/4_cts.def: $(TOP)/3_place.def $(VIEWS) flow/cts.tcl flow/scan_enable.tcl $(TOP_STAGE_SCRIPTS)
	LEVEL=ddc_top $(call layout,flow/cts.tcl,$(TOP)/cts.log)

grt-top: $(TOP)/5_1_grt.def

$(TOP)/5_1_grt.def: $(TOP)/4_cts.def flow/grt.tcl flow/port_diodes.tcl flow/block_diodes.tcl $(TOP_STAGE_SCRIPTS)
	LEVEL=ddc_top $(call layout,flow/grt.tcl,$(TOP)/grt.log)

route-top: $(TOP)/5_route.def

$(TOP)/5_route.def: $(TOP)/5_1_grt.def flow/route.tcl $(TOP_STAGE_SCRIPTS)
	LEVEL=ddc_top $(call layout,flow/route.tcl,$(TOP)/route.log)

finish-top: $(TOP)/6_1_eco.def $(TOP)/final.gds

$(TOP)/6_final.def: $(TOP)/5_route.def flow/finish.tcl $(TOP_STAGE_SCRIPTS)
	LEVEL=ddc_top $(call layout,flow/finish.tcl,$(TOP)/finish.log)

# the last repairs on the routed layout, in both modes
eco-top: $(TOP)/6_1_eco.def

$(TOP)/6_1_eco.def: $(TOP)/6_final.def flow/eco.tcl constraints/ddc_top.shift.sdc $(TOP_STAGE_SCRIPTS)
	LEVEL=ddc_top $(call layout,flow/eco.tcl,$(TOP)/eco.log)

$(TOP)/final.gds: $(TOP)/6_1_eco.def $(CHAN)/final.gds scripts/gds_merge.py
	$(PYTHON) scripts/gds_merge.py $< --tech $(PLATFORM_DIR)/sg13g2.lyt $(foreach f,$(TOP_LEFS),--lef $(f)) \
		$(foreach f,$(TOP_GDS),--gds $(f)) -o $@ > $(TOP)/gds.log 2>&1 || { cat $(TOP)/gds.log; exit 1; }

# one whole run at a time; at this size it takes up to an hour
signoff-top: $(TOP)/final.gds $(VIEWS)
	taskset -c $(CPUS) signoff run signoff/ddc_top.toml -j $(THREADS) --out $(SIGNOFF_TOP_OUT)

# layout pictures
pictures: doc/img/ddc_chan.png doc/img/ddc_chan_routed.png doc/img/ddc_top.png doc/img/ddc_top_routed.png

doc/img/ddc_chan.png: $(CHAN)/3_place.def flow/picture.tcl
	mkdir -p doc/img
	DEF=$< IMAGE=$@ EXTRA_LEFS="" RESOLUTION=1.0 QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl > $(CHAN)/picture.log 2>&1

doc/img/ddc_chan_routed.png: $(CHAN)/6_final.def flow/picture.tcl
	mkdir -p doc/img
	DEF=$< IMAGE=$@ EXTRA_LEFS="" RESOLUTION=2.0 QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl > $(CHAN)/picture_routed.log 2>&1

doc/img/ddc_top.png: $(TOP)/3_place.def flow/picture.tcl $(VIEWS)
	mkdir -p doc/img
	DEF=$< IMAGE=$@ EXTRA_LEFS="$(CHAN)/views/ddc_chan.lef" RESOLUTION=2.5 QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl > $(TOP)/picture.log 2>&1

doc/img/ddc_top_routed.png: $(TOP)/6_1_eco.def flow/picture.tcl $(VIEWS)
	mkdir -p doc/img
	DEF=$< IMAGE=$@ EXTRA_LEFS="$(CHAN)/views/ddc_chan.lef" RESOLUTION=6.0 QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl > $(TOP)/picture_routed.log 2>&1

# continuous integration
ci: ci-signoff-top ci-signoff-chan ci-flow ci-equivalence ci-early-chan ci-early-top ci-floorplan

ci-parts:
	@echo ci-signoff-top ci-signoff-chan ci-flow ci-equivalence ci-early-chan ci-early-top ci-floorplan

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

ci-floorplan: $(CHAN)/3_place.def $(CHAN)/cells.json
	$(PYTHON) scripts/check_floorplan.py ddc_chan
	! $(PYTHON) scripts/check_floorplan.py ddc_top --def tests/cases/floorplan_keepout/ddc_top.def > $(CHAN)/floorplan_keepout.log 2>&1
	grep -q "^FAIL keep-out cells" $(CHAN)/floorplan_keepout.log

signoff:
	$(MAKE) signoff-chan
	$(MAKE) signoff-top
	$(MAKE) -k own-checks
	$(MAKE) handoff

clean:
	rm -rf $(CHAN) $(TOP) build/outline
