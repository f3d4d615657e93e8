source flow/corners.tcl
read_db $build/6_final.odb
set ::clock_tree_built 1

# Both modes are timed, as in sign-off. Shift mode is read first, because a new mode replaces the one that
# the session starts with, and the functional mode then gets scenes of its own.
set_mode shift
read_sdc constraints/$level.shift.sdc
set_mode func
read_constraints
# shift mode times the enable here, so the functional mode holds it as sign-off does
set_case_analysis 0 [get_ports scan_en]
# The partition budgets give the top 75% of the core period up to a partition's input pin, which asks more of the
# chain inputs from the south edge than the partitions' timing views do (top-52: u_chan1's scan_in[0] 0.14 ns over
# its budget in flat timing, with +0.52 ns of slack against the view). The repairs see those ports 1 ns later.
set chain_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}[at_mean_arrival clk] -max 5.0 -add_delay $chain_inputs
foreach {corner cell_corner sram_corner} {slow slow_1p08V_125C slow_1p08V_125C fast fast_1p32V_m40C fast_1p32V_m55C} {
    set libraries [list $platform/lib/sg13g2_stdcell_$cell_corner.lib]
    foreach macro $sram_macros {
        lappend libraries $sram_dir/lib/${macro}_$sram_corner.lib
    }
    foreach hard_block $hard_blocks {
        lappend libraries build/$hard_block/views/${hard_block}_$corner.lib
    }
    define_scene func_$corner -mode func -liberty $libraries
}
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# each net's pins with their cells' masters and places, to find the nets that the repairs touch
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set entry {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend entry [$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]/[$inst getOrient]
        }
        dict set pins [$net getName] [lsort $entry]
    }
    return $pins
}

# violations in a detailed route's report
proc drc_count {report} {
    set count 0
    set channel [open $report]
    while {[gets $channel line] >= 0} {
        if {[string match "violation type:*" $line]} {
            incr count
        }
    }
    close $channel
    return $count
}

# whether an instance is held as it is
proc dont_touch_inst {inst} {
    set db_inst [[ord::get_db_block] findInst [get_full_name $inst]]
    return [expr {$db_inst ne "NULL" && [$db_inst isDoNotTouch]}]
}

# new and changed nets lose their old wires and are routed again, and the fill goes back in
proc route_changed {before} {
    global build fill_cells signal_layers route_top_layer
    set block [ord::get_db_block]
    set rerouted 0
    dict for {name pins} [net_pins] {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
    puts "eco: $rerouted nets routed again"
    global_route -end_incremental
    set_routing_layers -signal $signal_layers
    detailed_route -output_drc $build/6_1_eco_drc.rpt -top_routing_layer $route_top_layer -verbose 1
    # The router stops a call once its count of violations no longer falls, and a further call goes on from the
    # wires it left (top-54: 1,332 violations over the event buffer's SRAM after the second pass's 1,632 nets).
    for {set call 2} {$call <= 4} {incr call} {
        set left [drc_count $build/6_1_eco_drc.rpt]
        if {$left == 0} break
        puts "eco: $left routing violations left, detailed route call $call"
        detailed_route -output_drc $build/6_1_eco_drc.rpt -top_routing_layer $route_top_layer -verbose 1
    }
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    check_supplies
    check_antennas -report_file $build/6_1_eco_antenna.rpt
}

# extracted wires, from which the repairs start
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_1_eco_start.spef
read_spef $build/6_1_eco_start.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

remove_fillers
set before [net_pins]
global_route -start_incremental

# A partition takes its shift inputs no earlier than its registers' mean clock arrival, which lies behind
# the top's clock tree and its own, while the top's scan_en reached the partitions up to 0.64 ns before it
# (top-22, flat timing). Two delay cells before each partition's scan_en pin hold it back.
set scan_hold_cell sg13g2_dlygate4sd3_1
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $hard_blocks} continue
    foreach stage {1 2} {
        set hold [insert_buffer -buffer_cell $scan_hold_cell -load_pins [get_pins [$inst getName]/scan_en] \
            -buffer_name [$inst getName]_scan_en_hold$stage -net_name [$inst getName]_scan_en_hold$stage]
        set_dont_touch $hold
    }
}

# The routed repairs leave the reset pins' nets, up to the first cell that is not a buffer, as placement and the
# tree built them: on extracted wires repair_design strung about a hundred buffers in a chain on up_rst_n's net
# (top-54: 12.7 ns of recovery lost in shift mode, where the pin bypasses the synchronizer).
set reset_nets {}
foreach port {rst_n ring_rst_n up_rst_n} {
    set pending [list [$block findNet $port]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        lappend reset_nets [$net getName]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[string match sg13g2_buf_* [[$load getMaster] getName]]} {
                lappend pending [[$load findITerm X] getNet]
            }
        }
    }
}
set_dont_touch [get_nets $reset_nets]
puts "eco: [llength $reset_nets] nets of the reset pins kept as they are"

