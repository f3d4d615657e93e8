module chan_xcheck_tb;

  localparam int CYCLES = 1000;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic active = 1'b0;
  logic report = 1'b0;
  logic [1:0] flag_valid;
  logic cfg_ready;
  logic [7:0] ring_out;
  logic [1:0] scan_out;

  always #4.235 clk = ~clk;
  always #20.0 ring_clk = ~ring_clk;

  ddc_chan dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .pix_valid      (1'b0),
    .pix_index      ('0),
    .pix_line_start (1'b0),
    .pix_dir        (1'b0),
    .pix_sector     ('0),
    .pix_die        ('0),
    .pix_pixel      ('0),
    .pix_sum        ('0),
    .pix_count      ('0),
    .flag_valid     (flag_valid),
    .flag_dir       (),
    .flag_die       (),
    .flag_pixel     (),
    .flag_excess    (),
    .cfg_ready      (cfg_ready),
    .ring_in        ('0),
    .ring_out       (ring_out),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  unknown_watch #(.WIDTH(2), .NAME("flag_valid")) u_flag_valid (.clock(clk), .active(active), .report(report), .value(flag_valid));
  unknown_watch #(.WIDTH(1), .NAME("cfg_ready")) u_cfg_ready (.clock(clk), .active(active), .report(report), .value(cfg_ready));
  unknown_watch #(.WIDTH(8), .NAME("ring_out")) u_ring_out (.clock(clk), .active(active), .report(report), .value(ring_out));
  unknown_watch #(.WIDTH(2), .NAME("scan_out")) u_scan_out (.clock(clk), .active(active), .report(report), .value(scan_out));

  // the top hands both resets over synchronized, so they are released apart and away from every clock edge
  initial begin
    #401.0;
    rst_n = 1'b1;
    #13.0;
    ring_rst_n = 1'b1;
    active = 1'b1;
    repeat (CYCLES) @(posedge clk);
    report = 1'b1;
    #1.0;
    $display("XCHECK DONE %0d core cycles after reset", CYCLES);
    $finish;
  end

endmodule
