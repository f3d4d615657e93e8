`timescale 1ns / 1ps

module ninth_rate_tb;

  localparam int BURST_DROPS = 3;

  // the sign-off bench drives the case and checks its counters
  ddc_tb bench ();

  int limit = 7;
  string test_name;

  initial begin
    if (!$value$plusargs("ninth_run=%d", limit))
      limit = 7;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
  end

  // drops of the four banks, two bits each, in the cycle the bank writes its word
  logic [7:0] bank_ninth;

  assign bank_ninth = bench.dut.u_bins.bank_ninth;

  int cycle = 0;
  int total = 0;
  int most = 0;
  int busy_cycles = 0;
  int length = 0;
  int longest = 0;
  int longest_end = 0;
  int bursts = 0;
  int unknown = 0;

  always @(posedge bench.clk) begin
    automatic int drops = $countones(bank_ninth);
    cycle++;
    if ($isunknown(bank_ninth) && bench.dut.rst_n === 1'b1)
      unknown++;
    total += drops;
    if (drops > most)
      most = drops;

    if (drops >= BURST_DROPS) begin
      busy_cycles++;
      length++;
      if (length == limit)
        bursts++;
      if (length > longest) begin
        longest = length;
        longest_end = cycle;
      end
    end else begin
      length = 0;
    end
  end

  final begin
    $display("%s: longest run of %0d cycles with %0d or more ninth drops ended at cycle %0d", test_name, longest,
             BURST_DROPS, longest_end);
    $display("FIGURE ninth_rate_longest_run %0d", longest);
    $display("FIGURE ninth_rate_busy_cycles %0d", busy_cycles);
    $display("FIGURE ninth_rate_most %0d", most);
    $display("FIGURE ninth_rate_total %0d", total);
    $display("FIGURE ninth_rate_bursts %0d", bursts);
    if (longest < limit || unknown > 0) begin
      $display("FAIL %s: longest run %0d cycles, limit %0d, %0d cycles with unknown drops", test_name, longest, limit,
               unknown);
      $error("ninth rate check failed");
    end else begin
      $display("PASS %s: %0d runs of at least %0d cycles with %0d or more drops, longest %0d", test_name, bursts,
               limit, BURST_DROPS, longest);
    end
  end

endmodule
