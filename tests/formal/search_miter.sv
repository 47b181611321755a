// ============================================================================
// search_miter.sv
// Search unit against a mutant copy, outputs compared
// ============================================================================

module search_miter (
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [39:12]        head_data,
  input  logic                head_pend,
  input  logic                head_offered,
  input  logic                accept_cluster,
  input  logic                accept_marker,
  input  logic                store,
  input  logic [7:0]          store_rank,
  input  logic [3:0]          slot_used,
  input  logic [3:0][6:0]     slot_row,
  input  logic [3:0][8:0]     slot_count,
  input  logic [3:0][8:0]     slot_written,
  input  logic [6:0]          tol_x,
  input  logic [6:0]          tol_t,
  input  logic                buffer_low,
  input  logic                flush_busy,
  input  logic                window_reset,
  input  logic [1:0][31:0]    bucket_dout_q
);

  // ==========================================================================
  // Clock and reset
  // ==========================================================================

  logic clk;
  logic first_step;
  logic reset_cycle;

  formal_clock u_clock (
    .clk         (clk),
    .first_step  (first_step),
    .reset_cycle (reset_cycle)
  );

  always_comb begin
    if (reset_cycle) begin
      assume (!rst_n);
    end
  end

  // ==========================================================================
  // Design and mutant
  // ==========================================================================

  typedef struct packed {
    logic [1:0]        bucket_men;
    logic [1:0][8:0]   bucket_addr;
    logic              win_open;
    logic [6:0]        win_row;
    logic [7:0]        win_pad;
    logic              win_mark;
    logic [7:0]        due_limit;
    logic              refill_busy;
    logic              s2_valid;
    logic              s3_valid;
    logic              s3_matched;
    logic              s3_far;
    logic [1:0]        s3_match_slot;
    logic [7:0]        s3_match_rank;
    logic [9:0]        s3_x;
    logic [9:0]        s3_t;
    logic [6:0]        s3_row;
    logic [7:0]        s3_rank;
  } search_outputs_t;

  search_outputs_t design_out;
  search_outputs_t mutant_out;

  tsf_search u_design (
    .clk            (clk),
    .rst_n          (rst_n),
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
    .bucket_men     (design_out.bucket_men),
    .bucket_addr    (design_out.bucket_addr),
    .bucket_dout_q  (bucket_dout_q),
    .win_open       (design_out.win_open),
    .win_row        (design_out.win_row),
    .win_pad        (design_out.win_pad),
    .win_mark       (design_out.win_mark),
    .due_limit      (design_out.due_limit),
    .refill_busy    (design_out.refill_busy),
    .s2_valid       (design_out.s2_valid),
    .s3_valid       (design_out.s3_valid),
    .s3_matched     (design_out.s3_matched),
    .s3_far         (design_out.s3_far),
    .s3_match_slot  (design_out.s3_match_slot),
    .s3_match_rank  (design_out.s3_match_rank),
    .s3_x           (design_out.s3_x),
    .s3_t           (design_out.s3_t),
    .s3_row         (design_out.s3_row),
    .s3_rank        (design_out.s3_rank)
  );

  tsf_search_mutant u_mutant (
    .clk            (clk),
    .rst_n          (rst_n),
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
    .bucket_men     (mutant_out.bucket_men),
    .bucket_addr    (mutant_out.bucket_addr),
    .bucket_dout_q  (bucket_dout_q),
    .win_open       (mutant_out.win_open),
    .win_row        (mutant_out.win_row),
    .win_pad        (mutant_out.win_pad),
    .win_mark       (mutant_out.win_mark),
    .due_limit      (mutant_out.due_limit),
    .refill_busy    (mutant_out.refill_busy),
    .s2_valid       (mutant_out.s2_valid),
    .s3_valid       (mutant_out.s3_valid),
    .s3_matched     (mutant_out.s3_matched),
    .s3_far         (mutant_out.s3_far),
    .s3_match_slot  (mutant_out.s3_match_slot),
    .s3_match_rank  (mutant_out.s3_match_rank),
    .s3_x           (mutant_out.s3_x),
    .s3_t           (mutant_out.s3_t),
    .s3_row         (mutant_out.s3_row),
    .s3_rank        (mutant_out.s3_rank)
  );

  // ==========================================================================
  // Power-up state
  // ==========================================================================

  // Registers without a reset start from one shared power-up value in both
  // copies, as they would in one chip. The mutant's window_tail is left out
  // and starts free, and the design resets its own.
  always_comb begin
    if (first_step) begin
      assume (u_mutant.read_window   == u_design.read_window);
      assume (u_mutant.read_second   == u_design.read_second);
      assume (u_mutant.read_rank     == u_design.read_rank);
      assume (u_mutant.read_entry    == u_design.read_entry);
      assume (u_mutant.land_window   == u_design.land_window);
      assume (u_mutant.land_second   == u_design.land_second);
      assume (u_mutant.land_rank     == u_design.land_rank);
      assume (u_mutant.land_entry    == u_design.land_entry);
      assume (u_mutant.s2_x          == u_design.s2_x);
      assume (u_mutant.s2_t          == u_design.s2_t);
      assume (u_mutant.s2_row        == u_design.s2_row);
      assume (u_mutant.s2_rank       == u_design.s2_rank);
      assume (u_mutant.s2_tested     == u_design.s2_tested);
      assume (u_mutant.s2_xe         == u_design.s2_xe);
      assume (u_mutant.s2_te         == u_design.s2_te);
      assume (u_mutant.s2_lane_rank  == u_design.s2_lane_rank);
      assume (u_mutant.s2_single_far == u_design.s2_single_far);
      assume (u_mutant.s3_score      == u_design.s3_score);
      assume (u_mutant.s3_lane_rank  == u_design.s3_lane_rank);
      assume (u_mutant.s3_x          == u_design.s3_x);
      assume (u_mutant.s3_t          == u_design.s3_t);
      assume (u_mutant.s3_row        == u_design.s3_row);
      assume (u_mutant.s3_rank       == u_design.s3_rank);
      assume (u_mutant.s3_slot_near  == u_design.s3_slot_near);
      assume (u_mutant.s3_slot_far   == u_design.s3_slot_far);
      assume (u_mutant.s3_single_far == u_design.s3_single_far);
    end
  end

  for (genvar w = 0; w < 2; w++) begin : g_window
    for (genvar index = 0; index < 8; index++) begin : g_entry
      always_comb begin
        if (first_step) begin
          assume (u_mutant.g_window[w].g_entry[index].entry_word
                  == u_design.g_window[w].g_entry[index].entry_word);
        end
      end
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  always_comb begin
    assert (mutant_out == design_out);
  end

  // ==========================================================================
  // Induction invariants
  // ==========================================================================

  // The bad inputs are read without these, so that their counterexample is a
  // difference at the outputs.
