module top_scan_tb;

  localparam real HALF_PERIOD = 25.0;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic done;

  // every chain shifts on one tester clock, and scan_mode takes the resets past their synchronizers
  always #(HALF_PERIOD) clk = ~clk;

  ddc_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .ring_clk    (clk),
    .ring_rst_n  (rst_n),
    .up_clk      (clk),
    .up_rst_n    (rst_n),
    .smp_valid   (1'b0),
    .smp_pol0    ('0),
    .smp_radius0 ('0),
    .smp_angle0  ('0),
    .smp_pol1    ('0),
    .smp_radius1 ('0),
    .smp_angle1  ('0),
    .evt_valid   (),
    .evt_data    (),
    .evt_ready   (1'b0),
    .ring_in     ('0),
    .ring_out    (),
    .scan_en     (1'b1),
    .scan_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  scan_shift #(.CHAINS(8)) u_shift (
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
