// ============================================================================
// tsf_sector_stage.sv
// Distributor input stage of one sector
// ============================================================================

module tsf_sector_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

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

  output logic [39:0] clu_data,
  output logic        clu_pend,
  output logic        clu_valid,
  input  logic        clu_ready,
  input  logic        win_open,
  input  logic [6:0]  win_row,
  input  logic [7:0]  win_pad,
  input  logic        win_mark
);

  typedef enum logic [1:0] {
    KILL_IDLE,
    KILL_FLUSH,
    KILL_MARK
  } kill_state_t;

  kill_state_t kill_state;

  logic        word_valid;
  logic [39:0] word;

  logic [39:0] queue_word [4];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  queue_count;

  logic        have_previous;
  logic [14:0] previous_position;
  logic        slice_joined;
  logic [7:0]  last_window;

  // --------------------------------------------------------------------------
  // Port register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= port_valid & port_ready;
    end
  end

  always_ff @(posedge clk) begin
    word <= port_data;
  end

  // --------------------------------------------------------------------------
  // Merger's window
  // --------------------------------------------------------------------------

  // The merger sits on the far edge of the die, so its window is copied into
  // a register here. A marker taken in the cycle after the merger has moved
  // on can then still join the window just closed, and its records of that
  // window count as LATE.
  logic       merge_running;
  logic [7:0] merge_previous;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_running <= 1'b0;
    end else begin
      merge_running <= merge_open;
    end
  end

  // window before the merger's, compared with the marker's own number
  always_ff @(posedge clk) begin
    merge_previous <= merge_window - 8'd1;
  end

  // --------------------------------------------------------------------------
  // Order check, enables and markers
  // --------------------------------------------------------------------------

  logic        flushing;
  logic        kill_start;
  logic        take;
  logic        word_is_marker;
  logic        order_ok;
  logic        join_late;
  logic        can_join;
  logic        forward_cluster;
  logic        forward_marker;
  logic        push;
  logic [39:0] push_word;

  assign flushing   = close | (kill_state != KILL_IDLE);
  assign kill_start = kill & ~close & (kill_state == KILL_IDLE) & (active | slice_joined);
  assign take       = word_valid & ~flushing & ~kill_start;

  assign word_is_marker = word[39];
  assign order_ok       = ~have_previous | (word[38:24] >= previous_position);

  // A start marker joins the sector from window word[7:0] + 1. When the
  // merger is past that window, the marker is discarded instead and the
  // sector tries again at its next marker.
  assign join_late = merge_running & (8'(word[7:0] - merge_previous) >= 8'd128);
  assign can_join  = enable & ~merge_member & ~slice_joined & ~join_late;

  assign forward_cluster = take & ~word_is_marker & active & order_ok;
  assign forward_marker  = take & word_is_marker & (active | can_join);
  assign push            = forward_cluster | forward_marker;

  // start flag when joining, leave flag when the enable has gone
  assign push_word = word_is_marker ? {1'b1, 29'd0, ~active, active & ~enable, word[7:0]} : word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active            <= 1'b0;
      have_previous     <= 1'b0;
      previous_position <= '0;
    end else begin
      if (kill_start) begin
        active <= 1'b0;
      end else if (take & word_is_marker) begin
        active        <= active ? enable : can_join;
        have_previous <= 1'b0;
      end else if (forward_cluster) begin
        have_previous     <= 1'b1;
        previous_position <= word[38:24];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Queue
  // --------------------------------------------------------------------------

  logic        accept;
  logic        head_load;
  logic [39:0] head_word;

  assign accept    = clu_valid & clu_ready;
  assign head_load = (~clu_pend | accept) & (queue_count != 3'd0) & ~flushing & ~kill_start;
  assign head_word = queue_word[read_pointer];

  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    logic        entry_clk;
    logic [39:0] entry_word;

    tsf_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (write_pointer == 2'(entry))),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= push_word;
    end

    assign queue_word[entry] = entry_word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      queue_count   <= '0;
    end else if (flushing | kill_start) begin
      read_pointer <= write_pointer;
      queue_count  <= '0;
    end else begin
      write_pointer <= write_pointer + 2'(push);
      read_pointer  <= read_pointer + 2'(head_load);
      queue_count   <= queue_count + 3'(push) - 3'(head_load);
    end
  end

  // Ready is registered, so it allows for the word in the port register and
  // the one that may arrive in this cycle.
  logic [3:0] occupancy;
  logic       ready_next;

  assign occupancy  = {1'b0, queue_count} + 4'(word_valid) + 4'(port_ready);
  assign ready_next = ~close & (kill_state == KILL_IDLE) & ~kill_start & (occupancy <= 4'd3 + 4'(head_load));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_ready <= 1'b0;
    end else begin
      port_ready <= ready_next;
    end
  end

  // --------------------------------------------------------------------------
  // Output register and offer
  // --------------------------------------------------------------------------

  logic [15:0] next_key;
  logic        next_present;
  logic        fits_window;
  logic        offer_ok;
  logic        valid_next;
  logic        forced_load;
  logic [39:0] forced_marker;

  assign next_key     = head_load ? head_word[39:24] : clu_data[39:24];
  assign next_present = head_load | (clu_pend & ~accept);

  assign fits_window = win_open & (next_key[14:8] == win_row) & (next_key[7:0] <= win_pad);
  assign offer_ok    = next_key[15] ? win_mark : fits_window;
  assign valid_next  = (clu_valid & ~accept)
                     | (next_present & offer_ok & ~close & (kill_state != KILL_FLUSH) & ~kill_start);

  // A word that waits in the output register without an offer is dropped
  // when the ports close or a KILL flushes. An offered word is completed.
  logic drop_output;

  assign drop_output   = clu_pend & ~clu_valid & (close | (kill_state == KILL_FLUSH));
  assign forced_load   = (kill_state == KILL_FLUSH) & ~clu_valid;
  assign forced_marker = {1'b1, 29'd0, 1'b0, 1'b1, last_window + 8'd1};

  logic data_clk;

  tsf_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (forced_load | head_load),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      clu_data <= '0;
    end else begin
      clu_data <= forced_load ? forced_marker : head_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clu_pend  <= 1'b0;
      clu_valid <= 1'b0;
    end else begin
      clu_valid <= valid_next;
      if (forced_load) begin
        clu_pend <= slice_joined & ~close;
      end else if (drop_output) begin
        clu_pend <= 1'b0;
      end else if (head_load) begin
        clu_pend <= 1'b1;
      end else if (accept) begin
        clu_pend <= 1'b0;
      end
    end
  end

  assign offer_idle = ~clu_valid;

  // --------------------------------------------------------------------------
  // Discard count
  // --------------------------------------------------------------------------

  // Port words that never reach the slice: refused by the order check or the
  // enable, flushed from the port register or the queue, or dropped from the
  // output register. The forced leave marker is not a port word.
  logic       port_dropped;
  logic [2:0] queue_dropped;
  logic       output_dropped;

  assign port_dropped   = word_valid & ~push;
  assign queue_dropped  = (flushing | kill_start) ? queue_count : 3'd0;
  assign output_dropped = drop_output & (kill_state != KILL_MARK);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard_count <= '0;
    end else begin
      discard_count <= 3'(port_dropped) + queue_dropped + 3'(output_dropped);
    end
  end

  // --------------------------------------------------------------------------
  // Markers taken by the slice
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_joined <= 1'b0;
      last_window  <= '0;
      join_pulse   <= 1'b0;
      join_window  <= '0;
    end else begin
      join_pulse <= accept & clu_data[39] & clu_data[9];
      if (accept & clu_data[39]) begin
        last_window <= clu_data[7:0];
        join_window <= clu_data[7:0] + 8'd1;
        if (clu_data[9]) begin
          slice_joined <= 1'b1;
        end else if (clu_data[8]) begin
          slice_joined <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Forced leave
  // --------------------------------------------------------------------------

  // The leave marker goes only to a slice that has taken its start marker and
  // not yet a leave marker. Otherwise KILL just drops the queued words. A
  // queued leave marker is dropped too, and the forced one carries its number.

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kill_state <= KILL_IDLE;
    end else begin
      case (kill_state)
        KILL_IDLE: begin
          if (kill_start) begin
            kill_state <= KILL_FLUSH;
          end
        end
        KILL_FLUSH: begin
          if (~clu_valid) begin
            kill_state <= (slice_joined & ~close) ? KILL_MARK : KILL_IDLE;
          end
        end
        // KILL_MARK
        default: begin
          if (accept | (close & ~clu_valid)) begin
            kill_state <= KILL_IDLE;
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  queue_room: assert property (@(posedge clk) disable iff (!rst_n) push |-> (queue_count != 3'd4));
  data_held:  assert property (@(posedge clk) disable iff (!rst_n) clu_valid & ~clu_ready |=> clu_valid & $stable(clu_data));

endmodule
