// ============================================================================
// ars_egress_slot.sv : global slot of the egress head block
// ============================================================================

module ars_egress_slot (
  // FIFO head: slice, flags, local slot, scale and values
  input  logic [283:0] head_entry,

  output logic [287:0] head_block
);

  logic [2:0]   slice;
  logic [3:0]   flags;
  logic [4:0]   local_slot;
  logic [271:0] payload;
  logic [7:0]   global_slot;

  assign slice      = head_entry[283:281];
  assign flags      = head_entry[280:277];
  assign local_slot = head_entry[276:272];
  assign payload    = head_entry[271:0];

  assign global_slot = 8'(local_slot) * 8'd6 + 8'(slice);

  assign head_block = {4'd0, flags, global_slot, payload};

endmodule
