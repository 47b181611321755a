// ============================================================================
// tsf_scan_driver.sv
// Scan shift pattern source and checker for eight chains
// ============================================================================

`timescale 1ns/1ps

module tsf_scan_driver (
  output logic       tck,
  output logic [7:0] scan_in,
  input  logic [7:0] scan_out
);

  localparam int CHAINS = 8;
  localparam int EXTRA  = 200;

  // --------------------------------------------------------------------------
  // Chain figures
  // --------------------------------------------------------------------------

  // +shiftK gives the cycles from scan_in[K] to scan_out[K] and +invertK a
  // data inversion on the way, both from the netlist's trace.
  int shift  [CHAINS];
  int invert [CHAINS];
  int longest = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("shift%0d=%%d", chain), shift[chain])) begin
        $fatal(1, "scan-shift: no +shift%0d given", chain);
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])) begin
        invert[chain] = 0;
      end
      longest = (shift[chain] > longest) ? shift[chain] : longest;
    end
  end

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  // Rising tck edges at whole 50 ns steps. The inputs change a quarter
  // period after the edge and the outputs are taken just before the next
  // one. sampled fires after each comparison and shifted after the last,
  // for observers in the bench.
  logic [CHAINS-1:0] sent [$];
  int checked [CHAINS];
  int wrong [CHAINS];
  int faults = 0;
  int cycle;
  event sampled;
  event shifted;
  logic [31:0] pattern = 32'hACE1_2B3D;

  initial begin
    tck = 1'b0;
    scan_in = '0;
    #1;
    for (cycle = 0; cycle < longest + EXTRA; cycle++) begin
      tck = 1'b1;
      #12.5;
      // xorshift, so that no chain's bits repeat another chain's a few
      // cycles later
      pattern = pattern ^ (pattern << 13);
      pattern = pattern ^ (pattern >> 17);
      pattern = pattern ^ (pattern << 5);
      scan_in = pattern[7:0] ^ pattern[23:16];
      sent.push_back(scan_in);
      #12.5;
      tck = 1'b0;
      #22.5;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= shift[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (sent[cycle - shift[chain]][chain] ^ invert[chain][0])) begin
            wrong[chain]++;
          end
        end
      end
      -> sampled;
      #2.5;
    end
    -> shifted;
    #1;

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan-shift: chain %0d, %0d cycles, %0d bits compared, %0d wrong",
               chain, shift[chain], checked[chain], wrong[chain]);
      if (wrong[chain] != 0 || checked[chain] < EXTRA) begin
        faults++;
      end
    end
    if (faults) begin
      $error("scan-shift: FAIL in simulation, %0d of %0d chains lose or move the pattern", faults, CHAINS);
    end else begin
      $display("scan-shift: PASS in simulation, every chain shifts its pattern through in the traced length");
    end
    $finish;
  end

endmodule
