# A net's buffer tree is taken out and every sink is tied to the net, for repair_design to build an even
# tree. The trees that placement leaves on nets it took as constant, or that its repairs grew, are long
# chains of buffers.
proc flatten_buffer_tree {root} {
    set block [ord::get_db_block]
    set pending [list $root 0]
    set sinks {}
    set tree {}
    while {[llength $pending]} {
        set pending [lassign $pending net inverted]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master]} {
                lappend tree $inst
                lappend pending [[$inst findITerm X] getNet] $inverted
            } elseif {[string match sg13g2_inv_* $master]} {
                lappend tree $inst
                lappend pending [[$inst findITerm Y] getNet] [expr {!$inverted}]
            } elseif {$inverted} {
                error "trees: [$inst getName] takes [$root getName] inverted"
            } else {
                lappend sinks $iterm
            }
        }
    }
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $root
    }
    foreach inst $tree {
        set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]}}]
        odb::dbInst_destroy $inst
        foreach net $outputs {
            odb::dbNet_destroy $net
        }
    }
    puts "trees: [llength $tree] cells taken out of [$root getName], [llength $sinks] pins on it"
}

# The enable was constant during placement.
flatten_buffer_tree [[[ord::get_db_block] findBTerm scan_en] getNet]

# At the top, the synchronized resets reach every register and the partitions through the trees that the
# placement's repairs grew, which put a partition's rst_n 29 buffers behind its synchronizer (top-21). Each
# is taken back to the synchronizer's output.
set roots {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ni $hard_blocks} continue
    foreach pin {rst_n ring_rst_n} {
        set net [[$inst findITerm $pin] getNet]
        while {1} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
            set net [[[$driver getInst] findITerm A] getNet]
        }
        if {$net ni $roots} {
            lappend roots $net
        }
    }
}
foreach root $roots {
    flatten_buffer_tree $root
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
