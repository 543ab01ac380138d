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
  // as a pin path of the slice. Each gate clocks 9 bits, so that its gated
  // clock needs no buffer level of its own and the gate's clock arrives near
  // the registers' own, which leaves the enable its share of the period.
  localparam int FLIT_BITS  = 285;
  localparam int GATE_BITS  = 9;
  localparam int GATES      = (FLIT_BITS + GATE_BITS - 1) / GATE_BITS;

  logic                 load;
  logic [GATES-1:0]     load_clk;
  logic [FLIT_BITS-1:0] flit_in;
  logic [FLIT_BITS-1:0] flit;

  assign load    = |{flit_in_row, flit_in_cross};
  assign flit_in = {flit_in_slot, flit_in_data};

  for (genvar gate = 0; gate < GATES; gate++) begin : g_gate
    localparam int LOW  = gate * GATE_BITS;
    localparam int HIGH = (LOW + GATE_BITS < FLIT_BITS ? LOW + GATE_BITS : FLIT_BITS) - 1;

    ars_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (load_clk[gate])
    );

    always_ff @(posedge load_clk[gate]) begin
      flit[HIGH:LOW] <= flit_in[HIGH:LOW];
    end
  end

  assign {stage_slot, stage_data} = flit;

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
