module evt_fifo_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // words taken in the 100 ns before a reader reset may still be counted as flushed
  localparam realtime FLUSH_WINDOW = 100ns;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        up_clk = 1'b0;
  logic        up_rst_n = 1'b0;
  wire         up_pin_rst_n = up_rst_n;
  logic        wr_en = 1'b0;
  logic [31:0] wr_data = '0;
  logic        wr_full;
  logic        evt_valid;
  logic [31:0] evt_data;
  logic        evt_ready = 1'b0;
  logic [9:0]  flush_add;
  logic        flush_valid;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;

  evt_fifo dut (.*);

  always #4.235 clk = !clk;

  // the uplink period can be changed (+up_period_ps=N) to try other clock ratios
  int up_half_ps = 5000;

  initial begin
    if ($value$plusargs("up_period_ps=%d", up_half_ps)) begin
      up_half_ps = up_half_ps / 2;
    end
    #3.3;
    forever #(up_half_ps * 1ps) up_clk = !up_clk;
  end

  int          errors = 0;
  int          write_percent = 100;
  int          ready_percent = 100;
  longint      written = 0;
  longint      received = 0;
  longint      last_word = -1;
  longint      flushed = 0;
  int          flushes = 0;
  int          pending_flush = 0;
  bit          flush_seen = 1'b0;
  bit          after_reset = 1'b0;
  bit          up_reset_event = 1'b0;
  bit          core_reset_event = 1'b0;
  int          up_low_edges = 0;
  realtime     reset_time = 0;
  realtime     taken_at [$];
  int          recent_taken = 0;
  int          flush_checks = 0;
  int          flush_excess = 0;
  int          throughput = 0;
  bit          held = 1'b0;
  logic [31:0] held_data;

  task automatic fail(string message);
    if (errors < 20) begin
      $display("evt_fifo: %0t %s", $realtime, message);
    end
    errors++;
  endtask

  // writer: sequence numbers, only while not full
  always @(negedge clk) begin
    if (rst_n && !wr_full && ($urandom_range(99) < write_percent)) begin
      wr_en <= 1'b1;
      wr_data <= 32'(written);
    end else begin
      wr_en <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (wr_en && rst_n) begin
      if (wr_full) begin
        fail("write while full");
      end
      written <= written + 1;
    end
    if (flush_valid) begin
      flushes++;
      flushed += flush_add;
      pending_flush += flush_add;
      flush_seen = 1'b1;
      if (!up_reset_event && !core_reset_event) begin
        fail("flush without a reader reset");
      end
    end
    up_low_edges = up_rst_n ? 0 : up_low_edges + 1;
    if (up_low_edges > 4 && !wr_full) begin
      fail("writer not full while the reader is in reset");
    end
  end

  always @(negedge up_clk) begin
    evt_ready <= ($urandom_range(99) < ready_percent);
  end

  // no word is offered during a reset or in the first cycle after one
  bit reset_before = 1'b0;

  always @(posedge up_clk) begin
    if (!rst_n || !up_rst_n) begin
      if (evt_valid) begin
        fail("evt_valid high during a reset");
      end
      reset_before = 1'b1;
    end else begin
      if (reset_before && evt_valid) begin
        fail("evt_valid high in the first cycle after a reset");
      end
      reset_before = 1'b0;
    end
  end

  // reader: strictly increasing words with no gap except across a reset
  always @(posedge up_clk) begin
    if (held && up_rst_n && rst_n && !after_reset && (!evt_valid || evt_data != held_data)) begin
      fail("output changed before it was taken");
    end
    held = evt_valid && !evt_ready;
    held_data = evt_data;
    if (evt_valid && evt_ready) begin
      received++;
      taken_at.push_back($realtime);
      if (taken_at.size() > 64) begin
        void'(taken_at.pop_front());
      end
      if (longint'(evt_data) <= last_word) begin
        fail($sformatf("word %0d after %0d", evt_data, last_word));
      end else if (longint'(evt_data) >= written) begin
        fail($sformatf("word %0d never written", evt_data));
      end else if (longint'(evt_data) != last_word + 1) begin
        if (!after_reset) begin
          fail($sformatf("word %0d after %0d without a reset", evt_data, last_word));
        end else if (up_reset_event && !core_reset_event) begin
          if (!flush_seen) begin
            fail("reader reset lost words without a flush count");
          end else if (pending_flush < evt_data - last_word - 1
                       || pending_flush > evt_data - last_word - 1 + recent_taken) begin
            fail($sformatf("flush count %0d for %0d lost words, %0d taken just before", pending_flush,
                           evt_data - last_word - 1, recent_taken));
          end else begin
            flush_checks++;
            if (pending_flush - int'(evt_data - last_word - 1) > flush_excess) begin
              flush_excess = pending_flush - int'(evt_data - last_word - 1);
            end
          end
        end
      end
      last_word = evt_data;
      if ($realtime - reset_time > 200ns) begin
        after_reset = 1'b0;
        up_reset_event = 1'b0;
        core_reset_event = 1'b0;
        pending_flush = 0;
        flush_seen = 1'b0;
      end
    end
  end

  task automatic reset_up(int cycles);
    @(posedge up_clk);
    #($urandom_range(9000) * 1ps);
    up_rst_n = 1'b0;
    reset_time = $realtime;
    if (!up_reset_event) begin
      recent_taken = 0;
    end
    foreach (taken_at[index]) begin
      recent_taken += int'(taken_at[index] > reset_time - FLUSH_WINDOW);
    end
    taken_at.delete();
    after_reset = 1'b1;
    up_reset_event = 1'b1;
    held = 1'b0;
    repeat (cycles) @(posedge up_clk);
    #0.5ns;
    up_rst_n = 1'b1;
  endtask

  task automatic reset_core(int cycles);
    @(posedge clk);
    #($urandom_range(8000) * 1ps);
    rst_n = 1'b0;
    reset_time = $realtime;
    after_reset = 1'b1;
    core_reset_event = 1'b1;
    held = 1'b0;
    repeat (cycles) @(posedge clk);
    #0.5ns;
    rst_n = 1'b1;
  endtask

  task automatic expect_progress(string phase);
    longint start;
    start = received;
    write_percent = 100;
    ready_percent = 100;
    #5us;
    if (received - start < 2500.0 / (up_half_ps > 4235 ? up_half_ps / 500.0 : 8.47)) begin
      fail($sformatf("%s: only %0d words in 5 us", phase, received - start));
    end
  endtask

  longint start_count;

  initial begin
    #40ns;
    rst_n <= 1'b1;
    #20ns;
    up_rst_n <= 1'b1;

    // full rate in both directions: one word per uplink cycle
    #2us;
    start_count = received;
    #20us;
    throughput = int'(received - start_count);
    if (received - start_count < 0.995 * 20000.0 / (up_half_ps > 4235 ? up_half_ps / 500.0 : 8.47)) begin
      fail($sformatf("throughput %0d words in 20 us", received - start_count));
    end

    // random rates, then a stalled uplink that fills the buffer
    write_percent = 40;
    ready_percent = 60;
    #20us;
    write_percent = 100;
    ready_percent = 20;
    #20us;
    ready_percent = 0;
    #10us;
    if (!wr_full) begin
      fail("buffer not full with the uplink stopped");
    end
    ready_percent = 70;
    #10us;

    // each reset alone in mid traffic, with words waiting
    for (int trial = 0; trial < 12; trial++) begin
      write_percent = 100;
      ready_percent = 30;
      ready_percent = trial[0] ? 100 : 30;
      #($urandom_range(3000, 1000) * 1ns);
      reset_up($urandom_range(1, 6));
      expect_progress("after reader reset");
      ready_percent = 30;
      #($urandom_range(3000, 1000) * 1ns);
      reset_core($urandom_range(1, 6));
      expect_progress("after writer reset");
    end

    // overlapping, repeated and short resets
    for (int trial = 0; trial < 30; trial++) begin
      write_percent = $urandom_range(100);
      ready_percent = $urandom_range(100);
      #($urandom_range(400) * 1ns);
      fork
        if ($urandom_range(1)) reset_up($urandom_range(1, 3));
        if ($urandom_range(1)) begin
          #($urandom_range(80) * 1ns);
          reset_core($urandom_range(1, 3));
        end
      join
    end
    expect_progress("after reset storm");

    $display("evt_fifo: %0d written, %0d received, %0d words in 20 us, %0d flushes of %0d words, %0d checked with at most %0d delivered words counted, %0d errors",
             written, received, throughput, flushes, flushed, flush_checks, flush_excess, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
