// ============================================================================
// ars_egress.sv : egress arbiter, row merge, FIFO and output
// ============================================================================

module ars_egress #(
  localparam int SLICES = 6
) (
  input  logic              core_clk,
  input  logic              core_reset,

  // slice requests and grants
  input  logic [SLICES-1:0] out_request,
  output logic [SLICES-1:0] out_grant,

  // chain_out of u_slice2 and u_slice5
  input  logic              south_valid,
  input  logic [287:0]      south_block,
  input  logic              north_valid,
  input  logic [287:0]      north_block,

  // egress stream
  output logic              egr_valid,
  input  logic              egr_ready,
  output logic [287:0]      egr_block
);

  logic         record_valid;
  logic [2:0]   record_slice;
  logic         record_row;
  logic [280:0] merged_block;
  logic         head_valid;
  logic [283:0] head_entry;
  logic [287:0] head_block;
  logic         read;

  // ---------------------------------------------------------------------------
  // Arbiter
  // ---------------------------------------------------------------------------

  ars_egress_arb u_arb (
    .core_clk      (core_clk),
    .core_reset    (core_reset),
    .out_request   (out_request),
    .out_grant     (out_grant),
    .credit_return (read),
    .record_valid  (record_valid),
    .record_slice  (record_slice),
    .record_row    (record_row)
  );

  // ---------------------------------------------------------------------------
  // Row merge and FIFO
  // ---------------------------------------------------------------------------

  ars_egress_merge u_merge (
    .core_clk     (core_clk),
    .core_reset   (core_reset),
    .south_valid  (south_valid),
    .south_block  (south_block),
    .north_valid  (north_valid),
    .north_block  (north_block),
    .record_valid (record_valid),
    .record_row   (record_row),
    .merged_block (merged_block)
  );

  ars_egress_fifo u_fifo (
    .core_clk    (core_clk),
    .core_reset  (core_reset),
    .write       (record_valid),
    .write_slice (record_slice),
    .write_block (merged_block),
    .head_valid  (head_valid),
    .head_entry  (head_entry),
    .read        (read)
  );

  // ---------------------------------------------------------------------------
  // Global slot and output register
  // ---------------------------------------------------------------------------

  ars_egress_slot u_slot (
    .head_entry (head_entry),
    .head_block (head_block)
  );

  ars_egress_out u_output (
    .core_clk   (core_clk),
    .core_reset (core_reset),
    .head_valid (head_valid),
    .head_block (head_block),
    .read       (read),
    .egr_valid  (egr_valid),
    .egr_ready  (egr_ready),
    .egr_block  (egr_block)
  );

endmodule
