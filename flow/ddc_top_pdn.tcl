source flow/supplies.tcl

# cell rows, TopMetal1 straps outside the partitions and TopMetal2 across the die
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width_tm1 -pitch $strap_pitch_tm1 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width_tm2 -pitch $strap_pitch_tm2 -offset 20.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Metal5 straps across the bank and event buffer SRAMs' Metal4 supply pins
define_pdn_grid -name sram -macro -cells $sram_macros -halo 0 -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $strap_width_m5 -pitch $strap_pitch_m5 -offset 10.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# partitions: their TopMetal1 straps are joined from the TopMetal2 straps above them
define_pdn_grid -name partition -macro -cells $hard_blocks -halo 0 -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen

# supply pins at the TopMetal2 strap ends on the east and west edges
set block [ord::get_db_block]
set top_layer [[[ord::get_db] getTech] findLayer TopMetal2]
set die [$block getDieArea]
set feed [ord::microns_to_dbu $feed_length]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set port [$block findBTerm $net_name]
    if {$port eq "NULL"} {
        set port [odb::dbBTerm_create $net $net_name]
    }
    $port setIoType INOUT
    $port setSigType [$net getSigType]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne $top_layer || [$box isVia]} continue
            foreach {edge from to} [list [$die xMin] [$die xMin] [expr {[$die xMin] + $feed}] \
                                          [$die xMax] [expr {[$die xMax] - $feed}] [$die xMax]] {
                if {($edge == [$die xMin] && [$box xMin] == $edge) || ($edge == [$die xMax] && [$box xMax] == $edge)} {
                    set pin [odb::dbBPin_create $port]
                    odb::dbBox_create $pin $top_layer $from [$box yMin] $to [$box yMax]
                    $pin setPlacementStatus FIRM
                }
            }
        }
    }
}
