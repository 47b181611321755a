// ============================================================================
// tsf_merger.sv
// Segment merger onto the output stream
// ============================================================================

module tsf_merger (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [3:0][63:0] slice_data,
  input  logic [3:0]       slice_valid,
  output logic [3:0]       slice_ready,

  input  logic [3:0]       join_pulse,
  input  logic [3:0][7:0]  join_window,
  output logic [3:0]       member,
  output logic             window_sent,
  output logic             late_discard,

  output logic [63:0]      seg_tdata,
  output logic             seg_tvalid,
  output logic             seg_tlast,
  input  logic             seg_tready
);

  logic [3:0][63:0] head_data;
  logic [3:0]       head_valid;
  logic [3:0]       head_pop;

  for (genvar sector = 0; sector < 4; sector++) begin : g_input
    tsf_record_buffer u_buffer (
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

  logic            started;
  logic [7:0]      current_window;
  logic [3:0][7:0] first_window;
  logic [3:0]      done;
  logic [3:0]      leaving;
  logic [15:0]     segment_count;

  // Window numbers wrap, so order is taken from the sign of the 8-bit
  // difference.
  logic [3:0] takes_part;
  logic [3:0] late;
  logic [3:0] current;
  logic [3:0] finished;

  function automatic logic window_before(input logic [7:0] window, input logic [7:0] reference);
    return (window - reference) >= 8'd128;
  endfunction

  for (genvar sector = 0; sector < 4; sector++) begin : g_classify
    logic [7:0] window_delta;

    assign window_delta = head_data[sector][59:52] - current_window;

    assign takes_part[sector] = member[sector] & ~window_before(current_window, first_window[sector]);
    assign late[sector]       = head_valid[sector] & (~member[sector] | window_delta[7]);
    assign current[sector]    = head_valid[sector] & member[sector] & (window_delta == 8'd0) & ~done[sector];

    // a record of a later window shows that the sector skipped this one
    assign finished[sector] = ~takes_part[sector] | done[sector]
                            | (head_valid[sector] & member[sector] & ~window_delta[7] & (window_delta != 8'd0));
  end

  // --------------------------------------------------------------------------
  // Selection
  // --------------------------------------------------------------------------

  logic [3:0]  select_mask;
  logic [1:0]  select_index;
  logic [3:0]  late_mask;
  logic [63:0] selected_data;
  logic        selected_end;
  logic        up_ready;
  logic        forward_segment;
  logic        take_end;
  logic        window_complete;
  logic        send_end;

  assign select_mask = current & (~current + 4'd1);
  assign late_mask   = late & (~late + 4'd1);

  always_comb begin
    select_index = 2'd0;
    for (int sector = 3; sector >= 0; sector--) begin
      if (current[sector]) begin
        select_index = 2'(sector);
      end
    end
  end

  assign selected_data = head_data[select_index];
  assign selected_end  = selected_data[63:62] == 2'b01;

  assign forward_segment = (current != 4'd0) & ~selected_end & up_ready;
  assign take_end        = (current != 4'd0) & selected_end;
  assign window_complete = started & (&finished) & (current == 4'd0);
  assign send_end        = window_complete & up_ready;

  assign head_pop = (select_mask & {4{forward_segment | take_end}}) | late_mask;

  logic [63:0] up_data;
  logic        up_valid;
  logic [63:0] end_record;

  assign end_record = {2'b01, 2'b00, current_window, 4'd0, done, 28'd0, segment_count};
  assign up_data    = send_end ? end_record : {selected_data[63:62], select_index, selected_data[59:0]};
  assign up_valid   = forward_segment | send_end;

  // --------------------------------------------------------------------------
  // State update
  // --------------------------------------------------------------------------

  logic [3:0] member_kept;
  logic [1:0] join_index;

  assign member_kept = send_end ? (member & ~leaving) : member;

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
      started        <= 1'b0;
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

      member <= member_kept | join_pulse;
      for (int sector = 0; sector < 4; sector++) begin
        if (join_pulse[sector]) begin
          first_window[sector] <= join_window[sector];
        end
      end

      if (!started) begin
        started        <= join_pulse != 4'd0;
        current_window <= join_window[join_index];
      end else if (send_end) begin
        started        <= (member_kept | join_pulse) != 4'd0;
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
  // Output register with skid entry
  // --------------------------------------------------------------------------

  // Both next values are prepared from registers, so seg_tready only drives
  // the last select before the output registers.
  logic [63:0] skid_data;
  logic        skid_last;
  logic        skid_valid;
  logic [63:0] candidate_data;
  logic        candidate_last;
  logic        candidate_valid;
  logic [63:0] hold_data;
  logic        hold_last;
  logic        hold_valid;
  logic        skid_valid_hold;

  assign up_ready = ~skid_valid;

  assign candidate_data  = skid_valid ? skid_data : up_data;
  assign candidate_last  = skid_valid ? skid_last : send_end;
  assign candidate_valid = skid_valid | up_valid;

  assign hold_data       = seg_tvalid ? seg_tdata : candidate_data;
  assign hold_last       = seg_tvalid ? seg_tlast : candidate_last;
  assign hold_valid      = seg_tvalid | candidate_valid;
  assign skid_valid_hold = seg_tvalid & candidate_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_tdata  <= '0;
      seg_tlast  <= 1'b0;
      seg_tvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      seg_tdata  <= seg_tready ? candidate_data : hold_data;
      seg_tlast  <= seg_tready ? candidate_last : hold_last;
      seg_tvalid <= seg_tready ? candidate_valid : hold_valid;
      skid_valid <= seg_tready ? 1'b0 : skid_valid_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= up_data;
      skid_last <= send_end;
    end
  end

  sector_field_clear: assert property (@(posedge clk) disable iff (!rst_n)
                                       (current != 4'd0) |-> (selected_data[61:60] == 2'd0));
  stream_held: assert property (@(posedge clk) disable iff (!rst_n)
                                seg_tvalid & ~seg_tready |=> seg_tvalid & $stable(seg_tdata) & $stable(seg_tlast));

endmodule
