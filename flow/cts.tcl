source flow/corners.tcl
read_db $build/3_place.odb
read_constraints
source $platform/setRC.tcl
set_dont_use $dont_use_cells

# A buffer at every port keeps the top's wire off the partition's registers and logic. The repairs
# below must not move a load back onto a port's net, as one did with a reset synchronizer's first
# flop (top-16), so the net of every port that now drives one buffer is left untouched from here on.
# Ports under case analysis get no buffer and are left to the repairs.
buffer_ports
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] eq "scan_en"} continue
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
    if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[lindex $loads 0] getMaster] getName]]} {
        $net setDoNotTouch 1
    }
}

# scan enable and reset trees
source flow/scan_enable.tcl
if {[info exists reset_synchronizers]} {
    source flow/reset_tree.tcl
}
if {[info exists macro_ties] && $macro_ties} {
    source flow/macro_ties.tcl
}
estimate_parasitics -placement
repair_design
detailed_placement

# clock trees
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew -buf_list $cts_buffers
detailed_placement

# spare flops, left free for the tree builder, are held from here on like the other spares
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
    }
}

# Port budgets count from the registers' mean arrival, so the constraints are read again on the built tree.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
check_placement -verbose
check_supplies
check_endpoints

write_db $build/4_cts.odb
write_def $build/4_cts.def

estimate_parasitics -placement
report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3
