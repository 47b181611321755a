// ============================================================================
// marker_check.sv
// Accepted markers only while the emitter runs
// ============================================================================

// STAGE selects the slice behind one sector stage (1) or the bare slice (0).
// ADDR_BITS is the slice's BIST address width.
module marker_check #(
  parameter bit STAGE     = 1'b1,
  parameter int ADDR_BITS = 9
) (
  input  logic        rst_n,

  input  logic [39:0] port_data,
  input  logic        port_valid,
  input  logic        enable,
  input  logic        kill,
  input  logic        close,
  input  logic        merge_member,
  input  logic        merge_open,
  input  logic [7:0]  merge_window,

  input  logic [39:0] clu_data,
  input  logic        clu_pend,
  input  logic        clu_valid,

  input  logic        seg_ready,
  input  logic [3:0]  cfg_min_hits,
  input  logic [6:0]  cfg_tol_x,
  input  logic [6:0]  cfg_tol_t,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic        bist_portb,
  input  logic        bist_data,
  input  logic [ADDR_BITS-1:0] bist_addr,
  input  logic [7:0]  scan_in
);

  // ==========================================================================
  // Clock, reset and mode
  // ==========================================================================

  logic clk;
  logic reset_cycle;

  formal_clock u_clock (
    .clk         (clk),
    .first_step  (),
    .reset_cycle (reset_cycle)
  );

  formal_assume u_reset (
    .check (!reset_cycle || !rst_n)
  );

  // Functional mode holds both test inputs low (Slough-TSF specification, section 6.3).
  logic scan_en;
  logic test_mode;

  assign scan_en   = 1'b0;
  assign test_mode = 1'b0;

  // ==========================================================================
  // Slice and its context
  // ==========================================================================

  logic [7:0]  scan_out;
  logic [63:0] seg_data;
  logic        seg_valid;
  logic        evt_stored;
  logic        evt_dropped;
  logic        evt_segment;
  logic        evt_window;
  logic        idle;
  logic [3:0]  bist_fail;
  logic        accept_marker;
  logic        flush_busy;

  if (STAGE) begin : g_context
    logic       port_ready;
    logic       active;
    logic [2:0] discard_count;
    logic       join_pulse;
    logic [7:0] join_window;
    logic       offer_idle;

    tsf_sector_slice #(
      .ADDR_BITS (ADDR_BITS)
    ) u_dut (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .test_mode     (test_mode),
      .scan_in       (scan_in),
      .scan_out      (scan_out),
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
      .seg_data      (seg_data),
      .seg_valid     (seg_valid),
      .seg_ready     (seg_ready),
      .cfg_min_hits  (cfg_min_hits),
      .cfg_tol_x     (cfg_tol_x),
      .cfg_tol_t     (cfg_tol_t),
      .evt_stored    (evt_stored),
      .evt_dropped   (evt_dropped),
      .evt_segment   (evt_segment),
      .evt_window    (evt_window),
      .idle          (idle),
      .bist_en       (bist_en),
      .bist_men      (bist_men),
      .bist_wen      (bist_wen),
      .bist_ren      (bist_ren),
      .bist_portb    (bist_portb),
      .bist_data     (bist_data),
      .bist_addr     (bist_addr),
      .bist_fail     (bist_fail)
    );

    assign accept_marker = u_dut.u_slice.accept_marker;
    assign flush_busy    = u_dut.u_slice.flush_busy;
  end else begin : g_context
    logic       clu_ready;
    logic       win_open;
    logic [6:0] win_row;
    logic [7:0] win_pad;
    logic       win_mark;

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

    assign accept_marker = u_slice.accept_marker;
    assign flush_busy    = u_slice.flush_busy;
  end

  // ==========================================================================
  // Invariant
  // ==========================================================================

  // The emitter's flush_busy is high in every state but RUN.
  formal_assert u_marker_in_run (
    .check (!(accept_marker && flush_busy))
  );

endmodule
