module sram_2p_512x16 (
  input  logic        clk_a,
  input  logic        en_a,
  input  logic [8:0]  addr_a,
  output logic [15:0] rdata_a,
  input  logic        clk_b,
  input  logic        en_b,
  input  logic [8:0]  addr_b,
  input  logic [15:0] wdata_b
);

  // the macro does not resolve a read and a write of one word in the same cycle, so users keep them apart
  RM_IHPSG13_2P_512x16_c2_bm_bist u_macro (
    .A_CLK(clk_a),
    .A_MEN(en_a),
    .A_WEN(1'b0),
    .A_REN(en_a),
    .A_ADDR(addr_a),
    .A_DIN({16{1'b0}}),
    .A_DLY(1'b1),
    .A_DOUT(rdata_a),
    .A_BM({16{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR({9{1'b0}}),
    .A_BIST_DIN({16{1'b0}}),
    .A_BIST_BM({16{1'b0}}),
    .B_CLK(clk_b),
    .B_MEN(en_b),
    .B_WEN(en_b),
    .B_REN(1'b0),
    .B_ADDR(addr_b),
    .B_DIN(wdata_b),
    .B_DLY(1'b1),
    .B_DOUT(),
    .B_BM({16{1'b1}}),
    .B_BIST_CLK(1'b0),
    .B_BIST_EN(1'b0),
    .B_BIST_MEN(1'b0),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(1'b0),
    .B_BIST_ADDR({9{1'b0}}),
    .B_BIST_DIN({16{1'b0}}),
    .B_BIST_BM({16{1'b0}})
  );

endmodule
