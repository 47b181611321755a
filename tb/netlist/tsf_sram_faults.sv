// ============================================================================
// tsf_sram_faults.sv
// Stuck read-data bits forced on the SRAM macros
// ============================================================================

`timescale 1ns/1ps

// The netlist keeps each macro under one escaped name that holds its
// wrapper's name, where the RTL keeps the wrapper as a level of its own.
// The force stays on for the whole run.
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
      default: ;
    endcase
  end

endmodule
