source flow/corners.tcl
read_db $build/5_route.odb
set ::clock_tree_built 1
read_constraints
source $platform/setRC.tcl

# database, layout and netlist for sign-off and the top
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# extracted timing at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef
report_clock_skew -digits 3
foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -format slack_only -digits 3
    report_checks -path_delay min -corner $corner -format slack_only -digits 3
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_antennas
