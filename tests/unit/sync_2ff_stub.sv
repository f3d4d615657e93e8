module sync_2ff #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;
  logic [WIDTH-1:0] last_d;

  // a bit that changed since the previous edge may resolve to its old value, delaying it by one cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= '0;
      stage2 <= '0;
      last_d <= '0;
    end else begin
      for (int index = 0; index < WIDTH; index++) begin
        if (d[index] != last_d[index] && $urandom_range(1) == 0) begin
          stage1[index] <= stage1[index];
        end else begin
          stage1[index] <= d[index];
        end
      end
      last_d <= d;
      stage2 <= stage1;
    end
  end

  assign q = stage2;

endmodule
