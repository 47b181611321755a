// ============================================================================
// tsf_mbist.sv
// March C- controller for the slices' SRAMs
// ============================================================================

module tsf_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start_request,
  output logic        start_ack,
  output logic [18:0] status_snapshot,
  output logic        status_held,
  input  logic        status_request,

  input  logic [3:0]  offer_idle,
  input  logic [3:0]  slice_idle,
  input  logic [15:0] slice_fail,

  output logic        busy,
  output logic        done,
  output logic        pass,
  output logic        ports_closed,
  output logic [15:0] fail,

  output logic        bist_en,
  output logic        bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic        bist_portb,
  output logic        bist_data,
  output logic [7:0]  bist_addr
);

  typedef enum logic [2:0] {
    BIST_IDLE,
    BIST_DRAIN,
    BIST_ENTER,
    BIST_MARCH,
    BIST_SWITCH,
    BIST_LEAVE,
    BIST_FINISH
  } state_t;

  // --------------------------------------------------------------------------
  // Start request from the TAP
  // --------------------------------------------------------------------------

  logic request_synced;
  logic request_seen;
  logic start;

  tsf_sync #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (start_request),
    .q     (request_synced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b1;
    end else begin
      request_seen <= request_synced;
    end
  end

  assign start_ack = request_synced;

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  state_t     state;
  logic [2:0] element;
  logic [7:0] address;
  logic       step;
  logic [2:0] wait_count;
  logic       enable_next;

  logic op_seen;
  logic collect_wait;
  logic collect;

  logic op_write;
  logic op_data;
  logic last_step;
  logic last_address;
  logic descending_next;
  logic quiet;

  logic [3:0]  slice_idle_q;
  logic [15:0] slice_fail_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_idle_q <= '0;
      slice_fail_q <= '0;
    end else begin
      slice_idle_q <= slice_idle;
      slice_fail_q <= slice_fail;
    end
  end

  assign start = request_synced & ~request_seen & (state == BIST_IDLE);
  assign quiet = (&offer_idle) & (&slice_idle_q);

  // March C-: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  assign op_write        = (element == 3'd0) | (step & (element != 3'd5));
  assign op_data         = op_write ? ((element == 3'd1) | (element == 3'd3)) : ((element == 3'd2) | (element == 3'd4));
  assign last_step       = (element == 3'd0) | (element == 3'd5) | step;
  assign last_address    = ((element == 3'd3) | (element == 3'd4)) ? (address == 8'h00) : (address == 8'hFF);
  assign descending_next = (element == 3'd2) | (element == 3'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= BIST_IDLE;
      element      <= '0;
      address      <= '0;
      step         <= 1'b0;
      wait_count   <= '0;
      enable_next  <= 1'b0;
      busy         <= 1'b0;
      done         <= 1'b0;
      pass         <= 1'b0;
      ports_closed <= 1'b0;
      fail         <= '0;
      op_seen      <= 1'b0;
      collect_wait <= 1'b0;
      collect      <= 1'b0;
      bist_men     <= 1'b0;
      bist_wen     <= 1'b0;
      bist_ren     <= 1'b0;
      bist_data    <= 1'b0;
      bist_addr    <= '0;
      bist_portb   <= 1'b0;
    end else begin
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;

      // The slices clear their flags of the previous run only when their
      // BIST enable rises, so flags are collected from the first operation on.
      op_seen      <= op_seen | bist_men;
      collect_wait <= op_seen;
      collect      <= collect_wait;
      if (collect) begin
        fail <= fail | slice_fail_q;
      end

      case (state)
        BIST_IDLE: begin
          if (start) begin
            state        <= BIST_DRAIN;
            wait_count   <= '0;
            busy         <= 1'b1;
            done         <= 1'b0;
            pass         <= 1'b0;
            ports_closed <= 1'b1;
            fail         <= '0;
            op_seen      <= 1'b0;
            collect_wait <= 1'b0;
            collect      <= 1'b0;
          end
        end

        // ports closed, wait for eight quiet cycles in a row
        BIST_DRAIN: begin
          wait_count <= quiet ? wait_count + 3'd1 : 3'd0;
          if (quiet & (wait_count == 3'd7)) begin
            state       <= BIST_ENTER;
            enable_next <= 1'b1;
          end
        end

        BIST_ENTER: begin
          state   <= BIST_MARCH;
          element <= '0;
          address <= '0;
          step    <= 1'b0;
        end

        BIST_MARCH: begin
          bist_men  <= 1'b1;
          bist_wen  <= op_write;
          bist_ren  <= ~op_write;
          bist_data <= op_data;
          bist_addr <= address;
          if (!last_step) begin
            step <= 1'b1;
          end else begin
            step <= 1'b0;
            if (!last_address) begin
              address <= ((element == 3'd3) | (element == 3'd4)) ? address - 8'd1 : address + 8'd1;
            end else if (element != 3'd5) begin
              element <= element + 3'd1;
              address <= descending_next ? 8'hFF : 8'h00;
            end else begin
              state      <= bist_portb ? BIST_LEAVE : BIST_SWITCH;
              wait_count <= '0;
            end
          end
        end

        // Port B of the buckets next. The port select changes only after the
        // last read of port A has been compared, with the enables low around it.
        BIST_SWITCH: begin
          wait_count <= wait_count + 3'd1;
          if (wait_count == 3'd3) begin
            bist_portb <= 1'b1;
          end
          if (wait_count == 3'd5) begin
            state   <= BIST_MARCH;
            element <= '0;
            address <= '0;
            step    <= 1'b0;
          end
        end

        BIST_LEAVE: begin
          wait_count <= wait_count + 3'd1;
          if (wait_count == 3'd3) begin
            state       <= BIST_FINISH;
            enable_next <= 1'b0;
            wait_count  <= '0;
          end
        end

        // BIST_FINISH
        default: begin
          wait_count <= wait_count + 3'd1;
          if (wait_count == 3'd3) begin
            state      <= BIST_IDLE;
            busy       <= 1'b0;
            done       <= 1'b1;
            pass       <= (fail | slice_fail_q) == 16'd0;
            bist_portb <= 1'b0;
            op_seen    <= 1'b0;
          end
        end
      endcase
    end
  end

  // The memory enables clear at once on a core reset, the BIST enable at the
  // next edge, so the macros see the enables low around the change.
  always_ff @(posedge clk) begin
    bist_en <= rst_n & enable_next;
  end

  // --------------------------------------------------------------------------
  // Status for the TAP
  // --------------------------------------------------------------------------

  // The request synchronizer resets to 1, so a core reset holds the snapshot
  // until the TAP's real request has been sampled. status_held follows the
  // request only from the third cycle after the release, so that the
  // synchronizer's reset value never raises it. The snapshot is not reset.
  logic       status_request_synced;
  logic [1:0] settled;
  logic       snapshot_load;
  logic       snapshot_clk;

  tsf_sync #(
    .RESET_VALUE (1'b1)
  ) u_status_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status_request),
    .q     (status_request_synced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settled     <= 2'b00;
      status_held <= 1'b0;
    end else begin
      settled     <= {settled[0], 1'b1};
      status_held <= settled[1] & status_request_synced;
    end
  end

  // snapshot loads while the TAP does not request
  assign snapshot_load = ~status_request_synced;

  tsf_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot_load),
    .test_enable (scan_en),
    .gclk        (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    status_snapshot <= {busy, done, pass, fail};
  end

endmodule
