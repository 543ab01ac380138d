// ============================================================================
// ars_egress_fifo.sv : seven-entry egress FIFO
// ============================================================================

module ars_egress_fifo #(
  localparam int DEPTH = 7,
  localparam int WIDTH = 284
) (
  input  logic             core_clk,
  input  logic             core_reset,

  // write side, from the record and the row merge
  input  logic             write,
  input  logic [2:0]       write_slice,
  input  logic [280:0]     write_block,

  // read side
  output logic             head_valid,
  output logic [WIDTH-1:0] head_entry,
  input  logic             read
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS   = $clog2(DEPTH + 1);

  function automatic logic [POINTER_BITS-1:0] next_pointer(input logic [POINTER_BITS-1:0] pointer);
    return (pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------

  logic [WIDTH-1:0]        entries [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   stored;

  always_ff @(posedge core_clk) begin
    if (write) begin
      entries[write_pointer] <= {write_slice, write_block};
    end
  end

  always_comb begin
    head_entry = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (read_pointer == POINTER_BITS'(entry)) begin
        head_entry = entries[entry];
      end
    end
  end

  assign head_valid = stored != '0;

  // ---------------------------------------------------------------------------
  // Pointers
  // ---------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
    end else begin
      if (write) begin
        write_pointer <= next_pointer(write_pointer);
      end
      if (read) begin
        read_pointer <= next_pointer(read_pointer);
      end
      stored <= stored + COUNT_BITS'(write) - COUNT_BITS'(read);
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

  // The credits bound the blocks in flight to the depth, so a write never
  // meets a full FIFO, even when a read leaves in the same cycle.
  // The check waits for its reset to be known, so four-state runs from an
  // unknown start pass.
  occupancy_in_range : assert property (
    @(posedge core_clk) disable iff (core_reset !== 1'b0 || !checks_armed)
      !(write && stored == COUNT_BITS'(DEPTH)) && !(read && stored == '0)
  );

endmodule
