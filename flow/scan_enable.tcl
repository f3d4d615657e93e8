# A net's buffer tree is taken out and every sink is tied to the net, for repair_design to build an even
# tree. The trees that placement leaves on nets it took as constant, or that its repairs grew, are long
# chains of buffers. Logic that reads the net inverted, such as clock gate enables that a reset holds
# open, moves behind one new inverter on the net.
proc flatten_buffer_tree {root} {
    set block [ord::get_db_block]
    set pending [list $root 0]
    set sinks {}
    set inverted_sinks {}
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
                if {[[$iterm getMTerm] getName] in {RESET_B SET_B CLK}} {
                    error "trees: [$inst getName] takes [$root getName] inverted"
                }
                lappend inverted_sinks $iterm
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
    if {[llength $inverted_sinks]} {
        set x 0
        set y 0
        foreach iterm $inverted_sinks {
            lassign [$iterm getAvgXY] found x_pin y_pin
            set x [expr {$x + $x_pin}]
            set y [expr {$y + $y_pin}]
        }
        set count [llength $inverted_sinks]
        set name [string map {/ _ . _ [ _ ] _} [$root getName]]_inverted
        set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_4] $name]
        set net [odb::dbNet_create $block ${name}_net]
        $inverter setLocation [expr {$x / $count}] [expr {$y / $count}]
        $inverter setPlacementStatus PLACED
        [$inverter findITerm A] connect $root
        [$inverter findITerm Y] connect $net
        foreach iterm $inverted_sinks {
            $iterm disconnect
            $iterm connect $net
        }
    }
    puts "trees: [llength $tree] cells taken out of [$root getName], [llength $sinks] pins on it,\
        [llength $inverted_sinks] behind one inverter"
}

# The enable was constant during placement.
flatten_buffer_tree [[[ord::get_db_block] findBTerm scan_en] getNet]
