// ============================================================================
// tsf_slice_bist.sv
// BIST collar for the four slice SRAMs
// ============================================================================

module tsf_slice_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic        bist_portb,
  input  logic        bist_data,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bucket0_a_dout_q,
  input  logic [31:0] bucket0_b_dout_q,
  input  logic [31:0] bucket1_a_dout_q,
  input  logic [31:0] bucket1_b_dout_q,
  input  logic [63:0] bank0_dout_q,
  input  logic [63:0] bank1_dout_q,
  output logic        mem_bist_en,
  output logic        mem_a_men,
  output logic        mem_b_men,
  output logic        mem_wen,
  output logic        mem_ren,
  output logic [7:0]  mem_addr,
  output logic        mem_data,
  output logic        func_block,
  output logic [3:0]  bist_fail
);

  // ==========================================================================
  // Command capture
  // ==========================================================================

  logic       enable_in;
  logic       men_in;
  logic       wen_in;
  logic       ren_in;
  logic       portb_in;
  logic       data_in;
  logic [7:0] addr_in;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_in <= 1'b0;
      men_in    <= 1'b0;
    end else begin
      enable_in <= bist_en;
      men_in    <= bist_men;
    end
  end

  always_ff @(posedge clk) begin
    wen_in   <= bist_wen;
    ren_in   <= bist_ren;
    portb_in <= bist_portb;
    data_in  <= bist_data;
    addr_in  <= bist_addr;
  end

  // ==========================================================================
  // Macro command stage
  // ==========================================================================

  logic mem_men;
  logic mem_portb;
  logic enable_after;

  // A core reset clears the memory enables at once and the BIST enable on
  // the next edge, so the enable never changes beside a live access.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_bist_en <= 1'b0;
    end else begin
      mem_bist_en <= enable_in;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_men      <= 1'b0;
      enable_after <= 1'b0;
    end else begin
      mem_men      <= men_in;
      enable_after <= mem_bist_en;
    end
  end

  always_ff @(posedge clk) begin
    mem_wen   <= wen_in;
    mem_ren   <= ren_in;
    mem_portb <= portb_in;
    mem_data  <= data_in;
    mem_addr  <= addr_in;
  end

  assign mem_a_men = mem_men & ~mem_portb;
  assign mem_b_men = mem_men & mem_portb;

  // functional accesses stop a cycle before the enable rises and resume a
  // cycle after it falls
  assign func_block = enable_in | mem_bist_en | enable_after;

  // ==========================================================================
  // Read compare
  // ==========================================================================

  logic       read_start;
  logic       read_data;
  logic       read_portb;
  logic       read_data_expect;
  logic       check_valid;
  logic       check_portb;
  logic       check_expect;
  logic [3:0] mismatch;
  logic       run_start;

  assign read_start = mem_men & mem_ren & ~mem_wen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data   <= 1'b0;
      check_valid <= 1'b0;
    end else begin
      read_data   <= read_start;
      check_valid <= read_data;
    end
  end

  always_ff @(posedge clk) begin
    read_portb       <= mem_portb;
    read_data_expect <= mem_data;
    check_portb      <= read_portb;
    check_expect     <= read_data_expect;
  end

  assign mismatch[0] = check_portb ? (bucket0_b_dout_q != {32{check_expect}})
                                   : (bucket0_a_dout_q != {32{check_expect}});
  assign mismatch[1] = check_portb ? (bucket1_b_dout_q != {32{check_expect}})
                                   : (bucket1_a_dout_q != {32{check_expect}});
  assign mismatch[2] = ~check_portb & (bank0_dout_q != {64{check_expect}});
  assign mismatch[3] = ~check_portb & (bank1_dout_q != {64{check_expect}});

  // sticky fail flags, cleared when a run starts
  assign run_start = enable_in & ~mem_bist_en;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 4'd0;
    end else if (run_start) begin
      bist_fail <= 4'd0;
    end else if (check_valid) begin
      bist_fail <= bist_fail | mismatch;
    end
  end

endmodule
