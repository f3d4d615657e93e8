source flow/corners.tcl
set eco $::env(ECO_DIR)
read_db $build/6_1_eco.odb
set ::clock_tree_built 1

# both modes, as in the routed repairs
set_mode shift
read_sdc constraints/$level.shift.sdc
set_mode func
read_constraints
set_case_analysis 0 [get_ports scan_en]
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
set db [ord::get_db]
set block [ord::get_db_block]

proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set entry {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend entry [$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]/[$inst getOrient]
        }
        foreach bterm [$net getBTerms] {
            lappend entry [$bterm getName]
        }
        dict set pins [$net getName] [lsort $entry]
    }
    return $pins
}

proc sta_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name in the database"
    }
    return $inst
}

proc pin_net {inst_name pin} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: $inst_name/$pin is not connected"
    }
    return [$iterm getNet]
}

proc is_gate {inst} {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
        return 0
    }
    return [expr {![regexp {^sg13g2_(s?df|dl[lh]|s?lgcp|sighold|tie)} [$master getName]]}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# loads other than antenna diodes
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![is_diode [$iterm getInst]]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc is_diode {inst} {
    return [string match sg13g2_antenna* [[$inst getMaster] getName]]
}

# the gates that feed a pin, back to registers, macros and ports
proc fanin_gates {net} {
    set gates {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![is_gate [$driver getInst]]} continue
        set inst [$driver getInst]
        dict set gates [$inst getName] $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend queue [$iterm getNet]
            }
        }
    }
    return $gates
}

proc read_list {path} {
    set names {}
    foreach line [split [read [open $path]] "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lappend names $line
    }
    return $names
}

# the start: placement of every cell and the timing of the changed registers
source $eco/cones.tcl
set removed [read_list eco/ninth/removed.txt]
set start_places {}
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco/start.spef
read_spef $eco/start.spef
set target_pins {}
foreach target $eco_targets {
    lappend target_pins [get_pins [sta_name [lindex $target 0]]/D]
}
puts "eco: start"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -to $target_pins -digits 3
report_checks -path_delay min -to $target_pins -digits 3

remove_fillers
set before [net_pins]
global_route -start_incremental

# old cones of the changed and the removed registers
set old_gates {}
foreach target $eco_targets {
    set old_gates [dict merge $old_gates [fanin_gates [pin_net [lindex $target 0] D]]]
}
foreach name $removed {
    set old_gates [dict merge $old_gates [fanin_gates [pin_net $name D]]]
}
puts "eco: [dict size $old_gates] gates in the old cones"

# new cells and nets of the patched netlist's cones
foreach net_name $eco_nets {
    odb::dbNet_create $block $net_name
}
set new_insts {}
foreach cell $eco_cells {
    lassign $cell name master_name source
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no cell $master_name"
    }
    dict set new_insts $name [odb::dbInst_create $block $master $name]
}

proc reference_net {kind name} {
    switch $kind {
        new {
            set net [[ord::get_db_block] findNet $name]
        }
        pin {
            set net [pin_net [file dirname $name] [file tail $name]]
        }
        port {
            set net [[[ord::get_db_block] findBTerm $name] getNet]
        }
    }
    if {$net eq "NULL"} {
        error "eco: no net for $kind $name"
    }
    return $net
}

foreach pin $eco_pins {
    lassign $pin inst_name pin_name kind name
    set iterm [[dict get $new_insts $inst_name] findITerm $pin_name]
    $iterm connect [reference_net $kind $name]
}
foreach target $eco_targets {
    lassign $target reg_name pin_name kind name
    set iterm [[find_inst $reg_name] findITerm $pin_name]
    $iterm disconnect
    $iterm connect [reference_net $kind $name]
}

# A removed register leaves its scan chain: what its scan output fed, other than its old cone, takes its scan
# input. The chain it sat on is found by following scan inputs and buffers to a scan output.
proc scan_output {net} {
    set seen {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[regexp {^scan_out\[\d+\]$} [$bterm getName]]} {
                return [$bterm getName]
            }
        }
        foreach iterm [net_loads $net] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {$pin ne "SCD" && ![regexp {^sg13g2_(buf|inv|dlygate|dllrq)_} $master]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    error "eco: no scan output behind [$net getName]"
}

