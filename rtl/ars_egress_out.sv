// ============================================================================
// ars_egress_out.sv : egress output register at the east edge
// ============================================================================

module ars_egress_out (
  input  logic         core_clk,
  input  logic         core_reset,

  // FIFO head with its global slot
  input  logic         head_valid,
  input  logic [287:0] head_block,
  output logic         read,

  // egress stream
  output logic         egr_valid,
  input  logic         egr_ready,
  output logic [287:0] egr_block
);

  logic output_load;

  // egr_ready reaches only this load enable and, through the read, the FIFO
  assign output_load = egr_ready | ~egr_valid;
  assign read        = output_load & head_valid;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      egr_valid <= 1'b0;
    end else if (output_load) begin
      egr_valid <= head_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (read) begin
      egr_block <= head_block;
    end
  end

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

  // The check waits for its reset to be known, so four-state runs from an
  // unknown start pass.
  egress_stable : assert property (
    @(posedge core_clk) disable iff (core_reset !== 1'b0 || !checks_armed)
      (egr_valid && !egr_ready) |=> (egr_valid && $stable(egr_block))
  );

endmodule
