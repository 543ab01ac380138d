// ============================================================================
// ars_merge_point.sv : merge of both ingress streams into the slice
// ============================================================================

module ars_merge_point #(
  localparam int DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         north_row,

  // own row's flit from the chain stage
  input  logic         row_valid,
  input  logic [4:0]   row_slot,
  input  logic [279:0] row_data,

  // other row's flit from the slice across
  input  logic         cross_valid,
  input  logic [4:0]   cross_slot,
  input  logic [279:0] cross_data,

  // staging FIFO
  output logic         push_valid,
  output logic [4:0]   push_slot,
  output logic [279:0] push_data,
  input  logic         fifo_credit,

  // credits by stream
  output logic         credit_row,
  output logic         credit_cross
);

  // ==========================================================================
  // Entries
  // ==========================================================================

  // Entry 0 takes the own row's flit and entry 1 the other row's. Entry 1 is
  // the exchange input register, loaded straight from the slice's pins.
  localparam int FLIT_BITS = 285;
  localparam int GATE_BITS = 9;
  localparam int GATES     = (FLIT_BITS + GATE_BITS - 1) / GATE_BITS;

  logic [1:0]           arrival;
  logic [1:0]           entry_valid;
  logic [1:0][4:0]      entry_slot;
  logic [1:0][279:0]    entry_data;
  logic                 row_clk;
  logic [GATES-1:0]     cross_clk;
  logic [FLIT_BITS-1:0] cross_in;
  logic [FLIT_BITS-1:0] cross_entry;
  logic [1:0]           take;
  logic                 pointer;

  assign arrival = {cross_valid, row_valid};

  ars_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_valid),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    entry_slot[0] <= row_slot;
    entry_data[0] <= row_data;
  end

  // cross_valid comes straight from its pin, so the exchange entry has a
  // gate for every 9 bits, as the chain stage has.
  assign cross_in = {cross_slot, cross_data};

  for (genvar gate = 0; gate < GATES; gate++) begin : g_cross_gate
    localparam int LOW  = gate * GATE_BITS;
    localparam int HIGH = (LOW + GATE_BITS < FLIT_BITS ? LOW + GATE_BITS : FLIT_BITS) - 1;

    ars_clock_gate u_gate (
      .clk         (clk),
      .enable      (cross_valid),
      .test_enable (scan_en),
      .gated_clk   (cross_clk[gate])
    );

    always_ff @(posedge cross_clk[gate]) begin
      cross_entry[HIGH:LOW] <= cross_in[HIGH:LOW];
    end
  end

  assign {entry_slot[1], entry_data[1]} = cross_entry;

  // ==========================================================================
  // Round robin
  // ==========================================================================

  // The pointer names the entry that goes first when both are full, and after
  // a core reset it names stream 0's entry: the own row's in the south row and
  // the other row's in the north row.
  assign take[1]    = entry_valid[1] & (~entry_valid[0] | pointer);
  assign take[0]    = entry_valid[0] & ~take[1];
  assign push_valid = |entry_valid;
  assign push_slot  = take[1] ? entry_slot[1] : entry_slot[0];
  assign push_data  = take[1] ? entry_data[1] : entry_data[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      pointer     <= north_row;
    end else begin
      entry_valid <= arrival | (entry_valid & ~take);
      if (push_valid) begin
        pointer <= take[0];
      end
    end
  end

  // ==========================================================================
  // Stream record and credits
  // ==========================================================================

  // The staging FIFO frees its entries in arrival order, so a record kept in
  // the same order names the stream that owns each returned credit.
  logic [DEPTH-1:0] record;
  logic [1:0]       record_write;
  logic [1:0]       record_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_write <= 2'd0;
      record_read  <= 2'd0;
      credit_row   <= 1'b0;
      credit_cross <= 1'b0;
    end else begin
      record_write <= record_write + 2'(push_valid);
      record_read  <= record_read + 2'(fifo_credit);
      credit_row   <= fifo_credit & ~record[record_read];
      credit_cross <= fifo_credit & record[record_read];
    end
  end

  always_ff @(posedge clk) begin
    if (push_valid) begin
      record[record_write] <= take[1];
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Checks start once the reset has been held for six cycles, as in the
  // staging FIFO.
  logic [2:0] reset_cycles = 3'd0;
  logic       checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n !== 1'b0) begin
      reset_cycles <= 3'd0;
    end else if (reset_cycles != 3'd6) begin
      reset_cycles <= reset_cycles + 3'd1;
    end
    if (reset_cycles == 3'd6) begin
      checks_armed <= 1'b1;
    end
  end

  // Each stream sends to one slice at most every second cycle, and the
  // pointer always names an entry that has waited, so an entry is free
  // whenever its next flit arrives and never waits more than one cycle.
  for (genvar entry = 0; entry < 2; entry++) begin : g_check
    entry_free : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
      arrival[entry] |-> !entry_valid[entry] || take[entry]);
    one_cycle_wait : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
      (entry_valid[entry] && !take[entry]) |=> take[entry]);
  end

endmodule
