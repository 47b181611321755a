// Slice stand-in with one register and a reset synchronizer, for the flat timing check
module tsf_slice (clk, rst_n, d, q);
  input clk;
  input rst_n;
  input d;
  output q;
  wire one, stage1, stage2;
  sg13g2_tiehi u_tie (.L_HI(one));
  sg13g2_dfrbpq_1 \u_reset_sync.stage1$_DFF_PN0_  (.CLK(clk), .D(one), .RESET_B(rst_n), .Q(stage1));
  sg13g2_dfrbpq_1 \u_reset_sync.stage2$_DFF_PN0_  (.CLK(clk), .D(stage1), .RESET_B(rst_n), .Q(stage2));
  sg13g2_dfrbpq_1 u_flop (.CLK(clk), .D(d), .RESET_B(one), .Q(q));
endmodule
