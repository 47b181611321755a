// ============================================================================
// tsf_scan_slice_tb.sv
// Scan shift through the slice netlist
// ============================================================================

`timescale 1ns/1ps

module tsf_scan_slice_tb;

  wire        tck;
  wire  [7:0] scan_in;
  wire  [7:0] scan_out;

  tsf_scan_driver u_driver (
    .tck      (tck),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // In shift the top drives tck into the slice's clk pin.
  tsf_slice dut (
    .clk          (tck),
    .rst_n        (1'b1),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .clu_data     (40'd0),
    .clu_pend     (1'b0),
    .clu_valid    (1'b0),
    .clu_ready    (),
    .win_open     (),
    .win_row      (),
    .win_pad      (),
    .win_mark     (),
    .seg_data     (),
    .seg_valid    (),
    .seg_ready    (1'b0),
    .cfg_min_hits (4'd0),
    .cfg_tol_x    (7'd0),
    .cfg_tol_t    (7'd0),
    .evt_stored   (),
    .evt_dropped  (),
    .evt_segment  (),
    .evt_window   (),
    .idle         (),
    .bist_en      (1'b0),
    .bist_men     (1'b0),
    .bist_wen     (1'b0),
    .bist_ren     (1'b0),
    .bist_portb   (1'b0),
    .bist_data    (1'b0),
    .bist_addr    (8'd0),
    .bist_fail    ()
  );

endmodule
