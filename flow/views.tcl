# Abstract and timing view of the routed partition, one corner a session so that each view
# keeps its own clock-to-output.
set level $::env(LEVEL)
set corner $::env(CORNER)
set build build/$level
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
source flow/$level.cfg.tcl
set_thread_count $threads

set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro $sram_macros {
    read_liberty $sram_dir/lib/${macro}_$sram_corner.lib
}
read_db $build/6_final.odb

# the top's own drivers stand at the ports, so the view leaves them out
set ::timing_view 1
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
read_spef $build/6_final.spef

file mkdir $build/views
write_timing_model -library_name ${level}_$corner $build/views/${level}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
}
