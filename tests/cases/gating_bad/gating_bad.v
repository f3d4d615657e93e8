module gating_bad (clk,
    load,
    rst_n,
    scan_en,
    d,
    q);
 input clk;
 input load;
 input rst_n;
 input scan_en;
 input [7:0] d;
 output [7:0] q;

 wire clknet_0_clk;
 wire clknet_1_clk;
 wire gated_clk;
 wire clknet_0_gated_clk;
 wire _00001_;
 wire _00002_;
 wire _00003_;
 wire _00004_;
 wire [2:0] count;
 wire [7:0] stage_q;
 wire [7:0] data_q;
 wire [7:0] hold_d;

 sg13g2_buf_8 clkbuf_0_clk (.A(clk),
    .X(clknet_0_clk));
 assign clknet_1_clk = clknet_0_clk;
 sg13g2_slgcp_1 \clockgate$_1  (.GATE(load),
    .SCE(scan_en),
    .CLK(clknet_0_clk),
    .GCLK(gated_clk));
 sg13g2_buf_2 clkbuf_0_gated_clk (.A(gated_clk),
    .X(clknet_0_gated_clk));
 sg13g2_inv_1 _06_ (.A(count[0]),
    .Y(_00001_));
 sg13g2_xor2_1 _07_ (.A(count[0]),
    .B(count[1]),
    .X(_00002_));
 sg13g2_and2_1 _08_ (.A(count[0]),
    .B(count[1]),
    .X(_00004_));
 sg13g2_xor2_1 _09_ (.A(count[2]),
    .B(_00004_),
    .X(_00003_));
 sg13g2_dfrbpq_1 \count[0]$_DFF_PN0_  (.CLK(clknet_0_clk),
    .RESET_B(rst_n),
    .D(_00001_),
    .Q(count[0]));
 sg13g2_dfrbpq_1 \count[1]$_DFF_PN0_  (.CLK(clknet_0_clk),
    .RESET_B(rst_n),
    .D(_00002_),
    .Q(count[1]));
 sg13g2_dfrbpq_1 \count[2]$_DFF_PN0_  (.CLK(clknet_0_clk),
    .RESET_B(rst_n),
    .D(_00003_),
    .Q(count[2]));
 sg13g2_sdfrbpq_1 \stage_q[0]$_DFF_PN0_  (.CLK(clknet_1_clk),
    .RESET_B(rst_n),
    .D(d[0]),
    .SCD(1'b0),
    .SCE(scan_en),
    .Q(stage_q[0]));
 sg13g2_sdfrbpq_1 \stage_q[1]$_DFF_PN0_  (.CLK(clknet_1_clk),
    .RESET_B(rst_n),
    .D(d[1]),
    .SCD(stage_q[0]),
    .SCE(scan_en),
    .Q(stage_q[1]));
 sg13g2_sdfrbpq_1 \stage_q[2]$_DFF_PN0_  (.CLK(clknet_1_clk),
    .RESET_B(rst_n),
    .D(d[2]),
    .SCD(stage_q[1]),
    .SCE(scan_en),
    .Q(stage_q[2]));
 sg13g2_sdfrbpq_1 \stage_q[3]$_DFF_PN0_  (.CLK(clknet_1_clk),
    .RESET_B(rst_n),
    .D(d[3]),
    .SCD(stage_q[2]),
    .SCE(scan_en),
    .Q(stage_q[3]));
 sg13g2_sdfrbpq_1 \stage_q[4]$_DFF_PN0_  (.CLK(clknet_1_clk),
    .RESET_B(rst_n),
    .D(d[4]),
    .SCD(stage_q[3]),
    .SCE(scan_en),
    .Q(stage_q[4]));
 sg13g2_sdfrbpq_1 \stage_q[5]$_DFF_PN0_  (.CLK(clknet_1_clk),
    .RESET_B(rst_n),
    .D(d[5]),
    .SCD(stage_q[4]),
    .SCE(scan_en),
    .Q(stage_q[5]));
 sg13g2_sdfrbpq_1 \stage_q[6]$_DFF_PN0_  (.CLK(clknet_1_clk),
    .RESET_B(rst_n),
    .D(d[6]),
    .SCD(stage_q[5]),
    .SCE(scan_en),
    .Q(stage_q[6]));
 sg13g2_sdfrbpq_1 \stage_q[7]$_DFF_PN0_  (.CLK(clknet_1_clk),
    .RESET_B(rst_n),
    .D(d[7]),
    .SCD(stage_q[6]),
    .SCE(scan_en),
    .Q(stage_q[7]));
 sg13g2_sdfrbpq_1 \data_q[0]$_DFFE_PN0P_  (.CLK(clknet_0_gated_clk),
    .RESET_B(rst_n),
    .D(stage_q[0]),
    .SCD(stage_q[7]),
    .SCE(scan_en),
    .Q(data_q[0]));
 sg13g2_sdfrbpq_1 \data_q[1]$_DFFE_PN0P_  (.CLK(clknet_0_gated_clk),
    .RESET_B(rst_n),
    .D(stage_q[1]),
    .SCD(data_q[0]),
    .SCE(scan_en),
    .Q(data_q[1]));
 sg13g2_sdfrbpq_1 \data_q[2]$_DFFE_PN0P_  (.CLK(clknet_0_gated_clk),
    .RESET_B(rst_n),
    .D(stage_q[2]),
    .SCD(data_q[1]),
    .SCE(scan_en),
    .Q(data_q[2]));
 sg13g2_sdfrbpq_1 \data_q[3]$_DFFE_PN0P_  (.CLK(clknet_0_gated_clk),
    .RESET_B(rst_n),
    .D(stage_q[3]),
    .SCD(data_q[2]),
    .SCE(scan_en),
    .Q(data_q[3]));
 sg13g2_sdfrbpq_1 \data_q[4]$_DFFE_PN0P_  (.CLK(clknet_0_gated_clk),
    .RESET_B(rst_n),
    .D(stage_q[4]),
    .SCD(data_q[3]),
    .SCE(scan_en),
    .Q(data_q[4]));
 sg13g2_sdfrbpq_1 \data_q[5]$_DFFE_PN0P_  (.CLK(clknet_0_gated_clk),
    .RESET_B(rst_n),
    .D(stage_q[5]),
    .SCD(data_q[4]),
    .SCE(scan_en),
    .Q(data_q[5]));
 sg13g2_sdfrbpq_1 \data_q[6]$_DFFE_PN0P_  (.CLK(clknet_0_gated_clk),
    .RESET_B(rst_n),
    .D(stage_q[6]),
    .SCD(data_q[5]),
    .SCE(scan_en),
    .Q(data_q[6]));
 sg13g2_sdfrbpq_1 \data_q[7]$_DFFE_PN0P_  (.CLK(clknet_0_gated_clk),
    .RESET_B(rst_n),
    .D(stage_q[7]),
    .SCD(data_q[6]),
    .SCE(scan_en),
    .Q(data_q[7]));
 sg13g2_mux2_1 _10_ (.A0(q[0]),
    .A1(data_q[0]),
    .S(load),
    .X(hold_d[0]));
 sg13g2_mux2_1 _11_ (.A0(q[1]),
    .A1(data_q[1]),
    .S(load),
    .X(hold_d[1]));
 sg13g2_mux2_1 _12_ (.A0(q[2]),
    .A1(data_q[2]),
    .S(load),
    .X(hold_d[2]));
 sg13g2_mux2_1 _13_ (.A0(q[3]),
    .A1(data_q[3]),
    .S(load),
    .X(hold_d[3]));
 sg13g2_mux2_1 _14_ (.A0(q[4]),
    .A1(data_q[4]),
    .S(load),
    .X(hold_d[4]));
 sg13g2_mux2_1 _15_ (.A0(q[5]),
    .A1(data_q[5]),
    .S(load),
    .X(hold_d[5]));
 sg13g2_mux2_1 _16_ (.A0(q[6]),
    .A1(data_q[6]),
    .S(load),
    .X(hold_d[6]));
 sg13g2_mux2_1 _17_ (.A0(q[7]),
    .A1(data_q[7]),
    .S(load),
    .X(hold_d[7]));
 sg13g2_dfrbpq_1 \hold_q[0]$_DFFE_PN0P_  (.CLK(clk),
    .RESET_B(rst_n),
    .D(hold_d[0]),
    .Q(q[0]));
 sg13g2_dfrbpq_1 \hold_q[1]$_DFFE_PN0P_  (.CLK(clk),
    .RESET_B(rst_n),
    .D(hold_d[1]),
    .Q(q[1]));
 sg13g2_dfrbpq_1 \hold_q[2]$_DFFE_PN0P_  (.CLK(clk),
    .RESET_B(rst_n),
    .D(hold_d[2]),
    .Q(q[2]));
 sg13g2_dfrbpq_1 \hold_q[3]$_DFFE_PN0P_  (.CLK(clk),
    .RESET_B(rst_n),
    .D(hold_d[3]),
    .Q(q[3]));
 sg13g2_dfrbpq_1 \hold_q[4]$_DFFE_PN0P_  (.CLK(clk),
    .RESET_B(rst_n),
    .D(hold_d[4]),
    .Q(q[4]));
 sg13g2_dfrbpq_1 \hold_q[5]$_DFFE_PN0P_  (.CLK(clk),
    .RESET_B(rst_n),
    .D(hold_d[5]),
    .Q(q[5]));
 sg13g2_dfrbpq_1 \hold_q[6]$_DFFE_PN0P_  (.CLK(clk),
    .RESET_B(rst_n),
    .D(hold_d[6]),
    .Q(q[6]));
 sg13g2_dfrbpq_1 \hold_q[7]$_DFFE_PN0P_  (.CLK(clk),
    .RESET_B(rst_n),
    .D(hold_d[7]),
    .Q(q[7]));
endmodule
