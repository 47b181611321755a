// ============================================================================
// tsf_fit.sv
// Fixed-point candidate update and new hit word
// ============================================================================

module tsf_fit (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              s4_valid,
  input  logic              s4_matched,
  input  logic              s4_far,
  input  logic              s4_bank,
  input  logic [9:0]        s4_x,
  input  logic [9:0]        s4_t,
  input  logic [6:0]        s4_row,
  input  logic [6:0]        s4_rank,
  input  logic [1:0][63:0]  bank_dout_q,
  input  logic [3:0]        min_hits,

  output logic              enough_set,
  output logic [1:0]        enough_slot,
  output logic [6:0]        enough_rank,

  output logic              s8_valid,
  output logic [1:0]        s8_slot,
  output logic [6:0]        s8_rank,
  output logic [63:0]       s8_state,
  output logic [31:0]       s8_hit,

  output logic              busy
);

  logic s5_valid;
  logic s6_valid;
  logic s7_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
      s7_valid <= 1'b0;
      s8_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
      s6_valid <= s5_valid;
      s7_valid <= s6_valid;
      s8_valid <= s7_valid;
    end
  end

  assign busy = s5_valid | s6_valid | s7_valid | s8_valid;

  // ==========================================================================
  // Read data wait
  // ==========================================================================

  logic       s5_matched;
  logic       s5_far;
  logic       s5_bank;
  logic [9:0] s5_x;
  logic [9:0] s5_t;
  logic [6:0] s5_row;
  logic [6:0] s5_rank;

  always_ff @(posedge clk) begin
    s5_matched <= s4_matched;
    s5_far     <= s4_far;
    s5_bank    <= s4_bank;
    s5_x       <= s4_x;
    s5_t       <= s4_t;
    s5_row     <= s4_row;
    s5_rank    <= s4_rank;
  end

  // ==========================================================================
  // Prediction and residuals
  // ==========================================================================

  // An unmatched cluster runs through the same arithmetic from a state at its
  // own position with no hits, which gives the new candidate's state.
  logic [63:0]        old_state;
  logic [6:0]         old_first_row;
  logic [3:0]         old_hits;
  logic [10:0]        old_quality;
  logic [12:0]        old_xf;
  logic [7:0]         old_sxf;
  logic [12:0]        old_tf;
  logic [7:0]         old_stf;
  logic signed [14:0] predict_x;
  logic signed [14:0] predict_t;
  logic signed [15:0] residual_x_full;
  logic signed [15:0] residual_t_full;
  logic signed [10:0] residual_x;
  logic signed [10:0] residual_t;

  assign old_state = s5_bank ? bank_dout_q[1] : bank_dout_q[0];

  always_comb begin
    if (s5_matched) begin
      old_first_row = old_state[63:57];
      old_hits      = old_state[56:53];
      old_quality   = old_state[52:42];
      old_xf        = old_state[41:29];
      old_sxf       = old_state[28:21];
      old_tf        = old_state[20:8];
      old_stf       = old_state[7:0];
    end else begin
      old_first_row = s5_row;
      old_hits      = 4'd0;
      old_quality   = 11'd0;
      old_xf        = {s5_x, 3'b000};
      old_sxf       = 8'd0;
      old_tf        = {s5_t, 3'b000};
      old_stf       = 8'd0;
    end
  end

  always_comb begin
    logic signed [14:0] step_x;
    logic signed [14:0] step_t;

    step_x = 15'(signed'(old_sxf));
    step_t = 15'(signed'(old_stf));
    if (s5_far) begin
      step_x = step_x <<< 1;
      step_t = step_t <<< 1;
    end
    predict_x       = $signed({2'b00, old_xf}) + step_x;
    predict_t       = $signed({2'b00, old_tf}) + step_t;
    residual_x_full = $signed({3'b000, s5_x, 3'b000}) - 16'(predict_x);
    residual_t_full = $signed({3'b000, s5_t, 3'b000}) - 16'(predict_t);

    if (residual_x_full < -16'sd1024) begin
      residual_x = -11'sd1024;
    end else if (residual_x_full > 16'sd1023) begin
      residual_x = 11'sd1023;
    end else begin
      residual_x = residual_x_full[10:0];
    end

    if (residual_t_full < -16'sd1024) begin
      residual_t = -11'sd1024;
    end else if (residual_t_full > 16'sd1023) begin
      residual_t = 11'sd1023;
    end else begin
      residual_t = residual_t_full[10:0];
    end
  end

  // gains of a straight-line fit with k = nhits + 1 hits, in 1/128
  logic [7:0] gain_a;
  logic [7:0] gain_b;

  always_comb begin
    case (old_hits)
      4'd0,
      4'd1:    begin gain_a = 8'd128; gain_b = 8'd128; end
      4'd2:    begin gain_a = 8'd107; gain_b = 8'd64;  end
      4'd3:    begin gain_a = 8'd90;  gain_b = 8'd38;  end
      4'd4:    begin gain_a = 8'd77;  gain_b = 8'd26;  end
      4'd5:    begin gain_a = 8'd67;  gain_b = 8'd18;  end
      4'd6:    begin gain_a = 8'd59;  gain_b = 8'd14;  end
      4'd7:    begin gain_a = 8'd53;  gain_b = 8'd11;  end
      default: begin gain_a = 8'd48;  gain_b = 8'd9;   end
    endcase
  end

  logic               s6_far;
  logic signed [10:0] s6_residual_x;
  logic signed [10:0] s6_residual_t;
  logic signed [14:0] s6_predict_x;
  logic signed [14:0] s6_predict_t;
  logic [7:0]         s6_sxf;
  logic [7:0]         s6_stf;
  logic [3:0]         s6_hits;
  logic [10:0]        s6_quality;
  logic [6:0]         s6_first_row;
  logic [9:0]         s6_x;
  logic [9:0]         s6_t;
  logic [1:0]         s6_slot;
  logic [6:0]         s6_rank;
  logic [7:0]         s6_gain_a;
  logic [7:0]         s6_gain_b;

  always_ff @(posedge clk) begin
    s6_far        <= s5_far;
    s6_gain_a     <= gain_a;
    s6_gain_b     <= gain_b;
    s6_residual_x <= residual_x;
    s6_residual_t <= residual_t;
    s6_predict_x  <= predict_x;
    s6_predict_t  <= predict_t;
    s6_sxf        <= old_sxf;
    s6_stf        <= old_stf;
    s6_hits       <= old_hits;
    s6_quality    <= old_quality;
    s6_first_row  <= old_first_row;
    s6_x          <= s5_x;
    s6_t          <= s5_t;
    s6_slot       <= s5_row[1:0];
    s6_rank       <= s5_rank;
  end

  // ==========================================================================
  // Gain products
  // ==========================================================================

  logic signed [19:0] product_ax;
  logic signed [19:0] product_at;
  logic signed [19:0] product_bx;
  logic signed [19:0] product_bt;
  logic signed [11:0] correct_x;
  logic signed [11:0] correct_t;
  logic signed [11:0] correct_sx;
  logic signed [11:0] correct_st;
  logic [10:0]        size_x;
  logic [10:0]        size_t;
  logic [8:0]         quality_step;

  always_comb begin
    product_ax = $signed({1'b0, s6_gain_a}) * s6_residual_x;
    product_at = $signed({1'b0, s6_gain_a}) * s6_residual_t;
    product_bx = $signed({1'b0, s6_gain_b}) * s6_residual_x;
    product_bt = $signed({1'b0, s6_gain_b}) * s6_residual_t;

    correct_x  = 12'(product_ax >>> 7);
    correct_t  = 12'(product_at >>> 7);
    if (s6_far) begin
      correct_sx = 12'(product_bx >>> 8);
      correct_st = 12'(product_bt >>> 8);
    end else begin
      correct_sx = 12'(product_bx >>> 7);
      correct_st = 12'(product_bt >>> 7);
    end

    size_x      = s6_residual_x[10] ? 11'(-s6_residual_x) : 11'(s6_residual_x);
    size_t      = s6_residual_t[10] ? 11'(-s6_residual_t) : 11'(s6_residual_t);
    quality_step = 9'(({1'b0, size_x} + {1'b0, size_t}) >> 3);
  end

  logic signed [11:0] s7_correct_x;
  logic signed [11:0] s7_correct_t;
  logic signed [11:0] s7_correct_sx;
  logic signed [11:0] s7_correct_st;
  logic signed [14:0] s7_predict_x;
  logic signed [14:0] s7_predict_t;
  logic [7:0]         s7_sxf;
  logic [7:0]         s7_stf;
  logic [3:0]         s7_hits;
  logic [10:0]        s7_quality;
  logic [8:0]         s7_quality_step;
  logic [6:0]         s7_first_row;
  logic [9:0]         s7_x;
  logic [9:0]         s7_t;
  logic [1:0]         s7_slot;
  logic [6:0]         s7_rank;

  always_ff @(posedge clk) begin
    s7_correct_x    <= correct_x;
    s7_correct_t    <= correct_t;
    s7_correct_sx   <= correct_sx;
    s7_correct_st   <= correct_st;
    s7_predict_x    <= s6_predict_x;
    s7_predict_t    <= s6_predict_t;
    s7_sxf          <= s6_sxf;
    s7_stf          <= s6_stf;
    s7_hits         <= s6_hits;
    s7_quality      <= s6_quality;
    s7_quality_step <= quality_step;
    s7_first_row    <= s6_first_row;
    s7_x            <= s6_x;
    s7_t            <= s6_t;
    s7_slot         <= s6_slot;
    s7_rank         <= s6_rank;
  end

  // ==========================================================================
  // Updates and saturation
  // ==========================================================================

  logic signed [15:0] position_x;
  logic signed [15:0] position_t;
  logic signed [12:0] slope_x;
  logic signed [12:0] slope_t;
  logic [12:0]        new_xf;
  logic [12:0]        new_tf;
  logic [7:0]         new_sxf;
  logic [7:0]         new_stf;
  logic [3:0]         new_hits;
  logic [11:0]        quality_sum;
  logic [10:0]        new_quality;

  always_comb begin
    quality_sum = {1'b0, s7_quality} + {3'b000, s7_quality_step};
    new_quality = quality_sum[11] ? 11'd2047 : quality_sum[10:0];

    position_x = 16'(s7_predict_x) + 16'(s7_correct_x);
    position_t = 16'(s7_predict_t) + 16'(s7_correct_t);
    slope_x    = 13'(signed'(s7_sxf)) + 13'(s7_correct_sx);
    slope_t    = 13'(signed'(s7_stf)) + 13'(s7_correct_st);

    if (position_x < 16'sd0) begin
      new_xf = 13'd0;
    end else if (position_x > 16'sd8191) begin
      new_xf = 13'd8191;
    end else begin
      new_xf = position_x[12:0];
    end

    if (position_t < 16'sd0) begin
      new_tf = 13'd0;
    end else if (position_t > 16'sd8191) begin
      new_tf = 13'd8191;
    end else begin
      new_tf = position_t[12:0];
    end

    if (slope_x < -13'sd128) begin
      new_sxf = 8'h80;
    end else if (slope_x > 13'sd127) begin
      new_sxf = 8'h7f;
    end else begin
      new_sxf = slope_x[7:0];
    end

    if (slope_t < -13'sd128) begin
      new_stf = 8'h80;
    end else if (slope_t > 13'sd127) begin
      new_stf = 8'h7f;
    end else begin
      new_stf = slope_t[7:0];
    end

    new_hits = (s7_hits == 4'd15) ? 4'd15 : s7_hits + 4'd1;
  end

  assign enough_set  = s7_valid & (new_hits >= min_hits);
  assign enough_slot = s7_slot;
  assign enough_rank = s7_rank;

  always_ff @(posedge clk) begin
    s8_slot  <= s7_slot;
    s8_rank  <= s7_rank;
    s8_state <= {s7_first_row, new_hits, new_quality, new_xf, new_sxf, new_tf, new_stf};
    s8_hit   <= {s7_x, s7_t, new_sxf[7:2], new_stf[7:2]};
  end

endmodule
