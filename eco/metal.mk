# Metal-only changes on the routed top. ECO names the change, eco/$(ECO)/edits.tsv lists its edits, and only
# the nets that they touch are routed again, on Metal1 to Metal3.
ECO ?=
ECO_EDITS ?= eco/$(ECO)/edits.tsv
ECO_BASE ?= $(TOP)/6_1_eco.def
ECO_BASE_GDS ?= $(TOP)/final.gds
ECO_WORK = $(TOP)/eco_$(ECO)
ECO_RESULT = $(TOP)/6_2_$(ECO)
ECO_LAYERS := Metal1,Via1,Metal2,Via2,Metal3
ECO_SCRIPTS := flow/eco_metal.tcl flow/eco_metal_finish.tcl flow/common.tcl flow/ddc_top.cfg.tcl \
               scripts/eco_prune.py scripts/eco_splice.py scripts/eco_compare.py $(WIRING_CHECK)

.PHONY: eco-metal eco-xor eco-name eco-demo eco-cases eco-stage-cases

eco-metal: $(if $(ECO),$(ECO_RESULT).def $(ECO_RESULT).gds,eco-name)

eco-xor: $(if $(ECO),$(ECO_WORK)/xor.txt,eco-name)

eco-name:
	@echo "name the change: make eco-metal eco-xor ECO=NAME"; exit 1

# route, splice into the base, check the whole layout and compare it with the base
eco_metal_$(ECO).files = $(ECO_SCRIPTS) $(ECO_EDITS)
eco_metal_$(ECO).command = mkdir -p $(ECO_WORK) && \
	$(PYTHON) scripts/eco_prune.py $(ECO_BASE) $(ECO_EDITS) --lef $(TECH_LEF) --lef $(CELL_LEF) --layers $(ECO_LAYERS) \
		-o $(ECO_WORK)/pruned.def --kept $(ECO_WORK)/kept.txt > $(ECO_WORK)/prune.log 2>&1 \
		|| { cat $(ECO_WORK)/prune.log; exit 1; } && \
	ECO_WORK=$(ECO_WORK) ECO_BASE=$(ECO_WORK)/pruned.def ECO_KEPT=$(ECO_WORK)/kept.txt ECO_EDITS=$(ECO_EDITS) \
	LEVEL=ddc_top $(call layout,flow/eco_metal.tcl,$(ECO_WORK)/route.log) && \
	$(PYTHON) scripts/eco_splice.py $(ECO_WORK)/pruned.def $(ECO_WORK)/routed.def --touched $(ECO_WORK)/touched.txt \
		--kept $(ECO_WORK)/kept.txt -o $(ECO_WORK)/spliced.def && \
	ECO_WORK=$(ECO_WORK) ECO_RESULT=$(ECO_RESULT) WIRING_CHECK=$(WIRING_CHECK) LEVEL=ddc_top \
	$(call layout,flow/eco_metal_finish.tcl,$(ECO_WORK)/finish.log) && \
	$(PYTHON) scripts/eco_compare.py $(ECO_BASE) $(ECO_RESULT).def --touched $(ECO_WORK)/touched.txt \
		--lef $(TECH_LEF) --layers $(ECO_LAYERS) > $(ECO_WORK)/compare.log 2>&1 \
		|| { cat $(ECO_WORK)/compare.log; rm -f $(ECO_RESULT).def; exit 1; }

$(ECO_RESULT).def $(ECO_RESULT).odb $(ECO_RESULT).v $(ECO_RESULT).spef &: $(ECO_BASE) $(CHAN)/views/ddc_chan.lef \
                                                                     $(STAMPS)/eco_metal_$(ECO).sha256
	$(eco_metal_$(ECO).command)

eco_gds_$(ECO).files = scripts/gds_merge.py
eco_gds_$(ECO).command = taskset -c $(CPUS) $(PYTHON) scripts/gds_merge.py $(ECO_RESULT).def --tech $(PLATFORM_DIR)/sg13g2.lyt \
	$(foreach f,$(TOP_LEFS),--lef $(f)) $(foreach f,$(TOP_GDS),--gds $(f)) -o $(ECO_RESULT).gds \
	> $(ECO_WORK)/gds.log 2>&1 || { cat $(ECO_WORK)/gds.log; exit 1; }

$(ECO_RESULT).gds: $(ECO_RESULT).def $(CHAN)/final.gds $(VIEWS) $(STAMPS)/eco_gds_$(ECO).sha256
	$(eco_gds_$(ECO).command)

# Every layer of the change's GDS against the base's; only the layers of the routed nets may differ.
eco_xor_$(ECO).files = scripts/gds_xor.py
eco_xor_$(ECO).command = taskset -c $(CPUS) $(PYTHON) scripts/gds_xor.py $(ECO_BASE_GDS) $(ECO_RESULT).gds \
	--allow $(ECO_LAYERS) --layer-names $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp \
	--threads $(THREADS) -o $(ECO_WORK)/xor.txt > $(ECO_WORK)/xor.log 2>&1 \
	|| { cat $(ECO_WORK)/xor.log; rm -f $(ECO_WORK)/xor.txt; exit 1; }

