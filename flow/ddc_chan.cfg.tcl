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

# placement
set place_density 0.80
set setup_margin 0.1
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_*}

# scan chains: input, output, clock
set scan_chains {
    {scan_in[0] scan_out[0] clk}
    {scan_in[1] scan_out[1] ring_clk}
}
