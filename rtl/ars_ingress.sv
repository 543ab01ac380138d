// ============================================================================
// ars_ingress.sv : ingress skid buffer, slot decode and ERR_SLOT
// ============================================================================

module ars_ingress (
  input  logic         core_clk,
  input  logic         core_reset,

  // stream port
  input  logic         ing_valid,
  output logic         ing_ready,
  input  logic [303:0] ing_flit,

  // head of line to the crossbar
  output logic         head_valid,
  output logic [5:0]   head_target,
  output logic [4:0]   head_slot,
  output logic [279:0] head_data,
  input  logic         head_grant,

  // ERR_SLOT counter
  input  logic         error_clear,
  output logic [31:0]  error_count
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
  logic       decode_pointer;
  logic       push;
  logic       pop;
  logic       head_present;
  logic       head_nonexistent;
  logic       head_drop;

  assign push         = ing_valid & ing_ready;
  assign head_present = entry_count != 2'd0;
  assign head_drop    = head_present & head_nonexistent;
  assign pop          = head_grant | head_drop;

  // pop arrives late from the crossbar, so it only selects between two sums
  assign next_count = pop ? entry_count + 2'(push) - 2'd1 : entry_count + 2'(push);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      entry_count    <= 2'd0;
      write_pointer  <= 1'b0;
      read_pointer   <= 1'b0;
      decode_pointer <= 1'b0;
      ing_ready      <= 1'b0;
    end else begin
      entry_count    <= next_count;
      write_pointer  <= write_pointer ^ push;
      read_pointer   <= read_pointer ^ pop;
      decode_pointer <= read_pointer ^ pop;
      ing_ready      <= next_count != 2'd2;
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
  // Slot decode
  // ---------------------------------------------------------------------------

  // The slot is decoded behind the skid registers, because the input budget
  // of the west pins leaves no room for the division by six. Both entries are
  // decoded, and a copy of the read pointer that drives only this selection
  // keeps the arbitration path clear of the data multiplexer's fan-out.
  function automatic logic [5:0] target_of(input logic [7:0] global_slot);
    logic [5:0] target;
    target = 6'd0;
    for (int value = 0; value < 192; value++) begin
      if (global_slot == 8'(value)) begin
        target = 6'd1 << (value % 6);
      end
    end
    return target;
  endfunction

  logic [1:0]      entry_nonexistent;
  logic [1:0][5:0] entry_target;
  logic [1:0][4:0] entry_slot;

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      entry_nonexistent[index] = entries[index].global_slot[7:6] == 2'b11;
      entry_target[index]      = target_of(entries[index].global_slot);
      entry_slot[index]        = 5'(entries[index].global_slot / 8'd6);
    end
  end

  assign head_nonexistent = entry_nonexistent[decode_pointer];
  assign head_target      = entry_target[decode_pointer];
  assign head_slot        = entry_slot[read_pointer];
  assign head_data        = entries[read_pointer].data;
  assign head_valid       = head_present & ~head_nonexistent;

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

  // Each check waits for its reset to be known, so four-state runs from an
  // unknown start pass.
  grant_needs_head : assert property (
    @(posedge core_clk) disable iff (core_reset !== 1'b0) head_grant |-> head_valid
  );

  no_overflow : assert property (
    @(posedge core_clk) disable iff (core_reset !== 1'b0) entry_count != 2'd3
  );

endmodule
