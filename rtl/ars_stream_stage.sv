// ============================================================================
// ars_stream_stage.sv : one column register of an ingress stream
// ============================================================================

module ars_stream_stage #(
  parameter  int COLUMN      = 0,
  localparam int RETURN_BITS = 2 * (3 - COLUMN)
) (
  input  logic                   core_clk,
  input  logic                   core_reset,

  // flits travelling east
  input  logic                   flit_in_valid,
  input  logic                   flit_in_load,
  input  logic [2:0]             flit_in_slice,
  input  logic [4:0]             flit_in_slot,
  input  logic [279:0]           flit_in_data,
  output logic                   flit_valid,
  output logic [2:0]             flit_slice,
  output logic [4:0]             flit_slot,
  output logic [279:0]           flit_data,

  // credits travelling west, two bits per column from this one eastwards
  input  logic [RETURN_BITS-1:0] credit_in,
  output logic [RETURN_BITS-1:0] credit_out
);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      flit_valid <= 1'b0;
      credit_out <= '0;
    end else begin
      flit_valid <= flit_in_valid;
      credit_out <= credit_in;
    end
  end

  always_ff @(posedge core_clk) begin
    if (flit_in_load) begin
      flit_slice <= flit_in_slice;
      flit_slot  <= flit_in_slot;
      flit_data  <= flit_in_data;
    end
  end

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
  valid_is_loaded : assert property (
    @(posedge core_clk) disable iff (core_reset !== 1'b0 || !checks_armed) flit_in_valid |-> flit_in_load
  );

endmodule
