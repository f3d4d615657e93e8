module evt_merge_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 2;

  logic                clk = 1'b0;
  logic                rst_n = 1'b0;
  logic [4*LANES-1:0]  f_valid = '0;
  logic [4*LANES-1:0]  f_dir = '0;
  logic [32*LANES-1:0] f_die = '0;
  logic [44*LANES-1:0] f_pixel = '0;
  logic [24*LANES-1:0] f_excess = '0;
  logic                wr_en;
  logic [31:0]         wr_data;
  logic                wr_full = 1'b0;
  logic [7:0]          flagdrop_inc;
  logic                events_inc;

  evt_merge dut (.*);

  always #4.235 clk = !clk;

  typedef struct {
    bit        dir;
    bit [7:0]  die;
    bit [10:0] pixel;
    bit [5:0]  excess;
  } flag_t;

  flag_t sent [4][$];
  int    dropped [4];
  int    skipped [4];
  int    lengths [4][$];
  int    flags_total = 0;
  int    events_total = 0;
  int    events_counted = 0;
  int    errors = 0;

  task automatic fail(string message);
    if (errors < 20) begin
      $display("evt_merge: %s", message);
    end
    errors++;
  endtask

  // expand each event and match it against the flags of its channel in order
  task automatic check_event(logic [31:0] word);
    int        channel;
    bit        dir;
    bit [7:0]  die;
    int        first;
    int        length;
    int        excess;
    int        pixel;
    flag_t     flag;
    channel = word[31:30];
    dir = word[29];
    die = word[28:21];
    first = word[20:10];
    length = word[9:6] + 1;
    excess = 0;
    lengths[channel].push_back(length);
    for (int step = 0; step < length; step++) begin
      pixel = dir ? first - step : first + step;
      if (pixel < 0 || pixel > 2047) begin
        fail($sformatf("event %h leaves the die", word));
        return;
      end
      forever begin
        if (sent[channel].size() == 0) begin
          fail($sformatf("event %h has a pixel that was never flagged", word));
          return;
        end
        flag = sent[channel].pop_front();
        if (flag.dir == dir && flag.die == die && flag.pixel == 11'(pixel)) begin
          break;
        end
        skipped[channel]++;
      end
      if (flag.excess > excess) begin
        excess = flag.excess;
      end
    end
    if (excess != word[5:0]) begin
      fail($sformatf("event %h excess %0d, flags give %0d", word, word[5:0], excess));
    end
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      if (wr_en) begin
        if (wr_full) begin
          fail("write while full");
        end
        check_event(wr_data);
        events_total++;
      end
      events_counted += int'(events_inc);
      for (int channel = 0; channel < 4; channel++) begin
        dropped[channel] += int'(flagdrop_inc[2 * channel]) + int'(flagdrop_inc[2 * channel + 1]);
        for (int lane = 0; lane < LANES; lane++) begin
          if (f_valid[channel * LANES + lane]) begin
            sent[channel].push_back('{f_dir[channel * LANES + lane], f_die[8 * (channel * LANES + lane) +: 8],
                                      f_pixel[11 * (channel * LANES + lane) +: 11],
                                      f_excess[6 * (channel * LANES + lane) +: 6]});
            flags_total++;
          end
        end
      end
    end
  end

  task automatic set_flag(int channel, int lane, bit dir, int die, int pixel, int excess);
    int index;
    index = channel * LANES + lane;
    f_valid[index] <= 1'b1;
    f_dir[index] <= dir;
    f_die[8 * index +: 8] <= 8'(die);
    f_pixel[11 * index +: 11] <= 11'(pixel);
    f_excess[6 * index +: 6] <= 6'(excess);
  endtask

  task automatic step();
    @(posedge clk);
    f_valid <= '0;
  endtask

  task automatic drain();
    wr_full <= 1'b0;
    f_valid <= '0;
    repeat (80) @(posedge clk);
  endtask

  task automatic clear_lengths();
    for (int channel = 0; channel < 4; channel++) begin
      lengths[channel].delete();
    end
  endtask

  function automatic string show(int channel);
    string text;
    text = "";
    foreach (lengths[channel][index]) begin
      text = {text, $sformatf(" %0d", lengths[channel][index])};
    end
    return text;
  endfunction

  // runs of scan pairs per channel, with jumps, gaps and random stalls
  int position [4];
  bit direction [4];
  int die_index [4];

  task automatic random_traffic(int cycles, int flag_percent, int full_percent, bit scatter);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      wr_full <= ($urandom_range(99) < full_percent);
      for (int channel = 0; channel < 4; channel++) begin
        if ($urandom_range(49) == 0) begin
          direction[channel] = 1'($urandom);
          die_index[channel] = $urandom_range(255);
          position[channel] = direction[channel] ? 2 * $urandom_range(1023) + 1 : 2 * $urandom_range(1023);
        end
        for (int lane = 0; lane < LANES; lane++) begin
          if ($urandom_range(99) < flag_percent) begin
            if (scatter) begin
              set_flag(channel, lane, 1'($urandom), $urandom_range(255), $urandom_range(2047), $urandom_range(63));
            end else begin
              set_flag(channel, lane, direction[channel], die_index[channel],
                       direction[channel] ? position[channel] - lane : position[channel] + lane, $urandom_range(63));
            end
          end
        end
        if (direction[channel]) begin
          position[channel] -= 2;
          if (position[channel] < 0) begin
            position[channel] = 2047;
            die_index[channel] = (die_index[channel] + 1) % 256;
          end
        end else begin
          position[channel] += 2;
          if (position[channel] > 2047) begin
            position[channel] = 0;
            die_index[channel] = (die_index[channel] + 1) % 256;
          end
        end
      end
      step();
    end
  endtask

  int drops_before;

  task automatic burst(int channels, int cycles, int want);
    int start;
    start = dropped[0] + dropped[1] + dropped[2] + dropped[3];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int channel = 0; channel < channels; channel++) begin
        set_flag(channel, 0, 1'b0, 20, 100 + 4 * cycle, cycle);
      end
      step();
    end
    drain();
    if (dropped[0] + dropped[1] + dropped[2] + dropped[3] - start != want) begin
      fail($sformatf("burst of %0d cycles in %0d channels: %0d dropped, want %0d", cycles, channels,
                     dropped[0] + dropped[1] + dropped[2] + dropped[3] - start, want));
    end
  endtask

  initial begin
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    // isolated flags against a full event fifo: 16 kept, the rest dropped
    wr_full <= 1'b1;
    clear_lengths();
    for (int index = 0; index < 20; index++) begin
      set_flag(0, 0, 1'b0, 3, 10 * index, index);
      step();
    end
    repeat (4) @(posedge clk);
    if (dropped[0] != 4) begin
      fail($sformatf("isolated flags: %0d dropped, want 4", dropped[0]));
    end
    drain();
    if (lengths[0].size() != 16) begin
      fail($sformatf("isolated flags: %0d events, want 16", lengths[0].size()));
    end

    // two separate flags per cycle: only the first cycle has room for both, since one entry is pushed per cycle
    wr_full <= 1'b1;
    clear_lengths();
    drops_before = dropped[3];
    for (int index = 0; index < 10; index++) begin
      set_flag(3, 0, 1'b1, 7, 1000 - 10 * index, 1);
      set_flag(3, 1, 1'b1, 7, 1000 - 10 * index - 5, 2);
      step();
    end
    repeat (4) @(posedge clk);
    if (dropped[3] - drops_before != 9) begin
      fail($sformatf("paired flags: %0d dropped, want 9", dropped[3] - drops_before));
    end
    drain();
    if (lengths[3].size() != 11) begin
      fail($sformatf("paired flags: %0d events, want 11", lengths[3].size()));
    end

    // a 40-pixel run while stalled makes runs of 16, 16 and 8
    wr_full <= 1'b1;
    clear_lengths();
    for (int index = 0; index < 20; index++) begin
      set_flag(1, 0, 1'b0, 9, 500 + 2 * index, index);
      set_flag(1, 1, 1'b0, 9, 501 + 2 * index, 40 - index);
      step();
    end
    drain();
    if (show(1) != " 16 16 8") begin
      fail($sformatf("40-pixel run: lengths%s, want 16 16 8", show(1)));
    end

    // falling run across a die boundary splits
    wr_full <= 1'b1;
    clear_lengths();
    set_flag(2, 0, 1'b1, 4, 1, 5);
    set_flag(2, 1, 1'b1, 4, 0, 6);
    step();
    set_flag(2, 0, 1'b1, 5, 2047, 7);
    set_flag(2, 1, 1'b1, 5, 2046, 8);
    step();
    drain();
    if (show(2) != " 2 2") begin
      fail($sformatf("die boundary: lengths%s, want 2 2", show(2)));
    end

    // rising run across a die boundary and a direction change
    wr_full <= 1'b1;
    clear_lengths();
    set_flag(2, 0, 1'b0, 4, 2046, 5);
    set_flag(2, 1, 1'b0, 4, 2047, 6);
    step();
    set_flag(2, 0, 1'b0, 5, 0, 1);
    step();
    set_flag(2, 0, 1'b1, 5, 1, 1);
    step();
    drain();
    if (show(2) != " 2 1 1") begin
      fail($sformatf("rising boundary: lengths%s, want 2 1 1", show(2)));
    end

    // a tail taken by the merge is not extended; lane 1 extends the entry lane 0 opened
    clear_lengths();
    set_flag(0, 0, 1'b0, 1, 100, 3);
    step();
    set_flag(0, 0, 1'b0, 1, 101, 9);
    set_flag(0, 1, 1'b0, 1, 102, 4);
    step();
    drain();
    if (show(0) != " 1 2") begin
      fail($sformatf("taken tail: lengths%s, want 1 2", show(0)));
    end

    // separate defects in several channels at once: the longest lossless bursts are 21 cycles in four channels
    // and 23 in three
    burst(4, 21, 0);
    burst(4, 22, 3);
    burst(3, 23, 0);
    burst(3, 24, 1);

    // random traffic
    for (int channel = 0; channel < 4; channel++) begin
      direction[channel] = 1'(channel);
      position[channel] = channel[0] ? 2047 : 0;
      die_index[channel] = channel;
    end
    random_traffic(4000, 60, 0, 1'b0);
    random_traffic(4000, 80, 40, 1'b0);
    random_traffic(2000, 30, 90, 1'b0);
    random_traffic(2000, 20, 30, 1'b1);
    random_traffic(1000, 90, 97, 1'b1);
    drain();

    for (int channel = 0; channel < 4; channel++) begin
      skipped[channel] += sent[channel].size();
      if (skipped[channel] != dropped[channel]) begin
        fail($sformatf("channel %0d: %0d flags missing, %0d counted as dropped", channel,
                       skipped[channel], dropped[channel]));
      end
    end
    if (events_counted != events_total) begin
      fail($sformatf("%0d events counted, %0d written", events_counted, events_total));
    end
    $display("evt_merge: %0d flags, %0d events, drops %0d %0d %0d %0d, %0d errors", flags_total, events_total,
             dropped[0], dropped[1], dropped[2], dropped[3], errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
