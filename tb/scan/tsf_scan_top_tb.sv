// ============================================================================
// tsf_scan_top_tb.sv
// Scan shift through the top netlist with its slices
// ============================================================================

`timescale 1ns/1ps

module tsf_scan_top_tb;

  localparam int CHAINS       = 8;
  localparam int SLICES       = 4;
  localparam int MIN_COMPARED = 100;

  wire        tck;
  wire  [7:0] scan_in;
  wire  [7:0] scan_out;

  tsf_scan_driver u_driver (
    .tck      (tck),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // The resets are held released, since test mode passes them straight to
  // the registers.
  tsf_top dut (
    .clk        (1'b0),
    .rst_n      (1'b1),
    .clu0_data  (40'd0),
    .clu1_data  (40'd0),
    .clu2_data  (40'd0),
    .clu3_data  (40'd0),
    .clu0_valid (1'b0),
    .clu1_valid (1'b0),
    .clu2_valid (1'b0),
    .clu3_valid (1'b0),
    .clu0_ready (),
    .clu1_ready (),
    .clu2_ready (),
    .clu3_ready (),
    .seg_tdata  (),
    .seg_tvalid (),
    .seg_tready (1'b0),
    .seg_tlast  (),
    .pclk       (1'b0),
    .presetn    (1'b1),
    .paddr      (12'h000),
    .psel       (1'b0),
    .penable    (1'b0),
    .pwrite     (1'b0),
    .pwdata     (32'h0),
    .prdata     (),
    .pready     (),
    .pslverr    (),
    .tck        (tck),
    .trst_n     (1'b1),
    .tms        (1'b1),
    .tdi        (1'b0),
    .tdo        (),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .scan_en    (1'b1),
    .test_mode  (1'b1)
  );

  // --------------------------------------------------------------------------
  // Passage through the slices
  // --------------------------------------------------------------------------

  // The scan ports of every slice are sampled with scan_out. Each must carry
  // the pattern of the top's scan_in some cycles late, upright or inverted,
  // and chain k must pass chain k of u_slice0 to u_slice3 in that order.
  logic [7:0] slice_in  [SLICES][$];
  logic [7:0] slice_out [SLICES][$];

  always @(u_driver.sampled) begin
    slice_in[0].push_back(dut.u_slice0.scan_in);
    slice_in[1].push_back(dut.u_slice1.scan_in);
    slice_in[2].push_back(dut.u_slice2.scan_in);
    slice_in[3].push_back(dut.u_slice3.scan_in);
    slice_out[0].push_back(dut.u_slice0.scan_out);
    slice_out[1].push_back(dut.u_slice1.scan_out);
    slice_out[2].push_back(dut.u_slice2.scan_out);
    slice_out[3].push_back(dut.u_slice3.scan_out);
  end

  // Cycles by which a slice port follows scan_in[chain], or -1 where no
  // delay fits every sample from the delay on
  function automatic int delay_of(input int slice, input bit leaving, input int chain);
    int cycles;
    logic value;
    cycles = leaving ? slice_out[slice].size() : slice_in[slice].size();
    for (int delay = 0; delay <= cycles - MIN_COMPARED; delay++) begin
      for (int flip = 0; flip < 2; flip++) begin
        bit fits;
        fits = 1'b1;
        for (int cycle = delay; cycle < cycles && fits; cycle++) begin
          value = leaving ? slice_out[slice][cycle][chain] : slice_in[slice][cycle][chain];
          fits = value === (u_driver.sent[cycle - delay][chain] ^ flip[0]);
        end
        if (fits) begin
          return delay;
        end
      end
    end
    return -1;
  endfunction

  int hop_faults = 0;

  initial begin
    @(u_driver.shifted);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int    entered [SLICES];
      int    left [SLICES];
      int    previous;
      string path;
      bit    broken;
      previous = 0;
      path = "";
      broken = 1'b0;
      for (int slice = 0; slice < SLICES; slice++) begin
        entered[slice] = delay_of(slice, 1'b0, chain);
        left[slice] = delay_of(slice, 1'b1, chain);
        if (entered[slice] < 0 || left[slice] < 0) begin
          $error("scan-shift: chain %0d does not pass u_slice%0d, whose scan_%s[%0d] carries no delayed copy of scan_in[%0d]",
                 chain, slice, entered[slice] < 0 ? "in" : "out", chain, chain);
          broken = 1'b1;
        end else if (entered[slice] < previous || left[slice] <= entered[slice]) begin
          $error("scan-shift: chain %0d reaches u_slice%0d out of order, in at cycle %0d and out at %0d after %0d",
                 chain, slice, entered[slice], left[slice], previous);
          broken = 1'b1;
        end else begin
          previous = left[slice];
        end
        path = {path, entered[slice] < 0 || left[slice] < 0 ? $sformatf(" u_slice%0d missed,", slice)
                                                             : $sformatf(" u_slice%0d %0d to %0d,", slice, entered[slice], left[slice])};
      end
      if (!broken && previous > u_driver.shift[chain]) begin
        $error("scan-shift: chain %0d leaves u_slice3 at cycle %0d, after scan_out at %0d", chain, previous,
               u_driver.shift[chain]);
        broken = 1'b1;
      end
      $display("scan-shift: chain %0d passes%s scan_out at %0d cycles", chain, path, u_driver.shift[chain]);
      hop_faults += broken;
    end
    if (hop_faults) begin
      $error("scan-shift: FAIL in simulation, %0d of %0d chains miss a slice or pass them out of order", hop_faults,
             CHAINS);
    end else begin
      $display("scan-shift: PASS in simulation, every chain passes u_slice0 to u_slice3 in order");
    end
  end

endmodule
