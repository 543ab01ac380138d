// ============================================================================
// ars_complete.sv : completion buffers, block scale and requantize
// ============================================================================

module ars_complete #(
  parameter int LANES = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,

  // accumulator
  output logic                        cmp_ready,
  input  logic                        cmp_alloc,
  input  logic [4:0]                  cmp_alloc_slot,
  input  logic                        sum_valid,
  input  logic [$clog2(32/LANES)-1:0] sum_beat,
  input  logic [LANES*32-1:0]         sum_data,

  // lane seeds
  input  logic [LANES-1:0]            seed_load,
  input  logic [31:0]                 seed_data,
  output logic [LANES*32-1:0]         lane_state,

  // output buffer
  input  logic                        block_space,
  output logic                        block_reserve,
  output logic                        block_valid,
  output logic [287:0]                block_data,

  // error event
  output logic                        err_nonfinite
);

  localparam int BEATS      = 32 / LANES;
  localparam int BEAT_BITS  = $clog2(BEATS);
  localparam int GROUPS     = LANES / 4;
  localparam int BUFFERS    = 3;
  localparam int INFO_DEPTH = 3;

  function automatic logic [1:0] next_index(input logic [1:0] index, input int depth);
    return (index == 2'(depth - 1)) ? 2'd0 : index + 2'd1;
  endfunction

  // largest of four magnitudes, one comparator level deep
  function automatic logic [30:0] largest(input logic [4*31-1:0] values);
    logic [30:0] result;
    logic        wins;
    logic [3:0]  not_below [4];
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        not_below[i][j] = values[31*i +: 31] >= values[31*j +: 31];
      end
    end
    result = '0;
    for (int i = 0; i < 4; i++) begin
      wins = 1'b1;
      for (int j = 0; j < 4; j++) begin
        if (j < i) begin
          wins = wins & ~not_below[j][i];
        end
        if (j > i) begin
          wins = wins & not_below[i][j];
        end
      end
      result = result | (wins ? values[31*i +: 31] : 31'd0);
    end
    return result;
  endfunction

  // R[f] = round(2^24 / (128 + f)), evaluated at elaboration. R[0] = 2^17
  // is held as 2^16, and its exponent is taken one higher.
  function automatic logic [128*17-1:0] reciprocal_table();
    logic [128*17-1:0] table_bits;
    table_bits[16:0] = 17'h1_0000;
    for (int fraction = 1; fraction < 128; fraction++) begin
      table_bits[17*fraction +: 17] = 17'(((64'd1 << 25) / 64'(128 + fraction) + 64'd1) / 64'd2);
    end
    return table_bits;
  endfunction

  localparam logic [128*17-1:0] RECIPROCAL = reciprocal_table();

  // ==========================================================================
  // Completion buffers
  // ==========================================================================

  // A buffer is taken at cmp_alloc and given back when its scale pipeline
  // starts, five cycles before its first beat is read. cmp_ready counts a
  // buffer given back in that same cycle, because a last contribution issued
  // then sends its first sum six cycles later, after that read.
  logic [LANES*32-1:0] buffer_data [BUFFERS][BEATS];
  logic [4:0]          buffer_slot [BUFFERS];
  logic [30:0]         buffer_max [BUFFERS];
  logic [BUFFERS-1:0]  buffer_nonfinite;
  logic [BUFFERS-1:0]  busy;
  logic [BUFFERS-1:0]  max_ready;
  logic [1:0]          alloc_index;
  logic [1:0]          fill_index;
  logic [1:0]          head_index;
  logic                start;

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      buffer_data[fill_index][sum_beat] <= sum_data;
    end
  end

  always_ff @(posedge clk) begin
    if (cmp_alloc) begin
      buffer_slot[alloc_index] <= cmp_alloc_slot;
    end
  end

  // three entries indexed by two bits are read through explicit selects
  logic alloc_busy;

  always_comb begin
    alloc_busy = 1'b0;
    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      if (alloc_index == 2'(buffer)) begin
        alloc_busy = busy[buffer];
      end
    end
  end

  assign cmp_ready = ~alloc_busy | (start & (head_index == alloc_index));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy        <= '0;
      alloc_index <= '0;
      fill_index  <= '0;
    end else begin
      if (cmp_alloc) begin
        busy[alloc_index] <= 1'b1;
        alloc_index       <= next_index(alloc_index, BUFFERS);
      end
      if (start) begin
        busy[head_index] <= 1'b0;
      end
      if (sum_valid && sum_beat == BEAT_BITS'(BEATS - 1)) begin
        fill_index <= next_index(fill_index, BUFFERS);
      end
    end
  end

  // ==========================================================================
  // Max-abs and non-finite detection
  // ==========================================================================

  logic [4*31-1:0] group_values [GROUPS];
  logic [30:0]     group_max [GROUPS];
  logic            beat_nonfinite;

  always_comb begin
    beat_nonfinite = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      group_values[lane / 4][31*(lane % 4) +: 31] = sum_data[32*lane +: 31];
      beat_nonfinite = beat_nonfinite | (&sum_data[32*lane+23 +: 8]);
    end
    for (int group = 0; group < GROUPS; group++) begin
      group_max[group] = largest(group_values[group]);
    end
  end

  logic              m1_valid_q;
  logic              m1_first_q;
  logic              m1_last_q;
  logic [1:0]        m1_index_q;
  logic [30:0]       m1_group_max_q [GROUPS];
  logic              m1_nonfinite_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m1_valid_q <= 1'b0;
    end else begin
      m1_valid_q <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      m1_first_q     <= sum_beat == '0;
      m1_last_q      <= sum_beat == BEAT_BITS'(BEATS - 1);
      m1_index_q     <= fill_index;
      m1_group_max_q <= group_max;
      m1_nonfinite_q <= beat_nonfinite;
    end
  end

  // the buffer's own max register keeps the running value between beats
  logic [30:0]     filled_max;
  logic            filled_nonfinite;
  logic [4*31-1:0] candidates;
  logic [30:0]     running_max;
  logic            running_nonfinite;

  always_comb begin
    filled_max       = '0;
    filled_nonfinite = 1'b0;
    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      if (m1_index_q == 2'(buffer)) begin
        filled_max       = buffer_max[buffer];
        filled_nonfinite = buffer_nonfinite[buffer];
      end
    end
  end

  always_comb begin
    candidates = '0;
    for (int group = 0; group < GROUPS; group++) begin
      candidates[31*group +: 31] = m1_group_max_q[group];
    end
    candidates[31*GROUPS +: 31] = m1_first_q ? 31'd0 : filled_max;
    running_max       = largest(candidates);
    running_nonfinite = m1_nonfinite_q | (~m1_first_q & filled_nonfinite);
  end

  always_ff @(posedge clk) begin
    if (m1_valid_q) begin
      buffer_max[m1_index_q]       <= running_max;
      buffer_nonfinite[m1_index_q] <= running_nonfinite;
    end
  end

  // ==========================================================================
  // Block start
  // ==========================================================================

  // Starts are spaced by the beat count so that drains never overlap.
  logic                 head_ready;
  logic [30:0]          head_max;
  logic [4:0]           head_slot;
  logic                 head_nonfinite;
  logic [BEAT_BITS-1:0] spacing;

  always_comb begin
    head_ready     = 1'b0;
    head_max       = '0;
    head_slot      = '0;
    head_nonfinite = 1'b0;
    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      if (head_index == 2'(buffer)) begin
        head_ready     = max_ready[buffer];
        head_max       = buffer_max[buffer];
        head_slot      = buffer_slot[buffer];
        head_nonfinite = buffer_nonfinite[buffer];
      end
    end
  end

  assign start         = head_ready && block_space && spacing == '0;
  assign block_reserve = start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      max_ready  <= '0;
      head_index <= '0;
      spacing    <= '0;
    end else begin
      if (m1_valid_q && m1_last_q) begin
        max_ready[m1_index_q] <= 1'b1;
      end
      if (start) begin
        max_ready[head_index] <= 1'b0;
        head_index            <= next_index(head_index, BUFFERS);
        spacing               <= BEAT_BITS'(BEATS - 1);
      end else if (spacing != '0) begin
        spacing <= spacing - 1'b1;
      end
    end
  end

  // ==========================================================================
  // Scale stage 1 : exponent range, M x (1 + 2^-7)
  // ==========================================================================

  // S = n x 2^(E - 7) with E = max(exponent of M / 127, -126). Q = m / 127
  // for the significand m of M is taken as m x (2^-7 + 2^-14 + 2^-21 +
  // 2^-28), low by less than 2^-10, which leaves ceil(Q / 2^t) exact.
  logic [7:0]  max_exponent;
  logic [7:0]  max_exponent_eff;
  logic [23:0] max_significand;
  logic        upper_half;
  logic        normal_range;
  logic [2:0]  shift_offset;
  logic [7:0]  exponent_base;

  assign max_exponent     = head_max[30:23];
  assign max_exponent_eff = (max_exponent == 8'd0) ? 8'd1 : max_exponent;
  assign max_significand  = {|max_exponent, head_max[22:0]};
  assign upper_half       = &max_significand[23:17];
  assign normal_range     = ({1'b0, max_exponent_eff} + {8'd0, upper_half}) >= 9'd8;
  assign shift_offset     = normal_range ? {2'b00, upper_half} : 3'(4'd8 - max_exponent_eff[3:0]);
  assign exponent_base    = normal_range ? max_exponent_eff - 8'd8 + {7'd0, upper_half} : 8'd0;

  logic        p1_valid_q;
  logic [1:0]  p1_index_q;
  logic [4:0]  p1_slot_q;
  logic        p1_nonfinite_q;
  logic [31:0] p1_partial_q;
  logic [2:0]  p1_shift_q;
  logic [7:0]  p1_base_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid_q <= 1'b0;
    end else begin
      p1_valid_q <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      p1_index_q     <= head_index;
      p1_slot_q      <= head_slot;
      p1_nonfinite_q <= head_nonfinite;
      p1_partial_q   <= {1'b0, max_significand, 7'd0} + {8'd0, max_significand};
      p1_shift_q     <= shift_offset;
      p1_base_q      <= exponent_base;
    end
  end

  // ==========================================================================
  // Scale stage 2 : quotient x (1 + 2^-14)
  // ==========================================================================

  logic        p2_valid_q;
  logic [1:0]  p2_index_q;
  logic [4:0]  p2_slot_q;
  logic        p2_nonfinite_q;
  logic [45:0] p2_quotient_q;
  logic [2:0]  p2_shift_q;
  logic [7:0]  p2_base_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_valid_q <= 1'b0;
    end else begin
      p2_valid_q <= p1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (p1_valid_q) begin
      p2_index_q     <= p1_index_q;
      p2_slot_q      <= p1_slot_q;
      p2_nonfinite_q <= p1_nonfinite_q;
      p2_quotient_q  <= {p1_partial_q, 14'd0} + {14'd0, p1_partial_q};
      p2_shift_q     <= p1_shift_q;
      p2_base_q      <= p1_base_q;
    end
  end

  // ==========================================================================
  // Scale stage 3 : significand n = ceil(Q / 2^t)
  // ==========================================================================

  // The quotient holds Q x 2^28 and t is 9 + offset, so the integer part
  // starts at bit 37.
  logic [8:0]  quotient_integer;
  logic [45:0] fraction_mask;
  logic        fraction_nonzero;

  assign quotient_integer = p2_quotient_q[45:37] >> p2_shift_q;
  assign fraction_mask    = ~({46{1'b1}} << (6'd37 + {3'd0, p2_shift_q}));
  assign fraction_nonzero = |(p2_quotient_q & fraction_mask);

  logic        p3_valid_q;
  logic [1:0]  p3_index_q;
  logic [4:0]  p3_slot_q;
  logic        p3_nonfinite_q;
  logic [8:0]  p3_significand_q;
  logic [7:0]  p3_base_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p3_valid_q <= 1'b0;
    end else begin
      p3_valid_q <= p2_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (p2_valid_q) begin
      p3_index_q       <= p2_index_q;
      p3_slot_q        <= p2_slot_q;
      p3_nonfinite_q   <= p2_nonfinite_q;
      p3_significand_q <= quotient_integer + {8'd0, fraction_nonzero};
      p3_base_q        <= p2_base_q;
    end
  end

  // ==========================================================================
  // Scale stage 4 : BF16 encoding, normalized fraction and exponent
  // ==========================================================================

  logic [14:0]       scale_field;
  logic              scale_zero;
  logic              scale_subnormal;
  logic [2:0]        leading_zeros;
  logic [6:0]        normal_fraction;
  logic signed [8:0] normal_exponent;

  assign scale_field     = {p3_base_q, 7'd0} + {6'd0, p3_significand_q};
  assign scale_zero      = p3_significand_q == 9'd0;
  assign scale_subnormal = (p3_base_q == 8'd0) && (p3_significand_q[8:7] == 2'b00) && !scale_zero;

  always_comb begin
    leading_zeros = 3'd6;
    for (int position = 0; position < 7; position++) begin
      if (p3_significand_q[position]) begin
        leading_zeros = 3'(6 - position);
      end
    end
  end

  // a subnormal scale is shifted until its leading one leaves bit 6
  always_comb begin
    if (p3_significand_q[8]) begin
      normal_fraction = 7'd0;
      normal_exponent = $signed({1'b0, p3_base_q}) - 9'sd125;
    end else if (p3_significand_q[7]) begin
      normal_fraction = p3_significand_q[6:0];
      normal_exponent = $signed({1'b0, p3_base_q}) - 9'sd126;
    end else begin
      normal_fraction = 7'(p3_significand_q[6:0] << (leading_zeros + 3'd1));
      normal_exponent = -9'sd127 - $signed({6'd0, leading_zeros});
    end
  end

  logic              p4_valid_q;
  logic [1:0]        p4_index_q;
  logic [6:0]        p4_fraction_q;
  logic signed [8:0] p4_exponent_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p4_valid_q <= 1'b0;
    end else begin
      p4_valid_q <= p3_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (p3_valid_q) begin
      p4_index_q    <= p3_index_q;
      p4_fraction_q <= normal_fraction;
      p4_exponent_q <= normal_exponent;
    end
  end

  // block header, read back when the last beat leaves the lanes
  logic [15:0]  info_scale [INFO_DEPTH];
  logic [4:0]   info_slot [INFO_DEPTH];
  logic [2:0]   info_flags [INFO_DEPTH];
  logic [1:0]   info_write;
  logic [1:0]   info_read;

  always_ff @(posedge clk) begin
    if (p3_valid_q) begin
      info_scale[info_write] <= p3_nonfinite_q ? 16'h7FC0 : {1'b0, scale_field};
      info_slot[info_write]  <= p3_slot_q;
      info_flags[info_write] <= {scale_subnormal & ~p3_nonfinite_q,
                                 p3_nonfinite_q,
                                 scale_zero & ~p3_nonfinite_q};
    end
  end

  // ==========================================================================
  // Scale stage 5 : reciprocal table
  // ==========================================================================

  logic              p5_valid_q;
  logic [1:0]        p5_index_q;
  logic [16:0]       p5_mantissa_q;
  logic signed [9:0] p5_exponent_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p5_valid_q <= 1'b0;
    end else begin
      p5_valid_q <= p4_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (p4_valid_q) begin
      p5_index_q    <= p4_index_q;
      p5_mantissa_q <= RECIPROCAL[17*p4_fraction_q +: 17];
      p5_exponent_q <= -10'(p4_exponent_q) - ((p4_fraction_q == 7'd0) ? 10'sd16 : 10'sd17);
    end
  end

  // ==========================================================================
  // Drain to the lanes
  // ==========================================================================

  logic                 drain_active;
  logic [BEAT_BITS-1:0] drain_beat;
  logic [1:0]           drain_index;
  logic                 read_valid;
  logic [1:0]           read_index;
  logic [BEAT_BITS-1:0] read_beat;

  assign read_valid = p5_valid_q | drain_active;
  assign read_index = p5_valid_q ? p5_index_q : drain_index;
  assign read_beat  = p5_valid_q ? '0 : drain_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_active <= 1'b0;
    end else if (p5_valid_q) begin
      drain_active <= 1'b1;
    end else if (drain_active && drain_beat == BEAT_BITS'(BEATS - 1)) begin
      drain_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (p5_valid_q) begin
      drain_beat  <= BEAT_BITS'(1);
      drain_index <= p5_index_q;
    end else if (drain_active) begin
      drain_beat <= drain_beat + 1'b1;
    end
  end

  logic [LANES*32-1:0]  read_data;

  always_comb begin
    read_data = '0;
    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      if (read_index == 2'(buffer)) begin
        read_data = buffer_data[buffer][read_beat];
      end
    end
  end

  logic                 lane_valid_q;
  logic [LANES*32-1:0]  lane_sum_q;
  logic [16:0]          lane_mantissa_q;
  logic signed [9:0]    lane_exponent_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid_q <= 1'b0;
    end else begin
      lane_valid_q <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      lane_sum_q      <= read_data;
      lane_mantissa_q <= p5_mantissa_q;
      lane_exponent_q <= p5_exponent_q;
    end
  end

  // ==========================================================================
  // Requantize lanes
  // ==========================================================================

  logic [LANES-1:0]   result_valid;
  logic [LANES*8-1:0] result_values;
  logic [LANES-1:0]   result_saturated;

  for (genvar lane = 0; lane < LANES; lane++) begin : lane_gen
    ars_requant_lane #(
      .LANE_INDEX (lane)
    ) u_lane (
      .clk              (clk),
      .rst_n            (rst_n),
      .value_valid      (lane_valid_q),
      .value_sum        (lane_sum_q[32*lane +: 32]),
      .recip_mantissa   (lane_mantissa_q),
      .recip_exponent   (lane_exponent_q),
      .result_valid     (result_valid[lane]),
      .result_value     (result_values[8*lane +: 8]),
      .result_saturated (result_saturated[lane]),
      .seed_load        (seed_load[lane]),
      .seed_data        (seed_data),
      .state            (lane_state[32*lane +: 32])
    );
  end

  // ==========================================================================
  // Block assembly
  // ==========================================================================

  logic [15:0] header_scale;
  logic [4:0]  header_slot;
  logic [2:0]  header_flags;

  always_comb begin
    header_scale = '0;
    header_slot  = '0;
    header_flags = '0;
    for (int entry = 0; entry < INFO_DEPTH; entry++) begin
      if (info_read == 2'(entry)) begin
        header_scale = info_scale[entry];
        header_slot  = info_slot[entry];
        header_flags = info_flags[entry];
      end
    end
  end

  logic [BEAT_BITS-1:0] assembly_beat;
  logic                 assembly_saturated;
  logic                 assembly_last;
  logic                 assembly_discard;
  logic                 saturated;

  assign assembly_last    = assembly_beat == BEAT_BITS'(BEATS - 1);
  assign assembly_discard = header_flags[0] | header_flags[1];
  assign saturated        = ((assembly_beat != '0) & assembly_saturated)
                          | (|result_saturated & ~assembly_discard);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assembly_beat <= '0;
      block_valid   <= 1'b0;
      info_write    <= '0;
      info_read     <= '0;
    end else begin
      block_valid <= result_valid[0] & assembly_last;
      if (result_valid[0]) begin
        assembly_beat <= assembly_last ? '0 : assembly_beat + 1'b1;
      end
      if (p3_valid_q) begin
        info_write <= next_index(info_write, INFO_DEPTH);
      end
      if (result_valid[0] && assembly_last) begin
        info_read <= next_index(info_read, INFO_DEPTH);
      end
    end
  end

  // reserved bits of the block are constants, not register bits
  logic [255:0] block_values;
  logic [15:0]  block_scale;
  logic [4:0]   block_slot;
  logic [3:0]   block_flags;

  always_ff @(posedge clk) begin
    if (result_valid[0]) begin
      for (int beat = 0; beat < BEATS; beat++) begin
        if (assembly_beat == BEAT_BITS'(beat)) begin
          block_values[8*LANES*beat +: 8*LANES] <= assembly_discard ? '0 : result_values;
        end
      end
      assembly_saturated <= saturated;
    end
    if (result_valid[0] && assembly_last) begin
      block_scale <= header_scale;
      block_slot  <= header_slot;
      block_flags <= {saturated, header_flags};
    end
  end

  assign block_data    = {4'd0, block_flags, 3'd0, block_slot, block_scale, block_values};
  assign err_nonfinite = block_valid & block_flags[1];

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Checks start once the reset has been held for six cycles. The state is
  // random before it, and the four random reset registers between the port
  // and this unit can hold rst_n low for up to four cycles, which resets the
  // slice but not the top's side of its ports, and leaves six-cycle look-backs
  // on random values.
  logic [2:0] reset_cycles = 3'd0;
  logic       checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n !== 1'b0) begin
      reset_cycles <= 3'd0;
    end else if (reset_cycles != 3'd6) begin
      reset_cycles <= reset_cycles + 3'd1;
    end
    if (reset_cycles == 3'd6) begin
      checks_armed <= 1'b1;
    end
  end

  lanes_in_step : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    result_valid == {LANES{result_valid[0]}});

  alloc_has_buffer : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    cmp_alloc |-> !alloc_busy);

  sum_has_buffer : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    sum_valid |-> busy[fill_index]);

  // the next block's sums must not overwrite beats that are still to be read
  sum_after_drain : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    sum_valid |-> !((p1_valid_q && p1_index_q == fill_index)
                    || (p2_valid_q && p2_index_q == fill_index)
                    || (p3_valid_q && p3_index_q == fill_index)
                    || (p4_valid_q && p4_index_q == fill_index)
                    || (drain_active && !p5_valid_q && drain_index == fill_index
                        && sum_beat > drain_beat)));

endmodule
