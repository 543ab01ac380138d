// ============================================================================
// ars_mbist_engine.sv : March C- engine for the slice's four macros
// ============================================================================

module ars_mbist_engine (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           start,
  output logic           done,
  output logic [3:0]     fail,

  output logic           bist_select,
  output logic           bist_read_enable,
  output logic [6:0]     bist_read_address,
  output logic           bist_write_enable,
  output logic [6:0]     bist_write_address,
  output logic [63:0]    bist_write_data,
  input  logic [4*64-1:0] bist_read_data
);

  // March elements, in order
  localparam logic [2:0] WRITE_ZERO      = 3'd0;
  localparam logic [2:0] UP_READ_ZERO    = 3'd1;
  localparam logic [2:0] UP_READ_ONE     = 3'd2;
  localparam logic [2:0] DOWN_READ_ZERO  = 3'd3;
  localparam logic [2:0] DOWN_READ_ONE   = 3'd4;
  localparam logic [2:0] FINAL_READ_ZERO = 3'd5;

  logic       bist_active_q;
  logic [2:0] element_q;
  logic [6:0] address_q;

  // element decode
  logic descending;
  logic element_reads;
  logic element_writes;
  logic read_value;
  logic write_value;
  logic last_address;
  logic last_operation;

  assign descending     = (element_q == DOWN_READ_ZERO) | (element_q == DOWN_READ_ONE);
  assign element_reads  = element_q != WRITE_ZERO;
  assign element_writes = element_q != FINAL_READ_ZERO;
  assign read_value     = (element_q == UP_READ_ONE) | (element_q == DOWN_READ_ONE);
  assign write_value    = (element_q == UP_READ_ZERO) | (element_q == DOWN_READ_ZERO);
  assign last_address   = descending ? (address_q == 7'd0) : (address_q == 7'd127);
  assign last_operation = last_address & (element_q == FINAL_READ_ZERO);

  // The next element starts at the end where the current one stopped,
  // except at the turns between up and down.
  logic [2:0] next_element;
  logic       next_descending;

  assign next_element    = element_q + 3'd1;
  assign next_descending = (next_element == DOWN_READ_ZERO) | (next_element == DOWN_READ_ONE);

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_active_q <= 1'b0;
      element_q     <= WRITE_ZERO;
      address_q     <= '0;
    end else if (start) begin
      bist_active_q <= 1'b1;
      element_q     <= WRITE_ZERO;
      address_q     <= '0;
    end else if (bist_active_q) begin
      if (last_operation) begin
        bist_active_q <= 1'b0;
      end else if (last_address) begin
        element_q <= next_element;
        address_q <= next_descending ? 7'd127 : 7'd0;
      end else if (descending) begin
        address_q <= address_q - 7'd1;
      end else begin
        address_q <= address_q + 7'd1;
      end
    end
  end

  // A read and a write of the same word share one edge, and the macro
  // returns the old word, so each read-write pair takes a single cycle.
  assign bist_select        = bist_active_q;
  assign bist_read_enable   = bist_active_q & element_reads;
  assign bist_read_address  = address_q;
  assign bist_write_enable  = bist_active_q & element_writes;
  assign bist_write_address = address_q;
  assign bist_write_data    = {64{write_value}};

  // ==========================================================================
  // Compare and status
  // ==========================================================================

  logic check_q;
  logic expected_q;
  logic last_check_q;
  logic fail_settled_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_q        <= 1'b0;
      last_check_q   <= 1'b0;
      fail_settled_q <= 1'b0;
    end else begin
      check_q        <= bist_read_enable & ~start;
      last_check_q   <= bist_active_q & last_operation & ~start;
      fail_settled_q <= last_check_q & ~start;
    end
  end

  always_ff @(posedge clk) begin
    expected_q <= read_value;
  end

  logic [3:0] mismatch;

  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      mismatch[macro] = |(bist_read_data[64*macro +: 64] ^ {64{expected_q}});
    end
  end

  // The fail bits have no reset, so a core reset keeps the result of the
  // last run until the next start.
  logic [3:0] fail_q;

  always_ff @(posedge clk) begin
    if (start) begin
      fail_q <= '0;
    end else if (check_q) begin
      fail_q <= fail_q | mismatch;
    end
  end

  // done rises one cycle after the last fail update
  logic done_q;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      done_q <= 1'b0;
    end else if (fail_settled_q) begin
      done_q <= 1'b1;
    end
  end

  assign done = done_q;
  assign fail = fail_q;

endmodule
