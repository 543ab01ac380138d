// ============================================================================
// ars_mbist_ctrl.sv : BIST start, done and fail collection
// ============================================================================

module ars_mbist_ctrl #(
  localparam int SLICES = 6
) (
  input  logic                   core_clk,
  input  logic                   core_reset,
  input  logic                   test_mode,

  // TAP, tck
  input  logic                   tap_start,
  output logic                   mbist_done,
  output logic [4*SLICES-1:0]    mbist_fail,

  // slices
  output logic [SLICES-1:0]      bist_start,
  input  logic [SLICES-1:0]      bist_done,
  input  logic [SLICES-1:0][3:0] bist_fail
);

  // ---------------------------------------------------------------------------
  // Start request
  // ---------------------------------------------------------------------------

  logic start_level;
  logic start_seen;
  logic start_pulse;

  // test_mode blocks the unscanned TAP from the scanned synchronizer
  ars_sync2 u_start_sync (
    .clk (core_clk),
    .rst (1'b0),
    .d   (tap_start & ~test_mode),
    .q   (start_level)
  );

  always_ff @(posedge core_clk) begin
    start_seen <= start_level;
  end

  assign start_pulse = start_level & ~start_seen & ~core_reset;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      bist_start <= '0;
    end else begin
      bist_start <= {SLICES{start_pulse & ~test_mode}};
    end
  end

  // ---------------------------------------------------------------------------
  // Slice status
  // ---------------------------------------------------------------------------

  // The fail bits are sticky in the slices and kept through a core reset, so
  // the boundary registers need no reset of their own.
  logic [SLICES-1:0]      done_return;
  logic [SLICES-1:0][3:0] fail_return;

  always_ff @(posedge core_clk) begin
    done_return <= bist_done;
    fail_return <= bist_fail;
  end

  assign mbist_fail = fail_return;

  // ---------------------------------------------------------------------------
  // Done flag
  // ---------------------------------------------------------------------------

  // A slice counts as done only after its done has been seen low since the
  // start, because the done of the last run is still high for a few cycles.
  logic [SLICES-1:0] cleared;

  always_ff @(posedge core_clk) begin
    if (core_reset || start_pulse) begin
      cleared    <= '0;
      mbist_done <= 1'b0;
    end else begin
      cleared    <= cleared | ~done_return;
      mbist_done <= mbist_done | (&(cleared & done_return));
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

  one_start_per_request : assert property (
    @(posedge core_clk) disable iff (core_reset || !checks_armed) start_pulse |=> !start_pulse
  );

endmodule
