// Top and slice stand-ins whose chain 2 skips u_slice2, where chain 3 takes
// chain 2 of u_slice2 ahead of its own
module tsf_top (clk, rst_n, clu0_data, clu1_data, clu2_data, clu3_data, clu0_valid, clu1_valid, clu2_valid, clu3_valid, clu0_ready, clu1_ready, clu2_ready, clu3_ready, seg_tdata, seg_tvalid, seg_tready, seg_tlast, pclk, presetn, paddr, psel, penable, pwrite, pwdata, prdata, pready, pslverr, tck, trst_n, tms, tdi, tdo, scan_in, scan_out, scan_en, test_mode);
  input clk;
  input rst_n;
  input [39:0] clu0_data;
  input [39:0] clu1_data;
  input [39:0] clu2_data;
  input [39:0] clu3_data;
  input clu0_valid;
  input clu1_valid;
  input clu2_valid;
  input clu3_valid;
  output clu0_ready;
  output clu1_ready;
  output clu2_ready;
  output clu3_ready;
  output [63:0] seg_tdata;
  output seg_tvalid;
  input seg_tready;
  output seg_tlast;
  input pclk;
  input presetn;
  input [11:0] paddr;
  input psel;
  input penable;
  input pwrite;
  input [31:0] pwdata;
  output [31:0] prdata;
  output pready;
  output pslverr;
  input tck;
  input trst_n;
  input tms;
  input tdi;
  output tdo;
  input [7:0] scan_in;
  output [7:0] scan_out;
  input scan_en;
  input test_mode;
  wire zero;
  wire top_flop;
  wire [7:0] slice0_out;
  wire [7:0] slice1_out;
  wire [7:0] slice2_out;
  sg13g2_tielo u_zero (.L_LO(zero));
  sg13g2_sdfrbpq_1 u_chain2_top (.CLK(tck), .D(zero), .RESET_B(rst_n), .SCD(scan_in[2]), .SCE(scan_en), .Q(top_flop));
  tsf_slice u_slice0 (.clk(tck), .rst_n(rst_n), .scan_en(scan_en),
    .scan_in({scan_in[7], scan_in[6], scan_in[5], scan_in[4], scan_in[3], top_flop, scan_in[1], scan_in[0]}),
    .scan_out(slice0_out));
  tsf_slice u_slice1 (.clk(tck), .rst_n(rst_n), .scan_en(scan_en), .scan_in(slice0_out), .scan_out(slice1_out));
  tsf_slice u_slice2 (.clk(tck), .rst_n(rst_n), .scan_en(scan_en),
    .scan_in({slice1_out[7], slice1_out[6], slice1_out[5], slice1_out[4], slice2_out[2], slice1_out[3], slice1_out[1], slice1_out[0]}),
    .scan_out(slice2_out));
  tsf_slice u_slice3 (.clk(tck), .rst_n(rst_n), .scan_en(scan_en),
    .scan_in({slice2_out[7], slice2_out[6], slice2_out[5], slice2_out[4], slice2_out[3], slice1_out[2], slice2_out[1], slice2_out[0]}),
    .scan_out(scan_out));
  assign clu0_ready = zero;
  assign clu1_ready = zero;
  assign clu2_ready = zero;
  assign clu3_ready = zero;
  assign seg_tvalid = zero;
  assign seg_tlast = zero;
  assign pready = zero;
  assign pslverr = zero;
  assign tdo = zero;
endmodule

module tsf_slice (clk, rst_n, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input scan_en;
  input [7:0] scan_in;
  output [7:0] scan_out;
  wire zero;
  sg13g2_tielo u_zero (.L_LO(zero));
  sg13g2_sdfrbpq_1 u_chain0 (.CLK(clk), .D(zero), .RESET_B(rst_n), .SCD(scan_in[0]), .SCE(scan_en), .Q(scan_out[0]));
  sg13g2_sdfrbpq_1 u_chain1 (.CLK(clk), .D(zero), .RESET_B(rst_n), .SCD(scan_in[1]), .SCE(scan_en), .Q(scan_out[1]));
  sg13g2_sdfrbpq_1 u_chain2 (.CLK(clk), .D(zero), .RESET_B(rst_n), .SCD(scan_in[2]), .SCE(scan_en), .Q(scan_out[2]));
  sg13g2_sdfrbpq_1 u_chain3 (.CLK(clk), .D(zero), .RESET_B(rst_n), .SCD(scan_in[3]), .SCE(scan_en), .Q(scan_out[3]));
  sg13g2_sdfrbpq_1 u_chain4 (.CLK(clk), .D(zero), .RESET_B(rst_n), .SCD(scan_in[4]), .SCE(scan_en), .Q(scan_out[4]));
  sg13g2_sdfrbpq_1 u_chain5 (.CLK(clk), .D(zero), .RESET_B(rst_n), .SCD(scan_in[5]), .SCE(scan_en), .Q(scan_out[5]));
  sg13g2_sdfrbpq_1 u_chain6 (.CLK(clk), .D(zero), .RESET_B(rst_n), .SCD(scan_in[6]), .SCE(scan_en), .Q(scan_out[6]));
  sg13g2_sdfrbpq_1 u_chain7 (.CLK(clk), .D(zero), .RESET_B(rst_n), .SCD(scan_in[7]), .SCE(scan_en), .Q(scan_out[7]));
endmodule
