set block [ord::get_db_block]
set db [ord::get_db]

# clock port behind a flop's clock pin, through clock gates and buffers
proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set input ""
        foreach pin {CLK A} {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL"} {
                set input $iterm
                break
            }
        }
        if {$input eq ""} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# flops of each clock domain
set domains {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set port [clock_port [[$inst findITerm CLK] getNet]]
    dict lappend domains $port $inst
}

# chain lengths of each partition, from the stitching record in its layout log
proc partition_chains {master} {
    set record build/$master/place.log
    if {![file exists $record]} {
        error "scan: no stitching record $record for $master"
    }
    set file [open $record]
    set text [read $file]
    close $file
    set lengths {}
    foreach {line chain flops} [regexp -all -inline -line {^scan: scan_in\[(\d+)\] -> scan_out\[\d+\], (\d+) flops} $text] {
        dict set lengths $chain $flops
    }
    return $lengths
}

# The partitions listed for a chain come first, linked in the netlist from the chain's input port through each
# instance's scan_in and scan_out pins of that chain. Returns the net behind the last one and the flops passed.
proc partition_links {chain_in partitions} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $chain_in] getNet]
    set flops 0
    set parts {}
    foreach {name chain} $partitions {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "scan: no instance $name"
        }
        set master [[$inst getMaster] getName]
        if {![dict exists $::partition_lengths $master]} {
            dict set ::partition_lengths $master [partition_chains $master]
        }
        set lengths [dict get $::partition_lengths $master]
        if {![dict exists $lengths $chain]} {
            error "scan: $master has no chain $chain in its stitching record"
        }
        set scan_in [$inst findITerm "scan_in\[$chain\]"]
        if {$net eq "NULL" || [$scan_in getNet] ne $net} {
            error "scan: $name/scan_in\[$chain\] is not linked to the chain from $chain_in"
        }
        set net [[$inst findITerm "scan_out\[$chain\]"] getNet]
        incr flops [dict get $lengths $chain]
        lappend parts "$name chain $chain ([dict get $lengths $chain])"
    }
    return [list $net $flops $parts]
}

# The top's flops of each clock are shared among that clock's stitched chains, one at a time to the shortest,
# so that the chains through the partitions come out as long as the others.
set partition_lengths {}
set chains {}
foreach entry $scan_chains {
    lassign $entry scan_in scan_out clock partitions linked
    lassign [partition_links $scan_in $partitions] from flops parts
    dict set chains $scan_in [dict create scan_out $scan_out clock $clock from $from flops $flops parts $parts \
        share 0 linked [expr {$linked eq "linked"}]]
}
dict for {clock flops} $domains {
    set members [lmap {scan_in chain} $chains {expr {[dict get $chain clock] eq $clock && ![dict get $chain linked] ? $scan_in : [continue]}}]
    if {![llength $members]} {
        error "scan: no chain takes the [llength $flops] flops on $clock"
    }
    foreach flop $flops {
        set shortest [lindex $members 0]
        foreach scan_in $members {
            if {[dict get $chains $scan_in flops] < [dict get $chains $shortest flops]} {
                set shortest $scan_in
            }
        }
        dict set chains $shortest flops [expr {[dict get $chains $shortest flops] + 1}]
        dict set chains $shortest share [expr {[dict get $chains $shortest share] + 1}]
    }
}

