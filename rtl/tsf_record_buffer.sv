// ============================================================================
// tsf_record_buffer.sv
// Two-record input buffer of the merger
// ============================================================================

module tsf_record_buffer #(
  parameter int WIDTH = 61
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [WIDTH-1:0] in_data,
  input  logic             in_valid,
  output logic             in_ready,

  output logic [WIDTH-1:0] out_data,
  output logic             out_valid,
  input  logic             out_pop
);

  logic [WIDTH-1:0] entry_data [2];
  logic             write_pointer;
  logic             read_pointer;
  logic [1:0]       count;
  logic             take;
  logic [1:0]       count_next;

  assign take       = in_valid & in_ready;
  assign count_next = count + 2'(take) - 2'(out_pop);

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_word;

    tsf_clock_gate u_gate (
      .clk         (clk),
      .enable      (take & (write_pointer == 1'(entry))),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= in_data;
    end

    assign entry_data[entry] = entry_word;
  end

  // ready for the next cycle only if a record arriving then has room
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      count         <= '0;
      in_ready      <= 1'b0;
    end else begin
      write_pointer <= write_pointer ^ take;
      read_pointer  <= read_pointer ^ out_pop;
      count         <= count_next;
      in_ready      <= count_next <= 2'd1;
    end
  end

  assign out_data  = entry_data[read_pointer];
  assign out_valid = count != 2'd0;

  pop_valid: assert property (@(posedge clk) disable iff (!rst_n) out_pop |-> out_valid);

endmodule
