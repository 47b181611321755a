// ============================================================================
// tsf_slice.sv
// Track-segment finder slice, one sector
// ============================================================================

module tsf_slice #(
  parameter int LANES = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic [39:0] clu_data,
  input  logic        clu_pend,
  input  logic        clu_valid,
  output logic        clu_ready,
  output logic        win_open,
  output logic [6:0]  win_row,
  output logic [7:0]  win_pad,
  output logic        win_mark,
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
  input  logic [7:0]  bist_addr,
  output logic [3:0]  bist_fail
);

  // scan chains are stitched after synthesis
  assign scan_out = 8'd0;

  // ==========================================================================
  // Reset
  // ==========================================================================

  logic reset_n;

  tsf_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (reset_n)
  );

  // ==========================================================================
  // Nets between the units
  // ==========================================================================

  logic [39:12]      head_data;
  logic [9:0]        marker_data;
  logic              head_pend;
  logic              head_offered;
  logic              accept_cluster;
  logic              accept_marker;
  logic              accept_allow;
  logic              store;
  logic              store_first;
  logic [6:0]        store_rank;

  logic [3:0]        slot_used;
  logic [3:0][6:0]   slot_row;
  logic [3:0][7:0]   slot_count;
  logic [3:0][7:0]   slot_written;
  logic              slot_release;
  logic [1:0]        slot_release_index;

  logic              write_fire;
  logic [1:0]        write_slot;
  logic [6:0]        write_rank;
  logic [31:0]       write_hit;

  logic [1:0]        bucket_a_men;
  logic [7:0]        bucket_a_addr;
  logic [31:0]       bucket_a_din;
  logic [1:0]        bucket_b_men;
  logic [1:0][7:0]   bucket_b_addr;
  logic [1:0][31:0]  bucket_a_dout_q;
  logic [1:0][31:0]  bucket_b_dout_q;

  logic [1:0]        bank_men;
  logic [1:0]        bank_wen;
  logic [1:0][7:0]   bank_addr;
  logic [63:0]       bank_din;
  logic [1:0][63:0]  bank_dout_q;

  logic [3:0]        min_hits;
  logic [6:0]        tol_x;
  logic [6:0]        tol_t;
  logic              buffer_low;
  logic              flush_busy;
  logic              window_reset;
  logic [7:0]        due_limit;
  logic              refill_busy;

  logic              s2_valid;
  logic              s3_valid;
  logic              s3_matched;
  logic              s3_far;
  logic [1:0]        s3_match_slot;
  logic [6:0]        s3_match_rank;
  logic [9:0]        s3_x;
  logic [9:0]        s3_t;
  logic [6:0]        s3_row;
  logic [6:0]        s3_rank;

  logic              s4_valid;
  logic              s4_matched;
  logic              s4_far;
  logic              s4_bank;
  logic [9:0]        s4_x;
  logic [9:0]        s4_t;
  logic [6:0]        s4_row;
  logic [6:0]        s4_rank;

  logic              enough_set;
  logic [1:0]        enough_slot;
  logic [6:0]        enough_rank;
  logic              s8_valid;
  logic [1:0]        s8_slot;
  logic [6:0]        s8_rank;
  logic [63:0]       s8_state;
  logic [31:0]       s8_hit;

  logic [1:0]        emit_slot;
  logic [127:0]      emit_vector;
  logic              emit_request;
  logic              emit_bank;
  logic [7:0]        emit_addr;
  logic              emit_grant;

  logic              table_busy;
  logic              fit_busy;
  logic              emitter_busy;
  logic              pipeline_idle;

  logic              mem_bist_en;
  logic              mem_a_men;
  logic              mem_b_men;
  logic              mem_wen;
  logic              mem_ren;
  logic [7:0]        mem_addr;
  logic              mem_data;
  logic              func_block;

  // ==========================================================================
  // Units
  // ==========================================================================

  tsf_bucket_writer u_bucket_writer (
    .clk                (clk),
    .rst_n              (reset_n),
    .clu_data           (clu_data),
    .clu_pend           (clu_pend),
    .clu_valid          (clu_valid),
    .clu_ready          (clu_ready),
    .accept_allow       (accept_allow),
    .head_data          (head_data),
    .marker_data        (marker_data),
    .head_pend          (head_pend),
    .head_offered       (head_offered),
    .accept_cluster     (accept_cluster),
    .accept_marker      (accept_marker),
    .store              (store),
    .store_first        (store_first),
    .store_rank         (store_rank),
    .write_fire         (write_fire),
    .write_slot         (write_slot),
    .write_rank         (write_rank),
    .write_hit          (write_hit),
    .slot_release       (slot_release),
    .slot_release_index (slot_release_index),
    .window_clear       (window_reset),
    .slot_used          (slot_used),
    .slot_row           (slot_row),
    .slot_count         (slot_count),
    .slot_written       (slot_written),
    .bucket_men         (bucket_a_men),
    .bucket_addr        (bucket_a_addr),
    .bucket_din         (bucket_a_din),
    .evt_stored         (evt_stored),
    .evt_dropped        (evt_dropped)
  );

  tsf_search #(
    .LANES (LANES)
  ) u_search (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .head_data      (head_data),
    .head_pend      (head_pend),
    .head_offered   (head_offered),
    .accept_cluster (accept_cluster),
    .accept_marker  (accept_marker),
    .store          (store),
    .store_rank     (store_rank),
    .slot_used      (slot_used),
    .slot_row       (slot_row),
    .slot_count     (slot_count),
    .slot_written   (slot_written),
    .tol_x          (tol_x),
    .tol_t          (tol_t),
    .buffer_low     (buffer_low),
    .flush_busy     (flush_busy),
    .window_reset   (window_reset),
    .bucket_men     (bucket_b_men),
    .bucket_addr    (bucket_b_addr),
    .bucket_dout_q  (bucket_b_dout_q),
    .win_open       (win_open),
    .win_row        (win_row),
    .win_pad        (win_pad),
    .win_mark       (win_mark),
    .due_limit      (due_limit),
    .refill_busy    (refill_busy),
    .s2_valid       (s2_valid),
    .s3_valid       (s3_valid),
    .s3_matched     (s3_matched),
    .s3_far         (s3_far),
    .s3_match_slot  (s3_match_slot),
    .s3_match_rank  (s3_match_rank),
    .s3_x           (s3_x),
    .s3_t           (s3_t),
    .s3_row         (s3_row),
    .s3_rank        (s3_rank)
  );

  tsf_cand_table u_cand_table (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .store         (store),
    .store_first   (store_first),
    .store_slot    (head_data[33:32]),
    .clu_ready     (clu_ready),
    .s2_valid      (s2_valid),
    .accept_allow  (accept_allow),
    .buffer_low    (buffer_low),
    .s3_valid      (s3_valid),
    .s3_matched    (s3_matched),
    .s3_far        (s3_far),
    .s3_match_slot (s3_match_slot),
    .s3_match_rank (s3_match_rank),
    .s3_x          (s3_x),
    .s3_t          (s3_t),
    .s3_row        (s3_row),
    .s3_rank       (s3_rank),
    .s4_valid      (s4_valid),
    .s4_matched    (s4_matched),
    .s4_far        (s4_far),
    .s4_bank       (s4_bank),
    .s4_x          (s4_x),
    .s4_t          (s4_t),
    .s4_row        (s4_row),
    .s4_rank       (s4_rank),
    .enough_set    (enough_set),
    .enough_slot   (enough_slot),
    .enough_rank   (enough_rank),
    .s8_valid      (s8_valid),
    .s8_slot       (s8_slot),
    .s8_rank       (s8_rank),
    .s8_state      (s8_state),
    .s8_hit        (s8_hit),
    .write_fire    (write_fire),
    .write_slot    (write_slot),
    .write_rank    (write_rank),
    .write_hit     (write_hit),
    .emit_request  (emit_request),
    .emit_bank     (emit_bank),
    .emit_addr     (emit_addr),
    .emit_grant    (emit_grant),
    .emit_slot     (emit_slot),
    .emit_vector   (emit_vector),
    .bank_men      (bank_men),
    .bank_wen      (bank_wen),
    .bank_addr     (bank_addr),
    .bank_din      (bank_din),
    .busy          (table_busy)
  );

  tsf_fit u_fit (
    .clk          (clk),
    .rst_n        (reset_n),
    .s4_valid     (s4_valid),
    .s4_matched   (s4_matched),
    .s4_far       (s4_far),
    .s4_bank      (s4_bank),
    .s4_x         (s4_x),
    .s4_t         (s4_t),
    .s4_row       (s4_row),
    .s4_rank      (s4_rank),
    .bank_dout_q  (bank_dout_q),
    .min_hits     (min_hits),
    .enough_set   (enough_set),
    .enough_slot  (enough_slot),
    .enough_rank  (enough_rank),
    .s8_valid     (s8_valid),
    .s8_slot      (s8_slot),
    .s8_rank      (s8_rank),
    .s8_state     (s8_state),
    .s8_hit       (s8_hit),
    .busy         (fit_busy)
  );

  assign pipeline_idle = ~(accept_cluster | s2_valid | s3_valid | table_busy | fit_busy);

  tsf_emitter u_emitter (
    .clk                (clk),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .marker_data        (marker_data),
    .accept_marker      (accept_marker),
    .pipeline_idle      (pipeline_idle),
    .cfg_min_hits       (cfg_min_hits),
    .cfg_tol_x          (cfg_tol_x),
    .cfg_tol_t          (cfg_tol_t),
    .min_hits           (min_hits),
    .tol_x              (tol_x),
    .tol_t              (tol_t),
    .flush_busy         (flush_busy),
    .window_reset       (window_reset),
    .slot_used          (slot_used),
    .slot_row           (slot_row),
    .slot_count         (slot_count),
    .slot_written       (slot_written),
    .due_limit          (due_limit),
    .slot_release       (slot_release),
    .slot_release_index (slot_release_index),
    .emit_slot          (emit_slot),
    .emit_vector        (emit_vector),
    .emit_request       (emit_request),
    .emit_bank          (emit_bank),
    .emit_addr          (emit_addr),
    .emit_grant         (emit_grant),
    .bank_dout_q        (bank_dout_q),
    .seg_data           (seg_data),
    .seg_valid          (seg_valid),
    .seg_ready          (seg_ready),
    .evt_segment        (evt_segment),
    .evt_window         (evt_window),
    .busy               (emitter_busy)
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      idle <= 1'b0;
    end else begin
      idle <= pipeline_idle & ~accept_marker & ~emitter_busy & ~head_pend & ~refill_busy;
    end
  end

  // ==========================================================================
  // Memory BIST collar
  // ==========================================================================

  tsf_slice_bist u_bist (
    .clk              (clk),
    .rst_n            (reset_n),
    .bist_en          (bist_en),
    .bist_men         (bist_men),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_portb       (bist_portb),
    .bist_data        (bist_data),
    .bist_addr        (bist_addr),
    .bucket0_a_dout_q (bucket_a_dout_q[0]),
    .bucket0_b_dout_q (bucket_b_dout_q[0]),
    .bucket1_a_dout_q (bucket_a_dout_q[1]),
    .bucket1_b_dout_q (bucket_b_dout_q[1]),
    .bank0_dout_q     (bank_dout_q[0]),
    .bank1_dout_q     (bank_dout_q[1]),
    .mem_bist_en      (mem_bist_en),
    .mem_a_men        (mem_a_men),
    .mem_b_men        (mem_b_men),
    .mem_wen          (mem_wen),
    .mem_ren          (mem_ren),
    .mem_addr         (mem_addr),
    .mem_data         (mem_data),
    .func_block       (func_block),
    .bist_fail        (bist_fail)
  );

  // ==========================================================================
  // SRAMs
  // ==========================================================================

  tsf_sram_2p256x32 u_bucket0 (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .block      (func_block),
    .a_men      (bucket_a_men[0]),
    .a_addr     (bucket_a_addr),
    .a_din      (bucket_a_din),
    .b_men      (bucket_b_men[0]),
    .b_addr     (bucket_b_addr[0]),
    .bist_en    (mem_bist_en),
    .bist_a_men (mem_a_men),
    .bist_b_men (mem_b_men),
    .bist_wen   (mem_wen),
    .bist_ren   (mem_ren),
    .bist_addr  (mem_addr),
    .bist_din   ({32{mem_data}}),
    .a_dout_q   (bucket_a_dout_q[0]),
    .b_dout_q   (bucket_b_dout_q[0])
  );

  tsf_sram_2p256x32 u_bucket1 (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .block      (func_block),
    .a_men      (bucket_a_men[1]),
    .a_addr     (bucket_a_addr),
    .a_din      (bucket_a_din),
    .b_men      (bucket_b_men[1]),
    .b_addr     (bucket_b_addr[1]),
    .bist_en    (mem_bist_en),
    .bist_a_men (mem_a_men),
    .bist_b_men (mem_b_men),
    .bist_wen   (mem_wen),
    .bist_ren   (mem_ren),
    .bist_addr  (mem_addr),
    .bist_din   ({32{mem_data}}),
    .a_dout_q   (bucket_a_dout_q[1]),
    .b_dout_q   (bucket_b_dout_q[1])
  );

  tsf_sram_1p256x64 u_bank0 (
    .clk       (clk),
    .rst_n     (reset_n),
    .block     (func_block),
    .men       (bank_men[0]),
    .wen       (bank_wen[0]),
    .addr      (bank_addr[0]),
    .din       (bank_din),
    .bist_en   (mem_bist_en),
    .bist_men  (mem_a_men),
    .bist_wen  (mem_wen),
    .bist_ren  (mem_ren),
    .bist_addr (mem_addr),
    .bist_din  ({64{mem_data}}),
    .dout_q    (bank_dout_q[0])
  );

  tsf_sram_1p256x64 u_bank1 (
    .clk       (clk),
    .rst_n     (reset_n),
    .block     (func_block),
    .men       (bank_men[1]),
    .wen       (bank_wen[1]),
    .addr      (bank_addr[1]),
    .din       (bank_din),
    .bist_en   (mem_bist_en),
    .bist_men  (mem_a_men),
    .bist_wen  (mem_wen),
    .bist_ren  (mem_ren),
    .bist_addr (mem_addr),
    .bist_din  ({64{mem_data}}),
    .dout_q    (bank_dout_q[1])
  );

endmodule
