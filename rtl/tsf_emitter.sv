// ============================================================================
// tsf_emitter.sv
// Ended candidates, segment records and window ends
// ============================================================================

module tsf_emitter (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [9:0]        marker_data,
  input  logic              accept_marker,
  input  logic              pipeline_idle,

  input  logic [3:0]        cfg_min_hits,
  input  logic [6:0]        cfg_tol_x,
  input  logic [6:0]        cfg_tol_t,
  output logic [3:0]        min_hits,
  output logic [6:0]        tol_x,
  output logic [6:0]        tol_t,

  output logic              flush_busy,
  output logic              window_reset,

  input  logic [3:0]        slot_used,
  input  logic [3:0][6:0]   slot_row,
  input  logic [3:0][7:0]   slot_count,
  input  logic [3:0][7:0]   slot_written,
  input  logic [7:0]        due_limit,
  output logic              slot_release,
  output logic [1:0]        slot_release_index,

  output logic [1:0]        emit_slot,
  input  logic [127:0]      emit_vector,
  output logic              emit_request,
  output logic              emit_bank,
  output logic [7:0]        emit_addr,
  input  logic              emit_grant,
  input  logic [1:0][63:0]  bank_dout_q,

  output logic [63:0]       seg_data,
  output logic              seg_valid,
  input  logic              seg_ready,
  output logic              evt_segment,
  output logic              evt_window,

  output logic              busy
);

  // ==========================================================================
  // Window sequence
  // ==========================================================================

  typedef enum logic [2:0] {
    RUN,
    DRAIN,
    EMIT,
    CLOSE,
    RESTART
  } window_state_t;

  window_state_t state;
  logic [7:0]    marker_window;
  logic          marker_leave;
  logic          marker_start;
  logic [7:0]    window_number;
  logic [15:0]   segment_count;
  logic          config_pending;
  logic          emit_done;
  logic          close_ready;
  logic          record_push;
  logic          end_push;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= RUN;
      marker_window <= 8'd0;
      marker_leave  <= 1'b0;
      marker_start  <= 1'b0;
      window_number <= 8'd0;
    end else begin
      case (state)
        RUN: begin
          if (accept_marker) begin
            state         <= DRAIN;
            marker_window <= marker_data[7:0];
            marker_leave  <= marker_data[8];
            marker_start  <= marker_data[9];
          end
        end
        DRAIN: begin
          if (pipeline_idle) begin
            state <= marker_start ? RESTART : EMIT;
          end
        end
        EMIT: begin
          if (emit_done) begin
            state <= CLOSE;
          end
        end
        CLOSE: begin
          if (close_ready) begin
            state <= RESTART;
          end
        end
        RESTART: begin
          state         <= RUN;
          window_number <= marker_window + 8'd1;
        end
        default: begin
          state <= RUN;
        end
      endcase
    end
  end

  assign flush_busy   = state != RUN;
  assign window_reset = state == RESTART;

  // configuration copied at each window start
  logic config_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_pending <= 1'b1;
    end else begin
      config_pending <= 1'b0;
    end
  end

  tsf_clock_gate u_gate_config (
    .clk         (clk),
    .enable      (config_pending | window_reset),
    .test_enable (scan_en),
    .gclk        (config_clk)
  );

  always_ff @(posedge config_clk) begin
    min_hits <= cfg_min_hits;
    tol_x    <= cfg_tol_x;
    tol_t    <= cfg_tol_t;
  end

  // ==========================================================================
  // Row selection
  // ==========================================================================

  logic [3:0] due;
  logic [3:0] oldest;
  logic       current_valid;
  logic [1:0] current_slot;
  logic [6:0] current_row;
  logic       current_ready;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      due[slot] = slot_used[slot] & ((state == EMIT) | ({1'b0, slot_row[slot]} < due_limit));
    end
    for (int slot = 0; slot < 4; slot++) begin
      oldest[slot] = due[slot];
      for (int other = 0; other < 4; other++) begin
        if ((other != slot) && due[other] && (slot_row[other] < slot_row[slot])) begin
          oldest[slot] = 1'b0;
        end
      end
    end
  end

  assign current_ready = current_valid
                       & (slot_written[current_slot] == slot_count[current_slot]);

  // ==========================================================================
  // Candidate scan
  // ==========================================================================

  logic       candidate_valid;
  logic [6:0] candidate_rank;
  logic [7:0] scan_from;
  logic [7:0] scan_base;
  logic       found;
  logic [6:0] found_rank;

  assign scan_base = candidate_valid ? {1'b0, candidate_rank} + 8'd1 : scan_from;

  // lowest flagged rank at or above the base, as a tree of pairs
  always_comb begin
    logic [127:0]     level_valid [8];
    logic [127:0][6:0] level_rank [8];

    for (int index = 0; index < 128; index++) begin
      level_valid[0][index] = emit_vector[index] & (8'(index) >= scan_base);
      level_rank[0][index]  = 7'(index);
    end
    for (int level = 1; level < 8; level++) begin
      for (int index = 0; index < 128; index++) begin
        level_valid[level][index] = 1'b0;
        level_rank[level][index]  = 7'd0;
      end
      for (int index = 0; index < (128 >> level); index++) begin
        if (level_valid[level - 1][2 * index]) begin
          level_valid[level][index] = 1'b1;
          level_rank[level][index]  = level_rank[level - 1][2 * index];
        end else begin
          level_valid[level][index] = level_valid[level - 1][2 * index + 1];
          level_rank[level][index]  = level_rank[level - 1][2 * index + 1];
        end
      end
    end
    found      = level_valid[7][0];
    found_rank = level_rank[7][0];
  end

  logic [3:0] queue_total;
  logic       read_room;
  logic       scan_finished;

  assign read_room     = queue_total < 4'd8;
  assign emit_slot     = current_slot;
  assign emit_request  = current_ready & candidate_valid & read_room;
  assign emit_bank     = current_row[0];
  assign emit_addr     = {current_row[1], candidate_rank};
  assign scan_finished = current_ready & ~candidate_valid & ~found;

  assign slot_release       = scan_finished;
  assign slot_release_index = current_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid   <= 1'b0;
      current_slot    <= 2'd0;
      current_row     <= 7'd0;
      candidate_valid <= 1'b0;
      candidate_rank  <= 7'd0;
      scan_from       <= 8'd0;
    end else if (window_reset) begin
      current_valid   <= 1'b0;
      candidate_valid <= 1'b0;
    end else if (!current_valid) begin
      if (|oldest) begin
        current_valid   <= 1'b1;
        for (int slot = 0; slot < 4; slot++) begin
          if (oldest[slot]) begin
            current_slot <= 2'(slot);
            current_row  <= slot_row[slot];
          end
        end
        candidate_valid <= 1'b0;
        scan_from       <= 8'd0;
      end
    end else if (current_ready) begin
      if (scan_finished) begin
        current_valid <= 1'b0;
      end else if (!candidate_valid || emit_grant) begin
        candidate_valid <= found;
        candidate_rank  <= found_rank;
        scan_from       <= scan_base;
      end
    end
  end

  // ==========================================================================
  // State reads and record format
  // ==========================================================================

  logic       read_valid;
  logic       read_bank;
  logic [6:0] read_row;
  logic       format_valid;
  logic       format_bank;
  logic [6:0] format_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid   <= 1'b0;
      format_valid <= 1'b0;
    end else begin
      read_valid   <= emit_grant;
      format_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_bank   <= emit_bank;
    read_row    <= current_row;
    format_bank <= read_bank;
    format_row  <= read_row;
  end

  // Bits 63 and 61:60 of a slice record are always 0, so records are formed
  // and queued without them.
  logic [47:0] bank_state;
  logic [6:0]  ended_first_row;
  logic [3:0]  ended_hits;
  logic [10:0] ended_quality;
  logic [9:0]  ended_x;
  logic [7:0]  ended_sxf;
  logic [7:0]  ended_stf;
  logic [60:0] segment_record;
  logic [60:0] end_record;
  logic [7:0]  quality_byte;

  // the fields of the state word that a record carries
  assign bank_state = format_bank ? {bank_dout_q[1][63:32], bank_dout_q[1][28:21], bank_dout_q[1][7:0]}
                                  : {bank_dout_q[0][63:32], bank_dout_q[0][28:21], bank_dout_q[0][7:0]};

  assign ended_first_row = bank_state[47:41];
  assign ended_hits      = bank_state[40:37];
  assign ended_quality   = bank_state[36:26];
  assign ended_x         = bank_state[25:16];
  assign ended_sxf       = bank_state[15:8];
  assign ended_stf       = bank_state[7:0];
  assign quality_byte    = (ended_quality[10:8] != 3'd0) ? 8'hff : ended_quality[7:0];

  // type, window, first row, last row, hits, x, sx, st, quality
  assign segment_record = {1'b0, window_number, ended_first_row, format_row, ended_hits,
                           ended_x, ended_sxf, ended_stf, quality_byte};

  // type, window, leave flag, segment count
  assign end_record = {1'b1, marker_window, 35'd0, marker_leave, segment_count};

  assign emit_done   = ~|slot_used & ~current_valid & ~read_valid & ~format_valid;
  assign close_ready = (state == CLOSE) & read_room;
  assign record_push = format_valid;
  assign end_push    = close_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_count <= 16'd0;
      evt_segment   <= 1'b0;
      evt_window    <= 1'b0;
    end else begin
      evt_segment <= record_push;
      evt_window  <= end_push;
      if (window_reset) begin
        segment_count <= 16'd0;
      end else if (record_push && (segment_count != 16'hffff)) begin
        segment_count <= segment_count + 16'd1;
      end
    end
  end

  // ==========================================================================
  // Output queue
  // ==========================================================================

  // The output register and seven entries behind it hold eight records.
  logic             push;
  logic [60:0]      push_data;
  logic [6:0][60:0] queue_data;
  logic [60:0]      queue_first;
  logic [6:0]       queue_head;
  logic [6:0]       queue_tail;
  logic [2:0]       queue_count;
  logic             out_free;
  logic             queue_pop;
  logic             queue_push;
  logic             out_load;
  logic             out_clk;
  logic [60:0]      out_data;

  assign push      = record_push | end_push;
  assign push_data = end_push ? end_record : segment_record;

  // A record taken in this cycle is replaced at the same edge, so seg_ready
  // reaches the output register's load directly rather than through a
  // register; otherwise a held record would be sent twice.
  assign out_free   = ~seg_valid | seg_ready;
  assign queue_pop  = out_free & (queue_count != 3'd0);
  assign queue_push = push & ~(out_free & (queue_count == 3'd0));
  assign out_load   = out_free & ((queue_count != 3'd0) | push);

  assign queue_total = {1'b0, queue_count} + 4'(seg_valid) + 4'(read_valid) + 4'(format_valid);

  always_comb begin
    queue_first = '0;
    for (int entry = 0; entry < 7; entry++) begin
      queue_first = queue_first | ({61{queue_head[entry]}} & queue_data[entry]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_valid   <= 1'b0;
      queue_head  <= 7'd1;
      queue_tail  <= 7'd1;
      queue_count <= 3'd0;
    end else begin
      if (out_free) begin
        seg_valid <= (queue_count != 3'd0) | push;
      end
      if (queue_pop) begin
        queue_head <= {queue_head[5:0], queue_head[6]};
      end
      if (queue_push) begin
        queue_tail <= {queue_tail[5:0], queue_tail[6]};
      end
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end
  end

  tsf_clock_gate u_gate_out (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gclk        (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= (queue_count != 3'd0) ? queue_first : push_data;
  end

  assign seg_data = {1'b0, out_data[60], 2'b00, out_data[59:0]};

  genvar gq;

  generate
    for (gq = 0; gq < 7; gq++) begin : g_queue
      logic        entry_clk;
      logic [60:0] entry_word;

      tsf_clock_gate u_gate (
        .clk         (clk),
        .enable      (queue_push & queue_tail[gq]),
        .test_enable (scan_en),
        .gclk        (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_word <= push_data;
      end

      assign queue_data[gq] = entry_word;
    end
  endgenerate

  assign busy = flush_busy | current_valid | (|due) | read_valid | format_valid
              | seg_valid | (queue_count != 3'd0);

endmodule
