// Fault module whose stuck bit on port A of slice 1's bucket SRAM 0 is
// released after 1 us, before the BIST runs, so the fault vanishes (RTL
// names)
`timescale 1ns/1ps

module tsf_sram_faults;

  string fault;

  initial begin
    if ($value$plusargs("fault=%s", fault) && fault == "slice1_bucket0_port_a") begin
      force tsf_bist_tap_tb.dut.u_slice1.u_bucket0.u_macro.A_DOUT[13] = 1'b1;
      #1000;
      release tsf_bist_tap_tb.dut.u_slice1.u_bucket0.u_macro.A_DOUT[13];
    end
  end

endmodule
