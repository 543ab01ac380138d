// ============================================================================
// ars_slice.sv : one reduction slice with registered boundary
// ============================================================================

module ars_slice #(
  parameter  int LANES        = 8,
  localparam int SLICE_CHAINS = 18
) (
  input  logic                    core_clk,
  input  logic                    rst_n,

  // test
  input  logic                    test_mode,
  input  logic                    scan_en,
  input  logic [SLICE_CHAINS-1:0] scan_in,
  output logic [SLICE_CHAINS-1:0] scan_out,

  // ingress chain of the row, west to east
  input  logic [2:0]              flit_in_row,
  input  logic [2:0]              flit_in_cross,
  input  logic [4:0]              flit_in_slot,
  input  logic [279:0]            flit_in_data,
  output logic [1:0]              flit_out_row,
  output logic [1:0]              flit_out_cross,
  output logic [4:0]              flit_out_slot,
  output logic [279:0]            flit_out_data,

  // exchange with the slice across the middle channel
  output logic                    cross_out_valid,
  output logic [4:0]              cross_out_slot,
  output logic [279:0]            cross_out_data,
  input  logic                    cross_in_valid,
  input  logic [4:0]              cross_in_slot,
  input  logic [279:0]            cross_in_data,

  // staging credits by stream, and the row tie
  output logic                    in_credit_row,
  output logic                    in_credit_cross,
  input  logic                    north_row,

  // egress chain and launch requests
  input  logic                    chain_in_valid,
  input  logic [287:0]            chain_in_block,
  output logic                    chain_out_valid,
  output logic [287:0]            chain_out_block,
  output logic                    out_request,
  input  logic                    out_grant,

  // configuration bus
  input  logic                    cfg_req,
  input  logic                    cfg_write,
  input  logic [9:0]              cfg_address,
  input  logic [31:0]             cfg_wdata,
  output logic                    cfg_ack,
  output logic                    cfg_error,
  output logic [31:0]             cfg_rdata,

  // memory BIST
  input  logic                    bist_start,
  output logic                    bist_done,
  output logic [3:0]              bist_fail
);

  // chains are stitched by the flow
  assign scan_out = '0;

  // ==========================================================================
  // Input registers
  // ==========================================================================

  // Input registers have no reset, so that nothing stands between a pin and
  // its register. test_mode stays unregistered because it is a static mode
  // for case analysis and would be lost on a scan chain. Both chains and the
  // exchange are the exceptions: their pins go straight to the chain stages
  // and the merge point's exchange entry.
  logic         reset_n_q;
  logic         grant_q;
  logic         cfg_req_q;
  logic         cfg_write_q;
  logic [9:0]   cfg_address_q;
  logic [31:0]  cfg_wdata_q;
  logic         bist_start_q;

  always_ff @(posedge core_clk) begin
    reset_n_q     <= rst_n;
    grant_q       <= out_grant;
    cfg_req_q     <= cfg_req;
    cfg_write_q   <= cfg_write;
    cfg_address_q <= cfg_address;
    cfg_wdata_q   <= cfg_wdata;
    bist_start_q  <= bist_start;
  end

  // ==========================================================================
  // Ingress chain stage and merge point
  // ==========================================================================

  logic [2:0]   stage_row;
  logic [2:0]   stage_cross;
  logic [4:0]   stage_slot;
  logic [279:0] stage_data;
  logic         push_valid;
  logic [4:0]   push_slot;
  logic [279:0] push_data;
  logic         fifo_credit;

  ars_row_stage u_row_stage (
    .clk           (core_clk),
    .rst_n         (reset_n_q),
    .scan_en       (scan_en),
    .flit_in_row   (flit_in_row),
    .flit_in_cross (flit_in_cross),
    .flit_in_slot  (flit_in_slot),
    .flit_in_data  (flit_in_data),
    .stage_row     (stage_row),
    .stage_cross   (stage_cross),
    .stage_slot    (stage_slot),
    .stage_data    (stage_data)
  );

  assign flit_out_row    = stage_row[2:1];
  assign flit_out_cross  = stage_cross[2:1];
  assign flit_out_slot   = stage_slot;
  assign flit_out_data   = stage_data;
  assign cross_out_valid = stage_cross[0];
  assign cross_out_slot  = stage_slot;
  assign cross_out_data  = stage_data;

  ars_merge_point u_merge (
    .clk          (core_clk),
    .rst_n        (reset_n_q),
    .scan_en      (scan_en),
    .north_row    (north_row),
    .row_valid    (stage_row[0]),
    .row_slot     (stage_slot),
    .row_data     (stage_data),
    .cross_valid  (cross_in_valid),
    .cross_slot   (cross_in_slot),
    .cross_data   (cross_in_data),
    .push_valid   (push_valid),
    .push_slot    (push_slot),
    .push_data    (push_data),
    .fifo_credit  (fifo_credit),
    .credit_row   (in_credit_row),
    .credit_cross (in_credit_cross)
  );

  // ==========================================================================
  // Staging FIFO
  // ==========================================================================

  logic         head_valid;
  logic [4:0]   head_slot;
  logic [279:0] head_data;
  logic         head_pop;

  ars_stage_fifo u_fifo (
    .clk        (core_clk),
    .rst_n      (reset_n_q),
    .push_valid (push_valid),
    .push_slot  (push_slot),
    .push_data  (push_data),
    .head_valid (head_valid),
    .head_slot  (head_slot),
    .head_data  (head_data),
    .pop        (head_pop),
    .credit     (fifo_credit)
  );

  // ==========================================================================
  // Accumulator
  // ==========================================================================

  localparam int BEAT_BITS = $clog2(32 / LANES);

  logic [4:0]           fanin_slot;
  logic [7:0]           fanin_value;
  logic                 err_fanin0;
  logic                 err_deq;
  logic                 cmp_ready;
  logic                 cmp_alloc;
  logic [4:0]           cmp_alloc_slot;
  logic                 sum_valid;
  logic [BEAT_BITS-1:0] sum_beat;
  logic [LANES*32-1:0]  sum_data;

  logic                 bist_select;
  logic                 bist_read_enable;
  logic [6:0]           bist_read_address;
  logic                 bist_write_enable;
  logic [6:0]           bist_write_address;
  logic [63:0]          bist_write_data;
  logic [4*64-1:0]      bist_read_data;

  ars_accum #(
    .LANES (LANES)
  ) u_accum (
    .clk                (core_clk),
    .rst_n              (reset_n_q),
    .test_mode          (test_mode),
    .head_valid         (head_valid),
    .head_slot          (head_slot),
    .head_data          (head_data),
    .pop                (head_pop),
    .fanin_slot         (fanin_slot),
    .fanin_value        (fanin_value),
    .err_fanin0         (err_fanin0),
    .err_deq            (err_deq),
    .cmp_ready          (cmp_ready),
    .cmp_alloc          (cmp_alloc),
    .cmp_alloc_slot     (cmp_alloc_slot),
    .sum_valid          (sum_valid),
    .sum_beat           (sum_beat),
    .sum_data           (sum_data),
    .bist_select        (bist_select),
    .bist_read_enable   (bist_read_enable),
    .bist_read_address  (bist_read_address),
    .bist_write_enable  (bist_write_enable),
    .bist_write_address (bist_write_address),
    .bist_write_data    (bist_write_data),
    .bist_read_data     (bist_read_data)
  );

  // ==========================================================================
  // Completion and requantize
  // ==========================================================================

  logic [LANES-1:0]    seed_load;
  logic [31:0]         seed_data;
  logic [LANES*32-1:0] lane_state;
  logic                block_space;
  logic                block_reserve;
  logic                block_valid;
  logic [287:0]        block_data;
  logic                err_nonfinite;

  ars_complete #(
    .LANES (LANES)
  ) u_complete (
    .clk            (core_clk),
    .rst_n          (reset_n_q),
    .cmp_ready      (cmp_ready),
    .cmp_alloc      (cmp_alloc),
    .cmp_alloc_slot (cmp_alloc_slot),
    .sum_valid      (sum_valid),
    .sum_beat       (sum_beat),
    .sum_data       (sum_data),
    .seed_load      (seed_load),
    .seed_data      (seed_data),
    .lane_state     (lane_state),
    .block_space    (block_space),
    .block_reserve  (block_reserve),
    .block_valid    (block_valid),
    .block_data     (block_data),
    .err_nonfinite  (err_nonfinite)
  );

  // ==========================================================================
  // Output buffer
  // ==========================================================================

  logic [287:0] launch_block;

  // out_request comes from the buffer's own register
  ars_out_buf u_out_buf (
    .clk           (core_clk),
    .rst_n         (reset_n_q),
    .block_space   (block_space),
    .block_reserve (block_reserve),
    .block_valid   (block_valid),
    .block_data    (block_data),
    .out_request   (out_request),
    .launch        (grant_q),
    .launch_block  (launch_block)
  );

  // ==========================================================================
  // Egress chain
  // ==========================================================================

  ars_chain_stage u_chain (
    .clk             (core_clk),
    .rst_n           (reset_n_q),
    .launch          (grant_q),
    .launch_block    (launch_block),
    .chain_in_valid  (chain_in_valid),
    .chain_in_block  (chain_in_block),
    .chain_out_valid (chain_out_valid),
    .chain_out_block (chain_out_block)
  );

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  logic        response_ack;
  logic        response_error;
  logic [31:0] response_rdata;

  ars_slice_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk           (core_clk),
    .rst_n         (reset_n_q),
    .cfg_req       (cfg_req_q),
    .cfg_write     (cfg_write_q),
    .cfg_address   (cfg_address_q),
    .cfg_wdata     (cfg_wdata_q),
    .cfg_ack       (response_ack),
    .cfg_error     (response_error),
    .cfg_rdata     (response_rdata),
    .fanin_slot    (fanin_slot),
    .fanin_value   (fanin_value),
    .seed_load     (seed_load),
    .seed_data     (seed_data),
    .lane_state    (lane_state),
    .err_fanin0    (err_fanin0),
    .err_deq       (err_deq),
    .err_nonfinite (err_nonfinite)
  );

  // ==========================================================================
  // Memory BIST
  // ==========================================================================

  logic       mbist_done;
  logic [3:0] mbist_fail;

  ars_mbist_engine u_mbist (
    .clk                (core_clk),
    .rst_n              (reset_n_q),
    .start              (bist_start_q),
    .done               (mbist_done),
    .fail               (mbist_fail),
    .bist_select        (bist_select),
    .bist_read_enable   (bist_read_enable),
    .bist_read_address  (bist_read_address),
    .bist_write_enable  (bist_write_enable),
    .bist_write_address (bist_write_address),
    .bist_write_data    (bist_write_data),
    .bist_read_data     (bist_read_data)
  );

  // ==========================================================================
  // Output registers
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (!reset_n_q) begin
      cfg_ack   <= 1'b0;
      cfg_error <= 1'b0;
      bist_done <= 1'b0;
    end else begin
      cfg_ack   <= response_ack;
      cfg_error <= response_error;
      bist_done <= mbist_done;
    end
  end

  // The fail bits survive a core reset, so their register has none.
  always_ff @(posedge core_clk) begin
    cfg_rdata <= response_rdata;
    bist_fail <= mbist_fail;
  end

endmodule
