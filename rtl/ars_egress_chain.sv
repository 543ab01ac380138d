// ============================================================================
// ars_egress_chain.sv : one column register of the egress merge chain
// ============================================================================

module ars_egress_chain (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         advance,

  // grant of this column's time slot, row 1 for the north slice
  input  logic         take_valid,
  input  logic         take_row,
  input  logic [283:0] south_block,
  input  logic [283:0] north_block,

  // upstream column
  input  logic         upstream_valid,
  input  logic [283:0] upstream_block,

  output logic         chain_valid,
  output logic [283:0] chain_block
);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      chain_valid <= 1'b0;
    end else if (advance) begin
      chain_valid <= take_valid | upstream_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance) begin
      if (!take_valid) begin
        chain_block <= upstream_block;
      end else if (take_row) begin
        chain_block <= north_block;
      end else begin
        chain_block <= south_block;
      end
    end
  end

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

  // Every grant owns one time slot of the chain, so a block taken from this
  // column never meets one coming from upstream.
  // The check waits for its reset to be known, so four-state runs from an
  // unknown start pass.
  one_block_per_stage : assert property (
    @(posedge core_clk) disable iff (core_reset !== 1'b0 || !checks_armed) !(take_valid && upstream_valid)
  );

endmodule
