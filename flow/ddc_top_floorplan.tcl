source $outline_file

# outline
set width $top_width
set height $top_height
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site CoreSite
source flow/tracks.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# PLL keep-out: no cells, no rows, no wires and no straps on any layer
set keepout_dbu [ord::microns_to_dbu $keepout]
odb::dbBlockage_create $block 0 0 $keepout_dbu $keepout_dbu
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer 0 0 $keepout_dbu $keepout_dbu
    }
}

# macros by kind
set banks {}
set partitions {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    switch -glob [$master getName] {
        RM_IHPSG13_2P_256x32* { lappend banks $inst }
        RM_IHPSG13_2P_512x32* { set event_buffer $inst }
        ddc_chan { lappend partitions $inst }
        default { error "no place for macro [$inst getName] ([$master getName])" }
    }
}
if {[llength $banks] != 8 || [llength $partitions] != 4 || ![info exists event_buffer]} {
    error "floorplan: expected 8 bank SRAMs, 4 partitions and the event buffer"
}

# partitions: north row N, south row FS, pin edges facing the middle band
foreach inst $partitions {
    set name [$inst getName]
    set column [expr {$name in {u_chan1 u_chan3} ? 1 : 0}]
    set x [expr {$west_column + $column * $chan_width}]
    if {$name in {u_chan0 u_chan1}} {
        place_macro -macro_name $name -location [list $x [expr {$height - $chan_height}]] -orientation R0 -exact
    } elseif {$name in {u_chan2 u_chan3}} {
        place_macro -macro_name $name -location [list $x 0] -orientation MX -exact
    } else {
        error "floorplan: partition instance $name is not one of u_chan0 to u_chan3"
    }
    $inst setPlacementStatus FIRM
}

# bank tiles: each bank's two SRAMs face a logic channel, the upper one N and the lower one FS.
# Banks 0 to 2 stack in the west column from the top, bank 3 lies in the band against the column.
set bank_height [ord::dbu_to_microns [[[lindex $banks 0] getMaster] getHeight]]
set ordered [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]
set band_bottom $chan_height
set band_top [expr {$height - $chan_height}]
for {set bank 0} {$bank < 4} {incr bank} {
    lassign [lrange $ordered [expr {2 * $bank}] [expr {2 * $bank + 1}]] lower upper
    if {$bank < 3} {
        set x 0
        set upper_y [expr {$height - $bank * (2 * $bank_height + $column_channel + $tile_gap) - $bank_height}]
        set lower_y [expr {$upper_y - $column_channel - $bank_height}]
    } else {
        set x $west_column
        set middle [expr {($band_bottom + $band_top) / 2.0}]
        set upper_y [expr {$middle + $band_channel / 2.0}]
        set lower_y [expr {$middle - $band_channel / 2.0 - $bank_height}]
    }
    place_macro -macro_name [$upper getName] -location [list $x $upper_y] -orientation R0
    place_macro -macro_name [$lower getName] -location [list $x $lower_y] -orientation MX
    $upper setPlacementStatus FIRM
    $lower setPlacementStatus FIRM
}
set column_foot [expr {$height - 3 * (2 * $bank_height + $column_channel) - 2 * $tile_gap}]

# event buffer in the band under u_chan1, at the offset of the band tile under u_chan0, so that
# one pin plan of the partitions faces open band in all four places
set event_height [ord::dbu_to_microns [[$event_buffer getMaster] getHeight]]
set event_y [expr {($band_bottom + $band_top - $event_height) / 2.0}]
place_macro -macro_name [$event_buffer getName] -location [list [expr {$west_column + $chan_width}] $event_y] -orientation R0
$event_buffer setPlacementStatus FIRM

# halos: no rows within the halo of an SRAM, no cells over a partition
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo
foreach inst [concat $banks [list $event_buffer]] {
    set box [$inst getBBox]
    set grow [ord::microns_to_dbu $sram_halo]
    odb::dbBlockage_create $block [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
        [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]
}

# pins: samples and core clock west above the keep-out, events, uplink and ring east in the band,
# scan south between the keep-out and u_chan2
set west {}
set east {}
set south {}
foreach port [$block getBTerms] {
    set name [$port getName]
    switch -glob $name {
        smp_* - clk - rst_n { lappend west $name }
        evt_* - up_* - ring_* { lappend east $name }
        scan_* { lappend south $name }
        VDD - VSS { }
        default { error "pins: no edge for port $name" }
    }
}
set_io_pin_constraint -pin_names $west -region left:[expr {$keepout + $pin_margin}]-[expr {$column_foot - $pin_margin}]
set_io_pin_constraint -pin_names $east -region right:[expr {$band_bottom + $pin_margin}]-[expr {$band_top - $pin_margin}]
set_io_pin_constraint -pin_names $south -region bottom:[expr {$keepout + $pin_margin}]-[expr {$west_column - $pin_margin}]
place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4} -min_distance 1 -min_distance_in_tracks -corner_avoidance 0
