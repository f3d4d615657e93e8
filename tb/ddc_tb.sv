`timescale 1ns / 1ps

module ddc_tb;

  localparam int STIM_DEPTH = 1 << 16;
  localparam int CONFIG_DEPTH = 1024;
  localparam int EXPECT_DEPTH = 1 << 14;
  localparam int COUNTS_DEPTH = 1024;

  localparam int GAP_MIN = 512;
  localparam int NOTREADY_CYCLES = 32;
  localparam int RESET_CYCLES = 128;
  localparam int QUIET_CYCLES = 300;
  localparam int REPORT_LIMIT = 20;

  // top registers
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_LAG = 8'h07;
  localparam logic [7:0] ADDR_COMMIT = 8'h08;
  localparam logic [7:0] ADDR_SNAP = 8'h09;
  localparam logic [7:0] ADDR_ACCEPTED_LO = 8'h10;
  localparam logic [7:0] ADDR_ACCEPTED_HI = 8'h11;
  localparam logic [7:0] ADDR_BEHIND = 8'h14;
  localparam logic [7:0] ADDR_OFFGRID = 8'h15;
  localparam logic [7:0] ADDR_NOTREADY = 8'h16;
  localparam logic [7:0] ADDR_RESTART = 8'h17;
  localparam logic [7:0] ADDR_FLAGDROP0 = 8'h19;
  localparam logic [7:0] ADDR_EVTFLUSH = 8'h1D;
  localparam logic [7:0] ADDR_EVENTS = 8'h1E;

  // partition registers
  localparam logic [7:0] ADDR_HIST_ADDR = 8'h0A;
  localparam logic [7:0] ADDR_TRANSFERS_LO = 8'h10;
  localparam logic [7:0] ADDR_TRANSFERS_HI = 8'h11;
  localparam logic [7:0] ADDR_FLAGS = 8'h12;
  localparam logic [7:0] ADDR_HIST_WORD = 8'h14;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic up_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic up_rst_n = 1'b0;

  logic smp_valid;
  logic [47:0] smp_pol0;
  logic [47:0] smp_pol1;
  logic [19:0] smp_radius0;
  logic [19:0] smp_radius1;
  logic [19:0] smp_angle0;
  logic [19:0] smp_angle1;

  logic evt_valid;
  logic [31:0] evt_data;
  logic evt_ready = 1'b1;

  logic [7:0] ring_in;
  logic [7:0] ring_out;

  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = 8'h00;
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
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  ddc_ring_host ring (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_in    (ring_in),
    .ring_out   (ring_out)
  );

  // clocks with odd phases
  real period_ns = 8.47;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.47;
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
  string test_name;
  string case_dir;

  logic [179:0] stim_mem[0:STIM_DEPTH];
  logic [31:0] config_mem[0:CONFIG_DEPTH];
  logic [28:0] expect_mem[0:EXPECT_DEPTH];
  logic [31:0] counts_mem[0:COUNTS_DEPTH];
  int stim_count = 0;
  int config_count = 0;
  int expect_count = 0;
  int counts_count = 0;

  bit [5:0] expected[bit [21:0]];
  int expected_per_channel[4] = '{default: 0};
  bit may_drop[bit [21:0]];
  int droppable_count = 0;
  int lag = 16;

  // event collection
  bit [1:0] seen[bit [22:0]];
  int phase = 0;
  bit separate_phases = 0;
  int words_received = 0;
  int phase_words[2] = '{default: 0};
  int pixels_received[4] = '{default: 0};
  bit word_held = 0;
  logic [31:0] held_word = '0;
  bit reset_before = 1;

  int errors = 0;
  bit stopped = 0;
  realtime deadline = 0;

  function automatic void report(input string message);
    errors++;
    if (errors <= REPORT_LIMIT && !stopped && !ring.stopped)
      $display("ERROR %0t %s: %s", $time, test_name, message);
  endfunction

  task automatic finish_run();
    int total = errors + ring.errors;
    if (total == 0) begin
      $display("%s: %0d ring frames, %0d event words", test_name, ring.frames, words_received);
      $display("BENCH PASS");
    end else begin
      $display("%s: %0d errors", test_name, total);
      $display("BENCH FAIL");
    end
    stopped = 1;
    ring.stopped = 1;
    $finish;
    forever @(negedge clk);
  endtask

  task automatic abort(input string message);
    report(message);
    finish_run();
  endtask

  function automatic bit file_exists(input string path);
    int handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  task automatic load_case();
    string base = {case_dir, "/", test_name, "/"};
    if (!file_exists({base, "stim.hex"}) || !file_exists({base, "config.hex"}) ||
        !file_exists({base, "expect.hex"}) || !file_exists({base, "counts.hex"}))
      abort($sformatf("case files missing in %s", base));

    $readmemh({base, "stim.hex"}, stim_mem);
    $readmemh({base, "config.hex"}, config_mem);
    $readmemh({base, "expect.hex"}, expect_mem);
    $readmemh({base, "counts.hex"}, counts_mem);
    stim_count = int'(stim_mem[0]);
    config_count = int'(config_mem[0]);
    expect_count = int'(expect_mem[0]);
    counts_count = int'(counts_mem[0]);
    if (stim_count < 1 || stim_count > STIM_DEPTH || config_count > CONFIG_DEPTH ||
        expect_count > EXPECT_DEPTH || counts_count > COUNTS_DEPTH)
      abort($sformatf("case %s: entry counts out of range", base));

    for (int i = 1; i <= expect_count; i++) begin
      bit [21:0] key = expect_mem[i][27:6];
      if (expected.exists(key))
        abort($sformatf("expect.hex lists pixel %06h twice", key));
      expected[key] = expect_mem[i][5:0];
      expected_per_channel[key[21:20]]++;
      if (expect_mem[i][28]) begin
        may_drop[key] = 1;
        droppable_count++;
      end
    end

    for (int i = 1; i <= config_count; i++)
      if (config_mem[i][26:24] == 3'd0 && config_mem[i][23:16] == ADDR_LAG && int'(config_mem[i][7:0]) > lag)
        lag = int'(config_mem[i][7:0]);

    $display("%s: %0d stimulus cycles, %0d configuration writes, %0d flagged pixels, %0d counters",
             test_name, stim_count, config_count, expect_count, counts_count);
  endtask

  // sample port
  int stream_index = -1;

  task automatic drive_idle();
    smp_valid = 1'b0;
    smp_pol0 = '0;
    smp_pol1 = '0;
    smp_radius0 = '0;
    smp_radius1 = '0;
    smp_angle0 = '0;
    smp_angle1 = '0;
  endtask

  task automatic drive_entry(input logic [179:0] entry, input bit force_valid);
    smp_valid = entry[176] | force_valid;
    smp_pol1 = entry[175:128];
    smp_radius1 = entry[127:108];
    smp_angle1 = entry[107:88];
    smp_pol0 = entry[87:40];
    smp_radius0 = entry[39:20];
    smp_angle0 = entry[19:0];
  endtask

  // one entry per core cycle, driven on the falling edge
  task automatic play(input int first, input int count);
    for (int i = first; i < first + count; i++) begin
      @(negedge clk);
      stream_index = i;
      drive_entry(stim_mem[1 + i], 1'b0);
    end
  endtask

  realtime traffic_start;
  realtime traffic_end;

  task automatic play_all();
    fork
      begin
        wait (stream_index == 0);
        traffic_start = $realtime;
      end
    join_none
    play(0, stim_count);
    @(negedge clk);
    traffic_end = $realtime;
    drive_idle();
  endtask

  task automatic play_idle(input int cycles);
    @(negedge clk);
    drive_idle();
    repeat (cycles) @(negedge clk);
  endtask

  function automatic int valid_entries();
    int count = 0;
    for (int i = 1; i <= stim_count; i++)
      count += int'(stim_mem[i][176]);
    return count;
  endfunction

  // the idle run-on and a full lag of quads at one lane, twice over
  function automatic int drain_cycles();
    return 2 * (64 + 2 * lag + 4 * lag + 64);
  endfunction

  function automatic void record(input logic [31:0] word);
    bit [1:0] channel = word[31:30];
    bit direction = word[29];
    bit [7:0] die = word[28:21];
    int first = int'(word[20:10]);
    int length = int'(word[9:6]) + 1;
    bit [5:0] excess = word[5:0];
    bit [5:0] largest = 0;
    bit known = 1;

    words_received++;
    phase_words[phase]++;
    for (int k = 0; k < length; k++) begin
      int pixel = direction ? first - k : first + k;
      bit [21:0] key;
      bit [22:0] phase_key;
      if (pixel < 0 || pixel > 2047) begin
        report($sformatf("event %08h leaves the die line", word));
        return;
      end
      key = {channel, direction, die, 11'(pixel)};
      phase_key = {separate_phases && phase == 1, key};
      if (seen.exists(phase_key))
        report($sformatf("event %08h repeats pixel %0d of channel %0d die %0d", word, pixel, channel, die));
      seen[phase_key] = 2'(phase);
      pixels_received[channel]++;
      if (!expected.exists(key)) begin
        report($sformatf("event %08h has unexpected pixel %0d (channel %0d dir %0d die %0d)",
                         word, pixel, channel, direction, die));
        known = 0;
      end else if (expected[key] > largest) begin
        largest = expected[key];
      end
    end
    if (known && excess != largest)
      report($sformatf("event %08h has excess %0d, its pixels' largest is %0d", word, excess, largest));
  endfunction

  always @(posedge up_clk) begin
    if (rst_n !== 1'b1 || up_rst_n !== 1'b1) begin
      if (evt_valid === 1'b1)
        report("evt_valid high during a reset");
      word_held = 0;
      reset_before = 1;
    end else begin
      if ($isunknown(evt_valid))
        report("evt_valid unknown");
      else if (evt_valid && $isunknown(evt_data))
        report("evt_data unknown while valid");
      else if (reset_before && evt_valid)
        report("evt_valid high in the first cycle after a reset");
      else if (word_held && (!evt_valid || evt_data !== held_word))
        report($sformatf("event word %08h withdrawn before it was taken", held_word));
      if (evt_valid === 1'b1 && evt_ready === 1'b1)
        record(evt_data);
      word_held = evt_valid === 1'b1 && evt_ready !== 1'b1;
      held_word = evt_data;
      reset_before = 0;
    end
  end

  task automatic wait_quiet();
    int quiet = 0;
    int waited = 0;
    while (quiet < QUIET_CYCLES) begin
      @(posedge up_clk);
      quiet = evt_valid === 1'b1 ? 0 : quiet + 1;
      waited++;
      if (waited > 200000)
        abort("event output did not go quiet");
    end
  endtask

  // pixels of a burst beyond the flag FIFOs' limit may be dropped, and only those
  function automatic void count_missing(input int check_phase, output int dropped[4], output int lost[4]);
    bit phase_bit = separate_phases && check_phase == 1;
    dropped = '{0, 0, 0, 0};
    lost = '{0, 0, 0, 0};
    foreach (expected[key])
      if (!seen.exists({phase_bit, key})) begin
        if (may_drop.exists(key))
          dropped[key[21:20]]++;
        else
          lost[key[21:20]]++;
      end
  endfunction

  task automatic check_events(input int check_phase, input bit exact);
    int missing = 0;
    int dropped[4];
    int lost[4];
    bit phase_bit = separate_phases && check_phase == 1;
    count_missing(check_phase, dropped, lost);
    foreach (expected[key]) begin
      if (!seen.exists({phase_bit, key}) && !may_drop.exists(key)) begin
        missing++;
        if (exact && missing <= 10)
          report($sformatf("pixel %0d of channel %0d dir %0d die %0d was not reported",
                           key[10:0], key[21:20], key[19], key[18:11]));
      end
    end
    for (int c = 0; c < 4; c++)
      $display("%s: channel %0d, %0d flagged pixels expected, %0d not reported, %0d of them droppable", test_name,
               c, expected_per_channel[c], lost[c] + dropped[c], dropped[c]);
    if (exact && missing > 0)
      report($sformatf("%0d expected pixels not reported", missing));
  endtask

  // register access
  logic [15:0] written[8][bit [7:0]];
  bit [15:0] read_mask[2][bit [7:0]];

  initial begin
    read_mask[0][8'h02] = 16'hFFFF;
    read_mask[0][8'h03] = 16'h000F;
    read_mask[0][8'h04] = 16'hFFFF;
    read_mask[0][8'h05] = 16'h001F;
    read_mask[0][8'h06] = 16'hFFFF;
    read_mask[0][8'h07] = 16'h00FF;
    read_mask[1][8'h02] = 16'h0007;
    read_mask[1][8'h03] = 16'hFFFF;
    read_mask[1][8'h04] = 16'hFFFF;
    read_mask[1][8'h0A] = 16'h01FF;
  end

  function automatic bit [15:0] mask_of(input int hop, input logic [7:0] addr);
    int level = hop == 0 ? 0 : 1;
    return read_mask[level].exists(addr) ? read_mask[level][addr] : 16'h0000;
  endfunction

  task automatic expect_register(input int hop, input logic [7:0] addr, input logic [15:0] value, input string what);
    logic [15:0] data;
    ring.read(hop, addr, data);
    if (data !== value)
      report($sformatf("hop %0d register %02h reads %04h, %s %04h expected", hop, addr, data, what, value));
  endtask

  task automatic apply_write(input int hop, input logic [7:0] addr, input logic [15:0] data);
    if (addr == ADDR_COMMIT) begin
      ring.commit(hop);
    end else if (addr == ADDR_SNAP) begin
      ring.snapshot(hop);
    end else begin
      ring.write(hop, addr, data);
      written[hop][addr] = data;
    end
  endtask

  // entries with bit 31 set are written during traffic and committed in the first long idle gap
  function automatic bit deferred(input int i);
    return config_mem[i][31];
  endfunction

  task automatic apply_config();
    for (int i = 1; i <= config_count; i++)
      if (!deferred(i))
        apply_write(int'(config_mem[i][26:24]), config_mem[i][23:16], config_mem[i][15:0]);
  endtask

  task automatic check_written(input string what);
    for (int hop = 0; hop <= 4; hop++) begin
      logic [15:0] level[bit [7:0]] = written[hop];
      foreach (level[addr]) begin
        bit [15:0] mask = mask_of(hop, addr);
        logic [15:0] data;
        if (mask == 0)
          continue;
        ring.read(hop, addr, data);
        if (data !== (level[addr] & mask))
          report($sformatf("hop %0d register %02h reads %04h %s, %04h written", hop, addr, data, what,
                           level[addr]));
      end
    end
  endtask

  task automatic check_identity();
    for (int hop = 0; hop <= 4; hop++)
      expect_register(hop, ADDR_ID, hop == 0 ? 16'hDDC0 : 16'hDDC1, "ID");
  endtask

  task automatic snapshot_all();
    for (int hop = 0; hop <= 4; hop++)
      ring.snapshot(hop);
  endtask

  task automatic read_counter(input int hop, input logic [7:0] addr, output int value);
    logic [15:0] data;
    ring.read(hop, addr, data);
    value = int'(data);
  endtask

  task automatic read_accepted(output longint value);
    int low;
    int high;
    read_counter(0, ADDR_ACCEPTED_LO, low);
    read_counter(0, ADDR_ACCEPTED_HI, high);
    value = (longint'(high) << 16) | longint'(low);
  endtask

  // another listed histogram word of the partition with a different value, else the same bin eight sectors on
  function automatic logic [15:0] other_hist_addr(input int entry);
    int hop = int'(counts_mem[entry][26:24]);
    for (int i = 1; i < counts_count; i++)
      if (int'(counts_mem[i][26:24]) == hop && counts_mem[i][23:16] == ADDR_HIST_ADDR &&
          counts_mem[i + 1][23:16] == ADDR_HIST_WORD && counts_mem[i + 1][15:0] !== counts_mem[entry + 1][15:0])
        return counts_mem[i][15:0];
    return counts_mem[entry][15:0] ^ 16'h0100;
  endfunction

  // the snapshot takes HIST_ADDR when it starts, so a write right behind the SNAP frame (one idle byte between
  // them) applies only to the next snapshot. The SNAP frame carries the other address as its data
  task automatic snapshot_hist(input int hop, input logic [15:0] address, input logic [15:0] other);
    int hops[] = '{hop, hop};
    logic [7:0] addrs[] = '{ADDR_SNAP, ADDR_HIST_ADDR};
    logic [15:0] data[] = '{other, other};
    ring.write(hop, ADDR_HIST_ADDR, address);
    ring.write_burst(hops, addrs, data);
    ring.wait_status(hop, 16'h0002, 16'h0000, "snapshot done");
  endtask

  // an entry for HIST_ADDR selects the histogram word that the HIST_WORD entries after it compare
  task automatic check_counts(input logic [7:0] skip_low, input logic [7:0] skip_high, input int notready_offset,
                              input int offgrid_offset, output int hist_words);
    hist_words = 0;
    for (int i = 1; i <= counts_count; i++) begin
      int hop = int'(counts_mem[i][26:24]);
      logic [7:0] addr = counts_mem[i][23:16];
      logic [15:0] value = counts_mem[i][15:0];
      logic [15:0] data;
      if (hop != 0 && addr == ADDR_HIST_ADDR) begin
        snapshot_hist(hop, value, other_hist_addr(i));
        continue;
      end
      if (hop == 0 && addr >= skip_low && addr <= skip_high)
        continue;
      if (hop == 0 && addr == ADDR_NOTREADY)
        value += 16'(notready_offset);
      if (hop == 0 && addr == ADDR_OFFGRID)
        value += 16'(offgrid_offset);
      if (hop != 0 && addr == ADDR_HIST_WORD)
        hist_words++;
      ring.read(hop, addr, data);
      if (data !== value)
        report($sformatf("hop %0d register %02h reads %04h, %04h expected", hop, addr, data, value));
    end
  endtask

  function automatic int saturated(input int value);
    return value > 65535 ? 65535 : value;
  endfunction

  // counters that follow from the stream and the events
  task automatic check_invariants(input longint presented, input bit check_flags, input int words,
                                  input bit check_flush);
    longint accepted;
    int offgrid;
    int behind;
    int notready;
    int events;
    int flush;
    int transfers_low[4];
    int transfers_high[4];
    int dropped[4];
    int lost[4];
    int total_drops = 0;

    read_accepted(accepted);
    read_counter(0, ADDR_OFFGRID, offgrid);
    read_counter(0, ADDR_BEHIND, behind);
    read_counter(0, ADDR_NOTREADY, notready);
    if (accepted + longint'(offgrid) + longint'(behind) + longint'(notready) != presented)
      report($sformatf("ACCEPTED %0d, OFFGRID %0d, BEHIND %0d and NOTREADY %0d for %0d samples", accepted, offgrid,
                       behind, notready, presented));

    count_missing(phase, dropped, lost);
    for (int c = 0; c < 4; c++) begin
      int flags;
      int drops;
      read_counter(c + 1, ADDR_FLAGS, flags);
      read_counter(0, ADDR_FLAGDROP0 + 8'(c), drops);
      total_drops += drops;
      if (check_flags && flags != saturated(expected_per_channel[c]))
        report($sformatf("channel %0d: FLAGS %0d, %0d expected pixels", c, flags, expected_per_channel[c]));
      if (check_flags && drops != dropped[c])
        report($sformatf("channel %0d: FLAGDROP %0d, %0d droppable pixels not reported", c, drops, dropped[c]));
      read_counter(c + 1, ADDR_TRANSFERS_LO, transfers_low[c]);
      read_counter(c + 1, ADDR_TRANSFERS_HI, transfers_high[c]);
      if (transfers_low[c] != transfers_low[0] || transfers_high[c] != transfers_high[0])
        report($sformatf("channel %0d saw %0d transfers, channel 0 saw %0d", c,
                         (transfers_high[c] << 16) | transfers_low[c], (transfers_high[0] << 16) | transfers_low[0]));
    end
    if (check_flags && droppable_count > 0 && total_drops == 0)
      report("no flag of the burst beyond the flag FIFOs' limit was dropped");

    if (words < 0)
      return;
    read_counter(0, ADDR_EVENTS, events);
    if (events != saturated(words))
      report($sformatf("EVENTS %0d, %0d words received", events, words));
    if (!check_flush)
      return;
    read_counter(0, ADDR_EVTFLUSH, flush);
    if (flush != 0)
      report($sformatf("EVTFLUSH %0d without an uplink reset", flush));
  endtask

  task automatic drain();
    play_idle(drain_cycles());
    wait_quiet();
  endtask

  // resets
  task automatic reset_all();
    drive_idle();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    up_rst_n = 1'b0;
    #400.3;
    rst_n = 1'b1;
    #57.1;
    ring_rst_n = 1'b1;
    #23.9;
    up_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
  endtask

  task automatic bring_up();
    int hops[] = '{5, 6, 7};
    logic [7:0] addrs[] = '{ADDR_ID, ADDR_ID, ADDR_ID};
    logic [15:0] data[];
    ring.wait_ready();
    check_identity();
    for (int hop = 1; hop <= 4; hop++)
      expect_register(hop, ADDR_STATUS, 16'h0004, "cfg_ready");
    ring.read_burst(hops, addrs, data);
  endtask

  // histogram words read zero after the clear pass
  task automatic check_hist_clear();
    logic [8:0] addresses[4] = '{9'h000, 9'h01F, 9'h155, 9'h1FF};
    for (int hop = 1; hop <= 4; hop++)
      foreach (addresses[i]) begin
        ring.write(hop, ADDR_HIST_ADDR, 16'(addresses[i]));
        ring.snapshot(hop);
        expect_register(hop, ADDR_HIST_WORD, 16'h0000, "after the clear pass");
      end
  endtask

  // uplink stalls
  bit backpressure_on = 0;
  real stall_ns = 4000.0;

  initial begin
    wait (backpressure_on);
    while (backpressure_on) begin
      @(negedge up_clk);
      evt_ready = 1'b0;
      #(stall_ns);
      @(negedge up_clk);
      evt_ready = 1'b1;
      #(stall_ns);
    end
  end

  // ring traffic while samples stream
  int gap_start = -1;
  int gap_end = -1;
  int commit_index = -1;
  bit stream_done = 0;
  int hist_rounds = 0;

  function automatic void find_gap();
    bit seen_valid = 0;
    int run = 0;
    for (int i = 0; i < stim_count; i++) begin
      if (stim_mem[1 + i][176]) begin
        if (seen_valid && run >= GAP_MIN && gap_start < 0) begin
          gap_start = i - run;
          gap_end = i;
        end
        seen_valid = 1;
        run = 0;
      end else begin
        run++;
      end
    end
  endfunction

  function automatic int deferred_count();
    int count = 0;
    for (int i = 1; i <= config_count; i++)
      count += int'(deferred(i));
    return count;
  endfunction

  task automatic check_id_burst();
    int hops[] = '{0, 1, 2, 3, 4};
    logic [7:0] addrs[] = '{ADDR_ID, ADDR_ID, ADDR_ID, ADDR_ID, ADDR_ID};
    logic [15:0] data[];
    ring.read_burst(hops, addrs, data);
    foreach (data[i])
      if (data[i] !== (i == 0 ? 16'hDDC0 : 16'hDDC1))
        report($sformatf("burst read of ID at hop %0d gave %04h", i, data[i]));
  endtask

  // unmapped and write-only addresses read 0, writes to them and to read-only registers are ignored
  task automatic check_unmapped();
    int hops[] = '{7, 2, 6, 5};
    logic [7:0] addrs[] = '{ADDR_STATUS, ADDR_STATUS, ADDR_ID, ADDR_STATUS};
    logic [15:0] data[];
    ring.read_burst(hops, addrs, data);
    if (data[1] !== 16'h0004)
      report($sformatf("partition 1 STATUS reads %04h during traffic", data[1]));
    expect_register(0, ADDR_COMMIT, 16'h0000, "write-only");
    expect_register(3, ADDR_SNAP, 16'h0000, "write-only");
    ring.write(0, 8'h40, 16'hA5A5);
    expect_register(0, 8'h40, 16'h0000, "unmapped");
    ring.write(4, 8'h1F, 16'h5A5A);
    expect_register(4, 8'h1F, 16'h0000, "unmapped");
    ring.write(0, ADDR_ID, 16'h1234);
    ring.write(2, ADDR_ID, 16'h1234);
    expect_register(0, ADDR_ID, 16'hDDC0, "read-only");
    expect_register(2, ADDR_ID, 16'hDDC1, "read-only");
  endtask

  // a line of the stimulus began 32 entries ago and runs on for at least 150
  function automatic bit line_start_passed(input int index);
    if (index < 33 || index + 150 > stim_count || stim_mem[index - 32][176])
      return 0;
    for (int i = index - 31; i <= index + 150; i++)
      if (!stim_mem[i][176])
        return 0;
    return 1;
  endfunction

  // sector 0 takes no update after the gap, so its words of counts.hex read their final values from snapshots taken
  // in the second stream. The words alternate between rounds, so a snapshot that ends before its histogram read
  // shows the word of the round before
  function automatic bit hist_word_of(input int hop, input int round, output logic [8:0] addr,
                                      output logic [15:0] value);
    int found = 0;
    int pick;
    for (int i = 1; i < counts_count; i++)
      if (int'(counts_mem[i][26:24]) == hop && counts_mem[i][23:16] == ADDR_HIST_ADDR &&
          counts_mem[i][8:5] == 4'd0 && counts_mem[i + 1][23:16] == ADDR_HIST_WORD)
        found++;
    if (found < 2)
      return 0;
    pick = round % found;
    for (int i = 1; i < counts_count; i++)
      if (int'(counts_mem[i][26:24]) == hop && counts_mem[i][23:16] == ADDR_HIST_ADDR &&
          counts_mem[i][8:5] == 4'd0 && counts_mem[i + 1][23:16] == ADDR_HIST_WORD) begin
        if (pick == 0) begin
          addr = counts_mem[i][8:0];
          value = counts_mem[i + 1][15:0];
          return 1;
        end
        pick--;
      end
    return 0;
  endfunction

  task automatic select_hist_words(input int round);
    for (int hop = 1; hop <= 4; hop++) begin
      logic [8:0] addr;
      logic [15:0] value;
      if (hist_word_of(hop, round, addr, value))
        ring.write(hop, ADDR_HIST_ADDR, 16'(addr));
      else
        report($sformatf("hop %0d has fewer than two sector 0 histogram words to read in traffic", hop));
    end
  endtask

  // the snapshots are requested early in a line, in which every transfer updates the histogram, so each must wait
  // for the end of the line to read its word. The partitions are polled in turn, and each word is read as soon
  // as its snapshot has ended
  task automatic check_hist_in_traffic(input int round, output bit taken);
    logic [4:1] pending = '1;
    int cycle;
    taken = 0;
    while (!stream_done && !line_start_passed(stream_index + 1))
      @(negedge clk);
    if (stream_done)
      return;
    taken = 1;
    cycle = stream_index;
    // in odd rounds the first snapshot reads the next round's word, and a second one, written while the first
    // waits and so held behind it, reads this round's
    for (int hop = 1; hop <= 4; hop++) begin
      logic [8:0] addr;
      logic [15:0] value;
      ring.write(hop, ADDR_SNAP, 16'h0000);
      if (round % 2 == 1 && hist_word_of(hop, round, addr, value)) begin
        ring.write(hop, ADDR_HIST_ADDR, 16'(addr));
        ring.write(hop, ADDR_SNAP, 16'h0000);
      end
    end
    for (int poll = 0; poll < 400 && pending != 0; poll++)
      for (int hop = 1; hop <= 4; hop++) begin
        logic [15:0] status;
        logic [8:0] addr;
        logic [15:0] value;
        if (!pending[hop])
          continue;
        ring.read(hop, ADDR_STATUS, status);
        if (status[1])
          continue;
        pending[hop] = 1'b0;
        if (hist_word_of(hop, round, addr, value))
          expect_register(hop, ADDR_HIST_WORD, value, $sformatf("word %03h in the snapshot of cycle %0d", addr,
                                                                cycle));
      end
    if (pending != 0)
      report($sformatf("snapshots of cycle %0d still busy", cycle));
    $display("%s: histogram snapshots of cycle %0d ended at %0d", test_name, cycle, stream_index);
  endtask

  function automatic bit top_deferred();
    for (int i = 1; i <= config_count; i++)
      if (deferred(i) && config_mem[i][26:24] == 3'd0)
        return 1;
    return 0;
  endfunction

  // a partition load waits for the next line start in the core copies, which a ring reset must leave alone,
  // although it returns the committed set to its reset values
  task automatic reset_ring_after_commit();
    int reset_end;
    @(negedge ring_clk);
    #7.3;
    ring_rst_n = 1'b0;
    repeat (4) @(negedge ring_clk);
    #3.1;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    reset_end = stream_index;
    $display("%s: ring reset after the commit, ended at cycle %0d", test_name, reset_end);
    if (reset_end >= gap_end)
      report($sformatf("ring reset ended at cycle %0d, after the gap ended at %0d", reset_end, gap_end));
    for (int hop = 1; hop <= 4; hop++) begin
      written[hop].delete();
      expect_register(hop, 8'h02, 16'h0004, "reset value");
    end
  endtask

  task automatic ring_during_traffic(input bit busy);
    wait (stream_index >= 16);
    if (busy)
      check_id_burst();

    for (int i = 1; i <= config_count; i++)
      if (deferred(i) && config_mem[i][23:16] != ADDR_COMMIT)
        apply_write(int'(config_mem[i][26:24]), config_mem[i][23:16], config_mem[i][15:0]);
    if (busy)
      for (int i = 1; i <= config_count; i++) begin
        int hop = int'(config_mem[i][26:24]);
        logic [7:0] addr = config_mem[i][23:16];
        if (deferred(i) && mask_of(hop, addr) != 0)
          expect_register(hop, addr, written[hop][addr] & mask_of(hop, addr), "shadow");
      end
    if (stream_index >= gap_start)
      report($sformatf("deferred writes ran to cycle %0d, past the gap at %0d", stream_index, gap_start));

    // in the busy run every COMMIT is sent twice, so that the second waits behind the first
    wait (stream_index >= gap_start);
    for (int i = 1; i <= config_count; i++)
      if (deferred(i) && config_mem[i][23:16] == ADDR_COMMIT) begin
        if (busy)
          ring.write(int'(config_mem[i][26:24]), ADDR_COMMIT, 16'h0000);
        ring.commit(int'(config_mem[i][26:24]));
      end
    commit_index = stream_index;
    $display("%s: deferred configuration committed at cycle %0d, gap %0d to %0d", test_name, commit_index,
             gap_start, gap_end);
    if (commit_index >= gap_end)
      report($sformatf("commit finished at cycle %0d, after the gap ended at %0d", commit_index, gap_end));
    if (!busy && !top_deferred())
      reset_ring_after_commit();

    if (busy) begin
      check_unmapped();
      select_hist_words(0);
      while (!stream_done) begin
        logic [15:0] status;
        bit taken;
        if (stream_index >= gap_end) begin
          check_hist_in_traffic(hist_rounds, taken);
          if (taken) begin
            hist_rounds++;
            select_hist_words(hist_rounds % 2 == 1 ? hist_rounds + 1 : hist_rounds);
          end
          continue;
        end
        ring.read(0, ADDR_STATUS, status);
        if (status !== 16'h0004)
          report($sformatf("STATUS reads %04h during traffic", status));
        check_id_burst();
      end
      if (hist_rounds < 2)
        report($sformatf("%0d rounds of histogram snapshots in the second stream, 2 expected", hist_rounds));
      check_written("after the commit in traffic");
    end
  endtask

  // runs
  task automatic run_stream();
    int deferred_writes = deferred_count();
    int hist_words;
    longint accepted;

    if (test_name == "ring_traffic" && deferred_writes == 0)
      abort("the ring_traffic case has no configuration write for the gap");
    if (deferred_writes > 0) begin
      find_gap();
      if (gap_start < 0)
        abort($sformatf("deferred writes need an idle gap of %0d cycles in the stimulus", GAP_MIN));
    end
    if (test_name == "backpressure")
      backpressure_on = 1;

    fork
      begin
        play_all();
        stream_done = 1;
      end
      if (deferred_writes > 0)
        ring_during_traffic(test_name == "ring_traffic");
    join
    drain();
    backpressure_on = 0;
    wait (evt_ready === 1'b1);
    wait_quiet();

    snapshot_all();
    check_counts(8'hFF, 8'h00, 0, 0, hist_words);
    check_invariants(2 * valid_entries(), 1, words_received, 1);
    check_events(0, 1);

    if (test_name inside {"hist", "hist_age"} && hist_words == 0)
      report($sformatf("the %s case compares no histogram word", test_name));

    if (test_name == "workload") begin
      int drops;
      real duration_us = real'(stim_count) * period_ns / 1000.0;
      real msps;
      read_accepted(accepted);
      msps = real'(accepted) / duration_us;
      $display("FIGURE channel_msps %0.1f", msps);
      $display("FIGURE traffic_start_ns %0.0f", traffic_start);
      $display("FIGURE traffic_end_ns %0.0f", traffic_end);
      if (traffic_end - traffic_start < duration_us * 999.0 || traffic_end - traffic_start > duration_us * 1001.0)
        report($sformatf("stream took %0.1f ns, %0.1f ns expected", traffic_end - traffic_start,
                         duration_us * 1000.0));
      if (accepted != 2 * longint'(valid_entries()))
        report($sformatf("%0d samples accepted of %0d presented", accepted, 2 * valid_entries()));
      if (msps < 236.0)
        report($sformatf("%0.1f MS/s per channel, below 236", msps));
      for (logic [7:0] addr = 8'h12; addr <= ADDR_EVTFLUSH; addr++) begin
        if (addr == ADDR_RESTART)
          continue;
        read_counter(0, addr, drops);
        if (drops != 0)
          report($sformatf("drop counter %02h reads %0d", addr, drops));
      end
    end
  endtask

  // the reset cuts the first stream, and its events need only be a subset of the expected set. The replay on
  // the reloaded configuration must give exactly the expected set
  task automatic run_rst_core();
    int cut = stim_count / 2;
    int entry = 0;
    int notready;
    int offgrid;
    longint accepted;
    longint held;
    int hist_words;
    logic [15:0] data;
    bit snapshot_done = 0;

    separate_phases = 1;
    fork
      play(0, cut + RESET_CYCLES);
      begin
        wait (stream_index >= cut / 4);
        ring.snapshot(0);
        read_accepted(accepted);
        if (accepted == 0)
          report("no sample accepted before the core reset");
        snapshot_done = 1;
      end
      begin
        wait (stream_index >= cut);
        #1.3;
        rst_n = 1'b0;
        phase = 1;
        wait (snapshot_done);
        ring.read(0, ADDR_STATUS, data);
        if (data[2] !== 1'b0)
          report("STATUS shows core ready during the core reset");
      end
    join

    // valid samples from the first cycle after the reset
    for (int i = 0; i < NOTREADY_CYCLES; i++) begin
      while (entry < stim_count - 1 && !stim_mem[1 + entry][176])
        entry++;
      @(negedge clk);
      drive_entry(stim_mem[1 + entry], 1'b1);
      entry++;
      if (i == 0) begin
        #0.7;
        rst_n = 1'b1;
      end
    end
    play_idle(4);

    ring.read(0, ADDR_STATUS, data);
    if (data[2] !== 1'b0)
      report("STATUS shows core ready right after the core reset");
    // snapshot registers keep the last snapshot through a core reset
    read_accepted(held);
    if (held != accepted)
      report($sformatf("snapshot ACCEPTED reads %0d after the core reset, %0d before", held, accepted));

    ring.wait_ready();
    snapshot_all();
    read_accepted(accepted);
    read_counter(0, ADDR_NOTREADY, notready);
    read_counter(0, ADDR_OFFGRID, offgrid);
    $display("%s: after the reset %0d samples accepted, %0d NOTREADY, %0d OFFGRID", test_name, accepted,
             notready, offgrid);
    if (accepted != 0)
      report($sformatf("%0d samples accepted before the core was ready", accepted));
    if (notready + offgrid > 2 * NOTREADY_CYCLES || notready + offgrid < 2 * NOTREADY_CYCLES - 4)
      report($sformatf("%0d of %0d samples after the reset were counted", notready + offgrid,
                       2 * NOTREADY_CYCLES));
    check_written("after the core reset");
    if (phase_words[1] != 0)
      report($sformatf("%0d event words between the core reset and the second stream", phase_words[1]));
    check_events(0, 0);

    play_all();
    drain();
    snapshot_all();
    check_counts(8'hFF, 8'h00, notready, offgrid, hist_words);
    check_invariants(longint'(2 * valid_entries()) + longint'(notready) + longint'(offgrid), 1, phase_words[1], 1);
    check_events(1, 1);
  endtask

  // the ring reset leaves the core copies alone, and the events must be exactly the expected set
  task automatic run_rst_ring();
    int cut = stim_count / 2;
    int hist_words;
    bit found;
    logic [15:0] data;

    fork
      play_all();
      begin
        check_identity();
        wait (stream_index >= cut);
        @(negedge ring_clk);
        #7.3;
        ring_rst_n = 1'b0;
        repeat (4) @(negedge ring_clk);
        fork
          ring.read_optional(0, ADDR_ID, found, data);
          begin
            @(negedge ring_clk);
            #3.1;
            ring_rst_n = 1'b1;
          end
        join
        if (found)
          report("a frame taken in the first ring cycle after the reset was served");
        check_identity();
        expect_register(0, 8'h02, 16'h0000, "reset value");
        expect_register(0, 8'h03, 16'h0000, "reset value");
        expect_register(0, 8'h04, 16'h0000, "reset value");
        expect_register(0, 8'h05, 16'h0000, "reset value");
        expect_register(0, 8'h06, 16'h4000, "reset value");
        expect_register(0, 8'h07, 16'h0010, "reset value");
        for (int hop = 1; hop <= 4; hop++) begin
          expect_register(hop, 8'h02, 16'h0004, "reset value");
          expect_register(hop, 8'h03, 16'h0010, "reset value");
          expect_register(hop, 8'h04, 16'h0040, "reset value");
          expect_register(hop, ADDR_HIST_ADDR, 16'h0000, "reset value");
        end
        expect_register(0, ADDR_STATUS, 16'h0004, "core ready through a ring reset");
      end
    join
    drain();
    snapshot_all();
    check_counts(8'hFF, 8'h00, 0, 0, hist_words);
    check_invariants(2 * valid_entries(), 1, words_received, 1);
    check_events(0, 1);
  endtask

  // words waiting at the uplink reset are lost, and the events need only be a subset of the expected set. The
  // uplink is stalled long before the reset, which makes EVTFLUSH exact
  task automatic run_rst_up();
    int cut = stim_count / 2;
    int hist_words;
    int events;
    int flush;
    int drops = 0;
    int lost;

    fork
      play_all();
      begin
        wait (stream_index >= cut - 2000);
        @(negedge up_clk);
        evt_ready = 1'b0;
        wait (stream_index >= cut);
        @(negedge up_clk);
        #2.3;
        up_rst_n = 1'b0;
        phase = 1;
        repeat (6) @(negedge up_clk);
        #1.9;
        up_rst_n = 1'b1;
        evt_ready = 1'b1;
      end
    join
    drain();
    snapshot_all();
    check_counts(ADDR_FLAGDROP0, ADDR_EVENTS, 0, 0, hist_words);
    check_invariants(2 * valid_entries(), 0, -1, 0);

    read_counter(0, ADDR_EVENTS, events);
    read_counter(0, ADDR_EVTFLUSH, flush);
    for (int c = 0; c < 4; c++) begin
      int channel_drops;
      read_counter(0, ADDR_FLAGDROP0 + 8'(c), channel_drops);
      drops += channel_drops;
    end
    lost = events - words_received;
    $display("%s: %0d words written, %0d received, EVTFLUSH %0d, FLAGDROP %0d", test_name, events,
             words_received, flush, drops);
    if (lost < 1)
      report("no event words were waiting at the uplink reset");
    if (flush != lost)
      report($sformatf("EVTFLUSH %0d for %0d words lost", flush, lost));
    check_events(0, flush == 0 && drops == 0);
  endtask

  // watchdog
  initial begin
    wait (deadline > 0);
    while ($realtime < deadline)
      @(posedge ring_clk);
    abort("watchdog");
  end

  initial begin
    drive_idle();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("cases=%s", case_dir))
      case_dir = "tests/cases";
    if (!$value$plusargs("stall_ns=%f", stall_ns))
      stall_ns = 4000.0;
    if (!(test_name inside {"workload", "multihit", "multihit_ninth", "burst", "window", "sector_die", "hist",
                            "hist_age", "rst_core", "rst_ring", "rst_up", "ring_traffic", "backpressure", "turn",
                            "posq_pop_push"}))
      abort($sformatf("no run named %s", test_name));

    #1;
    load_case();
    deadline = 400000.0 + 4.0 * real'(stim_count) * period_ns;
    reset_all();
    bring_up();
    if (test_name == "hist")
      check_hist_clear();
    apply_config();
    check_written("after the configuration");
    ring.wait_ready();

    case (test_name)
      "rst_core": run_rst_core();
      "rst_ring": run_rst_ring();
      "rst_up": run_rst_up();
      default: run_stream();
    endcase
    finish_run();
  end

endmodule