set removed_chains {}
foreach name $removed {
    set inst [find_inst $name]
    set scan_in [pin_net $name SCD]
    set output [pin_net $name Q]
    regexp {scan_out\[(\d+)\]} [scan_output $output] -> chain
    dict incr removed_chains $chain
    foreach iterm [net_loads $output] {
        if {[dict exists $old_gates [[$iterm getInst] getName]]} continue
        $iterm disconnect
        $iterm connect $scan_in
    }
    foreach bterm [$output getBTerms] {
        $bterm disconnect
        $bterm connect $scan_in
    }
    puts "eco: removed $name from chain $chain"

    # the reset and clock trees keep their dont_touch, which only this removal overrides
    set held {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net isDoNotTouch]} {
            $net setDoNotTouch 0
            lappend held $net
        }
    }
    odb::dbInst_destroy $inst
    foreach net $held {
        $net setDoNotTouch 1
    }
}

# gates of the old cones that drive nothing any more, until none is left
set removed_gates 0
set removed_diodes 0
set changed 1
while {$changed} {
    set changed 0
    dict for {name inst} $old_gates {
        set used 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            if {[llength [net_loads $net]] || [llength [$net getBTerms]]} {
                set used 1
            }
        }
        if {$used} continue
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                lappend nets [$iterm getNet]
            }
        }
        puts "eco: removed [$inst getName] ([[$inst getMaster] getName])"
        odb::dbInst_destroy $inst
        dict unset old_gates $name
        incr removed_gates
        set changed 1

        # a net left with neither driver nor loads goes, with any diode on it
        foreach net $nets {
            if {[net_driver $net] ne "NULL" || [llength [net_loads $net]] || [llength [$net getBTerms]]} continue
            foreach iterm [$net getITerms] {
                if {[is_diode [$iterm getInst]]} {
                    odb::dbInst_destroy [$iterm getInst]
                    incr removed_diodes
                }
            }
            if {[llength [$net getITerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }
    }
}
puts "eco: [dict size $new_insts] cells added, $removed_gates gates, $removed_diodes diodes and [llength $removed] registers removed, [dict size $old_gates] gates of the old cones kept"

# New cells start where their connections pull them: the fixed pins stay, and each new cell moves to the mean of
# the pins on its nets, a few dozen times over. Then only they are legalized.
proc iterm_point {iterm} {
    set bbox [[$iterm getInst] getBBox]
    return [list [expr {([$bbox xMin] + [$bbox xMax]) / 2}] [expr {([$bbox yMin] + [$bbox yMax]) / 2}]]
}

set places {}
dict for {name inst} $new_insts {
    dict set places $name {}
}
set anchors {}
dict for {name inst} $new_insts {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            if {[dict exists $new_insts [[$other getInst] getName]]} continue
            lappend points [iterm_point $other]
        }
    }
    dict set anchors $name $points
}
set all_points {}
dict for {name points} $anchors {
    lappend all_points {*}$points
}
set sum_x 0
set sum_y 0
foreach point $all_points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
}
set centre [list [expr {$sum_x / [llength $all_points]}] [expr {$sum_y / [llength $all_points]}]]
dict for {name inst} $new_insts {
    dict set places $name $centre
}
for {set round 0} {$round < 40} {incr round} {
    set next {}
    dict for {name inst} $new_insts {
        set points [dict get $anchors $name]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            foreach other [$net getITerms] {
                set other_name [[$other getInst] getName]
                if {$other_name ne $name && [dict exists $new_insts $other_name]} {
                    lappend points [dict get $places $other_name]
                }
            }
        }
        set sum_x 0
        set sum_y 0
        foreach point $points {
            set sum_x [expr {$sum_x + [lindex $point 0]}]
            set sum_y [expr {$sum_y + [lindex $point 1]}]
        }
        dict set next $name [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
    }
    set places $next
}

