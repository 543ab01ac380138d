// ============================================================================
// ars_row_stage.sv : one slice's stage of its row's ingress chain
// ============================================================================

module ars_row_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // chain from the west
  input  logic [2:0]   flit_in_row,
  input  logic [2:0]   flit_in_cross,
  input  logic [4:0]   flit_in_slot,
  input  logic [279:0] flit_in_data,

  // stage registers
  output logic [2:0]   stage_row,
  output logic [2:0]   stage_cross,
  output logic [4:0]   stage_slot,
  output logic [279:0] stage_data
);

  // ==========================================================================
  // Destinations
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_row   <= '0;
      stage_cross <= '0;
    end else begin
      stage_row   <= flit_in_row;
      stage_cross <= flit_in_cross;
    end
  end

  // ==========================================================================
  // Flit
  // ==========================================================================

  // The OR of the destination pins is the only logic between a pin and the
  // stage, so that a flit travels no further than its own column. It is timed
  // as a pin path of the slice.
  logic load;
  logic load_clk;

  assign load = |{flit_in_row, flit_in_cross};

  ars_clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    stage_slot <= flit_in_slot;
    stage_data <= flit_in_data;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Checks start once the reset has been held for six cycles, as in the
  // staging FIFO.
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

  // A flit has exactly one destination.
  one_destination : assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    $onehot0({flit_in_row, flit_in_cross}));

endmodule
