include tools/tools.mk

# skid buffer occupancy of the bins unit under a steady scan, on the kit's memory model behind the real wrapper;
# run from the repository root
SKID_DIR := build/unit_skid
SKID_VFLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -j 4 \
	-DFUNCTIONAL -DKIT_SRAM --top-module skid_rate_tb
SKID_FILES := rtl/bin_core.sv rtl/bin_arb.sv rtl/bin_bank.sv rtl/bin_sweep.sv rtl/pos_queue.sv \
	rtl/sram_2p_256x32.sv $(SRAM_DIR)/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v tests/unit/skid_rate_tb.sv

# $(call skid_bench,FOLDER,PARAMETERS)
skid_bench = mkdir -p $(1) && verilator $(SKID_VFLAGS) $(2) -Mdir $(1) $(SKID_FILES) > $(1)/build.log 2>&1 \
	|| { tail -20 $(1)/build.log; exit 1; }

# short test at the depth that the RTL sets: one hit a pixel, every run lossless
SKID_RATE_JITTER := 2 4
SKID_RATE_SEEDS := 1 2 3 4
SKID_RATE_CYCLES := 60000

.PHONY: skid-rate skid-rate-bad skid-table skid-steady skid-steady-bad

skid-rate:
	$(call skid_bench,$(SKID_DIR)/rtl,)
	failed=0; \
	for jitter in $(SKID_RATE_JITTER); do \
		for seed in $(SKID_RATE_SEEDS); do \
			log=$(SKID_DIR)/rate_j$${jitter}_s$${seed}.log; \
			$(SKID_DIR)/rtl/Vskid_rate_tb +hits=1 +jitter=$$jitter +seed=$$seed +cycles=$(SKID_RATE_CYCLES) \
				> $$log 2>&1; \
			grep -E '^SKID' $$log || echo "no summary in $$log"; \
			grep -q '^BENCH PASS' $$log || failed=1; \
		done; \
	done; \
	test $$failed = 0

# the same short test on the 8-entry buffer of release 1.7 must lose samples
skid-rate-bad:
	$(call skid_bench,$(SKID_DIR)/depth8,-GSKID_DEPTH=8)
	lost=0; \
	for jitter in $(SKID_RATE_JITTER); do \
		for seed in $(SKID_RATE_SEEDS); do \
			log=$(SKID_DIR)/bad_j$${jitter}_s$${seed}.log; \
			$(SKID_DIR)/depth8/Vskid_rate_tb +hits=1 +jitter=$$jitter +seed=$$seed +cycles=$(SKID_RATE_CYCLES) \
				> $$log 2>&1; \
			grep -E '^SKID' $$log || echo "no summary in $$log"; \
			grep -q '^BENCH FAIL' $$log && lost=$$((lost + 1)); \
		done; \
	done; \
	echo "skid-rate-bad: $$lost of 8 runs lose samples with 8 entries"; \
	test $$lost -gt 0

# occupancy table for one depth, the RTL's unless SKID_TABLE_DEPTH is given, at most SKID_TABLE_JOBS runs at once
SKID_TABLE_DEPTH ?=
SKID_TABLE_JOBS ?= 6
SKID_TABLE_LONG ?= 10000000
SKID_TABLE_BUILD := $(SKID_DIR)/$(if $(SKID_TABLE_DEPTH),depth$(SKID_TABLE_DEPTH),rtl)

skid-table:
	$(call skid_bench,$(SKID_TABLE_BUILD),$(if $(SKID_TABLE_DEPTH),-GSKID_DEPTH=$(SKID_TABLE_DEPTH)))
	python3 scripts/skid_rate.py $(SKID_TABLE_BUILD)/Vskid_rate_tb --out-dir $(SKID_DIR) --jobs $(SKID_TABLE_JOBS) \
		--long $(SKID_TABLE_LONG)

# Steady scans after readiness at the reset lag, one window each, in the order hits:jitter:cycles: one hit a pixel
# with +-4 pixels of jitter for 1.8 million cycles, two hits with +-4 for 0.9 million, one hit with +-2 for 0.9
# million, each in eight seeds. Every run must keep every sample (SKID 0); ninth-hit drops are counted, not failed.
SKID_STEADY_CASES := 1:4:1800000 2:4:900000 1:2:900000
SKID_STEADY_SEEDS := 1 2 3 4 5 6 7 8
SKID_STEADY_JOBS ?= 4

# $(call skid_steady,BENCH,LOG PREFIX): the number of failing runs into LOG PREFIX.failed
skid_steady = for case in $(SKID_STEADY_CASES); do \
		set -- $$(echo $$case | tr : ' '); \
		for seed in $(SKID_STEADY_SEEDS); do \
			echo "$$1 $$2 $$3 $$seed"; \
		done; \
	done | xargs -P $(SKID_STEADY_JOBS) -L 1 sh -c '$(1) +hits=$$0 +jitter=$$1 +cycles=$$2 +seed=$$3 +ninth_ok \
		> $(2)_h$$0_j$$1_s$$3.log 2>&1; true'; \
	failed=0; runs=0; \
	for case in $(SKID_STEADY_CASES); do \
		set -- $$(echo $$case | tr : ' '); \
		for seed in $(SKID_STEADY_SEEDS); do \
			log=$(2)_h$$1_j$$2_s$$seed.log; runs=$$((runs + 1)); \
			grep -E '^SKID' $$log || echo "no summary in $$log"; \
			grep -q '^BENCH PASS' $$log || failed=$$((failed + 1)); \
		done; \
	done; \
	echo "$$failed of $$runs runs lose samples"; echo $$failed > $(2).failed

skid-steady:
	$(call skid_bench,$(SKID_DIR)/rtl,)
	$(call skid_steady,$(SKID_DIR)/rtl/Vskid_rate_tb,$(SKID_DIR)/steady)
	test "$$(cat $(SKID_DIR)/steady.failed)" = 0

# the same runs on a buffer of 4 entries must lose samples
skid-steady-bad:
	$(call skid_bench,$(SKID_DIR)/depth4,-GSKID_DEPTH=4)
	$(call skid_steady,$(SKID_DIR)/depth4/Vskid_rate_tb,$(SKID_DIR)/steady_bad)
	test "$$(cat $(SKID_DIR)/steady_bad.failed)" -gt 0
