// ============================================================================
// ars_requant_lane.sv : FP32 sum to INT8 with stochastic rounding
// ============================================================================

module ars_requant_lane #(
  parameter int LANE_INDEX = 0
) (
  input  logic              clk,
  input  logic              rst_n,

  // value in
  input  logic              value_valid,
  input  logic [31:0]       value_sum,
  input  logic [16:0]       recip_mantissa,
  input  logic signed [9:0] recip_exponent,

  // result out
  output logic              result_valid,
  output logic [7:0]        result_value,
  output logic              result_saturated,

  // random state
  input  logic              seed_load,
  input  logic [31:0]       seed_data,
  output logic [31:0]       state
);

  // ==========================================================================
  // Stage 1 : operand decode, partial products, alignment shift
  // ==========================================================================

  logic [7:0]  sum_exponent;
  logic [7:0]  sum_exponent_eff;
  logic [23:0] sum_significand;

  assign sum_exponent     = value_sum[30:23];
  assign sum_exponent_eff = (sum_exponent == 8'd0) ? 8'd1 : sum_exponent;
  assign sum_significand  = {|sum_exponent, value_sum[22:0]};

  // The product P = significand x mantissa carries A x r as P x 2^k. Kept as
  // P x 2^7 in 48 bits, a right shift by 141 - exponent - recip_exponent
  // leaves A x r in units of 2^-16.
  logic signed [10:0] shift_amount;

  assign shift_amount = 11'sd141 - $signed({3'b000, sum_exponent_eff}) - 11'(recip_exponent);

  logic               s1_valid_q;
  logic               s1_sign_q;
  logic [32:0]        s1_product_low_q;
  logic [31:0]        s1_product_high_q;
  logic signed [10:0] s1_shift_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid_q <= 1'b0;
    end else begin
      s1_valid_q <= value_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_sign_q         <= value_sum[31];
    s1_product_low_q  <= sum_significand * recip_mantissa[8:0];
    s1_product_high_q <= sum_significand * recip_mantissa[16:9];
    s1_shift_q        <= shift_amount;
  end

  // ==========================================================================
  // Stage 2 : product sum, shift range
  // ==========================================================================

  logic [40:0] product;

  assign product = {8'd0, s1_product_low_q} + {s1_product_high_q, 9'd0};

  logic        s2_valid_q;
  logic        s2_sign_q;
  logic [40:0] s2_product_q;
  logic        s2_shift_negative_q;
  logic        s2_shift_beyond_q;
  logic [5:0]  s2_shift_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid_q <= 1'b0;
    end else begin
      s2_valid_q <= s1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    s2_sign_q           <= s1_sign_q;
    s2_product_q        <= product;
    s2_shift_negative_q <= s1_shift_q < 0;
    s2_shift_beyond_q   <= s1_shift_q > 11'sd47;
    s2_shift_q          <= s1_shift_q[5:0];
  end

  // ==========================================================================
  // Stage 3 : align to 8.16 fixed point with sticky and overflow
  // ==========================================================================

  // sticky and overflow come from masks beside the shifter
  logic [47:0] widened;
  logic [23:0] shifted;
  logic [47:0] lost_mask;
  logic [47:0] overflow_mask;
  logic        product_nonzero;
  logic [23:0] magnitude;
  logic        sticky;
  logic        overflow;

  assign widened         = {s2_product_q, 7'd0};
  assign shifted         = 24'(widened >> s2_shift_q);
  assign lost_mask       = ~({48{1'b1}} << s2_shift_q);
  assign overflow_mask   = {48{1'b1}} << ({1'b0, s2_shift_q} + 7'd24);
  assign product_nonzero = |s2_product_q;

  always_comb begin
    if (s2_shift_negative_q) begin
      magnitude = '0;
      sticky    = 1'b0;
      overflow  = product_nonzero;
    end else if (s2_shift_beyond_q) begin
      magnitude = '0;
      sticky    = product_nonzero;
      overflow  = 1'b0;
    end else begin
      magnitude = shifted;
      sticky    = |(widened & lost_mask);
      overflow  = |(widened & overflow_mask);
    end
  end

  logic        s3_valid_q;
  logic        s3_sign_q;
  logic [23:0] s3_magnitude_q;
  logic        s3_sticky_q;
  logic        s3_overflow_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid_q <= 1'b0;
    end else begin
      s3_valid_q <= s2_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    s3_sign_q      <= s2_sign_q;
    s3_magnitude_q <= magnitude;
    s3_sticky_q    <= sticky;
    s3_overflow_q  <= overflow;
  end

  // ==========================================================================
  // Stage 4 : random draw and signed sum
  // ==========================================================================

  function automatic logic [31:0] advance(input logic [31:0] current);
    logic [31:0] next;
    next = current;
    for (int step = 0; step < 16; step++) begin
      next = {next[30:0], next[31] ^ next[21] ^ next[1] ^ next[0]};
    end
    return next;
  endfunction

  // a seed load in the cycle of a draw wins, and that advance is lost
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= 32'(LANE_INDEX + 1);
    end else if (seed_load) begin
      state <= (seed_data == 32'd0) ? 32'd1 : seed_data;
    end else if (s3_valid_q) begin
      state <= advance(state);
    end
  end

  // A negative product is floored to 2^-16 as -(magnitude + sticky), which
  // the inverted magnitude plus a carry of !sticky gives in one adder.
  logic [25:0] operand;
  logic [25:0] total;
  logic [9:0]  total_integer;

  assign operand       = s3_sign_q ? ~{2'b00, s3_magnitude_q} : {2'b00, s3_magnitude_q};
  assign total         = {10'd0, state[31:16]} + operand + {25'd0, s3_sign_q & ~s3_sticky_q};
  assign total_integer = 10'(total >> 16);

  logic        s4_valid_q;
  logic        s4_sign_q;
  logic        s4_overflow_q;
  logic [9:0]  s4_integer_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid_q <= 1'b0;
    end else begin
      s4_valid_q <= s3_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    s4_sign_q     <= s3_sign_q;
    s4_overflow_q <= s3_overflow_q;
    s4_integer_q  <= total_integer;
  end

  // ==========================================================================
  // Stage 5 : floor and clamp to -127 .. 127
  // ==========================================================================

  logic signed [9:0] floored;

  assign floored = $signed(s4_integer_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= s4_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (s4_overflow_q) begin
      result_value     <= s4_sign_q ? 8'h81 : 8'h7F;
      result_saturated <= 1'b1;
    end else if (floored > 10'sd127) begin
      result_value     <= 8'h7F;
      result_saturated <= 1'b1;
    end else if (floored < -10'sd127) begin
      result_value     <= 8'h81;
      result_saturated <= 1'b1;
    end else begin
      result_value     <= floored[7:0];
      result_saturated <= 1'b0;
    end
  end

endmodule
