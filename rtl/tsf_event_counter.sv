// ============================================================================
// tsf_event_counter.sv
// Wrapping 32-bit event counter
// ============================================================================

module tsf_event_counter #(
  parameter int STEP_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [STEP_WIDTH-1:0] step,
  output logic [31:0]           count
);

  logic count_clk;

  tsf_clock_gate u_gate (
    .clk         (clk),
    .enable      (step != '0),
    .test_enable (scan_en),
    .gclk        (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + ((STEP_WIDTH == 1) ? 32'd1 : 32'(step));
    end
  end

endmodule
