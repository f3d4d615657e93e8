source $outline_file

# outline
set width $top_width
set height $top_height
# The rows stay a little inside the die, so that no rail or strap end passes its edge.
set inset 1.0
initialize_floorplan -die_area [list 0 0 $width $height] \
    -core_area [list $inset $inset [expr {$width - $inset}] [expr {$height - $inset}]] -site CoreSite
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

# The strip between the keep-out and u_chan2 carries only the scan pins, so it takes no logic above
# their port buffers, which would route through it.
odb::dbBlockage_create $block $keepout_dbu [ord::microns_to_dbu 40.0] [ord::microns_to_dbu $west_column] \
    [ord::microns_to_dbu $chan_height]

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

# partitions: channels 0 and 1 in the north row N, 2 and 3 in the south row FS, pin edges facing
# the middle band; the channel is the index in the instance's name
foreach inst $partitions {
    if {![regexp {(\d+)} [$inst getName] -> channel] || $channel > 3} {
        error "floorplan: no channel index in partition instance [$inst getName]"
    }
    set x [expr {$west_column + ($channel % 2) * $chan_width}]
    if {$channel < 2} {
        place_block $inst $x [expr {$height - $chan_height}] R0
    } else {
        place_block $inst $x 0 MX
    }
}

# bank tiles: each bank's two SRAMs face a logic channel, the upper one N and the lower one FS.
# The tiles form a block of two by two on the keep-out, banks 0 and 1 in the west column and banks 2
# and 3 in the band against it, with the channels at the same heights. Every channel then opens east
# into the band, and no bank sits beside u_chan0, whose edge would send its wires over the other
# banks' SRAMs, where only TopMetal1 runs upright.
set bank_height [ord::dbu_to_microns [[[lindex $banks 0] getMaster] getHeight]]
set ordered [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]
set band_bottom $chan_height
set band_top [expr {$height - $chan_height}]
set tile_height [expr {2 * $bank_height + $tile_channel}]
for {set bank 0} {$bank < 4} {incr bank} {
    lassign [lrange $ordered [expr {2 * $bank}] [expr {2 * $bank + 1}]] lower upper
    set x [expr {$bank < 2 ? 0 : $west_column}]
    set lower_y [expr {$keepout + $sram_halo + ($bank % 2) * ($tile_height + $tile_gap)}]
    set upper_y [expr {$lower_y + $bank_height + $tile_channel}]
    place_block $upper $x $upper_y R0
    place_block $lower $x $lower_y MX

    # The channel is kept for routing and for the buffers of repair: placed logic, as the rotation
    # would be, takes the tracks that the SRAMs' wires need on their way into the band.
    set bank_width [[$lower getMaster] getWidth]
    set channel [odb::dbBlockage_create $block [ord::microns_to_dbu $x] \
        [ord::microns_to_dbu [expr {$lower_y + $bank_height}]] \
        [expr {[ord::microns_to_dbu $x] + $bank_width}] [ord::microns_to_dbu $upper_y]]
    $channel setSoft
}
set tiles_top [expr {$keepout + 2 * $sram_halo + 2 * $tile_height + $tile_gap}]
if {$tiles_top > $band_top} {
    error "floorplan: the bank tiles reach above the band"
}

# The strip under the block, between the lower SRAMs and u_chan2, takes no logic. Open, it drew half
# the registers of banks 0 and 2, whose SRAM pins face the channels on its far side, and their wires
# crossed the lower SRAMs, where only TopMetal1 runs upright.
set strip_east [expr {$west_column + [ord::dbu_to_microns $bank_width] + $sram_halo}]
odb::dbBlockage_create $block [ord::microns_to_dbu $west_column] [ord::microns_to_dbu $band_bottom] \
    [ord::microns_to_dbu $strip_east] [ord::microns_to_dbu $keepout]

# event buffer in the band under u_chan1, at the offset of the band tile under u_chan0, so that
# one pin plan of the partitions faces open band in all four places
set event_height [ord::dbu_to_microns [[$event_buffer getMaster] getHeight]]
set event_y [expr {($band_bottom + $band_top - $event_height) / 2.0}]
place_block $event_buffer [expr {$west_column + $chan_width}] $event_y R0

