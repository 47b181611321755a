// ============================================================================
// tsf_sram_2p256x32.sv
// Bucket SRAM wrapper with registered read data
// ============================================================================

module tsf_sram_2p256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        block,
  input  logic        a_men,
  input  logic [7:0]  a_addr,
  input  logic [31:0] a_din,
  input  logic        b_men,
  input  logic [7:0]  b_addr,
  input  logic        bist_en,
  input  logic        bist_a_men,
  input  logic        bist_b_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_din,
  output logic [31:0] a_dout_q,
  output logic [31:0] b_dout_q
);

  logic        a_men_pin;
  logic        b_men_pin;
  logic [31:0] a_dout;
  logic [31:0] b_dout;
  logic        a_clk_read;

  // functional port A only writes, port B only reads
  assign a_men_pin = a_men & ~block;
  assign b_men_pin = b_men & ~block;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_men_pin),
    .A_WEN       (1'b1),
    .A_REN       (1'b0),
    .A_ADDR      (a_addr),
    .A_DIN       (a_din),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_a_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (b_men_pin),
    .B_WEN       (1'b0),
    .B_REN       (1'b1),
    .B_ADDR      (b_addr),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (bist_b_men),
    .B_BIST_WEN  (bist_wen),
    .B_BIST_REN  (bist_ren),
    .B_BIST_ADDR (bist_addr),
    .B_BIST_DIN  (bist_din),
    .B_BIST_BM   ({32{1'b1}})
  );

  // read data registers at the macro edge
  always_ff @(posedge clk) begin
    b_dout_q <= b_dout;
  end

  // Port A data is read only by the BIST, so its register runs only then.
  tsf_clock_gate u_gate_a_read (
    .clk         (clk),
    .enable      (bist_en),
    .test_enable (scan_en),
    .gclk        (a_clk_read)
  );

  always_ff @(posedge a_clk_read) begin
    a_dout_q <= a_dout;
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  logic bist_en_last;
  logic a_men_last;
  logic b_men_last;
  logic a_men_any;
  logic b_men_any;

  assign a_men_any = a_men_pin | bist_a_men;
  assign b_men_any = b_men_pin | bist_b_men;

  always_ff @(posedge clk) begin
    bist_en_last <= bist_en;
    a_men_last   <= a_men_any;
    b_men_last   <= b_men_any;
  end

  // BIST enable changes with both memory enables of the port low around it
  // Checked from the second clock edge on, as the reset is unknown before it.
  a_bist_enable_a: assert property (@(posedge clk) disable iff (!rst_n)
    1'b1 |=> ((bist_en == bist_en_last) || (!a_men_any && !a_men_last)));

  a_bist_enable_b: assert property (@(posedge clk) disable iff (!rst_n)
    1'b1 |=> ((bist_en == bist_en_last) || (!b_men_any && !b_men_last)));

  // port A never writes the word that port B reads
  a_port_collision: assert property (@(posedge clk) disable iff (!rst_n)
    1'b1 |=> !(!bist_en && a_men_pin && b_men_pin && (a_addr == b_addr)));

endmodule
