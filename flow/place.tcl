source flow/common.tcl
source flow/checks.tcl
set outline_file $::env(OUTLINE)
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build/synth.v"}]
set stage_dir [expr {[info exists ::env(STAGES)] ? $::env(STAGES) : $build}]
file mkdir $stage_dir

read_verilog $netlist
link_design $level
sta::with_output_to_variable messages {
    read_sdc constraints/$level.func.sdc
}
puts $messages
check_constraints_read $messages
source $platform/setRC.tcl
set_dont_use $dont_use_cells
write_db $stage_dir/1_synth.odb

# floorplan, scan flops and power grid
source flow/${level}_floorplan.tcl
check_macros {R0 MX}
source flow/scan_swap.tcl
source flow/${level}_pdn.tcl
check_supplies
write_db $stage_dir/2_floorplan.odb
write_def $stage_dir/2_floorplan.def

# placement, then chains stitched by location
set_routing_layers -signal $signal_layers
global_placement -density $place_density -skip_io
source flow/scan_stitch.tcl

# Spares come after the stitch, so no chain takes their flops. They hold their grid places through
# the incremental global placement and are legalised with the rest.
source flow/spares.tcl
global_connect
global_placement -density $place_density -timing_driven -incremental
foreach inst $spare_insts {
    $inst setPlacementStatus PLACED
}

# A floorplan's partial blockages serve the global placer alone: the legaliser takes them as full
# ones and would move every cell out of them.
if {[info exists global_placement_blockages]} {
    foreach blockage $global_placement_blockages {
        odb::dbBlockage_destroy $blockage
    }
}
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
global_connect
check_placement -verbose
check_macros {R0 MX}
check_supplies
check_endpoints

write_db $stage_dir/3_place.odb
write_def $stage_dir/3_place.def
write_verilog $stage_dir/3_place.v

# placed timing at the slow corner, with scan and clock gates
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -digits 3
