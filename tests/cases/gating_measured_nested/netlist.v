// A clock gate whose GCLK, through one buffer, clocks a second gate: the
// measurement follows one gate's sub-tree at a time and must refuse this.
module chickadee (core_clk, en_a, en_b, scan_en, d, q);
  input core_clk, en_a, en_b, scan_en, d;
  output q;
  wire gclk_a, gclk_a_buf, gclk_b;
  sg13g2_slgcp_1 \u_outer/u_cell  (.GATE(en_a), .SCE(scan_en), .CLK(core_clk), .GCLK(gclk_a));
  sg13g2_buf_8 clkbuf_0_gclk_a (.A(gclk_a), .X(gclk_a_buf));
  sg13g2_slgcp_1 \u_inner/u_cell  (.GATE(en_b), .SCE(scan_en), .CLK(gclk_a_buf), .GCLK(gclk_b));
  sg13g2_sdfrbpq_1 \q_reg$_DFF_P_  (.D(d), .SCD(d), .SCE(scan_en), .RESET_B(1'b1), .CLK(gclk_b), .Q(q));
endmodule
