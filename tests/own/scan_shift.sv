module scan_shift #(
  parameter int CHAINS = 2,
  parameter int PATTERN = 128,
  parameter int SLACK = 64
) (
  input  logic              clock,
  input  logic              start,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  output logic              done
);

  int expected [CHAINS];
  int measured [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  int first_bad [CHAINS];
  bit pattern [CHAINS][PATTERN];
  int cycles;
  int failures;
  logic seen;

  // expected lengths and the random pattern of each chain; the first bit is the marker
  initial begin
    int seed;
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected[chain])) begin
        $display("SCAN ERROR chain %0d has no expected length", chain);
        $fatal(1);
      end
      cycles = expected[chain] > cycles ? expected[chain] : cycles;
    end
    cycles += PATTERN + SLACK;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain][0] = 1'b1;
      for (int bit_index = 1; bit_index < PATTERN; bit_index++)
        pattern[chain][bit_index] = $urandom_range(1);
      measured[chain] = -1;
      mismatches[chain] = 0;
      unknown[chain] = 0;
      first_bad[chain] = -1;
    end
  end

  // bit m enters before rising edge m, so a chain of L flops shows bit m - L at falling edge m
  initial begin
    scan_in = '0;
    done = 1'b0;
    wait (start);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen = scan_out[chain];
        if (measured[chain] < 0) begin
          if (seen === 1'b1)
            measured[chain] = cycle;
        end
        if (measured[chain] >= 0 && cycle - measured[chain] < PATTERN) begin
          if (seen !== 1'b0 && seen !== 1'b1)
            unknown[chain]++;
          if (seen !== pattern[chain][cycle - measured[chain]]) begin
            mismatches[chain]++;
            if (first_bad[chain] < 0)
              first_bad[chain] = cycle - measured[chain];
          end
        end
        scan_in[chain] = cycle < PATTERN ? pattern[chain][cycle] : 1'b0;
      end
    end

    // verdict per chain
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (measured[chain] < 0) begin
        $display("SCAN FAIL chain %0d: pattern never reached scan_out[%0d] in %0d cycles, expected %0d flops",
                 chain, chain, cycles, expected[chain]);
        failures++;
      end else if (cycles - measured[chain] < PATTERN) begin
        $display("SCAN FAIL chain %0d: %0d flops, expected %0d, too long to compare the pattern",
                 chain, measured[chain], expected[chain]);
        failures++;
      end else if (measured[chain] != expected[chain] || mismatches[chain] != 0) begin
        $display("SCAN FAIL chain %0d: %0d flops, expected %0d, %0d of %0d pattern bits wrong (%0d unknown, first at bit %0d)",
                 chain, measured[chain], expected[chain], mismatches[chain], PATTERN, unknown[chain], first_bad[chain]);
        failures++;
      end else begin
        $display("SCAN PASS chain %0d: %0d flops, %0d pattern bits matched", chain, measured[chain], PATTERN);
      end
    end
    $display("SCAN DONE %0d chains, %0d failed, %0d cycles", CHAINS, failures, cycles);
    done = 1'b1;
  end

endmodule
