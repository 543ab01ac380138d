// ============================================================================
// ars_egress_arb.sv : egress round robin, credits and grants
// ============================================================================

module ars_egress_arb #(
  localparam int SLICES  = 6,
  localparam int CREDITS = 7,
  localparam int ARRIVAL = 5
) (
  input  logic              core_clk,
  input  logic              core_reset,

  // slice requests and grants
  input  logic [SLICES-1:0] out_request,
  output logic [SLICES-1:0] out_grant,

  // FIFO read
  input  logic              credit_return,

  // decision arriving at the east margin
  output logic              record_valid,
  output logic [2:0]        record_slice,
  output logic              record_row
);

  // Slice k stands in column k mod 3, in the north row from slice 3 on.
  function automatic int column_of(input int slice);
    return slice % 3;
  endfunction

  // ---------------------------------------------------------------------------
  // Boundary registers
  // ---------------------------------------------------------------------------

  logic [SLICES-1:0] request_q;

  always_ff @(posedge core_clk) begin
    request_q <= out_request;
  end

  // ---------------------------------------------------------------------------
  // Round-robin choice
  // ---------------------------------------------------------------------------

  logic [SLICES-1:0][3:0] waiting;
  logic [SLICES-1:0]      eligible;
  logic [SLICES-1:0]      chosen;
  logic [2:0]             credits;
  logic [2:0]             last_served;
  logic                   decision;
  logic                   choice_valid;
  logic [2:0]             choice_slice;

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      eligible[slice] = waiting[slice] != 4'd0;
    end
  end

  // scan from the slice after the last one served
  always_comb begin
    choice_valid = 1'b0;
    choice_slice = 3'd0;
    for (int last = 0; last < SLICES; last++) begin
      if (last_served == 3'(last) || (last == SLICES - 1 && last_served > 3'(last))) begin
        for (int step = SLICES; step >= 1; step--) begin
          if (eligible[(last + step) % SLICES]) begin
            choice_valid = 1'b1;
            choice_slice = 3'((last + step) % SLICES);
          end
        end
      end
    end
  end

  assign decision = choice_valid && credits != 3'd0;

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      chosen[slice] = decision && choice_slice == 3'(slice);
    end
  end

  // ---------------------------------------------------------------------------
  // Counts, credits and pointer
  // ---------------------------------------------------------------------------

  logic [2:0] credits_kept;

  // The returned credit selects between two sums, so egr_ready, which
  // reaches it through the FIFO read, passes only the last multiplexer.
  assign credits_kept = credits - 3'(decision);

  // after a reset the scan starts at slice 0
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      waiting     <= '0;
      credits     <= 3'(CREDITS);
      last_served <= 3'(SLICES - 1);
    end else begin
      for (int slice = 0; slice < SLICES; slice++) begin
        waiting[slice] <= waiting[slice] + 4'(request_q[slice]) - 4'(chosen[slice]);
      end
      credits <= credit_return ? credits_kept + 3'd1 : credits_kept;
      if (decision) begin
        last_served <= choice_slice;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Record and grants
  // ---------------------------------------------------------------------------

  // Stage n holds the decision of cycle t in cycle t + n, so the last stage
  // names the block that is then in a column-2 chain register.
  logic [ARRIVAL:1]       stage_valid;
  logic [ARRIVAL:1][2:0]  stage_slice;
  logic [ARRIVAL:1]       stage_row;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      stage_valid <= '0;
      stage_slice <= '0;
      stage_row   <= '0;
    end else begin
      stage_valid[1] <= decision;
      stage_slice[1] <= choice_slice;
      stage_row[1]   <= choice_slice >= 3'd3;
      for (int stage = 2; stage <= ARRIVAL; stage++) begin
        stage_valid[stage] <= stage_valid[stage - 1];
        stage_slice[stage] <= stage_slice[stage - 1];
        stage_row[stage]   <= stage_row[stage - 1];
      end
    end
  end

  assign record_valid = stage_valid[ARRIVAL];
  assign record_slice = stage_slice[ARRIVAL];
  assign record_row   = stage_row[ARRIVAL];

  // A column-c slice sees its grant c cycles after column 0, so the grant
  // of every column is decoded from the record stage c.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      out_grant <= '0;
    end else begin
      for (int slice = 0; slice < SLICES; slice++) begin
        if (column_of(slice) == 0) begin
          out_grant[slice] <= chosen[slice];
        end else begin
          out_grant[slice] <= stage_valid[column_of(slice)] && stage_slice[column_of(slice)] == 3'(slice);
        end
      end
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

  // Each check waits for its reset to be known, so four-state runs from an
  // unknown start pass.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_check
    waiting_in_range : assert property (
      @(posedge core_clk) disable iff (core_reset !== 1'b0 || !checks_armed)
        !(waiting[slice] == 4'd15 && request_q[slice] && !chosen[slice]) &&
        !(waiting[slice] == 4'd0 && chosen[slice])
    );
  end

  credits_in_range : assert property (
    @(posedge core_clk) disable iff (core_reset !== 1'b0 || !checks_armed)
      !(credits == 3'(CREDITS) && credit_return && !decision)
  );

endmodule
