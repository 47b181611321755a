// ============================================================================
// tsf_sector_slice.sv
// One sector's distributor stage in front of a slice
// ============================================================================

// The BIST address is 8 bits wide on the 256-entry slice and 9 on the
// 512-entry slice.
module tsf_sector_slice #(
  parameter int ADDR_BITS = 9
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic [39:0] port_data,
  input  logic        port_valid,
  output logic        port_ready,
  input  logic        enable,
  input  logic        kill,
  input  logic        close,
  input  logic        merge_member,
  input  logic        merge_open,
  input  logic [7:0]  merge_window,
  output logic        active,
  output logic [2:0]  discard_count,
  output logic        join_pulse,
  output logic [7:0]  join_window,
  output logic        offer_idle,

  output logic [63:0] seg_data,
  output logic        seg_valid,
  input  logic        seg_ready,
  input  logic [3:0]  cfg_min_hits,
  input  logic [6:0]  cfg_tol_x,
  input  logic [6:0]  cfg_tol_t,
  output logic        evt_stored,
  output logic        evt_dropped,
  output logic        evt_segment,
  output logic        evt_window,
  output logic        idle,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic        bist_portb,
  input  logic        bist_data,
  input  logic [ADDR_BITS-1:0] bist_addr,
  output logic [3:0]  bist_fail
);

  logic [39:0] clu_data;
  logic        clu_pend;
  logic        clu_valid;
  logic        clu_ready;
  logic        win_open;
  logic [6:0]  win_row;
  logic [7:0]  win_pad;
  logic        win_mark;

  tsf_sector_stage u_stage (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .port_data     (port_data),
    .port_valid    (port_valid),
    .port_ready    (port_ready),
    .enable        (enable),
    .kill          (kill),
    .close         (close),
    .merge_member  (merge_member),
    .merge_open    (merge_open),
    .merge_window  (merge_window),
    .active        (active),
    .discard_count (discard_count),
    .join_pulse    (join_pulse),
    .join_window   (join_window),
    .offer_idle    (offer_idle),
    .clu_data      (clu_data),
    .clu_pend      (clu_pend),
    .clu_valid     (clu_valid),
    .clu_ready     (clu_ready),
    .win_open      (win_open),
    .win_row       (win_row),
    .win_pad       (win_pad),
    .win_mark      (win_mark)
  );

  tsf_slice u_slice (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .clu_data     (clu_data),
    .clu_pend     (clu_pend),
    .clu_valid    (clu_valid),
    .clu_ready    (clu_ready),
    .win_open     (win_open),
    .win_row      (win_row),
    .win_pad      (win_pad),
    .win_mark     (win_mark),
    .seg_data     (seg_data),
    .seg_valid    (seg_valid),
    .seg_ready    (seg_ready),
    .cfg_min_hits (cfg_min_hits),
    .cfg_tol_x    (cfg_tol_x),
    .cfg_tol_t    (cfg_tol_t),
    .evt_stored   (evt_stored),
    .evt_dropped  (evt_dropped),
    .evt_segment  (evt_segment),
    .evt_window   (evt_window),
    .idle         (idle),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_portb   (bist_portb),
    .bist_data    (bist_data),
    .bist_addr    (bist_addr),
    .bist_fail    (bist_fail)
  );

endmodule
