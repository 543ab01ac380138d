// ============================================================================
// ars_egress_buffer.sv : two finished blocks of one slice
// ============================================================================

module ars_egress_buffer #(
  parameter  int SLICE   = 0,
  localparam int ENTRIES = 2
) (
  input  logic         core_clk,
  input  logic         core_reset,

  // slice boundary
  input  logic         slice_out_valid,
  input  logic [287:0] slice_out_block,
  output logic         slice_out_credit,

  // to the arbiter and the merge chain
  output logic         arrival_valid,
  input  logic         take,
  output logic [283:0] head_block
);

  // Block as the slice sends it, without the reserved bits and the upper
  // slot bits that are always 0.
  typedef struct packed {
    logic [3:0]   flags;
    logic [4:0]   slot;
    logic [15:0]  scale;
    logic [255:0] values;
  } finished_t;

  // ---------------------------------------------------------------------------
  // Boundary registers
  // ---------------------------------------------------------------------------

  finished_t arrival;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= slice_out_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    arrival.flags  <= slice_out_block[283:280];
    arrival.slot   <= slice_out_block[276:272];
    arrival.scale  <= slice_out_block[271:256];
    arrival.values <= slice_out_block[255:0];
  end

  // ---------------------------------------------------------------------------
  // Entries and credit return
  // ---------------------------------------------------------------------------

  // The head is always entry 0, and entry 1 moves down when the head is
  // taken. Only entry 0 then leaves the stack beside the slice pins, so each
  // bit sends one wire to the merge chain instead of one per entry.
  finished_t  entries [ENTRIES];
  logic [1:0] count;
  logic [1:0] remaining;

  assign remaining = count - 2'(take);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      count            <= 2'd0;
      slice_out_credit <= 1'b0;
    end else begin
      count            <= remaining + 2'(arrival_valid);
      slice_out_credit <= take;
    end
  end

  always_ff @(posedge core_clk) begin
    if (take && count == 2'd2) begin
      entries[0] <= entries[1];
    end else if (arrival_valid && remaining == 2'd0) begin
      entries[0] <= arrival;
    end
    if (arrival_valid && remaining == 2'd1) begin
      entries[1] <= arrival;
    end
  end

  // global slot rebuilt as 6 x local slot + slice
  assign head_block = {entries[0].flags, 8'(entries[0].slot) * 8'd6 + 8'(SLICE), entries[0].scale, entries[0].values};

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

  // The credit loop keeps at most two blocks here, and a grant is taken only
  // from a held block.
  count_in_range : assert property (
    @(posedge core_clk) disable iff (core_reset !== 1'b0 || !checks_armed)
      !(arrival_valid && remaining == 2'd2) && !(take && count == 2'd0)
  );

endmodule
