module pos_queue #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [1:0]  push_valid,
  input  logic [16:0] push_quad0,
  input  logic [3:0]  push_sector0,
  input  logic [16:0] push_quad1,
  input  logic [3:0]  push_sector1,
  input  logic [16:0] sweep_quad,
  output logic        pop,
  output logic [3:0]  pop_sector,
  output logic [1:0]  lost
);

  localparam int PW = $clog2(DEPTH);

  logic [16:0]   quad [DEPTH];
  logic [3:0]    sector [DEPTH];
  logic [PW-1:0] rd;
  logic [PW-1:0] wr;
  logic [PW:0]   count;
  logic          have_last;
  logic [3:0]    last;

  logic [16:0]   behind;
  logic          new0;
  logic          new1;
  logic [PW:0]   space;
  logic          keep0;
  logic          keep1;
  logic [PW-1:0] wr1;

  // pop every head entry at or before the sweep's quad, one per cycle
  assign behind = sweep_quad - quad[rd];
  assign pop = !clear && count != '0 && !behind[16];
  assign pop_sector = sector[rd];

  // push on a change of sector, and for the first sample after a reset or restart
  assign new0 = push_valid[0] && (clear || !have_last || push_sector0 != last);
  assign new1 = push_valid[1] && (push_valid[0] ? push_sector1 != push_sector0 : (clear || !have_last || push_sector1 != last));
  assign space = clear ? (PW + 1)'(DEPTH) : (PW + 1)'(DEPTH) - count + (PW + 1)'(pop);
  assign keep0 = new0 && space != '0;
  assign keep1 = new1 && space > (PW + 1)'(keep0);
  assign lost = {new1 && !keep1, new0 && !keep0};
  assign wr1 = clear ? PW'(keep0) : PW'((32'(wr) + 32'(keep0)) % DEPTH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd <= '0;
      wr <= '0;
      count <= '0;
      have_last <= 1'b0;
      last <= '0;
    end else begin
      if (clear) begin
        rd <= '0;
        wr <= PW'(32'(keep0) + 32'(keep1));
        count <= (PW + 1)'(keep0) + (PW + 1)'(keep1);
      end else begin
        if (pop) begin
          rd <= PW'((32'(rd) + 1) % DEPTH);
        end
        wr <= PW'((32'(wr) + 32'(keep0) + 32'(keep1)) % DEPTH);
        count <= count - (PW + 1)'(pop) + (PW + 1)'(keep0) + (PW + 1)'(keep1);
      end
      if (clear) begin
        have_last <= 1'b0;
      end
      if (push_valid[1]) begin
        have_last <= 1'b1;
        last <= push_sector1;
      end else if (push_valid[0]) begin
        have_last <= 1'b1;
        last <= push_sector0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (keep0) begin
      quad[clear ? '0 : wr] <= push_quad0;
      sector[clear ? '0 : wr] <= push_sector0;
    end
    if (keep1) begin
      quad[wr1] <= push_quad1;
      sector[wr1] <= push_sector1;
    end
  end

endmodule
