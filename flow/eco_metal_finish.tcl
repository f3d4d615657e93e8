source flow/common.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set work $::env(ECO_WORK)
set result $::env(ECO_RESULT)

read_def $work/spliced.def

# design rules and wiring faults over the whole layout, held wires included
drt::check_drc -output_file $work/drc.rpt
set report [open $work/drc.rpt]
set violations [string trim [read $report]]
close $report
if {$violations ne ""} {
    error "eco: design rule violations, see $work/drc.rpt"
}
source $::env(WIRING_CHECK)

write_db $result.odb
write_def $result.def
write_verilog $result.v

# extracted wires for timing
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $result.spef
