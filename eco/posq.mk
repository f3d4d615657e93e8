# Functional ECO of release 1.6.1 on release 1.6's routed top: a push into the position queue is kept when a pop
# in the same cycle frees its place. The released sources, model and testbench stay as they are, and the patches
# are applied to a copy of them.

POSQ := build/ddc_top-posq
POSQ_SRC := $(POSQ)/src
POSQ_PATCHES := eco/posq/rtl.patch eco/posq/model.patch eco/posq/tb.patch
POSQ_RTL := $(addprefix $(POSQ_SRC)/,$(TOP_RTL))
POSQ_CASE := posq_pop_push
POSQ_BENCH_DIR := $(POSQ)/bench
# the locked cases, run on the patched RTL for comparison with release 1.6
POSQ_LOCKED_RUNS := workload multihit multihit_ninth burst window sector_die hist hist_age rst_core rst_ring rst_up \
                    ring_traffic backpressure turn

.PHONY: eco-posq-src eco-posq-released-src eco-posq-cases eco-posq-cases-bad eco-posq-synth eco-posq-bench eco-posq-bench-released \
        eco-posq-bench-released-bad eco-posq-bench-locked eco-posq-model-locked ci-signoff-eco-posq ci-eco-posq

eco-posq-src: $(POSQ_SRC)/applied