$(ECO_WORK)/xor.txt: $(ECO_BASE_GDS) $(ECO_RESULT).gds $(STAMPS)/eco_xor_$(ECO).sha256
	$(eco_xor_$(ECO).command)

# The stage and the XOR on release 1.5's top with the test edits. The branch edits add two loads to a net wired
# on Metal4 and move a load off another such net, besides the first edits.
eco-demo:
	$(MAKE) eco-metal eco-xor ECO=demo ECO_EDITS=tests/cases/eco_metal/edits.tsv
	$(MAKE) eco-metal eco-xor ECO=branch ECO_EDITS=tests/cases/eco_metal/edits_branch.tsv

# The comparison, the pruning and the XOR on small inputs that must fail them: a held net's wire, a touched
# net's new Metal4 wire, a kept net that lost a base via and a moved cell in copies of a small DEF, a lost pin
# whose wiring runs on Metal4, and a Metal4 wire changed in a cell or in the top of a small GDS.
ECO_CASES := build/eco_cases
ECO_COMPARE_CASE = $(PYTHON) scripts/eco_compare.py tests/cases/eco_metal/base.def $(ECO_CASES)/$(1).def \
	--touched tests/cases/eco_metal/touched.txt --lef $(TECH_LEF) --layers $(ECO_LAYERS) > $(ECO_CASES)/$(1).log 2>&1

ECO_PRUNE_CASE = $(PYTHON) scripts/eco_prune.py tests/cases/eco_metal/prune.def tests/cases/eco_metal/edits_$(1).tsv \
	--lef $(TECH_LEF) --lef $(CELL_LEF) --layers $(ECO_LAYERS) -o $(ECO_CASES)/$(1).def --kept $(ECO_CASES)/$(1).kept \
	> $(ECO_CASES)/$(1).log 2>&1

ECO_XOR_CASE = $(PYTHON) scripts/gds_xor.py $(ECO_CASES)/base.gds $(ECO_CASES)/$(1).gds --allow $(ECO_LAYERS) --tile 5 \
	--layer-names $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp > $(ECO_CASES)/$(1).log 2>&1

eco-cases:
	mkdir -p $(ECO_CASES)
	cp tests/cases/eco_metal/base.def $(ECO_CASES)/same.def
	$(call ECO_COMPARE_CASE,same) || { cat $(ECO_CASES)/same.log; exit 1; }
	sed 's/( 0 5460 ) ( 2400 \* )/( 0 5460 ) ( 2880 * )/' tests/cases/eco_metal/base.def > $(ECO_CASES)/held.def
	! $(call ECO_COMPARE_CASE,held)
	grep -q "^FAIL held net a differs" $(ECO_CASES)/held.log || { cat $(ECO_CASES)/held.log; exit 1; }
	sed 's/NEW Metal2 ( 9840 4620 ) Via2_YX/NEW Metal3 ( 9840 4620 ) Via3_XY/' tests/cases/eco_metal/base.def \
		> $(ECO_CASES)/high.def
	! $(call ECO_COMPARE_CASE,high)
	grep -q "^FAIL touched net n1 differs from the base on Metal4, Via3" $(ECO_CASES)/high.log || { cat $(ECO_CASES)/high.log; exit 1; }
	grep -v "NEW Metal1 ( 11040 5460 ) Via1_YY" tests/cases/eco_metal/prune.def > $(ECO_CASES)/lost.def
	! $(PYTHON) scripts/eco_compare.py tests/cases/eco_metal/prune.def $(ECO_CASES)/lost.def \
		--touched tests/cases/eco_metal/touched.txt --lef $(TECH_LEF) --layers $(ECO_LAYERS) > $(ECO_CASES)/lost.log 2>&1
	grep -q "^FAIL touched net n1 only gains pins but lost 1 of its base shapes" $(ECO_CASES)/lost.log \
		|| { cat $(ECO_CASES)/lost.log; exit 1; }
	$(call ECO_PRUNE_CASE,prune) || { cat $(ECO_CASES)/prune.log; exit 1; }
	grep -q "^n1: 3 statements pruned for u_load/A" $(ECO_CASES)/prune.log || { cat $(ECO_CASES)/prune.log; exit 1; }
	! $(call ECO_PRUNE_CASE,cut)
	grep -q "pruning n1 for u_spare/A would remove its wiring on Metal4, Via3" $(ECO_CASES)/cut.log \
		|| { cat $(ECO_CASES)/cut.log; exit 1; }
	sed 's/PLACED ( 14400 3780 )/PLACED ( 14880 3780 )/' tests/cases/eco_metal/base.def > $(ECO_CASES)/moved.def
	! $(call ECO_COMPARE_CASE,moved)
	grep -q "^FAIL outside NETS" $(ECO_CASES)/moved.log || { cat $(ECO_CASES)/moved.log; exit 1; }
	$(PYTHON) tests/cases/gds_xor/make_cases.py $(ECO_CASES)
	$(call ECO_XOR_CASE,metal1) || { cat $(ECO_CASES)/metal1.log; exit 1; }
	grep -q "^PASS only allowed layers differ" $(ECO_CASES)/metal1.log || { cat $(ECO_CASES)/metal1.log; exit 1; }
	! $(call ECO_XOR_CASE,metal4)
	grep -q "^FAIL layers that may not change differ: 50/0 Metal4.drawing" $(ECO_CASES)/metal4.log \
		|| { cat $(ECO_CASES)/metal4.log; exit 1; }
	! $(call ECO_XOR_CASE,top_metal4)
	grep -q "^FAIL layers that may not change differ: 50/0 Metal4.drawing" $(ECO_CASES)/top_metal4.log \
		|| { cat $(ECO_CASES)/top_metal4.log; exit 1; }
	grep -q "1 changed areas" $(ECO_CASES)/top_metal4.log || { cat $(ECO_CASES)/top_metal4.log; exit 1; }
	@echo "eco-cases: the comparison, the pruning and the XOR failed on every bad input, as they must"

