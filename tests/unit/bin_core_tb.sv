module bin_core_tb;

  parameter int LANES = 2;
  localparam int STEPS = 4 / LANES;

  logic                clk;
  logic                rst_n;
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
  logic                core_ready;
  logic [7:0]          cfg_lag;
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
  logic [1:0]          ninth_inc;
  logic [1:0]          skid_inc;
  logic [1:0]          behind_inc;
  logic [1:0]          offgrid_inc;
  logic [1:0]          notready_inc;
  logic                restart_inc;
  logic [1:0]          posq_inc;

  bin_core #(
    .LANES(LANES)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .l0_valid(l0_valid),
    .l0_epoch(l0_epoch),
    .l0_offgrid(l0_offgrid),
    .l0_pos(l0_pos),
    .l0_sector(l0_sector),
    .l0_pol(l0_pol),
    .l1_valid(l1_valid),
    .l1_epoch(l1_epoch),
    .l1_offgrid(l1_offgrid),
    .l1_pos(l1_pos),
    .l1_sector(l1_sector),
    .l1_pol(l1_pol),
    .core_ready(core_ready),
    .cfg_lag(cfg_lag),
    .pb_valid(pb_valid),
    .pb_index(pb_index),
    .pb_line_start(pb_line_start),
    .pb_dir(pb_dir),
    .pb_sector(pb_sector),
    .pb_die(pb_die),
    .pb_pixel(pb_pixel),
    .pb_count(pb_count),
    .pb_sum(pb_sum),
    .bank_rd(bank_rd),
    .acc_inc(acc_inc),
    .ninth_inc(ninth_inc),
    .skid_inc(skid_inc),
    .behind_inc(behind_inc),
    .offgrid_inc(offgrid_inc),
    .notready_inc(notready_inc),
    .restart_inc(restart_inc),
    .posq_inc(posq_inc)
  );

  initial begin
    clk = 1'b0;
    forever #4.235 clk = ~clk;
  end

  int errors;
  int cycle;

  task automatic fail(input string what);
    errors++;
    if (errors < 20) begin
      $display("ERROR at cycle %0d: %s", cycle, what);
    end
  endtask

  // counters
  int n_presented;
  int n_acc;
  int n_ninth;
  int n_skid;
  int n_behind;
  int n_offgrid;
  int n_notready;
  int n_restart;
  int n_posq;
  int n_hits_out;
  int n_transfers;
  int n_stall;

  // expected bins, by window number and position, in sample order
  typedef struct {
    int n;
    int sums [4][$];
    bit dropped [$];
    bit emitted;
  } bin_t;

  bin_t ref_bins [longint];
  int   ref_window;
  bit   ref_dir [int];
  longint prev_key [2];
  int   prev_index [2];
  bit   prev_valid [2];

  // expected sector per window: pushes of (quad, sector), as the position queue sees them
  int   bus_window;
  int   idle_run;
  bit   have_last;
  int   last_quad;
  int   bank_rd_age [$];
  int   sector_base;
  int   sector_span;

  function automatic longint key_of(input int window, input logic [18:0] pos);
    return (longint'(window) << 20) | longint'(pos);
  endfunction

  // reference of the accepted samples, taken at the window stage
  always @(posedge clk) begin
    if (rst_n) begin
      cycle++;
      if (dut.u_arb.win_load) begin
        ref_window++;
        ref_dir[ref_window] = dut.u_arb.win_dir;
      end
      for (int i = 0; i < 2; i++) begin
        bit   acc;
        logic [18:0] pos;
        logic [47:0] pol;
        acc = i == 0 ? dut.u_arb.acc0 : dut.u_arb.acc1;
        pos = i == 0 ? dut.u_arb.c0_pos : dut.u_arb.c1_pos;
        pol = i == 0 ? dut.u_arb.c0_pol : dut.u_arb.c1_pol;
        // a skid drop in this cycle is the sample accepted one cycle earlier
        if (skid_inc[i]) begin
          if (!prev_valid[i]) begin
            fail("skid drop without a sample");
          end else begin
            ref_bins[prev_key[i]].dropped[prev_index[i]] = 1'b1;
          end
        end
        prev_valid[i] = acc;
        if (acc) begin
          longint k;
          k = key_of(ref_window, pos);
          if (!ref_bins.exists(k)) begin
            ref_bins[k].n = 0;
            ref_bins[k].emitted = 1'b0;
          end
          for (int c = 0; c < 4; c++) begin
            ref_bins[k].sums[c].push_back(int'(pol[12 * c +: 12]));
          end
          ref_bins[k].dropped.push_back(1'b0);
          prev_index[i] = ref_bins[k].n;
          ref_bins[k].n++;
          prev_key[i] = k;
        end
      end
      n_presented += int'(l0_valid) + int'(l1_valid);
      n_acc += int'(acc_inc[0]) + int'(acc_inc[1]);
      n_ninth += int'(ninth_inc[0]) + int'(ninth_inc[1]);
      n_skid += int'(skid_inc[0]) + int'(skid_inc[1]);
      n_behind += int'(behind_inc[0]) + int'(behind_inc[1]);
      n_offgrid += int'(offgrid_inc[0]) + int'(offgrid_inc[1]);
      n_notready += int'(notready_inc[0]) + int'(notready_inc[1]);
      n_restart += int'(restart_inc);
      n_posq += int'(posq_inc[0]) + int'(posq_inc[1]);
      if (dut.u_sweep.avail && dut.u_sweep.spaced && !dut.u_sweep.pq_pop && dut.u_sweep.hold) begin
        n_stall++;
      end
      if (dut.u_sweep.go && dut.u_sweep.win_load) begin
        fail("window load while the sweep advances");
      end
    end
  end

  // pair bus checks
  always @(posedge clk) begin
    if (rst_n) begin
      int quad;
      logic [18:0] raw;
      logic [18:0] pos;
      // bank read to pair bus: three cycles
      foreach (bank_rd_age[i]) begin
        bank_rd_age[i]++;
      end
      if (bank_rd) begin
        bank_rd_age.push_back(0);
      end
      if (pb_valid && pb_index == 2'd0) begin
        if (bank_rd_age.size() == 0 || bank_rd_age[0] != 3) begin
          fail("pair bus transfer not three cycles after its bank read");
        end
        if (bank_rd_age.size() != 0) begin
          void'(bank_rd_age.pop_front());
        end
      end
      if (pb_valid) begin
        n_transfers++;
        raw = {pb_die, pb_pixel};
        pos = pb_dir ? ~raw : raw;
        quad = int'(pos[18:2]);
        if (ref_dir.exists(bus_window + int'(pb_line_start)) && pb_dir != ref_dir[bus_window + int'(pb_line_start)]) begin
          fail($sformatf("quad %0h carries direction %0d, its window's is the other", quad, pb_dir));
        end
        if (pos[1:0] != 2'(LANES * pb_index)) begin
          fail($sformatf("lane 0 position %0h does not match index %0d", pos, pb_index));
        end
        if (pb_line_start) begin
          bus_window++;
          if (pb_index != 0) begin
            fail("line start on a later transfer");
          end
          if (idle_run < 2) begin
            fail($sformatf("line start after %0d idle cycles", idle_run));
          end
        end else if (pb_index == 0 && have_last && quad != ((last_quad + 1) % (1 << 17))) begin
          fail($sformatf("quad %0h follows %0h", quad, last_quad));
        end else if (pb_index != 0 && quad != last_quad) begin
          fail("quad changes inside its transfers");
        end
        if (sector_base >= 0) begin
          int offset;
          int want;
          offset = int'(pos) - sector_base;
          want = offset < 0 ? 8 : 8 + (offset / sector_span) % 8;
          if (int'(pb_sector) != want) begin
            fail($sformatf("quad %0h sector %0d, expected %0d", quad, pb_sector, want));
          end
        end
        have_last = 1'b1;
        last_quad = quad;
        idle_run = 0;
        for (int l = 0; l < LANES; l++) begin
          longint k;
          logic [18:0] p;
          int count;
          int sums [4];
          p = pos + 19'(l);
          k = key_of(bus_window, p);
          count = 0;
          sums = '{0, 0, 0, 0};
          if (ref_bins.exists(k)) begin
            if (ref_bins[k].emitted) begin
              fail($sformatf("pixel %0h emitted twice", p));
            end
            ref_bins[k].emitted = 1'b1;
            for (int s = 0; s < ref_bins[k].n; s++) begin
              if (!ref_bins[k].dropped[s] && count < 8) begin
                count++;
                for (int c = 0; c < 4; c++) begin
                  sums[c] += ref_bins[k].sums[c][s];
                end
              end
            end
          end
          n_hits_out += int'(pb_count[4 * l +: 4]);
          if (int'(pb_count[4 * l +: 4]) != count) begin
            fail($sformatf("pixel %0h count %0d, expected %0d", p, pb_count[4 * l +: 4], count));
          end
          for (int c = 0; c < 4; c++) begin
            if (int'(pb_sum[15 * LANES * c + 15 * l +: 15]) != sums[c]) begin
              fail($sformatf("pixel %0h channel %0d sum %0d, expected %0d", p, c, pb_sum[15 * LANES * c + 15 * l +: 15], sums[c]));
            end
          end
        end
      end else begin
        idle_run++;
      end
    end
  end

  // stimulus
  task automatic idle_inputs();
    l0_valid = 1'b0;
    l1_valid = 1'b0;
    l0_offgrid = 1'b0;
    l1_offgrid = 1'b0;
  endtask

  task automatic step();
    @(posedge clk);
    #1;
    idle_inputs();
  endtask

  task automatic wait_cycles(input int n);
    for (int i = 0; i < n; i++) begin
      step();
    end
  endtask

  logic        epoch_in;
  logic [3:0]  sector_in;

  function automatic logic [47:0] pol_of(input int seed);
    logic [47:0] pol;
    for (int c = 0; c < 4; c++) begin
      pol[12 * c +: 12] = 12'((seed * 37 + c * 911 + 5) % 4096);
    end
    return pol;
  endfunction

  // a pair in the current cycle; valid flags, positions and pol seeds
  task automatic pair(input bit v0, input int p0, input bit v1, input int p1);
    l0_valid = v0;
    l0_pos = 19'(p0);
    l0_epoch = epoch_in;
    l0_sector = sector_in;
    l0_pol = pol_of(p0 + cycle * 3);
    l1_valid = v1;
    l1_pos = 19'(p1);
    l1_epoch = epoch_in;
    l1_sector = sector_in;
    l1_pol = pol_of(p1 + cycle * 7 + 1);
    step();
  endtask

  // n pixels from start, at the rate the sweep keeps (two a cycle at two lanes, one at one lane)
  task automatic line(input int start, input int n);
    for (int i = 0; i < n; i += LANES) begin
      pair(1, start + i, LANES == 2 && i + 1 < n, start + i + 1);
    end
  endtask

  task automatic reset_dut();
    rst_n = 1'b0;
    idle_inputs();
    epoch_in = 1'b0;
    sector_in = 4'h8;
    wait_cycles(3);
    ref_bins.delete();
    ref_dir.delete();
    ref_window = 0;
    bus_window = 0;
    have_last = 1'b0;
    idle_run = 100;
    bank_rd_age.delete();
    prev_valid = '{1'b0, 1'b0};
    n_presented = 0;
    n_acc = 0;
    n_ninth = 0;
    n_skid = 0;
    n_behind = 0;
    n_offgrid = 0;
    n_notready = 0;
    n_restart = 0;
    n_posq = 0;
    n_hits_out = 0;
    n_transfers = 0;
    n_stall = 0;
    sector_base = -1;
    rst_n = 1'b1;
    step();
  endtask

  // let the idle run-on drain the window
  task automatic drain();
    int limit;
    limit = 8000;
    wait_cycles(8);
    while ((dut.u_arb.pend || dut.u_arb.state != 0 || !dut.u_arb.win_to_head) && limit > 0) begin
      step();
      limit--;
    end
    if (limit == 0) begin
      fail("the window did not drain");
    end
    wait_cycles(16);
  endtask

  task automatic finish_phase(input string name);
    int pending;
    pending = 0;
    foreach (ref_bins[k]) begin
      int live;
      live = 0;
      for (int s = 0; s < ref_bins[k].n; s++) begin
        live += int'(!ref_bins[k].dropped[s]);
      end
      if (live != 0 && !ref_bins[k].emitted) begin
        pending++;
        if (pending < 4) begin
          $display("  window %0d position %0h: %0d hits not evicted", k >> 20, k & 20'hfffff, live);
        end
      end
    end
    if (pending != 0) begin
      fail($sformatf("%s: %0d pixels never evicted", name, pending));
    end
    if (n_presented != n_acc + n_behind + n_offgrid + n_notready) begin
      fail($sformatf("%s: %0d samples presented, %0d counted", name, n_presented, n_acc + n_behind + n_offgrid + n_notready));
    end
    if (n_hits_out != n_acc - n_ninth - n_skid) begin
      fail($sformatf("%s: %0d hits evicted, %0d accepted, %0d ninth, %0d skid", name, n_hits_out, n_acc, n_ninth, n_skid));
    end
    if (collisions() != 0) begin
      fail($sformatf("%s: %0d reads of a word on the edge it was written", name, collisions()));
    end
    $display("%-10s presented %0d accepted %0d ninth %0d skid %0d behind %0d offgrid %0d notready %0d restart %0d posq %0d transfers %0d stalls %0d",
             name, n_presented, n_acc, n_ninth, n_skid, n_behind, n_offgrid, n_notready, n_restart, n_posq, n_transfers, n_stall);
  endtask

  // the stand-in counts reads of a word on the edge it is written; the kit's model does not
  function automatic int collisions();
`ifdef KIT_SRAM
    return 0;
`else
    return dut.g_bank[0].u_bank.u_lo.collisions + dut.g_bank[0].u_bank.u_hi.collisions
         + dut.g_bank[1].u_bank.u_lo.collisions + dut.g_bank[1].u_bank.u_hi.collisions
         + dut.g_bank[2].u_bank.u_lo.collisions + dut.g_bank[2].u_bank.u_hi.collisions
         + dut.g_bank[3].u_bank.u_lo.collisions + dut.g_bank[3].u_bank.u_hi.collisions;
`endif
  endfunction

  task automatic expect_count(input string what, input int got, input int want);
    if (got != want) begin
      fail($sformatf("%s is %0d, expected %0d", what, got, want));
    end
  endtask

  // directed: first sample at pixel 1500, merges, same-bank pairs, repeats, ninth hits, behind, off grid
  task automatic test_basic();
    reset_dut();
    pair(1, 1500, 1, 1501);
    pair(1, 1502, 1, 1502);
    pair(1, 1504, 1, 1508);
    pair(1, 1504, 1, 1505);
    for (int i = 0; i < 5; i++) begin
      pair(1, 1520, 1, 1520);
    end
    pair(1, 1524, 1, 1528);
    pair(1, 1528, 0, 0);
    wait_cycles(1);
    pair(1, 1528, 0, 0);
    wait_cycles(2);
    pair(1, 1528, 1, 1532);
    pair(1, 1400, 0, 0);
    l1_offgrid = 1'b1;
    pair(0, 0, 1, 1540);
    for (int i = 0; i < 8; i++) begin
      pair(1, 1600 + 4 * i, 1, 1601 + 4 * i);
    end
    drain();
    finish_phase("basic");
    expect_count("restart", n_restart, 1);
    expect_count("ninth", n_ninth, 2);
    expect_count("behind", n_behind, 1);
    expect_count("offgrid", n_offgrid, 1);
    expect_count("skid", n_skid, 0);
    expect_count("notready", n_notready, 0);
  endtask

  // restart with a pending window, the second sample classified against the new one
  task automatic test_restart();
    reset_dut();
    line(4000, 400);
    // sample 1 opens the new window past the lag, so its first quad follows the flush at once
    pair(1, 20000, 1, 20003 + 4 * (int'(cfg_lag) + 2));
    wait_cycles(700);
    line(20004 + 4 * (int'(cfg_lag) + 2), 200);
    // a restart onto the word that the flush reads last
    drain();
    line(40000, 64);
    pair(1, 40063 + 1024, 0, 0);
    wait_cycles(700);
    // after a run-on the same word one lap on is inside; hit it in the cycle after the head's quad is decided
    drain();
    line(50000, 64);
    while (!(dut.u_sweep.go && dut.u_arb.sp == 17'(50063 >> 2))) begin
      step();
    end
    pair(1, 50063 + 1024, 0, 0);
    drain();
    // direction change and epoch change restart as well
    wait_cycles(2);
    sector_in = 4'h2;
    pair(1, 30000, 1, 30001);
    wait_cycles(700);
    pair(1, 30008, 0, 0);
    epoch_in = 1'b1;
    pair(1, 30010, 1, 30011);
    wait_cycles(700);
    drain();
    finish_phase("restart");
    expect_count("restart", n_restart, 7);
    expect_count("notready", n_notready, 0);
  endtask

  // samples during a flush are not ready; core_ready low drops everything and its rise restarts
  task automatic test_ready();
    reset_dut();
    line(9000, 600);
    pair(1, 60000, 1, 60001);
    line(60002, 100 * LANES);
    wait_cycles(700);
    core_ready = 1'b0;
    pair(1, 60200, 1, 60201);
    pair(1, 60202, 1, 60203);
    core_ready = 1'b1;
    wait_cycles(2);
    pair(1, 60204, 1, 60205);
    drain();
    finish_phase("ready");
    // the flush of about lag quads drops the pairs presented while it runs
    if (n_notready < 4 + STEPS * LANES * int'(cfg_lag) || n_notready > 4 + STEPS * LANES * (int'(cfg_lag) + 4)) begin
      fail($sformatf("notready is %0d", n_notready));
    end
    expect_count("restart", n_restart, 3);
  endtask

  // two samples a cycle, one hit a pixel, with same-bank pairs, sector changes and die wraps
  task automatic test_rate();
    int base;
    int cycles;
    int rate;
    reset_dut();
    rate = LANES;
    cycles = 4000;
    base = 2040 * 4;
    sector_base = base;
    sector_span = 200 * rate;
    for (int t = 0; t < cycles; t++) begin
      int p;
      p = base + 8 * (t / 4);
      if (t % 200 == 0) begin
        sector_in = 4'(8 + (t / 200) % 8);
      end
      if (rate == 1) begin
        pair(1, base + t, 0, 0);
      end else if ((t / 4) % 5 == 2) begin
        case (t % 4)
          0: pair(1, p, 1, p + 4);
          1: pair(1, p + 2, 1, p + 3);
          2: pair(1, p + 1, 1, p + 5);
          default: pair(1, p + 6, 1, p + 7);
        endcase
      end else begin
        pair(1, base + 2 * t, 1, base + 2 * t + 1);
      end
    end
    drain();
    finish_phase("rate");
    expect_count("skid", n_skid, 0);
    expect_count("notready", n_notready, 0);
    expect_count("behind", n_behind, 0);
    expect_count("sweep stalls", n_stall, 0);
    expect_count("restart", n_restart, 1);
    expect_count("transfers", n_transfers, STEPS * ((cycles * rate - 1) / 4 + int'(cfg_lag) + 1));
    sector_base = -1;
  endtask

  // a sector change at every sample overflows the position queue
  task automatic test_sectors();
    reset_dut();
    for (int i = 0; i < 200; i++) begin
      sector_in = 4'(8 + i % 2);
      pair(1, 7000 + i, 0, 0);
    end
    drain();
    finish_phase("sectors");
    if (n_posq == 0) begin
      fail("no position queue overflow");
    end
  endtask

  // random traffic near a moving head: repeats, pairs, jumps, behind, epoch flips and idle gaps
  task automatic test_random(input int seed, input int cycles, input int advance, input int spread, input bit ready_drops);
    int head;
    reset_dut();
    void'($urandom(seed));
    head = 5000;
    for (int t = 0; t < cycles; t++) begin
      int r;
      int p0;
      int p1;
      r = int'($urandom_range(0, 999));
      if (r < 3) begin
        head = head + int'($urandom_range(2000, 60000));
      end else if (r < 5) begin
        epoch_in = !epoch_in;
      end else if (r < 7) begin
        wait_cycles(int'($urandom_range(50, 700)));
      end else if (r < 10) begin
        sector_in = 4'($urandom);
      end else if (r < 14 && ready_drops) begin
        core_ready = 1'b0;
      end else if (r < 40) begin
        core_ready = 1'b1;
      end
      if ($urandom_range(0, 99) < advance) begin
        head = head + int'($urandom_range(0, LANES));
      end
      p0 = head - int'($urandom_range(0, spread));
      p1 = $urandom_range(0, 3) == 0 ? p0 : head - int'($urandom_range(0, spread));
      if ($urandom_range(0, 99) == 0) begin
        p1 = head - 3000;
      end
      l0_offgrid = $urandom_range(0, 49) == 0;
      pair($urandom_range(0, 9) != 0, p0 & 32'h7ffff, $urandom_range(0, 9) != 0, p1 & 32'h7ffff);
    end
    core_ready = 1'b1;
    drain();
    finish_phase($sformatf("random%0d", seed));
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    rst_n = 1'b0;
    core_ready = 1'b1;
    cfg_lag = 8'd16;
    idle_inputs();
    test_basic();
    test_restart();
    test_ready();
    test_rate();
    test_sectors();
    cfg_lag = 8'd4;
    test_random(1, 6000, 60, 40, 1);
    cfg_lag = 8'd16;
    test_random(2, 6000, 60, 40, 1);
    cfg_lag = 8'd192;
    test_random(3, 4000, 60, 40, 1);
    cfg_lag = 8'd8;
    test_random(4, 8000, 15, 12, 0);
    cfg_lag = 8'd4;
    test_random(5, 8000, 30, 24, 0);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
