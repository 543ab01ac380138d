// ============================================================================
// ars_clk_div.sv : cfg_clk divide-by-two gate and phase flag
// ============================================================================

module ars_clk_div (
  input  logic core_clk,
  input  logic cfg_reset,
  input  logic test_mode,
  input  logic scan_en,

  output logic cfg_clk,
  output logic cfg_phase
);

  logic toggle;
  logic gate_enable;

  // ---------------------------------------------------------------------------
  // Divider
  // ---------------------------------------------------------------------------

  // The toggle resets to 0, so the edge at which the reset ends is followed
  // by a blocked edge and the first cfg_clk period after release is full.
  // In scan capture the reset neither clears the toggle nor holds the gate
  // open: cfg_clk goes on dividing by two, so the cfg_clk registers with
  // synchronous resets still see the reset, and cfg_clk never has two
  // consecutive core_clk edges.
  logic functional_reset;

  assign functional_reset = cfg_reset & ~test_mode;

  always_ff @(posedge core_clk) begin
    if (functional_reset) begin
      toggle <= 1'b0;
    end else begin
      toggle <= ~toggle;
    end
  end

  assign gate_enable = toggle | functional_reset;

  ars_clock_gate u_gate (
    .clk         (core_clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  // ---------------------------------------------------------------------------
  // Phase flag
  // ---------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    cfg_phase <= gate_enable;
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // Checks start at the first reset, because the state is random before it.
  logic checks_armed = 1'b0;

  always_ff @(posedge core_clk) begin
    if (cfg_reset) begin
      checks_armed <= 1'b1;
    end
  end

  // no two consecutive cfg_clk edges outside the configuration reset
  cfg_period_full : assert property (
    @(posedge core_clk) disable iff (!checks_armed) (cfg_phase && !cfg_reset && !test_mode) |-> !gate_enable
  );

endmodule
