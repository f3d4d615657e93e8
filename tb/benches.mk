# top-level benches of the project's own on the RTL, beside the sign-off bench's runs; run from the repository root

PYTHON ?= python3
BENCH_DIR := build/benches
BENCH_RTL := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/ddc_top.json'))['files']))")
BENCH_FILES := $(BENCH_RTL) tb/ddc_ring_host.sv tb/ddc_tb.sv tb/activity_checks.sv
FLAG_LATENCY_RUNS := burst backpressure multihit window sector_die turn workload
ACTIVITY_RUNS := workload multihit burst window sector_die hist rst_core rst_ring rst_up ring_traffic backpressure turn \
                 hist_age multihit_ninth posq_pop_push

.PHONY: benches bench-activity bench-flag-latency bench-flag-latency-limit bench-hist-age bench-hist-age-unaged \
        bench-ninth-rate bench-ninth-rate-bad bench-skid-jitter bench-ring-reset-load bench-evt-valid-reset

benches: bench-activity bench-flag-latency bench-flag-latency-limit bench-hist-age bench-hist-age-unaged \
         bench-ninth-rate bench-ninth-rate-bad bench-skid-jitter bench-ring-reset-load bench-evt-valid-reset

# every case with the activity checks bound in; all runs go ahead, and the first errors of each failing run are shown
bench-activity:
	mkdir -p $(BENCH_DIR)
	failed=0; \
	for run in $(ACTIVITY_RUNS); do \
		log=$(BENCH_DIR)/activity_$$run.log; \
		$(call simulate,$$log,ddc_tb,$(BENCH_FILES) +test=$$run); \
		status=$$?; \
		if [ $$status -eq 0 ] && tail -1 $$log | grep -q "^BENCH PASS"; then \
			echo "PASS $$run"; \
		else \
			echo "FAIL $$run"; grep -E "^(ERROR|BENCH)" $$log | head -5; failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "bench-activity: $$failed of $(words $(ACTIVITY_RUNS)) runs failed"; \
	[ $$failed -eq 0 ]

# every flag against the sweep read that evicted its pixel, on the cases that flag pixels in all four channels
bench-flag-latency:
	mkdir -p $(BENCH_DIR)
	for run in $(FLAG_LATENCY_RUNS); do \
		log=$(BENCH_DIR)/flag_latency_$$run.log; \
		$(call simulate,$$log,flag_latency_tb,$(BENCH_FILES) tb/flag_latency_tb.sv +test=$$run); \
		status=$$?; \
		echo "$$(grep -E '^(PASS|FAIL) ' $$log | tail -1), $$(awk '/^FIGURE flag_latency_flags/ {print $$3}' $$log) flags"; \
		if [ $$status -ne 0 ] || ! grep -q "^BENCH PASS" $$log || ! grep -q "^PASS $$run: flag latency" $$log; then \
			grep -E "^(ERROR|FAIL|BENCH)" $$log | head -20; exit 1; \
		fi; \
	done
	echo "largest: $$(cat $(foreach run,$(FLAG_LATENCY_RUNS),$(BENCH_DIR)/flag_latency_$(run).log) \
		| awk '/^FIGURE flag_latency_max/ {print $$3}' | sort -n | tail -1) cycles"

# burst with the limit one cycle below its largest latency must fail
bench-flag-latency-limit: bench-flag-latency
	largest=$$(awk '/^FIGURE flag_latency_max/ {print $$3}' $(BENCH_DIR)/flag_latency_burst.log); \
	log=$(BENCH_DIR)/flag_latency_limit.log; \
	[ -n "$$largest" ] || { echo "no flag latency figure for burst"; exit 1; }; \
	if $(call simulate,$$log,flag_latency_tb,$(BENCH_FILES) tb/flag_latency_tb.sv +test=burst +flag_limit=$$((largest - 1))); then \
		echo "burst at a limit of $$((largest - 1)) cycles passed"; exit 1; \
	fi; \
	grep -q "^FAIL burst: [0-9]* flags over $$((largest - 1)) cycles" $$log || { tail -20 $$log; exit 1; }; \
	grep "^FAIL burst: [0-9]* flags over" $$log

# a histogram bin passes 0x8000, and the words read over the ring must show its sector halved
bench-hist-age:
	mkdir -p $(BENCH_DIR)
	$(call simulate,$(BENCH_DIR)/hist_age.log,ddc_tb,$(BENCH_FILES) +test=hist_age) || { tail -20 $(BENCH_DIR)/hist_age.log; exit 1; }
	grep -q "^BENCH PASS" $(BENCH_DIR)/hist_age.log || { grep -E "^(ERROR|BENCH)" $(BENCH_DIR)/hist_age.log | head -20; exit 1; }
	grep -E "^hist_age: [0-9]+ ring frames|^BENCH" $(BENCH_DIR)/hist_age.log

