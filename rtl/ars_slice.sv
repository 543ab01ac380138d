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

  // contributions from the crossbar
  input  logic                    in_valid,
  input  logic [4:0]              in_slot,
  input  logic [279:0]            in_data,
  output logic                    in_credit,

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
  // for case analysis and would be lost on a scan chain. The chain inputs
  // are the exception and go straight to the chain register.
  logic         reset_n_q;
  logic         in_valid_q;
  logic [4:0]   in_slot_q;
  logic [279:0] in_data_q;
  logic         grant_q;
  logic         cfg_req_q;
  logic         cfg_write_q;
  logic [9:0]   cfg_address_q;
  logic [31:0]  cfg_wdata_q;
  logic         bist_start_q;

  always_ff @(posedge core_clk) begin
    reset_n_q     <= rst_n;
    in_valid_q    <= in_valid;
    in_slot_q     <= in_slot;
    in_data_q     <= in_data;
    grant_q       <= out_grant;
    cfg_req_q     <= cfg_req;
    cfg_write_q   <= cfg_write;
    cfg_address_q <= cfg_address;
    cfg_wdata_q   <= cfg_wdata;
    bist_start_q  <= bist_start;
  end

  // ==========================================================================
  // Staging FIFO
  // ==========================================================================

  logic         head_valid;
  logic [4:0]   head_slot;
  logic [279:0] head_data;
  logic         head_pop;
  logic         fifo_credit;

  ars_stage_fifo u_fifo (
    .clk        (core_clk),
    .rst_n      (reset_n_q),
    .push_valid (in_valid_q),
    .push_slot  (in_slot_q),
    .push_data  (in_data_q),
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
      in_credit <= 1'b0;
      cfg_ack   <= 1'b0;
      cfg_error <= 1'b0;
      bist_done <= 1'b0;
    end else begin
      in_credit <= fifo_credit;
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