`ifndef OUTPUTS_ONLY

  // Every register other than the window tail and head, and the lane copies
  // that no match uses, is equal in both copies.
  always_comb begin
    assert (u_mutant.current_row       == u_design.current_row);
    assert (u_mutant.row_active        == u_design.row_active);
    assert (u_mutant.row_started       == u_design.row_started);
    assert (u_mutant.gap               == u_design.gap);
    assert (u_mutant.due_limit         == u_design.due_limit);
    assert (u_mutant.single            == u_design.single);
    assert (u_mutant.single_far        == u_design.single_far);
    assert (u_mutant.window_row        == u_design.window_row);
    assert (u_mutant.window_count      == u_design.window_count);
    assert (u_mutant.window_next       == u_design.window_next);
    assert (u_mutant.window_last_pad   == u_design.window_last_pad);
    assert (u_mutant.window_last_valid == u_design.window_last_valid);
    assert (u_mutant.entry_valid       == u_design.entry_valid);
    assert (u_mutant.entry_landed      == u_design.entry_landed);
    assert (u_mutant.read_valid        == u_design.read_valid);
    assert (u_mutant.land_valid        == u_design.land_valid);
    assert (u_mutant.read_window       == u_design.read_window);
    assert (u_mutant.read_second       == u_design.read_second);
    assert (u_mutant.read_rank         == u_design.read_rank);
    assert (u_mutant.read_entry        == u_design.read_entry);
    assert (u_mutant.land_window       == u_design.land_window);
    assert (u_mutant.land_second       == u_design.land_second);
    assert (u_mutant.land_rank         == u_design.land_rank);
    assert (u_mutant.land_entry        == u_design.land_entry);
    assert (u_mutant.win_open          == u_design.win_open);
    assert (u_mutant.win_pad           == u_design.win_pad);
    assert (u_mutant.win_mark          == u_design.win_mark);
    assert (u_mutant.mark_wait         == u_design.mark_wait);
    assert (u_mutant.s2_valid          == u_design.s2_valid);
    assert (u_mutant.s3_valid          == u_design.s3_valid);
    assert (u_mutant.s2_x              == u_design.s2_x);
    assert (u_mutant.s2_t              == u_design.s2_t);
    assert (u_mutant.s2_row            == u_design.s2_row);
    assert (u_mutant.s2_rank           == u_design.s2_rank);
    assert (u_mutant.s2_tested         == u_design.s2_tested);
    assert (u_mutant.s2_single_far     == u_design.s2_single_far);
    assert (u_mutant.s3_match          == u_design.s3_match);
    assert (u_mutant.s3_x              == u_design.s3_x);
    assert (u_mutant.s3_t              == u_design.s3_t);
    assert (u_mutant.s3_row            == u_design.s3_row);
    assert (u_mutant.s3_rank           == u_design.s3_rank);
    assert (u_mutant.s3_slot_near      == u_design.s3_slot_near);
    assert (u_mutant.s3_slot_far       == u_design.s3_slot_far);
    assert (u_mutant.s3_single_far     == u_design.s3_single_far);
  end

  for (genvar w = 0; w < 2; w++) begin : g_window_check
    // Without an active row a window holds no entry and has no hit left to
    // load, so neither the tail nor the head reaches a lane, a read or the
    // limit. Once a new row loads the tail, both copies agree.
    always_comb begin
      if (!u_design.row_active) begin
        assert (u_design.entry_valid[w] == '0);
        assert (u_design.window_next[w] == u_design.window_count[w]);
      end else begin
        assert (u_mutant.window_tail[w] == u_design.window_tail[w]);
        assert (u_mutant.window_head[w] == u_design.window_head[w]);
      end
    end

    for (genvar index = 0; index < 8; index++) begin : g_entry_check
      always_comb begin
        assert (u_mutant.g_window[w].g_entry[index].entry_word
                == u_design.g_window[w].g_entry[index].entry_word);
      end
    end

    // A lane's copy matters only when it was tested, and its score and rank
    // only when it matched.
    for (genvar lane = 0; lane < 3; lane++) begin : g_lane_check
      always_comb begin
        if (u_design.s2_tested[w][lane]) begin
          assert (u_mutant.s2_xe[w][lane]        == u_design.s2_xe[w][lane]);
          assert (u_mutant.s2_te[w][lane]        == u_design.s2_te[w][lane]);
          assert (u_mutant.s2_lane_rank[w][lane] == u_design.s2_lane_rank[w][lane]);
        end
        if (u_design.s3_match[w][lane]) begin
          assert (u_mutant.s3_score[w][lane]     == u_design.s3_score[w][lane]);
          assert (u_mutant.s3_lane_rank[w][lane] == u_design.s3_lane_rank[w][lane]);
        end
      end
    end
  end

`endif

endmodule
