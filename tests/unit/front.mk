include tools/tools.mk

# front-end unit benches (sample input, rotation, event merge and event fifo), run from the repository root

FRONT_DIR := build/unit_front
FRONT_VFLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -j 4
FRONT_SEEDS := 1 2 3
FRONT_UP_PERIODS := 4000 6100 25000
FRONT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
FRONT_STUBS := tests/unit/sync_2ff_stub.sv tests/unit/sram_2p_512x32_stub.sv
FRONT_KIT := rtl/sync_2ff.sv rtl/sram_2p_512x32.sv $(FRONT_SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	$(FRONT_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

.PHONY: unit-front synth-front

# each bench runs from three seeds; the event fifo also runs on the kit's memory model and the real synchronizer,
# and at other uplink periods
unit-front:
	mkdir -p $(FRONT_DIR)
	python3 tests/unit/rot_lane_ref.py 20000 $(FRONT_DIR)/rot_lane 7
	verilator $(FRONT_VFLAGS) --top-module rot_lane_tb -Mdir $(FRONT_DIR)/rot_lane tests/unit/rot_lane_tb.sv rtl/rot_config.sv rtl/rot_lane.sv
	verilator $(FRONT_VFLAGS) --top-module evt_merge_tb -Mdir $(FRONT_DIR)/evt_merge tests/unit/evt_merge_tb.sv rtl/evt_merge.sv
	verilator $(FRONT_VFLAGS) --top-module evt_fifo_tb -Mdir $(FRONT_DIR)/evt_fifo tests/unit/evt_fifo_tb.sv rtl/evt_fifo.sv $(FRONT_STUBS)
	verilator $(FRONT_VFLAGS) -DFUNCTIONAL --top-module evt_fifo_tb -Mdir $(FRONT_DIR)/evt_fifo_kit tests/unit/evt_fifo_tb.sv rtl/evt_fifo.sv $(FRONT_KIT)
	for bench in rot_lane evt_merge evt_fifo evt_fifo_kit; do \
		for seed in $(FRONT_SEEDS); do \
			$(FRONT_DIR)/$$bench/V$${bench%_kit}_tb +verilator+seed+$$seed > $(FRONT_DIR)/$$bench.$$seed.log 2>&1; \
			echo "$$bench seed $$seed: $$(grep -E '^(rot_lane|evt_merge|evt_fifo):' $(FRONT_DIR)/$$bench.$$seed.log | tail -1)"; \
			grep -q "^BENCH PASS" $(FRONT_DIR)/$$bench.$$seed.log || exit 1; \
		done; \
	done
	for period in $(FRONT_UP_PERIODS); do \
		$(FRONT_DIR)/evt_fifo/Vevt_fifo_tb +up_period_ps=$$period > $(FRONT_DIR)/evt_fifo.up$$period.log 2>&1; \
		echo "evt_fifo uplink $$period ps: $$(grep -E '^evt_fifo:' $(FRONT_DIR)/evt_fifo.up$$period.log | tail -1)"; \
		grep -q "^BENCH PASS" $(FRONT_DIR)/evt_fifo.up$$period.log || exit 1; \
	done

# synthesis of each unit onto the slow-corner cells, the event buffer's memory wrapper a black box: no latch, loop
# or undriven signal, and a cell count
synth-front:
	for top in smp_in rot_config rot_lane evt_merge; do \
		$(call synthesize_unit,$$top,$(FRONT_DIR)/synth/$$top.v,rtl/$$top.sv); \
		python3 scripts/unit_netlist_check.py $(FRONT_DIR)/synth/$$top.v --top $$top || exit 1; \
	done
	$(call synthesize_unit,evt_fifo,$(FRONT_DIR)/synth/evt_fifo.v,rtl/evt_fifo.sv rtl/sync_2ff.sv rtl/sram_2p_512x32.sv,,sram_2p_512x32)
	python3 scripts/unit_netlist_check.py $(FRONT_DIR)/synth/evt_fifo.v --top evt_fifo
