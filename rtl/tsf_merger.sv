// ============================================================================
// tsf_merger.sv
// Segment merger onto the output stream
// ============================================================================

module tsf_merger (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // record bit 62 and bits 59:0, the rest being 0 from every slice
  input  logic [3:0][60:0] slice_data,
  input  logic [3:0]       slice_valid,
  output logic [3:0]       slice_ready,

  input  logic             discard_all,
  input  logic [3:0]       join_pulse,
  input  logic [3:0][7:0]  join_window,
  output logic [3:0]       member,
  output logic [7:0]       current_window,
  output logic             window_sent,
  output logic             late_discard,

  output logic [63:0]      seg_tdata,
  output logic             seg_tvalid,
  output logic             seg_tlast,
  input  logic             seg_tready
);

  logic [3:0][60:0] head_data;
  logic [3:0]       head_valid;
  logic [3:0]       head_pop;

  for (genvar sector = 0; sector < 4; sector++) begin : g_input
    tsf_record_buffer #(
      .WIDTH (61)
    ) u_buffer (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_data   (slice_data[sector]),
      .in_valid  (slice_valid[sector]),
      .in_ready  (slice_ready[sector]),
      .out_data  (head_data[sector]),
      .out_valid (head_valid[sector]),
      .out_pop   (head_pop[sector])
    );
  end

  // --------------------------------------------------------------------------
  // Window state
  // --------------------------------------------------------------------------

  logic [3:0][7:0] first_window;
  logic [3:0]      done;
  logic [3:0]      leaving;
  logic [15:0]     segment_count;

  logic [3:0]      head_end;
  logic [3:0]      takes_part;
  logic [3:0]      late;
  logic [3:0]      current;
  logic [3:0]      finished;

  // Window numbers wrap, so order is taken from the sign of the 8-bit
  // difference.
  function automatic logic window_before(input logic [7:0] window, input logic [7:0] reference);
    return (window - reference) >= 8'd128;
  endfunction

  for (genvar sector = 0; sector < 4; sector++) begin : g_classify
    logic [7:0] window_delta;
    logic       later;

    assign window_delta     = head_data[sector][59:52] - current_window;
    assign head_end[sector] = head_data[sector][60];

    assign takes_part[sector] = member[sector] & ~window_before(current_window, first_window[sector]);
    assign late[sector]       = head_valid[sector] & (~member[sector] | window_delta[7] | discard_all);
    assign current[sector]    = head_valid[sector] & member[sector] & (window_delta == 8'd0) & ~done[sector]
                              & ~discard_all;

    // a record of a later window shows that the sector skipped this one
    assign later            = head_valid[sector] & member[sector] & ~window_delta[7] & (window_delta != 8'd0);
    assign finished[sector] = ~takes_part[sector] | done[sector] | later;
  end

  // --------------------------------------------------------------------------
  // Selection
  // --------------------------------------------------------------------------

  logic [3:0]  select_mask;
  logic [1:0]  select_index;
  logic [3:0]  late_mask;
  logic [3:0]  late_leave;
  logic [60:0] selected_data;
  logic        selected_end;
  logic        up_ready;
  logic        forward_segment;
  logic        take_end;
  logic        window_over;
  logic        send_end;
  logic        skip_window;

  assign select_mask = current & (~current + 4'd1);
  assign late_mask   = late & (~late + 4'd1);
  assign late_leave  = late_mask & member & head_end & {head_data[3][16], head_data[2][16],
                                                        head_data[1][16], head_data[0][16]};

  always_comb begin
    select_index = 2'd0;
    for (int sector = 3; sector >= 0; sector--) begin
      if (current[sector]) begin
        select_index = 2'(sector);
      end
    end
  end

  assign selected_data = head_data[select_index];
  assign selected_end  = selected_data[60];

  assign forward_segment = (current != 4'd0) & ~selected_end & up_ready;
  assign take_end        = (current != 4'd0) & selected_end;
  assign window_over     = (member != 4'd0) & (&finished) & (current == 4'd0) & ~discard_all;
  assign send_end        = window_over & (done != 4'd0) & up_ready;

  // A window that no sector delivered gets no end record. The merger steps
  // one window a cycle until a member takes part, which keeps the window
  // arithmetic off the selection path. The windows in between are empty.
  assign skip_window = window_over & (done == 4'd0);

  assign head_pop = (select_mask & {4{forward_segment | take_end}}) | late_mask;

  logic [62:0] up_data;
  logic        up_valid;
  logic [62:0] end_record;

  assign end_record = {1'b1, 2'b00, current_window, 4'd0, done, 28'd0, segment_count};
  assign up_data    = send_end ? end_record : {1'b0, select_index, selected_data[59:0]};
  assign up_valid   = forward_segment | send_end;

  // --------------------------------------------------------------------------
  // State update
  // --------------------------------------------------------------------------

  logic [3:0] remaining;
  logic [1:0] join_index;

  // a late end record with the leave flag still takes its sector out
  assign remaining = member & ~(send_end ? leaving : 4'd0) & ~late_leave;

  always_comb begin
    join_index = 2'd0;
    for (int sector = 3; sector >= 0; sector--) begin
      if (join_pulse[sector]) begin
        join_index = 2'(sector);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_window <= '0;
      first_window   <= '0;
      member         <= '0;
      done           <= '0;
      leaving        <= '0;
      segment_count  <= '0;
      window_sent    <= 1'b0;
      late_discard   <= 1'b0;
    end else begin
      window_sent  <= send_end;
      late_discard <= late_mask != 4'd0;

      member <= remaining | join_pulse;
      for (int sector = 0; sector < 4; sector++) begin
        if (join_pulse[sector]) begin
          first_window[sector] <= join_window[sector];
        end
      end

      // With no member left, the merger starts again at the first window
      // of the next sector to join, as after reset.
      if (remaining == 4'd0) begin
        if (join_pulse != 4'd0) begin
          current_window <= join_window[join_index];
        end
      end else if (send_end | skip_window) begin
        current_window <= current_window + 8'd1;
      end

      if (send_end) begin
        done          <= '0;
        leaving       <= '0;
        segment_count <= '0;
      end else begin
        if (take_end) begin
          done[select_index]    <= 1'b1;
          leaving[select_index] <= selected_data[16];
        end
        if (forward_segment & (segment_count != 16'hFFFF)) begin
          segment_count <= segment_count + 16'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output stage
  // --------------------------------------------------------------------------

  // seg_tready goes to one register only. Each pin shows one of two records
  // through a kit multiplexer under that register: the held record (hold_*)
  // if the last one was not taken, else its successor (next_*). Both are
  // prepared a cycle ahead, so the stream keeps one record per cycle. With
  // nothing shown, both take the new record, and the pins show it whatever
  // ready_q does.
  logic        ready_q;
  logic        shown;
  logic [63:0] hold_record;
  logic        hold_valid;
  logic [63:0] next_record;
  logic        next_valid;
  logic [64:0] hold_word;
  logic [64:0] next_word;
  logic [64:0] pin_word;
  logic [63:0] pin_record;
  logic        pin_valid;
  logic        keep_next;

  assign hold_word = {hold_valid, hold_record};
  assign next_word = {next_valid, next_record};

  for (genvar index = 0; index < 65; index++) begin : g_pin
    sg13g2_mux2_1 u_select (
      .A0 (hold_word[index]),
      .A1 (next_word[index]),
      .S  (ready_q),
      .X  (pin_word[index])
    );
  end

  assign pin_valid  = pin_word[64];
  assign pin_record = pin_word[63:0];

  // the held record was not taken and its successor waits behind it
  assign keep_next = shown & ~ready_q & next_valid;
  assign up_ready  = ~keep_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q    <= 1'b0;
      shown      <= 1'b0;
      hold_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      ready_q    <= seg_tready;
      shown      <= pin_valid;
      hold_valid <= pin_valid | up_valid;
      next_valid <= keep_next | up_valid;
    end
  end

  always_ff @(posedge clk) begin
    hold_record <= pin_valid ? pin_record : {send_end, up_data};
    if (!keep_next) begin
      next_record <= {send_end, up_data};
    end
  end

  // Bit 63 is 0 in every record.
  assign seg_tdata  = {1'b0, pin_record[62:0]};
  assign seg_tlast  = pin_record[63];
  assign seg_tvalid = pin_valid;

  stream_held: assert property (@(posedge clk) disable iff (!rst_n)
                                seg_tvalid & ~seg_tready |=> seg_tvalid & $stable(seg_tdata) & $stable(seg_tlast));
  skid_room:   assert property (@(posedge clk) disable iff (!rst_n) up_valid |-> ~keep_next);

endmodule
