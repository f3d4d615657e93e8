# Each synchronized reset leaves its synchronizer through the scan bypass multiplexer. The trees that the
# placement's repairs grew on it are taken out first: they were chains of small buffers, up to 39 deep to the
# core registers (top-30).
proc reset_root {synchronizer} {
    set block [ord::get_db_block]
    set stage [$block findInst "$synchronizer.stage2\$_DFF_PN0_"]
    if {$stage eq "NULL"} {
        error "reset tree: no second stage in $synchronizer"
    }
    set pending [list [[$stage findITerm Q] getNet]]
    set roots {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SCD"} continue
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            if {[string match sg13g2_buf_* $master]} {
                lappend pending [[$load findITerm X] getNet]
            } elseif {[string match sg13g2_mux2_* $master]} {
                lappend roots [[$load findITerm X] getNet]
            } else {
                error "reset tree: $synchronizer's second stage reaches [$load getName] ($master)"
            }
        }
    }
    if {[llength $roots] != 1} {
        error "reset tree: $synchronizer's second stage reaches [llength $roots] bypass multiplexers"
    }
    return [lindex $roots 0]
}

set reset_roots {}
foreach synchronizer $reset_synchronizers {
    set root [reset_root $synchronizer]
    flatten_buffer_tree $root
    dict set reset_roots $synchronizer $root
}

# The top's core reset reaches each partition's rst_n within the partition budget of 60% of the core period
# after that instance's registers are clocked. Rebuilt by repair_design, the reset net ran to the far
# partitions through 22 to 33 buffers of one or a few loads each, 0.11 to 0.4 ns apiece, and met the budget
# of u_chan3 by 5 ps (top-28); the flow times the pin only against the partition view's recovery arc, with
# over a nanosecond to spare, so no repair acted on it. The four pins therefore take a trunk of their own:
# strong repeaters at a fixed spacing, from the synchronizer's output along the driver's row to each
# partition pin's column and then straight to the pin, held against the repairs.
set reset_trunk_cell sg13g2_buf_8
set reset_trunk_step 400.0
proc reset_trunk {pin_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::reset_trunk_cell]
    set step [ord::microns_to_dbu $::reset_trunk_step]
    set pins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $::hard_blocks} continue
        lappend pins [$inst findITerm $pin_name]
    }
    if {![llength $pins]} return
    set root [[lindex $pins 0] getNet]
    set driver [$root getFirstOutput]
    if {$driver eq "NULL"} {
        error "reset trunk: [$root getName] has no driver"
    }
    lassign [[$driver getInst] getLocation] x0 y0
    # each pin's column, west to east
    set columns {}
    foreach iterm $pins {
        if {[$iterm getNet] ne $root} {
            error "reset trunk: [[$iterm getInst] getName]/$pin_name is not on [$root getName]"
        }
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x <= $x0} {
            error "reset trunk: [[$iterm getInst] getName]/$pin_name lies west of the driver"
        }
        dict lappend columns $x [list $iterm $y]
        $iterm disconnect
    }
    set count 0
    # one repeater at (x, y) driven by net; returns its output net
    set repeater {{net x y} {
        upvar count count block block master master pin_name pin_name
        set inst [odb::dbInst_create $block $master reset_trunk_${pin_name}_$count]
        set out [odb::dbNet_create $block reset_trunk_${pin_name}_net$count]
        incr count
        $inst setLocation [expr {int($x)}] [expr {int($y)}]
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $net
        [$inst findITerm X] connect $out
        return $out
    }}
    set net [apply $repeater $root $x0 $y0]
    set x $x0
    foreach column [lsort -integer [dict keys $columns]] {
        # along the row to the column, a repeater every step and one at the column
        while {$column - $x > $step} {
            set x [expr {$x + $step}]
            set net [apply $repeater $net $x $y0]
        }
        set x $column
        set net [apply $repeater $net $x $y0]
        # from the column's repeater to each pin in it
        foreach entry [dict get $columns $column] {
            lassign $entry iterm y_pin
            set branch $net
            set y $y0
            set direction [expr {$y_pin > $y0 ? 1 : -1}]
            while {abs($y_pin - $y) > $step} {
                set y [expr {$y + $direction * $step}]
                set branch [apply $repeater $branch $x $y]
            }
            $iterm connect $branch
        }
    }
    # held against the repairs once every pin is on it
    foreach inst [$block getInsts] {
        if {[string match reset_trunk_${pin_name}_* [$inst getName]]} {
            $inst setDoNotTouch 1
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    [$iterm getNet] setDoNotTouch 1
                }
            }
        }
    }
    puts "reset trunk: $count repeaters ($::reset_trunk_cell) from [[$driver getInst] getName] to [llength $pins] $pin_name pins"
}

reset_trunk rst_n

# The other loads of each reset take a tree built like a clock tree. The loads are split in halves across
# the longer side of their bounding box until each group holds at most the fanout limit, and each group gets a
# buffer at its centre. The buffers are grouped the same way, level by level, up to one root buffer. Each
# buffer is the smallest that takes its estimated load within the budget below, and the whole tree is held
# against the later repairs.
proc pin_capacitance {iterm} {
    set name [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {![dict exists $::pin_capacitances $name]} {
        set lib_pin [get_lib_pins -quiet */$name]
        if {$lib_pin eq ""} {
            error "reset tree: no library pin $name"
        }
        dict set ::pin_capacitances $name [get_property [lindex $lib_pin 0] capacitance]
    }
    return [dict get $::pin_capacitances $name]
}
set pin_capacitances {}

proc split_groups {points groups} {
    if {$groups == 1} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $points]
    set first [expr {$groups / 2}]
    set cut [expr {int(round(double([llength $points]) * $first / $groups))}]
    return [concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $first] \
        [split_groups [lrange $sorted $cut end] [expr {$groups - $first}]]]
}

