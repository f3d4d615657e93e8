`timescale 1ns/1ps

module sram_wrappers_tb;

  logic clk = 1'b0;
  logic up_clk = 1'b0;
  int errors = 0;

  always #4.235 clk = ~clk;
  always #5 up_clk = ~up_clk;

  // bank half: read port a, write port b
  logic        bank_en_a = 1'b0;
  logic [7:0]  bank_addr_a = '0;
  logic [31:0] bank_rdata_a;
  logic        bank_en_b = 1'b0;
  logic [7:0]  bank_addr_b = '0;
  logic [31:0] bank_wdata_b = '0;

  sram_2p_256x32 u_bank (
    .clk_a(clk),
    .en_a(bank_en_a),
    .addr_a(bank_addr_a),
    .rdata_a(bank_rdata_a),
    .clk_b(clk),
    .en_b(bank_en_b),
    .addr_b(bank_addr_b),
    .wdata_b(bank_wdata_b)
  );

  // histogram: read port a, write port b
  logic        hist_en_a = 1'b0;
  logic [8:0]  hist_addr_a = '0;
  logic [15:0] hist_rdata_a;
  logic        hist_en_b = 1'b0;
  logic [8:0]  hist_addr_b = '0;
  logic [15:0] hist_wdata_b = '0;

  sram_2p_512x16 u_hist (
    .clk_a(clk),
    .en_a(hist_en_a),
    .addr_a(hist_addr_a),
    .rdata_a(hist_rdata_a),
    .clk_b(clk),
    .en_b(hist_en_b),
    .addr_b(hist_addr_b),
    .wdata_b(hist_wdata_b)
  );

  // event buffer: write on clk, read on up_clk
  logic        evt_en_w = 1'b0;
  logic [8:0]  evt_addr_w = '0;
  logic [31:0] evt_wdata_w = '0;
  logic        evt_en_r = 1'b0;
  logic [8:0]  evt_addr_r = '0;
  logic [31:0] evt_rdata_r;

  sram_2p_512x32 u_events (
    .clk_w(clk),
    .en_w(evt_en_w),
    .addr_w(evt_addr_w),
    .wdata_w(evt_wdata_w),
    .clk_r(up_clk),
    .en_r(evt_en_r),
    .addr_r(evt_addr_r),
    .rdata_r(evt_rdata_r)
  );

  // signature store: single port
  logic        sig_en = 1'b0;
  logic        sig_we = 1'b0;
  logic [8:0]  sig_addr = '0;
  logic [63:0] sig_wdata = '0;
  logic [63:0] sig_rdata;

  sram_1p_512x64 u_signature (
    .clk(clk),
    .en(sig_en),
    .we(sig_we),
    .addr(sig_addr),
    .wdata(sig_wdata),
    .rdata(sig_rdata)
  );

  function automatic logic [63:0] pattern(input int index, input int salt);
    return {16'(index * 7 + salt), 16'(index ^ 16'h5A5A), 16'(~index), 16'(index + salt * 3)};
  endfunction

  task automatic check(input string what, input int index, input logic [63:0] seen, input logic [63:0] expected);
    if (seen !== expected) begin
      errors++;
      if (errors < 10) begin
        $display("BENCH FAIL %s word %0d: read %h expected %h", what, index, seen, expected);
      end
    end
  endtask

  initial begin
    repeat (3) @(posedge clk);

    // fill every word of the clk-domain memories
    for (int i = 0; i < 512; i++) begin
      @(negedge clk);
      bank_en_b = i < 256;
      bank_addr_b = 8'(i);
      bank_wdata_b = 32'(pattern(i, 1));
      hist_en_b = 1'b1;
      hist_addr_b = 9'(i);
      hist_wdata_b = 16'(pattern(i, 2));
      evt_en_w = 1'b1;
      evt_addr_w = 9'(i);
      evt_wdata_w = 32'(pattern(i, 3));
      sig_en = 1'b1;
      sig_we = 1'b1;
      sig_addr = 9'(i);
      sig_wdata = pattern(i, 4);
    end
    @(negedge clk);
    bank_en_b = 1'b0;
    hist_en_b = 1'b0;
    evt_en_w = 1'b0;
    sig_en = 1'b0;
    sig_we = 1'b0;

    // read back in the other order, data the cycle after the address
    for (int i = 511; i >= 0; i--) begin
      @(negedge clk);
      bank_en_a = i < 256;
      bank_addr_a = 8'(i);
      hist_en_a = 1'b1;
      hist_addr_a = 9'(i);
      sig_en = 1'b1;
      sig_addr = 9'(i);
      @(negedge clk);
      bank_en_a = 1'b0;
      hist_en_a = 1'b0;
      sig_en = 1'b0;
      if (i < 256) begin
        check("bank", i, 64'(bank_rdata_a), pattern(i, 1) & 64'hFFFF_FFFF);
      end
      check("hist", i, 64'(hist_rdata_a), pattern(i, 2) & 64'hFFFF);
      check("signature", i, sig_rdata, pattern(i, 4));
    end

    // read data holds while the port is idle and across a write of the single port
    @(negedge clk);
    sig_en = 1'b1;
    sig_we = 1'b1;
    sig_addr = 9'd3;
    sig_wdata = 64'h0123_4567_89AB_CDEF;
    @(negedge clk);
    sig_en = 1'b0;
    sig_we = 1'b0;
    check("signature hold", 0, sig_rdata, pattern(0, 4));
    @(negedge clk);
    sig_en = 1'b1;
    sig_addr = 9'd3;
    @(negedge clk);
    sig_en = 1'b0;
    check("signature rewrite", 3, sig_rdata, 64'h0123_4567_89AB_CDEF);

    // event buffer read on the uplink clock
    for (int i = 0; i < 512; i++) begin
      @(negedge up_clk);
      evt_en_r = 1'b1;
      evt_addr_r = 9'(i);
      @(negedge up_clk);
      evt_en_r = 1'b0;
      check("events", i, 64'(evt_rdata_r), pattern(i, 3) & 64'hFFFF_FFFF);
    end

    if (errors == 0) begin
      $display("sram wrappers: 256 bank, 512 hist, 512 event and 512 signature words read back");
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d mismatches", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