# the copy holds rtl/, tb/ and model/ as committed, with the patches applied in order
posq_src.files = $(POSQ_PATCHES) $(TOP_RTL) $(wildcard tb/*.sv) tb/README.rst $(wildcard model/*.py)
posq_src.command = rm -rf $(POSQ_SRC) && mkdir -p $(POSQ_SRC) && cp -r rtl tb model $(POSQ_SRC)/ && \
	for patch in $(POSQ_PATCHES); do patch -s -p1 -d $(POSQ_SRC) < $$patch || exit 1; done && \
	echo $(POSQ_PATCHES) > $(POSQ_SRC)/applied

$(POSQ_SRC)/applied: $(STAMPS)/posq_src.sha256
	$(posq_src.command)

# the released RTL and model with the ECO's testbench, which takes the new run
POSQ_RELEASED := $(POSQ)/released

eco-posq-released-src: $(POSQ_RELEASED)/applied

posq_released.files = eco/posq/tb.patch $(TOP_RTL) $(wildcard tb/*.sv) tb/README.rst
posq_released.command = rm -rf $(POSQ_RELEASED) && mkdir -p $(POSQ_RELEASED) && cp -r rtl tb $(POSQ_RELEASED)/ && \
	patch -s -p1 -d $(POSQ_RELEASED) < eco/posq/tb.patch && echo eco/posq/tb.patch > $(POSQ_RELEASED)/applied

$(POSQ_RELEASED)/applied: $(STAMPS)/posq_released.sha256
	$(posq_released.command)

# Both expectations of the new case must be current: the plain files from the patched model, the _base files from
# the released one. The bench reads expect.hex and counts.hex, so the released set is copied under those names.
eco-posq-cases: $(POSQ_SRC)/applied
	rm -rf $(POSQ)/cases $(POSQ)/released_cases
	$(PYTHON) $(POSQ_SRC)/model/gen_cases.py --out $(POSQ)/cases $(POSQ_CASE) > $(POSQ)/cases.log 2>&1 \
		|| { cat $(POSQ)/cases.log; exit 1; }
	$(PYTHON) model/gen_cases.py --out $(POSQ)/released_cases $(POSQ_CASE) > $(POSQ)/released_cases.log 2>&1 \
		|| { cat $(POSQ)/released_cases.log; exit 1; }
	for file in stim config expect counts; do \
		cmp $(POSQ)/cases/$(POSQ_CASE)/$$file.hex tests/cases/$(POSQ_CASE)/$$file.hex || exit 1; \
	done
	for file in expect counts; do \
		cmp $(POSQ)/released_cases/$(POSQ_CASE)/$${file}_base.hex tests/cases/$(POSQ_CASE)/$${file}_base.hex || exit 1; \
		mv $(POSQ)/released_cases/$(POSQ_CASE)/$${file}_base.hex $(POSQ)/released_cases/$(POSQ_CASE)/$$file.hex; \
	done
	grep -h "pushes lost" $(POSQ)/cases.log $(POSQ)/released_cases.log

# a model that claims the fixed rule but keeps the released one must fail the case in the generator
eco-posq-cases-bad:
	rm -rf $(POSQ)/flag_only && mkdir -p $(POSQ)/flag_only && cp -r model $(POSQ)/flag_only/
	patch -s -p1 -d $(POSQ)/flag_only < eco/posq/model_flag_only.patch
	if $(PYTHON) $(POSQ)/flag_only/model/gen_cases.py --out $(POSQ)/flag_only/cases $(POSQ_CASE) \
		> $(POSQ)/flag_only/gen.log 2>&1; then echo "the generator took pushes lost under the fixed rule"; exit 1; fi
	grep "pushes lost although a pop frees its place" $(POSQ)/flag_only/gen.log

# reference netlist: the patched copy through the top's own synthesis script and constraints
eco-posq-synth: $(POSQ)/synth.v

posq_synth.files = $(POSQ_PATCHES) $(TOP_RTL) constraints/ddc_top.func.sdc tools/synth.tcl designs/ddc_top.json
posq_synth.command = $(call synthesize,ddc_top,$(POSQ)/synth.v,constraints/ddc_top.func.sdc,$(POSQ_RTL),$(TOP_SRAMS),ddc_chan,$(CHAN)/views/ddc_chan_slow.lib,$(CHAN)/views/ddc_chan.lef,$(TOP_RESET_CLOCKS))

$(POSQ)/synth.v: $(POSQ_SRC)/applied $(VIEWS) $(STAMPS)/posq_synth.sha256
	$(posq_synth.command)

# $(call posq_run,LOG,SOURCE COPY,PLUSARGS) runs the bench on a copy's RTL and testbench
posq_run = $(call simulate,$(1),ddc_tb,$(addprefix $(2)/,$(TOP_RTL)) $(2)/tb/ddc_ring_host.sv $(2)/tb/ddc_tb.sv $(3))

# the new case on the patched RTL: every push is kept, so POSQ must read 0
eco-posq-bench: eco-posq-cases
	mkdir -p $(POSQ_BENCH_DIR)
	log=$(POSQ_BENCH_DIR)/$(POSQ_CASE).log; \
	$(call posq_run,$$log,$(POSQ_SRC),+test=$(POSQ_CASE)); status=$$?; \
	grep -E "^(ERROR|BENCH)" $$log | head -20; \
	[ $$status -eq 0 ] && tail -1 $$log | grep -q "^BENCH PASS" || exit 1
	grep -qx 00180000 tests/cases/$(POSQ_CASE)/counts.hex || { echo "counts.hex expects POSQ above 0"; exit 1; }

# The same stimulus on the released RTL must give release 1.6's results: pushes lost (POSQ above 0) and quads of
# sector 0 counted in sector 1, so that the histogram words differ from the fixed design's.
eco-posq-bench-released: eco-posq-cases $(POSQ_RELEASED)/applied
	mkdir -p $(POSQ_BENCH_DIR)
	log=$(POSQ_BENCH_DIR)/$(POSQ_CASE)_released.log; \
	$(call posq_run,$$log,$(POSQ_RELEASED),+test=$(POSQ_CASE) +cases=$(POSQ)/released_cases); status=$$?; \
	grep -E "^(ERROR|BENCH)" $$log | head -20; \
	[ $$status -eq 0 ] && tail -1 $$log | grep -q "^BENCH PASS" || exit 1
	word=$$(sed -n '2,$$p' tests/cases/$(POSQ_CASE)/counts_base.hex | grep -m 1 '^0018'); \
	[ -n "$$word" ] || { echo "counts_base.hex lists no POSQ"; exit 1; }; \
	echo "release 1.6 loses $$((16#$${word:4})) pushes"; [ $$((16#$${word:4})) -gt 0 ]
	! cmp -s tests/cases/$(POSQ_CASE)/counts.hex tests/cases/$(POSQ_CASE)/counts_base.hex

# the released RTL against the fixed design's expectation must fail, on POSQ among others
eco-posq-bench-released-bad: eco-posq-cases $(POSQ_RELEASED)/applied
	mkdir -p $(POSQ_BENCH_DIR)
	log=$(POSQ_BENCH_DIR)/$(POSQ_CASE)_released_bad.log; \
	$(call posq_run,$$log,$(POSQ_RELEASED),+test=$(POSQ_CASE)); \
	tail -1 $$log | grep -q "^BENCH FAIL" || { echo "the released RTL did not fail the fixed expectation"; \
		tail -20 $$log; exit 1; }; \
	grep -E "^ERROR .* hop 0 register 18 reads [0-9a-f]{4}, 0000 expected" $$log || { tail -20 $$log; exit 1; }

# every locked case on the patched RTL and testbench, which must pass unchanged
eco-posq-bench-locked: $(POSQ_SRC)/applied
	mkdir -p $(POSQ_BENCH_DIR)
	failed=0; \
	for run in $(POSQ_LOCKED_RUNS); do \
		log=$(POSQ_BENCH_DIR)/locked_$$run.log; \
		$(call posq_run,$$log,$(POSQ_SRC),+test=$$run); status=$$?; \
		if [ $$status -eq 0 ] && tail -1 $$log | grep -q "^BENCH PASS"; then \
			echo "PASS $$run"; \
		else \
			echo "FAIL $$run"; grep -E "^(ERROR|BENCH)" $$log | head -5; failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "eco-posq-bench-locked: $$failed of $(words $(POSQ_LOCKED_RUNS)) runs failed"; \
	[ $$failed -eq 0 ]

# the patched model over the locked cases, which must give their committed files
eco-posq-model-locked: $(POSQ_SRC)/applied
	rm -rf $(POSQ)/locked_cases
	$(PYTHON) $(POSQ_SRC)/model/gen_cases.py --out $(POSQ)/locked_cases $(POSQ_LOCKED_RUNS) > $(POSQ)/locked_cases.log 2>&1 \
		|| { cat $(POSQ)/locked_cases.log; exit 1; }
	for run in $(POSQ_LOCKED_RUNS); do \
		for file in stim config expect counts; do \
			cmp $(POSQ)/locked_cases/$$run/$$file.hex tests/cases/$$run/$$file.hex || exit 1; \
		done; \
	done
	echo "eco-posq-model-locked: $(words $(POSQ_LOCKED_RUNS)) cases unchanged"

# the new case on both releases, the released RTL against the fixed expectation, the generator's failing case and
# the patched model on the locked cases; the patched RTL on the locked cases (make eco-posq-bench-locked) takes
# about ten minutes and stays out of CI
ci-eco-posq: eco-posq-bench eco-posq-bench-released eco-posq-bench-released-bad eco-posq-cases-bad eco-posq-model-locked

# the ECO's configuration on its patched sources
ci-signoff-eco-posq: eco-posq-src
	signoff run signoff/ddc_top-posq.toml --only lock,design,bench --out build/signoff/ddc_top-posq-ci

# The patch on release 1.6's routed top: scripts/eco_posq_patch.py finds the two terms of the queue's keep logic
# in the routed netlist by their function, picks the nearest spares and simulates the patched cone against the
# new rule. Its edit list is committed, and the list made from the rebuilt base must equal it.
POSQ_EDITS := eco/posq/edits.tsv

posq_patch.files = scripts/eco_posq_patch.py
posq_patch.command = mkdir -p $(POSQ) && $(PYTHON) scripts/eco_posq_patch.py --netlist $(TOP)/6_1_eco.v \
	--def $(TOP)/6_1_eco.def --liberty $(CELL_LIB_SLOW) -o $(POSQ)/edits.tsv

$(POSQ)/edits.tsv: $(TOP)/6_1_eco.def $(STAMPS)/posq_patch.sha256
	$(posq_patch.command)

.PHONY: eco-posq-patch eco-posq-patch-bad eco-posq-layout signoff-eco-posq

eco-posq-patch: $(POSQ)/edits.tsv
	diff $(POSQ)/edits.tsv $(POSQ_EDITS) || { echo "the committed edit list is not the one the base gives"; exit 1; }

# the patched top already follows the new rule, so the patch script must refuse it
eco-posq-patch-bad: $(TOP)/6_2_posq.def
	! $(PYTHON) scripts/eco_posq_patch.py --netlist $(TOP)/6_2_posq.v --def $(TOP)/6_2_posq.def \
		--liberty $(CELL_LIB_SLOW) -o $(POSQ)/edits_bad.tsv > $(POSQ)/patch_bad.log 2>&1
	grep -q "^FAIL eco_posq_patch: the netlist does not follow the queue's current rule" $(POSQ)/patch_bad.log \
		|| { cat $(POSQ)/patch_bad.log; exit 1; }

# the routed change, its GDS and the XOR against the base, through the metal-only stage
eco-posq-layout: eco-posq-patch
	$(MAKE) eco-metal eco-xor ECO=posq

# sign-off of the changed top against the patched sources, with the frozen comparison to the base
SIGNOFF_POSQ_OUT ?= build/signoff/ddc_top-posq
signoff_posq.files = $(SIGNOFF_FILES) flow/ddc_top.cfg.tcl $(POSQ_PATCHES) $(POSQ_EDITS)
signoff_posq.command = taskset -c $(CPUS) signoff run signoff/ddc_top-posq.toml -j $(THREADS) $(SIGNOFF_FLAGS)

$(SIGNOFF_POSQ_OUT)/inputs.sha256: $(STAMPS)/signoff_posq.sha256 $(POSQ)/synth.v $(POSQ_SRC)/applied $(TOP)/6_1_eco.def \
                                   $(TOP)/6_2_posq.def $(TOP)/6_2_posq.gds $(CHAN)/final.gds $(VIEWS)
	$(call signoff_run,$(signoff_posq.command),$(SIGNOFF_POSQ_OUT),$<)

signoff-eco-posq: $(SIGNOFF_POSQ_OUT)/inputs.sha256
	@tail -n 1 $(SIGNOFF_POSQ_OUT)/signoff.log
