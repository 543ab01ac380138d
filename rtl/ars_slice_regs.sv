// ============================================================================
// ars_slice_regs.sv : fan-in table, seeds and error counters
// ============================================================================

module ars_slice_regs #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst_n,

  // configuration request, as held in the request register
  input  logic                cfg_req,
  input  logic                cfg_write,
  input  logic [9:0]          cfg_address,
  input  logic [31:0]         cfg_wdata,

  // response, one cycle after the request acts
  output logic                cfg_ack,
  output logic                cfg_error,
  output logic [31:0]         cfg_rdata,

  // fan-in lookup
  input  logic [4:0]          fanin_slot,
  output logic [7:0]          fanin_value,

  // lane seeds
  output logic [LANES-1:0]    seed_load,
  output logic [31:0]         seed_data,
  input  logic [LANES*32-1:0] lane_state,

  // error events
  input  logic                err_fanin0,
  input  logic                err_deq,
  input  logic                err_nonfinite
);

  localparam logic [9:0] SEED_BASE     = 10'h040;
  localparam logic [9:0] ERR_FANIN0    = 10'h080;
  localparam logic [9:0] ERR_DEQ       = 10'h081;
  localparam logic [9:0] ERR_NONFINITE = 10'h082;

  // ==========================================================================
  // Address decode
  // ==========================================================================

  logic       hit_fanin;
  logic       hit_seed;
  logic       hit_fanin0;
  logic       hit_deq;
  logic       hit_nonfinite;
  logic       hit;
  logic       write;
  logic [9:0] seed_offset;

  assign seed_offset   = cfg_address - SEED_BASE;
  assign hit_fanin     = cfg_address[9:5] == 5'd0;
  assign hit_seed      = (cfg_address >= SEED_BASE) && (seed_offset < 10'(LANES));
  assign hit_fanin0    = cfg_address == ERR_FANIN0;
  assign hit_deq       = cfg_address == ERR_DEQ;
  assign hit_nonfinite = cfg_address == ERR_NONFINITE;
  assign hit           = hit_fanin | hit_seed | hit_fanin0 | hit_deq | hit_nonfinite;
  assign write         = cfg_req & cfg_write;

  // ==========================================================================
  // Fan-in table
  // ==========================================================================

  logic [7:0] fanin [32];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int slot = 0; slot < 32; slot++) begin
        fanin[slot] <= 8'd0;
      end
    end else if (write && hit_fanin) begin
      fanin[cfg_address[4:0]] <= cfg_wdata[7:0];
    end
  end

  assign fanin_value = fanin[fanin_slot];

  // ==========================================================================
  // Lane seeds
  // ==========================================================================

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      seed_load[lane] = write && hit_seed && seed_offset == 10'(lane);
    end
  end

  assign seed_data = cfg_wdata;

  // ==========================================================================
  // Error counters
  // ==========================================================================

  // A write clears the count, and an event in the same cycle still counts.
  function automatic logic [31:0] counted(input logic [31:0] count, input logic clear,
                                          input logic event_pulse);
    if (clear) begin
      return {31'd0, event_pulse};
    end else if (event_pulse && count != 32'hFFFF_FFFF) begin
      return count + 32'd1;
    end else begin
      return count;
    end
  endfunction

  logic [31:0] count_fanin0;
  logic [31:0] count_deq;
  logic [31:0] count_nonfinite;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_fanin0    <= '0;
      count_deq       <= '0;
      count_nonfinite <= '0;
    end else begin
      count_fanin0    <= counted(count_fanin0, write && hit_fanin0, err_fanin0);
      count_deq       <= counted(count_deq, write && hit_deq, err_deq);
      count_nonfinite <= counted(count_nonfinite, write && hit_nonfinite, err_nonfinite);
    end
  end

  // ==========================================================================
  // Read and response
  // ==========================================================================

  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (hit_fanin) begin
      read_value = {24'd0, fanin[cfg_address[4:0]]};
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (hit_seed && seed_offset == 10'(lane)) begin
        read_value = lane_state[32*lane +: 32];
      end
    end
    if (hit_fanin0) begin
      read_value = count_fanin0;
    end
    if (hit_deq) begin
      read_value = count_deq;
    end
    if (hit_nonfinite) begin
      read_value = count_nonfinite;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack   <= 1'b0;
      cfg_error <= 1'b0;
    end else begin
      cfg_ack   <= cfg_req;
      cfg_error <= cfg_req & ~hit;
    end
  end

  always_ff @(posedge clk) begin
    cfg_rdata <= (cfg_req && !cfg_write) ? read_value : 32'd0;
  end

endmodule
