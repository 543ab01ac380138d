// ============================================================================
// ars_egress_merge.sv : egress row merge at the east margin
// ============================================================================

module ars_egress_merge (
  input  logic         core_clk,
  input  logic         core_reset,

  // column-2 chain registers of both rows
  input  logic         south_valid,
  input  logic [287:0] south_block,
  input  logic         north_valid,
  input  logic [287:0] north_block,

  // record of the arriving decision
  input  logic         record_valid,
  input  logic         record_row,

  // used bits of the named row's block
  output logic [280:0] merged_block
);

  logic [280:0] south_used;
  logic [280:0] north_used;

  // Reserved bits 287:284 and the upper local slot bits 279:277 are 0.
  assign south_used = {south_block[283:280], south_block[276:0]};
  assign north_used = {north_block[283:280], north_block[276:0]};

  // one AND-OR level after the pins
  assign merged_block = (south_used & {281{~record_row}}) | (north_used & {281{record_row}});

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
  // unknown start pass. The FIFO write is taken from the record alone, so a
  // block on a row that the record does not name would be lost.
  rows_exclusive : assert property (
    @(posedge core_clk) disable iff (core_reset !== 1'b0 || !checks_armed)
      !(south_valid && north_valid)
  );

  named_row_matches_record : assert property (
    @(posedge core_clk) disable iff (core_reset !== 1'b0 || !checks_armed)
      (record_row ? north_valid : south_valid) == record_valid
  );

  other_row_idle : assert property (
    @(posedge core_clk) disable iff (core_reset !== 1'b0 || !checks_armed)
      !(record_row ? south_valid : north_valid)
  );

endmodule
