# macros and blocks
set sram_macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist}
set hard_blocks {}

# floorplan
set free_utilization 0.54
set sram_halo 20.0
set pin_layers {Metal2 Metal4}

# power grid
set strap_width_tm1 2.2
set strap_pitch_tm1 75.6
set strap_width_m5 2.0
set strap_pitch_m5 30.0

# routing layers
set signal_layers Metal2-Metal5
set route_top_layer Metal5

# placement
set place_density 0.80
set setup_margin 0.1
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_*}

# Spare cells for metal-only changes, one cluster in each square of the grid. The pitch stays within
# the reach that the floorplan document derives, and the count is the number of squares that hold a cluster.
set spare_pitch 125.0
set spare_clusters 20
set spare_width 21.12
set spare_tie_fanout 8
set spare_mix {
    sg13g2_inv_1 2 sg13g2_inv_4 1 sg13g2_buf_1 1 sg13g2_buf_4 1
    sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_nand3_1 1 sg13g2_nor3_1 1
    sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_xor2_1 1 sg13g2_xnor2_1 1 sg13g2_mux2_1 1
    sg13g2_dfrbp_1 1
}

# scan chains: input, output, clock
set scan_chains {
    {scan_in[0] scan_out[0] clk}
    {scan_in[1] scan_out[1] ring_clk}
}

# clock tree, with clusters inside the cells' fanout limit of 8 and skew bounded for the port budgets
set cts_cluster_size 8
set cts_max_skew 0.10
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# The SRAMs' inputs need a hold margin of 0.1 ns at the fast corner, and the same margin serves the rest.
set hold_margin 0.1

# routing: capacity held back on the crowded lower layers, diodes, fill without decap cells
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# stage runs
set threads 8