# The stage on release 1.5's top with edits that it must refuse (a lost pin reached through Metal4, a line that
# it cannot read), with a splice that shorts two nets, and with one that leaves a gate on 800 um of Metal3
# without its driver.
ECO_STAGE_CASES := $(TOP)/eco_cases

eco-stage-cases: $(TOP)/6_1_eco.def
	mkdir -p $(ECO_STAGE_CASES)/high $(ECO_STAGE_CASES)/unread $(ECO_STAGE_CASES)/short $(ECO_STAGE_CASES)/antenna
	! $(PYTHON) scripts/eco_prune.py $(TOP)/6_1_eco.def tests/cases/eco_metal/edits_cut_top.tsv --lef $(TECH_LEF) \
		--lef $(CELL_LEF) --layers $(ECO_LAYERS) -o $(ECO_STAGE_CASES)/high/pruned.def --kept $(ECO_STAGE_CASES)/high/kept.txt \
		> $(ECO_STAGE_CASES)/high.log 2>&1
	grep -q "pruning _016038_ for _057621_/A2 would remove its wiring on Metal4, Via3" $(ECO_STAGE_CASES)/high.log
	touch $(ECO_STAGE_CASES)/unread/kept.txt
	! ECO_WORK=$(ECO_STAGE_CASES)/unread ECO_BASE=$(TOP)/6_1_eco.def ECO_KEPT=$(ECO_STAGE_CASES)/unread/kept.txt \
		ECO_EDITS=tests/cases/eco_metal/edits_unread.tsv LEVEL=ddc_top \
		$(call layout,flow/eco_metal.tcl,$(ECO_STAGE_CASES)/unread.log)
	grep -q "edits: line 2 is neither connect nor disconnect" $(ECO_STAGE_CASES)/unread.log
	sed '/^    - _002242_ (/{n;s/$$/\n      NEW Metal3 ( 1507200 930300 ) ( 1511520 * )/}' $(TOP)/6_1_eco.def \
		> $(ECO_STAGE_CASES)/short/spliced.def
	! ECO_WORK=$(ECO_STAGE_CASES)/short ECO_RESULT=$(ECO_STAGE_CASES)/short/result WIRING_CHECK=$(WIRING_CHECK) LEVEL=ddc_top \
		$(call layout,flow/eco_metal_finish.tcl,$(ECO_STAGE_CASES)/short.log)
	grep -q "design rule violations" $(ECO_STAGE_CASES)/short.log
	grep -q "wiring faults" $(ECO_STAGE_CASES)/short.log
	sed '/^    - _002242_ (/{s/ ( _040185_ Y )//;n;s/$$/\n      NEW Metal3 ( 1513440 947100 ) ( 2313440 * )/}' \
		$(TOP)/6_1_eco.def > $(ECO_STAGE_CASES)/antenna/spliced.def
	! ECO_WORK=$(ECO_STAGE_CASES)/antenna ECO_RESULT=$(ECO_STAGE_CASES)/antenna/result WIRING_CHECK=$(WIRING_CHECK) \
		LEVEL=ddc_top $(call layout,flow/eco_metal_finish.tcl,$(ECO_STAGE_CASES)/antenna.log)
	grep -q "eco: 1 nets break the antenna rules" $(ECO_STAGE_CASES)/antenna.log
	@echo "eco-stage-cases: the stage failed on every bad input, as it must"
