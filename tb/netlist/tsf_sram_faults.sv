// ============================================================================
// tsf_sram_faults.sv
// Stuck read-data bits forced on the SRAM macros
// ============================================================================

`timescale 1ns/1ps

// The netlist keeps each macro under one escaped name that holds its
// wrapper's name, where the RTL keeps the wrapper as a level of its own.
// A stuck bit's force stays on for the whole run.
module tsf_sram_faults;

  string fault;

  initial begin
    if (!$value$plusargs("fault=%s", fault)) begin
      fault = "fault-free";
    end
    case (fault)
`ifdef SRAM_FAULTS_IN_RTL
      "slice1_bucket0_port_a": begin
        force tsf_bist_tap_tb.dut.u_slice1.u_bucket0.u_macro.A_DOUT[13] = 1'b1;
        $display("bist-tap: u_slice1 u_bucket0.u_macro A_DOUT[13] forced to 1");
      end
      "slice2_bucket1_port_b": begin
        force tsf_bist_tap_tb.dut.u_slice2.u_bucket1.u_macro.B_DOUT[22] = 1'b0;
        $display("bist-tap: u_slice2 u_bucket1.u_macro B_DOUT[22] forced to 0");
      end
      "slice3_bank0": begin
        force tsf_bist_tap_tb.dut.u_slice3.u_bank0.u_macro.A_DOUT[41] = 1'b1;
        $display("bist-tap: u_slice3 u_bank0.u_macro A_DOUT[41] forced to 1");
      end
`else
      "slice1_bucket0_port_a": begin
        force tsf_bist_tap_tb.dut.u_slice1.\u_bucket0.u_macro .A_DOUT[13] = 1'b1;
        $display("bist-tap: u_slice1 u_bucket0.u_macro A_DOUT[13] forced to 1");
      end
      "slice2_bucket1_port_b": begin
        force tsf_bist_tap_tb.dut.u_slice2.\u_bucket1.u_macro .B_DOUT[22] = 1'b0;
        $display("bist-tap: u_slice2 u_bucket1.u_macro B_DOUT[22] forced to 0");
      end
      "slice3_bank0": begin
        force tsf_bist_tap_tb.dut.u_slice3.\u_bank0.u_macro .A_DOUT[41] = 1'b1;
        $display("bist-tap: u_slice3 u_bank0.u_macro A_DOUT[41] forced to 1");
      end
`endif
      "slice0_bank1_word301": begin
        $display("bist-tap: u_slice0 u_bank1.u_macro A_DOUT[7] forced to 0 while word 301 is read");
      end
      default: ;
    endcase
  end

  // --------------------------------------------------------------------------
  // Fault in one word
  // --------------------------------------------------------------------------

  // Bit 7 of word 301 of slice 0's candidate bank 1 reads as 0, and every
  // other word reads true. The force is set at the clock edge of each read
  // of that word and released at the edge of a read of any other word, as
  // the macro holds its read data until the next read. A 256-word macro has
  // no such word, so there the fault is never seen.
  localparam int WORD_FAULT_ADDRESS = 301;

  wire       word_bist;
  wire       word_clock;
  wire       word_enable;
  wire       word_read;
  wire [8:0] word_address;
  logic      word_forced = 1'b0;
  int        word_reads = 0;

`ifdef SRAM_FAULTS_IN_RTL
  assign word_bist    = tsf_bist_tap_tb.dut.u_slice0.u_bank1.u_macro.A_BIST_EN;
  assign word_clock   = word_bist ? tsf_bist_tap_tb.dut.u_slice0.u_bank1.u_macro.A_BIST_CLK
                                  : tsf_bist_tap_tb.dut.u_slice0.u_bank1.u_macro.A_CLK;
  assign word_enable  = word_bist ? tsf_bist_tap_tb.dut.u_slice0.u_bank1.u_macro.A_BIST_MEN
                                  : tsf_bist_tap_tb.dut.u_slice0.u_bank1.u_macro.A_MEN;
  assign word_read    = word_bist ? tsf_bist_tap_tb.dut.u_slice0.u_bank1.u_macro.A_BIST_REN
                                  : tsf_bist_tap_tb.dut.u_slice0.u_bank1.u_macro.A_REN;
  assign word_address = word_bist ? tsf_bist_tap_tb.dut.u_slice0.u_bank1.u_macro.A_BIST_ADDR
                                  : tsf_bist_tap_tb.dut.u_slice0.u_bank1.u_macro.A_ADDR;
`else
  assign word_bist    = tsf_bist_tap_tb.dut.u_slice0.\u_bank1.u_macro .A_BIST_EN;
  assign word_clock   = word_bist ? tsf_bist_tap_tb.dut.u_slice0.\u_bank1.u_macro .A_BIST_CLK
                                  : tsf_bist_tap_tb.dut.u_slice0.\u_bank1.u_macro .A_CLK;
  assign word_enable  = word_bist ? tsf_bist_tap_tb.dut.u_slice0.\u_bank1.u_macro .A_BIST_MEN
                                  : tsf_bist_tap_tb.dut.u_slice0.\u_bank1.u_macro .A_MEN;
  assign word_read    = word_bist ? tsf_bist_tap_tb.dut.u_slice0.\u_bank1.u_macro .A_BIST_REN
                                  : tsf_bist_tap_tb.dut.u_slice0.\u_bank1.u_macro .A_REN;
  assign word_address = word_bist ? tsf_bist_tap_tb.dut.u_slice0.\u_bank1.u_macro .A_BIST_ADDR
                                  : tsf_bist_tap_tb.dut.u_slice0.\u_bank1.u_macro .A_ADDR;
`endif

  always @(posedge word_clock) begin
    if (fault == "slice0_bank1_word301" && word_enable === 1'b1 && word_read === 1'b1) begin
      word_forced <= word_address === 9'(WORD_FAULT_ADDRESS);
      if (word_address === 9'(WORD_FAULT_ADDRESS)) begin
        word_reads++;
      end
    end
  end

`ifdef SRAM_FAULTS_IN_RTL
  always @(word_forced) begin
    if (word_forced) begin
      force tsf_bist_tap_tb.dut.u_slice0.u_bank1.u_macro.A_DOUT[7] = 1'b0;
    end else begin
      release tsf_bist_tap_tb.dut.u_slice0.u_bank1.u_macro.A_DOUT[7];
    end
  end
`else
  always @(word_forced) begin
    if (word_forced) begin
      force tsf_bist_tap_tb.dut.u_slice0.\u_bank1.u_macro .A_DOUT[7] = 1'b0;
    end else begin
      release tsf_bist_tap_tb.dut.u_slice0.\u_bank1.u_macro .A_DOUT[7];
    end
  end
`endif

  final begin
    if (fault == "slice0_bank1_word301") begin
      $display("bist-tap: word 301 of u_slice0 u_bank1.u_macro was read %0d times with A_DOUT[7] forced to 0",
               word_reads);
    end
  end

endmodule
