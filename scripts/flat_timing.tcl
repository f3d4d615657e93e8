# one mode at one corner, both levels flat: the top's netlist with the partition's in every instance
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]

read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist
               RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_liberty $sram_lib/${macro}_$sram_corner.lib
}
read_verilog $::env(FLAT_CHAN_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design ddc_top

# parasitics of the top, then of each partition instance under its own path
set blocks [get_cells -filter "ref_name == ddc_chan"]
if {$::env(FLAT_TOP_SPEF) ne ""} {
    read_spef $::env(FLAT_TOP_SPEF)
}
foreach block $blocks {
    read_spef -path [get_full_name $block] $::env(FLAT_CHAN_SPEF)
}

# A placed top has no clock tree yet, so its clocks stay ideal there.
set ::clock_tree_built $::env(FLAT_TREE)
read_sdc $::env(FLAT_SDC)

set results [open $out.tsv w]
puts $results "blocks\t[join [lmap block $blocks {get_full_name $block}] ,]"
foreach {key side} {setup max hold min} {
    with_output_to_variable text [list report_worst_slack -$side -digits 6]
    puts $results "$key\t[lindex $text end]"
    with_output_to_variable text [list report_tns -$side -digits 4]
    puts $results "${key}_tns\t[lindex $text end]"
}

# unannotated drivers, with the loads they drive
with_output_to_variable report {report_parasitic_annotation -report_unannotated}
foreach line [split $report \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    set loads 0
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
            set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        }
    }
    puts $results "unannotated\t$name\t$loads"
}

# mean clock arrival at each partition's own registers
foreach clock [all_clocks] {
    set name [get_name $clock]
    set sums {}
    foreach pin [all_registers -clock_pins -edge_triggered -rise_clock $clock] {
        set full [get_full_name $pin]
        set block [lindex [split $full /] 0]
        if {[string first / $full] < 0 || [get_property [get_cells -of_objects $pin] is_macro]} continue
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} continue
        dict incr counts $block
        set sum [expr {[dict exists $sums $block] ? [dict get $sums $block] : 0.0}]
        dict set sums $block [expr {$sum + ($early + $late) / 2.0}]
    }
    dict for {block sum} $sums {
        if {$block in [lmap one $blocks {get_full_name $one}]} {
            puts $results "latency\t$block\t$name\t[expr {$sum / [dict get $counts $block]}]\t[dict get $counts $block]"
        }
    }
    unset -nocomplain counts
}

# arrival at the partition's first cells behind each input pin, required time at the driver of each output pin
foreach block $blocks {
    set prefix [get_full_name $block]/
    foreach port [get_pins $prefix*] {
        set name [get_property $port name]
        set net [get_nets -quiet $prefix$name]
        if {$net eq ""} continue
        set inner [lsearch -all -inline -glob [lmap pin [get_pins -quiet -of_objects $net] {get_full_name $pin}] $prefix*]
        if {[get_property $port direction] eq "input"} {
            set late {}
            set early {}
            foreach pin [get_pins -quiet $inner -filter "direction == input"] {
                foreach edge {rise fall} {
                    lappend late [get_property $pin arrival_max_$edge]
                    lappend early [get_property $pin arrival_min_$edge]
                }
            }
            puts $results "input\t[get_full_name $block]\t$name\t[join $late ,]\t[join $early ,]"
        } else {
            set late {}
            set early {}
            foreach pin [get_pins -quiet $inner -filter "direction == output"] {
                foreach edge {rise fall} {
                    set arrival [get_property $pin arrival_max_$edge]
                    set slack [get_property $pin slack_max_$edge]
                    if {[string is double -strict $arrival] && [string is double -strict $slack]} {
                        lappend late [expr {$arrival + $slack}]
                    }
                    set arrival [get_property $pin arrival_min_$edge]
                    set slack [get_property $pin slack_min_$edge]
                    if {[string is double -strict $arrival] && [string is double -strict $slack]} {
                        lappend early [expr {$arrival - $slack}]
                    }
                }
            }
            puts $results "output\t[get_full_name $block]\t$name\t[join $late ,]\t[join $early ,]"
        }
    }
}

# each synchronized reset from its bypass multiplexer to the top's own registers: buffers passed, the arrival of
# the release after the multiplexer, and the least recovery and removal slack
proc reset_walk {net} {
    set pending [list $net 0]
    set loads {}
    while {[llength $pending]} {
        set pending [lassign $pending net depth]
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            set ref [get_property $cell ref_name]
            if {$ref eq "ddc_chan"} continue
            if {[string match sg13g2_buf_* $ref] || [string match sg13g2_inv_* $ref]} {
                set output [get_pins -of_objects $cell -filter "direction == output"]
                lappend pending [get_nets -of_objects $output] [expr {$depth + 1}]
            } else {
                lappend loads [list $pin $depth $ref]
            }
        }
    }
    return $loads
}

foreach synchronizer {u_core_reset u_ring_reset u_up_reset} {
    set stage [get_cells -quiet "$synchronizer.stage2*"]
    set root ""
    if {[llength $stage] == 1} {
        foreach load [reset_walk [get_nets -of_objects [get_pins -of_objects $stage -filter "lib_pin_name == Q"]]] {
            lassign $load pin depth ref
            if {[string match sg13g2_mux2_* $ref]} {
                set root [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
            }
        }
    }
    if {$root eq ""} {
        puts $results "reset\t$synchronizer\tnot found"
        continue
    }
    set start [get_property $root arrival_max_rise]
    set registers 0
    set depths {}
    set insertions {}
    set recovery {}
    set removal {}
    foreach load [reset_walk [get_nets -of_objects $root]] {
        lassign $load pin depth ref
        if {[get_property $pin lib_pin_name] ne "RESET_B"} continue
        incr registers
        lappend depths $depth
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && [string is double -strict $start]} {
            lappend insertions [expr {$arrival - $start}]
        }
        foreach {side list} {max recovery min removal} {
            set slack [get_property $pin slack_${side}_rise]
            if {[string is double -strict $slack] && abs($slack) < 1e6} {
                lappend $list $slack
            }
        }
    }
    set row [list reset $synchronizer $registers]
    foreach list {depths insertions recovery removal} {
        set values [set $list]
        lappend row [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : ""}] \
            [expr {[llength $values] ? [tcl::mathfunc::max {*}$values] : ""}]
    }
    puts $results [join $row \t]
}
close $results

# worst paths through the partitions' pins
set through [get_pins -of_objects $blocks]
report_checks -path_delay max -through $through -group_path_count 1000 -format summary > $out.boundary_setup.rpt
report_checks -path_delay min -through $through -group_path_count 1000 -format summary > $out.boundary_hold.rpt
report_checks -path_delay max -through $through -digits 3 > $out.boundary_setup_path.rpt
report_checks -path_delay min -through $through -digits 3 > $out.boundary_hold_path.rpt
report_checks -path_delay max -digits 3 > $out.setup_path.rpt
report_checks -path_delay min -digits 3 > $out.hold_path.rpt
