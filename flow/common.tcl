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

# a macro or partition at the lower-left corner x y (um), snapped to the cell grid
proc place_block {inst x y orient} {
    set step_x [ord::microns_to_dbu 0.48]
    set step_y [ord::microns_to_dbu 0.42]
    $inst setOrient $orient
    $inst setLocation [expr {int([ord::microns_to_dbu $x] / $step_x) * $step_x}] \
        [expr {int([ord::microns_to_dbu $y] / $step_y) * $step_y}]
    $inst setPlacementStatus FIRM
}
