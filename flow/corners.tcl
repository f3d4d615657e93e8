set level $::env(LEVEL)
set build build/$level
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
source flow/$level.cfg.tcl
source flow/checks.tcl
set_thread_count $threads

# setup at the slow corner, hold at the fast one
define_corners slow fast
foreach {corner cell_corner sram_corner} {slow slow_1p08V_125C slow_1p08V_125C fast fast_1p32V_m40C fast_1p32V_m55C} {
    read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cell_corner.lib
    foreach macro $sram_macros {
        read_liberty -corner $corner $sram_dir/lib/${macro}_$sram_corner.lib
    }
    foreach block $hard_blocks {
        read_liberty -corner $corner build/$block/views/${block}_$corner.lib
    }
}

# functional constraints, with the scan enable left free so that shift paths get hold repair too
proc read_constraints {} {
    global level
    read_sdc constraints/$level.func.sdc
    unset_case_analysis [get_ports scan_en]
}
