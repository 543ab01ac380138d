// ============================================================================
// ars_chain_stage.sv : one slice's register on the egress chain
// ============================================================================

module ars_chain_stage (
  input  logic         clk,
  input  logic         rst_n,

  // own block
  input  logic         launch,
  input  logic [287:0] launch_block,

  // chain
  input  logic         chain_in_valid,
  input  logic [287:0] chain_in_block,
  output logic         chain_out_valid,
  output logic [287:0] chain_out_block
);

  // ==========================================================================
  // Chain register
  // ==========================================================================

  // chain_in comes straight from the slice pins through one AND-OR level,
  // with no input register. This is the one exception to the registered
  // boundary that the chain needs, and it is timed as a pin path of the
  // slice. Nothing follows the register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_out_valid <= 1'b0;
    end else begin
      chain_out_valid <= launch || chain_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    chain_out_block <= launch ? launch_block : chain_in_block;
  end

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

  // The top staggers its grants by column so that a launch always meets an
  // empty chain slot.
  launch_chain_free : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !(launch && chain_in_valid));

endmodule
