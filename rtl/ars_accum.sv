// ============================================================================
// ars_accum.sv : slot table, issue and FP32 accumulate loop
// ============================================================================

module ars_accum #(
  parameter int LANES = 8
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,

  // staging FIFO head
  input  logic                          head_valid,
  input  logic [4:0]                    head_slot,
  input  logic [279:0]                  head_data,
  output logic                          pop,

  // fan-in lookup
  output logic [4:0]                    fanin_slot,
  input  logic [7:0]                    fanin_value,

  // error events
  output logic                          err_fanin0,
  output logic                          err_deq,

  // completion path
  input  logic                          cmp_ready,
  output logic                          cmp_alloc,
  output logic [4:0]                    cmp_alloc_slot,
  output logic                          sum_valid,
  output logic [$clog2(32/LANES)-1:0]   sum_beat,
  output logic [LANES*32-1:0]           sum_data,

  // BIST access to the macros
  input  logic                          bist_select,
  input  logic                          bist_read_enable,
  input  logic [6:0]                    bist_read_address,
  input  logic                          bist_write_enable,
  input  logic [6:0]                    bist_write_address,
  input  logic [63:0]                   bist_write_data,
  output logic [4*64-1:0]               bist_read_data
);

  localparam int BEATS            = 32 / LANES;
  localparam int BEAT_BITS        = $clog2(BEATS);
  localparam int MACROS           = 4;
  localparam int MACROS_PER_GROUP = LANES / 2;
  localparam int GROUPS           = MACROS / MACROS_PER_GROUP;
  localparam int TAG_BITS         = 5 + BEAT_BITS;
  localparam int LAST_STAGE       = 5;

  // Beat b of slot s is word 4s + b div GROUPS of macro group b mod GROUPS.
  function automatic logic [6:0] word_address(input logic [4:0] slot, input logic [BEAT_BITS-1:0] beat);
    return {slot, 2'(beat / BEAT_BITS'(GROUPS))};
  endfunction

  function automatic int beat_group(input logic [BEAT_BITS-1:0] beat);
    return 32'(beat) % GROUPS;
  endfunction

  // ==========================================================================
  // Issue
  // ==========================================================================

  logic                 active_q;
  logic [BEAT_BITS-1:0] beat_q;
  logic [4:0]           slot_q;
  logic                 first_q;
  logic                 last_q;
  logic [7:0]           count_q [32];

  logic [7:0] count;
  logic       zero_fanin;
  logic       first;
  logic       last;
  logic       ready;
  logic       issue;
  logic       drop;

  assign fanin_slot = head_slot;
  assign count      = count_q[head_slot];
  assign zero_fanin = fanin_value == 8'd0;
  assign first      = count == 8'd0;
  assign last       = {1'b0, count} + 9'd1 >= {1'b0, fanin_value};
  assign ready      = head_valid & ~active_q;
  assign issue      = ready & ~zero_fanin & (~last | cmp_ready);
  assign drop       = ready & zero_fanin;
  assign pop        = issue | drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int slot = 0; slot < 32; slot++) begin
        count_q[slot] <= '0;
      end
    end else if (issue) begin
      count_q[head_slot] <= last ? 8'd0 : count + 8'd1;
    end
  end

  // beat sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      beat_q   <= '0;
    end else if (issue) begin
      active_q <= 1'b1;
      beat_q   <= BEAT_BITS'(1);
    end else if (active_q) begin
      active_q <= beat_q != BEAT_BITS'(BEATS - 1);
      beat_q   <= beat_q + BEAT_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      slot_q  <= head_slot;
      first_q <= first;
      last_q  <= last;
    end
  end

  // events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_fanin0 <= 1'b0;
      cmp_alloc  <= 1'b0;
    end else begin
      err_fanin0 <= drop;
      cmp_alloc  <= issue & last;
    end
  end

  assign cmp_alloc_slot = slot_q;

  // ==========================================================================
  // Contribution register and dequantize lanes
  // ==========================================================================

  // The head is taken in every cycle without beats to issue, so the
  // contribution is held from the cycle of its issue without waiting for
  // the issue decision. Beats move down by one lane group per cycle.
  logic [255:0] values_q;
  logic [15:0]  scale_q;
  logic [7:0]   zero_point_q;

  always_ff @(posedge clk) begin
    if (active_q) begin
      values_q <= values_q >> (LANES * 8);
    end else begin
      values_q     <= head_data[255:0];
      scale_q      <= head_data[271:256];
      zero_point_q <= head_data[279:272];
    end
  end

  // The lanes work in cycles 0 and 1, so their result register is the
  // second operand register of the adder.
  logic [LANES*32-1:0] dequantized;
  logic [LANES-1:0]    lane_nonfinite;

  for (genvar lane = 0; lane < LANES; lane++) begin : lane_gen
    ars_dequant_lane u_dequant (
      .clk        (clk),
      .value      (values_q[8*lane +: 8]),
      .zero_point (zero_point_q),
      .scale      (scale_q),
      .result     (dequantized[32*lane +: 32]),
      .nonfinite  (lane_nonfinite[lane])
    );
  end

  // ==========================================================================
  // Cycle 0 : read address and enable
  // ==========================================================================

  logic                 read_valid_d;
  logic [4:0]           read_slot_d;
  logic [BEAT_BITS-1:0] read_beat_d;
  logic                 read_first_d;
  logic                 read_last_d;

  assign read_valid_d = issue | active_q;
  assign read_slot_d  = active_q ? slot_q : head_slot;
  assign read_beat_d  = active_q ? beat_q : '0;
  assign read_first_d = active_q ? first_q : first;
  assign read_last_d  = active_q ? last_q : last;

  logic                 read_valid_q;
  logic [4:0]           read_slot_q;
  logic [BEAT_BITS-1:0] read_beat_q;
  logic                 read_first_q;
  logic                 read_last_q;
  logic [GROUPS-1:0]    read_enable_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q  <= 1'b0;
      read_last_q   <= 1'b0;
      read_enable_q <= '0;
    end else begin
      read_valid_q <= read_valid_d;
      read_last_q  <= read_valid_d & read_last_d;
      for (int group = 0; group < GROUPS; group++) begin
        read_enable_q[group] <= read_valid_d & ~read_first_d & (beat_group(read_beat_d) == group);
      end
    end
  end

  always_ff @(posedge clk) begin
    read_slot_q  <= read_slot_d;
    read_beat_q  <= read_beat_d;
    read_first_q <= read_first_d;
  end

  // ==========================================================================
  // Beat tokens of cycles 1 to 5
  // ==========================================================================

  logic                 stage_valid_q [1:LAST_STAGE];
  logic [4:0]           stage_slot_q  [1:LAST_STAGE];
  logic [BEAT_BITS-1:0] stage_beat_q  [1:LAST_STAGE];
  logic                 stage_last_q  [1:LAST_STAGE];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= LAST_STAGE; stage++) begin
        stage_valid_q[stage] <= 1'b0;
        stage_last_q[stage]  <= 1'b0;
      end
    end else begin
      stage_valid_q[1] <= read_valid_q;
      stage_last_q[1]  <= read_last_q;
      for (int stage = 2; stage <= LAST_STAGE; stage++) begin
        stage_valid_q[stage] <= stage_valid_q[stage-1];
        stage_last_q[stage]  <= stage_last_q[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_slot_q[1] <= read_slot_q;
    stage_beat_q[1] <= read_beat_q;
    for (int stage = 2; stage <= LAST_STAGE; stage++) begin
      stage_slot_q[stage] <= stage_slot_q[stage-1];
      stage_beat_q[stage] <= stage_beat_q[stage-1];
    end
  end

  // ==========================================================================
  // Forwarding select, decided in cycle 0
  // ==========================================================================

  // The beat now in cycle 4 writes back while this one reads (distance 4),
  // and the beat in cycle 5 writes on the same edge as this read, which the
  // macro does not forward (distance 5). Both are taken from registers in
  // cycle 1. A first contribution selects nothing and adds to +0.0.
  logic [TAG_BITS-1:0] read_tag;
  logic                match_write;
  logic                match_hold;

  assign read_tag    = {read_slot_q, read_beat_q};
  assign match_write = stage_valid_q[4] & ({stage_slot_q[4], stage_beat_q[4]} == read_tag);
  assign match_hold  = stage_valid_q[5] & ({stage_slot_q[5], stage_beat_q[5]} == read_tag);

  logic              select_write_q;
  logic              select_hold_q;
  logic [GROUPS-1:0] select_macro_q;

  always_ff @(posedge clk) begin
    select_write_q <= ~read_first_q & match_write;
    select_hold_q  <= ~read_first_q & ~match_write & match_hold;
    for (int group = 0; group < GROUPS; group++) begin
      select_macro_q[group] <= ~read_first_q & ~match_write & ~match_hold & (beat_group(read_beat_q) == group);
    end
  end

  // ==========================================================================
  // Macros
  // ==========================================================================

  logic [6:0]          read_address;
  logic [6:0]          write_address;
  logic [LANES*32-1:0] sums;
  logic [MACROS*64-1:0] read_data;
  logic                wrapper_bist_select;

  assign read_address        = word_address(read_slot_q, read_beat_q);
  assign write_address       = word_address(stage_slot_q[LAST_STAGE], stage_beat_q[LAST_STAGE]);
  assign wrapper_bist_select = bist_select & ~test_mode;

  logic [MACROS-1:0] read_enable;
  logic [MACROS-1:0] write_enable;
  logic [63:0]       write_data [MACROS];

  always_comb begin
    for (int macro = 0; macro < MACROS; macro++) begin
      read_enable[macro]  = read_enable_q[macro / MACROS_PER_GROUP];
      write_enable[macro] = stage_valid_q[LAST_STAGE] & (beat_group(stage_beat_q[LAST_STAGE]) == macro / MACROS_PER_GROUP);
      write_data[macro]   = sums[64*(macro % MACROS_PER_GROUP) +: 64];
    end
  end

  ars_sram_128x64 u_sram0 (
    .clk                (clk),
    .read_enable        (read_enable[0]),
    .read_address       (read_address),
    .read_data          (read_data[0*64 +: 64]),
    .write_enable       (write_enable[0]),
    .write_address      (write_address),
    .write_data         (write_data[0]),
    .bist_select        (wrapper_bist_select),
    .bist_read_enable   (bist_read_enable),
    .bist_read_address  (bist_read_address),
    .bist_write_enable  (bist_write_enable),
    .bist_write_address (bist_write_address),
    .bist_write_data    (bist_write_data)
  );

  ars_sram_128x64 u_sram1 (
    .clk                (clk),
    .read_enable        (read_enable[1]),
    .read_address       (read_address),
    .read_data          (read_data[1*64 +: 64]),
    .write_enable       (write_enable[1]),
    .write_address      (write_address),
    .write_data         (write_data[1]),
    .bist_select        (wrapper_bist_select),
    .bist_read_enable   (bist_read_enable),
    .bist_read_address  (bist_read_address),
    .bist_write_enable  (bist_write_enable),
    .bist_write_address (bist_write_address),
    .bist_write_data    (bist_write_data)
  );

  ars_sram_128x64 u_sram2 (
    .clk                (clk),
    .read_enable        (read_enable[2]),
    .read_address       (read_address),
    .read_data          (read_data[2*64 +: 64]),
    .write_enable       (write_enable[2]),
    .write_address      (write_address),
    .write_data         (write_data[2]),
    .bist_select        (wrapper_bist_select),
    .bist_read_enable   (bist_read_enable),
    .bist_read_address  (bist_read_address),
    .bist_write_enable  (bist_write_enable),
    .bist_write_address (bist_write_address),
    .bist_write_data    (bist_write_data)
  );

  ars_sram_128x64 u_sram3 (
    .clk                (clk),
    .read_enable        (read_enable[3]),
    .read_address       (read_address),
    .read_data          (read_data[3*64 +: 64]),
    .write_enable       (write_enable[3]),
    .write_address      (write_address),
    .write_data         (write_data[3]),
    .bist_select        (wrapper_bist_select),
    .bist_read_enable   (bist_read_enable),
    .bist_read_address  (bist_read_address),
    .bist_write_enable  (bist_write_enable),
    .bist_write_address (bist_write_address),
    .bist_write_data    (bist_write_data)
  );

  assign bist_read_data = read_data;

  // ==========================================================================
  // Cycle 1 : forwarding multiplexer and operand registers
  // ==========================================================================

  // Only the select gates stand between the macro output and the operand
  // register, because the read data arrives late in the cycle.
  logic [LANES*32-1:0] hold_q;
  logic [LANES*32-1:0] macro_operand;
  logic [LANES*32-1:0] operand_q;

  always_comb begin
    macro_operand = '0;
    for (int group = 0; group < GROUPS; group++) begin
      macro_operand = macro_operand | ({LANES*32{select_macro_q[group]}} & read_data[group*LANES*32 +: LANES*32]);
    end
  end

  always_ff @(posedge clk) begin
    operand_q <= macro_operand
               | ({LANES*32{select_write_q}} & sums)
               | ({LANES*32{select_hold_q}} & hold_q);
  end

  // ==========================================================================
  // Cycles 2 to 4 : FP32 add
  // ==========================================================================

  for (genvar lane = 0; lane < LANES; lane++) begin : adder_gen
    ars_fp32_add u_add (
      .clk (clk),
      .a   (operand_q[32*lane +: 32]),
      .b   (dequantized[32*lane +: 32]),
      .sum (sums[32*lane +: 32])
    );
  end

  // ==========================================================================
  // Cycle 5 : write-back, completion output and held word
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (stage_valid_q[LAST_STAGE]) begin
      hold_q <= sums;
    end
  end

  assign sum_valid = stage_last_q[LAST_STAGE];
  assign sum_beat  = stage_beat_q[LAST_STAGE];
  assign sum_data  = sums;

  // ==========================================================================
  // Dequantize errors, one event per contribution
  // ==========================================================================

  logic beat_nonfinite;
  logic nonfinite_seen_q;

  assign beat_nonfinite = |lane_nonfinite;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nonfinite_seen_q <= 1'b0;
      err_deq          <= 1'b0;
    end else begin
      if (stage_valid_q[2]) begin
        nonfinite_seen_q <= ((stage_beat_q[2] != '0) & nonfinite_seen_q) | beat_nonfinite;
      end
      err_deq <= stage_valid_q[2] & (stage_beat_q[2] == BEAT_BITS'(BEATS - 1)) & (nonfinite_seen_q | beat_nonfinite);
    end
  end

  // ==========================================================================
  // Assertions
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

  // read address to write-back is exactly six cycles
  loop_length_check : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    stage_valid_q[LAST_STAGE] == $past(read_valid_q, LAST_STAGE)
    && (!stage_valid_q[LAST_STAGE] || write_address == $past(read_address, LAST_STAGE)));

  // no beat of the same word is in cycles 1 to 3 when a read issues
  forward_distance_check : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    read_valid_q |-> !(stage_valid_q[1] && {stage_slot_q[1], stage_beat_q[1]} == read_tag)
                  && !(stage_valid_q[2] && {stage_slot_q[2], stage_beat_q[2]} == read_tag)
                  && !(stage_valid_q[3] && {stage_slot_q[3], stage_beat_q[3]} == read_tag));

  // a last contribution issues only with a free completion buffer
  completion_check : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    issue && last |-> cmp_ready);

endmodule
