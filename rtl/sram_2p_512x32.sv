module sram_2p_512x32 (
  input  logic        clk_w,
  input  logic        en_w,
  input  logic [8:0]  addr_w,
  input  logic [31:0] wdata_w,
  input  logic        clk_r,
  input  logic        en_r,
  input  logic [8:0]  addr_r,
  output logic [31:0] rdata_r
);

  // port a writes on the core clock and port b reads on the uplink clock
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK(clk_w),
    .A_MEN(en_w),
    .A_WEN(en_w),
    .A_REN(1'b0),
    .A_ADDR(addr_w),
    .A_DIN(wdata_w),
    .A_DLY(1'b1),
    .A_DOUT(),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR({9{1'b0}}),
    .A_BIST_DIN({32{1'b0}}),
    .A_BIST_BM({32{1'b0}}),
    .B_CLK(clk_r),
    .B_MEN(en_r),
    .B_WEN(1'b0),
    .B_REN(en_r),
    .B_ADDR(addr_r),
    .B_DIN({32{1'b0}}),
    .B_DLY(1'b1),
    .B_DOUT(rdata_r),
    .B_BM({32{1'b1}}),
    .B_BIST_CLK(1'b0),
    .B_BIST_EN(1'b0),
    .B_BIST_MEN(1'b0),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(1'b0),
    .B_BIST_ADDR({9{1'b0}}),
    .B_BIST_DIN({32{1'b0}}),
    .B_BIST_BM({32{1'b0}})
  );

endmodule
