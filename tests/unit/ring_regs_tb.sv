`timescale 1ns/1ps

module ring_regs_tb;

  localparam int COUNTERS = 13;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n_pin = 1'b0;
  logic ring_rst_n_pin = 1'b0;
  logic rst_n;
  logic ring_rst_n;
  int   errors = 0;

  always #4.235 clk = ~clk;
  always #20 ring_clk = ~ring_clk;

  reset_sync u_core_reset (
    .clk(clk),
    .rst_n_in(rst_n_pin),
    .scan_mode(1'b0),
    .rst_n_out(rst_n)
  );

  reset_sync u_ring_reset (
    .clk(ring_clk),
    .rst_n_in(ring_rst_n_pin),
    .scan_mode(1'b0),
    .rst_n_out(ring_rst_n)
  );

  // ring of five nodes, top first
  logic [7:0]  ring [6];
  logic        reg_wr [5];
  logic [7:0]  reg_addr [5];
  logic [15:0] reg_wdata [5];
  logic [15:0] reg_rdata [5];

  logic [7:0] host_byte = 8'h00;
  assign ring[0] = host_byte;

  for (genvar node = 0; node < 5; node++) begin : g_node
    ring_node u_node (
      .ring_clk(ring_clk),
      .ring_rst_n(ring_rst_n),
      .ring_in(ring[node]),
      .ring_out(ring[node + 1]),
      .reg_wr(reg_wr[node]),
      .reg_addr(reg_addr[node]),
      .reg_wdata(reg_wdata[node]),
      .reg_rdata(reg_rdata[node])
    );
  end

  // top register file
  logic [19:0] cfg_ofs;
  logic [20:0] cfg_origin;
  logic [15:0] cfg_scale;
  logic [7:0]  cfg_lag;
  logic        cfg_epoch;
  logic        core_ready;
  logic [3:0]  chan_ready;
  logic [1:0]  acc_inc = '0;
  logic [1:0]  ninth_inc = '0;
  logic [1:0]  skid_inc = '0;
  logic [1:0]  behind_inc = '0;
  logic [1:0]  offgrid_inc = '0;
  logic [1:0]  notready_inc = '0;
  logic        restart_inc = 1'b0;
  logic [1:0]  posq_inc = '0;
  logic [7:0]  flagdrop_inc = '0;
  logic        events_inc = 1'b0;
  logic [9:0]  flush_add = '0;
  logic        flush_valid = 1'b0;

  top_regs u_top_regs (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .reg_wr(reg_wr[0]),
    .reg_addr(reg_addr[0]),
    .reg_wdata(reg_wdata[0]),
    .reg_rdata(reg_rdata[0]),
    .clk(clk),
    .rst_n(rst_n),
    .cfg_ofs(cfg_ofs),
    .cfg_origin(cfg_origin),
    .cfg_scale(cfg_scale),
    .cfg_lag(cfg_lag),
    .cfg_epoch(cfg_epoch),
    .core_ready(core_ready),
    .chan_ready(chan_ready),
    .acc_inc(acc_inc),
    .ninth_inc(ninth_inc),
    .skid_inc(skid_inc),
    .behind_inc(behind_inc),
    .offgrid_inc(offgrid_inc),
    .notready_inc(notready_inc),
    .restart_inc(restart_inc),
    .posq_inc(posq_inc),
    .flagdrop_inc(flagdrop_inc),
    .events_inc(events_inc),
    .flush_add(flush_add),
    .flush_valid(flush_valid)
  );

  // partition register files with a stand-in for the histogram port
  logic [2:0]  cfg_hist_shift [4];
  logic [15:0] cfg_min_count [4];
  logic [15:0] cfg_margin [4];
  logic        cfg_load [4];
  logic        reload_done [4];
  logic        hist_req [4];
  logic [8:0]  hist_addr [4];
  logic        hist_ack [4];
  logic [15:0] hist_word [4];
  logic        transfers_inc [4];
  logic [1:0]  flags_inc [4];
  logic        hdrop_inc [4];

  for (genvar chan = 0; chan < 4; chan++) begin : g_chan
    logic [2:0] wait_count;

    chan_regs u_chan_regs (
      .ring_clk(ring_clk),
      .ring_rst_n(ring_rst_n),
      .reg_wr(reg_wr[chan + 1]),
      .reg_addr(reg_addr[chan + 1]),
      .reg_wdata(reg_wdata[chan + 1]),
      .reg_rdata(reg_rdata[chan + 1]),
      .clk(clk),
      .rst_n(rst_n),
      .cfg_hist_shift(cfg_hist_shift[chan]),
      .cfg_min_count(cfg_min_count[chan]),
      .cfg_margin(cfg_margin[chan]),
      .cfg_load(cfg_load[chan]),
      .reload_done(reload_done[chan]),
      .hist_req(hist_req[chan]),
      .hist_addr(hist_addr[chan]),
      .hist_ack(hist_ack[chan]),
      .hist_word(hist_word[chan]),
      .transfers_inc(transfers_inc[chan]),
      .flags_inc(flags_inc[chan]),
      .hdrop_inc(hdrop_inc[chan])
    );

    assign chan_ready[chan] = reload_done[chan];

    // the histogram answers a few cycles after the request
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        wait_count <= '0;
        hist_ack[chan] <= 1'b0;
        hist_word[chan] <= '0;
      end else begin
        hist_ack[chan] <= 1'b0;
        if (hist_req[chan] && !hist_ack[chan]) begin
          wait_count <= wait_count + 3'd1;
          if (wait_count == 3'd4) begin
            wait_count <= '0;
            hist_ack[chan] <= 1'b1;
            hist_word[chan] <= hist_value(chan, hist_addr[chan]);
          end
        end
      end
    end
  end

  int hist_acks [4] = '{0, 0, 0, 0};
  always @(posedge clk) begin
    for (int chan = 0; chan < 4; chan++) begin
      if (hist_ack[chan]) begin
        hist_acks[chan]++;
      end
    end
  end

  function automatic logic [15:0] hist_value(input int chan, input logic [8:0] address);
    return 16'h8000 | 16'(chan << 12) | 16'(address);
  endfunction

  // load monitors: core copies move only at a load
  int top_loads = 0;
  int chan_loads [4] = '{0, 0, 0, 0};
  logic [19:0] last_ofs;
  logic [20:0] last_origin;
  logic [15:0] last_scale;
  logic [7:0]  last_lag;
  logic        last_epoch;
  logic [2:0]  last_shift [4];
  logic [15:0] last_min_count [4];
  logic [15:0] last_margin [4];
  realtime     load_time = 0;

  always @(posedge clk) begin
    #0.1;
    if (rst_n) begin
      if (cfg_epoch != last_epoch) begin
        top_loads++;
        load_time = $realtime;
      end else if (cfg_ofs != last_ofs || cfg_origin != last_origin || cfg_scale != last_scale || cfg_lag != last_lag) begin
        errors++;
        $display("BENCH FAIL top copies changed without a load at %0t", $realtime);
      end
      for (int chan = 0; chan < 4; chan++) begin
        if (cfg_load[chan]) begin
          chan_loads[chan]++;
        end
        if (!cfg_load[chan] && (cfg_hist_shift[chan] != last_shift[chan] || cfg_min_count[chan] != last_min_count[chan]
            || cfg_margin[chan] != last_margin[chan])) begin
          errors++;
          $display("BENCH FAIL partition %0d copies changed without a load at %0t", chan, $realtime);
        end
      end
    end
    last_epoch = cfg_epoch;
    last_ofs = cfg_ofs;
    last_origin = cfg_origin;
    last_scale = cfg_scale;
    last_lag = cfg_lag;
    for (int chan = 0; chan < 4; chan++) begin
      last_shift[chan] = cfg_hist_shift[chan];
      last_min_count[chan] = cfg_min_count[chan];
      last_margin[chan] = cfg_margin[chan];
    end
  end

  // counter stimulus and reference counts
  logic        drive_counts = 1'b0;
  int          heavy = 0;
  longint      model_accepted = 0;
  longint      model_counts [COUNTERS];
  longint      model_transfers [4];
  longint      model_flags [4];
  longint      model_hdrops [4];

  function automatic logic [1:0] lanes(input int percent);
    return {$urandom_range(99) < percent, $urandom_range(99) < percent};
  endfunction

  function automatic int ones(input logic [7:0] value);
    return $countones(value);
  endfunction

  task automatic clear_model();
    model_accepted = 0;
    for (int i = 0; i < COUNTERS; i++) begin
      model_counts[i] = 0;
    end
    for (int chan = 0; chan < 4; chan++) begin
      model_transfers[chan] = 0;
      model_flags[chan] = 0;
      model_hdrops[chan] = 0;
    end
  endtask

  always @(negedge clk) begin
    acc_inc = '0;
    ninth_inc = '0;
    skid_inc = '0;
    behind_inc = '0;
    offgrid_inc = '0;
    notready_inc = '0;
    restart_inc = 1'b0;
    posq_inc = '0;
    flagdrop_inc = '0;
    events_inc = 1'b0;
    flush_add = '0;
    flush_valid = 1'b0;
    for (int chan = 0; chan < 4; chan++) begin
      transfers_inc[chan] = 1'b0;
      flags_inc[chan] = '0;
      hdrop_inc[chan] = 1'b0;
    end
    if (drive_counts && rst_n) begin
      acc_inc = lanes(70);
      ninth_inc = lanes(heavy ? 99 : 10);
      skid_inc = lanes(5);
      behind_inc = lanes(heavy ? 90 : 20);
      offgrid_inc = lanes(30);
      notready_inc = lanes(2);
      restart_inc = $urandom_range(99) < 3;
      posq_inc = lanes(8);
      flagdrop_inc = {lanes(1), lanes(4), lanes(heavy ? 100 : 40), lanes(12)};
      events_inc = $urandom_range(99) < 60;
      flush_valid = $urandom_range(99) < (heavy ? 50 : 1);
      flush_add = 10'($urandom_range(1023));
      for (int chan = 0; chan < 4; chan++) begin
        transfers_inc[chan] = $urandom_range(99) < 50;
        flags_inc[chan] = lanes(heavy && chan == 2 ? 100 : 10 * chan);
        hdrop_inc[chan] = $urandom_range(99) < 6;
      end
      model_accepted += ones(8'(acc_inc));
      model_counts[0] += ones(8'(ninth_inc));
      model_counts[1] += ones(8'(skid_inc));
      model_counts[2] += ones(8'(behind_inc));
      model_counts[3] += ones(8'(offgrid_inc));
      model_counts[4] += ones(8'(notready_inc));
      model_counts[5] += restart_inc;
      model_counts[6] += ones(8'(posq_inc));
      for (int chan = 0; chan < 4; chan++) begin
        model_counts[7 + chan] += ones(8'(flagdrop_inc[2 * chan +: 2]));
        model_transfers[chan] += transfers_inc[chan];
        model_flags[chan] += ones(8'(flags_inc[chan]));
        model_hdrops[chan] += hdrop_inc[chan];
      end
      model_counts[11] += flush_valid ? flush_add : 0;
      model_counts[12] += events_inc;
    end
  end

  function automatic logic [15:0] saturated(input longint value);
    return value > 65535 ? 16'hFFFF : 16'(value);
  endfunction

  // host side of the ring
  int ring_cycles = 0;
  always @(posedge ring_clk) ring_cycles++;

  task automatic frame(input int hop, input bit write, input bit done, input logic [7:0] address, input logic [15:0] data,
                       output logic [7:0] header_out, output logic [15:0] data_out, output int latency);
    logic [7:0] sent [4];
    logic [7:0] seen [4];
    int start;
    int got;
    sent[0] = {1'b1, write, done, 3'(hop), 2'b00};
    sent[1] = address;
    sent[2] = data[15:8];
    sent[3] = data[7:0];
    got = 0;
    latency = -1;
    @(negedge ring_clk);
    start = ring_cycles;
    fork
      begin
        for (int i = 0; i < 4; i++) begin
          host_byte = sent[i];
          @(negedge ring_clk);
        end
        host_byte = 8'h00;
      end
      begin
        for (int wait_cycles = 0; wait_cycles < 20 && got < 4; wait_cycles++) begin
          @(negedge ring_clk);
          if (got > 0 || ring[5][7]) begin
            if (got == 0) begin
              latency = ring_cycles - start;
            end
            seen[got] = ring[5];
            got++;
          end
        end
      end
    join
    if (got != 4) begin
      errors++;
      $display("BENCH FAIL frame to hop %0d address %h never came back", hop, address);
    end
    header_out = seen[0];
    data_out = {seen[2], seen[3]};
    if (seen[1] !== address) begin
      errors++;
      $display("BENCH FAIL address byte changed from %h to %h", address, seen[1]);
    end
    @(negedge ring_clk);
  endtask

  // write frames back to back with one idle byte between them
  task automatic burst(input int count, input int hops [8], input logic [7:0] addresses [8], input logic [15:0] values [8]);
    @(negedge ring_clk);
    for (int i = 0; i < count; i++) begin
      host_byte = {3'b110, 3'(hops[i]), 2'b00};
      @(negedge ring_clk);
      host_byte = addresses[i];
      @(negedge ring_clk);
      host_byte = values[i][15:8];
      @(negedge ring_clk);
      host_byte = values[i][7:0];
      @(negedge ring_clk);
      host_byte = 8'h00;
      @(negedge ring_clk);
    end
    repeat (8) @(negedge ring_clk);
  endtask

  task automatic write_reg(input int hop, input logic [7:0] address, input logic [15:0] data);
    logic [7:0] header_out;
    logic [15:0] data_out;
    int latency;
    frame(hop, 1'b1, 1'b0, address, data, header_out, data_out, latency);
    if (header_out !== {3'b111, 3'd0, 2'b00} && hop < 5) begin
      errors++;
      $display("BENCH FAIL write to hop %0d came back with header %h", hop, header_out);
    end
    if (data_out !== data) begin
      errors++;
      $display("BENCH FAIL write data changed on its way from %h to %h", data, data_out);
    end
  endtask

  task automatic read_reg(input int hop, input logic [7:0] address, output logic [15:0] data);
    logic [7:0] header_out;
    int latency;
    frame(hop, 1'b0, 1'b0, address, 16'h5AA5, header_out, data, latency);
    if (header_out !== {3'b101, 3'd0, 2'b00}) begin
      errors++;
      $display("BENCH FAIL read of hop %0d came back with header %h", hop, header_out);
    end
    if (latency != 5) begin
      errors++;
      $display("BENCH FAIL ring latency %0d cycles", latency);
    end
  endtask

  task automatic expect_reg(input int hop, input logic [7:0] address, input logic [15:0] expected, input string what);
    logic [15:0] data;
    read_reg(hop, address, data);
    if (data !== expected) begin
      errors++;
      $display("BENCH FAIL %s: hop %0d register %h reads %h, expected %h", what, hop, address, data, expected);
    end
  endtask

  task automatic wait_status(input int hop, input logic [15:0] mask, input logic [15:0] value, input string what);
    logic [15:0] data;
    for (int tries = 0; tries < 50; tries++) begin
      read_reg(hop, 8'h01, data);
      if ((data & mask) == value) begin
        return;
      end
    end
    errors++;
    $display("BENCH FAIL %s: hop %0d status %h", what, hop, data);
  endtask

  // expected core copies
  logic [19:0] want_ofs;
  logic [20:0] want_origin;
  logic [15:0] want_scale;
  logic [7:0]  want_lag;
  logic [2:0]  want_shift [4];
  logic [15:0] want_min_count [4];
  logic [15:0] want_margin [4];

  task automatic set_reset_values();
    want_ofs = 20'h0;
    want_origin = 21'h0;
    want_scale = 16'h4000;
    want_lag = 8'd16;
    for (int chan = 0; chan < 4; chan++) begin
      want_shift[chan] = 3'd4;
      want_min_count[chan] = 16'd16;
      want_margin[chan] = 16'h0040;
    end
  endtask

  task automatic check_copies(input string what);
    if (cfg_ofs !== want_ofs || cfg_origin !== want_origin || cfg_scale !== want_scale || cfg_lag !== want_lag) begin
      errors++;
      $display("BENCH FAIL %s: top copies %h %h %h %h, expected %h %h %h %h", what, cfg_ofs, cfg_origin, cfg_scale, cfg_lag,
               want_ofs, want_origin, want_scale, want_lag);
    end
    for (int chan = 0; chan < 4; chan++) begin
      if (cfg_hist_shift[chan] !== want_shift[chan] || cfg_min_count[chan] !== want_min_count[chan] || cfg_margin[chan] !== want_margin[chan]) begin
        errors++;
        $display("BENCH FAIL %s: partition %0d copies %h %h %h, expected %h %h %h", what, chan, cfg_hist_shift[chan], cfg_min_count[chan],
                 cfg_margin[chan], want_shift[chan], want_min_count[chan], want_margin[chan]);
      end
    end
  endtask

  task automatic write_config(input int round);
    want_ofs = 20'($urandom);
    want_origin = 21'($urandom);
    want_scale = 16'($urandom);
    want_lag = 8'($urandom_range(192, 4));
    write_reg(0, 8'h02, want_ofs[15:0]);
    write_reg(0, 8'h03, {12'hFFF, want_ofs[19:16]});
    write_reg(0, 8'h04, want_origin[15:0]);
    write_reg(0, 8'h05, {11'h7FF, want_origin[20:16]});
    write_reg(0, 8'h06, want_scale);
    write_reg(0, 8'h07, {8'hFF, want_lag});
    for (int chan = 0; chan < 4; chan++) begin
      want_shift[chan] = 3'(chan + round);
      want_min_count[chan] = 16'($urandom);
      want_margin[chan] = 16'($urandom);
      write_reg(chan + 1, 8'h02, {13'h1FFF, want_shift[chan]});
      write_reg(chan + 1, 8'h03, want_min_count[chan]);
      write_reg(chan + 1, 8'h04, want_margin[chan]);
    end
  endtask

  task automatic check_shadow(input string what);
    expect_reg(0, 8'h02, want_ofs[15:0], what);
    expect_reg(0, 8'h03, 16'(want_ofs[19:16]), what);
    expect_reg(0, 8'h04, want_origin[15:0], what);
    expect_reg(0, 8'h05, 16'(want_origin[20:16]), what);
    expect_reg(0, 8'h06, want_scale, what);
    expect_reg(0, 8'h07, 16'(want_lag), what);
    for (int chan = 0; chan < 4; chan++) begin
      expect_reg(chan + 1, 8'h02, 16'(want_shift[chan]), what);
      expect_reg(chan + 1, 8'h03, want_min_count[chan], what);
      expect_reg(chan + 1, 8'h04, want_margin[chan], what);
    end
  endtask

  task automatic commit_all();
    for (int hop = 0; hop < 5; hop++) begin
      write_reg(hop, 8'h08, 16'h0000);
    end
    for (int hop = 0; hop < 5; hop++) begin
      wait_status(hop, 16'h0001, 16'h0000, "commit");
    end
  endtask

  task automatic check_snapshots(input string what);
    logic [15:0] low;
    logic [15:0] high;
    read_reg(0, 8'h10, low);
    read_reg(0, 8'h11, high);
    if ({high, low} !== 32'(model_accepted)) begin
      errors++;
      $display("BENCH FAIL %s: ACCEPTED %h, expected %h", what, {high, low}, 32'(model_accepted));
    end
    for (int i = 0; i < COUNTERS; i++) begin
      expect_reg(0, 8'(8'h12 + i), saturated(model_counts[i]), what);
    end
    for (int chan = 0; chan < 4; chan++) begin
      read_reg(chan + 1, 8'h10, low);
      read_reg(chan + 1, 8'h11, high);
      if ({high, low} !== 32'(model_transfers[chan])) begin
        errors++;
        $display("BENCH FAIL %s: partition %0d TRANSFERS %h, expected %h", what, chan, {high, low}, 32'(model_transfers[chan]));
      end
      expect_reg(chan + 1, 8'h12, saturated(model_flags[chan]), what);
      expect_reg(chan + 1, 8'h13, saturated(model_hdrops[chan]), what);
    end
  endtask

  task automatic snap_all(input int round);
    for (int chan = 0; chan < 4; chan++) begin
      write_reg(chan + 1, 8'h0A, {7'd0, 9'(round * 77 + chan * 100)});
    end
    for (int hop = 0; hop < 5; hop++) begin
      write_reg(hop, 8'h09, 16'h0000);
    end
    for (int hop = 0; hop < 5; hop++) begin
      wait_status(hop, 16'h0002, 16'h0000, "snapshot");
    end
    for (int chan = 0; chan < 4; chan++) begin
      expect_reg(chan + 1, 8'h14, hist_value(chan, 9'(round * 77 + chan * 100)), "histogram word");
      expect_reg(chan + 1, 8'h0A, {7'd0, 9'(round * 77 + chan * 100)}, "HIST_ADDR");
    end
  endtask

  task automatic run_counts(input int cycles, input int load);
    heavy = load;
    drive_counts = 1'b1;
    repeat (cycles) @(posedge clk);
    @(negedge clk);
    drive_counts = 1'b0;
    repeat (2) @(posedge clk);
  endtask

  realtime commit_time;
  realtime release_time;
  int      loads_before [4];
  int      top_before;

  initial begin
    logic [7:0]  header_out;
    logic [15:0] data_out;
    int          latency;

    clear_model();
    set_reset_values();
    repeat (3) @(posedge ring_clk);
    rst_n_pin = 1'b1;
    ring_rst_n_pin = 1'b1;
    @(posedge ring_rst_n);

    // identification and readiness after reset
    for (int hop = 0; hop < 5; hop++) begin
      expect_reg(hop, 8'h00, hop == 0 ? 16'hDDC0 : 16'hDDC1, "ID");
    end
    wait_status(0, 16'h0007, 16'h0004, "core ready after reset");
    for (int hop = 1; hop < 5; hop++) begin
      wait_status(hop, 16'h0007, 16'h0004, "partition ready after reset");
    end
    check_copies("reset values after the first reload");
    if (top_loads != 1 || chan_loads[0] != 1 || chan_loads[3] != 1) begin
      errors++;
      $display("BENCH FAIL %0d top loads and %0d partition loads after reset, expected one each", top_loads, chan_loads[0]);
    end
    for (int hop = 0; hop < 5; hop++) begin
      expect_reg(hop, 8'h10, 16'h0000, "snapshot before any SNAP");
    end
    $display("reset: IDs read, reload done, reset values in every core copy");

    // hop decrement, unmatched hops, frames already served
    frame(5, 1'b0, 1'b0, 8'h00, 16'hBEEF, header_out, data_out, latency);
    if (header_out !== 8'b1000_0000 || data_out !== 16'hBEEF || latency != 5) begin
      errors++;
      $display("BENCH FAIL hop 5 came back as %h %h after %0d cycles", header_out, data_out, latency);
    end
    frame(7, 1'b1, 1'b0, 8'h06, 16'h1234, header_out, data_out, latency);
    if (header_out !== 8'b1100_1000 || data_out !== 16'h1234) begin
      errors++;
      $display("BENCH FAIL write to hop 7 came back as %h %h", header_out, data_out);
    end
    frame(0, 1'b1, 1'b1, 8'h06, 16'h7777, header_out, data_out, latency);
    if (header_out !== 8'b1110_0000 || data_out !== 16'h7777) begin
      errors++;
      $display("BENCH FAIL served frame came back as %h %h", header_out, data_out);
    end
    frame(2, 1'b0, 1'b1, 8'h00, 16'h0F0F, header_out, data_out, latency);
    if (header_out !== 8'b1010_1000 || data_out !== 16'h0F0F) begin
      errors++;
      $display("BENCH FAIL served read came back as %h %h", header_out, data_out);
    end
    expect_reg(0, 8'h06, 16'h4000, "unmatched and served writes");
    expect_reg(2, 8'h00, 16'hDDC1, "hop 2");
    expect_reg(0, 8'h20, 16'h0000, "unused address");
    $display("ring: hop decrement, unmatched hops with done 0, served frames unchanged, 5 cycles through five nodes");

    // shadow writes do not reach the core before COMMIT
    write_config(1);
    check_shadow("shadow readback");
    repeat (20) @(posedge clk);
    begin
      logic [19:0] ofs;
      ofs = want_ofs;
      set_reset_values();
      check_copies("copies before commit");
      want_ofs = ofs;
    end
    write_config(1);
    top_before = top_loads;
    commit_time = 0;
    fork
      begin
        @(posedge ring_clk iff (reg_wr[0] && reg_addr[0] == 8'h08));
        commit_time = $realtime;
      end
      commit_all();
    join
    check_copies("copies after commit");
    if (top_loads != top_before + 1) begin
      errors++;
      $display("BENCH FAIL %0d loads for one commit", top_loads - top_before);
    end
    $display("commit: COMMIT write to top load %0.2f ns (%0.2f core cycles)", load_time - commit_time, (load_time - commit_time) / 8.47);

    // a second COMMIT while the first is in flight is held, then taken with the newer shadow
    top_before = top_loads;
    write_reg(0, 8'h06, 16'h1111);
    write_reg(0, 8'h08, 16'h0000);
    write_reg(0, 8'h06, 16'h2222);
    write_reg(0, 8'h08, 16'h0000);
    wait_status(0, 16'h0001, 16'h0000, "pending commit");
    want_scale = 16'h2222;
    check_copies("copies after a pending commit");
    if (top_loads != top_before + 2) begin
      errors++;
      $display("BENCH FAIL %0d loads for two commits", top_loads - top_before);
    end

    // back-to-back COMMITs and SNAPs: the second of each is held pending
    begin
      int hops [8];
      logic [7:0] addresses [8];
      logic [15:0] values [8];
      int acks;
      top_before = top_loads;
      loads_before[0] = chan_loads[0];
      hops = '{0, 1, 0, 0, 1, 1, 0, 0};
      addresses = '{8'h06, 8'h03, 8'h08, 8'h08, 8'h08, 8'h08, 8'h00, 8'h00};
      values = '{16'h3333, 16'h4444, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000};
      burst(6, hops, addresses, values);
      wait_status(0, 16'h0001, 16'h0000, "pending commit");
      wait_status(1, 16'h0001, 16'h0000, "pending commit");
      want_scale = 16'h3333;
      want_min_count[0] = 16'h4444;
      check_copies("copies after back-to-back commits");
      if (top_loads != top_before + 2 || chan_loads[0] != loads_before[0] + 2) begin
        errors++;
        $display("BENCH FAIL %0d and %0d loads for two back-to-back commits", top_loads - top_before, chan_loads[0] - loads_before[0]);
      end
      acks = hist_acks[0];
      hops = '{1, 1, 0, 0, 0, 0, 0, 0};
      addresses = '{8'h09, 8'h09, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
      burst(2, hops, addresses, values);
      wait_status(1, 16'h0002, 16'h0000, "pending snapshot");
      if (hist_acks[0] != acks + 2) begin
        errors++;
        $display("BENCH FAIL %0d histogram reads for two back-to-back snapshots", hist_acks[0] - acks);
      end

      // a core reset while a commit is in flight
      hops = '{0, 0, 2, 2, 0, 0, 0, 0};
      addresses = '{8'h07, 8'h08, 8'h04, 8'h08, 8'h00, 8'h00, 8'h00, 8'h00};
      values = '{16'h0055, 16'h0000, 16'h5555, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000};
      fork
        burst(4, hops, addresses, values);
        begin
          @(posedge ring_clk iff (reg_wr[0] && reg_addr[0] == 8'h08));
          #30;
          rst_n_pin = 1'b0;
          #20;
          rst_n_pin = 1'b1;
        end
      join
      wait_status(0, 16'h0007, 16'h0004, "core ready after a reset during commit");
      wait_status(3, 16'h0007, 16'h0004, "partition ready after a reset during commit");
      want_lag = 8'h55;
      want_margin[1] = 16'h5555;
      check_copies("copies after a reset during commit");

      // a second core reset while the reload of the first is in flight
      for (int delay = 20; delay < 400; delay += 13) begin
        @(negedge clk);
        rst_n_pin = 1'b0;
        #20;
        rst_n_pin = 1'b1;
        @(posedge rst_n);
        #(delay);
        rst_n_pin = 1'b0;
        #2;
        rst_n_pin = 1'b1;
        fork
          @(posedge core_ready);
          begin
            #3000;
            errors++;
            $display("BENCH FAIL no reload after a reset %0d ns into the previous reload", delay);
          end
        join_any
        disable fork;
        check_copies("copies after two core resets");
      end
    end
    clear_model();

    // snapshot of every counter
    run_counts(3000, 0);
    snap_all(1);
    check_snapshots("snapshot");
    $display("snapshot: counters after 3000 cycles read back on all five hops");
    run_counts(36000, 1);
    snap_all(2);
    check_snapshots("saturating snapshot");
    if (model_counts[0] < 65535 || model_counts[11] < 65535 || model_flags[2] < 65535) begin
      errors++;
      $display("BENCH FAIL the heavy run did not saturate");
    end
    $display("snapshot: NINTH, BEHIND, FLAGDROP1, EVTFLUSH and partition 2 FLAGS saturated");

    // core reset alone: copies return to reset values, then the reload restores the committed set
    for (int chan = 0; chan < 4; chan++) begin
      loads_before[chan] = chan_loads[chan];
    end
    @(negedge clk);
    rst_n_pin = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    begin
      logic [19:0] ofs;
      logic [20:0] origin;
      logic [15:0] scale;
      logic [7:0]  lag;
      logic [2:0]  shift [4];
      logic [15:0] min_count [4];
      logic [15:0] margin [4];
      ofs = want_ofs;
      origin = want_origin;
      scale = want_scale;
      lag = want_lag;
      shift = want_shift;
      min_count = want_min_count;
      margin = want_margin;
      set_reset_values();
      check_copies("copies in core reset");
      if (core_ready) begin
        errors++;
        $display("BENCH FAIL core ready during core reset");
      end
      rst_n_pin = 1'b1;
      @(posedge rst_n);
      release_time = $realtime;
      @(posedge core_ready);
      $display("core reset: release to reload %0.2f ns, to core_ready %0.2f ns", load_time - release_time, $realtime - release_time);
      want_ofs = ofs;
      want_origin = origin;
      want_scale = scale;
      want_lag = lag;
      want_shift = shift;
      want_min_count = min_count;
      want_margin = margin;
    end
    check_copies("copies after reload");
    for (int chan = 0; chan < 4; chan++) begin
      if (chan_loads[chan] != loads_before[chan] + 1) begin
        errors++;
        $display("BENCH FAIL partition %0d had %0d loads after core reset", chan, chan_loads[chan] - loads_before[chan]);
      end
    end
    wait_status(0, 16'h0007, 16'h0004, "core ready after core reset");
    clear_model();
    expect_reg(0, 8'h12, 16'hFFFF, "snapshot held through core reset");
    expect_reg(3, 8'h12, 16'hFFFF, "snapshot held through core reset");
    run_counts(500, 0);
    snap_all(3);
    check_snapshots("snapshot after core reset");

    // ring reset alone: ring side back to reset values, core copies kept
    top_before = top_loads;
    for (int chan = 0; chan < 4; chan++) begin
      loads_before[chan] = chan_loads[chan];
    end
    @(negedge ring_clk);
    ring_rst_n_pin = 1'b0;
    repeat (3) @(posedge ring_clk);
    ring_rst_n_pin = 1'b1;
    repeat (10) @(posedge ring_clk);
    check_copies("copies after ring reset");
    if (top_loads != top_before || chan_loads[1] != loads_before[1]) begin
      errors++;
      $display("BENCH FAIL a ring reset loaded the core copies");
    end
    if (!core_ready) begin
      errors++;
      $display("BENCH FAIL ring reset took core ready away");
    end
    begin
      logic [19:0] ofs;
      logic [20:0] origin;
      logic [15:0] scale;
      logic [7:0]  lag;
      logic [2:0]  shift [4];
      logic [15:0] min_count [4];
      logic [15:0] margin [4];
      ofs = want_ofs;
      origin = want_origin;
      scale = want_scale;
      lag = want_lag;
      shift = want_shift;
      min_count = want_min_count;
      margin = want_margin;
      set_reset_values();
      check_shadow("shadow after ring reset");
      wait_status(0, 16'h0007, 16'h0004, "status after ring reset");
      expect_reg(1, 8'h12, 16'h0000, "snapshot after ring reset");
      expect_reg(1, 8'h0A, 16'h0000, "HIST_ADDR after ring reset");
      want_ofs = ofs;
      want_origin = origin;
      want_scale = scale;
      want_lag = lag;
      want_shift = shift;
      want_min_count = min_count;
      want_margin = margin;
    end
    check_copies("copies after ring traffic");
    $display("ring reset: shadow at reset values, core copies kept, no load");

    // a core reset after the ring reset reloads the cleared committed set
    @(negedge clk);
    rst_n_pin = 1'b0;
    repeat (2) @(posedge clk);
    rst_n_pin = 1'b1;
    @(posedge core_ready);
    set_reset_values();
    check_copies("reload after both resets");

    // both resets together and a new configuration
    @(negedge ring_clk);
    rst_n_pin = 1'b0;
    ring_rst_n_pin = 1'b0;
    repeat (2) @(posedge ring_clk);
    rst_n_pin = 1'b1;
    ring_rst_n_pin = 1'b1;
    @(posedge ring_rst_n);
    wait_status(0, 16'h0007, 16'h0004, "core ready after both resets");
    write_config(2);
    commit_all();
    check_copies("commit after both resets");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #6ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
