// ============================================================================
// tsf_x_check_tb.sv
// Known control outputs of the top netlist after reset
// ============================================================================

`timescale 1ns/1ps

module tsf_x_check_tb;

  // --------------------------------------------------------------------------
  // Clocks and stimulus
  // --------------------------------------------------------------------------

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;

  always #3.6495 clk = ~clk;
  always #10.0 pclk = ~pclk;
  always #25.0 tck = ~tck;

  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic trst_n = 1'b0;

  logic [3:0][39:0] clu_data = '0;
  logic [3:0]       clu_valid = '0;
  wire  [3:0]       clu_ready;
  wire  [63:0]      seg_tdata;
  wire              seg_tvalid;
  wire              seg_tlast;
  wire  [31:0]      prdata;
  wire              pready;
  wire              pslverr;
  wire              tdo;
  wire  [7:0]       scan_out;

  tsf_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .clu0_data  (clu_data[0]),
    .clu1_data  (clu_data[1]),
    .clu2_data  (clu_data[2]),
    .clu3_data  (clu_data[3]),
    .clu0_valid (clu_valid[0]),
    .clu1_valid (clu_valid[1]),
    .clu2_valid (clu_valid[2]),
    .clu3_valid (clu_valid[3]),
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
    .paddr      (12'h000),
    .psel       (1'b0),
    .penable    (1'b0),
    .pwrite     (1'b0),
    .pwdata     (32'h0),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .tck        (tck),
    .trst_n     (trst_n),
    .tms        (1'b1),
    .tdi        (1'b0),
    .tdo        (tdo),
    .scan_in    (8'h00),
    .scan_out   (scan_out),
    .scan_en    (1'b0),
    .test_mode  (1'b0)
  );

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  localparam int OUTPUTS = 9;

  string output_names [OUTPUTS] = '{
    "clu0_ready", "clu1_ready", "clu2_ready", "clu3_ready",
    "seg_tvalid", "seg_tlast", "pready", "pslverr", "tdo"
  };

  logic [OUTPUTS-1:0] control;
  int                 unknown [OUTPUTS];
  int                 samples = 0;
  int                 unknown_samples = 0;

  assign control = {tdo, pslverr, pready, seg_tlast, seg_tvalid, clu_ready};

  task automatic look(input string when);
    samples++;
    if ($isunknown(control)) begin
      unknown_samples++;
      if (unknown_samples <= 10) begin
        $display("x-check: at %0.1f ns on %s: clu_ready %b seg_tvalid %b seg_tlast %b pready %b pslverr %b tdo %b",
                 $realtime, when, clu_ready, seg_tvalid, seg_tlast, pready, pslverr, tdo);
      end
    end
    for (int index = 0; index < OUTPUTS; index++) begin
      if (control[index] !== 1'b0 && control[index] !== 1'b1) begin
        unknown[index]++;
      end
    end
  endtask

  // Resets are held for ten core cycles and two test clock cycles, and
  // every output is sampled on the falling edge of each clock for 400 core
  // cycles after the release.
  initial begin
    string judged;
    repeat (10) @(posedge clk);
    repeat (2) @(posedge tck);
    @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    trst_n = 1'b1;
    fork
      repeat (400) begin
        @(negedge clk);
        look("clk");
      end
      repeat (140) begin
        @(negedge pclk);
        look("pclk");
      end
      repeat (58) begin
        @(negedge tck);
        look("tck");
      end
    join

    judged = "";
    for (int index = 0; index < OUTPUTS; index++) begin
      judged = {judged, index == 0 ? "" : " ", output_names[index]};
      if (unknown[index] != 0) begin
        $display("x-check: %s unknown in %0d of %0d samples", output_names[index], unknown[index], samples);
      end
    end
    $display("x-check: judged %0d control outputs (%s) in %0d samples", OUTPUTS, judged, samples);
    if (unknown_samples) begin
      $error("x-check: FAIL, %0d samples with an unknown control output", unknown_samples);
    end else begin
      $display("x-check: PASS, %0d control outputs known in all %0d samples after reset", OUTPUTS, samples);
    end
    $finish;
  end

endmodule
