// ============================================================================
// tsf_apb_regs.sv
// Core-side register file and event counters
// ============================================================================

module tsf_apb_regs (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            request,
  input  logic [11:0]     request_address,
  input  logic            request_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]     request_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic            ack,
  output logic [31:0]     read_data,
  output logic            error,
  output logic            alive,

  output logic [3:0]      sector_enable,
  output logic [3:0]      kill,
  output logic [3:0]      cfg_min_hits,
  output logic [6:0]      cfg_tol_x,
  output logic [6:0]      cfg_tol_t,

  input  logic [3:0]      sectors_active,
  input  logic [3:0]      sectors_joined,
  input  logic            bist_busy,
  input  logic            bist_done,
  input  logic            bist_pass,
  input  logic            ports_closed,
  input  logic [15:0]     bist_fail,

  input  logic [3:0]      evt_stored,
  input  logic [3:0]      evt_dropped,
  input  logic [3:0]      evt_segment,
  input  logic [3:0][2:0] evt_discard,
  input  logic            evt_window_sent,
  input  logic            evt_late
);

  localparam logic [31:0] ID_VALUE = 32'h5453_4601;

  localparam logic [11:0] ADDR_ID        = 12'h000;
  localparam logic [11:0] ADDR_CTRL      = 12'h004;
  localparam logic [11:0] ADDR_KILL      = 12'h008;
  localparam logic [11:0] ADDR_CFG       = 12'h00C;
  localparam logic [11:0] ADDR_STATUS    = 12'h010;
  localparam logic [11:0] ADDR_BIST_FAIL = 12'h014;
  localparam logic [11:0] ADDR_WINDOWS   = 12'h060;
  localparam logic [11:0] ADDR_LATE      = 12'h064;

  // --------------------------------------------------------------------------
  // Request from the bridge
  // --------------------------------------------------------------------------

  logic       request_synced;
  logic       request_seen;
  logic [3:0] alive_count;
  logic       service;

  // Reset value 1, so that a request already high when the core leaves reset
  // shows no rising edge and is never served.
  tsf_sync #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_synced)
  );

  // Alive stays low for 16 cycles after reset, long enough for the bridge to
  // see every core reset and fail the access that was waiting.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b1;
      alive_count  <= '0;
      alive        <= 1'b0;
      ack          <= 1'b0;
    end else begin
      request_seen <= request_synced;
      if (!alive) begin
        alive_count <= alive_count + 4'd1;
      end
      alive <= alive | (alive_count == 4'hF);
      if (service) begin
        ack <= 1'b1;
      end else if (!request_synced) begin
        ack <= 1'b0;
      end
    end
  end

  assign service = request_synced & ~request_seen & alive;

  // --------------------------------------------------------------------------
  // Event counters
  // --------------------------------------------------------------------------

  // Counter order: stored, dropped, discarded, segments (four each), windows
  // and late. A flush of the distributor discards several words in one cycle.
  logic [13:0]     event_pulse;
  logic [3:0][2:0] discard_step;
  logic [31:0]     counter [18];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_pulse  <= '0;
      discard_step <= '0;
    end else begin
      event_pulse  <= {evt_late, evt_window_sent, evt_segment, evt_dropped, evt_stored};
      discard_step <= evt_discard;
    end
  end

  for (genvar index = 0; index < 14; index++) begin : g_counter
    localparam int SLOT = (index < 8) ? index : index + 4;

    tsf_event_counter u_counter (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .step    (event_pulse[index]),
      .count   (counter[SLOT])
    );
  end

  for (genvar sector = 0; sector < 4; sector++) begin : g_discarded
    tsf_event_counter #(
      .STEP_WIDTH (3)
    ) u_counter (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .step    (discard_step[sector]),
      .count   (counter[8 + sector])
    );
  end

  // --------------------------------------------------------------------------
  // Decode
  // --------------------------------------------------------------------------

  logic [31:0] read_value;
  logic        hit;
  logic        writable;
  logic [2:0]  counter_group;
  logic [1:0]  group_offset;
  logic [4:0]  counter_index;

  assign counter_group = request_address[6:4];
  assign group_offset  = 2'(counter_group - 3'd2);
  assign counter_index = {1'b0, group_offset, request_address[3:2]};

  always_comb begin
    read_value = '0;
    hit        = 1'b1;
    writable   = 1'b0;
    case (request_address)
      ADDR_ID: begin
        read_value = ID_VALUE;
      end
      ADDR_CTRL: begin
        read_value = {28'd0, sector_enable};
        writable   = 1'b1;
      end
      ADDR_KILL: begin
        writable = 1'b1;
      end
      ADDR_CFG: begin
        read_value = {9'd0, cfg_tol_t, 1'b0, cfg_tol_x, 4'd0, cfg_min_hits};
        writable   = 1'b1;
      end
      ADDR_STATUS: begin
        read_value = {20'd0, ports_closed, bist_pass, bist_done, bist_busy, sectors_joined, sectors_active};
      end
      ADDR_BIST_FAIL: begin
        read_value = {16'd0, bist_fail};
      end
      ADDR_WINDOWS: begin
        read_value = counter[16];
      end
      ADDR_LATE: begin
        read_value = counter[17];
      end
      default: begin
        // STORED, DROPPED, DISCARDED and SEGMENTS, 0x020 to 0x05C
        hit = (request_address[11:7] == 5'd0) & (request_address[1:0] == 2'd0)
            & (counter_group >= 3'd2) & (counter_group <= 3'd5);
        if (hit) begin
          read_value = counter[counter_index];
        end
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  logic write_ok;

  assign write_ok = service & request_write & hit & writable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sector_enable <= 4'hF;
      kill          <= '0;
      cfg_min_hits  <= 4'd4;
      cfg_tol_x     <= 7'd16;
      cfg_tol_t     <= 7'd16;
    end else begin
      kill <= '0;
      if (write_ok & (request_address == ADDR_CTRL)) begin
        sector_enable <= request_data[3:0];
      end
      // KILL has no effect while BIST holds the ports closed.
      if (write_ok & (request_address == ADDR_KILL) & ~ports_closed) begin
        kill          <= request_data[3:0];
        sector_enable <= sector_enable & ~request_data[3:0];
      end
      if (write_ok & (request_address == ADDR_CFG)) begin
        cfg_min_hits <= request_data[3:0];
        cfg_tol_x    <= request_data[14:8];
        cfg_tol_t    <= request_data[22:16];
      end
    end
  end

  // Response held for the bridge and not reset, so a core reset cannot
  // change it while the bridge takes it.
  logic response_clk;

  tsf_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (service),
    .test_enable (scan_en),
    .gclk        (response_clk)
  );

  always_ff @(posedge response_clk) begin
    read_data <= (request_write | ~hit) ? 32'd0 : read_value;
    error     <= ~hit | (request_write & ~writable);
  end

endmodule
