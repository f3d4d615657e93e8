module bin_arb #(
  parameter int SKID_DEPTH = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         l0_valid,
  input  logic         l0_epoch,
  input  logic         l0_offgrid,
  input  logic [18:0]  l0_pos,
  input  logic [3:0]   l0_sector,
  input  logic [47:0]  l0_pol,
  input  logic         l1_valid,
  input  logic         l1_epoch,
  input  logic         l1_offgrid,
  input  logic [18:0]  l1_pos,
  input  logic [3:0]   l1_sector,
  input  logic [47:0]  l1_pol,
  input  logic         core_ready,
  input  logic [7:0]   cfg_lag,
  input  logic [16:0]  sp,
  output logic         win_live,
  output logic [16:0]  win_head_quad,
  output logic         win_to_head,
  output logic         win_load,
  output logic [16:0]  win_sp,
  output logic         win_dir,
  output logic         win_epoch,
  output logic [3:0]   win_sector,
  output logic [7:0]   win_lag,
  output logic         hazard,
  output logic         pq_clear,
  output logic [1:0]   pq_valid,
  output logic [16:0]  pq_quad0,
  output logic [3:0]   pq_sector0,
  output logic [16:0]  pq_quad1,
  output logic [3:0]   pq_sector1,
  output logic [7:0]   look_addr0,
  output logic [7:0]   look_addr1,
  input  logic [3:0]   look_occ0,
  input  logic [3:0]   look_occ1,
  input  logic [3:0]   issued,
  input  logic [31:0]  issued_addr,
  output logic [31:0]  op_addr,
  output logic [3:0]   op_repeat,
  output logic [3:0]   op_issue,
  output logic [3:0]   op_two,
  output logic [191:0] op_data0,
  output logic [191:0] op_data1,
  input  logic [3:0]   sweep_rd,
  input  logic [3:0]   late_rd,
  input  logic [31:0]  late_addr,
  input  logic [7:0]   bank_ninth,
  output logic [1:0]   acc_inc,
  output logic [3:0]   ninth_inc,
  output logic [1:0]   skid_inc,
  output logic [1:0]   behind_inc,
  output logic [1:0]   offgrid_inc,
  output logic [1:0]   notready_inc,
  output logic         restart_inc
);

  localparam int PW = $clog2(SKID_DEPTH);

  typedef enum logic [1:0] {
    RUN,
    FLUSH,
    REPLAY
  } state_t;

  state_t       state;
  logic         live;
  logic         need;
  logic         ready_q;
  logic         epoch;
  logic         dir;
  logic [18:0]  head;
  logic [8:0]   idle;
  logic [7:0]   lag;

  // held samples of a restart that waits for a flush
  logic         h0_valid;
  logic         h0_epoch;
  logic [18:0]  h0_pos;
  logic [3:0]   h0_sector;
  logic [47:0]  h0_pol;
  logic         h1_valid;
  logic         h1_epoch;
  logic         h1_offgrid;
  logic [18:0]  h1_pos;
  logic [3:0]   h1_sector;
  logic [47:0]  h1_pol;

  // lane registers
  logic         r_ready;
  logic         r0_valid;
  logic         r0_epoch;
  logic         r0_offgrid;
  logic [18:0]  r0_pos;
  logic [3:0]   r0_sector;
  logic [47:0]  r0_pol;
  logic         r1_valid;
  logic         r1_epoch;
  logic         r1_offgrid;
  logic [18:0]  r1_pos;
  logic [3:0]   r1_sector;
  logic [47:0]  r1_pol;

  // window stage inputs
  logic         force0;
  logic         c0_valid;
  logic         c0_epoch;
  logic         c0_offgrid;
  logic [18:0]  c0_pos;
  logic [3:0]   c0_sector;
  logic [47:0]  c0_pol;
  logic         c1_valid;
  logic         c1_epoch;
  logic         c1_offgrid;
  logic [18:0]  c1_pos;
  logic [3:0]   c1_sector;
  logic [47:0]  c1_pol;

  logic         ok0;
  logic         ok1;
  logic         dir0;
  logic         dir1;
  logic [9:0]   head_diff;
  logic         pend;
  logic [18:0]  d0;
  logic         in0;
  logic         behind0;
  logic         restart0;
  logic         hold0;
  logic         now0;
  logic         acc0;
  logic [16:0]  sp0;
  logic [18:0]  d1_old;
  logic [18:0]  d1_new;
  logic [18:0]  d1;
  logic         in1;
  logic         behind1;
  logic         live1;
  logic         need1;
  logic         epoch1;
  logic         dir_1;
  logic         restart1;
  logic         hold1;
  logic         now1;
  logic         acc1;
  logic [16:0]  sp1;
  logic         ahead0;
  logic         ahead1;
  logic [18:0]  lag_pos;
  logic [8:0]   idle_limit;

  // sample registers
  logic         x0_valid;
  logic [9:0]   x0_pos;
  logic [18:0]  x0_place;
  logic         x0_now;
  logic [47:0]  x0_pol;
  logic         x0_occ;
  logic         x0_repeat;
  logic         x0_need;
  logic         x0_stage0;
  logic         x0_stage1;
  logic         x1_valid;
  logic [9:0]   x1_pos;
  logic [18:0]  x1_place;
  logic         x1_now;
  logic [47:0]  x1_pol;
  logic         x1_occ;
  logic         x1_repeat;
  logic         x1_need;
  logic         x1_stage0;
  logic         x1_stage1;
  logic         merge;

  // skid buffer: slots, with an age order between them
  logic [SKID_DEPTH-1:0] sk_valid;
  logic [9:0]   sk_pos [SKID_DEPTH];
  logic [47:0]  sk_pol [SKID_DEPTH];
  logic [SKID_DEPTH-1:0] sk_occ;
  logic [SKID_DEPTH-1:0] sk_repeat;
  logic [SKID_DEPTH-1:0] sk_need;
  logic [SKID_DEPTH-1:0] sk_stage0;
  logic [SKID_DEPTH-1:0] sk_stage1;
  logic [SKID_DEPTH-1:0] sk_older [SKID_DEPTH];
  logic [SKID_DEPTH-1:0] sk_oldest;
  logic [SKID_DEPTH-1:0] sk_served;
  logic [SKID_DEPTH-1:0] sk_free;
  logic [SKID_DEPTH-1:0] slot0;
  logic [SKID_DEPTH-1:0] slot1;
  logic [PW:0]  sk_count;
  logic [3:0]   sk_bank;
  logic [9:0]   sk_cand_pos [4];
  logic [47:0]  sk_cand_pol [4];
  logic [3:0]   sk_cand_repeat;
  logic [3:0]   sk_cand_need;
  logic [SKID_DEPTH-1:0] sk_reuse;
  logic [SKID_DEPTH-1:0] put0;
  logic [SKID_DEPTH-1:0] put1;
  logic         free1;
  logic         free2;
  logic         any_served;
  logic [2:0]   served;

  logic [3:0]   sel_skid;
  logic [3:0]   sel_x0;
  logic [3:0]   sel_x1;
  logic [3:0]   op_need;
  logic         x0_go;
  logic         x1_go;
  logic         push0;
  logic         push1;
  logic         keep0;
  logic         keep1;

  // the lanes are registered once more, so the window test starts from flops placed next to it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_ready <= 1'b0;
      r0_valid <= 1'b0;
      r1_valid <= 1'b0;
    end else begin
      r_ready <= core_ready;
      r0_valid <= l0_valid;
      r1_valid <= l1_valid;
    end
  end

  always_ff @(posedge clk) begin
    r0_epoch <= l0_epoch;
    r0_offgrid <= l0_offgrid;
    r0_pos <= l0_pos;
    r0_sector <= l0_sector;
    if (l0_valid) begin
      r0_pol <= l0_pol;
    end
    r1_epoch <= l1_epoch;
    r1_offgrid <= l1_offgrid;
    r1_pos <= l1_pos;
    r1_sector <= l1_sector;
    if (l1_valid) begin
      r1_pol <= l1_pol;
    end
  end

  // window stage inputs: live samples, or the held pair in the replay cycle
  always_comb begin
    force0 = state == REPLAY;
    if (state == REPLAY) begin
      c0_valid = h0_valid;
      c0_epoch = h0_epoch;
      c0_offgrid = 1'b0;
      c0_pos = h0_pos;
      c0_sector = h0_sector;
      c0_pol = h0_pol;
      c1_valid = h1_valid;
      c1_epoch = h1_epoch;
      c1_offgrid = h1_offgrid;
      c1_pos = h1_pos;
      c1_sector = h1_sector;
      c1_pol = h1_pol;
    end else begin
      c0_valid = r0_valid && r_ready && state == RUN;
      c0_epoch = r0_epoch;
      c0_offgrid = r0_offgrid;
      c0_pos = r0_pos;
      c0_sector = r0_sector;
      c0_pol = r0_pol;
      c1_valid = r1_valid && r_ready && state == RUN;
      c1_epoch = r1_epoch;
      c1_offgrid = r1_offgrid;
      c1_pos = r1_pos;
      c1_sector = r1_sector;
      c1_pol = r1_pol;
    end
  end

  assign ok0 = c0_valid && !c0_offgrid;
  assign ok1 = c1_valid && !c1_offgrid;
  assign dir0 = !c0_sector[3];
  assign dir1 = !c1_sector[3];
  assign lag_pos = {9'd0, cfg_lag, 2'b00};

  // the old window still has quads to evict, counting the samples of the last cycle, which the head takes one stage later
  assign head_diff = head[11:2] - sp[9:0];
  assign pend = (live && !head_diff[9]) || x0_valid || x1_valid;

  // sample 0 against the current window
  assign d0 = c0_pos - {sp, 2'b00};
  assign in0 = d0[18:10] == '0;
  assign behind0 = d0[18];
  assign restart0 = ok0 && (force0 || need || !live || c0_epoch != epoch || dir0 != dir || (!in0 && !behind0));
  assign hold0 = restart0 && pend && !force0;
  assign now0 = restart0 && !hold0;
  assign acc0 = now0 || (ok0 && !restart0 && in0);
  assign sp0 = c0_pos[18:2] - {9'd0, cfg_lag};

  // sample 1 against the window that sample 0 leaves
  assign d1_old = c1_pos - {sp, 2'b00};
  assign d1_new = c1_pos - {c0_pos[18:2], 2'b00} + lag_pos;
  assign d1 = now0 ? d1_new : d1_old;
  assign in1 = d1[18:10] == '0;
  assign behind1 = d1[18];
  assign live1 = live || now0;
  assign need1 = need && !now0;
  assign epoch1 = now0 ? c0_epoch : epoch;
  assign dir_1 = now0 ? dir0 : dir;
  assign restart1 = ok1 && !hold0 && (need1 || !live1 || c1_epoch != epoch1 || dir1 != dir_1 || (!in1 && !behind1));
  assign hold1 = restart1 && (acc0 || pend);
  assign now1 = restart1 && !hold1;
  assign acc1 = now1 || (ok1 && !hold0 && !restart1 && in1);
  assign sp1 = c1_pos[18:2] - {9'd0, cfg_lag};

  // the head is the furthest accepted position, taken from the sample registers. A head left behind by a run-on is
  // passed by any new sample.
  function automatic logic is_ahead(input logic [18:0] a, input logic [18:0] b);
    logic [18:0] diff;
    diff = a - b;
    return diff != '0 && !diff[18];
  endfunction

  assign ahead0 = x0_now || (x0_valid && is_ahead(x0_place, head));
  assign ahead1 = x1_now || (x1_valid && (ahead0 ? is_ahead(x1_place, x0_place) : is_ahead(x1_place, head)));

  // window load for the sweep
  assign win_load = now0 || now1;
  assign win_sp = now0 ? sp0 : sp1;
  assign win_dir = now0 ? dir0 : dir1;
  assign win_sector = now0 ? c0_sector : c1_sector;
  assign win_live = live;
  assign win_head_quad = head[18:2];

  // idle run-on
  assign idle_limit = 9'd64 + {lag, 1'b0};
  assign win_lag = lag;
  assign win_to_head = state == FLUSH || idle >= idle_limit;
  assign win_epoch = epoch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live <= 1'b0;
      need <= 1'b0;
      ready_q <= 1'b0;
      epoch <= 1'b0;
      dir <= 1'b0;
      head <= '0;
      idle <= '0;
      lag <= 8'd16;
    end else begin
      ready_q <= r_ready;
      if (r_ready && !ready_q) begin
        need <= 1'b1;
      end else if (win_load) begin
        need <= 1'b0;
      end
      // a new lag applies from the restart that its configuration load brings
      if (win_load) begin
        lag <= cfg_lag;
        live <= 1'b1;
        epoch <= now0 ? c0_epoch : c1_epoch;
        dir <= win_dir;
      end
      if (ahead0 || ahead1) begin
        head <= ahead1 ? x1_place : x0_place;
      end
      if (acc0 || acc1) begin
        idle <= '0;
      end else if (idle != '1) begin
        idle <= idle + 9'd1;
      end
    end
  end

  // restart hold, flush and replay
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= RUN;
      h0_valid <= 1'b0;
      h1_valid <= 1'b0;
    end else begin
      case (state)
        RUN: begin
          if (hold0) begin
            state <= FLUSH;
            h0_valid <= 1'b1;
            h1_valid <= c1_valid;
          end else if (hold1) begin
            state <= FLUSH;
            h0_valid <= 1'b1;
            h1_valid <= 1'b0;
          end
        end
        FLUSH: begin
          if (!pend) begin
            state <= REPLAY;
          end
        end
        default: begin
          if (hold1) begin
            state <= FLUSH;
            h0_valid <= 1'b1;
            h1_valid <= 1'b0;
          end else begin
            state <= RUN;
            h0_valid <= 1'b0;
            h1_valid <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (hold0) begin
      h0_epoch <= c0_epoch;
      h0_pos <= c0_pos;
      h0_sector <= c0_sector;
      h0_pol <= c0_pol;
      h1_epoch <= c1_epoch;
      h1_offgrid <= c1_offgrid;
      h1_pos <= c1_pos;
      h1_sector <= c1_sector;
      h1_pol <= c1_pol;
    end else if (hold1) begin
      h0_epoch <= c1_epoch;
      h0_pos <= c1_pos;
      h0_sector <= c1_sector;
      h0_pol <= c1_pol;
    end
  end

  // position queue pushes are registered, which is safe because the sweep cannot pass their quads before the samples
  // are written
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pq_clear <= 1'b0;
      pq_valid <= '0;
    end else begin
      pq_clear <= win_load;
      pq_valid <= {acc1, acc0};
    end
  end

  always_ff @(posedge clk) begin
    pq_quad0 <= c0_pos[18:2];
    pq_sector0 <= c0_sector;
    pq_quad1 <= c1_pos[18:2];
    pq_sector1 <= c1_sector;
  end

  // count pulses of the window stage
  assign acc_inc = {acc1, acc0};
  assign behind_inc = {ok1 && !hold0 && !restart1 && behind1, ok0 && !restart0 && behind0};
  assign offgrid_inc = {c1_valid && c1_offgrid && !hold0, c0_valid && c0_offgrid};
  assign notready_inc = {r1_valid && (!r_ready || state != RUN), r0_valid && (!r_ready || state != RUN)};
  assign restart_inc = win_load;

  // sample registers, with the flag of the sample's bin read at the window stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x0_valid <= 1'b0;
      x1_valid <= 1'b0;
      x0_occ <= 1'b0;
      x1_occ <= 1'b0;
      x0_stage1 <= 1'b0;
      x1_stage1 <= 1'b0;
    end else begin
      x0_valid <= acc0;
      x1_valid <= acc1;
      x0_occ <= look_occ0[c0_pos[1:0]];
      x1_occ <= look_occ1[c1_pos[1:0]];
      x0_stage1 <= set_before(c0_pos[9:0], issued, issued_addr);
      x1_stage1 <= set_before(c1_pos[9:0], issued, issued_addr);
    end
  end

  always_ff @(posedge clk) begin
    x0_pos <= c0_pos[9:0];
    x0_place <= c0_pos;
    x0_now <= now0;
    if (acc0) begin
      x0_pol <= c0_pol;
    end
    x1_pos <= c1_pos[9:0];
    x1_place <= c1_pos;
    x1_now <= now1;
    if (acc1) begin
      x1_pol <= c1_pol;
    end
  end

  assign look_addr0 = c0_pos[9:2];
  assign look_addr1 = c1_pos[9:2];

  // a waiting sample's flag also takes the access issued in the cycle before
  function automatic logic set_before(input logic [9:0] pos, input logic [3:0] valid, input logic [31:0] addr);
    return valid[pos[1:0]] && addr[8 * pos[1:0] +: 8] == pos[9:2];
  endfunction

  // A repeat hit reads port A unless one of the two accesses ahead of it in its bank's pipeline writes its word, in
  // which case the bank forwards that result. Only a read needs port A free of the sweep. The access issued in the
  // cycle before is in the bank's first stage (issued); the one issued two cycles before is in the second, which held
  // it as the first stage in the cycle before, so each waiting sample registers its match with the first stage for
  // one cycle (stage1).
  assign x0_stage0 = set_before(x0_pos, issued, issued_addr);
  assign x1_stage0 = set_before(x1_pos, issued, issued_addr);
  assign x0_repeat = x0_occ || x0_stage0;
  assign x1_repeat = x1_occ || x1_stage0;
  assign x0_need = x0_repeat && !x0_stage0 && !x0_stage1;
  assign x1_need = x1_repeat && !x1_stage0 && !x1_stage1;
  assign merge = x0_valid && x1_valid && x0_pos == x1_pos;

  // the oldest entry of each bank is its candidate
  always_comb begin
    sk_bank = '0;
    for (int i = 0; i < SKID_DEPTH; i++) begin
      sk_stage0[i] = set_before(sk_pos[i], issued, issued_addr);
      sk_repeat[i] = sk_occ[i] || sk_stage0[i];
      sk_need[i] = sk_repeat[i] && !sk_stage0[i] && !sk_stage1[i];
      if (sk_valid[i]) begin
        sk_bank[sk_pos[i][1:0]] = 1'b1;
      end
    end
    for (int i = 0; i < SKID_DEPTH; i++) begin
      sk_oldest[i] = sk_valid[i];
      for (int j = 0; j < SKID_DEPTH; j++) begin
        if (sk_valid[j] && sk_pos[j][1:0] == sk_pos[i][1:0] && sk_older[j][i]) begin
          sk_oldest[i] = 1'b0;
        end
      end
    end
    for (int b = 0; b < 4; b++) begin
      sk_cand_pos[b] = '0;
      sk_cand_pol[b] = '0;
      sk_cand_repeat[b] = 1'b0;
      sk_cand_need[b] = 1'b0;
      for (int i = 0; i < SKID_DEPTH; i++) begin
        if (sk_oldest[i] && sk_pos[i][1:0] == 2'(b)) begin
          sk_cand_pos[b] = sk_cand_pos[b] | sk_pos[i];
          sk_cand_pol[b] = sk_cand_pol[b] | sk_pol[i];
          sk_cand_repeat[b] = sk_cand_repeat[b] | sk_repeat[i];
          sk_cand_need[b] = sk_cand_need[b] | sk_need[i];
        end
      end
    end
  end

  // per-bank arbitration, oldest skid entry first, then sample 0 or the merged pair, then sample 1
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      sel_skid[b] = sk_bank[b];
      sel_x0[b] = !sk_bank[b] && x0_valid && x0_pos[1:0] == 2'(b);
      sel_x1[b] = !sk_bank[b] && x1_valid && x1_pos[1:0] == 2'(b) && !(x0_valid && x0_pos[1:0] == 2'(b));
      if (sel_skid[b]) begin
        op_addr[8 * b +: 8] = sk_cand_pos[b][9:2];
        op_data0[48 * b +: 48] = sk_cand_pol[b];
        op_repeat[b] = sk_cand_repeat[b];
        op_need[b] = sk_cand_need[b];
      end else if (sel_x0[b]) begin
        op_addr[8 * b +: 8] = x0_pos[9:2];
        op_data0[48 * b +: 48] = x0_pol;
        op_repeat[b] = x0_repeat;
        op_need[b] = x0_need;
      end else begin
        op_addr[8 * b +: 8] = x1_pos[9:2];
        op_data0[48 * b +: 48] = x1_pol;
        op_repeat[b] = x1_repeat;
        op_need[b] = x1_need;
      end
      op_data1[48 * b +: 48] = x1_pol;
      op_two[b] = sel_x0[b] && merge;
      // the sweep's read has priority on port a, and its later reads of a quad on the word
      op_issue[b] = (sel_skid[b] || sel_x0[b] || sel_x1[b]) && !(op_need[b] && sweep_rd[b]);
      op_issue[b] = op_issue[b] && !(late_rd[b] && late_addr[8 * b +: 8] == op_addr[8 * b +: 8]);
    end
  end

  assign x0_go = |(sel_x0 & op_issue);
  assign x1_go = |((sel_x1 | (sel_x0 & {4{merge}})) & op_issue);
  assign push0 = x0_valid && !x0_go;
  assign push1 = x1_valid && !x1_go;

  // New entries take places that were free at the start of the cycle, and at most one place of an entry served in
  // the cycle: the oldest entry of the lowest bank that serves one. Places free at the start come first, so the late
  // grant steers only the choice of the reused place.
  always_comb begin
    served = '0;
    for (int i = 0; i < SKID_DEPTH; i++) begin
      sk_served[i] = sk_oldest[i] && op_issue[sk_pos[i][1:0]];
      sk_free[i] = !sk_valid[i];
      served = served + 3'(sk_served[i]);
    end
    slot0 = '0;
    slot1 = '0;
    for (int i = SKID_DEPTH - 1; i >= 0; i--) begin
      if (sk_free[i]) begin
        slot1 = slot0;
        slot0 = '0;
        slot0[i] = 1'b1;
      end
    end
    sk_reuse = '0;
    for (int b = 3; b >= 0; b--) begin
      if (sk_bank[b] && op_issue[b]) begin
        for (int i = 0; i < SKID_DEPTH; i++) begin
          sk_reuse[i] = sk_oldest[i] && sk_pos[i][1:0] == 2'(b);
        end
      end
    end
  end

  assign any_served = |(sk_bank & op_issue);
  assign free1 = sk_count != (PW + 1)'(SKID_DEPTH);
  assign free2 = sk_count < (PW + 1)'(SKID_DEPTH - 1);
  assign keep0 = push0 && (free1 || any_served);
  assign keep1 = push1 && (keep0 ? free2 || (free1 && any_served) : free1 || any_served);
  assign skid_inc = {push1 && !keep1, push0 && !keep0};

  // the first kept sample takes slot0, or the reused place when none is free; a second takes slot1, or the reused
  // place when one was free
  always_comb begin
    put0 = '0;
    put1 = '0;
    if (keep0) begin
      put0 = free1 ? slot0 : sk_reuse;
    end
    if (keep1) begin
      if (keep0) begin
        put1 = free2 ? slot1 : sk_reuse;
      end else begin
        put1 = free1 ? slot0 : sk_reuse;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sk_valid <= '0;
      sk_occ <= '0;
      sk_stage1 <= '0;
      sk_count <= '0;
      for (int i = 0; i < SKID_DEPTH; i++) begin
        sk_older[i] <= '0;
      end
    end else begin
      sk_count <= sk_count - (PW + 1)'(served) + (PW + 1)'(keep0) + (PW + 1)'(keep1);
      for (int i = 0; i < SKID_DEPTH; i++) begin
        if (put0[i]) begin
          sk_valid[i] <= 1'b1;
          sk_occ[i] <= x0_repeat;
          sk_stage1[i] <= x0_stage0;
          sk_older[i] <= put1;
        end else if (put1[i]) begin
          sk_valid[i] <= 1'b1;
          sk_occ[i] <= x1_repeat;
          sk_stage1[i] <= x1_stage0;
          sk_older[i] <= '0;
        end else begin
          sk_valid[i] <= sk_valid[i] && !sk_served[i];
          sk_occ[i] <= sk_repeat[i];
          sk_stage1[i] <= sk_stage0[i];
          // every waiting entry is older than the new ones
          sk_older[i] <= sk_older[i] | put0 | put1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SKID_DEPTH; i++) begin
      if (put0[i]) begin
        sk_pos[i] <= x0_pos;
        sk_pol[i] <= x0_pol;
      end else if (put1[i]) begin
        sk_pos[i] <= x1_pos;
        sk_pol[i] <= x1_pol;
      end
    end
  end

  // eviction hazard from samples for the sweep's word at the window stage, in the sample registers or in the skid buffer
  always_comb begin
    hazard = (c0_valid && c0_pos[9:2] == sp[7:0]) || (c1_valid && c1_pos[9:2] == sp[7:0]);
    hazard = hazard || (x0_valid && x0_pos[9:2] == sp[7:0]) || (x1_valid && x1_pos[9:2] == sp[7:0]);
    for (int i = 0; i < SKID_DEPTH; i++) begin
      hazard = hazard || (sk_valid[i] && sk_pos[i][9:2] == sp[7:0]);
    end
  end

  // ninth-hit drops of the banks, every one counted in its cycle: up to two from each bank
  always_comb begin
    ninth_inc = '0;
    for (int i = 0; i < 8; i++) begin
      ninth_inc = ninth_inc + 4'(bank_ninth[i]);
    end
  end

  // every bank with skid entries has exactly one oldest among them, from the second cycle on, since the first
  // can come before the reset
  for (genvar b = 0; b < 4; b++) begin : g_oldest_check
    logic [SKID_DEPTH-1:0] in_bank;

    always_comb begin
      for (int i = 0; i < SKID_DEPTH; i++) begin
        in_bank[i] = sk_valid[i] && sk_pos[i][1:0] == 2'(b);
      end
    end

    one_oldest: assert property (@(posedge clk) disable iff (!rst_n)
        1'b1 |=> in_bank == '0 || $onehot(sk_oldest & in_bank))
        else $error("bin arbiter: bank %0d has skid entries but not exactly one oldest", b);
  end

endmodule
