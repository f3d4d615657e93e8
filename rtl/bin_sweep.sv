module bin_sweep #(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [7:0]           cfg_lag,
  input  logic                 win_live,
  input  logic [16:0]          win_head_quad,
  input  logic                 win_to_head,
  input  logic                 win_load,
  input  logic [16:0]          win_sp,
  input  logic                 win_dir,
  input  logic [3:0]           win_sector,
  input  logic                 hold,
  output logic [16:0]          sp,
  input  logic                 pq_clear,
  input  logic [1:0]           pq_valid,
  input  logic [16:0]          pq_quad0,
  input  logic [3:0]           pq_sector0,
  input  logic [16:0]          pq_quad1,
  input  logic [3:0]           pq_sector1,
  output logic [1:0]           posq_inc,
  output logic                 evict,
  input  logic [3:0]           evict_occ,
  output logic [3:0]           sweep_rd,
  output logic [31:0]          sweep_addr,
  output logic [3:0]           late_rd,
  output logic [31:0]          late_addr,
  input  logic [255:0]         bank_rdata,
  output logic                 bank_rd,
  output logic                 pb_valid,
  output logic [1:0]           pb_index,
  output logic                 pb_line_start,
  output logic                 pb_dir,
  output logic [3:0]           pb_sector,
  output logic [7:0]           pb_die,
  output logic [10:0]          pb_pixel,
  output logic [4*LANES-1:0]   pb_count,
  output logic [60*LANES-1:0]  pb_sum
);

  // cycles per quad, and the transfer that reads bank b is b / LANES
  localparam int STEPS = 4 / LANES;

  logic        dir;
  logic [3:0]  sector;
  logic        line_pending;
  logic        loaded;
  logic [2:0]  since;
  logic [9:0]  diff;
  logic        avail;
  logic        spaced;
  logic        pq_pop;
  logic [3:0]  pq_sector;
  logic        go;

  // bank read groups, one per transfer
  logic [STEPS-1:0] rd_valid;
  logic [7:0]       rd_addr [STEPS];
  logic [3:0]       rd_occ [STEPS];

  // quad tags from the decision to the pair bus
  logic        t1_valid;
  logic        t2_valid;
  logic        t3_valid;
  logic [16:0] t1_quad;
  logic [16:0] t2_quad;
  logic [16:0] t3_quad;
  logic        t1_line;
  logic        t2_line;
  logic        t3_line;
  logic [3:0]  t1_sector;
  logic [3:0]  t2_sector;
  logic [3:0]  t3_sector;
  logic        t1_dir;
  logic        t2_dir;
  logic        t3_dir;
  logic [3:0]  t1_occ;
  logic [3:0]  t2_occ;
  logic [3:0]  t3_occ;

  logic        e_valid;
  logic [1:0]  e_index;
  logic [16:0] e_quad;
  logic        e_line;
  logic        e_dir;
  logic [3:0]  e_sector;
  logic [3:0]  e_occ;
  logic [1:0]  e_first;
  logic [18:0] e_pos;
  logic [18:0] e_raw;

  pos_queue u_pos_queue (
    .clk(clk),
    .rst_n(rst_n),
    .clear(pq_clear),
    .push_valid(pq_valid),
    .push_quad0(pq_quad0),
    .push_sector0(pq_sector0),
    .push_quad1(pq_quad1),
    .push_sector1(pq_sector1),
    .sweep_quad(sp),
    .pop(pq_pop),
    .pop_sector(pq_sector),
    .lost(posq_inc)
  );

  // emit quad sp when it is due, spaced, free of pending samples and its sector is known
  // the head is never more than 255 quads from the sweep, so ten bits of the distance decide
  assign diff = win_head_quad[9:0] - sp[9:0];
  assign avail = win_live && !diff[9] && (win_to_head || diff[8:0] > {1'b0, cfg_lag});
  assign spaced = line_pending ? since >= 3'(STEPS + 1) : since >= 3'(STEPS - 1);
  // the head of a new window arrives one cycle after its load
  assign go = avail && spaced && !hold && !pq_pop && !loaded;
  assign evict = go;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sp <= '0;
      dir <= 1'b0;
      sector <= '0;
      line_pending <= 1'b0;
      loaded <= 1'b0;
      since <= '1;
    end else begin
      loaded <= win_load;
      if (win_load) begin
        sp <= win_sp;
      end else if (go) begin
        sp <= sp + 17'd1;
      end
      if (win_load) begin
        dir <= win_dir;
        sector <= win_sector;
      end else if (pq_pop) begin
        sector <= pq_sector;
      end
      if (win_load) begin
        line_pending <= 1'b1;
      end else if (go) begin
        line_pending <= 1'b0;
      end
      if (go) begin
        since <= '0;
      end else if (since != '1) begin
        since <= since + 3'd1;
      end
    end
  end

  // bank reads: group k reads k cycles after group 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid <= '0;
    end else begin
      rd_valid[0] <= go;
      for (int k = 1; k < STEPS; k++) begin
        rd_valid[k] <= rd_valid[k - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    rd_addr[0] <= sp[7:0];
    rd_occ[0] <= evict_occ;
    for (int k = 1; k < STEPS; k++) begin
      rd_addr[k] <= rd_addr[k - 1];
      rd_occ[k] <= rd_occ[k - 1];
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      sweep_rd[b] = rd_valid[b / LANES] && rd_occ[b / LANES][b];
      sweep_addr[8 * b +: 8] = rd_addr[b / LANES];
    end
  end

  // a word of a later group is read after the decision, and a first hit of the next lap must not write it first
  always_comb begin
    late_rd = '0;
    late_addr = '0;
    for (int b = 0; b < 4; b++) begin
      for (int k = 0; k < b / LANES; k++) begin
        if (rd_valid[k] && rd_occ[k][b]) begin
          late_rd[b] = 1'b1;
          late_addr[8 * b +: 8] = rd_addr[k];
        end
      end
    end
  end

  // tags follow the reads, as group 0 reads in the cycle after t1 and its data is registered two cycles later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t1_valid <= 1'b0;
      t2_valid <= 1'b0;
      t3_valid <= 1'b0;
      bank_rd <= 1'b0;
    end else begin
      t1_valid <= go;
      t2_valid <= t1_valid;
      t3_valid <= t2_valid;
      bank_rd <= t1_valid;
    end
  end

  always_ff @(posedge clk) begin
    t1_quad <= sp;
    t1_line <= line_pending;
    t1_sector <= sector;
    t1_dir <= dir;
    t1_occ <= evict_occ;
    t2_quad <= t1_quad;
    t2_line <= t1_line;
    t2_sector <= t1_sector;
    t2_dir <= t1_dir;
    t2_occ <= t1_occ;
    t3_quad <= t2_quad;
    t3_line <= t2_line;
    t3_sector <= t2_sector;
    t3_dir <= t2_dir;
    t3_occ <= t2_occ;
  end

  // transfers of the quad
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e_valid <= 1'b0;
      e_index <= '0;
      e_quad <= '0;
      e_line <= 1'b0;
      e_dir <= 1'b0;
      e_sector <= '0;
      e_occ <= '0;
    end else if (t3_valid) begin
      e_valid <= 1'b1;
      e_index <= '0;
      e_quad <= t3_quad;
      e_line <= t3_line;
      e_dir <= t3_dir;
      e_sector <= t3_sector;
      e_occ <= t3_occ;
    end else if (e_valid && e_index == 2'(STEPS - 1)) begin
      e_valid <= 1'b0;
    end else if (e_valid) begin
      e_index <= e_index + 2'd1;
    end
  end

  // first pixel of the transfer, within the quad
  assign e_first = 2'(LANES * e_index);

  // raw position of lane 0
  assign e_pos = {e_quad, e_first};
  assign e_raw = e_dir ? ~e_pos : e_pos;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pb_valid <= 1'b0;
      pb_index <= '0;
      pb_line_start <= 1'b0;
      pb_dir <= 1'b0;
      pb_sector <= '0;
      pb_die <= '0;
      pb_pixel <= '0;
      pb_count <= '0;
      pb_sum <= '0;
    end else begin
      pb_valid <= e_valid;
      pb_line_start <= e_valid && e_line && e_index == '0;
      // the bus fields hold between transfers
      if (e_valid) begin
        pb_index <= e_index;
        pb_dir <= e_dir;
        pb_sector <= e_sector;
        pb_die <= e_raw[18:11];
        pb_pixel <= e_raw[10:0];
        for (int l = 0; l < LANES; l++) begin
          for (int c = 0; c < 4; c++) begin
            pb_sum[15 * LANES * c + 15 * l +: 15] <= e_occ[e_first + 2'(l)] ? bank_rdata[64 * (e_first + 2'(l)) + 15 * c +: 15] : 15'd0;
          end
          pb_count[4 * l +: 4] <= e_occ[e_first + 2'(l)] ? bank_rdata[64 * (e_first + 2'(l)) + 60 +: 4] : 4'd0;
        end
      end
    end
  end

endmodule
