// ============================================================================
// ars_dequant_lane.sv : INT8 minus zero-point times BF16 scale to FP32
// ============================================================================

module ars_dequant_lane (
  input  logic        clk,
  input  logic [7:0]  value,
  input  logic [7:0]  zero_point,
  input  logic [15:0] scale,
  output logic [31:0] result,
  output logic        nonfinite
);

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  // ==========================================================================
  // Stage 1 : difference magnitude, scale class, 8x8 product
  // ==========================================================================

  logic       scale_sign;
  logic [7:0] scale_exponent;
  logic [6:0] scale_fraction;

  assign scale_sign     = scale[15];
  assign scale_exponent = scale[14:7];
  assign scale_fraction = scale[6:0];

  logic scale_nan;
  logic scale_inf;
  logic scale_zero;
  logic equal;

  assign scale_nan  = (&scale_exponent) & (|scale_fraction);
  assign scale_inf  = (&scale_exponent) & ~(|scale_fraction);
  assign scale_zero = (scale_exponent == 8'd0) & (scale_fraction == 7'd0);
  assign equal      = value == zero_point;

  // |q - z| from both differences at once, chosen by the sign of one
  logic [8:0] difference;
  logic [7:0] difference_negated;
  logic [7:0] magnitude;
  logic       negative;

  assign difference         = {value[7], value} - {zero_point[7], zero_point};
  assign difference_negated = zero_point - value;
  assign negative           = difference[8];
  assign magnitude          = negative ? difference_negated : difference[7:0];

  // subnormal scales count at exponent 1 without the hidden bit
  logic [7:0]  significand;
  logic [7:0]  exponent_eff;
  logic [15:0] product;

  assign significand  = {|scale_exponent, scale_fraction};
  assign exponent_eff = (scale_exponent == 8'd0) ? 8'd1 : scale_exponent;
  assign product      = magnitude * significand;

  logic [15:0] s1_product_q;
  logic [7:0]  s1_exponent_q;
  logic        s1_sign_q;
  logic        s1_nan_q;
  logic        s1_inf_q;
  logic        s1_zero_q;

  always_ff @(posedge clk) begin
    s1_product_q  <= product;
    s1_exponent_q <= exponent_eff;
    s1_sign_q     <= negative ^ scale_sign;
    s1_nan_q      <= scale_nan | (scale_inf & equal);
    s1_inf_q      <= scale_inf & ~equal;
    s1_zero_q     <= scale_zero | equal;
  end

  // ==========================================================================
  // Stage 2 : normalize to FP32, overflow to infinity
  // ==========================================================================

  // The product is P x 2^(E - 134) for the effective scale exponent E, so
  // its FP32 exponent field is E + 8 - leading zeros. The limit bit keeps
  // the shift at E + 7, where small results stay subnormal.
  logic [15:0] limit_mask;
  logic [15:0] count_input;
  logic [3:0]  leading_zeros;
  logic [15:0] normalized;
  logic [9:0]  exponent_field;
  logic        overflow;

  always_comb begin
    limit_mask = '0;
    if (s1_exponent_q <= 8'd8) begin
      limit_mask[4'd8 - s1_exponent_q[3:0]] = 1'b1;
    end
  end

  assign count_input = s1_product_q | limit_mask;

  always_comb begin
    leading_zeros = 4'd15;
    for (int position = 0; position <= 15; position++) begin
      if (count_input[position]) begin
        leading_zeros = 4'(15 - position);
      end
    end
  end

  assign normalized     = s1_product_q << leading_zeros;
  assign exponent_field = normalized[15] ? {2'b00, s1_exponent_q} + 10'd8 - {6'd0, leading_zeros} : 10'd0;
  assign overflow       = exponent_field >= 10'd255;

  always_ff @(posedge clk) begin
    if (s1_nan_q) begin
      result <= CANONICAL_NAN;
    end else if (s1_inf_q) begin
      result <= {s1_sign_q, 8'hFF, 23'd0};
    end else if (s1_zero_q) begin
      result <= 32'd0;
    end else if (overflow) begin
      result <= {s1_sign_q, 8'hFF, 23'd0};
    end else begin
      result <= {s1_sign_q, exponent_field[7:0], normalized[14:0], 8'd0};
    end
  end

  always_ff @(posedge clk) begin
    nonfinite <= s1_nan_q | s1_inf_q | overflow;
  end

endmodule
