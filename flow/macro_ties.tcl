# Each constant input of an SRAM takes a tie cell of its own beside the pin. The placement's repairs leave some of
# them on buffer trees behind one tie cell, whose wires took an SRAM BIST data pin past its 0.595 ns slew limit at
# sign-off's slow corner in top-32 and top-33, while the flow checks no slew on a constant net.
set block [ord::get_db_block]

proc constant_value {net} {
    set inverted 0
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        switch -glob [[$inst getMaster] getName] {
            sg13g2_tielo {
                return $inverted
            }
            sg13g2_tiehi {
                return [expr {!$inverted}]
            }
            sg13g2_buf_* {
                set net [[$inst findITerm A] getNet]
            }
            sg13g2_inv_* {
                set net [[$inst findITerm A] getNet]
                set inverted [expr {!$inverted}]
            }
            default {
                return ""
            }
        }
    }
    return ""
}

set tied 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_macros} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [llength [$net getITerms]] == 2
            && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
        set value [constant_value $net]
        if {$value eq ""} continue
        lassign [dict get {0 {sg13g2_tielo L_LO} 1 {sg13g2_tiehi L_HI}} $value] cell output
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster $cell] macro_tie_$tied]
        lassign [$iterm getAvgXY] found x y
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        set tie_net [odb::dbNet_create $block macro_tie_${tied}_net]
        [$tie findITerm $output] connect $tie_net
        $iterm disconnect
        $iterm connect $tie_net
        incr tied
    }
}

# buffers and inverters left without a load go
set removed 0
set pending 1
while {$pending} {
    set pending 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]] && ![string match sg13g2_inv_* [[$inst getMaster] getName]]} continue
        if {[$inst isDoNotTouch]} continue
        set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
        set net [$output getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        incr removed
        set pending 1
    }
}
puts "macro ties: $tied SRAM pins take a tie cell of their own, $removed buffers without a load removed"
