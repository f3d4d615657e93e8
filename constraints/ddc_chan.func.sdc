set core_period 7.69
set ring_period 40.0
set crossing_bound 7.69

# core clock
create_clock -name clk -period $core_period [get_ports clk]
# The grade keeps release 1.6's 0.2541 ns of setup uncertainty, above 3% of its own period.
set_clock_uncertainty -setup 0.2541 [get_clocks clk]

# ring clock
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup [expr {0.03 * $ring_period}] [get_clocks ring_clk]

set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# test controls
# Scan is off in functional mode, so the shift paths into every scan flop and clock gate are left out.
# The timing views keep the enable's arcs, which the top's shift mode times against the shift clock.
if {![info exists ::timing_view]} {
    set_case_analysis 0 [get_ports scan_en]
}

# port electrical
# The top's own drivers stand at the ports of a timing view, so it leaves them out.
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# partition budgets, shared by all four instances
set core_edge [at_mean_arrival clk]
set core_outside [expr {0.60 * $core_period}]
set core_inputs [get_ports {rst_n pix_*}]
set_input_delay {*}$core_edge -max $core_outside $core_inputs
set_input_delay {*}$core_edge -min 0.0 $core_inputs
set core_outputs [get_ports {flag_* cfg_ready}]
set_output_delay {*}$core_edge -max $core_outside $core_outputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs

# register ring
set ring_edge [at_mean_arrival ring_clk]
set ring_outside [expr {0.60 * $ring_period}]
set_input_delay {*}$ring_edge -max $ring_outside [get_ports {ring_rst_n ring_in*}]
set_input_delay {*}$ring_edge -min 0.0 [get_ports {ring_rst_n ring_in*}]
set_output_delay {*}$ring_edge -max $ring_outside [get_ports ring_out*]
set_output_delay {*}$ring_edge -min 0.0 [get_ports ring_out*]

# scan, chain 0 on the core clock and chain 1 on the ring clock
# Functional mode carries no data on the chains and holds the enable, so chain 0 gives the top three
# quarters of the core period, and chain 1 has the ring ports' budget.
set scan_outside [expr {0.75 * $core_period}]
set core_scan_inputs [get_ports {scan_en scan_mode scan_in[0]}]
set_input_delay {*}$core_edge -max $scan_outside $core_scan_inputs
set_input_delay {*}$core_edge -min 0.0 $core_scan_inputs
set_output_delay {*}$core_edge -max $scan_outside [get_ports {scan_out[0]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {scan_out[0]}]
set_input_delay {*}$ring_edge -max $ring_outside [get_ports {scan_in[1]}]
set_input_delay {*}$ring_edge -min 0.0 [get_ports {scan_in[1]}]
set_output_delay {*}$ring_edge -max $ring_outside [get_ports {scan_out[1]}]
set_output_delay {*}$ring_edge -min 0.0 [get_ports {scan_out[1]}]

# crossings between the two clocks
# The clocks are asynchronous and every crossing goes through a toggle handshake or a synchronizer.
# Each direction is bounded to one core period, so that held data settle within one capture edge, and has no hold check.
# core to ring: acknowledges, status and snapshot registers read over the ring
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# ring to core: configuration copies and load requests
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
