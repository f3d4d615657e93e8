set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)

# libraries: cells first for the time unit, macros last
read_liberty -dont_use $::env(SYNTH_DONT_USE) $::env(SYNTH_CELL_LIB)
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}
read_lef -tech $::env(SYNTH_TECH_LEF)
read_lef -library [concat $::env(SYNTH_CELL_LEF) $::env(SYNTH_MACRO_LEFS)]

# a sizing run builds every module within the borders of its text, in place with the times of the
# whole design, so that its cells can be counted by module; the netlist of the flow is flat
set by_module [expr {[info exists ::env(SYNTH_BY_MODULE)] && $::env(SYNTH_BY_MODULE)}]
if {$by_module} {
    set_keep_hierarchy -all -in_place
}

# sources
set boxes {}
foreach box $::env(SYNTH_BLACKBOX) {
    lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes $::env(SYNTH_FILES)

# registers keep their names and polarity for the equivalence and sign-off checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# clock gates with a test enable only
unset_dont_use $::env(SYNTH_CLOCK_GATE)
set_clock_gating -cells $::env(SYNTH_CLOCK_GATE) -min_bits 8

set_thread_count $::env(SYNTH_THREADS)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Each reset port is timed to the clock of its synchronizer in place of the constraints' delay limit.
# Under that limit the clear behind a synchronizer's scan bypass counts as untimed, and every enable
# read from a register with that clear keeps its multiplexer instead of a clock gate.
foreach {port clock} $::env(SYNTH_RESET_CLOCKS) {
    unset_path_exceptions -from [get_ports $port]
    set_input_delay -clock [get_clocks $clock] 0.0 [get_ports $port]
}

synthesize -stages [file join [file dirname $out] stages]
report_results
report_cell_usage > [file join [file dirname $out] synth_cells.rpt]
if {$by_module} {
    write_netlist -flat -paths $out
} else {
    write_netlist $out
}
