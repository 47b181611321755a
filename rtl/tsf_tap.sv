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
  input  logic        status_valid,
  output logic        status_ack
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'hF,
    RUN_TEST_IDLE    = 4'hC,
    SELECT_DR        = 4'h7,
    CAPTURE_DR       = 4'h6,
    SHIFT_DR         = 4'h2,
    EXIT1_DR         = 4'h1,
    PAUSE_DR         = 4'h3,
    EXIT2_DR         = 4'h0,
    UPDATE_DR        = 4'h5,
    SELECT_IR        = 4'h4,
    CAPTURE_IR       = 4'hE,
    SHIFT_IR         = 4'hA,
    EXIT1_IR         = 4'h9,
    PAUSE_IR         = 4'hB,
    EXIT2_IR         = 4'h8,
    UPDATE_IR        = 4'hD
  } tap_state_t;

  localparam logic [3:0]  IR_IDCODE      = 4'b0001;
  localparam logic [3:0]  IR_BIST_CTRL   = 4'b0010;
  localparam logic [3:0]  IR_BIST_STATUS = 4'b0011;
  localparam logic [31:0] IDCODE_VALUE   = 32'h1A5F_0C9D;

  // --------------------------------------------------------------------------
  // State machine
  // --------------------------------------------------------------------------

  // Both successors come from the state alone, so tms only drives the last
  // select before the state register.
  tap_state_t state;
  tap_state_t next_if_high;
  tap_state_t next_if_low;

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

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= tms ? next_if_high : next_if_low;
    end
  end

  // --------------------------------------------------------------------------
  // Instruction register
  // --------------------------------------------------------------------------

  logic [3:0] instruction_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      instruction_shift <= IR_IDCODE;
      instruction       <= IR_IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: begin
          instruction <= IR_IDCODE;
        end
        CAPTURE_IR: begin
          instruction_shift <= 4'b0001;
        end
        SHIFT_IR: begin
          instruction_shift <= {tdi, instruction_shift[3:1]};
        end
        UPDATE_IR: begin
          instruction <= instruction_shift;
        end
        default: begin
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Data registers
  // --------------------------------------------------------------------------

  // One shift register serves every data register, tdi entering at the
  // selected register's length.
  logic [31:0] data_shift;
  logic [31:0] shifted;
  logic [31:0] captured;
  logic [18:0] status_copy;

  always_comb begin
    shifted = {1'b0, data_shift[31:1]};
    case (instruction)
      IR_IDCODE: begin
        shifted[31] = tdi;
        captured    = IDCODE_VALUE;
      end
      IR_BIST_STATUS: begin
        shifted[18] = tdi;
        captured    = {13'd0, status_copy};
      end
      default: begin
        shifted[0] = tdi;
        captured   = 32'd0;
      end
    endcase
  end

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      data_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      data_shift <= captured;
    end else if (state == SHIFT_DR) begin
      data_shift <= shifted;
    end
  end

  always_ff @(negedge tck or negedge rst_n) begin
    if (!rst_n) begin
      tdo <= 1'b0;
    end else begin
      tdo <= ((state == SHIFT_IR) & instruction_shift[0]) | ((state == SHIFT_DR) & data_shift[0]);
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

  always_ff @(posedge tck or negedge rst_n) begin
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

  logic status_valid_synced;

  tsf_sync u_status_valid_sync (
    .clk   (tck),
    .rst_n (rst_n),
    .d     (status_valid),
    .q     (status_valid_synced)
  );

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      status_ack <= 1'b0;
    end else begin
      status_ack <= status_valid_synced;
    end
  end

  // held copy, loaded once per handshake
  always_ff @(posedge tck) begin
    if (status_valid_synced & ~status_ack) begin
      status_copy <= status_snapshot;
    end
  end

endmodule
