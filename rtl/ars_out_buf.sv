// ============================================================================
// ars_out_buf.sv : finished block FIFO and launch register
// ============================================================================

module ars_out_buf (
  input  logic         clk,
  input  logic         rst_n,

  // completion side
  output logic         block_space,
  input  logic         block_reserve,
  input  logic         block_valid,
  input  logic [287:0] block_data,

  // egress side
  output logic         out_request,
  input  logic         launch,
  output logic [287:0] launch_block
);

  localparam int DEPTH        = 14;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS   = $clog2(DEPTH + 1);

  // ==========================================================================
  // Storage
  // ==========================================================================

  // The reserved bits 287:284 and 279:277 of a block are not stored.
  logic [280:0]            entries [DEPTH];
  logic [280:0]            head_entry;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   stored;
  logic [COUNT_BITS-1:0]   reserved;
  logic                    launch_valid;
  logic                    load_launch;

  function automatic logic [POINTER_BITS-1:0] next_pointer(input logic [POINTER_BITS-1:0] pointer);
    return (pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (block_valid) begin
      entries[write_pointer] <= {block_data[283:280], block_data[276:0]};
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

  // ==========================================================================
  // Reservation and occupancy
  // ==========================================================================

  // The completion unit reserves an entry when it starts a block, so a
  // finished block always has a place and the requantize lanes never stall.
  // The oldest block moves to the launch register whenever that register is
  // empty or is launched in the same cycle, and frees its entry for a
  // reservation in that cycle.
  assign load_launch = stored != '0 && (!launch_valid || launch);
  assign block_space = reserved != COUNT_BITS'(DEPTH) || load_launch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
      reserved      <= '0;
    end else begin
      if (block_valid) begin
        write_pointer <= next_pointer(write_pointer);
      end
      if (load_launch) begin
        read_pointer <= next_pointer(read_pointer);
      end
      stored   <= stored + COUNT_BITS'(block_valid) - COUNT_BITS'(load_launch);
      reserved <= reserved + COUNT_BITS'(block_reserve) - COUNT_BITS'(load_launch);
    end
  end

  // ==========================================================================
  // Launch register and request
  // ==========================================================================

  logic [3:0]   launch_flags;
  logic [276:0] launch_body;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_valid <= 1'b0;
      out_request  <= 1'b0;
    end else begin
      launch_valid <= load_launch || (launch_valid && !launch);
      out_request  <= block_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (load_launch) begin
      launch_flags <= head_entry[280:277];
      launch_body  <= head_entry[276:0];
    end
  end

  assign launch_block = {4'd0, launch_flags, 3'd0, launch_body};

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Checks start once the reset has been held for six cycles. The state is
  // random before it, and the four random reset registers between the port
  // and this unit can hold rst_n low for up to four cycles, which resets the
  // slice but not the top's side of its ports, and leaves six-cycle look-backs
  // on random values.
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

  reserved_bits_zero : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    block_valid |-> block_data[287:284] == '0 && block_data[279:277] == '0);

  reserve_has_space : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    block_reserve |-> block_space);

  block_was_reserved : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    block_valid |-> reserved != stored);

  launch_has_block : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    launch |-> launch_valid);

endmodule
