# macros and blocks
set sram_macros {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set hard_blocks {ddc_chan}

# floorplan
set sram_halo 20.0
set tile_channel 70.0
set tile_gap 20.0
set pin_margin 10.0

# power grid
set strap_width_tm1 2.2
set strap_pitch_tm1 75.6
set strap_width_tm2 4.0
set strap_pitch_tm2 75.6
set strap_width_m5 2.0
set strap_pitch_m5 30.0
set feed_length 6.0

# routing layers
set signal_layers Metal2-TopMetal1
set route_top_layer TopMetal1

# placement
set place_density 0.70
# Setup is repaired with 0.25 ns in hand up to global routing: in the first routed layout a path of 30
# logic levels in the rotation lost 0.16 ns to sign-off's wider RC range, and repair on the routed
# layout can no longer rebuild such logic.
set setup_margin 0.25
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_*}

# Spare cells for metal-only changes, one cluster in each square of the grid. The pitch stays within
# the reach that the floorplan document derives, and the count is the number of squares that hold a cluster.
set spare_pitch 160.0
set spare_clusters 74
set spare_width 21.12
set spare_tie_fanout 8
set spare_mix {
    sg13g2_inv_1 2 sg13g2_inv_4 1 sg13g2_buf_1 1 sg13g2_buf_4 1
    sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_nand3_1 1 sg13g2_nor3_1 1
    sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_xor2_1 1 sg13g2_xnor2_1 1 sg13g2_mux2_1 1
    sg13g2_dfrbp_1 1
}

# scan chains: input, output, clock, and the partition chains (instance and chain) that come first, as the
# netlist links them. The top's flops of each clock are shared among that clock's chains so that all come out
# equally long. Chain 6 runs through the partitions' ring chains alone.
set scan_chains {
    {scan_in[0] scan_out[0] clk {u_chan0 0}}
    {scan_in[1] scan_out[1] clk {u_chan1 0}}
    {scan_in[2] scan_out[2] clk {u_chan2 0}}
    {scan_in[3] scan_out[3] clk {u_chan3 0}}
    {scan_in[4] scan_out[4] clk {}}
    {scan_in[5] scan_out[5] ring_clk {}}
    {scan_in[6] scan_out[6] ring_clk {u_chan0 1 u_chan1 1 u_chan2 1 u_chan3 1} linked}
    {scan_in[7] scan_out[7] up_clk {}}
}

# clock trees of clk, ring_clk and up_clk, with clusters inside the cells' fanout limit of 8; the
# skew bound keeps the port registers near the mean arrival that the port budgets count from
set cts_cluster_size 8
set cts_max_skew 0.15
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# reset trees from the synchronizers, with the fanout limit of the cells. A buffer takes at most an eighth of
# its capacitance limit, wire estimated at the platform's 0.173 fF/um, which keeps a stage near 0.2 ns at the
# slow corner.
set reset_synchronizers {u_core_reset u_ring_reset u_up_reset}
set reset_tree_fanout 8
set reset_tree_wire_capacitance 0.000173
set reset_tree_cells {sg13g2_buf_2 0.075 sg13g2_buf_4 0.15 sg13g2_buf_8 0.3 sg13g2_buf_16 0.6}

# constant SRAM inputs on tie cells of their own
set macro_ties 1

# hold margin at the fast corner, which the SRAMs' inputs need
set hold_margin 0.1

# Sign-off extracts the slow corner at 1.12 times the nominal RC that the flow uses. That cost the first
# routed layout 0.16 ns of setup slack, top-26 0.37 ns on a 2 mm wire from the configuration copies to the
# rotation (-0.047 ns at sign-off) and top-34 0.45 ns on a path of slow edges in the bin arbiter (+0.109 ns at
# sign-off), so the repairs on the routed layout keep 0.6 ns in hand.
set eco_setup_margin 0.6

# slew limits held in hand by the routed repairs, in percent of each Liberty limit (flow/eco.tcl)
set eco_slew_margin 20
# capacitance held in hand, in percent: sign-off's slow corner extracts 1.12 times the nominal RC (top-54: 301.6 fF
# against the 300 fF limit at sign-off)
set eco_cap_margin 15

# routing: capacity held back on the crowded lower layers, diodes, fill without decap cells.
# TopMetal1 tracks lie 2.28 um apart, but a wire and its spacing take 3.28 um, so 30% is held back.
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.3}
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# stage runs, with the thread count that make is given
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
# output edge, in ns, over which the routed repairs' third pass sizes up a cell on a path within the setup margin
# (flow/eco.tcl)
set eco_slow_edge 0.4
