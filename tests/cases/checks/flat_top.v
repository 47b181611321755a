// Top stand-in whose slices sit behind eight delay cells on the clock
module tsf_top (clk, rst_n, din, dout);
  input clk;
  input rst_n;
  input din;
  output dout;
  wire one, c1, c2, c3, c4, c5, c6, c7, c8, q0, q1, q2, q3;
  sg13g2_tiehi u_tie (.L_HI(one));
  sg13g2_dlygate4sd3_1 u_delay1 (.A(clk), .X(c1));
  sg13g2_dlygate4sd3_1 u_delay2 (.A(c1), .X(c2));
  sg13g2_dlygate4sd3_1 u_delay3 (.A(c2), .X(c3));
  sg13g2_dlygate4sd3_1 u_delay4 (.A(c3), .X(c4));
  sg13g2_dlygate4sd3_1 u_delay5 (.A(c4), .X(c5));
  sg13g2_dlygate4sd3_1 u_delay6 (.A(c5), .X(c6));
  sg13g2_dlygate4sd3_1 u_delay7 (.A(c6), .X(c7));
  sg13g2_dlygate4sd3_1 u_delay8 (.A(c7), .X(c8));
  tsf_slice u_slice0 (.clk(c8), .rst_n(rst_n), .d(din), .q(q0));
  tsf_slice u_slice1 (.clk(c8), .rst_n(rst_n), .d(q0), .q(q1));
  tsf_slice u_slice2 (.clk(c8), .rst_n(rst_n), .d(q1), .q(q2));
  tsf_slice u_slice3 (.clk(c8), .rst_n(rst_n), .d(q2), .q(q3));
  sg13g2_dfrbpq_1 u_flop (.CLK(clk), .D(q3), .RESET_B(one), .Q(dout));
endmodule