set site_x [ord::microns_to_dbu 0.48]
set site_y [ord::microns_to_dbu 3.78]
set core [$block getCoreArea]
dict for {name inst} $new_insts {
    lassign [dict get $places $name] x y
    set x [expr {[$core xMin] + int(($x - [$core xMin]) / $site_x) * $site_x}]
    set y [expr {[$core yMin] + int(($y - [$core yMin]) / $site_y) * $site_y}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc moved_cells {} {
    global start_places
    set moved {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $start_places $name]} continue
        if {[dict get $start_places $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
            lappend moved $name
        }
    }
    return $moved
}

# Every cell of the start stays where it is, through placement and repairs: the router and the repairs'
# legalizer move only cells that are not locked.
set statuses {}
foreach inst [$block getInsts] {
    if {![dict exists $start_places [$inst getName]]} continue
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    if {[$inst isPlaced] && [$inst getPlacementStatus] ne "FIRM"} {
        $inst setPlacementStatus LOCKED
    }
}

proc place_new_cells {} {
    global_connect
    detailed_placement
    check_placement -verbose
}

place_new_cells

# Repairs reach only the new cells and their nets: everything else is held with dont_touch for the time being.
set eco_nets {}
dict for {name inst} $new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set eco_nets [$net getName] $net
        }
    }
}
set held_insts {}
foreach inst [$block getInsts] {
    if {[dict exists $new_insts [$inst getName]] || [$inst isDoNotTouch]} continue
    $inst setDoNotTouch 1
    lappend held_insts $inst
}
set held_nets {}
foreach net [$block getNets] {
    if {[dict exists $eco_nets [$net getName]] || [$net isDoNotTouch]} continue
    $net setDoNotTouch 1
    lappend held_nets $net
}
puts "eco: repairs on [dict size $new_insts] cells and [dict size $eco_nets] nets"

set_max_transition 1.0 [current_design]
repair_design -slew_margin 30
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -setup_margin $eco_setup_margin

foreach inst $held_insts {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}
place_new_cells
dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
}

set moved [moved_cells]
foreach name $moved {
    puts "eco: $name moved or resized"
}
puts "eco: [llength $moved] start cells moved or resized"
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $start_places [$inst getName]]} {
        incr added
    }
}
puts "eco: $added cells added in all, [dict size $new_insts] of them from the cones"

# nets whose pins changed or moved lose their wires and are routed again
set after [net_pins]
set rerouted {}
dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend rerouted $name
}
puts "eco: [llength $rerouted] nets routed again"
global_route -end_incremental

set_routing_layers -signal $signal_layers
detailed_route -output_drc $eco/6_2_ninth_drc.rpt -top_routing_layer $route_top_layer -verbose 1

# rerouted nets can break the antenna rules again
for {set round 1} {$round <= 3} {incr round} {
    set violations [check_antennas -report_file $eco/6_2_ninth_antenna.rpt]
    puts "eco: antenna round $round, $violations nets"
    if {$violations == 0} break
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    detailed_route -output_drc $eco/6_2_ninth_drc.rpt -top_routing_layer $route_top_layer -verbose 1
}

filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies
check_antennas -report_file $eco/6_2_ninth_antenna.rpt

write_db $eco/6_2_ninth.odb
write_def $eco/6_2_ninth.def
write_verilog $eco/6_2_ninth.v

# the scan record of the changed layout: chains lose the removed registers, from the top's own part
set record [open $eco/scan_record.log w]
foreach line [split [read [open $build/place.log]] "\n"] {
    if {![regexp {^scan: scan_in\[(\d+)\] -> scan_out\[\d+\], (\d+) flops} $line -> chain flops]} continue
    if {[dict exists $removed_chains $chain]} {
        set less [dict get $removed_chains $chain]
        regsub {, \d+ flops} $line ", [expr {$flops - $less}] flops" line
        if {[regexp {then (\d+) of the top} $line -> own]} {
            regsub {then \d+ of the top} $line "then [expr {$own - $less}] of the top" line
        }
    }
    puts $record $line
    puts $line
}
close $record

# extracted timing in both modes
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco/6_2_ninth.spef
read_spef $eco/6_2_ninth.spef
puts "eco: end"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -to $target_pins -digits 3
report_checks -path_delay min -to $target_pins -digits 3
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
