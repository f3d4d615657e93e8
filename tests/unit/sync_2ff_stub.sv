module sync_2ff #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  timeunit 1ns;
  timeprecision 1ps;

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;
  logic [WIDTH-1:0] last_d = '0;
  realtime          changed [WIDTH];

  // note when each bit last changed
  always @(d) begin
    for (int index = 0; index < WIDTH; index++) begin
      if (d[index] !== last_d[index]) begin
        changed[index] = $realtime;
      end
    end
    last_d = d;
  end

  // a bit that changed within 300 ps of the edge may resolve to its old value, which delays it by one cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= '0;
      stage2 <= '0;
    end else begin
      for (int index = 0; index < WIDTH; index++) begin
        if ($realtime - changed[index] < 0.3 && $urandom_range(1) == 0) begin
          stage1[index] <= stage1[index];
        end else begin
          stage1[index] <= d[index];
        end
      end
      stage2 <= stage1;
    end
  end

  assign q = stage2;

endmodule
