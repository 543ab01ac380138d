// ============================================================================
// icg_model.sv : simulation model of the clock-gate cell
// ============================================================================

`timescale 1ns / 1ps

// RTL benches only. The platform's cell models hold no ICGx1_ASAP7_75t_L, and
// the sign-off checks bring their own cell models.
module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_q;

  always_latch begin
    if (!CLK) begin
      enable_q <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable_q;

endmodule
