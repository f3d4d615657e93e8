# Each check stops the flow with an error, so that a bad landing fails where it is made.

proc check_constraints_read {messages} {
    set found [regexp -all -inline -line {^.*\[WARNING STA-\d+\].*$} $messages]
    if {[llength $found]} {
        error "constraints: [llength $found] warnings while reading, such as: [lindex $found 0]"
    }
}

proc check_endpoints {} {
    sta::with_output_to_variable report { check_setup -verbose -unconstrained_endpoints }
    if {[string trim $report] ne ""} {
        puts $report
        error "constraints: check_setup finds unconstrained endpoints or clocks"
    }
}

proc check_macros {legal_orientations} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {![$inst isPlaced]} {
            error "macros: $name is not placed"
        }
        if {[$inst getOrient] ni $legal_orientations} {
            error "macros: $name is in [$inst getOrient], not one of $legal_orientations"
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            error "macros: $name leaves the die"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            error "macros: $name is off the manufacturing grid"
        }
        foreach {other ox0 oy0 ox1 oy1} $boxes {
            if {[$box xMin] < $ox1 && $ox0 < [$box xMax] && [$box yMin] < $oy1 && $oy0 < [$box yMax]} {
                error "macros: $name overlaps $other"
            }
        }
        lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

proc check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr open
                set example "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {$open} {
        error "supplies: $open supply pins on no net, such as $example"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
}
