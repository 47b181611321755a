// ============================================================================
// tsf_sram_1p256x64.sv
// Candidate bank wrapper with registered read data
// ============================================================================

module tsf_sram_1p256x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        block,
  input  logic        men,
  input  logic        wen,
  input  logic [7:0]  addr,
  input  logic [63:0] din,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_din,
  output logic [63:0] dout_q
);

  logic        men_pin;
  logic [63:0] dout;

  assign men_pin = men & ~block;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men_pin),
    .A_WEN       (wen),
    .A_REN       (~wen),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({64{1'b1}})
  );

  // read data register at the macro edge
  always_ff @(posedge clk) begin
    dout_q <= dout;
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  logic bist_en_last;
  logic men_last;
  logic men_any;

  assign men_any = men_pin | bist_men;

  always_ff @(posedge clk) begin
    bist_en_last <= bist_en;
    men_last     <= men_any;
  end

  // BIST enable changes with both memory enables low around it
  // Checked from the second clock edge on, as the reset is unknown before it.
  a_bist_enable: assert property (@(posedge clk) disable iff (!rst_n)
    1'b1 |=> ((bist_en == bist_en_last) || (!men_any && !men_last)));

endmodule
