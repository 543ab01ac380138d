// ============================================================================
// ars_egress_out.sv : egress output register and skid at the east edge
// ============================================================================

module ars_egress_out (
  input  logic         core_clk,
  input  logic         core_reset,

  // end of the merge chain
  input  logic         chain_valid,
  input  logic [283:0] chain_block,
  output logic         advance,

  // egress stream
  output logic         egr_valid,
  input  logic         egr_ready,
  output logic [287:0] egr_block
);

  logic         output_load;
  logic         skid_valid;
  logic [283:0] skid_block;
  logic [283:0] output_block;

  // egr_ready reaches only the output load enable and the skid valid. The
  // chain advances on the registered skid state alone.
  assign output_load = egr_ready | ~egr_valid;
  assign advance     = ~skid_valid;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      egr_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (output_load) begin
        egr_valid <= skid_valid | chain_valid;
      end
      if (skid_valid) begin
        skid_valid <= ~egr_ready;
      end else begin
        skid_valid <= chain_valid & egr_valid & ~egr_ready;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (output_load) begin
      output_block <= skid_valid ? skid_block : chain_block;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!skid_valid) begin
      skid_block <= chain_block;
    end
  end

  assign egr_block = {4'd0, output_block};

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
