// Slice stand-in with one register, for the crossing stand-in of the top
module tsf_slice (clk, rst_n, d, q);
  input clk;
  input rst_n;
  input d;
  output q;
  sg13g2_dfrbpq_1 u_flop (.CLK(clk), .D(d), .RESET_B(rst_n), .Q(q));
endmodule
