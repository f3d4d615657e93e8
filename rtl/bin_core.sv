module bin_core #(
  parameter int LANES = 2,
  parameter int SKID_DEPTH = 12
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                l0_valid,
  input  logic                l0_epoch,
  input  logic                l0_offgrid,
  input  logic [18:0]         l0_pos,
  input  logic [3:0]          l0_sector,
  input  logic [47:0]         l0_pol,
  input  logic                l1_valid,
  input  logic                l1_epoch,
  input  logic                l1_offgrid,
  input  logic [18:0]         l1_pos,
  input  logic [3:0]          l1_sector,
  input  logic [47:0]         l1_pol,
  input  logic                core_ready,
  input  logic [7:0]          cfg_lag,
  output logic                win_epoch,
  output logic                pb_valid,
  output logic [1:0]          pb_index,
  output logic                pb_line_start,
  output logic                pb_dir,
  output logic [3:0]          pb_sector,
  output logic [7:0]          pb_die,
  output logic [10:0]         pb_pixel,
  output logic [4*LANES-1:0]  pb_count,
  output logic [60*LANES-1:0] pb_sum,
  output logic                bank_rd,
  output logic [1:0]          acc_inc,
  output logic [3:0]          ninth_inc,
  output logic [1:0]          skid_inc,
  output logic [1:0]          behind_inc,
  output logic [1:0]          offgrid_inc,
  output logic [1:0]          notready_inc,
  output logic                restart_inc,
  output logic [1:0]          posq_inc
);

  logic [16:0]  sp;
  logic         win_live;
  logic [16:0]  win_head_quad;
  logic         win_to_head;
  logic         win_load;
  logic [16:0]  win_sp;
  logic         win_dir;
  logic [3:0]   win_sector;
  logic [7:0]   win_lag;
  logic         arb_hazard;
  logic [3:0]   bank_hazard;
  logic         pq_clear;
  logic [1:0]   pq_valid;
  logic [16:0]  pq_quad0;
  logic [3:0]   pq_sector0;
  logic [16:0]  pq_quad1;
  logic [3:0]   pq_sector1;
  logic [7:0]   look_addr0;
  logic [7:0]   look_addr1;
  logic [3:0]   look_occ0;
  logic [3:0]   look_occ1;
  logic [3:0]   issued;
  logic [31:0]  issued_addr;
  logic [31:0]  op_addr;
  logic [3:0]   op_repeat;
  logic [3:0]   op_issue;
  logic [3:0]   op_two;
  logic [191:0] op_data0;
  logic [191:0] op_data1;
  logic         evict;
  logic [3:0]   evict_occ;
  logic [3:0]   sweep_rd;
  logic [31:0]  sweep_addr;
  logic [3:0]   late_rd;
  logic [31:0]  late_addr;
  logic [255:0] bank_rdata;
  logic [7:0]   bank_ninth;

  bin_arb #(
    .SKID_DEPTH(SKID_DEPTH)
  ) u_arb (
    .clk(clk),
    .rst_n(rst_n),
    .l0_valid(l0_valid),
    .l0_epoch(l0_epoch),
    .l0_offgrid(l0_offgrid),
    .l0_pos(l0_pos),
    .l0_sector(l0_sector),
    .l0_pol(l0_pol),
    .l1_valid(l1_valid),
    .l1_epoch(l1_epoch),
    .l1_offgrid(l1_offgrid),
    .l1_pos(l1_pos),
    .l1_sector(l1_sector),
    .l1_pol(l1_pol),
    .core_ready(core_ready),
    .cfg_lag(cfg_lag),
    .sp(sp),
    .win_live(win_live),
    .win_head_quad(win_head_quad),
    .win_to_head(win_to_head),
    .win_load(win_load),
    .win_sp(win_sp),
    .win_dir(win_dir),
    .win_epoch(win_epoch),
    .win_sector(win_sector),
    .win_lag(win_lag),
    .hazard(arb_hazard),
    .pq_clear(pq_clear),
    .pq_valid(pq_valid),
    .pq_quad0(pq_quad0),
    .pq_sector0(pq_sector0),
    .pq_quad1(pq_quad1),
    .pq_sector1(pq_sector1),
    .look_addr0(look_addr0),
    .look_addr1(look_addr1),
    .look_occ0(look_occ0),
    .look_occ1(look_occ1),
    .issued(issued),
    .issued_addr(issued_addr),
    .op_addr(op_addr),
    .op_repeat(op_repeat),
    .op_issue(op_issue),
    .op_two(op_two),
    .op_data0(op_data0),
    .op_data1(op_data1),
    .sweep_rd(sweep_rd),
    .late_rd(late_rd),
    .late_addr(late_addr),
    .bank_ninth(bank_ninth),
    .acc_inc(acc_inc),
    .ninth_inc(ninth_inc),
    .skid_inc(skid_inc),
    .behind_inc(behind_inc),
    .offgrid_inc(offgrid_inc),
    .notready_inc(notready_inc),
    .restart_inc(restart_inc)
  );

  for (genvar b = 0; b < 4; b++) begin : g_bank
    bin_bank u_bank (
      .clk(clk),
      .rst_n(rst_n),
      .look_addr0(look_addr0),
      .look_addr1(look_addr1),
      .look_occ0(look_occ0[b]),
      .look_occ1(look_occ1[b]),
      .op_addr(op_addr[8 * b +: 8]),
      .op_repeat(op_repeat[b]),
      .op_issue(op_issue[b]),
      .op_two(op_two[b]),
      .op_data0(op_data0[48 * b +: 48]),
      .op_data1(op_data1[48 * b +: 48]),
      .evict(evict),
      .evict_addr(sp[7:0]),
      .evict_occ(evict_occ[b]),
      .evict_hazard(bank_hazard[b]),
      .issued(issued[b]),
      .issued_addr(issued_addr[8 * b +: 8]),
      .sweep_rd(sweep_rd[b]),
      .sweep_addr(sweep_addr[8 * b +: 8]),
      .rdata(bank_rdata[64 * b +: 64]),
      .ninth(bank_ninth[2 * b +: 2])
    );
  end

  bin_sweep #(
    .LANES(LANES)
  ) u_sweep (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_lag(win_lag),
    .win_live(win_live),
    .win_head_quad(win_head_quad),
    .win_to_head(win_to_head),
    .win_load(win_load),
    .win_sp(win_sp),
    .win_dir(win_dir),
    .win_sector(win_sector),
    .hold(arb_hazard || |bank_hazard),
    .sp(sp),
    .pq_clear(pq_clear),
    .pq_valid(pq_valid),
    .pq_quad0(pq_quad0),
    .pq_sector0(pq_sector0),
    .pq_quad1(pq_quad1),
    .pq_sector1(pq_sector1),
    .posq_inc(posq_inc),
    .evict(evict),
    .evict_occ(evict_occ),
    .sweep_rd(sweep_rd),
    .sweep_addr(sweep_addr),
    .late_rd(late_rd),
    .late_addr(late_addr),
    .bank_rdata(bank_rdata),
    .bank_rd(bank_rd),
    .pb_valid(pb_valid),
    .pb_index(pb_index),
    .pb_line_start(pb_line_start),
    .pb_dir(pb_dir),
    .pb_sector(pb_sector),
    .pb_die(pb_die),
    .pb_pixel(pb_pixel),
    .pb_count(pb_count),
    .pb_sum(pb_sum)
  );

endmodule
