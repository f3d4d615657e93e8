module unknown_watch #(
  parameter int WIDTH = 1,
  parameter string NAME = "output"
) (
  input logic             clock,
  input logic             active,
  input logic             report,
  input logic [WIDTH-1:0] value
);

  int samples = 0;
  int unknown = 0;
  realtime first = 0.0;
  logic [WIDTH-1:0] bad_bits = '0;

  always @(negedge clock) begin
    if (active) begin
      samples++;
      if ($isunknown(value)) begin
        if (unknown == 0)
          first = $realtime;
        unknown++;
        for (int index = 0; index < WIDTH; index++)
          if ($isunknown(value[index]))
            bad_bits[index] = 1'b1;
      end
    end
  end

  always @(posedge report) begin
    if (samples == 0)
      $display("XCHECK FAIL %s: never sampled", NAME);
    else if (unknown != 0)
      $display("XCHECK FAIL %s: unknown in %0d of %0d samples, first at %0.1f ns, bits %b", NAME, unknown, samples, first, bad_bits);
    else
      $display("XCHECK PASS %s: known in all %0d samples, last %h", NAME, samples, value);
  end

endmodule
