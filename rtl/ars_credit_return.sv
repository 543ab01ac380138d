// ============================================================================
// ars_credit_return.sv : staging credits back to the ingress units
// ============================================================================

module ars_credit_return #(
  localparam int SLICES  = 6,
  localparam int STREAMS = 2
) (
  input  logic                           core_clk,
  input  logic                           core_reset,

  // slice pins
  input  logic [SLICES-1:0]              credit_row,
  input  logic [SLICES-1:0]              credit_cross,

  // ingress units, by stream and slice
  output logic [STREAMS-1:0][SLICES-1:0] credit_return
);

  // Slice k stands in column k mod 3. Stream 0 fills the own-row entries of
  // the south row and the exchange entries of the north row, and stream 1 the
  // opposite.
  logic [STREAMS-1:0][SLICES-1:0] by_stream;

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      by_stream[0][slice] = slice < 3 ? credit_row[slice] : credit_cross[slice];
      by_stream[1][slice] = slice < 3 ? credit_cross[slice] : credit_row[slice];
    end
  end

  // ==========================================================================
  // Middle channel registers
  // ==========================================================================

  // An arrival register beside the slices of each column, and one more at
  // each channel junction on the way west, so that column c's credits take
  // 1 + c cycles. Bits are stream 0 and 1 of the south and the north slice.
  logic [2:0][3:0] arrival;
  logic [3:0]      junction1;
  logic [1:0][3:0] junction0;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      arrival   <= '0;
      junction1 <= '0;
      junction0 <= '0;
    end else begin
      for (int column = 0; column < 3; column++) begin
        arrival[column] <= {by_stream[1][3 + column], by_stream[1][column],
                            by_stream[0][3 + column], by_stream[0][column]};
      end
      junction1    <= arrival[2];
      junction0[0] <= arrival[1];
      junction0[1] <= junction1;
    end
  end

  always_comb begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      credit_return[stream][0] = arrival[0][2 * stream];
      credit_return[stream][3] = arrival[0][2 * stream + 1];
      credit_return[stream][1] = junction0[0][2 * stream];
      credit_return[stream][4] = junction0[0][2 * stream + 1];
      credit_return[stream][2] = junction0[1][2 * stream];
      credit_return[stream][5] = junction0[1][2 * stream + 1];
    end
  end

endmodule
