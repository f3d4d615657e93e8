source flow/corners.tcl
read_db $build/5_1_grt.odb
set ::clock_tree_built 1
read_constraints
source $platform/setRC.tcl
set_dont_use $dont_use_cells

# Fill goes in before detailed routing, so that the router sees it; no decap cells, which break Metal1 spacing.
filler_placement $fill_cells
global_connect
check_placement -verbose

# detailed route
set_routing_layers -signal $signal_layers
detailed_route -output_drc $build/5_route_drc.rpt -top_routing_layer $route_top_layer -verbose 1
check_antennas -report_file $build/5_route_antenna.rpt

write_db $build/5_route.odb
write_def $build/5_route.def
