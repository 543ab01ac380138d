// ============================================================================
// ars_credit_return.sv : staging credits shared by both ingress streams
// ============================================================================

module ars_credit_return #(
  localparam int SLICES  = 6,
  localparam int STREAMS = 2,
  localparam int CREDITS = 4
) (
  input  logic                           core_clk,
  input  logic                           core_reset,

  // slice pins
  input  logic [SLICES-1:0]              credit_row,
  input  logic [SLICES-1:0]              credit_cross,

  // dispatchers, by stream and slice
  input  logic [STREAMS-1:0][SLICES-1:0] request,
  input  logic [STREAMS-1:0][SLICES-1:0] taken,
  output logic [STREAMS-1:0][SLICES-1:0] open
);

  // ==========================================================================
  // Middle channel registers
  // ==========================================================================

  // A slice frees at most one staging entry a cycle, so its two credit pins
  // merge into one bit. An arrival register stands beside each column and one
  // more at each channel junction on the way west, so that column c's credits
  // take 1 + c cycles. Bits are the south and the north slice.
  logic [SLICES-1:0] freed;
  logic [2:0][1:0]   arrival;
  logic [1:0]        junction1;
  logic [1:0][1:0]   junction0;
  logic [SLICES-1:0] returned;

  assign freed = credit_row | credit_cross;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      arrival   <= '0;
      junction1 <= '0;
      junction0 <= '0;
      returned  <= '0;
    end else begin
      for (int column = 0; column < 3; column++) begin
        arrival[column] <= {freed[3 + column], freed[column]};
      end
      junction1    <= arrival[2];
      junction0[0] <= arrival[1];
      junction0[1] <= junction1;
      returned     <= {junction0[1][1], junction0[0][1], arrival[0][1],
                       junction0[1][0], junction0[0][0], arrival[0][0]};
    end
  end

  // ==========================================================================
  // Shared counts
  // ==========================================================================

  // Either stream may take any free credit of a slice. When one credit is
  // left and both heads wait for the slice, the stream that did not take the
  // slice's most recent credit goes first, and stream 0 after a cycle in which
  // both took one or after a core reset. The open bits look only at
  // registers of both dispatchers, so neither dispatch decision waits for
  // the other.
  logic [SLICES-1:0][2:0] count;
  logic [SLICES-1:0]      available;
  logic [SLICES-1:0]      plenty;
  logic [SLICES-1:0]      last_stream;

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      available[slice] = count[slice] != 3'd0;
      plenty[slice]    = count[slice] > 3'd1;
      open[0][slice]   = available[slice] & (plenty[slice] | ~request[1][slice] | last_stream[slice]);
      open[1][slice]   = available[slice] & (plenty[slice] | ~request[0][slice] | ~last_stream[slice]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      count       <= {SLICES{3'(CREDITS)}};
      last_stream <= '1;
    end else begin
      for (int slice = 0; slice < SLICES; slice++) begin
        count[slice] <= count[slice] + 3'(returned[slice]) - 3'(taken[0][slice]) - 3'(taken[1][slice]);
        if (taken[1][slice]) begin
          last_stream[slice] <= 1'b1;
        end else if (taken[0][slice]) begin
          last_stream[slice] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Checks start once the reset has been held for four cycles, as in the
  // ingress units.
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

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_check
    credit_in_range : assert property (
      @(posedge core_clk) disable iff (core_reset !== 1'b0 || !checks_armed) count[slice] <= 3'(CREDITS)
    );
    credit_not_over : assert property (
      @(posedge core_clk) disable iff (core_reset !== 1'b0 || !checks_armed)
        (returned[slice] && !taken[0][slice] && !taken[1][slice]) |-> count[slice] != 3'(CREDITS)
    );
    taken_when_open : assert property (
      @(posedge core_clk) disable iff (core_reset !== 1'b0 || !checks_armed)
        (taken[0][slice] || taken[1][slice]) |-> (!taken[0][slice] || open[0][slice]) && (!taken[1][slice] || open[1][slice])
    );
    taken_within_count : assert property (
      @(posedge core_clk) disable iff (core_reset !== 1'b0 || !checks_armed)
        (taken[0][slice] && taken[1][slice]) |-> plenty[slice]
    );
  end

endmodule
