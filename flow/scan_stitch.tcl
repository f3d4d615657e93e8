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

# stitch in stripes across the block, alternating direction, so that each link is short
set stripe [ord::microns_to_dbu 20.0]
set buffer_master [$db findMaster sg13g2_buf_1]
foreach chain $scan_chains {
    lassign $chain scan_in scan_out clock
    if {![dict exists $domains $clock]} {
        error "scan: no flops on clock $clock for $scan_in"
    }
    set placed {}
    foreach inst [dict get $domains $clock] {
        lassign [$inst getLocation] x y
        set row [expr {$y / $stripe}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend placed [list $row $key $inst]
    }
    set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $placed]] {lindex $entry 2}]

    # no chain ends on a synchronizer's first stage: the last flop that is none moves to the end
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        if {![string match *stage1* [[lindex $order $index] getName]]} break
    }
    if {$index < 0} {
        error "scan: $scan_in would hold only synchronizer first stages"
    }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

    set from [[$block findBTerm $scan_in] getNet]
    if {$from eq "NULL"} {
        set from [odb::dbNet_create $block "${scan_in}_net"]
        [$block findBTerm $scan_in] connect $from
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
    set tag [string map {[ _ ] {}} $scan_out]
    set port [$block findBTerm $scan_out]
    set out_net [$port getNet]
    set driver [$out_net getFirstOutput]
    if {$driver ne "NULL" && [llength [$out_net getITerms]] == 1} {
        odb::dbInst_destroy [$driver getInst]
    } else {
        $port disconnect
        set out_net [odb::dbNet_create $block "${tag}_scan"]
        $port connect $out_net
    }
    set buffer [odb::dbInst_create $block $buffer_master "${tag}_scan_buffer"]
    [$buffer findITerm A] connect $from
    [$buffer findITerm X] connect $out_net
    puts "scan: $scan_in -> $scan_out, [llength $order] flops on $clock"
}
