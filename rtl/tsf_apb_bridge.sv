// ============================================================================
// tsf_apb_bridge.sv
// APB slave passing accesses to the core clock
// ============================================================================

module tsf_apb_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  output logic        request,
  output logic [11:0] request_address,
  output logic        request_write,
  output logic [31:0] request_data,
  input  logic        core_ack,
  input  logic [31:0] core_read_data,
  input  logic        core_error,
  input  logic        core_alive
);

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------

  logic        psel_q;
  logic        penable_q;
  logic        pwrite_q;
  logic [11:0] paddr_q;
  logic [31:0] pwdata_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      psel_q    <= 1'b0;
      penable_q <= 1'b0;
    end else begin
      psel_q    <= psel;
      penable_q <= penable;
    end
  end

  always_ff @(posedge clk) begin
    paddr_q  <= paddr;
    pwrite_q <= pwrite;
    pwdata_q <= pwdata;
  end

  // --------------------------------------------------------------------------
  // Core handshake
  // --------------------------------------------------------------------------

  logic ack_synced;
  logic alive_synced;

  // After an APB reset the bridge waits to see the acknowledge low, so a
  // handshake that the reset cut short has ended before the next one starts.
  tsf_sync #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_ack),
    .q     (ack_synced)
  );

  tsf_sync u_alive_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_alive),
    .q     (alive_synced)
  );

  logic pending;
  logic new_access;
  logic pready_last;
  logic start;
  logic reject;
  logic complete;
  logic abort;
  logic respond;

  // The registered access phase still shows a finished access for two cycles
  // after pready. Any other access phase starts an access too, since its setup
  // phase may have fallen into the reset synchronizer's delay.
  assign new_access = psel_q & ~pending & (~penable_q | ~(pready | pready_last));

  assign start    = pending & ~request & ~ack_synced & alive_synced;
  assign reject   = pending & ~request & ~alive_synced;
  assign complete = request & ack_synced;
  assign abort    = request & ~ack_synced & ~alive_synced;
  assign respond  = reject | complete | abort;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending     <= 1'b0;
      request     <= 1'b0;
      pready_last <= 1'b0;
    end else begin
      pready_last <= pready;
      if (new_access) begin
        pending <= 1'b1;
      end else if (respond) begin
        pending <= 1'b0;
      end
      if (start) begin
        request <= 1'b1;
      end else if (complete | abort) begin
        request <= 1'b0;
      end
    end
  end

  // Held for the core and never reset, so an APB reset cannot change an
  // access that the core is taking.
  logic request_clk;

  tsf_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gclk        (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_address <= paddr_q;
    request_write   <= pwrite_q;
    request_data    <= pwdata_q;
  end

  // --------------------------------------------------------------------------
  // Response
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
      prdata  <= '0;
    end else begin
      pready  <= respond;
      pslverr <= reject | abort | (complete & core_error);
      prdata  <= (complete & ~request_write & ~core_error) ? core_read_data : '0;
    end
  end

endmodule