proc centre {points} {
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points])}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points])}]
    return [list $x $y]
}

proc group_load {points x y} {
    set load 0.0
    foreach point $points {
        lassign $point x_load y_load iterm
        set length [ord::dbu_to_microns [expr {int(abs($x_load - $x) + abs($y_load - $y))}]]
        set load [expr {$load + [pin_capacitance $iterm] + $length * $::reset_tree_wire_capacitance}]
    }
    return $load
}

# A group over the largest cell's budget is split until each part is within it. A partition pin counts twice,
# since the flow puts a diode beside it later.
proc budget_groups {points} {
    lassign [centre $points] x y
    set blocks [llength [lmap point $points {expr {[[[[lindex $point 2] getInst] getMaster] isBlock] ? 1 : [continue]}}]]
    if {[llength $points] == 1 || ([group_load $points $x $y] <= [lindex $::reset_tree_cells end]
                                   && [llength $points] + $blocks <= $::reset_tree_fanout)} {
        return [list $points]
    }
    return [concat {*}[lmap part [split_groups $points 2] {budget_groups $part}]]
}

proc reset_buffer {name points} {
    set block [ord::get_db_block]
    lassign [centre $points] x y
    set load [group_load $points $x $y]
    set cell ""
    foreach {cell budget} $::reset_tree_cells {
        if {$load <= $budget} break
    }
    if {$load > $budget} {
        lappend ::reset_tree_overloaded "$name [format %.3f $load] pF"
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm X] connect $net
    foreach point $points {
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $net
    }
    lappend ::reset_tree_cells_used $cell
    return [list $x $y [$inst findITerm A]]
}

proc reset_tree {synchronizer root} {
    set block [ord::get_db_block]
    set fanout $::reset_tree_fanout
    set driver [$root getFirstOutput]
    set points {}
    foreach iterm [$root getITerms] {
        if {![$iterm isInputSignal] || [string match reset_trunk_* [[$iterm getInst] getName]]} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            error "reset tree: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no place"
        }
        lappend points [list $x $y $iterm]
    }
    set loads [llength $points]
    set ::reset_tree_cells_used {}
    set ::reset_tree_overloaded {}

    set level 0
    while {[llength $points] > $fanout} {
        set groups [split_groups $points [expr {([llength $points] + $fanout - 1) / $fanout}]]
        set points {}
        set index 0
        foreach group [concat {*}[lmap group $groups {budget_groups $group}]] {
            lappend points [reset_buffer ${synchronizer}_tree_${level}_$index $group]
            incr index
        }
        incr level
    }
    lassign [reset_buffer ${synchronizer}_tree_$level $points] x y input

    # A root far from the multiplexer is reached through repeaters at the trunk's spacing, along the row first,
    # the first of them beside the multiplexer so that its output takes no long wire.
    lassign [$driver getAvgXY] found x_feed y_feed
    set step [ord::microns_to_dbu $::reset_trunk_step]
    set master [[ord::get_db] findMaster $::reset_trunk_cell]
    set net $root
    set feeds 0
    if {abs($x - $x_feed) + abs($y - $y_feed) > $step} {
        while {1} {
            set feed [odb::dbInst_create $block $master ${synchronizer}_tree_feed_$feeds]
            $feed setLocation [expr {int($x_feed)}] [expr {int($y_feed)}]
            $feed setPlacementStatus PLACED
            [$feed findITerm A] connect $net
            set net [odb::dbNet_create $block ${synchronizer}_tree_feed_${feeds}_net]
            [$feed findITerm X] connect $net
            lappend ::reset_tree_cells_used $::reset_trunk_cell
            incr feeds
            if {abs($x - $x_feed) + abs($y - $y_feed) <= $step} break
            set move [expr {min($step, abs($x - $x_feed))}]
            set x_feed [expr {$x_feed + ($x > $x_feed ? $move : -$move)}]
            set y_feed [expr {$y_feed + ($y > $y_feed ? 1 : -1) * min($step - $move, abs($y - $y_feed))}]
        }
    }
    $input connect $net

    set counts {}
    foreach cell $::reset_tree_cells_used {
        dict incr counts $cell
    }
    foreach inst [$block getInsts] {
        if {![string match ${synchronizer}_tree_* [$inst getName]]} continue
        $inst setDoNotTouch 1
        [[$inst findITerm X] getNet] setDoNotTouch 1
    }
    puts "reset tree: $synchronizer drives $loads loads through [expr {$level + 1}] levels of buffers after $feeds\
        repeaters ($counts), [llength $::reset_tree_overloaded] over their load budget\
        [expr {[llength $::reset_tree_overloaded] ? "([join $::reset_tree_overloaded {, }])" : ""}]"
}

dict for {synchronizer root} $reset_roots {
    reset_tree $synchronizer $root
}
