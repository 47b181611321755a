// ============================================================================
// tsf_scan_top_tb.sv
// Scan shift through the top netlist with its slices
// ============================================================================

`timescale 1ns/1ps

module tsf_scan_top_tb;

  wire        tck;
  wire  [7:0] scan_in;
  wire  [7:0] scan_out;

  tsf_scan_driver u_driver (
    .tck      (tck),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // The resets are held released, since test mode passes them straight to
  // the registers.
  tsf_top dut (
    .clk        (1'b0),
    .rst_n      (1'b1),
    .clu0_data  (40'd0),
    .clu1_data  (40'd0),
    .clu2_data  (40'd0),
    .clu3_data  (40'd0),
    .clu0_valid (1'b0),
    .clu1_valid (1'b0),
    .clu2_valid (1'b0),
    .clu3_valid (1'b0),
    .clu0_ready (),
    .clu1_ready (),
    .clu2_ready (),
    .clu3_ready (),
    .seg_tdata  (),
    .seg_tvalid (),
    .seg_tready (1'b0),
    .seg_tlast  (),
    .pclk       (1'b0),
    .presetn    (1'b1),
    .paddr      (12'h000),
    .psel       (1'b0),
    .penable    (1'b0),
    .pwrite     (1'b0),
    .pwdata     (32'h0),
    .prdata     (),
    .pready     (),
    .pslverr    (),
    .tck        (tck),
    .trst_n     (1'b1),
    .tms        (1'b1),
    .tdi        (1'b0),
    .tdo        (),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .scan_en    (1'b1),
    .test_mode  (1'b1)
  );

endmodule
