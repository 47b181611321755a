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

  localparam int C       = LANES / 2;
  localparam int DEPTH   = LANES + 2;
  localparam int ENTRIES = 2 * DEPTH;

  localparam int INDEX   = $clog2(ENTRIES);

  localparam logic [ENTRIES-1:0] LOWER = {{DEPTH{1'b0}}, {DEPTH{1'b1}}};

  // One-hot rotation, positive shifts towards higher entries. Each window
  // turns within its own half, or over both halves when whole is set.
  function automatic logic [ENTRIES-1:0] rotate(input logic [ENTRIES-1:0] value, input int shift,
                                                input logic whole);
    logic [ENTRIES-1:0] result;
    for (int index = 0; index < ENTRIES; index++) begin
      int base;
      base = (index / DEPTH) * DEPTH;
      result[index] = whole ? value[(index - shift + 2 * ENTRIES) % ENTRIES]
                            : value[base + (index - base - shift + 2 * DEPTH) % DEPTH];
    end
    return result;
  endfunction

  // index of a one-hot entry
  function automatic logic [INDEX-1:0] position(input logic [ENTRIES-1:0] value);
    logic [INDEX-1:0] result;
    result = '0;
    for (int index = 0; index < ENTRIES; index++) begin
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

  // Window 0 holds row r-1 and window 1 row r-2, each in its own half of
  // the entries. When only one of the two rows holds hits, window 0 takes
  // that row over all entries (single), with single_far set for row r-2.
  logic                        single;
  logic                        single_far;
  logic [1:0][6:0]             window_row;
  logic [1:0][7:0]             window_count;
  logic [1:0][7:0]             window_next;
  logic [INDEX-1:0]            window0_head;
  logic [INDEX-1:0]            window0_tail;
  logic [INDEX-2:0]            window1_head;
  logic [INDEX-2:0]            window1_tail;
  logic [1:0][ENTRIES-1:0]     window_head;
  logic [1:0][ENTRIES-1:0]     window_tail;
  logic [1:0][7:0]             window_last_pad;
  logic [1:0]                  window_last_valid;

  logic [1:0][DEPTH-1:0]       entry_valid;
  logic [1:0][DEPTH-1:0]       entry_landed;
  logic [1:0][DEPTH-1:0][7:0]  entry_pad;
  logic [1:0][DEPTH-1:0][12:0] entry_xe;
  logic [1:0][DEPTH-1:0][12:0] entry_te;
  logic [1:0][DEPTH-1:0][6:0]  entry_rank;

  logic [ENTRIES-1:0]          valid_all;
  logic [ENTRIES-1:0]          landed_all;
  logic [ENTRIES-1:0][7:0]     pad_all;
  logic [1:0][ENTRIES-1:0]     own;
  logic [1:0]                  whole;
  logic [ENTRIES-1:0]          head_all;
  logic [ENTRIES-1:0]          tail_all;

  assign window_head = {DEPTH'(1) << window1_head, {DEPTH{1'b0}}, ENTRIES'(1) << window0_head};
  assign window_tail = {DEPTH'(1) << window1_tail, {DEPTH{1'b0}}, ENTRIES'(1) << window0_tail};
  assign valid_all   = entry_valid;
  assign landed_all  = entry_landed;
  assign pad_all     = entry_pad;
  assign own[0]      = single ? '1 : LOWER;
  assign own[1]      = single ? '0 : ~LOWER;
  assign whole       = {1'b0, single};
  assign head_all    = single ? window_head[0] : (window_head[0] | window_head[1]);
  assign tail_all    = single ? window_tail[0] : (window_tail[0] | window_tail[1]);

  // ==========================================================================
  // Drop and lane selection
  // ==========================================================================

  logic                        drop_enable;
  logic [8:0]                  head_twice;
  logic [ENTRIES-1:0]          stale;
  logic [ENTRIES-1:0]          dominated;
  logic [ENTRIES-1:0]          drop;
  logic [ENTRIES-1:0]          in_reach;
  logic [ENTRIES-1:0]          good_all;
  logic [ENTRIES-1:0]          keep_all;
  logic [1:0][ENTRIES-1:0]     first_good;
  logic [1:0][ENTRIES-1:0]     head_next;
  logic [1:0][ENTRIES-1:0]     keep;

  assign drop_enable = head_current & ~flush_busy;
  assign head_twice  = {head_pad, 1'b0};

  // Entry j is dominated when entry j+C, later in rank, lies nearer to p,
  // which is pad(j) + pad(j+C) < 2p. With a full queue, index j+C can wrap
  // to the head, so the successor counts only when no tail lies between them.
  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      int         base;
      int         later_half;
      int         later_whole;
      int         prior_half;
      int         prior_whole;
      logic       successor_half;
      logic       successor_whole;
      logic       successor;
      logic [7:0] later_pad;
      logic [8:0] pair_sum;

      base           = (index / DEPTH) * DEPTH;
      later_half     = base + (index - base + C) % DEPTH;
      later_whole    = (index + C) % ENTRIES;
      successor_half  = valid_all[later_half] & landed_all[later_half];
      successor_whole = valid_all[later_whole] & landed_all[later_whole];
      for (int step = 1; step <= C; step++) begin
        successor_half  = successor_half & ~tail_all[base + (index - base + step) % DEPTH];
        successor_whole = successor_whole & ~tail_all[(index + step) % ENTRIES];
      end
      successor = single ? successor_whole : successor_half;
      later_pad = single ? pad_all[later_whole] : pad_all[later_half];
      pair_sum  = {1'b0, pad_all[index]} + {1'b0, later_pad};

      stale[index]     = drop_enable & valid_all[index] & landed_all[index]
                       & ~head_pad_low[8] & ({1'b0, pad_all[index]} < head_pad_low);
      dominated[index] = drop_enable & valid_all[index] & landed_all[index]
                       & successor & (pair_sum < head_twice);
      in_reach[index]  = {1'b0, pad_all[index]} <= head_pad_high;
    end
    drop = stale | dominated;

    // the dropped entries are a run from the head, so the first kept one ends it
    for (int index = 0; index < ENTRIES; index++) begin
      int   base;
      logic prior_dropped;

      base          = (index / DEPTH) * DEPTH;
      prior_dropped = single ? drop[(index + ENTRIES - 1) % ENTRIES]
                             : drop[base + (index - base + DEPTH - 1) % DEPTH];
      good_all[index] = ~drop[index] & (head_all[index] | prior_dropped);
    end
    keep_all = valid_all & ~drop;

    for (int w = 0; w < 2; w++) begin
      first_good[w] = good_all & own[w];
      head_next[w]  = (|first_good[w]) ? first_good[w] : window_tail[w];
      keep[w]       = keep_all & own[w];
    end
  end

  // A single row's picks reach the upper half through window 1's
  // multiplexers, which then serve no lane of their own.
  logic [1:0][C-1:0][ENTRIES-1:0] pick;
  logic [1:0][C-1:0]              lane_tested;
  logic [1:0][C-1:0][32:0]        lane_word;
  logic [1:0][C-1:0][12:0]        lane_xe;
  logic [1:0][C-1:0][12:0]        lane_te;
  logic [1:0][C-1:0][6:0]         lane_rank;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      for (int lane = 0; lane < C; lane++) begin
        pick[w][lane]        = rotate(first_good[w], lane, whole[w]);
        lane_tested[w][lane] = |(pick[w][lane] & keep[w] & landed_all & in_reach);
      end
    end

    for (int w = 0; w < 2; w++) begin
      for (int lane = 0; lane < C; lane++) begin
        logic [DEPTH-1:0] select;

        select = pick[w][lane][w * DEPTH +: DEPTH];
        if (w == 1 && single) begin
          select = pick[0][lane][DEPTH +: DEPTH];
        end
        lane_word[w][lane] = '0;
        for (int index = 0; index < DEPTH; index++) begin
          lane_word[w][lane] = lane_word[w][lane]
                             | ({33{select[index]}} & {entry_rank[w][index], entry_xe[w][index], entry_te[w][index]});
        end
      end
    end

    for (int w = 0; w < 2; w++) begin
      for (int lane = 0; lane < C; lane++) begin
        logic [32:0] word;

        word = lane_word[w][lane];
        if (w == 0 && single) begin
          word = word | lane_word[1][lane];
        end
        {lane_rank[w][lane], lane_xe[w][lane], lane_te[w][lane]} = word;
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
  logic [1:0][7:0]             run_written;
  logic [1:0]                  run_one;
  logic [1:0]                  run_two;
  logic [1:0]                  run_bucket;
  logic                        run_far;
  logic [1:0]                  run_behind;
  logic [1:0][1:0]             run_amount;
  logic [1:0][6:0]             fresh_row;
  logic [1:0][7:0]             fresh_count;
  logic [1:0][7:0]             fresh_written;
  logic [1:0]                  fresh_one;
  logic [1:0]                  fresh_two;
  logic                        fresh_single;
  logic                        fresh_far;
  logic [1:0][6:0]             start_row;
  logic [1:0][7:0]             start_count;
  logic [1:0]                  start_one;
  logic [1:0]                  start_two;
  logic [1:0][1:0]             fresh_amount;

  logic [1:0][6:0]             load_row;
  logic [1:0][7:0]             load_count;
  logic [1:0][7:0]             load_next;
  logic [1:0][ENTRIES-1:0]     load_tail;
  logic [1:0]                  load_whole;
  logic [1:0]                  next_bucket;
  logic [1:0][1:0]             load_amount;

  assign refill_active = ~flush_busy & ~window_reset;

  // Reads of the running windows and of a new row's windows are decided side
  // by side, so the new-row compare only picks between the two.
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      logic [1:0] fresh_slot;
      logic       fresh_held;

      // an entry that leaves in this cycle takes a read at once
      run_written[w] = slot_written[window_row[w][1:0]];
      run_one[w]     = refill_active & row_active & ~|(keep[w] & window_tail[w])
                     & (window_next[w] < window_count[w]) & (window_next[w] < run_written[w]);
      run_two[w]     = run_one[w] & ~|(keep[w] & rotate(window_tail[w], 1, whole[w]))
                     & ((window_next[w] + 8'd1) < window_count[w])
                     & ((window_next[w] + 8'd1) < run_written[w]);
      run_bucket[w]  = window_next[w][0] ^ window_row[w][0];
      run_behind[w]  = ~window_last_valid[w] | ({1'b0, window_last_pad[w]} < head_pad_high);

      fresh_row[w]     = head_row - 7'(w + 1);
      fresh_slot       = fresh_row[w][1:0];
      fresh_held       = (head_row > 7'(w)) & slot_used[fresh_slot] & (slot_row[fresh_slot] == fresh_row[w]);
      fresh_count[w]   = fresh_held ? slot_count[fresh_slot] : 8'd0;
      fresh_written[w] = slot_written[fresh_slot];
      fresh_one[w]     = refill_active & (fresh_count[w] != 8'd0) & (fresh_written[w] != 8'd0);
      fresh_two[w]     = fresh_one[w] & (fresh_count[w] > 8'd1) & (fresh_written[w] > 8'd1);
    end

    // a new row with hits in one previous row only gives it window 0 whole
    fresh_single   = (fresh_count[0] == 8'd0) | (fresh_count[1] == 8'd0);
    fresh_far      = (fresh_count[0] == 8'd0) & (fresh_count[1] != 8'd0);
    start_row[0]   = fresh_far ? fresh_row[1] : fresh_row[0];
    start_count[0] = fresh_far ? fresh_count[1] : fresh_count[0];
    start_one[0]   = fresh_far ? fresh_one[1] : fresh_one[0];
    start_two[0]   = fresh_far ? fresh_two[1] : fresh_two[0];
    start_row[1]   = fresh_row[1];
    start_count[1] = fresh_single ? 8'd0 : fresh_count[1];
    start_one[1]   = fresh_one[1] & ~fresh_single;
    start_two[1]   = fresh_two[1] & ~fresh_single;

    run_far      = window_last_valid[0]
                 & (~window_last_valid[1] | (window_last_pad[1] < window_last_pad[0]));
    run_amount   = decide(run_one, run_two, run_bucket, run_behind, run_far);
    fresh_amount = decide(start_one, start_two, {start_row[1][0], start_row[0][0]}, 2'b00, 1'b0);

    for (int w = 0; w < 2; w++) begin
      if (new_row) begin
        load_row[w]     = start_row[w];
        load_count[w]   = start_count[w];
        load_next[w]    = 8'd0;
        load_tail[w]    = ENTRIES'(1) << (w * DEPTH);
        load_whole[w]   = (w == 0) & fresh_single;
        next_bucket[w]  = start_row[w][0];
        load_amount[w]  = fresh_amount[w];
      end else begin
        load_row[w]     = window_row[w];
        load_count[w]   = window_count[w];
        load_next[w]    = window_next[w];
        load_tail[w]    = window_tail[w];
        load_whole[w]   = whole[w];
        next_bucket[w]  = run_bucket[w];
        load_amount[w]  = run_amount[w];
      end
    end
  end

  // read tags follow the data through the macro and its register
  logic [1:0]                  tag_valid;
  logic [1:0]                  tag_window;
  logic [1:0]                  tag_second;
  logic [1:0][6:0]             tag_rank;
  logic [1:0][INDEX-1:0]       tag_entry;

  logic [1:0][ENTRIES-1:0]     allocate;
  logic [ENTRIES-1:0]          allocate_all;

  logic [1:0][6:0] second_rank;

  always_comb begin
    bucket_men  = '0;
    bucket_addr = '0;
    tag_valid   = '0;
    tag_window  = '0;
    tag_second  = '0;
    tag_rank    = '0;
    tag_entry   = '0;
    allocate    = '0;
    for (int w = 0; w < 2; w++) begin
      second_rank[w] = load_next[w][6:0] + 7'd1;
      if (load_amount[w] != 2'd0) begin
        allocate[w] = allocate[w] | load_tail[w];
        for (int bucket = 0; bucket < 2; bucket++) begin
          if (next_bucket[w] == 1'(bucket)) begin
            bucket_men[bucket]  = 1'b1;
            bucket_addr[bucket] = {load_row[w][1:0], load_next[w][6:1]};
            tag_valid[bucket]   = 1'b1;
            tag_window[bucket]  = 1'(w);
            tag_rank[bucket]    = load_next[w][6:0];
            tag_entry[bucket]   = position(load_tail[w]);
          end
        end
      end
      if (load_amount[w] == 2'd2) begin
        allocate[w] = allocate[w] | rotate(load_tail[w], 1, load_whole[w]);
        for (int bucket = 0; bucket < 2; bucket++) begin
          if (next_bucket[w] != 1'(bucket)) begin
            bucket_men[bucket]  = 1'b1;
            bucket_addr[bucket] = {load_row[w][1:0], second_rank[w][6:1]};
            tag_valid[bucket]   = 1'b1;
            tag_window[bucket]  = 1'(w);
            tag_second[bucket]  = 1'b1;
            tag_rank[bucket]    = second_rank[w];
            tag_entry[bucket]   = position(rotate(load_tail[w], 1, load_whole[w]));
          end
        end
      end
    end
    allocate_all = allocate[0] | allocate[1];
  end

  logic [1:0]                  read_valid;
  logic [1:0]                  read_window;
  logic [1:0]                  read_second;
  logic [1:0][6:0]             read_rank;
  logic [1:0][INDEX-1:0]       read_entry;
  logic [1:0]                  land_valid;
  logic [1:0]                  land_window;
  logic [1:0]                  land_second;
  logic [1:0][6:0]             land_rank;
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
    read_rank   <= tag_rank;
    read_entry  <= tag_entry;
    land_window <= read_window;
    land_second <= read_second;
    land_rank   <= read_rank;
    land_entry  <= read_entry;
  end

  assign refill_busy = (|bucket_men) | (|read_valid) | (|land_valid);

  // ==========================================================================
  // Landing and extrapolation
  // ==========================================================================

  // xe = 2x + sx*d and te = 2t + st*d, in 1/8 pad and 1/2 time bin
  logic [1:0][40:0] land_word;

  always_comb begin
    for (int bucket = 0; bucket < 2; bucket++) begin
      logic [9:0]  hit_x;
      logic [9:0]  hit_t;
      logic [12:0] slope_x;
      logic [12:0] slope_t;
      logic [12:0] land_xe;
      logic [12:0] land_te;

      hit_x   = bucket_dout_q[bucket][31:22];
      hit_t   = bucket_dout_q[bucket][21:12];
      slope_x = 13'(signed'(bucket_dout_q[bucket][11:6]));
      slope_t = 13'(signed'(bucket_dout_q[bucket][5:0]));
      if (land_window[bucket] || single_far) begin
        slope_x = slope_x << 1;
        slope_t = slope_t << 1;
      end
      land_xe = {2'b00, hit_x, 1'b0} + slope_x;
      land_te = {2'b00, hit_t, 1'b0} + slope_t;
      land_word[bucket] = {land_rank[bucket], hit_x[9:2], land_xe, land_te};
    end
  end

  logic [ENTRIES-1:0] land_from;
  logic [ENTRIES-1:0] land_any;

  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      land_from[index] = land_valid[1] & (land_entry[1] == INDEX'(index));
      land_any[index]  = land_from[index] | (land_valid[0] & (land_entry[0] == INDEX'(index)));
    end
  end

  // A landing read's pad is in the read data register a cycle before its
  // queue entry holds it, so the limits take it from there.
  logic [1:0]                  arrived_valid;
  logic [1:0][7:0]             arrived_last;
  logic [ENTRIES-1:0]          arrived;
  logic [ENTRIES-1:0][7:0]     arrived_pad;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      logic [1:0] land_here;

      for (int bucket = 0; bucket < 2; bucket++) begin
        land_here[bucket] = land_valid[bucket] & (land_window[bucket] == 1'(w));
      end

      // the second read of a pair holds the later hit
      arrived_valid[w] = window_last_valid[w] | (|land_here);
      arrived_last[w]  = window_last_pad[w];
      for (int bucket = 0; bucket < 2; bucket++) begin
        if (land_here[bucket] && !(land_here[1 - bucket] && land_second[1 - bucket])) begin
          arrived_last[w] = land_word[bucket][33:26];
        end
      end
    end

    arrived = landed_all | land_any;
    for (int index = 0; index < ENTRIES; index++) begin
      if (land_from[index]) begin
        arrived_pad[index] = land_word[1][33:26];
      end else if (land_any[index]) begin
        arrived_pad[index] = land_word[0][33:26];
      end else begin
        arrived_pad[index] = pad_all[index];
      end
    end
  end

  genvar gw;
  genvar gi;

  generate
    for (gw = 0; gw < 2; gw++) begin : g_window
      for (gi = 0; gi < DEPTH; gi++) begin : g_entry
        logic        entry_clk;
        logic [40:0] entry_word;

        tsf_clock_gate u_gate (
          .clk         (clk),
          .enable      (land_any[gw * DEPTH + gi]),
          .test_enable (scan_en),
          .gclk        (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
          entry_word <= land_from[gw * DEPTH + gi] ? land_word[1] : land_word[0];
        end

        assign {entry_rank[gw][gi], entry_pad[gw][gi], entry_xe[gw][gi], entry_te[gw][gi]} = entry_word;
      end
    end
  endgenerate

  // ==========================================================================
  // Window registers
  // ==========================================================================

  logic [1:0][ENTRIES-1:0] tail_moved;
  logic [1:0][INDEX-1:0]   head_index;
  logic [1:0][INDEX-1:0]   tail_index;

  // heads and tails are held as entry indices
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      case (load_amount[w])
        2'd1:    tail_moved[w] = rotate(load_tail[w], 1, load_whole[w]);
        2'd2:    tail_moved[w] = rotate(load_tail[w], 2, load_whole[w]);
        default: tail_moved[w] = load_tail[w];
      endcase
      head_index[w] = position(new_row ? load_tail[w] : head_next[w]);
      tail_index[w] = position(tail_moved[w]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      single            <= 1'b0;
      single_far        <= 1'b0;
      window_row        <= '0;
      window_count      <= '0;
      window_next       <= '0;
      window0_head      <= '0;
      window0_tail      <= '0;
      window1_head      <= '0;
      window1_tail      <= '0;
      window_last_pad   <= '0;
      window_last_valid <= '0;
      entry_valid       <= '0;
      entry_landed      <= '0;
    end else if (window_reset) begin
      single            <= 1'b0;
      single_far        <= 1'b0;
      window_count      <= '0;
      window_next       <= '0;
      window_last_valid <= '0;
      entry_valid       <= '0;
      entry_landed      <= '0;
    end else begin
      if (new_row) begin
        single       <= fresh_single;
        single_far   <= fresh_far;
        entry_valid  <= allocate_all;
        entry_landed <= '0;
      end else begin
        entry_valid  <= keep_all | allocate_all;
        entry_landed <= (landed_all & keep_all & ~allocate_all) | land_any;
      end
      for (int w = 0; w < 2; w++) begin
        if (new_row) begin
          window_row[w]        <= load_row[w];
          window_count[w]      <= load_count[w];
          window_last_valid[w] <= 1'b0;
        end else begin
          window_last_pad[w]   <= arrived_last[w];
          window_last_valid[w] <= arrived_valid[w];
        end
        window_next[w] <= load_next[w] + 8'(load_amount[w]);
      end
      window0_head <= head_index[0];
      window1_head <= head_index[1][INDEX-2:0];
      window0_tail <= tail_index[0];
      window1_tail <= tail_index[1][INDEX-2:0];
    end
  end

  // ==========================================================================
  // Window status
  // ==========================================================================

  // A window serves a cluster at pad p when the row is fully requested, or
  // when p <= max(L - 5, (h + L) / 2). L is the pad of the last hit that has
  // arrived and h that of the C-th hit from the end of the queue and the
  // reads in flight, taken as L while it is still read. The limit is formed
  // for each possible read amount and picked by the amount last.
  logic [1:0][9:0] window_limit;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      logic [2:0][9:0] limit_for;
      logic [9:0]      limit_last;
      logic [9:0]      limit_arrived;

      limit_last    = arrived_valid[w] ? ({2'b00, arrived_last[w]} - 10'd5) : 10'h3ff;
      limit_arrived = {2'b00, arrived_last[w]};

      for (int amount = 0; amount < 3; amount++) begin
        logic [ENTRIES-1:0] oldest_needed;
        logic [ENTRIES-1:0] allocated;
        logic [9:0]         limit_oldest;
        logic [7:0]         oldest_pad;
        logic [8:0]         pair_sum;
        logic               oldest_exists;
        logic               oldest_arrived;

        oldest_needed = rotate(window_tail[w], amount - C, whole[w]);
        allocated     = '0;
        if (amount >= 1) begin
          allocated = allocated | window_tail[w];
        end
        if (amount >= 2) begin
          allocated = allocated | rotate(window_tail[w], 1, whole[w]);
        end

        oldest_exists  = |(oldest_needed & (valid_all | allocated));
        oldest_arrived = |(oldest_needed & arrived & valid_all & ~allocated);
        oldest_pad     = 8'd0;
        for (int index = 0; index < ENTRIES; index++) begin
          oldest_pad = oldest_pad | ({8{oldest_needed[index]}} & arrived_pad[index]);
        end
        pair_sum = {1'b0, oldest_pad} + {1'b0, arrived_last[w]};
        if (({1'b0, oldest_pad} + 9'd10) >= {1'b0, arrived_last[w]}) begin
          limit_oldest = {1'b0, pair_sum} >> 1;
        end else begin
          limit_oldest = limit_last;
        end

        if ((window_next[w] + 8'(amount)) == window_count[w]) begin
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
  logic [6:0]                  s2_rank;
  logic [1:0][C-1:0]           s2_tested;
  logic [1:0][C-1:0][12:0]     s2_xe;
  logic [1:0][C-1:0][12:0]     s2_te;
  logic [1:0][C-1:0][6:0]      s2_lane_rank;
  logic                        s2_single_far;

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
    s2_xe         <= lane_xe;
    s2_te         <= lane_te;
    s2_lane_rank  <= lane_rank;
    s2_single_far <= single_far;
  end

  // ==========================================================================
  // Lane compares
  // ==========================================================================

  logic [1:0][C-1:0]      compare_match;
  logic [1:0][C-1:0][7:0] compare_score;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      for (int lane = 0; lane < C; lane++) begin
        logic signed [13:0] delta_x;
        logic signed [13:0] delta_t;
        logic signed [13:0] minus_x;
        logic signed [13:0] minus_t;
        logic [7:0]         size_x;
        logic [7:0]         size_t;

        // both signs of each difference at once, to keep one adder per path
        delta_x = $signed({3'b000, s2_x, 1'b0}) - $signed({s2_xe[w][lane][12], s2_xe[w][lane]});
        delta_t = $signed({3'b000, s2_t, 1'b0}) - $signed({s2_te[w][lane][12], s2_te[w][lane]});
        minus_x = $signed({s2_xe[w][lane][12], s2_xe[w][lane]}) - $signed({3'b000, s2_x, 1'b0});
        minus_t = $signed({s2_te[w][lane][12], s2_te[w][lane]}) - $signed({3'b000, s2_t, 1'b0});
        size_x  = delta_x[13] ? minus_x[7:0] : delta_x[7:0];
        size_t  = delta_t[13] ? minus_t[7:0] : delta_t[7:0];
        compare_match[w][lane] = s2_tested[w][lane]
                               & (delta_x <= $signed({7'd0, tol_x})) & (minus_x <= $signed({7'd0, tol_x}))
                               & (delta_t <= $signed({7'd0, tol_t})) & (minus_t <= $signed({7'd0, tol_t}));
        compare_score[w][lane] = size_x + size_t;
      end
    end
  end

  logic                        s3_clk;
  logic [1:0][C-1:0]           s3_match;
  logic [1:0][C-1:0][7:0]      s3_score;
  logic [1:0][C-1:0][6:0]      s3_lane_rank;
  logic [1:0]                  s3_slot_near;
  logic [1:0]                  s3_slot_far;
  logic                        s3_single_far;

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
    s3_lane_rank  <= s2_lane_rank;
    s3_x          <= s2_x;
    s3_t          <= s2_t;
    s3_row        <= s2_row;
    s3_rank       <= s2_rank;
    s3_slot_near  <= s2_row[1:0] - 2'd1;
    s3_slot_far   <= s2_row[1:0] - 2'd2;
    s3_single_far <= s2_single_far;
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
  logic [1:0][C-1:0] winner;
  logic [1:0]        window_match;
  logic [1:0][6:0]   window_rank;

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
      window_rank[w]  = 7'd0;
      for (int lane = 0; lane < C; lane++) begin
        window_rank[w] = window_rank[w] | ({7{winner[w][lane]}} & s3_lane_rank[w][lane]);
      end
    end
  end

  // window 0 holds row r-2 when that row is the only one with hits
  assign s3_matched    = window_match[0] | window_match[1];
  assign s3_far        = ~window_match[0] | s3_single_far;
  assign s3_match_slot = (window_match[0] && !s3_single_far) ? s3_slot_near : s3_slot_far;
  assign s3_match_rank = window_match[0] ? window_rank[0] : window_rank[1];

endmodule
