`timescale 1ns/1ps

module clk_gate_tb;

  logic clk = 1'b0;
  logic en = 1'b0;
  logic test_en = 1'b0;
  logic gclk;
  int   gated_edges = 0;
  int   errors = 0;

  always #5 clk = ~clk;

  clk_gate u_gate (
    .clk(clk),
    .en(en),
    .test_en(test_en),
    .gclk(gclk)
  );

  always @(posedge gclk) gated_edges++;

  // the output is low whenever the clock is low
  always @(negedge clk) begin
    #1;
    if (gclk !== 1'b0) begin
      errors++;
      $display("BENCH FAIL gclk %b with the clock low at %0t", gclk, $time);
    end
  end

  task automatic count(input logic enable, input logic test, input int expected);
    @(negedge clk);
    en = enable;
    test_en = test;
    gated_edges = 0;
    repeat (8) @(negedge clk);
    if (gated_edges != expected) begin
      errors++;
      $display("BENCH FAIL en %b test_en %b: %0d gated edges, expected %0d", enable, test, gated_edges, expected);
    end
  endtask

  initial begin
    repeat (2) @(negedge clk);
    count(1'b1, 1'b0, 8);
    count(1'b0, 1'b0, 0);
    count(1'b0, 1'b1, 8);
    count(1'b1, 1'b1, 8);
    count(1'b0, 1'b0, 0);

    // an enable that rises while the clock is high waits for the next cycle
    @(posedge clk);
    #1;
    gated_edges = 0;
    en = 1'b1;
    #3;
    if (gclk !== 1'b0) begin
      errors++;
      $display("BENCH FAIL enable passed through in the high phase");
    end
    @(posedge clk);
    #1;
    if (gated_edges != 1) begin
      errors++;
      $display("BENCH FAIL enable taken late");
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
