`timescale 1ns/1ps

module cdc_toggle_tb;

  logic src_clk = 1'b0;
  logic dst_clk = 1'b0;
  logic src_rst_n = 1'b0;
  logic dst_rst_n = 1'b0;
  logic src_req = 1'b0;
  logic src_busy;
  logic dst_pulse;
  int   errors = 0;
  int   accepted = 0;
  int   pulses = 0;
  int   dst_resets = 0;
  int   src_resets = 0;
  bit   waiting = 1'b0;

  // core to ring by default, +swap runs ring to core
  realtime src_half = 4.235;
  realtime dst_half = 20.0;
  initial begin
    if ($test$plusargs("swap")) begin
      src_half = 20.0;
      dst_half = 4.235;
    end
  end
  always #(src_half) src_clk = ~src_clk;
  always #(dst_half) dst_clk = ~dst_clk;

  cdc_toggle u_dut (
    .src_clk(src_clk),
    .src_rst_n(src_rst_n),
    .src_req(src_req),
    .src_busy(src_busy),
    .dst_clk(dst_clk),
    .dst_rst_n(dst_rst_n),
    .dst_pulse(dst_pulse),
    .dst_ack(dst_pulse)
  );

  // every accepted request reaches the destination before busy falls
  logic busy_last = 1'b1;
  always @(posedge src_clk) begin
    if (src_rst_n && busy_last && !src_busy && waiting) begin
      errors++;
      $display("BENCH FAIL request accepted at number %0d was lost at %0t", accepted, $time);
      waiting = 1'b0;
    end
    if (src_rst_n && src_req && !src_busy) begin
      accepted++;
      waiting = 1'b1;
    end
    busy_last = src_rst_n ? src_busy : 1'b1;
  end

  always @(posedge dst_clk) begin
    if (dst_rst_n && dst_pulse) begin
      pulses++;
      waiting = 1'b0;
    end
  end

  always @(negedge src_rst_n) src_resets++;
  always @(negedge dst_rst_n) dst_resets++;

  initial begin
    #100;
    src_rst_n = 1'b1;
    dst_rst_n = 1'b1;
    for (int step = 0; step < ($test$plusargs("swap") ? 4000 : 20000); step++) begin
      @(negedge src_clk);
      src_req = $urandom_range(99) < 30;
      // short resets of one side at a time
      if ($urandom_range(999) < 4) begin
        #($urandom_range(7));
        src_rst_n = 1'b0;
        waiting = 1'b0;
        #($urandom_range(3) + 1);
        src_rst_n = 1'b1;
      end else if ($urandom_range(999) < 2) begin
        #($urandom_range(30));
        dst_rst_n = 1'b0;
        #($urandom_range(3) + 1);
        dst_rst_n = 1'b1;
      end
    end
    src_req = 1'b0;
    repeat (100) @(posedge src_clk);
    if (pulses < accepted - src_resets || pulses > accepted + dst_resets) begin
      errors++;
      $display("BENCH FAIL %0d pulses for %0d requests", pulses, accepted);
    end
    $display("cdc_toggle: %0d requests, %0d pulses, %0d source and %0d destination resets", accepted, pulses, src_resets, dst_resets);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
