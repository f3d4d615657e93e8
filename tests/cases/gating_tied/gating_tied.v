module gating_tied (clk,
    rst_n,
    d,
    q);
 input clk;
 input rst_n;
 input d;
 output q;

 wire spare_low;
 wire spare_high;

 sg13g2_dfrbpq_1 \q$_DFF_PN0_  (.CLK(clk),
    .RESET_B(rst_n),
    .D(d),
    .Q(q));
 sg13g2_tielo spare_x0y0_tielo_0 (.L_LO(spare_low));
 sg13g2_tiehi spare_x0y0_tiehi_0 (.L_HI(spare_high));
 sg13g2_dfrbp_1 spare_x0y0_dfrbp_1_0 (.CLK(spare_low),
    .RESET_B(spare_high),
    .D(spare_low),
    .Q(),
    .Q_N());
endmodule
