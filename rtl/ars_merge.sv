// ============================================================================
// ars_merge.sv : merge of both streams into one slice
// ============================================================================

module ars_merge #(
  localparam int STREAMS = 2,
  localparam int DEPTH   = 4
) (
  input  logic                      core_clk,
  input  logic                      core_reset,

  // flits dropped from the stream registers of this column
  input  logic [STREAMS-1:0]        arrival_valid,
  input  logic [STREAMS-1:0][4:0]   arrival_slot,
  input  logic [STREAMS-1:0][279:0] arrival_data,

  // slice boundary
  output logic                      slice_in_valid,
  output logic [4:0]                slice_in_slot,
  output logic [279:0]              slice_in_data,
  input  logic                      slice_in_credit,

  // credits to the stream registers of this column
  output logic [STREAMS-1:0]        credit_return
);

  // ---------------------------------------------------------------------------
  // Stream entries
  // ---------------------------------------------------------------------------

  logic [STREAMS-1:0]        entry_valid;
  logic [STREAMS-1:0][4:0]   entry_slot;
  logic [STREAMS-1:0][279:0] entry_data;
  logic [STREAMS-1:0]        take;
  logic                      pointer;
  logic                      send;

  // pointer 0 names stream 0
  assign take[1] = entry_valid[1] & (~entry_valid[0] | pointer);
  assign take[0] = entry_valid[0] & ~take[1];
  assign send    = |entry_valid;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      entry_valid <= '0;
      pointer     <= 1'b0;
    end else begin
      entry_valid <= arrival_valid | (entry_valid & ~take);
      if (send) begin
        pointer <= take[0];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (arrival_valid[stream]) begin
        entry_slot[stream] <= arrival_slot[stream];
        entry_data[stream] <= arrival_data[stream];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Boundary registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      slice_in_valid <= 1'b0;
    end else begin
      slice_in_valid <= send;
    end
  end

  always_ff @(posedge core_clk) begin
    if (send) begin
      slice_in_slot <= take[1] ? entry_slot[1] : entry_slot[0];
      slice_in_data <= take[1] ? entry_data[1] : entry_data[0];
    end
  end

  // ---------------------------------------------------------------------------
  // Stream record and credit return
  // ---------------------------------------------------------------------------

  // The slice frees its staging entries in arrival order, so the record of
  // the sending stream, kept in the same order, names the owner of each
  // returned credit.
  logic             credit_arrival;
  logic [DEPTH-1:0] record;
  logic [1:0]       record_write;
  logic [1:0]       record_read;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      credit_arrival <= 1'b0;
      record_write   <= 2'd0;
      record_read    <= 2'd0;
    end else begin
      credit_arrival <= slice_in_credit;
      record_write   <= record_write + 2'(send);
      record_read    <= record_read + 2'(credit_arrival);
    end
  end

  always_ff @(posedge core_clk) begin
    if (send) begin
      record[record_write] <= take[1];
    end
  end

  assign credit_return[0] = credit_arrival & ~record[record_read];
  assign credit_return[1] = credit_arrival & record[record_read];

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

  // Each stream sends to one slice at most every second cycle, and the
  // pointer always names a stream that has waited, so an entry is free
  // whenever its next flit arrives and never waits more than one cycle.
  // Each check waits for its reset to be known, so four-state runs from an
  // unknown start pass.
  for (genvar stream = 0; stream < STREAMS; stream++) begin : g_check
    entry_free : assert property (
      @(posedge core_clk) disable iff (core_reset !== 1'b0 || !checks_armed)
        arrival_valid[stream] |-> !entry_valid[stream] || take[stream]
    );
    one_cycle_wait : assert property (
      @(posedge core_clk) disable iff (core_reset !== 1'b0 || !checks_armed)
        (entry_valid[stream] && !take[stream]) |=> take[stream]
    );
  end

endmodule
