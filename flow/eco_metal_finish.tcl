source flow/common.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set work $::env(ECO_WORK)
set result $::env(ECO_RESULT)

read_def $work/spliced.def

# antennas, design rules and wiring faults over the whole layout, held wires included
set failures {}
set antenna_nets [check_antennas -report_file $work/antenna.rpt]
if {$antenna_nets} {
    lappend failures "$antenna_nets nets break the antenna rules, see $work/antenna.rpt"
}
drt::check_drc -output_file $work/drc.rpt
set report [open $work/drc.rpt]
set violations [string trim [read $report]]
close $report
if {$violations ne ""} {
    lappend failures "design rule violations, see $work/drc.rpt"
}
source $::env(WIRING_CHECK)
if {$wiring_faults} {
    lappend failures "$wiring_faults wiring faults (opens, dead ends or rings), see the log"
}
if {[llength $failures]} {
    error "eco: [join $failures {, }]"
}

write_db $result.odb
write_def $result.def
write_verilog $result.v

# extracted wires for timing
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $result.spef
