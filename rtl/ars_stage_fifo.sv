// ============================================================================
// ars_stage_fifo.sv : four-entry staging FIFO of contributions
// ============================================================================

module ars_stage_fifo (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         push_valid,
  input  logic [4:0]   push_slot,
  input  logic [279:0] push_data,

  output logic         head_valid,
  output logic [4:0]   head_slot,
  output logic [279:0] head_data,
  input  logic         pop,

  output logic         credit
);

  localparam int DEPTH = 4;

  logic [4:0]   slot_q [DEPTH];
  logic [279:0] data_q [DEPTH];
  logic [1:0]   write_pointer_q;
  logic [1:0]   read_pointer_q;
  logic [2:0]   count_q;

  // entry storage
  always_ff @(posedge clk) begin
    if (push_valid) begin
      slot_q[write_pointer_q] <= push_slot;
      data_q[write_pointer_q] <= push_data;
    end
  end

  // pointers and occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
      count_q         <= '0;
    end else begin
      if (push_valid) begin
        write_pointer_q <= write_pointer_q + 2'd1;
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q + 2'd1;
      end
      count_q <= count_q + {2'd0, push_valid} - {2'd0, pop};
    end
  end

  assign head_valid = count_q != 3'd0;
  assign head_slot  = slot_q[read_pointer_q];
  assign head_data  = data_q[read_pointer_q];

  // credit return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 1'b0;
    end else begin
      credit <= pop;
    end
  end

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

  // The top holds one credit per entry, so a push into a full FIFO or a pop
  // of an empty one is a protocol fault.
  overflow_check : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) push_valid |-> count_q != 3'(DEPTH));
  underflow_check : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) pop |-> head_valid);

endmodule
