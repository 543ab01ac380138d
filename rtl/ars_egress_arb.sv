// ============================================================================
// ars_egress_arb.sv : egress round robin and skewed merge chain
// ============================================================================

module ars_egress_arb #(
  localparam int SLICES = 6
) (
  input  logic                     core_clk,
  input  logic                     core_reset,

  // slice outputs
  input  logic [SLICES-1:0]        slice_out_valid,
  input  logic [SLICES-1:0][287:0] slice_out_block,
  output logic [SLICES-1:0]        slice_out_credit,

  // egress stream
  output logic                     egr_valid,
  input  logic                     egr_ready,
  output logic [287:0]             egr_block
);

  // Slice k stands in column k mod 3, in the north row from slice 3 on.
  function automatic logic [1:0] column_of(input logic [2:0] slice);
    return (slice >= 3'd3) ? 2'(slice - 3'd3) : 2'(slice);
  endfunction

  logic                     advance;
  logic [SLICES-1:0]        arrival_valid;
  logic [SLICES-1:0]        take;
  logic [SLICES-1:0][283:0] head_block;

  // ---------------------------------------------------------------------------
  // Slice buffers
  // ---------------------------------------------------------------------------

  ars_egress_buffer #(.SLICE(0)) u_buffer0 (
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .slice_out_valid  (slice_out_valid[0]),
    .slice_out_block  (slice_out_block[0]),
    .slice_out_credit (slice_out_credit[0]),
    .arrival_valid    (arrival_valid[0]),
    .take             (take[0]),
    .head_block       (head_block[0])
  );

  ars_egress_buffer #(.SLICE(1)) u_buffer1 (
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .slice_out_valid  (slice_out_valid[1]),
    .slice_out_block  (slice_out_block[1]),
    .slice_out_credit (slice_out_credit[1]),
    .arrival_valid    (arrival_valid[1]),
    .take             (take[1]),
    .head_block       (head_block[1])
  );

  ars_egress_buffer #(.SLICE(2)) u_buffer2 (
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .slice_out_valid  (slice_out_valid[2]),
    .slice_out_block  (slice_out_block[2]),
    .slice_out_credit (slice_out_credit[2]),
    .arrival_valid    (arrival_valid[2]),
    .take             (take[2]),
    .head_block       (head_block[2])
  );

  ars_egress_buffer #(.SLICE(3)) u_buffer3 (
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .slice_out_valid  (slice_out_valid[3]),
    .slice_out_block  (slice_out_block[3]),
    .slice_out_credit (slice_out_credit[3]),
    .arrival_valid    (arrival_valid[3]),
    .take             (take[3]),
    .head_block       (head_block[3])
  );

  ars_egress_buffer #(.SLICE(4)) u_buffer4 (
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .slice_out_valid  (slice_out_valid[4]),
    .slice_out_block  (slice_out_block[4]),
    .slice_out_credit (slice_out_credit[4]),
    .arrival_valid    (arrival_valid[4]),
    .take             (take[4]),
    .head_block       (head_block[4])
  );

  ars_egress_buffer #(.SLICE(5)) u_buffer5 (
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .slice_out_valid  (slice_out_valid[5]),
    .slice_out_block  (slice_out_block[5]),
    .slice_out_credit (slice_out_credit[5]),
    .arrival_valid    (arrival_valid[5]),
    .take             (take[5]),
    .head_block       (head_block[5])
  );

  // ---------------------------------------------------------------------------
  // Round-robin choice
  // ---------------------------------------------------------------------------

  logic [SLICES-1:0][1:0] waiting;
  logic [SLICES-1:0]      present;
  logic [SLICES-1:0]      chosen;
  logic [2:0]             last_served;
  logic                   choice_valid;
  logic [2:0]             choice_slice;

  // A block is eligible while it is still in its boundary register, so the
  // count covers only the blocks already in the buffer.
  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      present[slice] = waiting[slice] != 2'd0 || arrival_valid[slice];
    end
  end

  // scan from the slice after the last one served
  always_comb begin
    choice_valid = 1'b0;
    choice_slice = 3'd0;
    for (int last = 0; last < SLICES; last++) begin
      if (last_served == 3'(last) || (last == SLICES - 1 && last_served > 3'(last))) begin
        for (int step = SLICES; step >= 1; step--) begin
          if (present[(last + step) % SLICES]) begin
            choice_valid = 1'b1;
            choice_slice = 3'((last + step) % SLICES);
          end
        end
      end
    end
  end

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      chosen[slice] = advance && choice_valid && choice_slice == 3'(slice);
    end
  end

  // after a reset the scan starts at slice 0
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      waiting     <= '0;
      last_served <= 3'(SLICES - 1);
    end else begin
      for (int slice = 0; slice < SLICES; slice++) begin
        waiting[slice] <= waiting[slice] + 2'(arrival_valid[slice]) - 2'(chosen[slice]);
      end
      if (advance && choice_valid) begin
        last_served <= choice_slice;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Grant time slots
  // ---------------------------------------------------------------------------

  // A grant held in cycle t takes its block into the chain register of
  // column c in cycle t + c, counted in cycles that advance, so every grant
  // owns one slot of the chain and the order of the grants is kept.
  logic       grant_valid;
  logic [2:0] grant_slice;
  logic       second_valid;
  logic [2:0] second_slice;
  logic       third_valid;
  logic       third_row;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      grant_valid  <= 1'b0;
      second_valid <= 1'b0;
      third_valid  <= 1'b0;
    end else if (advance) begin
      grant_valid  <= choice_valid;
      second_valid <= grant_valid && column_of(grant_slice) != 2'd0;
      third_valid  <= second_valid && column_of(second_slice) == 2'd2;
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance) begin
      grant_slice  <= choice_slice;
      second_slice <= grant_slice;
      third_row    <= second_slice >= 3'd3;
    end
  end

  logic [2:0] take_valid;
  logic [2:0] take_row;

  assign take_valid[0] = grant_valid && column_of(grant_slice) == 2'd0;
  assign take_row[0]   = grant_slice >= 3'd3;
  assign take_valid[1] = second_valid && column_of(second_slice) == 2'd1;
  assign take_row[1]   = second_slice >= 3'd3;
  assign take_valid[2] = third_valid;
  assign take_row[2]   = third_row;

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      take[slice] = advance && take_valid[slice % 3] && take_row[slice % 3] == (slice >= 3);
    end
  end

  // ---------------------------------------------------------------------------
  // Merge chain, west to east
  // ---------------------------------------------------------------------------

  logic [2:0]        chain_valid;
  logic [2:0][283:0] chain_block;

  ars_egress_chain u_chain0 (
    .core_clk       (core_clk),
    .core_reset     (core_reset),
    .advance        (advance),
    .take_valid     (take_valid[0]),
    .take_row       (take_row[0]),
    .south_block    (head_block[0]),
    .north_block    (head_block[3]),
    .upstream_valid (1'b0),
    .upstream_block ('0),
    .chain_valid    (chain_valid[0]),
    .chain_block    (chain_block[0])
  );

  ars_egress_chain u_chain1 (
    .core_clk       (core_clk),
    .core_reset     (core_reset),
    .advance        (advance),
    .take_valid     (take_valid[1]),
    .take_row       (take_row[1]),
    .south_block    (head_block[1]),
    .north_block    (head_block[4]),
    .upstream_valid (chain_valid[0]),
    .upstream_block (chain_block[0]),
    .chain_valid    (chain_valid[1]),
    .chain_block    (chain_block[1])
  );

  ars_egress_chain u_chain2 (
    .core_clk       (core_clk),
    .core_reset     (core_reset),
    .advance        (advance),
    .take_valid     (take_valid[2]),
    .take_row       (take_row[2]),
    .south_block    (head_block[2]),
    .north_block    (head_block[5]),
    .upstream_valid (chain_valid[1]),
    .upstream_block (chain_block[1]),
    .chain_valid    (chain_valid[2]),
    .chain_block    (chain_block[2])
  );

  // ---------------------------------------------------------------------------
  // Output register at the east edge
  // ---------------------------------------------------------------------------

  ars_egress_out u_output (
    .core_clk    (core_clk),
    .core_reset  (core_reset),
    .chain_valid (chain_valid[2]),
    .chain_block (chain_block[2]),
    .advance     (advance),
    .egr_valid   (egr_valid),
    .egr_ready   (egr_ready),
    .egr_block   (egr_block)
  );

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // Checks start once the reset has been held for four cycles. The state is
  // random before it, and a random reset synchronizer can give a pulse that
  // resets the top but reaches the slices, which take their reset two cycles
  // later, too short or not at all.
  logic [2:0] reset_cycles = 3'd0;
  logic       checks_armed = 1'b0;

  always_ff @(posedge core_clk) begin
    if (core_reset !== 1'b1) begin
      reset_cycles <= 3'd0;
    end else if (reset_cycles != 3'd4) begin
      reset_cycles <= reset_cycles + 3'd1;
    end
    if (reset_cycles == 3'd4) begin
      checks_armed <= 1'b1;
    end
  end

  // Each check waits for its reset to be known, so four-state runs from an
  // unknown start pass.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_check
    waiting_in_range : assert property (
      @(posedge core_clk) disable iff (core_reset !== 1'b0 || !checks_armed)
        !(waiting[slice] == 2'd3 && arrival_valid[slice] && !chosen[slice])
    );
  end

endmodule
