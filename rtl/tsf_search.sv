// ============================================================================
// tsf_search.sv
// Row windows, bucket refill, comparator lanes and best match
// ============================================================================

module tsf_search #(
  parameter int LANES = 6
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic [39:12]            head_data,
  input  logic                    head_pend,
  input  logic                    head_offered,
  input  logic                    accept_cluster,
  input  logic                    accept_marker,
  input  logic                    store,
  input  logic [6:0]              store_rank,

  input  logic [3:0]              slot_used,
  input  logic [3:0][6:0]         slot_row,
  input  logic [3:0][7:0]         slot_count,
  input  logic [3:0][7:0]         slot_written,

  input  logic [6:0]              tol_x,
  input  logic [6:0]              tol_t,
  input  logic                    buffer_low,
  input  logic                    flush_busy,
  input  logic                    window_reset,

  output logic [1:0]              bucket_men,
  output logic [1:0][7:0]         bucket_addr,
  input  logic [1:0][31:0]        bucket_dout_q,

  output logic                    win_open,
  output logic [6:0]              win_row,
  output logic [7:0]              win_pad,
  output logic                    win_mark,
  output logic [7:0]              due_limit,
  output logic                    refill_busy,

  output logic                    s2_valid,
  output logic                    s3_valid,
  output logic                    s3_matched,
  output logic                    s3_far,
  output logic [1:0]              s3_match_slot,
  output logic [6:0]              s3_match_rank,
  output logic [9:0]              s3_x,
  output logic [9:0]              s3_t,
  output logic [6:0]              s3_row,
  output logic [6:0]              s3_rank
);

  localparam int C     = LANES / 2;
  localparam int DEPTH = 2 * LANES + 2;
  localparam int INDEX = $clog2(DEPTH);
  localparam int RANK  = $bits(store_rank);
  localparam int COUNT = $bits(slot_count[0]);

  // one-hot rotation within a window's ring, positive shifts towards higher entries
  function automatic logic [DEPTH-1:0] rotate(input logic [DEPTH-1:0] value, input int shift);
    logic [DEPTH-1:0] result;
    for (int index = 0; index < DEPTH; index++) begin
      result[index] = value[(index - shift + 2 * DEPTH) % DEPTH];
    end
    return result;
  endfunction

  // index of a one-hot entry
  function automatic logic [INDEX-1:0] position(input logic [DEPTH-1:0] value);
    logic [INDEX-1:0] result;
    result = '0;
    for (int index = 0; index < DEPTH; index++) begin
      result = result | ({INDEX{value[index]}} & INDEX'(index));
    end
    return result;
  endfunction

  // ==========================================================================
  // Head preview
  // ==========================================================================

  logic       head_marker;
  logic [6:0] head_row;
  logic [7:0] head_pad;
  logic [8:0] head_pad_high;
  logic [8:0] head_pad_low;

  assign head_marker   = head_data[39];
  assign head_row      = head_data[38:32];
  assign head_pad      = head_data[31:24];
  assign head_pad_high = {1'b0, head_pad} + 9'd4;
  assign head_pad_low  = {1'b0, head_pad} - 9'd4;

  // ==========================================================================
  // Row sequencer
  // ==========================================================================

  logic [6:0] current_row;
  logic       row_active;
  logic       row_started;
  logic [2:0] gap;
  logic [2:0] distance;
  logic       head_current;
  logic       new_row;

  assign head_current = head_pend & ~head_marker & row_active & (head_row == current_row);
  assign new_row      = head_pend & ~head_marker & ~flush_busy
                      & (~row_active | (head_row != current_row));

  // cycles since the last accepted cluster, saturating
  assign distance = accept_cluster ? 3'd1 : gap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_row <= 7'd0;
      row_active  <= 1'b0;
      row_started <= 1'b0;
      gap         <= 3'd7;
      due_limit   <= 8'd0;
    end else begin
      if (accept_cluster) begin
        gap <= 3'd2;
      end else if (gap != 3'd7) begin
        gap <= gap + 3'd1;
      end

      if (window_reset) begin
        row_active  <= 1'b0;
        row_started <= 1'b0;
        due_limit   <= 8'd0;
      end else if (new_row) begin
        current_row <= head_row;
        row_active  <= 1'b1;
        row_started <= 1'b0;
      end else if (accept_cluster) begin
        row_started <= 1'b1;
      end

      // rows three or more below a started row have ended
      if (!window_reset && row_active && !new_row && (distance >= 3'd4) && (current_row >= 7'd2)) begin
        due_limit <= {1'b0, current_row} - 8'd2;
      end
    end
  end

  // ==========================================================================
  // Window state
  // ==========================================================================

  // Window 0 holds row r-1 and window 1 row r-2, each in a ring of DEPTH
  // entries. A row's first read takes the entry whose index has the parity
  // of the row's first bucket, so even entries always hold bucket 0's hits.
  logic [1:0][6:0]             window_row;
  logic [1:0][COUNT-1:0]       window_count;
  logic [1:0][COUNT-1:0]       window_next;
  logic [1:0][COUNT-1:0]       window_first;
  logic [1:0][INDEX-1:0]       head_index;
  logic [1:0][INDEX-1:0]       tail_index;
  logic [1:0][DEPTH-1:0]       window_head;
  logic [1:0][DEPTH-1:0]       window_tail;
  logic [1:0]                  window_last_valid;
  logic [1:0][C-1:0][7:0]      window_history;
  logic [1:0][7:0]             window_last_pad;

  logic [1:0][DEPTH-1:0]       entry_valid;
  logic [1:0][DEPTH-1:0]       entry_landed;
  logic [1:0][DEPTH-1:0][7:0]  entry_pad;
  logic [1:0][DEPTH-1:0][7:0]  entry_xe;
  logic [1:0][DEPTH-1:0][12:0] entry_te;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      window_head[w]     = DEPTH'(1) << head_index[w];
      window_tail[w]     = DEPTH'(1) << tail_index[w];
      window_last_pad[w] = window_history[w][0];
    end
  end

  // ==========================================================================
  // Drop and lane selection
  // ==========================================================================

  logic                        drop_enable;
  logic [8:0]                  head_twice;
  logic [1:0][DEPTH-1:0]       drop;
  logic [1:0][DEPTH-1:0]       in_reach;
  logic [1:0][DEPTH-1:0]       first_good;
  logic [1:0][DEPTH-1:0]       head_next;
  logic [1:0][DEPTH-1:0]       keep;
  logic [1:0]                  all_dropped;

  assign drop_enable = head_current & ~flush_busy;
  assign head_twice  = {head_pad, 1'b0};

  // Entry j is dominated when entry j+C, later in rank, lies nearer to p,
  // which is pad(j) + pad(j+C) < 2p. With a full ring, index j+C can wrap
  // to the head, so the successor counts only when no tail lies between them.
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      for (int index = 0; index < DEPTH; index++) begin
        logic [8:0] pair_sum;
        logic       successor;
        logic       stale;
        logic       dominated;
        int         later;

        later     = (index + C) % DEPTH;
        pair_sum  = {1'b0, entry_pad[w][index]} + {1'b0, entry_pad[w][later]};
        successor = entry_valid[w][later] & entry_landed[w][later];
        for (int step = 1; step <= C; step++) begin
          successor = successor & ~window_tail[w][(index + step) % DEPTH];
        end

        stale     = ~head_pad_low[8] & ({1'b0, entry_pad[w][index]} < head_pad_low);
        dominated = successor & (pair_sum < head_twice);
        drop[w][index]     = drop_enable & entry_valid[w][index] & entry_landed[w][index] & (stale | dominated);
        in_reach[w][index] = {1'b0, entry_pad[w][index]} <= head_pad_high;
      end

      // the dropped entries are a run from the head, so the first kept one ends it
      for (int index = 0; index < DEPTH; index++) begin
        first_good[w][index] = ~drop[w][index]
                             & (window_head[w][index] | drop[w][(index + DEPTH - 1) % DEPTH]);
      end

      all_dropped[w] = ~|first_good[w];
      head_next[w]   = all_dropped[w] ? window_tail[w] : first_good[w];
      keep[w]        = entry_valid[w] & ~drop[w];
    end
  end

  // A window holds consecutive ranks, so lane k holds the rank of the
  // window's first kept entry plus k.
  logic [1:0][COUNT-1:0]       rank_next;
  logic [1:0][RANK-1:0]        lane_first;
  logic [1:0][INDEX-1:0]       lane_start;
  logic [1:0][C-1:0]           lane_tested;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      logic [INDEX-1:0] moved;

      moved = position(first_good[w]) - head_index[w];
      if (position(first_good[w]) < head_index[w]) begin
        moved = moved + INDEX'(DEPTH);
      end
      rank_next[w]  = all_dropped[w] ? window_next[w] : window_first[w] + COUNT'(moved);
      lane_first[w] = RANK'(rank_next[w]);
      lane_start[w] = position(first_good[w]);

      for (int lane = 0; lane < C; lane++) begin
        logic [DEPTH-1:0] pick;

        pick = rotate(first_good[w], lane);
        lane_tested[w][lane] = |(pick & keep[w] & entry_landed[w] & in_reach[w]);
      end
    end
  end

  // ==========================================================================
  // Refill requests
  // ==========================================================================

  // Read amounts of both windows, at most one read per bucket. A window whose
  // last landed hit is still below the head's reach takes both buckets from
  // a window that is past it. Otherwise each window reads from its own
  // bucket, and on a shared bucket the one with the lower last pad goes
  // first, unless only the other can take two reads.
  function automatic logic [1:0][1:0] decide(input logic [1:0] one, input logic [1:0] two,
                                             input logic [1:0] bucket, input logic [1:0] behind,
                                             input logic far_first);
    logic [1:0][1:0] amount;
    int              lead;
    int              other;

    lead   = far_first ? 1 : 0;
    other  = 1 - lead;
    amount = '0;
    if (one[0] && one[1]) begin
      if (behind[0] && !behind[1] && two[0]) begin
        amount[0] = 2'd2;
      end else if (behind[1] && !behind[0] && two[1]) begin
        amount[1] = 2'd2;
      end else if (bucket[0] != bucket[1]) begin
        amount[0] = 2'd1;
        amount[1] = 2'd1;
      end else if (two[other] && !two[lead]) begin
        amount[other] = 2'd2;
      end else begin
        amount[lead] = two[lead] ? 2'd2 : 2'd1;
      end
    end else if (one[0]) begin
      amount[0] = two[0] ? 2'd2 : 2'd1;
    end else if (one[1]) begin
      amount[1] = two[1] ? 2'd2 : 2'd1;
    end
    return amount;
  endfunction

  logic                        refill_active;
  logic [8:0]                  head_far;
  logic [1:0]                  run_far_ahead;
  logic [1:0][COUNT-1:0]       run_written;
  logic [1:0]                  run_one;
  logic [1:0]                  run_two;
  logic [1:0]                  run_bucket;
  logic                        run_far;
  logic [1:0]                  run_behind;
  logic [1:0][1:0]             run_amount;
  logic [1:0][6:0]             fresh_row;
  logic [1:0][COUNT-1:0]       fresh_count;
  logic [1:0][COUNT-1:0]       fresh_written;
  logic [1:0]                  fresh_one;
  logic [1:0]                  fresh_two;
  logic [1:0][1:0]             fresh_amount;

  logic [1:0][6:0]             load_row;
  logic [1:0][COUNT-1:0]       load_count;
  logic [1:0][COUNT-1:0]       load_next;
  logic [1:0][DEPTH-1:0]       load_tail;
  logic [1:0]                  next_bucket;
  logic [1:0][1:0]             load_amount;

  assign refill_active = ~flush_busy & ~window_reset;
  assign head_far      = {1'b0, head_pad} + 9'd16;

  // Reads of the running windows and of a new row's windows are decided side
  // by side, so the new-row compare only picks between the two.
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      // an entry that leaves in this cycle takes a read at once
      run_written[w] = slot_written[window_row[w][1:0]];
      run_one[w]     = refill_active & row_active & ~|(keep[w] & window_tail[w])
                     & (window_next[w] < window_count[w]) & (window_next[w] < run_written[w]);
      run_two[w]     = run_one[w] & ~|(keep[w] & rotate(window_tail[w], 1))
                     & ((window_next[w] + COUNT'(1)) < window_count[w])
                     & ((window_next[w] + COUNT'(1)) < run_written[w]);
      run_bucket[w]  = window_next[w][0] ^ window_row[w][0];
      run_behind[w]  = ~window_last_valid[w] | ({1'b0, window_last_pad[w]} < head_pad_high);

      fresh_row[w]     = head_row - 7'(w + 1);
      fresh_count[w]   = '0;
      fresh_written[w] = slot_written[fresh_row[w][1:0]];
      if ((head_row > 7'(w)) && slot_used[fresh_row[w][1:0]] && (slot_row[fresh_row[w][1:0]] == fresh_row[w])) begin
        fresh_count[w] = slot_count[fresh_row[w][1:0]];
      end
      fresh_one[w] = refill_active & (fresh_count[w] != '0) & (fresh_written[w] != '0);
      fresh_two[w] = fresh_one[w] & (fresh_count[w] > COUNT'(1)) & (fresh_written[w] > COUNT'(1));
    end

    // A row whose last landed hit lies 16 or more pads beyond the head word
    // leaves both SRAMs to a row that is nearer and can take two reads.
    for (int w = 0; w < 2; w++) begin
      run_far_ahead[w] = window_last_valid[w] & ({1'b0, window_last_pad[w]} >= head_far);
    end
    for (int w = 0; w < 2; w++) begin
      if (run_far_ahead[w] && !run_far_ahead[1 - w] && run_two[1 - w]) begin
        run_one[w] = 1'b0;
        run_two[w] = 1'b0;
      end
    end

    run_far      = window_last_valid[0]
                 & (~window_last_valid[1] | (window_last_pad[1] < window_last_pad[0]));
    run_amount   = decide(run_one, run_two, run_bucket, run_behind, run_far);
    fresh_amount = decide(fresh_one, fresh_two, {fresh_row[1][0], fresh_row[0][0]}, 2'b00, 1'b0);

    for (int w = 0; w < 2; w++) begin
      if (new_row) begin
        load_row[w]    = fresh_row[w];
        load_count[w]  = fresh_count[w];
        load_next[w]   = '0;
        load_tail[w]   = DEPTH'(1) << fresh_row[w][0];
        next_bucket[w] = fresh_row[w][0];
        load_amount[w] = fresh_amount[w];
      end else begin
        load_row[w]    = window_row[w];
        load_count[w]  = window_count[w];
        load_next[w]   = window_next[w];
        load_tail[w]   = window_tail[w];
        next_bucket[w] = run_bucket[w];
        load_amount[w] = run_amount[w];
      end
    end
  end

  // read tags follow the data through the macro and its register
  logic [1:0]                  tag_valid;
  logic [1:0]                  tag_window;
  logic [1:0]                  tag_second;
  logic [1:0][INDEX-1:0]       tag_entry;
  logic [1:0][DEPTH-1:0]       allocate;

  always_comb begin
    bucket_men  = '0;
    bucket_addr = '0;
    tag_valid   = '0;
    tag_window  = '0;
    tag_second  = '0;
    tag_entry   = '0;
    allocate    = '0;
    for (int w = 0; w < 2; w++) begin
      for (int read = 0; read < 2; read++) begin
        logic [COUNT-1:0] rank;
        logic [DEPTH-1:0] entry;
        logic             bucket;

        rank   = load_next[w] + COUNT'(read);
        entry  = rotate(load_tail[w], read);
        bucket = next_bucket[w] ^ 1'(read);
        if (load_amount[w] > 2'(read)) begin
          allocate[w]         = allocate[w] | entry;
          bucket_men[bucket]  = 1'b1;
          bucket_addr[bucket] = {load_row[w][1:0], rank[RANK-1:1]};
          tag_valid[bucket]   = 1'b1;
          tag_window[bucket]  = 1'(w);
          tag_second[bucket]  = 1'(read);
          tag_entry[bucket]   = position(entry);
        end
      end
    end
  end

  logic [1:0]                  read_valid;
  logic [1:0]                  read_window;
  logic [1:0]                  read_second;
  logic [1:0][INDEX-1:0]       read_entry;
  logic [1:0]                  land_valid;
  logic [1:0]                  land_window;
  logic [1:0]                  land_second;
  logic [1:0][INDEX-1:0]       land_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= '0;
      land_valid <= '0;
    end else if (new_row || window_reset) begin
      read_valid <= new_row ? tag_valid : 2'd0;
      land_valid <= '0;
    end else begin
      read_valid <= tag_valid;
      land_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_window <= tag_window;
    read_second <= tag_second;
    read_entry  <= tag_entry;
    land_window <= read_window;
    land_second <= read_second;
    land_entry  <= read_entry;
  end

  assign refill_busy = (|bucket_men) | (|read_valid) | (|land_valid);

  // ==========================================================================
  // Landing and extrapolation
  // ==========================================================================

  // xe = 2x + sx*d and te = 2t + st*d, in 1/8 pad and 1/2 time bin. Only
  // the low eight bits of xe are kept (see the lane compares).
  logic [1:0][28:0] land_word;

  always_comb begin
    for (int bucket = 0; bucket < 2; bucket++) begin
      logic [9:0]  hit_x;
      logic [9:0]  hit_t;
      logic [12:0] slope_x;
      logic [12:0] slope_t;
      logic [7:0]  land_xe;
      logic [12:0] land_te;

      hit_x   = bucket_dout_q[bucket][31:22];
      hit_t   = bucket_dout_q[bucket][21:12];
      slope_x = 13'(signed'(bucket_dout_q[bucket][11:6]));
      slope_t = 13'(signed'(bucket_dout_q[bucket][5:0]));
      if (land_window[bucket]) begin
        slope_x = slope_x << 1;
        slope_t = slope_t << 1;
      end
      land_xe = {hit_x[6:0], 1'b0} + slope_x[7:0];
      land_te = {2'b00, hit_t, 1'b0} + slope_t;
      land_word[bucket] = {hit_x[9:2], land_xe, land_te};
    end
  end

  // even entries take bucket 0's hits and odd entries bucket 1's
  logic [1:0][DEPTH-1:0] land_at;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      for (int index = 0; index < DEPTH; index++) begin
        land_at[w][index] = land_valid[index % 2] & (land_window[index % 2] == 1'(w))
                          & (land_entry[index % 2] == INDEX'(index));
      end
    end
  end

  genvar gw;
  genvar gi;

  generate
    for (gw = 0; gw < 2; gw++) begin : g_window
      for (gi = 0; gi < DEPTH; gi++) begin : g_entry
        logic        entry_clk;
        logic [28:0] entry_word;

        tsf_clock_gate u_gate (
          .clk         (clk),
          .enable      (land_at[gw][gi]),
          .test_enable (scan_en),
          .gclk        (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
          entry_word <= land_word[gi % 2];
        end

        assign {entry_pad[gw][gi], entry_xe[gw][gi], entry_te[gw][gi]} = entry_word;
      end
    end
  endgenerate

  // ==========================================================================
  // Arrivals
  // ==========================================================================

  // A landing read's pad is in the read data register a cycle before its
  // entry holds it, so the limits take it from there. A window's reads land
  // in rank order, and the second read of a pair holds the later hit.
  logic [1:0][1:0]             reading;
  logic [1:0][1:0]             landing;
  logic [1:0][7:0]             first_pad;
  logic [1:0][7:0]             second_pad;
  logic [1:0]                  arrived_valid;
  logic [1:0][7:0]             arrived_last;
  logic [1:0][C-1:0][7:0]      history_next;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      logic [1:0] land_here;

      for (int bucket = 0; bucket < 2; bucket++) begin
        land_here[bucket] = land_valid[bucket] & (land_window[bucket] == 1'(w));
      end
      reading[w] = 2'(read_valid[0] & (read_window[0] == 1'(w))) + 2'(read_valid[1] & (read_window[1] == 1'(w)));
      landing[w] = 2'(land_here[0]) + 2'(land_here[1]);

      first_pad[w]  = (land_here[0] && !(land_here[1] && !land_second[1])) ? land_word[0][28:21]
                                                                            : land_word[1][28:21];
      second_pad[w] = land_second[0] ? land_word[0][28:21] : land_word[1][28:21];

      arrived_valid[w] = window_last_valid[w] | (|land_here);
      case (landing[w])
        2'd2:    arrived_last[w] = second_pad[w];
        2'd1:    arrived_last[w] = first_pad[w];
        default: arrived_last[w] = window_last_pad[w];
      endcase

      history_next[w] = window_history[w];
      if (landing[w] == 2'd2) begin
        for (int index = C - 1; index >= 2; index--) begin
          history_next[w][index] = window_history[w][index - 2];
        end
        history_next[w][1] = first_pad[w];
        history_next[w][0] = second_pad[w];
      end else if (landing[w] == 2'd1) begin
        for (int index = C - 1; index >= 1; index--) begin
          history_next[w][index] = window_history[w][index - 1];
        end
        history_next[w][0] = first_pad[w];
      end
    end
  end

  // ==========================================================================
  // Window registers
  // ==========================================================================

  logic [1:0][INDEX-1:0] head_index_next;
  logic [1:0][INDEX-1:0] tail_index_next;

  // heads and tails are held as entry indices
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      logic [DEPTH-1:0] tail_moved;

      case (load_amount[w])
        2'd1:    tail_moved = rotate(load_tail[w], 1);
        2'd2:    tail_moved = rotate(load_tail[w], 2);
        default: tail_moved = load_tail[w];
      endcase
      head_index_next[w] = position(new_row ? load_tail[w] : head_next[w]);
      tail_index_next[w] = position(tail_moved);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_row        <= '0;
      window_count      <= '0;
      window_next       <= '0;
      window_first      <= '0;
      head_index        <= '0;
      tail_index        <= '0;
      window_last_valid <= '0;
      entry_valid       <= '0;
      entry_landed      <= '0;
    end else if (window_reset) begin
      window_count      <= '0;
      window_next       <= '0;
      window_last_valid <= '0;
      entry_valid       <= '0;
      entry_landed      <= '0;
    end else begin
      for (int w = 0; w < 2; w++) begin
        if (new_row) begin
          window_row[w]        <= load_row[w];
          window_count[w]      <= load_count[w];
          window_first[w]      <= '0;
          window_last_valid[w] <= 1'b0;
          entry_valid[w]       <= allocate[w];
          entry_landed[w]      <= '0;
        end else begin
          window_first[w]      <= rank_next[w];
          window_last_valid[w] <= arrived_valid[w];
          entry_valid[w]       <= keep[w] | allocate[w];
          entry_landed[w]      <= (entry_landed[w] & keep[w] & ~allocate[w]) | land_at[w];
        end
        window_next[w] <= load_next[w] + COUNT'(load_amount[w]);
      end
      head_index <= head_index_next;
      tail_index <= tail_index_next;
    end
  end

  // a window's history moves only when one of its reads lands
  for (genvar w = 0; w < 2; w++) begin : g_history
    logic history_clk;

    tsf_clock_gate u_gate (
      .clk         (clk),
      .enable      (landing[w] != 2'd0),
      .test_enable (scan_en),
      .gclk        (history_clk)
    );

    always_ff @(posedge history_clk) begin
      window_history[w] <= history_next[w];
    end
  end

  // ==========================================================================
  // Window status
  // ==========================================================================

  // A window serves a cluster at pad p when the row is fully requested, or
  // when p <= max(L - 5, (h + L) / 2). L is the pad of the last hit that has
  // arrived and h that of the C-th hit from the end of the ring and the
  // reads in flight, taken as L while it is still read. The limit is formed
  // for each possible read amount and picked by the amount last. The C-th
  // hit from the end is one of the last C that arrived, or one that lands
  // in this cycle.
  logic [1:0][9:0] window_limit;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      logic [2:0][9:0] limit_for;
      logic [9:0]      limit_last;
      logic [9:0]      limit_arrived;

      limit_last    = arrived_valid[w] ? ({2'b00, arrived_last[w]} - 10'd5) : 10'h3ff;
      limit_arrived = {2'b00, arrived_last[w]};

      for (int amount = 0; amount < 3; amount++) begin
        logic [COUNT:0] oldest;
        logic [2:0]     back;
        logic           oldest_exists;
        logic           oldest_arrived;
        logic [7:0]     oldest_pad;
        logic [8:0]     pair_sum;
        logic [9:0]     limit_oldest;

        oldest         = {1'b0, window_next[w]} + (COUNT + 1)'(amount) - (COUNT + 1)'(C);
        back           = 3'(reading[w]) + 3'(landing[w]) + 3'(amount);
        oldest_exists  = ({1'b0, window_next[w]} + (COUNT + 1)'(amount) >= (COUNT + 1)'(C))
                       & (oldest[COUNT-1:0] >= window_first[w]);
        oldest_arrived = oldest_exists & (3'(reading[w]) + 3'(amount) < 3'(C));
        oldest_pad     = (back == 3'(C)) ? first_pad[w] : second_pad[w];
        for (int index = 0; index < C; index++) begin
          if (back == 3'(C - 1 - index)) begin
            oldest_pad = window_history[w][index];
          end
        end

        pair_sum = {1'b0, oldest_pad} + {1'b0, arrived_last[w]};
        if (({1'b0, oldest_pad} + 9'd10) >= {1'b0, arrived_last[w]}) begin
          limit_oldest = {1'b0, pair_sum} >> 1;
        end else begin
          limit_oldest = limit_last;
        end

        if ((window_next[w] + COUNT'(amount)) == window_count[w]) begin
          limit_for[amount] = 10'd255;
        end else if (oldest_exists && oldest_arrived) begin
          limit_for[amount] = limit_oldest;
        end else if (oldest_exists && arrived_valid[w]) begin
          limit_for[amount] = limit_arrived;
        end else begin
          limit_for[amount] = limit_last;
        end
      end

      window_limit[w] = limit_for[run_amount[w]];
    end
  end

  logic [9:0] limit;
  logic [7:0] pad_limit;
  logic       slot_ready;
  logic       gap_ready;
  logic       buffer_ready;
  logic       head_ready;
  logic       open_next;
  logic       mark_next;
  logic [1:0] mark_wait;

  assign limit        = ($signed(window_limit[0]) < $signed(window_limit[1])) ? window_limit[0]
                                                                              : window_limit[1];
  assign slot_ready   = ~slot_used[current_row[1:0]] | (slot_row[current_row[1:0]] == current_row);
  assign gap_ready    = row_started | accept_cluster | (distance >= 3'd5);
  assign buffer_ready = row_started | accept_cluster | buffer_low;
  assign head_ready   = ~head_pend | head_current;
  assign open_next    = row_active & ~new_row & ~flush_busy & ~window_reset & head_ready
                      & slot_ready & gap_ready & buffer_ready & ~limit[9];

  // A head cluster beyond win_pad can drop hits and lower a limit, but no
  // later cluster of the row can then use the old value, so it is held.
  always_comb begin
    pad_limit = limit[8] ? 8'd255 : limit[7:0];
    if (open_next && win_open && (pad_limit < win_pad)) begin
      pad_limit = win_pad;
    end
  end

  // A marker is offered for one cycle and then not before the slice has seen
  // whether it was taken, so a second marker never follows unseen.
  assign mark_next = head_pend & head_marker & ~flush_busy & ~accept_marker
                   & ~head_offered & (mark_wait == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_open  <= 1'b0;
      win_pad   <= 8'd0;
      win_mark  <= 1'b0;
      mark_wait <= 2'd0;
    end else begin
      win_open <= open_next;
      win_pad  <= pad_limit;
      win_mark <= mark_next;
      if (mark_next) begin
        mark_wait <= 2'd2;
      end else if (mark_wait != 2'd0) begin
        mark_wait <= mark_wait - 2'd1;
      end
    end
  end

  assign win_row = current_row;

  // ==========================================================================
  // Lane registers
  // ==========================================================================

  logic                        lane_clk;
  logic [9:0]                  s2_x;
  logic [9:0]                  s2_t;
  logic [6:0]                  s2_row;
  logic [RANK-1:0]             s2_rank;
  logic [1:0][C-1:0]           s2_tested;
  logic [1:0][INDEX-1:0]       s2_start;
  logic [1:0][RANK-1:0]        s2_first;

  tsf_clock_gate u_gate_lanes (
    .clk         (clk),
    .enable      (store),
    .test_enable (scan_en),
    .gclk        (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    s2_x          <= head_data[31:22];
    s2_t          <= head_data[21:12];
    s2_row        <= head_row;
    s2_rank       <= store_rank;
    s2_tested     <= lane_tested;
    s2_start      <= lane_start;
    s2_first      <= lane_first;
  end

  // ==========================================================================
  // Lane compares
  // ==========================================================================

  // The lanes read their entries in the cycle after the pick, from the
  // first kept entry on. An entry that a lane tests is neither dropped nor
  // written before that cycle ends.
  logic [1:0][C-1:0][DEPTH-1:0] s2_pick;
  logic [1:0][C-1:0][7:0]       s2_xe;
  logic [1:0][C-1:0][12:0]      s2_te;
  logic [1:0][C-1:0][7:0]       s2_pad;
  logic [1:0][C-1:0]            compare_match;
  logic [1:0][C-1:0][7:0]       compare_score;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      for (int lane = 0; lane < C; lane++) begin
        s2_pick[w][lane] = rotate(DEPTH'(1) << s2_start[w], lane);
        s2_xe[w][lane]   = '0;
        s2_te[w][lane]   = '0;
        s2_pad[w][lane]  = '0;
        for (int index = 0; index < DEPTH; index++) begin
          s2_xe[w][lane]  = s2_xe[w][lane]  | ({8{s2_pick[w][lane][index]}}  & entry_xe[w][index]);
          s2_te[w][lane]  = s2_te[w][lane]  | ({13{s2_pick[w][lane][index]}} & entry_te[w][index]);
          s2_pad[w][lane] = s2_pad[w][lane] | ({8{s2_pick[w][lane][index]}}  & entry_pad[w][index]);
        end
      end
    end

    for (int w = 0; w < 2; w++) begin
      for (int lane = 0; lane < C; lane++) begin
        logic signed [7:0]  delta_x;
        logic signed [13:0] delta_t;
        logic signed [7:0]  minus_x;
        logic signed [13:0] minus_t;
        logic [7:0]         size_x;
        logic [7:0]         size_t;

        // A tested hit lies within four pads of the cluster, and its slope
        // moves xe by at most 64, so 2x - xe lies within +-102 and the low
        // eight bits of both give it exactly. Both signs of each difference
        // are formed at once, to keep one adder per path.
        delta_x = $signed({s2_x[6:0], 1'b0} - s2_xe[w][lane]);
        delta_t = $signed({3'b000, s2_t, 1'b0}) - $signed({s2_te[w][lane][12], s2_te[w][lane]});
        minus_x = $signed(s2_xe[w][lane] - {s2_x[6:0], 1'b0});
        minus_t = $signed({s2_te[w][lane][12], s2_te[w][lane]}) - $signed({3'b000, s2_t, 1'b0});
        size_x  = delta_x[7] ? minus_x : delta_x;
        size_t  = delta_t[13] ? minus_t[7:0] : delta_t[7:0];
        compare_match[w][lane] = s2_tested[w][lane]
                               & (delta_x <= $signed({1'b0, tol_x})) & (minus_x <= $signed({1'b0, tol_x}))
                               & (delta_t <= $signed({7'd0, tol_t})) & (minus_t <= $signed({7'd0, tol_t}));
        compare_score[w][lane] = size_x + size_t;
      end
    end
  end

  logic                        s3_clk;
  logic [1:0][C-1:0]           s3_match;
  logic [1:0][C-1:0][7:0]      s3_score;
  logic [1:0][RANK-1:0]        s3_first;
  logic [1:0]                  s3_slot_near;
  logic [1:0]                  s3_slot_far;

  tsf_clock_gate u_gate_compare (
    .clk         (clk),
    .enable      (s2_valid),
    .test_enable (scan_en),
    .gclk        (s3_clk)
  );

  // The match bits choose the bank and the flag row, so they start cleared.
  always_ff @(posedge s3_clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_match <= '0;
    end else begin
      s3_match <= compare_match;
    end
  end

  always_ff @(posedge s3_clk) begin
    s3_score      <= compare_score;
    s3_first      <= s2_first;
    s3_x          <= s2_x;
    s3_t          <= s2_t;
    s3_row        <= s2_row;
    s3_rank       <= s2_rank;
    s3_slot_near  <= s2_row[1:0] - 2'd1;
    s3_slot_far   <= s2_row[1:0] - 2'd2;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s2_valid <= store;
      s3_valid <= s2_valid;
    end
  end

  // ==========================================================================
  // Best match
  // ==========================================================================

  // smallest (d, score, rank); within a window the lanes are in rank order
  logic [1:0][C-1:0]    winner;
  logic [1:0]           window_match;
  logic [1:0][RANK-1:0] window_rank;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      for (int lane = 0; lane < C; lane++) begin
        winner[w][lane] = s3_match[w][lane];
        for (int other = 0; other < C; other++) begin
          if (other < lane) begin
            if (s3_match[w][other] && (s3_score[w][other] <= s3_score[w][lane])) begin
              winner[w][lane] = 1'b0;
            end
          end else if (other > lane) begin
            if (s3_match[w][other] && (s3_score[w][other] < s3_score[w][lane])) begin
              winner[w][lane] = 1'b0;
            end
          end
        end
      end
      window_match[w] = |s3_match[w];
      window_rank[w]  = s3_first[w];
      for (int lane = 0; lane < C; lane++) begin
        if (winner[w][lane]) begin
          window_rank[w] = s3_first[w] + RANK'(lane);
        end
      end
    end
  end

  assign s3_matched    = window_match[0] | window_match[1];
  assign s3_far        = ~window_match[0];
  assign s3_match_slot = window_match[0] ? s3_slot_near : s3_slot_far;
  assign s3_match_rank = window_match[0] ? window_rank[0] : window_rank[1];

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // A tested lane's hit lies within four pads of its cluster, which keeps
  // 2x - xe within the eight bits that the compare uses.
  logic lane_far;

  always_comb begin
    lane_far = 1'b0;
    for (int w = 0; w < 2; w++) begin
      for (int lane = 0; lane < C; lane++) begin
        if (s2_tested[w][lane] && (({1'b0, s2_pad[w][lane]} + 9'd4 < {1'b0, s2_x[9:2]})
                                   || ({1'b0, s2_pad[w][lane]} > {1'b0, s2_x[9:2]} + 9'd4))) begin
          lane_far = 1'b1;
        end
      end
    end
  end

  a_lane_reach: assert property (@(posedge clk) disable iff (!rst_n)
    1'b1 |=> (!s2_valid || !lane_far));

endmodule
