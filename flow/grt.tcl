source flow/corners.tcl
read_db $build/4_cts.odb
set ::clock_tree_built 1
read_constraints
source $platform/setRC.tcl
set_dont_use $dont_use_cells

# diodes for the top's wires, then legal places
source flow/port_diodes.tcl
if {[llength $hard_blocks]} {
    source flow/block_diodes.tcl
}
global_connect
detailed_placement
check_placement -verbose

# global route
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build/5_1_congestion.rpt -congestion_report_iter_step 1 -verbose

# timing on the global routes
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental

# antennas on the global routes
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
global_connect
check_placement -verbose
check_supplies

write_db $build/5_1_grt.odb
write_def $build/5_1_grt.def

estimate_parasitics -global_routing
check_antennas
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3
