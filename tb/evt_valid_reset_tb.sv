`timescale 1ns / 1ps

module evt_valid_reset_tb;

  localparam int STIM_DEPTH = 1 << 12;
  localparam int CONFIG_DEPTH = 64;
  localparam int RESET_CYCLES = 128;
  localparam logic [7:0] ADDR_COMMIT = 8'h08;

  // phases of the core reset after a rising edge of up_clk, in ns
  localparam int TRIALS = 8;
  localparam real PHASES[TRIALS] = '{0.25, 1.0, 2.5, 3.25, 5.0, 6.5, 8.0, 9.75};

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
  logic evt_ready = 1'b0;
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
    .evt_ready   (evt_ready),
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

  string case_dir;
  logic [179:0] stim_mem[0:STIM_DEPTH];
  logic [31:0] config_mem[0:CONFIG_DEPTH];
  int stim_count;
  int config_count;
  int errors = 0;

  function automatic void report(input string message);
    errors++;
    $display("ERROR %0t evt_valid_reset: %s", $time, message);
  endfunction

  // evt_valid may change only at a rising edge of up_clk while up_rst_n is high
  realtime up_rise = -1.0;
  int changes = 0;

  always @(posedge up_clk)
    up_rise = $realtime;

  always @(evt_valid) begin
    if (up_rst_n === 1'b1 && $realtime > 0) begin
      changes++;
      if ($realtime != up_rise)
        report($sformatf("evt_valid changed to %b at %0.3f ns, %0.3f ns after the last rising edge of up_clk",
                         evt_valid, $realtime, $realtime - up_rise));
    end
  end

  // from the first rising edge of up_clk after rst_n falls, evt_valid is 0 until the reset ends
  realtime reset_fall = -1.0;
  bit reset_seen = 0;

  always @(posedge up_clk) begin
    if (rst_n === 1'b0 && reset_fall >= 0) begin
      if (reset_seen && evt_valid !== 1'b0)
        report($sformatf("evt_valid %b at the rising edge of up_clk %0.3f ns after rst_n fell", evt_valid,
                         $realtime - reset_fall));
      reset_seen = 1;
    end else begin
      reset_seen = 0;
    end
  end

  task automatic play_until_word();
    int entry = 0;
    while (evt_valid !== 1'b1) begin
      @(negedge clk);
      if (entry < stim_count) begin
        smp_valid = stim_mem[1 + entry][176];
        smp_pol1 = stim_mem[1 + entry][175:128];
        smp_radius1 = stim_mem[1 + entry][127:108];
        smp_angle1 = stim_mem[1 + entry][107:88];
        smp_pol0 = stim_mem[1 + entry][87:40];
        smp_radius0 = stim_mem[1 + entry][39:20];
        smp_angle0 = stim_mem[1 + entry][19:0];
        entry++;
      end else begin
        smp_valid = 1'b0;
        if (entry++ > stim_count + 4000) begin
          report("the stream gave no event word");
          return;
        end
      end
    end
    @(negedge clk);
    smp_valid = 1'b0;
  endtask

  task automatic trial(input int index);
    int waiting;
    play_until_word();
    // let more words queue behind the first
    repeat (20) @(posedge up_clk);
    if (evt_valid !== 1'b1)
      report($sformatf("trial %0d: no word waiting at the port", index));
    @(posedge up_clk);
    #(PHASES[index]);
    rst_n = 1'b0;
    reset_fall = $realtime;
    repeat (RESET_CYCLES) @(posedge clk);
    #0.7;
    rst_n = 1'b1;
    ring.wait_ready();
    $display("evt_valid_reset: trial %0d, rst_n fell %0.2f ns after a rising edge of up_clk", index, PHASES[index]);
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", case_dir))
      case_dir = "tests/cases";
    $readmemh({case_dir, "/burst/stim.hex"}, stim_mem);
    $readmemh({case_dir, "/burst/config.hex"}, config_mem);
    stim_count = int'(stim_mem[0]);
    config_count = int'(config_mem[0]);
    if (stim_count == 0 || config_count == 0) begin
      $display("ERROR evt_valid_reset: no case in %s/burst", case_dir);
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

    for (int index = 0; index < TRIALS; index++)
      trial(index);

    errors += ring.errors;
    $display("evt_valid_reset: %0d trials, %0d changes of evt_valid, %0d errors", TRIALS, changes, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #5ms;
    report("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