# the same run against the words of a histogram that never ages must fail on every sector 0 word it reads
bench-hist-age-unaged:
	mkdir -p $(BENCH_DIR)
	$(PYTHON) model/gen_cases.py --out $(BENCH_DIR)/unaged --unaged hist_age > $(BENCH_DIR)/unaged_case.log
	$(call simulate,$(BENCH_DIR)/hist_age_unaged.log,ddc_tb,$(BENCH_FILES) +test=hist_age +cases=$(BENCH_DIR)/unaged) || true
	differ=$$(diff tests/cases/hist_age/counts.hex $(BENCH_DIR)/unaged/hist_age/counts.hex | grep -c '^>'); \
	failed=$$(grep -c "^ERROR .* hist_age: hop [1-4] register 14 reads" $(BENCH_DIR)/hist_age_unaged.log); \
	echo "hist_age unaged: $$failed of $$differ changed histogram words fail"; \
	grep -q "^BENCH FAIL" $(BENCH_DIR)/hist_age_unaged.log && [ $$differ -gt 0 ] && [ $$failed -eq $$differ ] \
		|| { tail -20 $(BENCH_DIR)/hist_age_unaged.log; exit 1; }

# Ninth-hit drops a cycle at the banks. Seven cycles of three drops is the most that the
# skid buffer gives while the sweep leaves port A alone (tests/cases/README.rst, Ninth-hit bursts).
NINTH_RUN := 7
bench-ninth-rate:
	mkdir -p $(BENCH_DIR)
	log=$(BENCH_DIR)/ninth_rate.log; \
	$(call simulate,$$log,ninth_rate_tb,$(BENCH_FILES) tb/ninth_rate_tb.sv \
		+test=multihit_ninth +ninth_run=$(NINTH_RUN)); \
	status=$$?; \
	grep -E "^FIGURE ninth_rate|^(PASS|FAIL) |^BENCH" $$log; \
	[ $$status -eq 0 ] && grep -q "^BENCH PASS" $$log && grep -q "^PASS multihit_ninth: " $$log || exit 1

# the plain multihit case has no such burst and must fail the same limit
bench-ninth-rate-bad:
	mkdir -p $(BENCH_DIR)
	log=$(BENCH_DIR)/ninth_rate_bad.log; \
	if $(call simulate,$$log,ninth_rate_tb,$(BENCH_FILES) tb/ninth_rate_tb.sv \
		+test=multihit +ninth_run=$(NINTH_RUN)); then \
		echo "multihit passed a run limit of $(NINTH_RUN) cycles"; exit 1; \
	fi; \
	grep -E "^FAIL multihit: longest run [0-9]+ cycles, limit $(NINTH_RUN)" $$log || { tail -20 $$log; exit 1; }

# The steady scan of skid_jitter runs as the sign-off bench's workload run, which requires every sample accepted and
# every drop counter at 0. Its case stands in for the workload case in a folder of its own.
bench-skid-jitter:
	mkdir -p $(BENCH_DIR)/skid_cases
	ln -sfn $(CURDIR)/tests/cases/skid_jitter $(BENCH_DIR)/skid_cases/workload
	log=$(BENCH_DIR)/skid_jitter.log; \
	$(call simulate,$$log,ddc_tb,$(BENCH_FILES) +test=workload +cases=$(BENCH_DIR)/skid_cases +period_ns=7.69); \
	status=$$?; \
	grep -E "^(ERROR|FIGURE channel_msps|BENCH)" $$log | head -20; \
	[ $$status -eq 0 ] && grep -q "^BENCH PASS" $$log || exit 1

# a ring reset swept over the load's crossing at the top and in a partition leaves the core copies as committed
bench-ring-reset-load:
	mkdir -p $(BENCH_DIR)
	log=$(BENCH_DIR)/ring_reset_load.log; \
	$(call simulate,$$log,ring_reset_load_tb,$(BENCH_RTL) tb/ddc_ring_host.sv tb/ring_reset_load_tb.sv); \
	status=$$?; \
	grep -E "^(ERROR|ring_reset_load:|BENCH)" $$log | head -20; \
	[ $$status -eq 0 ] && grep -q "^BENCH PASS" $$log || exit 1

# a core reset at eight phases of up_clk with words waiting: evt_valid changes only on rising edges of up_clk
bench-evt-valid-reset:
	mkdir -p $(BENCH_DIR)
	log=$(BENCH_DIR)/evt_valid_reset.log; \
	$(call simulate,$$log,evt_valid_reset_tb,$(BENCH_RTL) tb/ddc_ring_host.sv tb/evt_valid_reset_tb.sv); \
	status=$$?; \
	grep -E "^(ERROR|evt_valid_reset: [0-9]+ trials|BENCH)" $$log | head -20; \
	[ $$status -eq 0 ] && grep -q "^BENCH PASS" $$log || exit 1
