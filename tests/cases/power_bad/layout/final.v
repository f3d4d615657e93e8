module tiny (clk, d, q);
  input clk;
  input d;
  output q;
  wire clk_leaf;
  sg13g2_buf_2 clkbuf_0_clk (.A(clk), .X(clk_leaf));
  sg13g2_dfrbpq_1 q_reg (.CLK(clk_leaf), .D(d), .Q(q), .RESET_B(d));
endmodule
