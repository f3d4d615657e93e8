`timescale 1ns / 1ps

module ring_reset_load_tb;

  localparam int STIM_DEPTH = 1024;
  localparam int CONFIG_DEPTH = 64;
  localparam int TRIALS = 62;
  localparam real STEP_NS = 0.5;

  localparam logic [7:0] ADDR_ORIGIN_LO = 8'h04;
  localparam logic [7:0] ADDR_ORIGIN_HI = 8'h05;
  localparam logic [7:0] ADDR_COMMIT = 8'h08;
  localparam logic [7:0] ADDR_ACCEPTED_LO = 8'h10;
  localparam logic [7:0] ADDR_ACCEPTED_HI = 8'h11;
  localparam logic [7:0] ADDR_BEHIND = 8'h14;
  localparam logic [7:0] ADDR_OFFGRID = 8'h15;
  localparam logic [7:0] ADDR_NOTREADY = 8'h16;
  localparam logic [7:0] ADDR_HIST_SHIFT = 8'h02;
  localparam logic [7:0] ADDR_MIN_COUNT = 8'h03;
  localparam logic [7:0] ADDR_MARGIN = 8'h04;

  // origin -1,000,000 as the top's 21-bit field, and a partition set unlike the reset values
  localparam logic [20:0] ORIGIN = 21'h10BDC0;
  localparam logic [2:0] HIST_SHIFT = 3'd2;
  localparam logic [15:0] MIN_COUNT = 16'd7;
  localparam logic [15:0] MARGIN = 16'h0123;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic up_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic up_rst_n = 1'b0;

  logic smp_valid = 1'b0;
  logic [47:0] smp_pol0 = '0;
  logic [47:0] smp_pol1 = '0;
  logic [19:0] smp_radius0 = '0;
  logic [19:0] smp_radius1 = '0;
  logic [19:0] smp_angle0 = '0;
  logic [19:0] smp_angle1 = '0;

  logic evt_valid;
  logic [31:0] evt_data;
  logic [7:0] ring_in;
  logic [7:0] ring_out;
  logic [7:0] scan_out;

  ddc_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .up_clk      (up_clk),
    .up_rst_n    (up_rst_n),
    .smp_valid   (smp_valid),
    .smp_pol0    (smp_pol0),
    .smp_pol1    (smp_pol1),
    .smp_radius0 (smp_radius0),
    .smp_radius1 (smp_radius1),
    .smp_angle0  (smp_angle0),
    .smp_angle1  (smp_angle1),
    .evt_valid   (evt_valid),
    .evt_data    (evt_data),
    .evt_ready   (1'b1),
    .ring_in     (ring_in),
    .ring_out    (ring_out),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (8'h00),
    .scan_out    (scan_out)
  );

  ddc_ring_host ring (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_in    (ring_in),
    .ring_out   (ring_out)
  );

  // clocks
  real period_ns = 7.69;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.69;
    #0.9;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.1;
    forever #20.0 ring_clk = ~ring_clk;
  end

  initial begin
    #1.7;
    forever #5.0 up_clk = ~up_clk;
  end

  // case data
  string case_dir;
  logic [179:0] stim_mem[0:STIM_DEPTH];
  logic [31:0] config_mem[0:CONFIG_DEPTH];
  int stim_count;
  int config_count;
  int errors = 0;

  function automatic void report(input string message);
    errors++;
    $display("ERROR %0t ring_reset_load: %s", $time, message);
  endfunction

  // loads that the core takes within 300 ns after a ring reset asserts
  localparam real LATE_NS = 300.0;
  realtime reset_at = 0;
  int late_loads = 0;
  int late_chan_loads = 0;

  always @(posedge clk)
    if (dut.u_regs.load_pulse === 1'b1 && reset_at > 0 && $realtime > reset_at
        && $realtime < reset_at + LATE_NS)
      late_loads++;

  always @(posedge clk)
    if (dut.u_chan0.u_regs.load_pulse === 1'b1 && reset_at > 0 && $realtime > reset_at
        && $realtime < reset_at + LATE_NS)
      late_chan_loads++;

  task automatic play_stream();
    for (int i = 0; i < stim_count; i++) begin
      @(negedge clk);
      smp_valid = stim_mem[1 + i][176];
      smp_pol1 = stim_mem[1 + i][175:128];
      smp_radius1 = stim_mem[1 + i][127:108];
      smp_angle1 = stim_mem[1 + i][107:88];
      smp_pol0 = stim_mem[1 + i][87:40];
      smp_radius0 = stim_mem[1 + i][39:20];
      smp_angle0 = stim_mem[1 + i][19:0];
    end
    @(negedge clk);
    smp_valid = 1'b0;
    repeat (400) @(negedge clk);
  endtask

  task automatic read_counts(output longint accepted, output int behind, output int offgrid, output int notready);
    logic [15:0] low;
    logic [15:0] high;
    logic [15:0] value;
    ring.snapshot(0);
    ring.read(0, ADDR_ACCEPTED_LO, low);
    ring.read(0, ADDR_ACCEPTED_HI, high);
    accepted = {high, low};
    ring.read(0, ADDR_BEHIND, value);
    behind = value;
    ring.read(0, ADDR_OFFGRID, value);
    offgrid = value;
    ring.read(0, ADDR_NOTREADY, value);
    notready = value;
  endtask

  // COMMIT again, and assert the ring reset a set time after the node raises the load request
  task automatic commit_with_reset(input int hop, input real delay_ns, input int hold_cycles);
    logic [31:0] back;
    bit found;
    ring.send({1'b1, 1'b1, 1'b0, 3'(hop), 2'b00, ADDR_COMMIT, 16'h0000});
    if (hop == 0)
      @(posedge dut.u_regs.u_load.request);
    else
      @(posedge dut.u_chan0.u_regs.u_load.request);
    #(delay_ns);
    ring_rst_n = 1'b0;
    reset_at = $realtime;
    repeat (hold_cycles) @(posedge ring_clk);
    #7.0;
    ring_rst_n = 1'b1;
    ring.collect(back, found);
    ring.wait_status(hop, 16'h0001, 16'h0000, "load done after the ring reset");
  endtask

  task automatic top_trial(input int trial);
    real delay_ns = STEP_NS * trial + 0.25;
    longint accepted[2];
    int behind[2];
    int offgrid[2];
    int notready[2];

    ring.write(0, ADDR_ORIGIN_LO, 16'(ORIGIN[15:0]));
    ring.write(0, ADDR_ORIGIN_HI, 16'(ORIGIN[20:16]));
    ring.commit(0);
    read_counts(accepted[0], behind[0], offgrid[0], notready[0]);
    commit_with_reset(0, delay_ns, 1 + trial % 3);
    if (dut.u_regs.cfg_origin !== ORIGIN)
      report($sformatf("top trial %0d, reset %0.2f ns after the load edge: core origin %06h, %06h expected", trial,
                       delay_ns, dut.u_regs.cfg_origin, ORIGIN));
    play_stream();
    read_counts(accepted[1], behind[1], offgrid[1], notready[1]);
    if (offgrid[1] != offgrid[0] || accepted[1] - accepted[0] != 2 * stim_count || behind[1] != behind[0]
        || notready[1] != notready[0])
      report($sformatf("top trial %0d, reset %0.2f ns after the load edge: %0d accepted, %0d OFFGRID, %0d BEHIND, %0d NOTREADY of %0d samples",
                       trial, delay_ns, accepted[1] - accepted[0], offgrid[1] - offgrid[0], behind[1] - behind[0],
                       notready[1] - notready[0], 2 * stim_count));
  endtask

  task automatic chan_trial(input int trial);
    real delay_ns = STEP_NS * trial + 0.25;
    ring.write(1, ADDR_HIST_SHIFT, 16'(HIST_SHIFT));
    ring.write(1, ADDR_MIN_COUNT, MIN_COUNT);
    ring.write(1, ADDR_MARGIN, MARGIN);
    ring.commit(1);
    commit_with_reset(1, delay_ns, 1 + trial % 3);
    if (dut.u_chan0.u_regs.cfg_hist_shift !== HIST_SHIFT || dut.u_chan0.u_regs.cfg_min_count !== MIN_COUNT
        || dut.u_chan0.u_regs.cfg_margin !== MARGIN)
      report($sformatf("partition trial %0d, reset %0.2f ns after the load edge: core copies %0d %04h %04h, %0d %04h %04h expected",
                       trial, delay_ns, dut.u_chan0.u_regs.cfg_hist_shift, dut.u_chan0.u_regs.cfg_min_count,
                       dut.u_chan0.u_regs.cfg_margin, HIST_SHIFT, MIN_COUNT, MARGIN));
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", case_dir))
      case_dir = "tests/cases";
    $readmemh({case_dir, "/ring_reset_load/stim.hex"}, stim_mem);
    $readmemh({case_dir, "/ring_reset_load/config.hex"}, config_mem);
    stim_count = int'(stim_mem[0]);
    config_count = int'(config_mem[0]);
    if (stim_count == 0 || config_count == 0) begin
      $display("ERROR ring_reset_load: no case in %s/ring_reset_load", case_dir);
      $display("BENCH FAIL");
      $finish;
    end

    #400;
    rst_n = 1'b1;
    #37;
    ring_rst_n = 1'b1;
    #53;
    up_rst_n = 1'b1;
    ring.wait_ready();
    for (int i = 0; i < config_count; i++) begin
      logic [31:0] entry = config_mem[1 + i];
      if (entry[23:16] == ADDR_COMMIT)
        ring.commit(int'(entry[26:24]));
      else
        ring.write(int'(entry[26:24]), entry[23:16], entry[15:0]);
    end

    for (int trial = 0; trial < TRIALS; trial++)
      top_trial(trial);
    $display("ring_reset_load: %0d top trials, %0d loads taken by the core after the ring reset asserted", TRIALS,
             late_loads);
    for (int trial = 0; trial < TRIALS; trial++)
      chan_trial(trial);
    $display("ring_reset_load: %0d partition trials, %0d loads taken by the core after the ring reset asserted",
             TRIALS, late_chan_loads);

    // the sweep must reach both orders of reset and load, or the trials test nothing
    if (late_loads == 0 || late_loads == TRIALS)
      report($sformatf("%0d of %0d top loads came after the reset, the sweep misses the crossing", late_loads, TRIALS));
    if (late_chan_loads == 0 || late_chan_loads == TRIALS)
      report($sformatf("%0d of %0d partition loads came after the reset, the sweep misses the crossing",
                       late_chan_loads, TRIALS));
    errors += ring.errors;
    $display("ring_reset_load: %0d errors", errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #20ms;
    report("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
