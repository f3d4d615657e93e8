set shift_period 50.0

# shift clock on every clock port
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]
set_clock_uncertainty -setup [expr {0.03 * $shift_period}] [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# port electrical
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# all ports, against the tester's clock on each port
# The top's scan ports take 15 ns of the period and its scan enable tree follows, so the partition's
# ports leave 60% of the period outside and 20 ns inside.
set port_budget [expr {0.60 * $shift_period}]
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]
set core_inputs [get_ports {rst_n pix_* scan_mode scan_in[0]}]
set_input_delay {*}$core_edge -max $port_budget $core_inputs
set_input_delay {*}$core_edge -min 0.0 $core_inputs
set_input_delay {*}$ring_edge -max $port_budget [get_ports {ring_rst_n ring_in* scan_in[1]}]
set_input_delay {*}$ring_edge -min 0.0 [get_ports {ring_rst_n ring_in* scan_in[1]}]
set core_outputs [get_ports {flag_* cfg_ready scan_out[0]}]
set_output_delay {*}$core_edge -max $port_budget $core_outputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs
set_output_delay {*}$ring_edge -max $port_budget [get_ports {ring_out* scan_out[1]}]
set_output_delay {*}$ring_edge -min 0.0 [get_ports {ring_out* scan_out[1]}]

# scan enable
# The tester changes scan_en on its clock between shift and capture, and every clock port carries that
# clock, so the enable is timed against each of them at every scan flop and clock gate.
set enable [get_ports scan_en]
set_input_delay {*}$core_edge -max $port_budget $enable
set_input_delay {*}$core_edge -min 0.0 $enable
set_input_delay {*}$ring_edge -max $port_budget -add_delay $enable
set_input_delay {*}$ring_edge -min 0.0 -add_delay $enable

# between the shift clocks
# In capture the tester pulses one clock a pattern, and no chain crosses a clock domain, so no edge
# launches a path in one domain and captures it in the other: such paths have no hold check. Their setup
# stays timed, from the last shift edge to the capture edge one period later.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
