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

  localparam int CW = $clog2(DEPTH + 1);

  // entries shift towards entry 0, which is the oldest
  logic [DEPTH-1:0] valid;
  logic [16:0]      quad [DEPTH];
  logic [3:0]       sector [DEPTH];
  logic [CW-1:0]    count;
  logic             have_last;
  logic [3:0]       last;

  logic [9:0]       behind;
  logic             new0;
  logic             new1;
  logic [CW-1:0]    kept;
  logic             keep0;
  logic             keep1;
  logic [DEPTH-1:0] next_valid;
  logic [16:0]      next_quad [DEPTH];
  logic [3:0]       next_sector [DEPTH];

  // pop every head entry at or before the sweep's quad, one per cycle. An entry is never more than 255 quads from
  // the sweep, so ten bits of the distance decide.
  assign behind = sweep_quad[9:0] - quad[0][9:0];
  assign pop = !clear && valid[0] && !behind[9];
  assign pop_sector = sector[0];

  // push on a change of sector, and for the first sample after a reset or restart
  assign new0 = push_valid[0] && (clear || !have_last || push_sector0 != last);
  assign new1 = push_valid[1] && (push_valid[0] ? push_sector1 != push_sector0 : (clear || !have_last || push_sector1 != last));
  assign kept = clear ? '0 : count - CW'(pop);
  assign keep0 = new0 && (clear || pop || count != CW'(DEPTH));
  assign keep1 = new1 && (clear ? 1'b1 : kept + CW'(keep0) < CW'(DEPTH));
  assign lost = {new1 && !keep1, new0 && !keep0};

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (clear) begin
        next_valid[i] = 1'b0;
        next_quad[i] = quad[i];
        next_sector[i] = sector[i];
      end else if (pop && i + 1 < DEPTH) begin
        next_valid[i] = valid[i + 1];
        next_quad[i] = quad[i + 1];
        next_sector[i] = sector[i + 1];
      end else if (pop) begin
        next_valid[i] = 1'b0;
        next_quad[i] = quad[i];
        next_sector[i] = sector[i];
      end else begin
        next_valid[i] = valid[i];
        next_quad[i] = quad[i];
        next_sector[i] = sector[i];
      end
      if (keep0 && CW'(i) == kept) begin
        next_valid[i] = 1'b1;
        next_quad[i] = push_quad0;
        next_sector[i] = push_sector0;
      end
      if (keep1 && CW'(i) == kept + CW'(keep0)) begin
        next_valid[i] = 1'b1;
        next_quad[i] = push_quad1;
        next_sector[i] = push_sector1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      count <= '0;
      have_last <= 1'b0;
      last <= '0;
    end else begin
      valid <= next_valid;
      count <= kept + CW'(keep0) + CW'(keep1);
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
    for (int i = 0; i < DEPTH; i++) begin
      quad[i] <= next_quad[i];
      sector[i] <= next_sector[i];
    end
  end

endmodule
