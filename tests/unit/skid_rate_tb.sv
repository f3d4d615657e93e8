module skid_rate_tb;

  // 0 keeps the depth that bin_core sets
  parameter int SKID_DEPTH = 0;

  localparam longint START = 5000;
  localparam int FRACTION = 16;
  localparam int DRAIN = 400;

  logic          clk;
  logic          rst_n;
  logic          l0_valid;
  logic          l0_epoch;
  logic          l0_offgrid;
  logic [18:0]   l0_pos;
  logic [3:0]    l0_sector;
  logic [47:0]   l0_pol;
  logic          l1_valid;
  logic          l1_epoch;
  logic          l1_offgrid;
  logic [18:0]   l1_pos;
  logic [3:0]    l1_sector;
  logic [47:0]   l1_pol;
  logic          core_ready;
  logic [7:0]    cfg_lag;
  logic          win_epoch;
  logic          pb_valid;
  logic [1:0]    pb_index;
  logic          pb_line_start;
  logic          pb_dir;
  logic [3:0]    pb_sector;
  logic [7:0]    pb_die;
  logic [10:0]   pb_pixel;
  logic [7:0]    pb_count;
  logic [119:0]  pb_sum;
  logic          bank_rd;
  logic [1:0]    acc_inc;
  logic [3:0]    ninth_inc;
  logic [1:0]    skid_inc;
  logic [1:0]    behind_inc;
  logic [1:0]    offgrid_inc;
  logic [1:0]    notready_inc;
  logic          restart_inc;
  logic [1:0]    posq_inc;

  if (SKID_DEPTH > 0) begin : g_core
    bin_core #(
      .LANES(2),
      .SKID_DEPTH(SKID_DEPTH)
    ) dut (.*);
  end else begin : g_core
    bin_core #(
      .LANES(2)
    ) dut (.*);
  end

  initial begin
    clk = 1'b0;
    forever #4.235 clk = ~clk;
  end

  // run settings
  int hits;
  int jitter;
  int cycles;
  int seed;
  int depth;
  bit ninth_ok;

  // stream state
  bit     ready;
  bit     running;
  bit     measuring;
  int     sent;
  longint step;
  longint spread;

  // counters
  longint presented;
  longint accepted;
  longint dropped;
  longint drop_cycles;
  longint behind;
  longint ninth;
  longint offgrid;
  longint notready;
  longint restarts;
  longint posq;
  longint evicted;
  longint histogram [];
  int     largest;
  int     errors;

  // sample n at floor(START + n / hits + j), in 1/2^FRACTION pixel, j uniform in [-jitter, jitter)
  function automatic logic [18:0] position(input longint n);
    longint place;
    place = (START << FRACTION) + n * step;
    if (jitter > 0) begin
      place = place + longint'($urandom_range(0, 32'(2 * spread - 1))) - spread;
    end
    return 19'(place >>> FRACTION);
  endfunction

  // stimulus, two samples a cycle in sample order
  always @(posedge clk) begin
    if (running) begin
      l0_valid <= 1'b1;
      l0_pos <= position(2 * longint'(sent));
      l1_valid <= 1'b1;
      l1_pos <= position(2 * longint'(sent) + 1);
      sent++;
      if (sent == cycles) begin
        running = 1'b0;
      end
    end else begin
      l0_valid <= 1'b0;
      l1_valid <= 1'b0;
    end
  end

  // measurement, sampled at the falling edge when inputs and state have settled
  always @(negedge clk) begin
    if (ready) begin
      int occupancy;
      occupancy = $countones(g_core.dut.u_arb.sk_valid);
      if (occupancy != int'(g_core.dut.u_arb.sk_count)) begin
        errors++;
        if (errors < 10) begin
          $display("ERROR: skid count %0d with %0d entries", g_core.dut.u_arb.sk_count, occupancy);
        end
      end
      if (measuring) begin
        histogram[occupancy]++;
      end
      if (occupancy > largest) begin
        largest = occupancy;
      end
      presented += longint'(l0_valid) + longint'(l1_valid);
      accepted += longint'(acc_inc[0]) + longint'(acc_inc[1]);
      dropped += longint'(skid_inc[0]) + longint'(skid_inc[1]);
      drop_cycles += longint'(skid_inc != '0);
      behind += longint'(behind_inc[0]) + longint'(behind_inc[1]);
      ninth += longint'(ninth_inc);
      offgrid += longint'(offgrid_inc[0]) + longint'(offgrid_inc[1]);
      notready += longint'(notready_inc[0]) + longint'(notready_inc[1]);
      restarts += longint'(restart_inc);
      posq += longint'(posq_inc[0]) + longint'(posq_inc[1]);
      if (pb_valid) begin
        evicted += longint'(pb_count[3:0]) + longint'(pb_count[7:4]);
      end
    end
  end

  function automatic longint at_least(input int level);
    longint total;
    total = 0;
    for (int i = level; i <= depth; i++) begin
      total += histogram[i];
    end
    return total;
  endfunction

  initial begin
    string  line;
    longint lost;

    if (!$value$plusargs("hits=%d", hits)) begin
      hits = 1;
    end
    if (!$value$plusargs("jitter=%d", jitter)) begin
      jitter = 2;
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 60000;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!(hits inside {1, 2, 4, 8}) || jitter < 0 || jitter > 1024 || cycles < 1) begin
      $fatal(1, "skid_rate_tb: hits must be 1, 2, 4 or 8, jitter 0 to 1024 pixels and cycles positive");
    end
    // ninth-hit drops are counted, not failed, with +ninth_ok: at two hits a pixel, jitter puts nine samples on some
    ninth_ok = $test$plusargs("ninth_ok");
    void'($urandom(seed));
    step = (longint'(1) << FRACTION) / longint'(hits);
    spread = longint'(jitter) << FRACTION;
    depth = $size(g_core.dut.u_arb.sk_valid);
    histogram = new[depth + 1];
    errors = 0;

    // reset, with the lanes idle and one rising sector
    rst_n = 1'b0;
    core_ready = 1'b1;
    cfg_lag = 8'd16;
    l0_valid = 1'b0;
    l0_epoch = 1'b0;
    l0_offgrid = 1'b0;
    l0_sector = 4'd1;
    l0_pol = 48'h004_003_002_001;
    l1_valid = 1'b0;
    l1_epoch = 1'b0;
    l1_offgrid = 1'b0;
    l1_sector = 4'd1;
    l1_pol = 48'h001_002_003_004;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (4) @(posedge clk);

    // steady scan, then drain
    #1;
    ready = 1'b1;
    measuring = 1'b1;
    running = 1'b1;
    wait (!running);
    repeat (8) @(posedge clk);
    #1 measuring = 1'b0;
    repeat (DRAIN) @(posedge clk);
    #1;

    // the window must be empty, and every accepted sample is evicted or counted as a drop
    if (g_core.dut.u_arb.sk_valid != '0 || g_core.dut.u_arb.pend) begin
      errors++;
      $display("ERROR: samples still held after %0d idle cycles", DRAIN);
    end
    if (presented != accepted + behind + offgrid + notready) begin
      errors++;
      $display("ERROR: %0d samples presented, %0d counted", presented, accepted + behind + offgrid + notready);
    end
    if (evicted != accepted - ninth - dropped) begin
      errors++;
      $display("ERROR: %0d hits evicted, %0d accepted, %0d ninth, %0d skid", evicted, accepted, ninth, dropped);
    end

    $display("SKID depth %0d hits %0d jitter %0d seed %0d cycles %0d dropped %0d drop_cycles %0d largest %0d ge%0d %0d ge%0d %0d behind %0d ninth %0d offgrid %0d notready %0d restarts %0d posq %0d",
             depth, hits, jitter, seed, cycles, dropped, drop_cycles, largest, depth - 1, at_least(depth - 1), depth,
             at_least(depth), behind, ninth, offgrid, notready, restarts, posq);
    line = "HIST";
    for (int i = 0; i <= depth; i++) begin
      line = {line, $sformatf(" %0d", histogram[i])};
    end
    $display("%s", line);
    $display("FIGURE skid_dropped %0d", dropped);

    // one restart opens the window; any other means the stream left it
    lost = behind + offgrid + notready + posq + (ninth_ok ? 0 : ninth);
    if (dropped == 0 && lost == 0 && restarts == 1 && errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("skid_rate_tb: %0d skid drops, %0d other drops, %0d restarts, %0d errors", dropped, lost, restarts, errors);
    end
    $finish;
  end

endmodule
