# the partition's port budgets as numbers, from its functional constraints read on its own netlist
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist} {
    read_liberty $sram_lib/${macro}_slow_1p08V_125C.lib
}
read_verilog $::env(BUDGET_NETLIST)
link_design ddc_chan

set ::clock_tree_built 0
read_sdc $::env(BUDGET_SDC)
write_sdc $::env(BUDGET_OUT)
