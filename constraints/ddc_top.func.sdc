set core_period 7.69
set ring_period 40.0
set up_period 10.0
set crossing_bound 7.69

# core clock
create_clock -name clk -period $core_period [get_ports clk]
# The grade keeps release 1.6's 0.2541 ns of setup uncertainty, above 3% of its own period.
set_clock_uncertainty -setup 0.2541 [get_clocks clk]

# ring clock
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup [expr {0.03 * $ring_period}] [get_clocks ring_clk]

# uplink clock
create_clock -name up_clk -period $up_period [get_ports up_clk]
set_clock_uncertainty -setup [expr {0.03 * $up_period}] [get_clocks up_clk]

set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# test controls
# Scan is off in functional mode, so the shift paths into every scan flop and clock gate are left out.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers pass their own flops' outputs only while scan_mode is low.
set_case_analysis 0 [get_ports scan_mode]

# port electrical
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# samples, west edge
set core_edge [at_mean_arrival clk]
set_input_delay {*}$core_edge -max 3.4 [get_ports {smp_valid smp_pol* smp_radius* smp_angle*}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {smp_valid smp_pol* smp_radius* smp_angle*}]

# events, east edge
set up_edge [at_mean_arrival up_clk]
set_input_delay {*}$up_edge -max 5.0 [get_ports evt_ready]
set_input_delay {*}$up_edge -min 0.0 [get_ports evt_ready]
set_output_delay {*}$up_edge -max 5.0 [get_ports {evt_valid evt_data*}]
set_output_delay {*}$up_edge -min 0.0 [get_ports {evt_valid evt_data*}]

# register ring, east edge
set ring_edge [at_mean_arrival ring_clk]
set_input_delay {*}$ring_edge -max 18.0 [get_ports ring_in*]
set_input_delay {*}$ring_edge -min 0.0 [get_ports ring_in*]
set_output_delay {*}$ring_edge -max 18.0 [get_ports ring_out*]
set_output_delay {*}$ring_edge -min 0.0 [get_ports ring_out*]

# scan, south edge: partition chains 0 to 3 and 6, the top's own chains 4 (core), 5 (ring) and 7 (uplink)
set core_chains [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_input_delay {*}$core_edge -max 4.0 $core_chains
set_input_delay {*}$core_edge -min 0.0 $core_chains
set_input_delay {*}$ring_edge -max 4.0 [get_ports {scan_in[5] scan_in[6]}]
set_input_delay {*}$ring_edge -min 0.0 [get_ports {scan_in[5] scan_in[6]}]
set_input_delay {*}$up_edge -max 4.0 [get_ports {scan_in[7]}]
set_input_delay {*}$up_edge -min 0.0 [get_ports {scan_in[7]}]
set core_chain_outs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_output_delay {*}$core_edge -max 4.0 $core_chain_outs
set_output_delay {*}$core_edge -min 0.0 $core_chain_outs
set_output_delay {*}$ring_edge -max 4.0 [get_ports {scan_out[5] scan_out[6]}]
set_output_delay {*}$ring_edge -min 0.0 [get_ports {scan_out[5] scan_out[6]}]
set_output_delay {*}$up_edge -max 4.0 [get_ports {scan_out[7]}]
set_output_delay {*}$up_edge -min 0.0 [get_ports {scan_out[7]}]

# reset ports
# The three resets assert asynchronously and are released through two-flop synchronizers, so
# they are bounded to one core period instead of timed to a clock, and have no hold check.
set reset_ports [get_ports {rst_n ring_rst_n up_rst_n}]
# The same bound holds the uplink reset's gate into evt_valid, less the output delay.
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# crossings between the three clocks
# The clocks are mutually asynchronous. Each crossing is bounded to one core period, so that the
# bits of a Gray pointer or a handshake's held data arrive within one capture edge, and has no hold check.
# core to ring: handshake acknowledges and snapshot registers read over the ring
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# ring to core: configuration copies, loaded through a toggle handshake
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# core to uplink: write pointer in Gray code, event buffer words and the core reset
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks up_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks up_clk]
# uplink to core: read pointer in Gray code and the uplink reset
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks up_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks up_clk] -to [get_clocks clk]
