// ============================================================================
// ars_tb_pkg.sv : testbench register map, formats and numerics
// ============================================================================

`timescale 1ns / 1ps

package ars_tb_pkg;

  // ==========================================================================
  // Sizes and register map
  // ==========================================================================

  localparam int SLICES    = 6;
  localparam int SLOTS     = 192;
  localparam int VALUES    = 32;
  localparam int MAX_LANES = 8;

  localparam logic [15:0] REG_ID            = 16'h0000;
  localparam logic [15:0] REG_CONFIG        = 16'h0004;
  localparam logic [15:0] REG_ERR_SLOT0     = 16'h0010;
  localparam logic [15:0] REG_ERR_SLOT1     = 16'h0014;
  localparam logic [15:0] SLICE_BASE        = 16'h1000;
  localparam logic [15:0] OFF_FANIN         = 16'h0000;
  localparam logic [15:0] OFF_SEED          = 16'h0100;
  localparam logic [15:0] OFF_ERR_FANIN0    = 16'h0200;
  localparam logic [15:0] OFF_ERR_DEQ       = 16'h0204;
  localparam logic [15:0] OFF_ERR_NONFINITE = 16'h0208;

  localparam logic [31:0] ID_VALUE          = 32'h4152_5301;
  localparam logic [31:0] IDCODE_VALUE      = 32'h0A25_0001;
  localparam int          OUT_BUFFER_DEPTH  = 14;

  localparam int          RESP_OKAY         = 0;
  localparam int          RESP_SLVERR       = 2;
  localparam int          RESP_DECERR       = 3;

  // TAP instructions
  localparam logic [3:0]  IR_IDCODE         = 4'b0001;
  localparam logic [3:0]  IR_MBIST_RUN      = 4'b0100;
  localparam logic [3:0]  IR_MBIST_STATUS   = 4'b0101;
  localparam logic [3:0]  IR_BYPASS         = 4'b1111;

  // block status bits
  localparam int          BIT_ZERO          = 280;
  localparam int          BIT_NONFINITE     = 281;
  localparam int          BIT_SUBNORMAL     = 282;
  localparam int          BIT_SATURATED     = 283;

  localparam logic [31:0] FP32_NAN          = 32'h7FC0_0000;
  localparam logic [15:0] BF16_NAN          = 16'h7FC0;

  function automatic logic [15:0] slice_address(input int slice, input logic [15:0] offset);
    return SLICE_BASE + 16'(slice) * 16'h1000 + offset;
  endfunction

  function automatic logic [15:0] fanin_address(input int slot);
    return slice_address(slot % SLICES, OFF_FANIN + 16'(4 * (slot / SLICES)));
  endfunction

  function automatic logic [15:0] seed_address(input int slice, input int lane);
    return slice_address(slice, OFF_SEED + 16'(4 * lane));
  endfunction

  // ==========================================================================
  // FP32 helpers
  // ==========================================================================

  function automatic int msb_index(input longint unsigned value);
    int index;
    index = -1;
    while (value != 0) begin
      value = value >> 1;
      index++;
    end
    return index;
  endfunction

  // magnitude x 2^exponent to FP32, nearest even, with subnormals and overflow
  function automatic logic [31:0] fp32_round(input bit negative, input longint unsigned magnitude,
                                             input int exponent);
    int              top;
    int              ulp;
    int              shift;
    longint unsigned quotient;
    longint unsigned remainder;
    longint unsigned half;
    if (magnitude == 0) begin
      return {negative, 31'd0};
    end
    top = msb_index(magnitude);
    ulp = top + exponent - 23;
    if (ulp < -149) begin
      ulp = -149;
    end
    shift = ulp - exponent;
    if (shift <= 0) begin
      quotient = magnitude << (-shift);
    end else if (shift > 62) begin
      quotient = 0;
    end else begin
      quotient  = magnitude >> shift;
      remainder = magnitude & ((64'd1 << shift) - 64'd1);
      half      = 64'd1 << (shift - 1);
      if (remainder > half || (remainder == half && quotient[0])) begin
        quotient = quotient + 64'd1;
      end
    end
    if (quotient == (64'd1 << 24)) begin
      quotient = 64'd1 << 23;
      ulp      = ulp + 1;
    end
    if (quotient < (64'd1 << 23)) begin
      return {negative, 8'd0, quotient[22:0]};
    end
    if (ulp + 150 >= 255) begin
      return {negative, 8'hFF, 23'd0};
    end
    return {negative, 8'(ulp + 150), quotient[22:0]};
  endfunction

  function automatic void fp32_split(input logic [31:0] value, output longint unsigned magnitude,
                                     output int exponent);
    if (value[30:23] == 8'd0) begin
      magnitude = 64'(value[22:0]);
      exponent  = -149;
    end else begin
      magnitude = 64'({1'b1, value[22:0]});
      exponent  = int'(value[30:23]) - 150;
    end
  endfunction

  function automatic bit fp32_nonfinite(input logic [31:0] value);
    return value[30:23] == 8'hFF;
  endfunction

  function automatic real fp32_to_real(input logic [31:0] value);
    longint unsigned magnitude;
    longint unsigned fraction;
    int              exponent;
    int              top;
    fp32_split(value, magnitude, exponent);
    if (magnitude == 0) begin
      return $bitstoreal({value[31], 63'd0});
    end
    top      = msb_index(magnitude);
    fraction = (magnitude << (52 - top)) & ((64'd1 << 52) - 64'd1);
    return $bitstoreal({value[31], 11'(top + exponent + 1023), fraction[51:0]});
  endfunction

  function automatic logic [31:0] real_to_fp32(input real value);
    logic [63:0]     bits;
    longint unsigned magnitude;
    int              exponent;
    bits = $realtobits(value);
    if (bits[62:0] == 63'd0) begin
      return {bits[63], 31'd0};
    end
    if (bits[62:52] == 11'd0) begin
      magnitude = {12'd0, bits[51:0]};
      exponent  = -1074;
    end else begin
      magnitude = {11'd0, 1'b1, bits[51:0]};
      exponent  = int'(bits[62:52]) - 1075;
    end
    return fp32_round(bits[63], magnitude, exponent);
  endfunction

  // Binary64 holds more than twice the FP32 precision plus two bits, so one
  // rounding to binary64 and one to FP32 give the correctly rounded FP32 sum.
  function automatic logic [31:0] fp32_add(input logic [31:0] left, input logic [31:0] right);
    bit left_nan;
    bit right_nan;
    bit left_inf;
    bit right_inf;
    left_nan  = fp32_nonfinite(left) && left[22:0] != 23'd0;
    right_nan = fp32_nonfinite(right) && right[22:0] != 23'd0;
    left_inf  = fp32_nonfinite(left) && left[22:0] == 23'd0;
    right_inf = fp32_nonfinite(right) && right[22:0] == 23'd0;
    if (left_nan || right_nan) begin
      return FP32_NAN;
    end
    if (left_inf && right_inf) begin
      return (left[31] == right[31]) ? left : FP32_NAN;
    end
    if (left_inf) begin
      return left;
    end
    if (right_inf) begin
      return right;
    end
    return real_to_fp32(fp32_to_real(left) + fp32_to_real(right));
  endfunction

  // ==========================================================================
  // Dequantize
  // ==========================================================================

  function automatic logic [31:0] dequantize(input logic [7:0] value, input logic [7:0] zero_point,
                                             input logic [15:0] scale);
    int              difference;
    bit              negative;
    longint unsigned magnitude;
    int              exponent;
    difference = int'($signed(value)) - int'($signed(zero_point));
    negative   = scale[15] ^ (difference < 0);
    if (scale[14:7] == 8'hFF) begin
      if (scale[6:0] != 7'd0 || difference == 0) begin
        return FP32_NAN;
      end
      return {negative, 8'hFF, 23'd0};
    end
    if (difference == 0 || scale[14:0] == 15'd0) begin
      return 32'd0;
    end
    if (scale[14:7] == 8'd0) begin
      magnitude = 64'(scale[6:0]);
      exponent  = -133;
    end else begin
      magnitude = 64'({1'b1, scale[6:0]});
      exponent  = int'(scale[14:7]) - 134;
    end
    magnitude = magnitude * 64'(unsigned'((difference < 0) ? -difference : difference));
    return fp32_round(negative, magnitude, exponent);
  endfunction

  // values 255:0, scale 271:256, zero-point 279:272; count is VALUES, passed
  // from a variable so that the loop is not unrolled at every call
  function automatic logic [1023:0] accumulate_flit(input logic [1023:0] sums, input bit first,
                                                    input logic [303:0] flit, input int count,
                                                    output bit nonfinite);
    logic [1023:0] result;
    logic [31:0]   term;
    nonfinite = 1'b0;
    result    = '0;
    for (int index = 0; index < count; index++) begin
      term = dequantize(flit[8*index +: 8], flit[279:272], flit[271:256]);
      if (fp32_nonfinite(term)) begin
        nonfinite = 1'b1;
      end
      result[32*index +: 32] = fp32_add(first ? 32'd0 : sums[32*index +: 32], term);
    end
    return result;
  endfunction

  // ==========================================================================
  // Block scale, reciprocal and requantize
  // ==========================================================================

  // ceil(magnitude x 2^shift / divisor)
  function automatic longint unsigned ceil_scaled(input longint unsigned magnitude, input int shift,
                                                  input longint unsigned divisor);
    longint unsigned numerator;
    longint unsigned denominator;
    if (shift >= 0) begin
      numerator   = magnitude << shift;
      denominator = divisor;
    end else begin
      numerator   = magnitude;
      denominator = divisor << (-shift);
    end
    return (numerator + denominator - 64'd1) / denominator;
  endfunction

  // smallest positive BF16 S with 127 x S >= maximum (a finite nonzero FP32)
  function automatic logic [15:0] block_scale(input logic [31:0] maximum);
    longint unsigned magnitude;
    longint unsigned significand;
    int              exponent;
    int              scale_exponent;
    fp32_split(maximum, magnitude, exponent);
    scale_exponent = msb_index(magnitude) + exponent - 7;
    forever begin
      significand = ceil_scaled(magnitude, exponent - scale_exponent + 7, 64'd127);
      if (significand >= 64'd256) begin
        scale_exponent = scale_exponent + 1;
      end else if (significand < 64'd128) begin
        scale_exponent = scale_exponent - 1;
      end else begin
        break;
      end
    end
    if (scale_exponent >= -126) begin
      return {1'b0, 8'(scale_exponent + 127), significand[6:0]};
    end
    significand = ceil_scaled(magnitude, exponent + 133, 64'd127);
    return 16'(significand);
  endfunction

  function automatic longint reciprocal_entry(input int fraction);
    return longint'(((64'd1 << 25) + 64'(128 + fraction)) / 64'(2 * (128 + fraction)));
  endfunction

  // S = (128 + fraction) x 2^(exponent - 7), subnormal scales normalized
  function automatic void scale_normalize(input logic [15:0] scale, output int fraction,
                                          output int exponent);
    int significand;
    if (scale[14:7] != 8'd0) begin
      fraction = int'(scale[6:0]);
      exponent = int'(scale[14:7]) - 127;
    end else begin
      significand = int'(scale[6:0]);
      exponent    = -126;
      while (significand < 128) begin
        significand = significand * 2;
        exponent    = exponent - 1;
      end
      fraction = significand - 128;
    end
  endfunction

  // floor(sum x R x 2^(-exponent - 17) + random / 2^16), clamped to +-127
  function automatic int requantize_value(input logic [31:0] sum, input longint reciprocal,
                                          input int scale_exponent, input logic [15:0] random,
                                          output bit saturated);
    longint unsigned magnitude;
    int              exponent;
    int              shift;
    longint          product;
    longint          numerator;
    longint          quotient;
    fp32_split(sum, magnitude, exponent);
    product = longint'(magnitude) * reciprocal;
    if (sum[31]) begin
      product = -product;
    end
    shift = exponent - scale_exponent - 1;
    if (shift >= 0) begin
      numerator = (product <<< shift) + longint'(random);
      quotient  = numerator >>> 16;
    end else if (shift >= -41) begin
      numerator = product + (longint'(random) <<< (-shift));
      quotient  = numerator >>> (16 - shift);
    end else begin
      quotient = (product < 0 && random == 16'd0) ? -1 : 0;
    end
    saturated = 1'b0;
    if (quotient > 127) begin
      quotient  = 127;
      saturated = 1'b1;
    end
    if (quotient < -127) begin
      quotient  = -127;
      saturated = 1'b1;
    end
    return int'(quotient);
  endfunction

  // ==========================================================================
  // Lane random numbers
  // ==========================================================================

  function automatic logic [31:0] lfsr_advance(input logic [31:0] state);
    logic [31:0] next;
    next = state;
    for (int step = 0; step < 16; step++) begin
      next = {next[30:0], next[31] ^ next[21] ^ next[1] ^ next[0]};
    end
    return next;
  endfunction

  function automatic logic [31:0] seed_value(input logic [31:0] written);
    return (written == 32'd0) ? 32'd1 : written;
  endfunction

  function automatic logic [255:0] lfsr_reset_state();
    logic [255:0] state;
    for (int lane = 0; lane < MAX_LANES; lane++) begin
      state[32*lane +: 32] = 32'(lane + 1);
    end
    return state;
  endfunction

  // ==========================================================================
  // Finished block
  // ==========================================================================

  function automatic logic [287:0] finish_block(input logic [1023:0] sums, input int slot,
                                                input int lanes, input int count,
                                                input logic [255:0] lfsr_in,
                                                output logic [255:0] lfsr_out);
    logic [287:0] block;
    logic [31:0]  maximum;
    logic [31:0]  sum;
    logic [15:0]  scale;
    logic [31:0]  state;
    bit           nonfinite;
    bit           saturated;
    bit           any_saturated;
    int           fraction;
    int           exponent;
    int           lane;
    int           value;
    longint       reciprocal;

    nonfinite = 1'b0;
    maximum   = 32'd0;
    for (int index = 0; index < count; index++) begin
      sum = sums[32*index +: 32];
      if (fp32_nonfinite(sum)) begin
        nonfinite = 1'b1;
      end else if (sum[30:0] > maximum[30:0]) begin
        maximum = {1'b0, sum[30:0]};
      end
    end

    block            = '0;
    block[279:272]   = 8'(slot);
    lfsr_out         = lfsr_in;
    any_saturated    = 1'b0;
    scale            = 16'd0;
    if (nonfinite) begin
      block[271:256]        = BF16_NAN;
      block[BIT_NONFINITE]  = 1'b1;
    end else if (maximum == 32'd0) begin
      block[BIT_ZERO] = 1'b1;
    end else begin
      scale                = block_scale(maximum);
      block[271:256]       = scale;
      block[BIT_SUBNORMAL] = (scale[14:7] == 8'd0);
    end
    fraction   = 0;
    exponent   = 0;
    if (scale != 16'd0 && !nonfinite) begin
      scale_normalize(scale, fraction, exponent);
    end
    reciprocal = reciprocal_entry(fraction);

    // lanes draw for every value, also for ZERO and NONFINITE blocks
    for (int index = 0; index < count; index++) begin
      lane  = index % lanes;
      state = lfsr_out[32*lane +: 32];
      if (!nonfinite && maximum != 32'd0) begin
        value = requantize_value(sums[32*index +: 32], reciprocal, exponent, state[31:16], saturated);
        block[8*index +: 8] = 8'(value);
        any_saturated = any_saturated | saturated;
      end
      lfsr_out[32*lane +: 32] = lfsr_advance(state);
    end
    block[BIT_SATURATED] = any_saturated;
    return block;
  endfunction

endpackage
