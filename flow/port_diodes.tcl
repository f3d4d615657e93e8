# The partition's abstract carries no antenna areas, so the top's wires into an input are judged without
# the gates behind it. A diode stands at each input pin and beside each gate that the input drives.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $antenna_cell]
set core [$block getCoreArea]
set diodes 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set pin [$bterm getBBox]
    set places [list [list [$pin xMin] [expr {max([$pin yMin], [$core yMin])}]]]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lappend places [[$iterm getInst] getLocation]
    }
    # the port's net is held against the repairs, but takes its diodes
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    foreach place $places {
        set diode [odb::dbInst_create $block $diode_master "port_diode_$diodes"]
        $diode setLocation {*}$place
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        incr diodes
    }
    $net setDoNotTouch $held
}
puts "antenna: $diodes diodes at the inputs and their gates"
