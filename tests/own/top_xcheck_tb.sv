module top_xcheck_tb;

  localparam int CYCLES = 1000;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic up_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic up_rst_n = 1'b0;
  logic active = 1'b0;
  logic report = 1'b0;
  logic evt_valid;
  logic [31:0] evt_data;
  logic [7:0] ring_out;
  logic [7:0] scan_out;

  always #4.235 clk = ~clk;
  always #20.0 ring_clk = ~ring_clk;
  always #5.0 up_clk = ~up_clk;

  ddc_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .up_clk      (up_clk),
    .up_rst_n    (up_rst_n),
    .smp_valid   (1'b0),
    .smp_pol0    ('0),
    .smp_radius0 ('0),
    .smp_angle0  ('0),
    .smp_pol1    ('0),
    .smp_radius1 ('0),
    .smp_angle1  ('0),
    .evt_valid   (evt_valid),
    .evt_data    (evt_data),
    .evt_ready   (1'b0),
    .ring_in     ('0),
    .ring_out    (ring_out),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  unknown_watch #(.WIDTH(1), .NAME("evt_valid")) u_evt_valid (.clock(clk), .active(active), .report(report), .value(evt_valid));
  unknown_watch #(.WIDTH(8), .NAME("ring_out")) u_ring_out (.clock(clk), .active(active), .report(report), .value(ring_out));
  unknown_watch #(.WIDTH(8), .NAME("scan_out")) u_scan_out (.clock(clk), .active(active), .report(report), .value(scan_out));

  // resets released apart, away from every clock edge
  initial begin
    #401.0;
    rst_n = 1'b1;
    #13.0;
    ring_rst_n = 1'b1;
    #7.0;
    up_rst_n = 1'b1;
    active = 1'b1;
    repeat (CYCLES) @(posedge clk);
    report = 1'b1;
    #1.0;
    $display("XCHECK DONE %0d core cycles after reset", CYCLES);
    $finish;
  end

endmodule