# rows that reach into the keep-out start at its east side
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $keepout_dbu || [$box xMin] >= $keepout_dbu} continue
    set site [$row getSite]
    set site_width [$site getWidth]
    set start [expr {(($keepout_dbu + $site_width - 1) / $site_width) * $site_width}]
    set sites [expr {([$box xMax] - $start) / $site_width}]
    set name [$row getName]
    set y [$box yMin]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site $start $y $orient HORIZONTAL $sites $site_width
    }
}

# halos: no rows within the halo of an SRAM, no cells over a partition
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo
foreach inst [concat $banks [list $event_buffer]] {
    set box [$inst getBBox]
    set grow [ord::microns_to_dbu $sram_halo]
    odb::dbBlockage_create $block [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
        [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]
}

# A partition's halo keeps room for the wires into its pins. Along u_chan0's west edge, and along
# the band edges of u_chan1 and u_chan3 west of their pin spans, no wire enters, so the rows cut there
# are put back, but for the row against a band edge, whose rail no TopMetal1 strap reaches. The strip
# between the block and u_chan0 keeps its halo: it is the low route between the column and the band.
set halo [ord::microns_to_dbu $sram_halo]
# The rows beside u_chan0's west edge stop short of it, since their Metal1 rails would touch the
# partition's blocked Metal1 (139 shorts in the routing of top-16).
set edge_clearance [ord::microns_to_dbu 1.44]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set edges {}
foreach inst $partitions {
    regexp {(\d+)} [$inst getName] -> channel
    set box [$inst getBBox]
    set from [expr {[$box xMin] + $halo}]
    set to [expr {[$box xMin] + [ord::microns_to_dbu $chan_pin_from] - $halo}]
    switch $channel {
        0 {
            lappend edges [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                [expr {[$box xMin] - $edge_clearance}] [ord::microns_to_dbu [expr {$height - $inset}]]]
        }
        1 { lappend edges [list $from [expr {[$box yMin] - $halo}] $to [expr {[$box yMin] - $row_height}]] }
        3 { lappend edges [list $from [expr {[$box yMax] + $row_height}] $to [expr {[$box yMax] + $halo}]] }
    }
}
set row_sites {}
foreach row [$block getRows] {
    dict lappend row_sites [[$row getBBox] yMin] $row
}
set added 0
foreach edge $edges {
    lassign $edge x0 y0 x1 y1
    dict for {y rows} $row_sites {
        set row [lindex $rows 0]
        set site [$row getSite]
        if {$y < $y0 || $y + [$site getHeight] > $y1} continue
        set site_width [$site getWidth]
        set start [expr {(($x0 + $site_width - 1) / $site_width) * $site_width}]
        # A row that ends within a site of the start is continued without a gap: a gap of one site
        # lies in no row, so no filler closes it, and the cells on either side then break pSD.b.
        foreach other $rows {
            set west_end [[$other getBBox] xMax]
            if {$west_end < $start && $start - $west_end <= $site_width} { set start $west_end }
        }
        set sites [expr {($x1 - $start) / $site_width}]
        set clear 1
        foreach other $rows {
            set box [$other getBBox]
            if {[$box xMax] > $start && [$box xMin] < $x1} { set clear 0 }
        }
        if {$sites > 0 && $clear} {
            odb::dbRow_create $block ROW_EDGE_$added $site $start $y [$row getOrient] HORIZONTAL \
                $sites $site_width
            incr added
        }
    }
}
puts "floorplan: $added rows put back along partition edges without pins"

# The column above the block is open to global placement at 92% of its rows. Filled like the band,
# it takes much of what the closed strip held, and the wires between it and the band then overflow
# the strip above the block.
set column_cap [odb::dbBlockage_create $block 0 [ord::microns_to_dbu $tiles_top] \
    [ord::microns_to_dbu $west_column] [ord::microns_to_dbu $height]]
$column_cap setMaxDensity 92
# The strip between the block and u_chan0 is the route between the column and the band, and filled
# with the arbiter's and banks' registers its tracks overflowed (top-16: 1,034 tracks after the rounds,
# most of them there), so global placement fills it to 30% of its rows.
set strip_cap [odb::dbBlockage_create $block [ord::microns_to_dbu $west_column] [ord::microns_to_dbu $tiles_top] \
    [ord::microns_to_dbu $strip_east] [ord::microns_to_dbu $band_top]]
$strip_cap setMaxDensity 30
set global_placement_blockages [list $column_cap $strip_cap]

# pins: samples and core clock west above the bank tiles, events, uplink and ring east in the band,
# scan south between the keep-out and u_chan2, as the committed plan places them
source flow/pin_plan.tcl
