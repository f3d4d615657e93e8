module ddc_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        up_clk,
  input  logic        up_rst_n,

  input  logic        smp_valid,
  input  logic [47:0] smp_pol0,
  input  logic [19:0] smp_radius0,
  input  logic [19:0] smp_angle0,
  input  logic [47:0] smp_pol1,
  input  logic [19:0] smp_radius1,
  input  logic [19:0] smp_angle1,

  output logic        evt_valid,
  output logic [31:0] evt_data,
  input  logic        evt_ready,

  input  logic [7:0]  ring_in,
  output logic [7:0]  ring_out,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int LANES = 2;
  localparam int CHANNELS = 4;

  logic                core_rst_n;
  logic                ring_core_rst_n;
  logic                up_core_rst_n;

  logic                s_valid;
  logic [47:0]         s_pol0;
  logic [19:0]         s_radius0;
  logic [19:0]         s_angle0;
  logic [47:0]         s_pol1;
  logic [19:0]         s_radius1;
  logic [19:0]         s_angle1;

  logic [19:0]         cfg_ofs;
  logic [20:0]         cfg_origin;
  logic [15:0]         cfg_scale;
  logic [7:0]          cfg_lag;
  logic                cfg_epoch;
  logic                win_epoch;
  logic                core_ready;

  logic [13:1]         rot_stage_valid;
  logic                rot_epoch;
  logic signed [20:0]  rot_origin;
  logic [15:0]         rot_scale;

  logic                l0_valid;
  logic                l0_epoch;
  logic                l0_offgrid;
  logic [18:0]         l0_pos;
  logic [3:0]          l0_sector;
  logic [47:0]         l0_pol;
  logic                l1_valid;
  logic                l1_epoch;
  logic                l1_offgrid;
  logic [18:0]         l1_pos;
  logic [3:0]          l1_sector;
  logic [47:0]         l1_pol;

  logic                pb_valid;
  logic [1:0]          pb_index;
  logic                pb_line_start;
  logic                pb_dir;
  logic [3:0]          pb_sector;
  logic [7:0]          pb_die;
  logic [10:0]         pb_pixel;
  logic [4*LANES-1:0]  pb_count;
  logic [60*LANES-1:0] pb_sum;
  logic                bank_rd;

  logic [1:0]          acc_inc;
  logic [3:0]          ninth_inc;
  logic [1:0]          skid_inc;
  logic [1:0]          behind_inc;
  logic [1:0]          offgrid_inc;
  logic [1:0]          notready_inc;
  logic                restart_inc;
  logic [1:0]          posq_inc;
  logic [7:0]          flagdrop_inc;
  logic                events_inc;
  logic [9:0]          flush_add;
  logic                flush_valid;

  logic [CHANNELS-1:0] chan_ready;

  logic [CHANNELS-1:0] relay_valid;
  logic [1:0]          relay_index      [CHANNELS];
  logic [CHANNELS-1:0] relay_line_start;
  logic [CHANNELS-1:0] relay_dir;
  logic [3:0]          relay_sector     [CHANNELS];
  logic [7:0]          relay_die        [CHANNELS];
  logic [10:0]         relay_pixel      [CHANNELS];
  logic [4*LANES-1:0]  relay_count      [CHANNELS];
  logic [15*LANES-1:0] relay_sum        [CHANNELS];

  logic [LANES-1:0]    flag_valid       [CHANNELS];
  logic [LANES-1:0]    flag_dir         [CHANNELS];
  logic [8*LANES-1:0]  flag_die         [CHANNELS];
  logic [11*LANES-1:0] flag_pixel       [CHANNELS];
  logic [6*LANES-1:0]  flag_excess      [CHANNELS];
  logic [1:0]          chan_scan_out    [CHANNELS];

  logic [LANES-1:0]    flag_valid_q     [CHANNELS];
  logic [CHANNELS-1:0][LANES-1:0]    flag_dir_q;
  logic [CHANNELS-1:0][8*LANES-1:0]  flag_die_q;
  logic [CHANNELS-1:0][11*LANES-1:0] flag_pixel_q;
  logic [CHANNELS-1:0][6*LANES-1:0]  flag_excess_q;
  logic [7:0]          ring_link [0:CHANNELS];
  logic [CHANNELS:0]   ring_scan_link;

  logic [CHANNELS*LANES-1:0]    f_valid;
  logic [CHANNELS*LANES-1:0]    f_dir;
  logic [CHANNELS*8*LANES-1:0]  f_die;
  logic [CHANNELS*11*LANES-1:0] f_pixel;
  logic [CHANNELS*6*LANES-1:0]  f_excess;

  logic                wr_en;
  logic [31:0]         wr_data;
  logic                wr_full;

  logic                reg_wr;
  logic [7:0]          reg_addr;
  logic [15:0]         reg_wdata;
  logic [15:0]         reg_rdata;

  // reset synchronizers
  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (ring_core_rst_n)
  );

  reset_sync u_up_reset (
    .clk       (up_clk),
    .rst_n_in  (up_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (up_core_rst_n)
  );

  // samples and rotation
  smp_in u_smp_in (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .smp_valid   (smp_valid),
    .smp_pol0    (smp_pol0),
    .smp_radius0 (smp_radius0),
    .smp_angle0  (smp_angle0),
    .smp_pol1    (smp_pol1),
    .smp_radius1 (smp_radius1),
    .smp_angle1  (smp_angle1),
    .s_valid     (s_valid),
    .s_pol0      (s_pol0),
    .s_radius0   (s_radius0),
    .s_angle0    (s_angle0),
    .s_pol1      (s_pol1),
    .s_radius1   (s_radius1),
    .s_angle1    (s_angle1)
  );

  rot_config u_rot_config (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .in_valid    (s_valid),
    .in_epoch    (cfg_epoch),
    .cfg_origin  (cfg_origin),
    .cfg_scale   (cfg_scale),
    .stage_valid (rot_stage_valid),
    .out_epoch   (rot_epoch),
    .origin      (rot_origin),
    .scale       (rot_scale)
  );

  rot_lane u_rot0 (
    .clk         (clk),
    .in_valid    (s_valid),
    .stage_valid (rot_stage_valid),
    .in_pol      (s_pol0),
    .in_radius   (s_radius0),
    .in_angle    (s_angle0),
    .cfg_ofs     (cfg_ofs),
    .origin      (rot_origin),
    .scale       (rot_scale),
    .out_offgrid (l0_offgrid),
    .out_pos     (l0_pos),
    .out_sector  (l0_sector),
    .out_pol     (l0_pol)
  );

  rot_lane u_rot1 (
    .clk         (clk),
    .in_valid    (s_valid),
    .stage_valid (rot_stage_valid),
    .in_pol      (s_pol1),
    .in_radius   (s_radius1),
    .in_angle    (s_angle1),
    .cfg_ofs     (cfg_ofs),
    .origin      (rot_origin),
    .scale       (rot_scale),
    .out_offgrid (l1_offgrid),
    .out_pos     (l1_pos),
    .out_sector  (l1_sector),
    .out_pol     (l1_pol)
  );

  // both lanes leave the rotation together
  assign l0_valid = rot_stage_valid[13];
  assign l1_valid = rot_stage_valid[13];
  assign l0_epoch = rot_epoch;
  assign l1_epoch = rot_epoch;

  // bins, arbitration and sweep
  bin_core #(
    .LANES (LANES)
  ) u_bins (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .l0_valid      (l0_valid),
    .l0_epoch      (l0_epoch),
    .l0_offgrid    (l0_offgrid),
    .l0_pos        (l0_pos),
    .l0_sector     (l0_sector),
    .l0_pol        (l0_pol),
    .l1_valid      (l1_valid),
    .l1_epoch      (l1_epoch),
    .l1_offgrid    (l1_offgrid),
    .l1_pos        (l1_pos),
    .l1_sector     (l1_sector),
    .l1_pol        (l1_pol),
    .core_ready    (core_ready),
    .cfg_lag       (cfg_lag),
    .win_epoch     (win_epoch),
    .pb_valid      (pb_valid),
    .pb_index      (pb_index),
    .pb_line_start (pb_line_start),
    .pb_dir        (pb_dir),
    .pb_sector     (pb_sector),
    .pb_die        (pb_die),
    .pb_pixel      (pb_pixel),
    .pb_count      (pb_count),
    .pb_sum        (pb_sum),
    .bank_rd       (bank_rd),
    .acc_inc       (acc_inc),
    .ninth_inc     (ninth_inc),
    .skid_inc      (skid_inc),
    .behind_inc    (behind_inc),
    .offgrid_inc   (offgrid_inc),
    .notready_inc  (notready_inc),
    .restart_inc   (restart_inc),
    .posq_inc      (posq_inc)
  );

  // scan and ring links
  assign ring_scan_link[0] = scan_in[6];
  assign scan_out[6]       = ring_scan_link[CHANNELS];
  assign scan_out[4]       = 1'b0;
  assign scan_out[5]       = 1'b0;
  assign scan_out[7]       = 1'b0;
  assign ring_out          = ring_link[CHANNELS];

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_relay
    // relay stage of the pixel pair bus
    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        relay_valid[channel] <= 1'b0;
      end else begin
        relay_valid[channel] <= pb_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (pb_valid) begin
        relay_index[channel]      <= pb_index;
        relay_line_start[channel] <= pb_line_start;
        relay_dir[channel]        <= pb_dir;
        relay_sector[channel]     <= pb_sector;
        relay_die[channel]        <= pb_die;
        relay_pixel[channel]      <= pb_pixel;
        relay_count[channel]      <= pb_count;
        relay_sum[channel]        <= pb_sum[15*LANES*channel +: 15*LANES];
      end
    end

    // flag input registers
    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        flag_valid_q[channel] <= '0;
      end else begin
        flag_valid_q[channel] <= flag_valid[channel];
      end
    end

    // Synthesis gates no register whose enable comes from a partition's output, so the flag fields get their
    // clock gate here. The fields are packed vectors, since an array written under one clock per element reads
    // as a memory.
    logic flag_clk;

    clk_gate u_flag_gate (
      .clk     (clk),
      .en      (|flag_valid[channel]),
      .test_en (scan_en),
      .gclk    (flag_clk)
    );

    always_ff @(posedge flag_clk) begin
      flag_dir_q[channel]    <= flag_dir[channel];
      flag_die_q[channel]    <= flag_die[channel];
      flag_pixel_q[channel]  <= flag_pixel[channel];
      flag_excess_q[channel] <= flag_excess[channel];
    end

    assign f_valid[LANES*channel +: LANES]          = flag_valid_q[channel];
    assign f_dir[LANES*channel +: LANES]            = flag_dir_q[channel];
    assign f_die[8*LANES*channel +: 8*LANES]        = flag_die_q[channel];
    assign f_pixel[11*LANES*channel +: 11*LANES]    = flag_pixel_q[channel];
    assign f_excess[6*LANES*channel +: 6*LANES]     = flag_excess_q[channel];

    assign scan_out[channel]         = chan_scan_out[channel][0];
    assign ring_scan_link[channel+1] = chan_scan_out[channel][1];
  end

  // channel partitions
  ddc_chan u_chan0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_core_rst_n),
    .pix_valid      (relay_valid[0]),
    .pix_index      (relay_index[0]),
    .pix_line_start (relay_line_start[0]),
    .pix_dir        (relay_dir[0]),
    .pix_sector     (relay_sector[0]),
    .pix_die        (relay_die[0]),
    .pix_pixel      (relay_pixel[0]),
    .pix_sum        (relay_sum[0]),
    .pix_count      (relay_count[0]),
    .flag_valid     (flag_valid[0]),
    .flag_dir       (flag_dir[0]),
    .flag_die       (flag_die[0]),
    .flag_pixel     (flag_pixel[0]),
    .flag_excess    (flag_excess[0]),
    .cfg_ready      (chan_ready[0]),
    .ring_in        (ring_link[0]),
    .ring_out       (ring_link[1]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        ({ring_scan_link[0], scan_in[0]}),
    .scan_out       (chan_scan_out[0])
  );

  ddc_chan u_chan1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_core_rst_n),
    .pix_valid      (relay_valid[1]),
    .pix_index      (relay_index[1]),
    .pix_line_start (relay_line_start[1]),
    .pix_dir        (relay_dir[1]),
    .pix_sector     (relay_sector[1]),
    .pix_die        (relay_die[1]),
    .pix_pixel      (relay_pixel[1]),
    .pix_sum        (relay_sum[1]),
    .pix_count      (relay_count[1]),
    .flag_valid     (flag_valid[1]),
    .flag_dir       (flag_dir[1]),
    .flag_die       (flag_die[1]),
    .flag_pixel     (flag_pixel[1]),
    .flag_excess    (flag_excess[1]),
    .cfg_ready      (chan_ready[1]),
    .ring_in        (ring_link[1]),
    .ring_out       (ring_link[2]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        ({ring_scan_link[1], scan_in[1]}),
    .scan_out       (chan_scan_out[1])
  );

  ddc_chan u_chan2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_core_rst_n),
    .pix_valid      (relay_valid[2]),
    .pix_index      (relay_index[2]),
    .pix_line_start (relay_line_start[2]),
    .pix_dir        (relay_dir[2]),
    .pix_sector     (relay_sector[2]),
    .pix_die        (relay_die[2]),
    .pix_pixel      (relay_pixel[2]),
    .pix_sum        (relay_sum[2]),
    .pix_count      (relay_count[2]),
    .flag_valid     (flag_valid[2]),
    .flag_dir       (flag_dir[2]),
    .flag_die       (flag_die[2]),
    .flag_pixel     (flag_pixel[2]),
    .flag_excess    (flag_excess[2]),
    .cfg_ready      (chan_ready[2]),
    .ring_in        (ring_link[2]),
    .ring_out       (ring_link[3]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        ({ring_scan_link[2], scan_in[2]}),
    .scan_out       (chan_scan_out[2])
  );

  ddc_chan u_chan3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_core_rst_n),
    .pix_valid      (relay_valid[3]),
    .pix_index      (relay_index[3]),
    .pix_line_start (relay_line_start[3]),
    .pix_dir        (relay_dir[3]),
    .pix_sector     (relay_sector[3]),
    .pix_die        (relay_die[3]),
    .pix_pixel      (relay_pixel[3]),
    .pix_sum        (relay_sum[3]),
    .pix_count      (relay_count[3]),
    .flag_valid     (flag_valid[3]),
    .flag_dir       (flag_dir[3]),
    .flag_die       (flag_die[3]),
    .flag_pixel     (flag_pixel[3]),
    .flag_excess    (flag_excess[3]),
    .cfg_ready      (chan_ready[3]),
    .ring_in        (ring_link[3]),
    .ring_out       (ring_link[4]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        ({ring_scan_link[3], scan_in[3]}),
    .scan_out       (chan_scan_out[3])
  );

  // event merge and uplink buffer
  evt_merge #(
    .LANES (LANES)
  ) u_merge (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .f_valid      (f_valid),
    .f_dir        (f_dir),
    .f_die        (f_die),
    .f_pixel      (f_pixel),
    .f_excess     (f_excess),
    .wr_en        (wr_en),
    .wr_data      (wr_data),
    .wr_full      (wr_full),
    .flagdrop_inc (flagdrop_inc),
    .events_inc   (events_inc)
  );

  evt_fifo u_evt_fifo (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .up_clk      (up_clk),
    .up_rst_n    (up_core_rst_n),
    .up_pin_rst_n (up_rst_n),
    .scan_mode    (scan_mode),
    .wr_en       (wr_en),
    .wr_data     (wr_data),
    .wr_full     (wr_full),
    .evt_valid   (evt_valid),
    .evt_data    (evt_data),
    .evt_ready   (evt_ready),
    .flush_add   (flush_add),
    .flush_valid (flush_valid),
    .scan_en       (scan_en)
  );

  // register ring
  ring_node u_ring (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_core_rst_n),
    .ring_in    (ring_in),
    .ring_out   (ring_link[0]),
    .reg_wr     (reg_wr),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .scan_en       (scan_en)
  );

  top_regs u_regs (
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_core_rst_n),
    .reg_wr       (reg_wr),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .clk          (clk),
    .rst_n        (core_rst_n),
    .cfg_ofs      (cfg_ofs),
    .cfg_origin   (cfg_origin),
    .cfg_scale    (cfg_scale),
    .cfg_lag      (cfg_lag),
    .cfg_epoch    (cfg_epoch),
    .core_ready   (core_ready),
    .chan_ready   (chan_ready),
    .win_epoch    (win_epoch),
    .acc_inc      (acc_inc),
    .ninth_inc    (ninth_inc),
    .skid_inc     (skid_inc),
    .behind_inc   (behind_inc),
    .offgrid_inc  (offgrid_inc),
    .notready_inc (notready_inc),
    .restart_inc  (restart_inc),
    .posq_inc     (posq_inc),
    .flagdrop_inc (flagdrop_inc),
    .events_inc   (events_inc),
    .flush_add    (flush_add),
    .flush_valid  (flush_valid),
    .scan_en       (scan_en)
  );

endmodule
