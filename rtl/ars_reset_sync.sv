// ============================================================================
// ars_reset_sync.sv : core and configuration reset synchronizers
// ============================================================================

module ars_reset_sync #(
  localparam int SLICES = 6
) (
  input  logic              core_clk,
  input  logic              rst_n,
  input  logic              cfg_rst_n,

  output logic              core_reset,
  output logic              cfg_reset,
  output logic [SLICES-1:0] slice_rst_n
);

  logic core_run;
  logic cfg_run;

  // ---------------------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------------------

  ars_sync2 u_core_sync (
    .clk (core_clk),
    .rst (1'b0),
    .d   (rst_n),
    .q   (core_run)
  );

  ars_sync2 u_cfg_sync (
    .clk (core_clk),
    .rst (1'b0),
    .d   (cfg_rst_n),
    .q   (cfg_run)
  );

  assign core_reset = ~core_run;
  assign cfg_reset  = ~cfg_run;

  // ---------------------------------------------------------------------------
  // Slice resets
  // ---------------------------------------------------------------------------

  // One register per slice, placed beside it. The slice registers its rst_n
  // once more, so every slice leaves reset two cycles after the top.
  always_ff @(posedge core_clk) begin
    slice_rst_n <= {SLICES{core_run}};
  end

endmodule
