# The partition's abstract does not show the gates behind its pins to the top's antenna check, so a
# diode stands just outside each partition input and beside each top gate that a partition output drives.
# Clock pins are left out, since their nets belong to the tree.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $antenna_cell]
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set step [ord::microns_to_dbu 2.0]
set diodes 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni $hard_blocks} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        if {[[$iterm getMTerm] getName] in $clock_ports} continue
        set places {}
        if {[$iterm isInputSignal]} {
            set pin [$iterm getBBox]
            set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
            set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
            # just across the partition edge that the pin lies on
            if {$y - [$box yMin] < [$box yMax] - $y} {
                set y [expr {[$box yMin] - $step}]
            } else {
                set y [expr {[$box yMax] + $step}]
            }
            lappend places [list $x $y]
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {![$load isInputSignal] || [$load getInst] eq $inst} continue
                lappend places [[$load getInst] getLocation]
            }
        }
        # a port's net is held against the repairs, but takes its diodes
        set held [$net isDoNotTouch]
        $net setDoNotTouch 0
        foreach place $places {
            set diode [odb::dbInst_create $block $diode_master "block_diode_$diodes"]
            $diode setLocation {*}$place
            $diode setPlacementStatus PLACED
            [$diode findITerm A] connect $net
            incr diodes
        }
        $net setDoNotTouch $held
    }
}
puts "antenna: $diodes diodes at the partitions' inputs and at the gates that their outputs drive"
