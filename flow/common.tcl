set level $::env(LEVEL)
set build build/$level
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

source flow/$level.cfg.tcl

# technology and cells
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $sram_macros {
    read_lef $sram_dir/lef/$macro.lef
    read_liberty $sram_dir/lib/${macro}_slow_1p08V_125C.lib
}
foreach block $hard_blocks {
    read_lef build/$block/views/$block.lef
    read_liberty build/$block/views/${block}_slow.lib
}
