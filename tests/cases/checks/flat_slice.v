// Slice stand-in with one register, for the flat timing check
module tsf_slice (clk, d, q);
  input clk;
  input d;
  output q;
  wire one;
  sg13g2_tiehi u_tie (.L_HI(one));
  sg13g2_dfrbpq_1 u_flop (.CLK(clk), .D(d), .RESET_B(one), .Q(q));
endmodule
