// ============================================================================
// ars_ingress.sv : ingress skid buffer, slot decode and dispatcher
// ============================================================================

module ars_ingress #(
  parameter  bit NORTH_ROW = 1'b0,
  localparam int SLICES    = 6
) (
  input  logic              core_clk,
  input  logic              core_reset,

  // stream port
  input  logic              ing_valid,
  output logic              ing_ready,
  input  logic [303:0]      ing_flit,

  // dispatch register, the head of the row's ingress chain
  output logic [2:0]        flit_row,
  output logic [2:0]        flit_cross,
  output logic [4:0]        flit_slot,
  output logic [279:0]      flit_data,

  // shared credits
  output logic [SLICES-1:0] credit_request,
  output logic [SLICES-1:0] credit_taken,
  input  logic [SLICES-1:0] credit_open,

  // ERR_SLOT counter
  input  logic              error_clear,
  output logic [31:0]       error_count
);

  typedef struct packed {
    logic [7:0]   global_slot;
    logic [279:0] data;
  } entry_t;

  entry_t incoming;

  assign incoming.global_slot = ing_flit[287:280];
  assign incoming.data        = ing_flit[279:0];

  // ---------------------------------------------------------------------------
  // Skid buffer
  // ---------------------------------------------------------------------------

  entry_t     entries [2];
  logic [1:0] entry_count;
  logic [1:0] next_count;
  logic       write_pointer;
  logic       read_pointer;
  logic       push;
  logic       pop;

  assign push = ing_valid & ing_ready;

  assign next_count = entry_count + 2'(push) - 2'(pop);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      entry_count   <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      ing_ready     <= 1'b0;
    end else begin
      entry_count   <= next_count;
      write_pointer <= write_pointer ^ push;
      read_pointer  <= read_pointer ^ pop;
      ing_ready     <= next_count != 2'd2;
    end
  end

  // The free entry is loaded in every cycle with ready high, so ing_valid
  // reaches only the pointers and not the 576 data enables.
  always_ff @(posedge core_clk) begin
    if (ing_ready) begin
      entries[write_pointer] <= incoming;
    end
  end

  // ---------------------------------------------------------------------------
  // Head register and dispatcher
  // ---------------------------------------------------------------------------

  // The slot is decoded between the skid entries and the head register,
  // because the input budget of the west pins leaves no room for it.
  entry_t     oldest;
  logic [7:0] oldest_slot;

  assign oldest      = entries[read_pointer];
  assign oldest_slot = oldest.global_slot;

  // A slice that was sent a flit in the previous cycle is skipped, so the
  // flits of one stream reach a merge point at least two cycles apart. The
  // request comes from registers alone, since the other stream's open bits
  // depend on it.
  logic                   head_valid;
  logic [4:0]             head_slot;
  logic [279:0]           head_data;
  logic                   dispatch_valid;
  logic                   head_nonexistent;
  logic [SLICES-1:0]      head_target;
  logic                   head_leaves;
  logic                   head_drop;
  logic                   head_load;
  logic [SLICES-1:0]      sent_last;
  logic [SLICES-1:0]      sent;

  assign credit_request = head_valid ? head_target & ~sent_last : '0;
  assign dispatch_valid = |(credit_request & credit_open);
  assign head_drop      = head_valid & head_nonexistent;
  assign head_leaves    = dispatch_valid | head_drop;
  assign head_load      = ~head_valid | head_leaves;
  assign pop            = head_load & (entry_count != 2'd0);
  assign sent           = dispatch_valid ? head_target : '0;
  assign credit_taken   = sent;

  // A nonexistent slot has an empty target, so it never dispatches.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= entry_count != 2'd0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (head_load) begin
      head_nonexistent <= oldest_slot[7:6] == 2'b11;
      head_slot        <= 5'(oldest_slot / 8'd6);
      head_data        <= oldest.data;
      for (int slice = 0; slice < SLICES; slice++) begin
        head_target[slice] <= oldest_slot[7:6] != 2'b11 && oldest_slot % 8'd6 == 8'(slice);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Dispatch register
  // ---------------------------------------------------------------------------

  // Slices 0 to 2 stand in the south row and 3 to 5 in the north row, in
  // columns 0 to 2. The stream enters its own row at column 0, and a flit for
  // the other row crosses at its slice's column.
  logic [2:0] target_row;
  logic [2:0] target_cross;

  always_comb begin
    for (int column = 0; column < 3; column++) begin
      target_row[column]   = NORTH_ROW ? sent[3 + column] : sent[column];
      target_cross[column] = NORTH_ROW ? sent[column] : sent[3 + column];
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      flit_row   <= '0;
      flit_cross <= '0;
    end else begin
      flit_row   <= target_row;
      flit_cross <= target_cross;
    end
  end

  // The slices load a flit only with a destination bit set, so the flit bits
  // follow the head every cycle with no enable.
  always_ff @(posedge core_clk) begin
    flit_slot <= head_slot;
    flit_data <= head_data;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      sent_last <= '0;
    end else begin
      sent_last <= sent;
    end
  end

  // ---------------------------------------------------------------------------
  // ERR_SLOT
  // ---------------------------------------------------------------------------

  logic [32:0] error_increment;

  // the carry out of the increment marks a full counter
  assign error_increment = {1'b0, error_count} + 33'd1;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      error_count <= 32'd0;
    end else if (error_clear) begin
      error_count <= {31'd0, head_drop};
    end else if (head_drop && !error_increment[32]) begin
      error_count <= error_increment[31:0];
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
  no_overflow : assert property (
    @(posedge core_clk) disable iff (core_reset !== 1'b0 || !checks_armed) entry_count != 2'd3
  );

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_check
    paced_dispatch : assert property (
      @(posedge core_clk) disable iff (core_reset !== 1'b0 || !checks_armed) sent[slice] |=> !sent[slice]
    );
  end

endmodule
