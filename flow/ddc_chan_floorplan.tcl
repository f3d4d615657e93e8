source $outline_file

# outline
set width $chan_width
set height $chan_height
# The rows stay a little inside the die, so that no rail or strap end passes its edge.
set inset 1.0
initialize_floorplan -die_area [list 0 0 $width $height] \
    -core_area [list $inset $inset [expr {$width - $inset}] [expr {$height - $inset}]] -site CoreSite
source flow/tracks.tcl

# macros
# The signature store lies along the far edge with its pins facing down into the logic, the
# histogram in the near corner flipped so that its pins face up, and the pin edge stays open.
# A small gap to the edge keeps the SRAMs' Metal5 straps off the partition's boundary.
set edge_gap 2.4
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    switch -glob [$master getName] {
        RM_IHPSG13_1P_512x64* {
            place_block $inst $edge_gap [expr {$height - [ord::dbu_to_microns [$master getHeight]] - $edge_gap}] R0
        }
        RM_IHPSG13_2P_512x16* {
            place_block $inst $edge_gap $edge_gap MX
        }
        default {
            error "no place for macro [$inst getName] ([$master getName])"
        }
    }
}

# halos: no cells and no rows within the halo of a macro
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set grow [ord::microns_to_dbu $sram_halo]
    odb::dbBlockage_create $block [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
        [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]
}

# pins: all on the edge that faces the middle band, as the committed plan places them
source flow/pin_plan.tcl
