# The enable's buffers from placement form long chains, since the enable was constant there.
# They are taken out and every scan pin is tied to the port net, for repair_design to build an even tree.
set block [ord::get_db_block]
set enable_net [[$block findBTerm scan_en] getNet]
set pending [list $enable_net 0]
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
            error "scan: [$inst getName] takes the scan enable inverted"
        } else {
            lappend sinks $iterm
        }
    }
}
foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $enable_net
}
foreach inst $tree {
    set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]}}]
    odb::dbInst_destroy $inst
    foreach net $outputs {
        odb::dbNet_destroy $net
    }
}
puts "scan: enable tree of [llength $tree] cells taken out, [llength $sinks] pins on scan_en"
