# Abstract and timing view of the routed top for chip integration, one corner a session, with the
# partition's view of the same corner.
set corner $::env(CORNER)
set layout $::env(TOP_LAYOUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
source flow/ddc_top.cfg.tcl
set_thread_count $threads

set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro $sram_macros {
    read_liberty $sram_dir/lib/${macro}_$sram_corner.lib
}
read_liberty build/ddc_chan/views/ddc_chan_$corner.lib
read_db $layout.odb

# the chip's own drivers stand at the ports, so the view leaves them out
set ::timing_view 1
set ::clock_tree_built 1
read_sdc constraints/ddc_top.func.sdc
read_spef $layout.spef

file mkdir $::env(HANDOFF)
write_timing_model -library_name ddc_top_$corner $::env(HANDOFF)/ddc_top_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(HANDOFF)/ddc_top.lef
}
