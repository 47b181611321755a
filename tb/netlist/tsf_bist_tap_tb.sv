// ============================================================================
// tsf_bist_tap_tb.sv
// BIST, TAP and TAP resets on the top netlist
// ============================================================================

`timescale 1ns/1ps

module tsf_bist_tap_tb;

  localparam logic [3:0]  IR_IDCODE      = 4'b0001;
  localparam logic [3:0]  IR_BIST_CTRL   = 4'b0010;
  localparam logic [3:0]  IR_BIST_STATUS = 4'b0011;
  localparam logic [3:0]  IR_BYPASS      = 4'b1111;
  localparam logic [3:0]  IR_CAPTURE     = 4'b0001;

  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_CTRL       = 12'h004;
  localparam logic [11:0] REG_CFG        = 12'h00C;
  localparam logic [11:0] REG_STATUS     = 12'h010;
  localparam logic [11:0] REG_BIST_FAIL  = 12'h014;
  localparam logic [31:0] CTRL_RESET     = 32'h0000_000F;
  localparam logic [31:0] CFG_RESET      = 32'h0010_1004;
  localparam logic [31:0] CFG_FIELDS     = 32'h007F_7F0F;

  // tdi bits shifted in behind each captured value
  localparam logic [7:0]  TRAILER        = 8'b0100_1101;
  localparam logic [3:0]  IR_TRAILER     = 4'b0110;

  // --------------------------------------------------------------------------
  // Clocks and ports
  // --------------------------------------------------------------------------

  // The clocks start once the resets hold every register, so that the first
  // edges meet the cells' timing checks when extracted delays are annotated.
  localparam realtime CLOCK_START = 100.0;

  // Core clock period in ns, read before the clocks start
  realtime core_period;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;

  initial begin
    #(CLOCK_START);
    forever #(core_period / 2.0) clk = ~clk;
  end

  initial begin
    #(CLOCK_START);
    forever #10.0 pclk = ~pclk;
  end

  initial begin
    #(CLOCK_START);
    forever #25.0 tck = ~tck;
  end

  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        trst_n = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  wire         tdo;
  logic [11:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  wire  [31:0] prdata;
  wire         pready;
  wire         pslverr;
  wire  [3:0]  clu_ready;
  wire  [63:0] seg_tdata;
  wire         seg_tvalid;
  wire         seg_tlast;
  wire  [7:0]  scan_out;

  tsf_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .clu0_data  (40'd0),
    .clu1_data  (40'd0),
    .clu2_data  (40'd0),
    .clu3_data  (40'd0),
    .clu0_valid (1'b0),
    .clu1_valid (1'b0),
    .clu2_valid (1'b0),
    .clu3_valid (1'b0),
    .clu0_ready (clu_ready[0]),
    .clu1_ready (clu_ready[1]),
    .clu2_ready (clu_ready[2]),
    .clu3_ready (clu_ready[3]),
    .seg_tdata  (seg_tdata),
    .seg_tvalid (seg_tvalid),
    .seg_tready (1'b1),
    .seg_tlast  (seg_tlast),
    .pclk       (pclk),
    .presetn    (presetn),
    .paddr      (paddr),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .tck        (tck),
    .trst_n     (trst_n),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .scan_in    (8'h00),
    .scan_out   (scan_out),
    .scan_en    (1'b0),
    .test_mode  (1'b0)
  );

  tsf_sram_faults u_faults ();

  // --------------------------------------------------------------------------
  // Run and faults
  // --------------------------------------------------------------------------

  // +fault names the forced SRAM bit (fault-free by default) and +delays
  // says whether an SDF file was annotated (zero, slow or fast). The
  // revision's TAP IDCODE and APB ID (+idcode, +id, in hex) must be given,
  // since they differ between revisions. +core_period sets the core clock's
  // period in ns (7.299 by default), and +bist_words the words of each
  // macro that March C- runs over (256 by default).
  string       fault_name;
  string       delays;
  string       run;
  logic [31:0] idcode;
  logic [31:0] id_value;
  logic [15:0] expected_flags;
  int          bist_words;
  int          faults = 0;

  // Core clock edges since the clocks started
  longint      core_cycles = 0;

  always @(posedge clk) begin
    core_cycles++;
  end

  // Only the first twenty faults are printed.
  task automatic fault(input string message);
    faults++;
    if (faults <= 20) begin
      $error("bist-tap %s: %s", run, message);
    end
  endtask

  function automatic logic [15:0] flag(input int slice, input int sram);
    return 16'(1) << (4 * slice + sram);
  endfunction

  // Memories named by a set of fail flags ([4s+i] is SRAM i of slice s)
  function automatic string named_memories(input logic [15:0] flags);
    string names;
    names = "";
    for (int index = 0; index < 16; index++) begin
      if (flags[index] === 1'b1) begin
        names = {names, names == "" ? "" : " and ", $sformatf("slice %0d SRAM %0d", index / 4, index % 4)};
      end
    end
    return names == "" ? "no memory" : names;
  endfunction

  // --------------------------------------------------------------------------
  // TAP model and tdo monitors
  // --------------------------------------------------------------------------

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET, RUN_TEST_IDLE,
    SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  function automatic tap_state_t tap_next(input tap_state_t state, input logic mode);
    case (state)
      TEST_LOGIC_RESET: return mode ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    return mode ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_DR:        return mode ? SELECT_IR        : CAPTURE_DR;
      CAPTURE_DR:       return mode ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         return mode ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         return mode ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         return mode ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         return mode ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        return mode ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_IR:        return mode ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       return mode ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         return mode ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         return mode ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         return mode ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         return mode ? UPDATE_IR        : SHIFT_IR;
      default:          return mode ? SELECT_DR        : RUN_TEST_IDLE;
    endcase
  endfunction

  // tdo is updated on the falling edge from the state held since the last
  // rising edge, so at each rising edge it must be 0 unless that state
  // shifts.
  tap_state_t model_state = TEST_LOGIC_RESET;
  bit         tdo_judged = 1'b0;
  int         tdo_outside = 0;
  realtime    tck_fall = 0.0;
  realtime    tdo_delay_min = 1.0e9;
  realtime    tdo_delay_max = 0.0;
  int         tdo_changes = 0;

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      model_state <= TEST_LOGIC_RESET;
    end else begin
      if (tdo_judged && model_state != SHIFT_DR && model_state != SHIFT_IR && tdo !== 1'b0) begin
        tdo_outside++;
        if (tdo_outside <= 5) begin
          fault($sformatf("tdo %b in %s, where it must be 0", tdo, model_state.name()));
        end
      end
      model_state <= tap_next(model_state, tms);
    end
  end

  always @(negedge tck) begin
    tck_fall = $realtime;
  end

  always @(tdo) begin
    if (tdo_judged && trst_n === 1'b1) begin
      if (tck !== 1'b0) begin
        fault($sformatf("tdo changed to %b while tck was high", tdo));
      end else begin
        tdo_changes++;
        tdo_delay_min = ($realtime - tck_fall < tdo_delay_min) ? $realtime - tck_fall : tdo_delay_min;
        tdo_delay_max = ($realtime - tck_fall > tdo_delay_max) ? $realtime - tck_fall : tdo_delay_max;
      end
    end
  end

  // --------------------------------------------------------------------------
  // TAP access
  // --------------------------------------------------------------------------

  // tms and tdi change on the falling edge of tck, and tdo is taken at the
  // rising edge.
  task automatic tap_step(input logic mode, input logic data, output logic out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  // tms values from left to right, with tdi held
  task automatic tap_walk(input string path, input tap_state_t target, input logic data = 1'b0);
    logic ignored;
    for (int index = 0; index < path.len(); index++) begin
      tap_step(path[index] == "1", data, ignored);
    end
    #1;
    if (model_state != target) begin
      $fatal(1, "bist-tap %s: the bench walked to %s instead of %s", run, model_state.name(), target.name());
    end
  endtask

  // Shifts count bits from a shift state, leaves it with the last one and
  // goes through Update to Run-Test/Idle.
  task automatic tap_shift(input int count, input logic [63:0] data, output logic [63:0] out);
    logic bit_out;
    out = '0;
    for (int index = 0; index < count; index++) begin
      tap_step(index == count - 1, data[index], bit_out);
      out[index] = bit_out;
    end
    tap_walk("10", RUN_TEST_IDLE);
  endtask

  // The first count bits, in shift order, with - where not judged
  function automatic string shifted_bits(input int count, input logic [63:0] value, input logic [63:0] judged);
    string text;
    text = "";
    for (int index = 0; index < count; index++) begin
      text = {text, judged[index] ? $sformatf("%b", value[index]) : "-"};
    end
    return text;
  endfunction

  // Compares tdo bit by bit where judged is set and reports the first miss.
  task automatic compare_tdo(input string what, input int count, input logic [63:0] got,
                             input logic [63:0] expected, input logic [63:0] judged);
    for (int index = 0; index < count; index++) begin
      if (judged[index] && got[index] !== expected[index]) begin
        fault($sformatf("%s: tdo bit %0d is %b, expected %b (tdo %s, expected %s, in shift order)",
                        what, index, got[index], expected[index], shifted_bits(count, got, '1),
                        shifted_bits(count, expected, judged)));
        return;
      end
    end
  endtask

  // Eight bits through Shift-IR: the capture 0001, then the first four tdi
  // bits again, which gives the register's length of four.
  task automatic load_instruction(input logic [3:0] code);
    logic [63:0] out;
    tap_walk("1100", SHIFT_IR);
    tap_shift(8, {56'd0, code, IR_TRAILER}, out);
    compare_tdo($sformatf("Shift-IR loading %b", code), 8, out, {56'd0, IR_TRAILER, IR_CAPTURE}, 64'hFF);
  endtask

  // Length plus eight bits through Shift-DR: the capture, then the trailer,
  // which must come out after exactly length bits. The register is left
  // holding 0.
  task automatic scan_data(input string what, input int length, input logic [63:0] capture,
                           input logic [63:0] judged, output logic [63:0] captured);
    logic [63:0] out;
    logic [63:0] field;
    field = (64'd1 << length) - 1;
    tap_walk("100", SHIFT_DR);
    tap_shift(length + 8, {56'd0, TRAILER}, out);
    compare_tdo(what, length + 8, out, (capture & field) | ({56'd0, TRAILER} << length),
                (judged & field) | ({56'd0, 8'hFF} << length));
    captured = out & field;
  endtask

  task automatic check_idcode(input string when);
    logic [63:0] captured;
    scan_data($sformatf("IDCODE %s", when), 32, {32'd0, idcode}, {32'd0, 32'hFFFF_FFFF}, captured);
  endtask

  task automatic read_status(output logic [18:0] status);
    logic [63:0] captured;
    scan_data("BIST_STATUS", 19, '0, '0, captured);
    status = captured[18:0];
  endtask

  // Update-DR with 1 in the one-bit register
  task automatic request_bist;
    logic [63:0] unused;
    load_instruction(IR_BIST_CTRL);
    tap_walk("100", SHIFT_DR);
    tap_shift(1, 64'd1, unused);
  endtask

  // Five cycles of tms high from any state, then Run-Test/Idle
  task automatic reset_by_tms;
    tap_walk("11111", TEST_LOGIC_RESET, 1'b1);
    tap_walk("0", RUN_TEST_IDLE);
  endtask

  // Called just after a rising edge of tck. trst_n is asserted in the high
  // phase, held over one rising edge and released a quarter period before
  // the next, with tms low, so the controller must reach Run-Test/Idle on
  // that first edge.
  task automatic reset_by_trst;
    #9.0;
    trst_n = 1'b0;
    @(negedge tck);
    tms = 1'b0;
    tdi = 1'b0;
    #12.5;
    if (tdo !== 1'b0) begin
      fault($sformatf("tdo %b with trst_n asserted", tdo));
    end
    @(negedge tck);
    #12.5;
    trst_n = 1'b1;
    @(posedge tck);
    #1;
    if (model_state != RUN_TEST_IDLE) begin
      $fatal(1, "bist-tap %s: the bench model is in %s after trst_n", run, model_state.name());
    end
  endtask

  // --------------------------------------------------------------------------
  // APB access
  // --------------------------------------------------------------------------

  // Inputs change and pready is looked at on the falling edge of pclk.
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int cycles;
    @(negedge pclk);
    paddr = address;
    pwrite = write;
    pwdata = data;
    psel = 1'b1;
    @(negedge pclk);
    penable = 1'b1;
    cycles = 0;
    do begin
      @(negedge pclk);
      cycles++;
    end while (pready !== 1'b1 && cycles < 200);
    if (pready !== 1'b1) begin
      fault($sformatf("APB %s of %h got no pready", write ? "write" : "read", address));
    end else if (pslverr !== 1'b0) begin
      fault($sformatf("APB %s of %h ended with pslverr %b", write ? "write" : "read", address, pslverr));
    end
    read_data = prdata;
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] value, input string when);
    logic [31:0] data;
    apb_access(1'b0, address, '0, data);
    if (data !== value) begin
      fault($sformatf("APB read of %h %s gave %h, expected %h", address, when, data, value));
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    apb_access(1'b1, address, value, unused);
  endtask

  // --------------------------------------------------------------------------
  // TAP instructions
  // --------------------------------------------------------------------------

  // Every code, with its data register's length and capture. BIST_CTRL has
  // no capture in the specification, so its bit is not judged, and the
  // trailer leaves 0 in it, which requests no run.
  task automatic check_instructions;
    logic [63:0] captured;
    int          faults_before;
    faults_before = faults;
    for (int code = 0; code < 16; code++) begin
      load_instruction(4'(code));
      case (4'(code))
        IR_IDCODE:      scan_data("IDCODE", 32, {32'd0, idcode}, {32'd0, 32'hFFFF_FFFF}, captured);
        IR_BIST_CTRL:   scan_data("BIST_CTRL", 1, '0, '0, captured);
        IR_BIST_STATUS: scan_data("BIST_STATUS before any run", 19, '0, {45'd0, 19'h7FFFF}, captured);
        default:        scan_data($sformatf("BYPASS with code %b", 4'(code)), 1, '0, 64'd1, captured);
      endcase
    end
    if (faults == faults_before) begin
      $display("bist-tap %s: 16 instruction codes as specified, IR of 4 bits capturing 0001, IDCODE 32, BIST_CTRL 1, BIST_STATUS 19 and BYPASS 1 bits",
               run);
    end else begin
      $display("bist-tap %s: %0d faults in the 16 instruction codes", run, faults - faults_before);
    end
  endtask

  // --------------------------------------------------------------------------
  // TAP resets from every state
  // --------------------------------------------------------------------------

  // Paths from Run-Test/Idle with tdi high, so that a pass through Shift-IR
  // loads BYPASS at Update-IR. BYPASS is loaded first, and each reset must
  // bring back IDCODE.
  tap_state_t reset_states [16] = '{
    TEST_LOGIC_RESET, RUN_TEST_IDLE,
    SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  };
  string reset_paths [16] = '{
    "111", "",
    "1", "10", "100", "101", "1010", "10101", "1011",
    "11", "110", "1100", "11000001", "110000010", "1100000101", "110000011"
  };

  task automatic check_resets_from_every_state;
    int faults_before;
    faults_before = faults;
    for (int kind = 0; kind < 2; kind++) begin
      for (int index = 0; index < 16; index++) begin
        load_instruction(IR_BYPASS);
        tap_walk(reset_paths[index], reset_states[index], 1'b1);
        if (kind == 0) begin
          reset_by_tms();
        end else begin
          reset_by_trst();
        end
        check_idcode($sformatf("after %s from %s", kind == 0 ? "five tms cycles" : "trst_n",
                               reset_states[index].name()));
      end
    end
    if (faults == faults_before) begin
      $display("bist-tap %s: IDCODE selected after five tms cycles and after trst_n from each of the 16 states",
               run);
    end else begin
      $display("bist-tap %s: %0d faults in the TAP resets from the 16 states", run, faults - faults_before);
    end
  endtask

  // --------------------------------------------------------------------------
  // TAP resets during APB traffic
  // --------------------------------------------------------------------------

  // The core registers must neither change nor stall while the TAP alone is
  // reset.
  task automatic check_tap_resets_during_apb;
    bit          tap_done;
    int          accesses;
    int          faults_before;
    logic [31:0] value;
    faults_before = faults;
    tap_done = 1'b0;
    accesses = 0;
    fork
      begin
        for (int round = 0; round < 3; round++) begin
          load_instruction(IR_BYPASS);
          reset_by_trst();
          check_idcode("after trst_n during APB traffic");
          load_instruction(IR_BYPASS);
          reset_by_tms();
          check_idcode("after five tms cycles during APB traffic");
        end
        tap_done = 1'b1;
      end
      begin
        for (int round = 0; !tap_done || round < 4; round++) begin
          value = 32'h0035_2A07 ^ (32'(round) * 32'h0013_0B05);
          apb_write(REG_CFG, value);
          apb_expect(REG_ID, id_value, "during TAP resets");
          apb_expect(REG_CFG, value & CFG_FIELDS, "during TAP resets");
          apb_expect(REG_CTRL, CTRL_RESET, "during TAP resets");
          accesses += 4;
        end
      end
    join
    apb_write(REG_CFG, CFG_RESET);
    apb_expect(REG_CFG, CFG_RESET, "after TAP resets");
    if (faults == faults_before) begin
      $display("bist-tap %s: %0d APB accesses correct during six TAP resets", run, accesses + 2);
    end else begin
      $display("bist-tap %s: %0d faults in six TAP resets and %0d APB accesses beside them", run, faults - faults_before, accesses + 2);
    end
  endtask

  // --------------------------------------------------------------------------
  // BIST
  // --------------------------------------------------------------------------

  // March C- takes ten cycles a word through port A of every SRAM and ten
  // through port B of the buckets, and the drain, entry, change of port and
  // exit take 23 more. The run is timed from the bench's return to
  // Run-Test/Idle after the request's Update-DR to the first APB read or TAP
  // poll that shows done. The slack covers the request's and the status'
  // synchronizers in core cycles and the APB read in ns, since its length
  // in core cycles depends on the period.
  localparam int      BIST_CYCLES_A_WORD = 20;
  localparam int      BIST_STEPS         = 23;
  localparam int      BIST_SLACK_CYCLES  = 24;
  localparam realtime BIST_SLACK_NS      = 400.0;

  function automatic int bist_least();
    return BIST_CYCLES_A_WORD * bist_words;
  endfunction

  function automatic int bist_most();
    return BIST_CYCLES_A_WORD * bist_words + BIST_STEPS + BIST_SLACK_CYCLES + int'($ceil(BIST_SLACK_NS / core_period));
  endfunction

  // The run is started from the TAP and polled through BIST_STATUS. While it
  // is busy the TAP is reset by trst_n and by tms, and a second request is
  // sent, which must be ignored. APB reads of STATUS go on meanwhile. Polling
  // stops at the cycle limit unless done was seen.
  task automatic check_bist;
    logic [18:0] status;
    logic [18:0] expected;
    logic [18:0] later;
    logic [31:0] apb_status;
    logic [31:0] apb_fail;
    int          polls;
    int          busy_polls;
    int          busy_after;
    int          apb_reads;
    bit          tap_done;
    longint      request_cycle;
    longint      done_cycle;
    longint      cycles;

    expected = {1'b0, 1'b1, expected_flags == 16'd0, expected_flags};
    polls = 0;
    busy_polls = 0;
    busy_after = 0;
    apb_reads = 0;
    tap_done = 1'b0;
    status = '0;
    done_cycle = -1;

    request_bist();
    request_cycle = core_cycles;
    load_instruction(IR_BIST_STATUS);
    fork
      begin
        while (status[17] !== 1'b1 && polls < 200
               && (done_cycle >= 0 || core_cycles - request_cycle <= bist_most())) begin
          read_status(status);
          polls++;
          if (status[17] === 1'b1 && done_cycle < 0) begin
            done_cycle = core_cycles;
          end
          if ($isunknown(status)) begin
            fault($sformatf("BIST_STATUS %b holds unknown bits", status));
            break;
          end
          if (status[18] === 1'b1) begin
            busy_polls++;
            if (busy_polls > 6) begin
              busy_after++;
            end
            case (busy_polls)
              2: begin
                reset_by_trst();
                check_idcode("after trst_n during the run");
                load_instruction(IR_BIST_STATUS);
              end
              4: begin
                reset_by_tms();
                check_idcode("after five tms cycles during the run");
                load_instruction(IR_BIST_STATUS);
              end
              6: begin
                request_bist();
                load_instruction(IR_BIST_STATUS);
              end
              default: ;
            endcase
          end
        end
        tap_done = 1'b1;
      end
      begin
        while (!tap_done) begin
          apb_access(1'b0, REG_STATUS, '0, apb_status);
          apb_reads++;
          if (apb_status[9] === 1'b1 && done_cycle < 0) begin
            done_cycle = core_cycles;
          end
        end
      end
    join

    $display("bist-tap %s: BIST_STATUS busy %b done %b pass %b fail flags %h after %0d polls, %0d APB reads meanwhile",
             run, status[18], status[17], status[16], status[15:0], polls, apb_reads);
    if (done_cycle < 0) begin
      fault($sformatf("BIST was not done within %0d core cycles of the request, the limit for March C- over %0d words",
                      bist_most(), bist_words));
    end else begin
      cycles = done_cycle - request_cycle;
      $display("bist-tap %s: BIST done %0d core cycles after the request", run, cycles);
      if (cycles < bist_least()) begin
        fault($sformatf("BIST done %0d core cycles after the request, fewer than the %0d of March C- over %0d words",
                        cycles, bist_least(), bist_words));
      end else if (cycles > bist_most()) begin
        fault($sformatf("BIST done %0d core cycles after the request, over the limit of %0d for March C- over %0d words",
                        cycles, bist_most(), bist_words));
      end
    end
    if (busy_after == 0) begin
      fault($sformatf("the run ended after %0d busy polls, before the TAP resets and the second request were all seen",
                      busy_polls));
    end
    compare_tdo("BIST_STATUS after the run", 19, {45'd0, status}, {45'd0, expected}, {45'd0, 19'h7FFFF});
    if (expected_flags != 16'd0 && (status[16] !== 1'b0 || status[15:0] === 16'd0)) begin
      fault($sformatf("BIST reported %s with a stuck bit forced on %s", status[16] ? "a pass" : "no failing memory",
                      named_memories(expected_flags)));
    end else if (status[15:0] !== expected_flags) begin
      fault($sformatf("the fail flags name %s, expected %s alone", named_memories(status[15:0]),
                      named_memories(expected_flags)));
    end

    // The second request must not have started another run.
    repeat (3) begin
      read_status(later);
      if (later !== status) begin
        fault($sformatf("BIST_STATUS changed to %b after the run, so the request sent while busy was kept", later));
      end
    end

    apb_access(1'b0, REG_STATUS, '0, apb_status);
    apb_access(1'b0, REG_BIST_FAIL, '0, apb_fail);
    $display("bist-tap %s: APB STATUS %h BIST_FAIL %h", run, apb_status, apb_fail);
    if (apb_status[11:8] !== {1'b1, expected[16], 1'b1, 1'b0}) begin
      fault($sformatf("APB STATUS bits 11:8 %b, expected %b (closed, pass, done, busy)", apb_status[11:8],
                      {1'b1, expected[16], 1'b1, 1'b0}));
    end
    if (apb_fail !== {16'd0, expected_flags}) begin
      fault($sformatf("APB BIST_FAIL %h names %s, expected %s alone", apb_fail, named_memories(apb_fail[15:0]),
                      named_memories(expected_flags)));
    end
    if (clu_ready !== 4'b0000) begin
      fault($sformatf("clu_ready %b after the run, where the ports stay closed", clu_ready));
    end
  endtask

  // --------------------------------------------------------------------------
  // Test
  // --------------------------------------------------------------------------

  initial begin
    #3_000_000;
    fault("no result within 3 ms");
    $display("bist-tap %s: FAIL, %0d faults", run, faults);
    $finish;
  end

  initial begin
    if (!$value$plusargs("fault=%s", fault_name)) begin
      fault_name = "fault-free";
    end
    if (!$value$plusargs("delays=%s", delays)) begin
      delays = "zero";
    end
    run = {fault_name, " ", delays == "zero" ? "zero-delay" : {delays, "-sdf"}};
    if (!$value$plusargs("idcode=%h", idcode) || $isunknown(idcode)) begin
      $fatal(1, "bist-tap %s: no expected IDCODE given (+idcode=HEX)", run);
    end
    if (!$value$plusargs("id=%h", id_value) || $isunknown(id_value)) begin
      $fatal(1, "bist-tap %s: no expected APB ID given (+id=HEX)", run);
    end
    $display("bist-tap %s: expecting IDCODE %08h and APB ID %08h", run, idcode, id_value);

    // An unreadable value reads as 0. The core reset is released 2.9 ns
    // after a rising edge of clk, which must come before the next one.
    if (!$value$plusargs("core_period=%f", core_period)) begin
      core_period = 7.299;
    end
    if (!(core_period > 2.9)) begin
      $fatal(1, "bist-tap %s: +core_period gives %0.3f ns, where more than 2.9 ns is needed", run, core_period);
    end
    $display("bist-tap %s: core clock period %g ns", run, core_period);

    if (!$value$plusargs("bist_words=%d", bist_words)) begin
      bist_words = 256;
    end
    if (bist_words < 1) begin
      $fatal(1, "bist-tap %s: +bist_words gives %0d words", run, bist_words);
    end
    $display("bist-tap %s: March C- over %0d words, done %0d to %0d core cycles after the request",
             run, bist_words, bist_least(), bist_most());

    case (fault_name)
      "fault-free":            expected_flags = 16'd0;
      "slice1_bucket0_port_a": expected_flags = flag(1, 0);
      "slice2_bucket1_port_b": expected_flags = flag(2, 1);
      "slice3_bank0":          expected_flags = flag(3, 2);
      "slice0_bank1_word301":  expected_flags = flag(0, 3);
      default: $fatal(1, "bist-tap %s: no fault is named %s", run, fault_name);
    endcase
    if (delays == "zero") begin
      $display("bist-tap %s: zero delay, no SDF annotated, so cells and SRAMs switch on the clock edges", run);
    end else if (delays == "slow" || delays == "fast") begin
      $display("bist-tap %s: extracted delays of the %s corner annotated from SDF", run, delays);
    end else begin
      $fatal(1, "bist-tap %s: +delays=%s is neither zero, slow nor fast", run, delays);
    end

    // Core and APB resets are released between their clock edges, and
    // trst_n a quarter period before a rising edge of tck.
    repeat (10) @(posedge clk);
    #2.9;
    rst_n = 1'b1;
    @(posedge pclk);
    #7.0;
    presetn = 1'b1;
    @(negedge tck);
    #12.5;
    trst_n = 1'b1;
    tms = 1'b0;
    $display("bist-tap %s: resets released at %0.1f ns", run, $realtime);
    tdo_judged = 1'b1;

    // Test-Logic-Reset selects IDCODE, and the controller moves on the first
    // rising edge after the release.
    @(posedge tck);
    #1;
    if (model_state != RUN_TEST_IDLE) begin
      $fatal(1, "bist-tap %s: the bench model is in %s after the release", run, model_state.name());
    end
    check_idcode("after reset");

    if (fault_name == "fault-free") begin
      check_instructions();
      check_resets_from_every_state();
      check_tap_resets_during_apb();
    end
    check_bist();

    if (tdo_changes == 0) begin
      fault("tdo never changed");
    end else begin
      $display("bist-tap %s: tdo follows the falling edge of tck by %0.3f to %0.3f ns", run, tdo_delay_min, tdo_delay_max);
      if (delays == "zero" && tdo_delay_max != 0.0) begin
        fault("tdo changed after the falling edge in a run without delays");
      end else if (delays != "zero" && tdo_delay_min == 0.0) begin
        fault("tdo changed on the falling edge itself, so the SDF delays were not applied");
      end
    end

    if (faults == 0 && expected_flags == 16'd0) begin
      $display("bist-tap %s: PASS, every TAP instruction and reset, and March C- passing on all 16 SRAMs", run);
    end else if (faults == 0) begin
      $display("bist-tap %s: PASS, March C- names %s alone by TAP and APB", run, named_memories(expected_flags));
    end else begin
      $display("bist-tap %s: FAIL, %0d faults", run, faults);
    end
    $finish;
  end

endmodule
