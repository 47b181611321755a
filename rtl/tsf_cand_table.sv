// ============================================================================
// tsf_cand_table.sv
// Candidate banks, write buffer and hit flags
// ============================================================================

module tsf_cand_table (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               store,
  input  logic               store_first,
  input  logic [1:0]         store_slot,
  input  logic               clu_ready,
  input  logic               s2_valid,
  output logic               accept_allow,
  output logic               buffer_low,

  input  logic               s3_valid,
  input  logic               s3_matched,
  input  logic               s3_far,
  input  logic [1:0]         s3_match_slot,
  input  logic [6:0]         s3_match_rank,
  input  logic [9:0]         s3_x,
  input  logic [9:0]         s3_t,
  input  logic [6:0]         s3_row,
  input  logic [6:0]         s3_rank,

  output logic               s4_valid,
  output logic               s4_matched,
  output logic               s4_far,
  output logic               s4_bank,
  output logic [9:0]         s4_x,
  output logic [9:0]         s4_t,
  output logic [6:0]         s4_row,
  output logic [6:0]         s4_rank,

  input  logic               enough_set,
  input  logic [1:0]         enough_slot,
  input  logic [6:0]         enough_rank,

  input  logic               s8_valid,
  input  logic [1:0]         s8_slot,
  input  logic [6:0]         s8_rank,
  input  logic [63:0]        s8_state,
  input  logic [31:0]        s8_hit,

  output logic               write_fire,
  output logic [1:0]         write_slot,
  output logic [6:0]         write_rank,
  output logic [31:0]        write_hit,

  input  logic               emit_request,
  input  logic               emit_bank,
  input  logic [7:0]         emit_addr,
  output logic               emit_grant,
  input  logic [1:0]         emit_slot,
  output logic [127:0]       emit_vector,

  output logic [1:0]         bank_men,
  output logic [1:0]         bank_wen,
  output logic [1:0][7:0]    bank_addr,
  output logic [63:0]        bank_din,

  output logic               busy
);

  // ==========================================================================
  // Write buffer
  // ==========================================================================

  logic [3:0][1:0]  buffer_slot;
  logic [3:0][6:0]  buffer_rank;
  logic [3:0][63:0] buffer_state;
  logic [3:0][31:0] buffer_hit;
  logic [1:0]       buffer_head;
  logic [1:0]       buffer_tail;
  logic [2:0]       buffer_count;
  logic [2:0]       buffer_count_next;
  logic             buffer_push;
  logic             buffer_pop;

  // ==========================================================================
  // Bank arbitration
  // ==========================================================================

  // the pipeline read goes first, then the oldest write, then the emitter
  logic       read_request;
  logic       read_bank;
  logic [7:0] read_addr;
  logic [1:0] read_take;
  logic       write_pending;
  logic       write_bank;
  logic [7:0] write_addr;
  logic [63:0] write_state;

  assign read_request = s3_valid & s3_matched;
  assign read_bank    = s3_match_slot[0];
  assign read_addr    = {s3_match_slot[1], s3_match_rank};
  assign read_take    = {read_request & read_bank, read_request & ~read_bank};

  assign write_pending = (buffer_count != 3'd0) | s8_valid;

  always_comb begin
    if (buffer_count != 3'd0) begin
      write_slot  = buffer_slot[buffer_head];
      write_rank  = buffer_rank[buffer_head];
      write_state = buffer_state[buffer_head];
      write_hit   = buffer_hit[buffer_head];
    end else begin
      write_slot  = s8_slot;
      write_rank  = s8_rank;
      write_state = s8_state;
      write_hit   = s8_hit;
    end
  end

  // the state of hit k of row r is in bank r[0] at {r[1], k}
  assign write_bank = write_slot[0];
  assign write_addr = {write_slot[1], write_rank};
  assign write_fire = write_pending & ~read_take[write_bank];

  assign emit_grant = emit_request & ~read_take[emit_bank]
                    & ~(write_fire & (write_bank == emit_bank));

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      logic write_here;
      logic emit_here;

      write_here      = write_fire & (write_bank == 1'(bank));
      emit_here       = emit_grant & (emit_bank == 1'(bank));
      bank_men[bank]  = read_take[bank] | write_here | emit_here;
      bank_wen[bank]  = write_here;
      if (read_take[bank]) begin
        bank_addr[bank] = read_addr;
      end else if (write_here) begin
        bank_addr[bank] = write_addr;
      end else begin
        bank_addr[bank] = emit_addr;
      end
    end
  end

  assign bank_din = write_state;

  // a state write that meets the read, or finds older writes waiting, queues
  assign buffer_push       = s8_valid & ((buffer_count != 3'd0) | ~write_fire);
  assign buffer_pop        = (buffer_count != 3'd0) & write_fire;
  assign buffer_count_next = buffer_count + 3'(buffer_push) - 3'(buffer_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_head  <= 2'd0;
      buffer_tail  <= 2'd0;
      buffer_count <= 3'd0;
    end else begin
      if (buffer_push) begin
        buffer_tail <= buffer_tail + 2'd1;
      end
      if (buffer_pop) begin
        buffer_head <= buffer_head + 2'd1;
      end
      buffer_count <= buffer_count_next;
    end
  end

  genvar ge;

  generate
    for (ge = 0; ge < 4; ge++) begin : g_buffer
      logic         entry_clk;

      tsf_clock_gate u_gate (
        .clk         (clk),
        .enable      (buffer_push & (buffer_tail == 2'(ge))),
        .test_enable (scan_en),
        .gclk        (entry_clk)
      );

      logic [104:0] entry_word;

      always_ff @(posedge entry_clk) begin
        entry_word <= {s8_slot, s8_rank, s8_state, s8_hit};
      end

      assign {buffer_slot[ge], buffer_rank[ge], buffer_state[ge], buffer_hit[ge]} = entry_word;
    end
  endgenerate

  // ==========================================================================
  // Bank hold
  // ==========================================================================

  // Every cluster that has not yet made its state read may still hold a
  // bank, so the slice takes a cluster only while that many queued writes
  // would still fit in the buffer.
  logic [2:0] hold_sum;

  assign hold_sum     = buffer_count_next + 3'(store) + 3'(s2_valid) + 3'(clu_ready);
  assign accept_allow = hold_sum <= 3'd3;
  assign buffer_low   = buffer_count_next <= 3'd1;

  // ==========================================================================
  // State read stage
  // ==========================================================================

  logic       s4_clk;
  logic [1:0] s4_match_slot;
  logic [6:0] s4_match_rank;

  tsf_clock_gate u_gate_s4 (
    .clk         (clk),
    .enable      (s3_valid),
    .test_enable (scan_en),
    .gclk        (s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_matched    <= s3_matched;
    s4_far        <= s3_far;
    s4_bank       <= read_bank;
    s4_match_slot <= s3_match_slot;
    s4_match_rank <= s3_match_rank;
    s4_x          <= s3_x;
    s4_t          <= s3_t;
    s4_row        <= s3_row;
    s4_rank       <= s3_rank;
  end

  logic s4_match_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid       <= 1'b0;
      s4_match_valid <= 1'b0;
    end else begin
      s4_valid       <= s3_valid;
      s4_match_valid <= read_request;
    end
  end

  // ==========================================================================
  // Matched and enough flags
  // ==========================================================================

  logic [3:0][127:0] matched;
  logic [3:0][127:0] enough;
  logic [127:0]      matched_bit;
  logic [127:0]      enough_bit;

  always_comb begin
    matched_bit = '0;
    enough_bit  = '0;
    matched_bit[s4_match_rank] = 1'b1;
    enough_bit[enough_rank]    = 1'b1;
  end

  genvar gs;

  generate
    for (gs = 0; gs < 4; gs++) begin : g_slot
      logic clear;
      logic matched_load;
      logic enough_load;
      logic matched_clk;
      logic enough_clk;

      assign clear        = store_first & (store_slot == 2'(gs));
      assign matched_load = clear | (s4_match_valid & (s4_match_slot == 2'(gs)));
      assign enough_load  = clear | (enough_set & (enough_slot == 2'(gs)));

      tsf_clock_gate u_gate_matched (
        .clk         (clk),
        .enable      (matched_load),
        .test_enable (scan_en),
        .gclk        (matched_clk)
      );

      tsf_clock_gate u_gate_enough (
        .clk         (clk),
        .enable      (enough_load),
        .test_enable (scan_en),
        .gclk        (enough_clk)
      );

      logic [127:0] matched_row;
      logic [127:0] enough_row;

      // Flags are cleared when the slot's row stores its first cluster, so
      // they need no reset of their own.
      always_ff @(posedge matched_clk) begin
        matched_row <= clear ? '0 : (matched_row | matched_bit);
      end

      always_ff @(posedge enough_clk) begin
        enough_row <= clear ? '0 : (enough_row | enough_bit);
      end

      assign matched[gs] = matched_row;
      assign enough[gs]  = enough_row;
    end
  endgenerate

  assign emit_vector = enough[emit_slot] & ~matched[emit_slot];

  assign busy = s4_valid | (buffer_count != 3'd0);

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Acceptance times of stored clusters, in order; this logic feeds only the
  // assertion below.
  logic [15:0]       cycle;
  logic [15:0][15:0] stamp;
  logic [3:0]        stamp_head;
  logic [3:0]        stamp_tail;
  logic [15:0]       stamp_age;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle      <= 16'd0;
      stamp_head <= 4'd0;
      stamp_tail <= 4'd0;
    end else begin
      cycle <= cycle + 16'd1;
      if (store) begin
        stamp[stamp_tail] <= cycle - 16'd1;
        stamp_tail        <= stamp_tail + 4'd1;
      end
      if (write_fire) begin
        stamp_head <= stamp_head + 4'd1;
      end
    end
  end

  assign stamp_age = cycle - stamp[stamp_head];

  // Each check starts one edge late, because from a random power-up state
  // the synchronized reset is unknown until the first clock edge.

  // state written within 14 cycles of acceptance
  a_write_latency: assert property (@(posedge clk) disable iff (!rst_n)
    1'b1 |=> (!write_fire || (stamp_age <= 16'd14)));

  a_buffer_depth: assert property (@(posedge clk) disable iff (!rst_n)
    1'b1 |=> (buffer_count <= 3'd4));

endmodule