# Sign-off's slow corner extracts 1.12 times the nominal RC, which raises a long wire's slew by up to a quarter
# over the flow's extraction, so the routed repairs keep 20% of each Liberty slew limit in hand. Slow edges on
# critical paths lose the most to it (top-34: a nor4_1 with a 1.43 ns edge read 0.45 ns worse at sign-off), which
# the setup repair's margin covers. Releases 1.7 and 1.8 held every edge to 1 ns here; on top-54 that had the
# repairs buffer 4,091 nets and route them again, and chains of buffers on long wires over the event buffer's SRAM
# cost its A_DIN inputs up to 4.7 ns, where the Liberty limit touched 883 nets and kept the setup slack positive.
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin

# setup with the margin that sign-off's wider RC range takes, hold at the fast corner in both modes
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -setup_margin $eco_setup_margin

# The setup repair remaps logic without sizing it for slew (top-50: an a22oi_1 left driving a 2.5 ns edge here,
# 2.85 ns at sign-off), so the slews are repaired once more after it.
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin

detailed_placement
check_placement -verbose

route_changed $before

# A second pass on the extracted wires of the first: nets that the first pass routed again can take detours that
# its estimates did not see (in a build with 12 skid entries a remapped a22oi_1 drove a 2.21 ns edge after its
# net was routed again). The SRAM checks below also need the routed wires.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_1_eco_pass1.spef
read_spef $build/6_1_eco_pass1.spef
remove_fillers
set before [net_pins]
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin

# The SRAMs' typical and fast Liberty allow their inputs 0.476 and 0.38 ns, where a long wire keeps nearly its
# slow-corner edge, and the repair reads the slow corner's limits alone. A buffer goes in front of each macro
# input over 0.3 ns at the slow corner (top-50: the event buffer's A_DIN[20], 0.42 ns here and 0.45 ns at
# sign-off's fast corner).
set_max_transition 0.3 [current_design]
sta::with_output_to_variable slews { report_check_types -max_slew -violators }
set_max_transition 2.5 [current_design]
set sram_buffers 0
foreach line [split $slews \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} continue
    if {![string match RM_IHPSG13* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -buffer_name sram_slew_$sram_buffers \
        -net_name sram_slew_$sram_buffers
    incr sram_buffers
}
puts "eco: $sram_buffers SRAM inputs buffered for slew"

# The SRAMs' outputs allow 64 fF, which the repair does not hold them to either, and a read data register a
# little away from its bank took 69 fF at sign-off (top-51: A_DOUT[14] of bank 1). A buffer goes behind each
# macro output over 45 fF on the flow's extraction.
set_max_capacitance 0.045 [current_design]
sta::with_output_to_variable caps { report_check_types -max_capacitance -violators }
set_max_capacitance 1.0 [current_design]
set sram_drivers 0
foreach line [split $caps \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "output"} continue
    if {![string match RM_IHPSG13* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] -buffer_name sram_load_$sram_drivers \
        -net_name sram_load_$sram_drivers
    incr sram_drivers
}
puts "eco: $sram_drivers SRAM outputs buffered for load"
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose
route_changed $before

# A third pass on the second pass's extracted wires. The setup repair stops short of its margin where the wiring
# is crowded: top-54 kept a nor3_1 driving 46 fF with a 0.8 ns edge in the merge, +0.058 ns here and -0.216 ns at
# sign-off, and with that cell sized up a nor3_1 with a 0.48 ns edge on another merge path, -0.068 ns at sign-off.
# Each cell on a path within the margin whose output edge is over $eco_slow_edge ns takes the next drive of its
# kind, where the library has one, and the nets that this moves are routed again.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_1_eco_pass2.spef
read_spef $build/6_1_eco_pass2.spef
remove_fillers
set before [net_pins]
global_route -start_incremental
set upsized 0
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max $eco_setup_margin] {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [get_property $pin slew_max] <= $eco_slow_edge} continue
        set inst [get_cells -of_objects $pin]
        if {[get_property $inst is_hierarchical] || [dont_touch_inst $inst]} continue
        if {![regexp {^(sg13g2_\w+?)_(\d+)$} [get_property $inst ref_name] -> kind drive]} continue
        foreach larger {2 4 8} {
            if {$larger <= $drive} continue
            set cell [get_lib_cells -quiet */${kind}_$larger]
            if {$cell eq ""} continue
            replace_cell $inst [lindex $cell 0]
            incr upsized
            break
        }
    }
}
puts "eco: $upsized slow drivers sized up"
detailed_placement
check_placement -verbose
route_changed $before

write_db $build/6_1_eco.odb
write_def $build/6_1_eco.def
write_verilog $build/6_1_eco.v

# extracted timing in both modes
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_1_eco.spef
read_spef $build/6_1_eco.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
