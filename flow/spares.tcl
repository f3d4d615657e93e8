set block [ord::get_db_block]
set db [ord::get_db]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# rows by height
set row_spans {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

# Spares keep off macros and partitions with their halos and off every placement blockage. Of the
# floorplan's density caps for global placement, only those below the level's density keep them off,
# since such a strip is held for routing.
set keep_off {}
set halo [ord::microns_to_dbu $sram_halo]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keep_off [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set density_caps [expr {[info exists global_placement_blockages] ? $global_placement_blockages : {}}]
foreach blockage [$block getBlockages] {
    if {$blockage in $density_caps && [$blockage getMaxDensity] >= 100 * $place_density} continue
    set box [$blockage getBBox]
    lappend keep_off [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# cells of one cluster, packed into rows of at most spare_width
set cluster_cells {}
foreach {master count} $spare_mix {
    for {set index 0} {$index < $count} {incr index} {
        lappend cluster_cells $master
    }
}
set inputs_low 0
set inputs_high 0
foreach master $cluster_cells {
    foreach mterm [[$db findMaster $master] getMTerms] {
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} continue
        if {[$mterm getName] eq "RESET_B"} { incr inputs_high } else { incr inputs_low }
    }
}
set ties_low [expr {($inputs_low + $spare_tie_fanout - 1) / $spare_tie_fanout}]
set ties_high [expr {($inputs_high + $spare_tie_fanout - 1) / $spare_tie_fanout}]
set tie_cells [concat [lrepeat $ties_low sg13g2_tielo] [lrepeat $ties_high sg13g2_tiehi]]

set width_limit [ord::microns_to_dbu $spare_width]
set lines {}
set line {}
set line_width 0
foreach master [concat $tie_cells $cluster_cells] {
    set cell_width [[$db findMaster $master] getWidth]
    if {$line_width + $cell_width > $width_limit && [llength $line]} {
        lappend lines $line
        set line {}
        set line_width 0
    }
    lappend line $master
    incr line_width $cell_width
}
lappend lines $line
set footprint_height [expr {[llength $lines] * $row_height}]

# a cluster fits where every one of its rows lies in a placement row and clear of all the above
proc cluster_fits {x y} {
    global row_spans keep_off width_limit footprint_height row_height
    set x1 [expr {$x + $width_limit}]
    set y1 [expr {$y + $footprint_height}]
    foreach box $keep_off {
        lassign $box bx0 by0 bx1 by1
        if {$x < $bx1 && $bx0 < $x1 && $y < $by1 && $by0 < $y1} { return 0 }
    }
    for {set row_y $y} {$row_y < $y1} {incr row_y $row_height} {
        if {![dict exists $row_spans $row_y]} { return 0 }
        set covered 0
        foreach span [dict get $row_spans $row_y] {
            if {[lindex $span 0] <= $x && $x1 <= [lindex $span 1]} { set covered 1 }
        }
        if {!$covered} { return 0 }
    }
    return 1
}

# cluster places: one to each square of the grid, the fitting spot nearest its centre
set core [$block getCoreArea]
set pitch [ord::microns_to_dbu $spare_pitch]
set search_step [expr {4 * $row_height}]
set columns [expr {([$core dx] + $pitch - 1) / $pitch}]
set grid_rows [expr {([$core dy] + $pitch - 1) / $pitch}]
set places {}
for {set column 0} {$column < $columns} {incr column} {
    for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
        set x0 [expr {[$core xMin] + $column * $pitch}]
        set y0 [expr {[$core yMin] + $grid_row * $pitch}]
        set x1 [expr {min($x0 + $pitch, [$core xMax])}]
        set y1 [expr {min($y0 + $pitch, [$core yMax])}]
        set centre_x [expr {($x0 + $x1 - $width_limit) / 2}]
        set centre_y [expr {($y0 + $y1 - $footprint_height) / 2}]
        set best {}
        for {set y $y0} {$y + $footprint_height <= $y1} {incr y $search_step} {
            set snapped_y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
            for {set x $x0} {$x + $width_limit <= $x1} {incr x $search_step} {
                set snapped_x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
                set distance [expr {abs($snapped_x - $centre_x) + abs($snapped_y - $centre_y)}]
                if {[llength $best] && $distance >= [lindex $best 0]} continue
                if {[cluster_fits $snapped_x $snapped_y]} {
                    set best [list $distance $snapped_x $snapped_y]
                }
            }
        }
        if {[llength $best]} {
            lappend places [list "x${column}y${grid_row}" [lindex $best 1] [lindex $best 2]]
        }
    }
}
if {[llength $places] != $spare_clusters} {
    error "spares: [llength $places] cluster places on a pitch of $spare_pitch um, the settings give $spare_clusters"
}

# Every input is tied through the cluster's own tie cells and every output is left open. The flops
# stay free of dont_touch until the clock tree is built, which refuses a dont_touch register.
set spare_insts {}
set spare_area 0
foreach place $places {
    lassign $place cluster x y
    set made {}
    set row_y $y
    foreach line $lines {
        set orient [lindex [lindex [dict get $row_spans $row_y] 0] 2]
        set cell_x $x
        foreach master $line {
            set kind [string map {sg13g2_ {}} $master]
            set count [llength [lsearch -all -glob $made "spare_${cluster}_${kind}_*"]]
            set inst [odb::dbInst_create $block [$db findMaster $master] "spare_${cluster}_${kind}_$count"]
            $inst setOrient $orient
            $inst setLocation $cell_x $row_y
            $inst setPlacementStatus FIRM
            lappend made [$inst getName]
            lappend spare_insts $inst
            incr cell_x [[$inst getMaster] getWidth]
            set spare_area [expr {$spare_area + [ord::dbu_to_microns [[$inst getMaster] getWidth]] \
                * [ord::dbu_to_microns [[$inst getMaster] getHeight]]}]
        }
        incr row_y $row_height
    }

    set tie_nets {low {} high {}}
    foreach name $made {
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        if {$master in {sg13g2_tielo sg13g2_tiehi}} {
            set tie_level [expr {$master eq "sg13g2_tielo" ? "low" : "high"}]
            set net [odb::dbNet_create $block "${name}_net"]
            [$inst findITerm [expr {$tie_level eq "low" ? "L_LO" : "L_HI"}]] connect $net
            dict lappend tie_nets $tie_level [list $net 0]
        }
    }
    foreach name $made {
        set inst [$block findInst $name]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} continue
            set tie_level [expr {[$mterm getName] eq "RESET_B" ? "high" : "low"}]
            set ties [dict get $tie_nets $tie_level]
            set index [lsearch -index 1 -integer -exact -not $ties $spare_tie_fanout]
            lassign [lindex $ties $index] net used
            $iterm connect $net
            dict set tie_nets $tie_level [lreplace $ties $index $index [list $net [incr used]]]
        }
    }
    foreach name $made {
        set inst [$block findInst $name]
        $inst setDoNotTouch [expr {![string match sg13g2_dfrbp* [[$inst getMaster] getName]]}]
    }
}
puts [format "spares: %d clusters of %d cells on a %.0f um pitch, %d cells, %.1f um2" \
    [llength $places] [expr {[llength $cluster_cells] + [llength $tie_cells]}] $spare_pitch \
    [llength $spare_insts] $spare_area]
