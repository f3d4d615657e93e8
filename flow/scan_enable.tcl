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
