module chan_scan_tb;

  localparam real HALF_PERIOD = 25.0;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;
  logic [1:0] scan_in;
  logic [1:0] scan_out;
  logic done;

  // both chains shift on one tester clock
  always #(HALF_PERIOD) clk = ~clk;

  ddc_chan dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (clk),
    .ring_rst_n     (rst_n),
    .pix_valid      (1'b0),
    .pix_index      ('0),
    .pix_line_start (1'b0),
    .pix_dir        (1'b0),
    .pix_sector     ('0),
    .pix_die        ('0),
    .pix_pixel      ('0),
    .pix_sum        ('0),
    .pix_count      ('0),
    .flag_valid     (),
    .flag_dir       (),
    .flag_die       (),
    .flag_pixel     (),
    .flag_excess    (),
    .cfg_ready      (),
    .ring_in        ('0),
    .ring_out       (),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  scan_shift #(.CHAINS(2)) u_shift (
    .clock    (clk),
    .start    (start),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .done     (done)
  );

  initial begin
    #(10 * HALF_PERIOD);
    rst_n = 1'b1;
    #(4 * HALF_PERIOD);
    start = 1'b1;
    wait (done);
    $finish;
  end

endmodule
