// Fault module that forces the stuck bit named for port A of slice 1's
// bucket SRAM 0 on slice 2's bucket SRAM 0 instead (RTL names)
`timescale 1ns/1ps

module tsf_sram_faults;

  string fault;

  initial begin
    if ($value$plusargs("fault=%s", fault) && fault == "slice1_bucket0_port_a") begin
      force tsf_bist_tap_tb.dut.u_slice2.u_bucket0.u_macro.A_DOUT[13] = 1'b1;
    end
  end

endmodule
