# pins from the committed plan
set block [ord::get_db_block]
set plan_file [expr {[info exists ::env(PIN_PLAN)] ? $::env(PIN_PLAN) : "flow/pins/$level.pins"}]
set plan_channel [open $plan_file]
set plan_lines [split [read $plan_channel] "\n"]
close $plan_channel

set planned {}
set line_number 0
foreach line $plan_lines {
    incr line_number
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] == 0 || [string index [lindex $fields 0] 0] eq "#"} continue
    switch -- [lindex $fields 0] {
        units {
            if {[lindex $fields 1] != [$block getDbUnitsPerMicron]} {
                error "pins: $plan_file is in [lindex $fields 1] units a micron, the design in [$block getDbUnitsPerMicron]"
            }
        }
        die {
            set die [$block getDieArea]
            if {[lrange $fields 1 end] ne [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]} {
                error "pins: $plan_file is planned for the die [lrange $fields 1 end], not this one"
            }
        }
        default {
            if {[llength $fields] != 9} {
                error "pins: cannot read line $line_number of $plan_file"
            }
            lassign $fields name layer x1 y1 x2 y2 x y orient
            if {$orient ne "N" || [dict exists $planned $name]} {
                error "pins: line $line_number of $plan_file: orientation $orient, or $name planned twice"
            }
            dict set planned $name [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
        }
    }
}
if {![info exists die] || [dict size $planned] == 0} {
    error "pins: no die or no pins in $plan_file"
}

# every signal port exactly once
set missing {}
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    if {![dict exists $planned [$port getName]]} {
        lappend missing [$port getName]
    }
}
set unknown {}
foreach name [dict keys $planned] {
    if {[$block findBTerm $name] eq "NULL"} {
        lappend unknown $name
    }
}
if {[llength $missing] || [llength $unknown]} {
    error "pins: ports without a plan entry: [join $missing], plan entries without a port: [join $unknown]"
}

# place_pin takes microns and may lengthen a pin below the layer's least area, so every shape is
# compared with the plan once it stands.
set unit [$block getDbUnitsPerMicron]
dict for {name shape} $planned {
    lassign $shape layer x1 y1 x2 y2
    place_pin -pin_name $name -layer $layer \
        -location [list [expr {($x1 + $x2) / 2.0 / $unit}] [expr {($y1 + $y2) / 2.0 / $unit}]] \
        -pin_size [list [expr {double($x2 - $x1) / $unit}] [expr {double($y2 - $y1) / $unit}]]
}

foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    lassign [dict get $planned [$port getName]] layer x1 y1 x2 y2
    set shapes {}
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {$shapes ne [list [list $layer $x1 $y1 $x2 $y2]]} {
        error "pins: [$port getName] was placed as $shapes, planned $layer $x1 $y1 $x2 $y2"
    }
}
puts "pins: [dict size $planned] ports placed from $plan_file"
