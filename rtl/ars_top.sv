// ============================================================================
// ars_top.sv : Riseland-ARS top level with six slices
// ============================================================================

module ars_top #(
  localparam int TOP_CHAINS   = 7,
  localparam int SLICE_CHAINS = 18,
  localparam int SCAN_PORTS   = TOP_CHAINS + 6 * SLICE_CHAINS
) (
  // clocks, resets and test
  input  logic                  core_clk,
  input  logic                  rst_n,
  input  logic                  cfg_rst_n,
  output logic                  cfg_phase,
  input  logic                  tck,
  input  logic                  tms,
  input  logic                  tdi,
  output logic                  tdo,
  output logic                  tdo_en,
  input  logic                  trst_n,
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic [SCAN_PORTS-1:0] scan_in,
  output logic [SCAN_PORTS-1:0] scan_out,

  // ingress streams
  input  logic                  ing0_valid,
  output logic                  ing0_ready,
  input  logic [303:0]          ing0_flit,
  input  logic                  ing1_valid,
  output logic                  ing1_ready,
  input  logic [303:0]          ing1_flit,

  // egress stream
  output logic                  egr_valid,
  input  logic                  egr_ready,
  output logic [287:0]          egr_block,

  // configuration port
  input  logic                  s_axi_awvalid,
  output logic                  s_axi_awready,
  input  logic [15:0]           s_axi_awaddr,
  input  logic                  s_axi_wvalid,
  output logic                  s_axi_wready,
  input  logic [31:0]           s_axi_wdata,
  input  logic [3:0]            s_axi_wstrb,
  output logic                  s_axi_bvalid,
  input  logic                  s_axi_bready,
  output logic [1:0]            s_axi_bresp,
  input  logic                  s_axi_arvalid,
  output logic                  s_axi_arready,
  input  logic [15:0]           s_axi_araddr,
  output logic                  s_axi_rvalid,
  input  logic                  s_axi_rready,
  output logic [31:0]           s_axi_rdata,
  output logic [1:0]            s_axi_rresp
);

  localparam int SLICES = 6;

  // ---------------------------------------------------------------------------
  // Resets and clocks
  // ---------------------------------------------------------------------------

  logic              core_reset;
  logic              cfg_reset;
  logic [SLICES-1:0] slice_rst_n;
  logic              cfg_clk;

  ars_reset_sync u_reset_sync (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .cfg_rst_n   (cfg_rst_n),
    .core_reset  (core_reset),
    .cfg_reset   (cfg_reset),
    .slice_rst_n (slice_rst_n)
  );

  ars_clk_div u_clk_div (
    .core_clk  (core_clk),
    .cfg_reset (cfg_reset),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .cfg_clk   (cfg_clk),
    .cfg_phase (cfg_phase)
  );

  // ---------------------------------------------------------------------------
  // Ingress
  // ---------------------------------------------------------------------------

  // Stream 0 enters the south row at u_slice0 and stream 1 the north row at
  // u_slice3, and each row's chain carries its flits east through the slices.
  logic [1:0][SLICES-1:0]   credit_request;
  logic [1:0][SLICES-1:0]   credit_taken;
  logic [1:0][SLICES-1:0]   credit_open;
  logic [1:0]               error_slot_clear;
  logic [1:0][31:0]         error_slot_count;

  logic [SLICES-1:0][2:0]   flit_in_row;
  logic [SLICES-1:0][2:0]   flit_in_cross;
  logic [SLICES-1:0][4:0]   flit_in_slot;
  logic [SLICES-1:0][279:0] flit_in_data;
  logic [SLICES-1:0][1:0]   flit_out_row;
  logic [SLICES-1:0][1:0]   flit_out_cross;
  logic [SLICES-1:0][4:0]   flit_out_slot;
  logic [SLICES-1:0][279:0] flit_out_data;
  logic [SLICES-1:0]        cross_valid;
  logic [SLICES-1:0][4:0]   cross_slot;
  logic [SLICES-1:0][279:0] cross_data;
  logic [SLICES-1:0]        in_credit_row;
  logic [SLICES-1:0]        in_credit_cross;

  ars_ingress #(
    .NORTH_ROW (1'b0)
  ) u_ingress0 (
    .core_clk       (core_clk),
    .core_reset     (core_reset),
    .ing_valid      (ing0_valid),
    .ing_ready      (ing0_ready),
    .ing_flit       (ing0_flit),
    .flit_row       (flit_in_row[0]),
    .flit_cross     (flit_in_cross[0]),
    .flit_slot      (flit_in_slot[0]),
    .flit_data      (flit_in_data[0]),
    .credit_request (credit_request[0]),
    .credit_taken   (credit_taken[0]),
    .credit_open    (credit_open[0]),
    .error_clear    (error_slot_clear[0]),
    .error_count    (error_slot_count[0])
  );

  ars_ingress #(
    .NORTH_ROW (1'b1)
  ) u_ingress1 (
    .core_clk       (core_clk),
    .core_reset     (core_reset),
    .ing_valid      (ing1_valid),
    .ing_ready      (ing1_ready),
    .ing_flit       (ing1_flit),
    .flit_row       (flit_in_row[3]),
    .flit_cross     (flit_in_cross[3]),
    .flit_slot      (flit_in_slot[3]),
    .flit_data      (flit_in_data[3]),
    .credit_request (credit_request[1]),
    .credit_taken   (credit_taken[1]),
    .credit_open    (credit_open[1]),
    .error_clear    (error_slot_clear[1]),
    .error_count    (error_slot_count[1])
  );

  // chain hops between neighbouring slices of a row
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_hop
    if (slice % 3 != 0) begin : g_east
      assign flit_in_row[slice]   = {1'b0, flit_out_row[slice - 1]};
      assign flit_in_cross[slice] = {1'b0, flit_out_cross[slice - 1]};
      assign flit_in_slot[slice]  = flit_out_slot[slice - 1];
      assign flit_in_data[slice]  = flit_out_data[slice - 1];
    end
  end

  ars_credit_return u_credit (
    .core_clk       (core_clk),
    .core_reset     (core_reset),
    .credit_row     (in_credit_row),
    .credit_cross   (in_credit_cross),
    .request        (credit_request),
    .taken          (credit_taken),
    .open           (credit_open)
  );

  // ---------------------------------------------------------------------------
  // Egress
  // ---------------------------------------------------------------------------

  logic [SLICES-1:0]        out_request;
  logic [SLICES-1:0]        out_grant;
  logic [SLICES-1:0]        chain_valid;
  logic [SLICES-1:0][287:0] chain_block;

  ars_egress u_egress (
    .core_clk    (core_clk),
    .core_reset  (core_reset),
    .out_request (out_request),
    .out_grant   (out_grant),
    .south_valid (chain_valid[2]),
    .south_block (chain_block[2]),
    .north_valid (chain_valid[5]),
    .north_block (chain_block[5]),
    .egr_valid   (egr_valid),
    .egr_ready   (egr_ready),
    .egr_block   (egr_block)
  );

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------

  logic [SLICES-1:0]        slice_cfg_req;
  logic [SLICES-1:0]        slice_cfg_write;
  logic [SLICES-1:0][9:0]   slice_cfg_address;
  logic [SLICES-1:0][31:0]  slice_cfg_wdata;
  logic [SLICES-1:0]        slice_cfg_ack;
  logic [SLICES-1:0]        slice_cfg_error;
  logic [SLICES-1:0][31:0]  slice_cfg_rdata;

  ars_axi_regs u_axi (
    .core_clk          (core_clk),
    .cfg_clk           (cfg_clk),
    .core_reset        (core_reset),
    .cfg_reset         (cfg_reset),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .error_slot_count  (error_slot_count),
    .error_slot_clear  (error_slot_clear),
    .slice_cfg_req     (slice_cfg_req),
    .slice_cfg_write   (slice_cfg_write),
    .slice_cfg_address (slice_cfg_address),
    .slice_cfg_wdata   (slice_cfg_wdata),
    .slice_cfg_ack     (slice_cfg_ack),
    .slice_cfg_error   (slice_cfg_error),
    .slice_cfg_rdata   (slice_cfg_rdata)
  );

  // ---------------------------------------------------------------------------
  // Test access port and memory BIST
  // ---------------------------------------------------------------------------

  logic                   tap_start;
  logic                   mbist_done;
  logic [4*SLICES-1:0]    mbist_fail;
  logic [SLICES-1:0]      bist_start;
  logic [SLICES-1:0]      bist_done;
  logic [SLICES-1:0][3:0] bist_fail;

  ars_tap u_tap (
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .tdo_en      (tdo_en),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail),
    .mbist_start (tap_start)
  );

  ars_mbist_ctrl u_mbist_ctrl (
    .core_clk   (core_clk),
    .core_reset (core_reset),
    .test_mode  (test_mode),
    .tap_start  (tap_start),
    .mbist_done (mbist_done),
    .mbist_fail (mbist_fail),
    .bist_start (bist_start),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  // ---------------------------------------------------------------------------
  // Slices
  // ---------------------------------------------------------------------------

  // The top's own chains are stitched by the flow.
  assign scan_out[TOP_CHAINS-1:0] = '0;

  // both chains of each row run west to east, and the slices of a column
  // exchange flits across the middle channel

  ars_slice u_slice0 (
    .core_clk        (core_clk),
    .rst_n           (slice_rst_n[0]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[TOP_CHAINS + 0 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out        (scan_out[TOP_CHAINS + 0 * SLICE_CHAINS +: SLICE_CHAINS]),
    .flit_in_row     (flit_in_row[0]),
    .flit_in_cross   (flit_in_cross[0]),
    .flit_in_slot    (flit_in_slot[0]),
    .flit_in_data    (flit_in_data[0]),
    .flit_out_row    (flit_out_row[0]),
    .flit_out_cross  (flit_out_cross[0]),
    .flit_out_slot   (flit_out_slot[0]),
    .flit_out_data   (flit_out_data[0]),
    .cross_out_valid (cross_valid[0]),
    .cross_out_slot  (cross_slot[0]),
    .cross_out_data  (cross_data[0]),
    .cross_in_valid  (cross_valid[3]),
    .cross_in_slot   (cross_slot[3]),
    .cross_in_data   (cross_data[3]),
    .in_credit_row   (in_credit_row[0]),
    .in_credit_cross (in_credit_cross[0]),
    .north_row       (1'b0),
    .chain_in_valid  (1'b0),
    .chain_in_block  ('0),
    .chain_out_valid (chain_valid[0]),
    .chain_out_block (chain_block[0]),
    .out_request     (out_request[0]),
    .out_grant       (out_grant[0]),
    .cfg_req         (slice_cfg_req[0]),
    .cfg_write       (slice_cfg_write[0]),
    .cfg_address     (slice_cfg_address[0]),
    .cfg_wdata       (slice_cfg_wdata[0]),
    .cfg_ack         (slice_cfg_ack[0]),
    .cfg_error       (slice_cfg_error[0]),
    .cfg_rdata       (slice_cfg_rdata[0]),
    .bist_start      (bist_start[0]),
    .bist_done       (bist_done[0]),
    .bist_fail       (bist_fail[0])
  );

  ars_slice u_slice1 (
    .core_clk        (core_clk),
    .rst_n           (slice_rst_n[1]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[TOP_CHAINS + 1 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out        (scan_out[TOP_CHAINS + 1 * SLICE_CHAINS +: SLICE_CHAINS]),
    .flit_in_row     (flit_in_row[1]),
    .flit_in_cross   (flit_in_cross[1]),
    .flit_in_slot    (flit_in_slot[1]),
    .flit_in_data    (flit_in_data[1]),
    .flit_out_row    (flit_out_row[1]),
    .flit_out_cross  (flit_out_cross[1]),
    .flit_out_slot   (flit_out_slot[1]),
    .flit_out_data   (flit_out_data[1]),
    .cross_out_valid (cross_valid[1]),
    .cross_out_slot  (cross_slot[1]),
    .cross_out_data  (cross_data[1]),
    .cross_in_valid  (cross_valid[4]),
    .cross_in_slot   (cross_slot[4]),
    .cross_in_data   (cross_data[4]),
    .in_credit_row   (in_credit_row[1]),
    .in_credit_cross (in_credit_cross[1]),
    .north_row       (1'b0),
    .chain_in_valid  (chain_valid[0]),
    .chain_in_block  (chain_block[0]),
    .chain_out_valid (chain_valid[1]),
    .chain_out_block (chain_block[1]),
    .out_request     (out_request[1]),
    .out_grant       (out_grant[1]),
    .cfg_req         (slice_cfg_req[1]),
    .cfg_write       (slice_cfg_write[1]),
    .cfg_address     (slice_cfg_address[1]),
    .cfg_wdata       (slice_cfg_wdata[1]),
    .cfg_ack         (slice_cfg_ack[1]),
    .cfg_error       (slice_cfg_error[1]),
    .cfg_rdata       (slice_cfg_rdata[1]),
    .bist_start      (bist_start[1]),
    .bist_done       (bist_done[1]),
    .bist_fail       (bist_fail[1])
  );

  ars_slice u_slice2 (
    .core_clk        (core_clk),
    .rst_n           (slice_rst_n[2]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[TOP_CHAINS + 2 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out        (scan_out[TOP_CHAINS + 2 * SLICE_CHAINS +: SLICE_CHAINS]),
    .flit_in_row     (flit_in_row[2]),
    .flit_in_cross   (flit_in_cross[2]),
    .flit_in_slot    (flit_in_slot[2]),
    .flit_in_data    (flit_in_data[2]),
    .flit_out_row    (flit_out_row[2]),
    .flit_out_cross  (flit_out_cross[2]),
    .flit_out_slot   (flit_out_slot[2]),
    .flit_out_data   (flit_out_data[2]),
    .cross_out_valid (cross_valid[2]),
    .cross_out_slot  (cross_slot[2]),
    .cross_out_data  (cross_data[2]),
    .cross_in_valid  (cross_valid[5]),
    .cross_in_slot   (cross_slot[5]),
    .cross_in_data   (cross_data[5]),
    .in_credit_row   (in_credit_row[2]),
    .in_credit_cross (in_credit_cross[2]),
    .north_row       (1'b0),
    .chain_in_valid  (chain_valid[1]),
    .chain_in_block  (chain_block[1]),
    .chain_out_valid (chain_valid[2]),
    .chain_out_block (chain_block[2]),
    .out_request     (out_request[2]),
    .out_grant       (out_grant[2]),
    .cfg_req         (slice_cfg_req[2]),
    .cfg_write       (slice_cfg_write[2]),
    .cfg_address     (slice_cfg_address[2]),
    .cfg_wdata       (slice_cfg_wdata[2]),
    .cfg_ack         (slice_cfg_ack[2]),
    .cfg_error       (slice_cfg_error[2]),
    .cfg_rdata       (slice_cfg_rdata[2]),
    .bist_start      (bist_start[2]),
    .bist_done       (bist_done[2]),
    .bist_fail       (bist_fail[2])
  );

  ars_slice u_slice3 (
    .core_clk        (core_clk),
    .rst_n           (slice_rst_n[3]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[TOP_CHAINS + 3 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out        (scan_out[TOP_CHAINS + 3 * SLICE_CHAINS +: SLICE_CHAINS]),
    .flit_in_row     (flit_in_row[3]),
    .flit_in_cross   (flit_in_cross[3]),
    .flit_in_slot    (flit_in_slot[3]),
    .flit_in_data    (flit_in_data[3]),
    .flit_out_row    (flit_out_row[3]),
    .flit_out_cross  (flit_out_cross[3]),
    .flit_out_slot   (flit_out_slot[3]),
    .flit_out_data   (flit_out_data[3]),
    .cross_out_valid (cross_valid[3]),
    .cross_out_slot  (cross_slot[3]),
    .cross_out_data  (cross_data[3]),
    .cross_in_valid  (cross_valid[0]),
    .cross_in_slot   (cross_slot[0]),
    .cross_in_data   (cross_data[0]),
    .in_credit_row   (in_credit_row[3]),
    .in_credit_cross (in_credit_cross[3]),
    .north_row       (1'b1),
    .chain_in_valid  (1'b0),
    .chain_in_block  ('0),
    .chain_out_valid (chain_valid[3]),
    .chain_out_block (chain_block[3]),
    .out_request     (out_request[3]),
    .out_grant       (out_grant[3]),
    .cfg_req         (slice_cfg_req[3]),
    .cfg_write       (slice_cfg_write[3]),
    .cfg_address     (slice_cfg_address[3]),
    .cfg_wdata       (slice_cfg_wdata[3]),
    .cfg_ack         (slice_cfg_ack[3]),
    .cfg_error       (slice_cfg_error[3]),
    .cfg_rdata       (slice_cfg_rdata[3]),
    .bist_start      (bist_start[3]),
    .bist_done       (bist_done[3]),
    .bist_fail       (bist_fail[3])
  );

  ars_slice u_slice4 (
    .core_clk        (core_clk),
    .rst_n           (slice_rst_n[4]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[TOP_CHAINS + 4 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out        (scan_out[TOP_CHAINS + 4 * SLICE_CHAINS +: SLICE_CHAINS]),
    .flit_in_row     (flit_in_row[4]),
    .flit_in_cross   (flit_in_cross[4]),
    .flit_in_slot    (flit_in_slot[4]),
    .flit_in_data    (flit_in_data[4]),
    .flit_out_row    (flit_out_row[4]),
    .flit_out_cross  (flit_out_cross[4]),
    .flit_out_slot   (flit_out_slot[4]),
    .flit_out_data   (flit_out_data[4]),
    .cross_out_valid (cross_valid[4]),
    .cross_out_slot  (cross_slot[4]),
    .cross_out_data  (cross_data[4]),
    .cross_in_valid  (cross_valid[1]),
    .cross_in_slot   (cross_slot[1]),
    .cross_in_data   (cross_data[1]),
    .in_credit_row   (in_credit_row[4]),
    .in_credit_cross (in_credit_cross[4]),
    .north_row       (1'b1),
    .chain_in_valid  (chain_valid[3]),
    .chain_in_block  (chain_block[3]),
    .chain_out_valid (chain_valid[4]),
    .chain_out_block (chain_block[4]),
    .out_request     (out_request[4]),
    .out_grant       (out_grant[4]),
    .cfg_req         (slice_cfg_req[4]),
    .cfg_write       (slice_cfg_write[4]),
    .cfg_address     (slice_cfg_address[4]),
    .cfg_wdata       (slice_cfg_wdata[4]),
    .cfg_ack         (slice_cfg_ack[4]),
    .cfg_error       (slice_cfg_error[4]),
    .cfg_rdata       (slice_cfg_rdata[4]),
    .bist_start      (bist_start[4]),
    .bist_done       (bist_done[4]),
    .bist_fail       (bist_fail[4])
  );

  ars_slice u_slice5 (
    .core_clk        (core_clk),
    .rst_n           (slice_rst_n[5]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[TOP_CHAINS + 5 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out        (scan_out[TOP_CHAINS + 5 * SLICE_CHAINS +: SLICE_CHAINS]),
    .flit_in_row     (flit_in_row[5]),
    .flit_in_cross   (flit_in_cross[5]),
    .flit_in_slot    (flit_in_slot[5]),
    .flit_in_data    (flit_in_data[5]),
    .flit_out_row    (flit_out_row[5]),
    .flit_out_cross  (flit_out_cross[5]),
    .flit_out_slot   (flit_out_slot[5]),
    .flit_out_data   (flit_out_data[5]),
    .cross_out_valid (cross_valid[5]),
    .cross_out_slot  (cross_slot[5]),
    .cross_out_data  (cross_data[5]),
    .cross_in_valid  (cross_valid[2]),
    .cross_in_slot   (cross_slot[2]),
    .cross_in_data   (cross_data[2]),
    .in_credit_row   (in_credit_row[5]),
    .in_credit_cross (in_credit_cross[5]),
    .north_row       (1'b1),
    .chain_in_valid  (chain_valid[4]),
    .chain_in_block  (chain_block[4]),
    .chain_out_valid (chain_valid[5]),
    .chain_out_block (chain_block[5]),
    .out_request     (out_request[5]),
    .out_grant       (out_grant[5]),
    .cfg_req         (slice_cfg_req[5]),
    .cfg_write       (slice_cfg_write[5]),
    .cfg_address     (slice_cfg_address[5]),
    .cfg_wdata       (slice_cfg_wdata[5]),
    .cfg_ack         (slice_cfg_ack[5]),
    .cfg_error       (slice_cfg_error[5]),
    .cfg_rdata       (slice_cfg_rdata[5]),
    .bist_start      (bist_start[5]),
    .bist_done       (bist_done[5]),
    .bist_fail       (bist_fail[5])
  );

endmodule
