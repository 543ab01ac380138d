// ============================================================================
// ars_sync2.sv : two-stage synchronizer
// ============================================================================

module ars_sync2 #(
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst,
  input  logic d,
  output logic q
);

  logic meta;
  logic sync;

  always_ff @(posedge clk) begin
    if (rst) begin
      meta <= RESET_VALUE;
      sync <= RESET_VALUE;
    end else begin
      meta <= d;
      sync <= meta;
    end
  end

  assign q = sync;

endmodule