# chain entry points: the last partition's scan output, or the input port
proc entry_point {net scan_in} {
    set block [ord::get_db_block]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver ne "NULL"} {
        lassign [$driver getAvgXY] found x y
        if {$found} {
            return [list $x $y]
        }
    }
    set box [[lindex [[$block findBTerm $scan_in] getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each clock's flops are ordered in stripes across the block, alternating direction, so that each link is
# short. The order is cut into one piece a chain, and the pieces go from the bottom up to the chains in the
# order of their entry points' heights.
set stripe [ord::microns_to_dbu 20.0]
set pieces {}
dict for {clock flops} $domains {
    set placed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set row [expr {$y / $stripe}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend placed [list $row $key $inst]
    }
    set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $placed]] {lindex $entry 2}]
    set members {}
    dict for {scan_in chain} $chains {
        if {[dict get $chain clock] ne $clock || [dict get $chain share] == 0} continue
        lassign [entry_point [dict get $chain from] $scan_in] x y
        lappend members [list $scan_in $y $x]
    }
    set start 0
    foreach member [lsort -integer -index 1 $members] {
        set scan_in [lindex $member 0]
        set share [dict get $chains $scan_in share]
        set piece [lrange $order $start [expr {$start + $share - 1}]]
        incr start $share
        # a piece behind a partition starts at its end nearer the partition's scan output
        lassign [lrange $member 1 2] y x
        lassign [[lindex $piece 0] getLocation] x_first y_first
        lassign [[lindex $piece end] getLocation] x_last y_last
        if {[llength [dict get $chains $scan_in parts]]
            && abs($x_last - $x) + abs($y_last - $y) < abs($x_first - $x) + abs($y_first - $y)} {
            set piece [lreverse $piece]
        }
        dict set pieces $scan_in $piece
    }
}

set buffer_master [$db findMaster sg13g2_buf_1]
dict for {scan_in chain} $chains {
    set scan_out [dict get $chain scan_out]
    set clock [dict get $chain clock]
    set parts [dict get $chain parts]
    set port [$block findBTerm $scan_out]
    set from [dict get $chain from]

    # a chain through the partitions alone ends at its output port
    if {[dict get $chain share] == 0} {
        if {![llength $parts]} {
            error "scan: $scan_in would hold no flop"
        }
        if {$from eq "NULL" || [$port getNet] ne $from} {
            error "scan: the chain from $scan_in does not reach $scan_out"
        }
        puts "scan: $scan_in -> $scan_out, [dict get $chain flops] flops on $clock: [join $parts {, then }]"
        continue
    }

    # no chain ends on a synchronizer's first stage: the last flop that is none moves to the end
    set order [dict get $pieces $scan_in]
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        if {![string match *stage1* [[lindex $order $index] getName]]} break
    }
    if {$index < 0} {
        error "scan: $scan_in would end on a synchronizer's first stage"
    }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

    if {$from eq "NULL"} {
        set from [odb::dbNet_create $block "${scan_in}_net"]
        [$block findBTerm $scan_in] connect $from
    }

    # the last partition's scan output leaves the output port's net for a net of its own
    if {[llength $parts]} {
        set output [$from getFirstOutput]
        $output disconnect
        set from [odb::dbNet_create $block \
            "[[$output getInst] getName]_[string map {[ _ ] {}} [[$output getMTerm] getName]]"]
        $output connect $from
    }

    foreach inst $order {
        [$inst findITerm SCD] connect $from
        set q [$inst findITerm Q]
        set from [$q getNet]
        if {$from eq "NULL"} {
            set from [odb::dbNet_create $block "[$inst getName]_scan_q"]
            $q connect $from
        }
    }

    # the cell that held the output low gives way to a buffer from the last flop
    set out_net [$port getNet]
    set driver [expr {$out_net eq "NULL" ? "NULL" : [$out_net getFirstOutput]}]
    if {$driver ne "NULL" && [llength [$out_net getITerms]] == 1 && ![[[$driver getInst] getMaster] isBlock]} {
        odb::dbInst_destroy [$driver getInst]
    } elseif {$driver ne "NULL" || $out_net eq "NULL"} {
        $port disconnect
        set out_net [odb::dbNet_create $block "[string map {[ _ ] {}} $scan_out]_scan"]
        $port connect $out_net
    }

    set buffer [odb::dbInst_create $block $buffer_master "[string map {[ _ ] {}} $scan_out]_scan_buffer"]
    [$buffer findITerm A] connect $from
    [$buffer findITerm X] connect $out_net
    if {[llength $parts]} {
        puts "scan: $scan_in -> $scan_out, [dict get $chain flops] flops on $clock: [join $parts {, then }],\
            then [llength $order] of the top"
    } else {
        puts "scan: $scan_in -> $scan_out, [llength $order] flops on $clock"
    }
}
