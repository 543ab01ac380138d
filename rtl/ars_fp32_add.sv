// ============================================================================
// ars_fp32_add.sv : three-stage IEEE 754 binary32 adder
// ============================================================================

module ars_fp32_add (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  // ==========================================================================
  // Stage 1 : classify, order by magnitude, align the smaller operand
  // ==========================================================================

  logic        a_sign;
  logic [7:0]  a_exponent;
  logic [22:0] a_fraction;
  logic        b_sign;
  logic [7:0]  b_exponent;
  logic [22:0] b_fraction;

  assign a_sign     = a[31];
  assign a_exponent = a[30:23];
  assign a_fraction = a[22:0];
  assign b_sign     = b[31];
  assign b_exponent = b[30:23];
  assign b_fraction = b[22:0];

  // special operands
  logic a_max_exponent;
  logic b_max_exponent;
  logic a_nan;
  logic b_nan;
  logic a_inf;
  logic b_inf;
  logic result_nan;
  logic result_inf;
  logic inf_sign;

  assign a_max_exponent = &a_exponent;
  assign b_max_exponent = &b_exponent;
  assign a_nan          = a_max_exponent & (|a_fraction);
  assign b_nan          = b_max_exponent & (|b_fraction);
  assign a_inf          = a_max_exponent & ~(|a_fraction);
  assign b_inf          = b_max_exponent & ~(|b_fraction);
  assign result_nan     = a_nan | b_nan | (a_inf & b_inf & (a_sign ^ b_sign));
  assign result_inf     = a_inf | b_inf;
  assign inf_sign       = a_inf ? a_sign : b_sign;

  // significands with the hidden bit, subnormals at exponent 1
  logic [23:0] a_significand;
  logic [23:0] b_significand;
  logic [7:0]  a_exponent_eff;
  logic [7:0]  b_exponent_eff;

  assign a_significand  = {|a_exponent, a_fraction};
  assign b_significand  = {|b_exponent, b_fraction};
  assign a_exponent_eff = (a_exponent == 8'd0) ? 8'd1 : a_exponent;
  assign b_exponent_eff = (b_exponent == 8'd0) ? 8'd1 : b_exponent;

  // Both exponent differences are formed beside the magnitude compare, so
  // the swap does not sit in front of a subtractor.
  logic       swap;
  logic [7:0] difference_ab;
  logic [7:0] difference_ba;
  logic [7:0] exponent_difference;
  logic [4:0] align_shift;

  assign swap                = b[30:0] > a[30:0];
  assign difference_ab       = a_exponent_eff - b_exponent_eff;
  assign difference_ba       = b_exponent_eff - a_exponent_eff;
  assign exponent_difference = swap ? difference_ba : difference_ab;
  assign align_shift         = (exponent_difference > 8'd26) ? 5'd26 : exponent_difference[4:0];

  logic        big_sign;
  logic [7:0]  big_exponent_eff;
  logic [23:0] big_significand;
  logic [23:0] small_significand;

  assign big_sign          = swap ? b_sign : a_sign;
  assign big_exponent_eff  = swap ? b_exponent_eff : a_exponent_eff;
  assign big_significand   = swap ? b_significand : a_significand;
  assign small_significand = swap ? a_significand : b_significand;

  // alignment with guard, round and sticky
  logic [49:0] small_shifted;
  logic [26:0] small_aligned;

  assign small_shifted = {small_significand, 26'd0} >> align_shift;
  assign small_aligned = {small_shifted[49:24], |small_shifted[23:0]};

  logic        s1_subtract_q;
  logic        s1_sign_q;
  logic        s1_zero_sign_q;
  logic [7:0]  s1_exponent_q;
  logic [23:0] s1_big_q;
  logic [26:0] s1_small_q;
  logic        s1_nan_q;
  logic        s1_inf_q;
  logic        s1_inf_sign_q;

  always_ff @(posedge clk) begin
    s1_subtract_q  <= a_sign ^ b_sign;
    s1_sign_q      <= big_sign;
    s1_zero_sign_q <= a_sign & b_sign;
    s1_exponent_q  <= big_exponent_eff;
    s1_big_q       <= big_significand;
    s1_small_q     <= small_aligned;
    s1_nan_q       <= result_nan;
    s1_inf_q       <= result_inf;
    s1_inf_sign_q  <= inf_sign;
  end

  // ==========================================================================
  // Stage 2 : add or subtract, count leading zeros
  // ==========================================================================

  logic [27:0] big_extended;
  logic [27:0] small_extended;
  logic [27:0] raw_sum;

  assign big_extended   = {1'b0, s1_big_q, 3'b000};
  assign small_extended = {1'b0, s1_small_q};
  assign raw_sum        = s1_subtract_q ? big_extended - small_extended : big_extended + small_extended;

  // The limit bit stops the count where the exponent would fall below 1, so
  // a result in the subnormal range comes out denormalized.
  logic [26:0] limit_mask;
  logic [26:0] count_input;
  logic [4:0]  leading_zeros;

  always_comb begin
    limit_mask = '0;
    if (s1_exponent_q <= 8'd27) begin
      limit_mask[5'd27 - s1_exponent_q[4:0]] = 1'b1;
    end
  end

  assign count_input = raw_sum[26:0] | limit_mask;

  always_comb begin
    leading_zeros = 5'd27;
    for (int position = 0; position <= 26; position++) begin
      if (count_input[position]) begin
        leading_zeros = 5'(26 - position);
      end
    end
  end

  logic [27:0] s2_sum_q;
  logic [4:0]  s2_shift_q;
  logic        s2_zero_q;
  logic        s2_sign_q;
  logic        s2_zero_sign_q;
  logic [7:0]  s2_exponent_q;
  logic        s2_nan_q;
  logic        s2_inf_q;
  logic        s2_inf_sign_q;

  always_ff @(posedge clk) begin
    s2_sum_q       <= raw_sum;
    s2_shift_q     <= leading_zeros;
    s2_zero_q      <= raw_sum == 28'd0;
    s2_sign_q      <= s1_sign_q;
    s2_zero_sign_q <= s1_zero_sign_q;
    s2_exponent_q  <= s1_exponent_q;
    s2_nan_q       <= s1_nan_q;
    s2_inf_q       <= s1_inf_q;
    s2_inf_sign_q  <= s1_inf_sign_q;
  end

  // ==========================================================================
  // Stage 3 : normalize, round to nearest even, pack
  // ==========================================================================

  logic        carry;
  logic [26:0] normalized;
  logic [22:0] fraction;
  logic        round_bit;
  logic        sticky_bit;
  logic [8:0]  exponent_out;

  assign carry      = s2_sum_q[27];
  assign normalized = s2_sum_q[26:0] << s2_shift_q;

  always_comb begin
    if (carry) begin
      fraction     = s2_sum_q[26:4];
      round_bit    = s2_sum_q[3];
      sticky_bit   = |s2_sum_q[2:0];
      exponent_out = {1'b0, s2_exponent_q} + 9'd1;
    end else begin
      fraction     = normalized[25:3];
      round_bit    = normalized[2];
      sticky_bit   = |normalized[1:0];
      exponent_out = normalized[26] ? {1'b0, s2_exponent_q} - {4'd0, s2_shift_q} : 9'd0;
    end
  end

  // A carry out of the fraction moves into the exponent, which also gives
  // the step from subnormal to normal and from the largest number to infinity.
  logic        round_up;
  logic [30:0] rounded;
  logic        overflow;

  assign round_up = round_bit & (sticky_bit | fraction[0]);
  assign rounded  = {exponent_out[7:0], fraction} + {30'd0, round_up};
  assign overflow = exponent_out >= 9'd255;

  always_ff @(posedge clk) begin
    if (s2_nan_q) begin
      sum <= CANONICAL_NAN;
    end else if (s2_inf_q) begin
      sum <= {s2_inf_sign_q, 8'hFF, 23'd0};
    end else if (overflow) begin
      sum <= {s2_sign_q, 8'hFF, 23'd0};
    end else if (s2_zero_q) begin
      sum <= {s2_zero_sign_q, 31'd0};
    end else begin
      sum <= {s2_sign_q, rounded};
    end
  end

endmodule
