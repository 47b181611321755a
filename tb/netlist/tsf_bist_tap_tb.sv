// ============================================================================
// tsf_bist_tap_tb.sv
// Memory BIST through the TAP on the top netlist
// ============================================================================

`timescale 1ns/1ps

module tsf_bist_tap_tb;

  localparam logic [3:0]  IR_IDCODE      = 4'b0001;
  localparam logic [3:0]  IR_BIST_CTRL   = 4'b0010;
  localparam logic [3:0]  IR_BIST_STATUS = 4'b0011;
  localparam logic [31:0] IDCODE         = 32'h1A5F_0C9D;
  localparam logic [11:0] STATUS         = 12'h010;
  localparam logic [11:0] BIST_FAIL      = 12'h014;

  // --------------------------------------------------------------------------
  // Clocks and ports
  // --------------------------------------------------------------------------

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;

  always #3.6495 clk = ~clk;
  always #10.0 pclk = ~pclk;
  always #25.0 tck = ~tck;

  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        trst_n = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  wire         tdo;
  logic [11:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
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
    .pwrite     (1'b0),
    .pwdata     (32'h0),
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

  // --------------------------------------------------------------------------
  // Faults
  // --------------------------------------------------------------------------

  int faults = 0;

  task automatic fault(input string message);
    faults++;
    $error("bist-tap: %s", message);
  endtask

  // --------------------------------------------------------------------------
  // TAP access
  // --------------------------------------------------------------------------

  // tms and tdi change on the falling edge of tck, and tdo, which the TAP
  // drives from the falling edge, is taken at the rising edge.
  task automatic tap_step(input logic mode, input logic data, output logic out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  task automatic tap_moves(input string path);
    logic ignored;
    for (int index = 0; index < path.len(); index++) begin
      tap_step(path[index] == "1", 1'b0, ignored);
    end
  endtask

  // From Run-Test/Idle through one shift to Update and back to Run-Test/Idle
  task automatic tap_shift(input logic instruction, input int length, input logic [31:0] data,
                           output logic [31:0] captured);
    logic bit_out;
    captured = '0;
    tap_moves(instruction ? "1100" : "100");
    for (int index = 0; index < length; index++) begin
      tap_step(index == length - 1, data[index], bit_out);
      captured[index] = bit_out;
    end
    tap_moves("10");
  endtask

  task automatic tap_reset;
    @(negedge tck);
    trst_n = 1'b0;
    repeat (2) @(negedge tck);
    trst_n = 1'b1;
    tap_moves("111110");
  endtask

  task automatic load_instruction(input logic [3:0] code);
    logic [31:0] captured;
    tap_shift(1'b1, 4, {28'd0, code}, captured);
    if (captured[3:0] !== 4'b0001) begin
      fault($sformatf("instruction register captured %b, expected 0001", captured[3:0]));
    end
  endtask

  task automatic check_idcode(input string when);
    logic [31:0] captured;
    load_instruction(IR_IDCODE);
    tap_shift(1'b0, 32, 32'd0, captured);
    if (captured !== IDCODE) begin
      fault($sformatf("IDCODE %h %s, expected %h", captured, when, IDCODE));
    end else begin
      $display("bist-tap: IDCODE %h %s", captured, when);
    end
  endtask

  // --------------------------------------------------------------------------
  // APB access
  // --------------------------------------------------------------------------

  // Inputs change and pready is looked at on the falling edge of pclk.
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    int cycles;
    @(negedge pclk);
    paddr = address;
    psel = 1'b1;
    @(negedge pclk);
    penable = 1'b1;
    cycles = 0;
    do begin
      @(negedge pclk);
      cycles++;
    end while (pready !== 1'b1 && cycles < 200);
    if (pready !== 1'b1) begin
      fault($sformatf("APB read of %h got no pready", address));
    end else if (pslverr !== 1'b0) begin
      fault($sformatf("APB read of %h ended with pslverr %b", address, pslverr));
    end
    data = prdata;
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Test
  // --------------------------------------------------------------------------

  logic [31:0] status;
  logic [31:0] fail_flags;
  logic [31:0] unused;
  int          polls = 0;
  bit          tap_reset_done = 0;

  initial begin
    #400_000;
    $error("bist-tap: FAIL, no BIST result within 400 us");
    $finish;
  end

  initial begin
    repeat (10) @(posedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    tap_reset();
    check_idcode("after reset");

    // Request a run
    load_instruction(IR_BIST_CTRL);
    tap_shift(1'b0, 1, 32'd1, unused);
    load_instruction(IR_BIST_STATUS);

    // Poll until done. The TAP is reset once while the run is busy, and the
    // run must go on.
    status = '0;
    while (!status[17] && polls < 400) begin
      tap_shift(1'b0, 19, 32'd0, status);
      polls++;
      if ($isunknown(status[18:0])) begin
        fault($sformatf("BIST_STATUS %b holds unknown bits", status[18:0]));
        break;
      end
      if (status[18] && !tap_reset_done && polls > 4) begin
        tap_reset();
        tap_reset_done = 1;
        check_idcode("after the TAP reset during the run");
        load_instruction(IR_BIST_STATUS);
      end
    end
    $display("bist-tap: BIST_STATUS busy %b done %b pass %b fail flags %h after %0d polls",
             status[18], status[17], status[16], status[15:0], polls);
    if (!tap_reset_done) begin
      fault("the run ended before the TAP reset");
    end
    if (status[18:0] !== 19'b011_0000_0000_0000_0000) begin
      fault($sformatf("BIST_STATUS %b, expected done and pass with no fail flag", status[18:0]));
    end

    apb_read(STATUS, status);
    apb_read(BIST_FAIL, fail_flags);
    $display("bist-tap: APB STATUS %h BIST_FAIL %h", status, fail_flags);
    if (status[11:8] !== 4'b1110) begin
      fault($sformatf("APB STATUS bits 11:8 %b, expected 1110 (closed, pass, done, idle)", status[11:8]));
    end
    if (fail_flags !== 32'd0) begin
      fault($sformatf("APB BIST_FAIL %h, expected 0", fail_flags));
    end

    if (faults == 0) begin
      $display("bist-tap: PASS, IDCODE, BIST run with a TAP reset, status by TAP and APB");
    end else begin
      $display("bist-tap: FAIL, %0d faults", faults);
    end
    $finish;
  end

endmodule
