// ============================================================================
// formal_support.v
// Clock, first-cycle flags and checks for the proofs
// ============================================================================

// ----------------------------------------------------------------------------
// Clock
// ----------------------------------------------------------------------------

// The clock toggles on every solver step and starts low, so the first rising
// edge is at step 1. first_step is high at step 0 only, and reset_cycle at
// steps 0 and 1, through the first rising edge.
module formal_clock (
  output reg clk,
  output reg first_step,
  output reg reset_cycle
);

  initial begin
    clk         = 1'b0;
    first_step  = 1'b1;
    reset_cycle = 1'b1;
  end

  always @($global_clock) begin
    clk        <= !clk;
    first_step <= 1'b0;
    if (clk) begin
      reset_cycle <= 1'b0;
    end
  end

endmodule

// ----------------------------------------------------------------------------
// Checks
// ----------------------------------------------------------------------------

// A design read without its own assertions still reaches these two, since
// they are read apart from it.
module formal_assert (
  input wire check
);

  always @* begin
    assert (check);
  end

endmodule

module formal_assume (
  input wire check
);

  always @* begin
    assume (check);
  end

endmodule
