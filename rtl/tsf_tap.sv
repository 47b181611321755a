// ============================================================================
// tsf_tap.sv
// IEEE 1149.1 TAP with BIST control and status
// ============================================================================

module tsf_tap (
  input  logic        tck,
  input  logic        rst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  output logic        bist_request,
  input  logic        bist_request_ack,
  input  logic [18:0] status_snapshot,
  input  logic        status_held,
  output logic        status_request
);

  // Test-Logic-Reset is 0, so the state register resets to 0 and is kept
  // in its own polarity behind the tms selects.
  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'h0,
    RUN_TEST_IDLE    = 4'h3,
    SELECT_DR        = 4'h8,
    CAPTURE_DR       = 4'h9,
    SHIFT_DR         = 4'hD,
    EXIT1_DR         = 4'hE,
    PAUSE_DR         = 4'hC,
    EXIT2_DR         = 4'hF,
    UPDATE_DR        = 4'hA,
    SELECT_IR        = 4'hB,
    CAPTURE_IR       = 4'h1,
    SHIFT_IR         = 4'h5,
    EXIT1_IR         = 4'h6,
    PAUSE_IR         = 4'h4,
    EXIT2_IR         = 4'h7,
    UPDATE_IR        = 4'h2
  } tap_state_t;

  localparam logic [3:0]  IR_IDCODE      = 4'b0001;
  localparam logic [3:0]  IR_BIST_CTRL   = 4'b0010;
  localparam logic [3:0]  IR_BIST_STATUS = 4'b0011;
  localparam logic [31:0] IDCODE_VALUE   = 32'h1A5F_0C9D;

  // --------------------------------------------------------------------------
  // State machine
  // --------------------------------------------------------------------------

  // Both successors come from the state alone. tms reaches the state
  // register through one kit multiplexer per bit, which synthesis keeps.
  tap_state_t state;
  tap_state_t next_if_high;
  tap_state_t next_if_low;
  logic [3:0] state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_if_high = TEST_LOGIC_RESET;
      RUN_TEST_IDLE:    next_if_high = SELECT_DR;
      SELECT_DR:        next_if_high = SELECT_IR;
      CAPTURE_DR:       next_if_high = EXIT1_DR;
      SHIFT_DR:         next_if_high = EXIT1_DR;
      EXIT1_DR:         next_if_high = UPDATE_DR;
      PAUSE_DR:         next_if_high = EXIT2_DR;
      EXIT2_DR:         next_if_high = UPDATE_DR;
      UPDATE_DR:        next_if_high = SELECT_DR;
      SELECT_IR:        next_if_high = TEST_LOGIC_RESET;
      CAPTURE_IR:       next_if_high = EXIT1_IR;
      SHIFT_IR:         next_if_high = EXIT1_IR;
      EXIT1_IR:         next_if_high = UPDATE_IR;
      PAUSE_IR:         next_if_high = EXIT2_IR;
      EXIT2_IR:         next_if_high = UPDATE_IR;
      UPDATE_IR:        next_if_high = SELECT_DR;
    endcase
  end

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_if_low = RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_if_low = RUN_TEST_IDLE;
      SELECT_DR:        next_if_low = CAPTURE_DR;
      CAPTURE_DR:       next_if_low = SHIFT_DR;
      SHIFT_DR:         next_if_low = SHIFT_DR;
      EXIT1_DR:         next_if_low = PAUSE_DR;
      PAUSE_DR:         next_if_low = PAUSE_DR;
      EXIT2_DR:         next_if_low = SHIFT_DR;
      UPDATE_DR:        next_if_low = RUN_TEST_IDLE;
      SELECT_IR:        next_if_low = CAPTURE_IR;
      CAPTURE_IR:       next_if_low = SHIFT_IR;
      SHIFT_IR:         next_if_low = SHIFT_IR;
      EXIT1_IR:         next_if_low = PAUSE_IR;
      PAUSE_IR:         next_if_low = PAUSE_IR;
      EXIT2_IR:         next_if_low = SHIFT_IR;
      UPDATE_IR:        next_if_low = RUN_TEST_IDLE;
    endcase
  end

  for (genvar index = 0; index < 4; index++) begin : g_state_select
    sg13g2_mux2_1 u_tms_select (
      .A0 (next_if_low[index]),
      .A1 (next_if_high[index]),
      .S  (tms),
      .X  (state_next[index])
    );
  end

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= tap_state_t'(state_next);
    end
  end

  logic capture_ir;
  logic shift_ir;
  logic capture_dr;
  logic shift_dr;

  assign capture_ir = state == CAPTURE_IR;
  assign shift_ir   = state == SHIFT_IR;
  assign capture_dr = state == CAPTURE_DR;
  assign shift_dr   = state == SHIFT_DR;

  // --------------------------------------------------------------------------
  // Instruction register
  // --------------------------------------------------------------------------

  // Like tms, tdi reaches each register that takes it through one kit
  // multiplexer. The other bits of a shift register load the held value.
  logic [3:0] instruction_shift;
  logic [3:0] instruction;
  logic [3:0] instruction_held;
  logic       instruction_top;

  always_comb begin
    if (capture_ir) begin
      instruction_held = 4'b0001;
    end else if (shift_ir) begin
      instruction_held = {1'b0, instruction_shift[3:1]};
    end else begin
      instruction_held = instruction_shift;
    end
  end

  sg13g2_mux2_1 u_tdi_instruction (
    .A0 (instruction_held[3]),
    .A1 (tdi),
    .S  (shift_ir),
    .X  (instruction_top)
  );

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      instruction_shift <= IR_IDCODE;
    end else begin
      instruction_shift <= {instruction_top, instruction_held[2:0]};
    end
  end

  // IEEE 1149.1 updates on the falling edge of tck, so that an update is
  // complete even when tck stops low after it.
  always_ff @(negedge tck or negedge rst_n) begin
    if (!rst_n) begin
      instruction <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
    end
  end

  // --------------------------------------------------------------------------
  // Data registers
  // --------------------------------------------------------------------------

  // One shift register serves every data register. tdi enters at the
  // selected register's length: bit 31 for IDCODE, bit 18 for BIST_STATUS
  // and bit 0 for the one-bit registers.
  logic [31:0] data_shift;
  logic [31:0] data_held;
  logic [31:0] captured;
  logic [18:0] status_copy;
  logic [2:0]  tdi_enters;
  logic [2:0]  tdi_taken;

  always_comb begin
    case (instruction)
      IR_IDCODE:      captured = IDCODE_VALUE;
      IR_BIST_STATUS: captured = {13'd0, status_copy};
      default:        captured = 32'd0;
    endcase
  end

  always_comb begin
    if (capture_dr) begin
      data_held = captured;
    end else if (shift_dr) begin
      data_held = {1'b0, data_shift[31:1]};
    end else begin
      data_held = data_shift;
    end
  end

  assign tdi_enters[2] = shift_dr & (instruction == IR_IDCODE);
  assign tdi_enters[1] = shift_dr & (instruction == IR_BIST_STATUS);
  assign tdi_enters[0] = shift_dr & (instruction != IR_IDCODE) & (instruction != IR_BIST_STATUS);

  sg13g2_mux2_1 u_tdi_idcode (
    .A0 (data_held[31]),
    .A1 (tdi),
    .S  (tdi_enters[2]),
    .X  (tdi_taken[2])
  );

  sg13g2_mux2_1 u_tdi_status (
    .A0 (data_held[18]),
    .A1 (tdi),
    .S  (tdi_enters[1]),
    .X  (tdi_taken[1])
  );

  sg13g2_mux2_1 u_tdi_single (
    .A0 (data_held[0]),
    .A1 (tdi),
    .S  (tdi_enters[0]),
    .X  (tdi_taken[0])
  );

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      data_shift <= '0;
    end else begin
      data_shift <= {tdi_taken[2], data_held[30:19], tdi_taken[1], data_held[17:1], tdi_taken[0]};
    end
  end

  always_ff @(negedge tck or negedge rst_n) begin
    if (!rst_n) begin
      tdo <= 1'b0;
    end else begin
      tdo <= (shift_ir & instruction_shift[0]) | (shift_dr & data_shift[0]);
    end
  end

  // --------------------------------------------------------------------------
  // BIST request
  // --------------------------------------------------------------------------

  logic request_ack_synced;

  tsf_sync u_request_ack_sync (
    .clk   (tck),
    .rst_n (rst_n),
    .d     (bist_request_ack),
    .q     (request_ack_synced)
  );

  // set on the falling edge in Update-DR, like the instruction
  always_ff @(negedge tck or negedge rst_n) begin
    if (!rst_n) begin
      bist_request <= 1'b0;
    end else if (request_ack_synced) begin
      bist_request <= 1'b0;
    end else if ((state == UPDATE_DR) & (instruction == IR_BIST_CTRL) & data_shift[0]) begin
      bist_request <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // BIST status from the core
  // --------------------------------------------------------------------------

  logic       held_synced;
  logic [1:0] request_before;
  logic       request_steady;

  // After a TAP reset the TAP first waits for status_held low.
  tsf_sync #(
    .RESET_VALUE (1'b1)
  ) u_status_held_sync (
    .clk   (tck),
    .rst_n (rst_n),
    .d     (status_held),
    .q     (held_synced)
  );

  // A core reset can drop and raise status_held with no change of the
  // request, so held_synced counts only once it was sampled after the
  // request's last change.
  assign request_steady = (request_before[0] == status_request) & (request_before[1] == status_request);

  // request while status_held is low
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      status_request <= 1'b0;
      request_before <= 2'b00;
    end else begin
      request_before <= {request_before[0], status_request};
      if (request_steady) begin
        status_request <= ~held_synced;
      end
    end
  end

  // held copy, loaded once per handshake
  always_ff @(posedge tck) begin
    if (status_request & request_steady & held_synced) begin
      status_copy <= status_snapshot;
    end
  end

endmodule
