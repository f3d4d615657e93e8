include tools/tools.mk

# bins unit bench at both lane counts, on the stand-in memory (which flags a read on the edge of a write) and on
# the kit's memory model behind the real wrapper; run from the repository root
BIN_UNIT_DIR ?= build/unit_bins
BIN_UNIT_VFLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -j 8
BIN_UNIT_RTL := rtl/bin_core.sv rtl/bin_arb.sv rtl/bin_bank.sv rtl/bin_sweep.sv rtl/pos_queue.sv
BIN_UNIT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BIN_UNIT_KIT := rtl/sram_2p_256x32.sv $(BIN_UNIT_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(BIN_UNIT_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

.PHONY: unit-bins

unit-bins:
	mkdir -p $(BIN_UNIT_DIR)
	for lanes in 2 1; do \
		verilator $(BIN_UNIT_VFLAGS) --top-module bin_core_tb -GLANES=$$lanes -Mdir $(BIN_UNIT_DIR)/stub$$lanes \
			$(BIN_UNIT_RTL) tests/unit/sram_2p_256x32_stub.sv tests/unit/bin_core_tb.sv || exit 1; \
		verilator $(BIN_UNIT_VFLAGS) -DFUNCTIONAL -DKIT_SRAM --top-module bin_core_tb -GLANES=$$lanes \
			-Mdir $(BIN_UNIT_DIR)/kit$$lanes $(BIN_UNIT_RTL) $(BIN_UNIT_KIT) tests/unit/bin_core_tb.sv || exit 1; \
	done
	for bench in stub2 stub1 kit2 kit1; do \
		$(BIN_UNIT_DIR)/$$bench/Vbin_core_tb > $(BIN_UNIT_DIR)/$$bench.log 2>&1; \
		echo "$$bench: $$(grep -E '^BENCH' $(BIN_UNIT_DIR)/$$bench.log)"; \
		grep -q "^BENCH PASS" $(BIN_UNIT_DIR)/$$bench.log || exit 1; \
	done

# synthesis of the bins onto the slow-corner cells, with the bank macros as black boxes: no latch, loop or
# undriven signal, and a cell count
.PHONY: synth-bins

synth-bins:
	$(call synthesize_unit,bin_core,$(BIN_UNIT_DIR)/synth/bin_core.v,rtl/sram_2p_256x32.sv $(BIN_UNIT_RTL), \
		RM_IHPSG13_2P_256x32_c2_bm_bist)
	python3 scripts/unit_netlist_check.py $(BIN_UNIT_DIR)/synth/bin_core.v --top bin_core
