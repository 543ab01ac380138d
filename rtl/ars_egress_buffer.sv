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

  finished_t  entries [ENTRIES];
  finished_t  head;
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;

  function automatic logic [1:0] next_pointer(input logic [1:0] pointer);
    return (pointer == 2'(ENTRIES - 1)) ? 2'd0 : pointer + 2'd1;
  endfunction

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      write_pointer    <= 2'd0;
      read_pointer     <= 2'd0;
      slice_out_credit <= 1'b0;
    end else begin
      if (arrival_valid) begin
        write_pointer <= next_pointer(write_pointer);
      end
      if (take) begin
        read_pointer <= next_pointer(read_pointer);
      end
      slice_out_credit <= take;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (arrival_valid && write_pointer == 2'(entry)) begin
        entries[entry] <= arrival;
      end
    end
  end

  always_comb begin
    head = entries[0];
    for (int entry = 1; entry < ENTRIES; entry++) begin
      if (read_pointer == 2'(entry)) begin
        head = entries[entry];
      end
    end
  end

  // global slot rebuilt as 6 x local slot + slice
  assign head_block = {head.flags, 8'(head.slot) * 8'd6 + 8'(SLICE), head.scale, head.values};

endmodule
