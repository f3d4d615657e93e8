include tools/tools.mk

# partition unit benches, run from the repository root

UNIT_DIR := build/unit_chan
UNIT_RTL := rtl/ddc_chan.sv rtl/pix_norm.sv rtl/sig_store.sv rtl/sig_cmp.sv rtl/hist.sv
UNIT_STUBS := tests/unit/stub_sram_1p_512x64.sv tests/unit/stub_sram_2p_512x16.sv tests/unit/stub_ring_node.sv tests/unit/stub_chan_regs.sv
UNIT_VFLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 8

.PHONY: unit-chan unit-chan-synth

unit-chan:
	python3 tests/unit/norm_check.py
	verilator $(UNIT_VFLAGS) --top-module norm_tb -Mdir $(UNIT_DIR)/norm tests/unit/norm_tb.sv rtl/pix_norm.sv
	$(UNIT_DIR)/norm/Vnorm_tb | tee $(UNIT_DIR)/norm.log
	verilator $(UNIT_VFLAGS) --top-module chan_tb -GLANES=2 -Mdir $(UNIT_DIR)/chan2 tests/unit/chan_tb.sv $(UNIT_RTL) $(UNIT_STUBS)
	$(UNIT_DIR)/chan2/Vchan_tb | tee $(UNIT_DIR)/chan2.log
	verilator $(UNIT_VFLAGS) --top-module chan_tb -GLANES=1 -Mdir $(UNIT_DIR)/chan1 tests/unit/chan_tb.sv $(UNIT_RTL) $(UNIT_STUBS)
	$(UNIT_DIR)/chan1/Vchan_tb | tee $(UNIT_DIR)/chan1.log
	grep -q "BENCH PASS" $(UNIT_DIR)/norm.log
	grep -q "BENCH PASS" $(UNIT_DIR)/chan2.log
	grep -q "BENCH PASS" $(UNIT_DIR)/chan1.log

# synthesis of the partition alone onto the slow-corner cells at both lane counts, the memory wrappers and ring
# modules as black boxes: no latch, loop or undriven signal, and a cell count
UNIT_BLACKBOX := sram_1p_512x64 sram_2p_512x16 ring_node chan_regs

unit-chan-synth:
	for lanes in 2 1; do \
		$(call synthesize_unit,ddc_chan,$(UNIT_DIR)/synth/lanes$$lanes/ddc_chan.v,$(UNIT_STUBS) $(UNIT_RTL),, \
			$(UNIT_BLACKBOX),LANES=$$lanes); \
		python3 scripts/unit_netlist_check.py $(UNIT_DIR)/synth/lanes$$lanes/ddc_chan.v --top ddc_chan \
			--name "ddc_chan LANES=$$lanes" || exit 1; \
	done

# the same bench on the real wrappers and the kit's behavioural macro models
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
UNIT_MACROS := rtl/sram_1p_512x64.sv rtl/sram_2p_512x16.sv \
	$(SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_2P_512x16_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

.PHONY: unit-chan-macro

unit-chan-macro:
	verilator $(UNIT_VFLAGS) --top-module chan_tb -Mdir $(UNIT_DIR)/macro tests/unit/chan_tb.sv $(UNIT_RTL) $(UNIT_MACROS) tests/unit/stub_ring_node.sv tests/unit/stub_chan_regs.sv
	$(UNIT_DIR)/macro/Vchan_tb | tee $(UNIT_DIR)/macro.log
	grep -q "BENCH PASS" $(UNIT_DIR)/macro.log
