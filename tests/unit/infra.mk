include tools/tools.mk

# infrastructure unit benches, run from the repository root

INFRA_DIR := build/unit_infra
INFRA_VFLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -j 8 --x-initial unique --x-assign unique
INFRA_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
INFRA_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
INFRA_RING := rtl/ring_node.sv rtl/top_regs.sv rtl/chan_regs.sv rtl/cdc_toggle.sv rtl/sync_2ff.sv rtl/reset_sync.sv
INFRA_MACROS := $(foreach name,2P_256x32 2P_512x32 1P_512x64 2P_512x16,$(INFRA_SRAM)/RM_IHPSG13_$(name)_c2_bm_bist.v) \
	$(INFRA_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(INFRA_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
INFRA_WRAPPERS := rtl/sram_2p_256x32.sv rtl/sram_2p_512x32.sv rtl/sram_1p_512x64.sv rtl/sram_2p_512x16.sv

.PHONY: unit-infra

# the kit's memory models are built with FUNCTIONAL as the sign-off bench builds them
unit-infra:
	mkdir -p $(INFRA_DIR)
	verilator $(INFRA_VFLAGS) --top-module cdc_toggle_tb -Mdir $(INFRA_DIR)/cdc tests/unit/cdc_toggle_tb.sv rtl/cdc_toggle.sv rtl/sync_2ff.sv
	$(INFRA_DIR)/cdc/Vcdc_toggle_tb | tee $(INFRA_DIR)/cdc.log
	$(INFRA_DIR)/cdc/Vcdc_toggle_tb +swap | tee $(INFRA_DIR)/cdc_swap.log
	verilator $(INFRA_VFLAGS) --top-module ring_regs_tb -Mdir $(INFRA_DIR)/ring tests/unit/ring_regs_tb.sv $(INFRA_RING)
	$(INFRA_DIR)/ring/Vring_regs_tb +verilator+rand+reset+2 | tee $(INFRA_DIR)/ring.log
	verilator $(INFRA_VFLAGS) -DFUNCTIONAL --top-module sram_wrappers_tb -Mdir $(INFRA_DIR)/sram tests/unit/sram_wrappers_tb.sv $(INFRA_WRAPPERS) $(INFRA_MACROS)
	$(INFRA_DIR)/sram/Vsram_wrappers_tb | tee $(INFRA_DIR)/sram.log
	verilator $(INFRA_VFLAGS) --top-module clk_gate_tb -Mdir $(INFRA_DIR)/gate tests/unit/clk_gate_tb.sv rtl/clk_gate.sv $(INFRA_CELLS)/sg13g2_udp.v $(INFRA_CELLS)/sg13g2_stdcell.v
	$(INFRA_DIR)/gate/Vclk_gate_tb | tee $(INFRA_DIR)/gate.log
	iverilog -g2012 -DFUNCTIONAL -o $(INFRA_DIR)/sram.vvp tests/unit/sram_wrappers_tb.sv $(INFRA_WRAPPERS) $(INFRA_MACROS)
	vvp -n $(INFRA_DIR)/sram.vvp | tee $(INFRA_DIR)/sram_icarus.log
	iverilog -g2012 -o $(INFRA_DIR)/gate.vvp tests/unit/clk_gate_tb.sv rtl/clk_gate.sv $(INFRA_CELLS)/sg13g2_udp.v $(INFRA_CELLS)/sg13g2_stdcell.v 2> $(INFRA_DIR)/gate_icarus_build.log
	vvp -n $(INFRA_DIR)/gate.vvp | tee $(INFRA_DIR)/gate_icarus.log
	grep -q "BENCH PASS" $(INFRA_DIR)/cdc.log
	grep -q "BENCH PASS" $(INFRA_DIR)/cdc_swap.log
	grep -q "BENCH PASS" $(INFRA_DIR)/ring.log
	grep -q "BENCH PASS" $(INFRA_DIR)/sram.log
	grep -q "BENCH PASS" $(INFRA_DIR)/gate.log
	grep -q "BENCH PASS" $(INFRA_DIR)/sram_icarus.log
	grep -q "BENCH PASS" $(INFRA_DIR)/gate_icarus.log

# synthesis of each module onto the slow-corner cells, the kit's memories as macros: no latch, loop or undriven
# signal, and a cell count
INFRA_MODULES := sync_2ff reset_sync cdc_toggle clk_gate ring_node top_regs chan_regs sram_2p_256x32 sram_2p_512x32 sram_1p_512x64 sram_2p_512x16
INFRA_FILES := rtl/sync_2ff.sv rtl/reset_sync.sv rtl/cdc_toggle.sv rtl/clk_gate.sv $(INFRA_RING) $(INFRA_WRAPPERS)
INFRA_SRAMS := $(foreach name,2P_256x32 2P_512x32 1P_512x64 2P_512x16,RM_IHPSG13_$(name)_c2_bm_bist)

.PHONY: synth-infra

synth-infra:
	for top in $(INFRA_MODULES); do \
		$(call synthesize_unit,$$top,$(INFRA_DIR)/synth/$$top.v,$(sort $(INFRA_FILES)),$(INFRA_SRAMS)); \
		python3 scripts/unit_netlist_check.py $(INFRA_DIR)/synth/$$top.v --top $$top || exit 1; \
	done
