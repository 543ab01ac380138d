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

  // Checks start at the first reset, because the state is random before it.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // The top holds one credit per entry, so a push into a full FIFO or a pop
  // of an empty one is a protocol fault.
  overflow_check : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) push_valid |-> count_q != 3'(DEPTH));
  underflow_check : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) pop |-> head_valid);

endmodule
