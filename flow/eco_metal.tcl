source flow/common.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set work $::env(ECO_WORK)
file mkdir $work

# The session reads the DEF, not the database: the sign-off notes on closing (ECOs) report a crash when
# held nets are made special in a design read from the database.
read_def $::env(ECO_BASE)
set block [ord::get_db_block]
set eco_layers {Metal1 Via1 Metal2 Via2 Metal3}

proc find_iterm {inst_name pin} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        error "edits: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "edits: $inst_name has no pin $pin"
    }
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        error "edits: $inst_name/$pin is a supply pin"
    }
    return $iterm
}

# Nets wired above Metal3 keep their base wiring, pruned where they lose pins, and gain a branch from each
# new pin to the kept pin nearest it (anchor, from eco_prune.py).
set kept {}
set source [open $::env(ECO_KEPT)]
foreach line [split [read $source] \n] {
    if {[llength $line] == 0} continue
    dict set kept [lindex $line 0] [lrange $line 1 end]
}
close $source

# edits
set touched {}
set gains {}
# net names as the edit list writes them, without the escapes that the database keeps from the DEF
proc plain {name} {
    return [string map {\\ {}} $name]
}

set source [open $::env(ECO_EDITS)]
set number 0
foreach line [split [read $source] \n] {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
        connect {
            if {[llength $fields] != 4} {
                error "edits: line $number needs connect, instance, pin and net: $line"
            }
            lassign $fields action inst_name pin net_name
            set iterm [find_iterm $inst_name $pin]
            set net [$block findNet $net_name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $net_name]
                puts "eco: new net $net_name"
            } elseif {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
                error "edits: line $number joins $inst_name/$pin to the supply net $net_name"
            }
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                dict set touched [plain [$old getName]] 1
                $iterm disconnect
            }
            $iterm connect $net
            dict set touched $net_name 1
            dict lappend gains $net_name "$inst_name $pin"
        }
        disconnect {
            if {[llength $fields] != 3} {
                error "edits: line $number needs disconnect, instance and pin: $line"
            }
            lassign $fields action inst_name pin
            set iterm [find_iterm $inst_name $pin]
            set old [$iterm getNet]
            if {$old eq "NULL"} {
                error "edits: line $number disconnects $inst_name/$pin, which is on no net"
            }
            dict set touched [plain [$old getName]] 1
            $iterm disconnect
        }
        default {
            error "edits: line $number is neither connect nor disconnect: $line"
        }
    }
}
close $source
if {[dict size $touched] == 0} {
    error "edits: $::env(ECO_EDITS) holds no edit"
}

set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
proc wire_layers {wire} {
    global shape shapes
    set layers {}
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            foreach layer {getBottomLayer getTopLayer} {
                dict set layers [[$via $layer] getName] 1
            }
            foreach box [$via getBoxes] {
                dict set layers [[$box getTechLayer] getName] 1
            }
        } else {
            dict set layers [[$shape getTechLayer] getName] 1
        }
    }
    return [dict keys $layers]
}
proc make_special {net {pin_layers 1}} {
    global shape shapes
    set wire [$net getWire]
    if {$wire eq "NULL"} return
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set box [$via getBBox]
            set x [expr {[$shape xMin] - [$box xMin]}]
            set y [expr {[$shape yMin] - [$box yMin]}]
            if {!$pin_layers && [[$via getBottomLayer] getName] eq "Metal1"} {
                foreach part [$via getBoxes] {
                    if {[[$part getTechLayer] getName] ne "Metal2"} continue
                    odb::dbSBox_create $special [$part getTechLayer] [expr {$x + [$part xMin]}] \
                        [expr {$y + [$part yMin]}] [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}] NONE
                }
                continue
            }
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            if {!$pin_layers && [[$shape getTechLayer] getName] eq "Metal1"} continue
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
}

# A kept net's wiring becomes special wiring of the same net, and only its anchor and new pins stay on it for
# routing. Its Metal1 and the cuts of its Via1 are left out, and only their Metal2 kept, because the router
# finds no access to a pin under a fixed via, even of the pin's own net, and reports shorts with the pins taken
# off. The splice takes them from the base with the rest of the wiring, and the checks of the whole layout see
# them.
set parked {}
set listing [open $work/touched.txt w]
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {[dict exists $kept $name]} {
        set anchor [dict get $kept $name]
        if {$anchor eq "-"} {
            make_special $net
            $net setSpecial
        } else {
            make_special $net 0
            if {[llength [$net getBTerms]]} {
                error "eco: $name keeps its wiring and has top-level pins, which its branch cannot be routed without"
            }
            set routed [list $anchor]
            if {[dict exists $gains $name]} {
                lappend routed {*}[dict get $gains $name]
            }
            foreach iterm [$net getITerms] {
                if {"[[$iterm getInst] getName] [[$iterm getMTerm] getName]" ni $routed} {
                    lappend parked $iterm $net
                    $iterm disconnect
                }
            }
        }
    } elseif {$wire ne "NULL"} {
        foreach layer [wire_layers $wire] {
            if {$layer ni $eco_layers} {
                error "eco: $name is wired on $layer in the base, which the metal-only change must keep"
            }
        }
        odb::dbWire_destroy $wire
    }
    puts $listing $name
}
close $listing
puts "eco: [dict size $touched] nets to route: [lsort [dict keys $touched]]"

# Every other net becomes special, with its shapes as special wires, so that the router keeps them as
# they are and neither routes nor moves them.
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [plain [$net getName]]]} continue
    make_special $net
    $net setSpecial
    incr held
}
puts "eco: $held nets held"

# route the touched nets below Metal4
set_routing_layers -signal Metal2-Metal3
global_route -guide_file $work/route.guide -verbose
detailed_route -output_drc $work/route_drc.rpt -top_routing_layer Metal3 -verbose 1

set drc [open $work/route_drc.rpt]
set report [read $drc]
close $drc
if {[string trim $report] ne ""} {
    error "eco: the router left violations, see $work/route_drc.rpt"
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {[dict exists $kept $name] && [dict get $kept $name] eq "-"} continue
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            error "eco: $name was not routed"
        }
        continue
    }
    foreach layer [wire_layers $wire] {
        if {$layer ni $eco_layers} {
            error "eco: $name was routed on $layer"
        }
    }
}

# The held shapes are dropped before the DEF is written, because some of them, as special wires, are
# rectangles that a DEF path cannot express. The splice takes only the touched nets from this file.
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach special [$net getSWires] {
        odb::dbSWire_destroy $special
    }
    if {[$net isSpecial]} {
        $net clearSpecial
    }
}
foreach {iterm net} $parked {
    $iterm connect $net
}
write_def $work/routed.def
