set shift_period 50.0
set port_budget 15.0

# shift clock on every clock port
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]
create_clock -name up_clk -period $shift_period [get_ports up_clk]
set_clock_uncertainty -setup [expr {0.03 * $shift_period}] [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# test controls
# scan_mode high bypasses the reset synchronizers, so the reset ports drive the flops directly.
set_case_analysis 1 [get_ports scan_mode]

# port electrical
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# chains and all other ports, against the tester's clock on each port
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]
set up_edge [at_mean_arrival up_clk]
set core_inputs [get_ports {smp_* scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_input_delay {*}$core_edge -max $port_budget $core_inputs
set_input_delay {*}$core_edge -min 0.0 $core_inputs
set_input_delay {*}$ring_edge -max $port_budget [get_ports {ring_in* scan_in[5] scan_in[6]}]
set_input_delay {*}$ring_edge -min 0.0 [get_ports {ring_in* scan_in[5] scan_in[6]}]
set_input_delay {*}$up_edge -max $port_budget [get_ports {evt_ready scan_in[7]}]
set_input_delay {*}$up_edge -min 0.0 [get_ports {evt_ready scan_in[7]}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_output_delay {*}$core_edge -max $port_budget $core_outputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs
set_output_delay {*}$ring_edge -max $port_budget [get_ports {ring_out* scan_out[5] scan_out[6]}]
set_output_delay {*}$ring_edge -min 0.0 [get_ports {ring_out* scan_out[5] scan_out[6]}]
set_output_delay {*}$up_edge -max $port_budget [get_ports {evt_valid evt_data* scan_out[7]}]
set_output_delay {*}$up_edge -min 0.0 [get_ports {evt_valid evt_data* scan_out[7]}]

# scan enable
# The tester changes scan_en on its clock between shift and capture, and every clock port carries that
# clock, so the enable is timed against each of them at every scan flop, clock gate and partition.
set enable [get_ports scan_en]
set_input_delay {*}$core_edge -max $port_budget $enable
set_input_delay {*}$core_edge -min 0.0 $enable
set_input_delay {*}$ring_edge -max $port_budget -add_delay $enable
set_input_delay {*}$ring_edge -min 0.0 -add_delay $enable
set_input_delay {*}$up_edge -max $port_budget -add_delay $enable
set_input_delay {*}$up_edge -min 0.0 -add_delay $enable

# reset ports
# Resets are held inactive during shift and change only between patterns, so they are bounded
# to one core period instead of timed to the shift clock, and have no hold check.
set reset_ports [get_ports {rst_n ring_rst_n up_rst_n}]
set_max_delay 7.69 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# between the shift clocks
# In capture the tester pulses one clock a pattern, and no chain crosses a clock domain, so no edge
# launches a path in one domain and captures it in another: such paths have no hold check. Their setup
# stays timed, from the last shift edge to the capture edge one period later.
# core to ring and back: handshakes and configuration copies
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# core to uplink and back: Gray pointers, event buffer words and the coupled resets
set_false_path -hold -from [get_clocks clk] -to [get_clocks up_clk]
set_false_path -hold -from [get_clocks up_clk] -to [get_clocks clk]
