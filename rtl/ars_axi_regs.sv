// ============================================================================
// ars_axi_regs.sv : AXI4-Lite slave, global registers, slice bus
// ============================================================================

module ars_axi_regs #(
  localparam int SLICES = 6
) (
  input  logic                     core_clk,
  input  logic                     cfg_clk,
  input  logic                     core_reset,
  input  logic                     cfg_reset,

  // AXI4-Lite slave
  input  logic                     s_axi_awvalid,
  output logic                     s_axi_awready,
  input  logic [15:0]              s_axi_awaddr,
  input  logic                     s_axi_wvalid,
  output logic                     s_axi_wready,
  input  logic [31:0]              s_axi_wdata,
  input  logic [3:0]               s_axi_wstrb,
  output logic                     s_axi_bvalid,
  input  logic                     s_axi_bready,
  output logic [1:0]               s_axi_bresp,
  input  logic                     s_axi_arvalid,
  output logic                     s_axi_arready,
  input  logic [15:0]              s_axi_araddr,
  output logic                     s_axi_rvalid,
  input  logic                     s_axi_rready,
  output logic [31:0]              s_axi_rdata,
  output logic [1:0]               s_axi_rresp,

  // ERR_SLOT0 and ERR_SLOT1
  input  logic [1:0][31:0]         error_slot_count,
  output logic [1:0]               error_slot_clear,

  // slice configuration bus
  output logic [SLICES-1:0]        slice_cfg_req,
  output logic [SLICES-1:0]        slice_cfg_write,
  output logic [SLICES-1:0][9:0]   slice_cfg_address,
  output logic [SLICES-1:0][31:0]  slice_cfg_wdata,
  input  logic [SLICES-1:0]        slice_cfg_ack,
  input  logic [SLICES-1:0]        slice_cfg_error,
  input  logic [SLICES-1:0][31:0]  slice_cfg_rdata
);

  localparam logic [31:0] ID_VALUE     = 32'h4152_5301;
  localparam logic [31:0] CONFIG_VALUE = {16'd0, 8'd14, 4'd8, 4'd6};

  localparam logic [1:0] OKAY   = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;

  // global register word offsets
  localparam logic [9:0] ID_OFFSET        = 10'h000;
  localparam logic [9:0] CONFIG_OFFSET    = 10'h001;
  localparam logic [9:0] ERR_SLOT0_OFFSET = 10'h004;
  localparam logic [9:0] ERR_SLOT1_OFFSET = 10'h005;

  typedef enum logic [1:0] {
    IDLE,
    TAKE,
    FORWARD,
    RESPOND
  } state_t;

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------

  state_t            state;
  logic              access_write;
  logic [15:2]       access_address;
  logic [31:0]       access_wdata;
  logic              access_strobe_full;
  logic [3:0]        region;
  logic [9:0]        offset;
  logic              global_region;
  logic [SLICES-1:0] slice_hit;
  logic [1:0]        counter_hit;
  logic              strobe_refused;
  logic              forward;

  assign region        = access_address[15:12];
  assign offset        = access_address[11:2];
  assign global_region = region == 4'd0;

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      slice_hit[slice] = region == 4'(slice + 1);
    end
    counter_hit[0] = global_region && offset == ERR_SLOT0_OFFSET;
    counter_hit[1] = global_region && offset == ERR_SLOT1_OFFSET;
  end

  // Write strobes are checked before the address, so a partial write is
  // SLVERR wherever it points. A slice access met by the core reset is
  // answered at once and never forwarded.
  assign strobe_refused = access_write & ~access_strobe_full;
  assign forward        = ~strobe_refused & ((counter_hit != 2'b00) | ((slice_hit != '0) & ~core_reset));

  // ---------------------------------------------------------------------------
  // Transaction control, cfg_clk
  // ---------------------------------------------------------------------------

  logic        write_ready;
  logic        read_ready;
  logic        request_toggle;
  logic        response_seen;
  logic        response_toggle;
  logic [1:0]  response_code;
  logic [31:0] response_data;
  logic [1:0]  result_code;
  logic [31:0] result_data;

  assign s_axi_awready = write_ready;
  assign s_axi_wready  = write_ready;
  assign s_axi_arready = read_ready;
  assign s_axi_bresp   = result_code;
  assign s_axi_rresp   = result_code;
  assign s_axi_rdata   = result_data;

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      state          <= IDLE;
      write_ready    <= 1'b0;
      read_ready     <= 1'b0;
      s_axi_bvalid   <= 1'b0;
      s_axi_rvalid   <= 1'b0;
      request_toggle <= 1'b0;
      response_seen  <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (!core_reset && s_axi_awvalid && s_axi_wvalid) begin
            write_ready <= 1'b1;
            state       <= TAKE;
          end else if (!core_reset && s_axi_arvalid) begin
            read_ready  <= 1'b1;
            state       <= TAKE;
          end
        end

        TAKE: begin
          write_ready <= 1'b0;
          read_ready  <= 1'b0;
          if (forward) begin
            request_toggle <= ~request_toggle;
            state          <= FORWARD;
          end else begin
            s_axi_bvalid <= access_write;
            s_axi_rvalid <= !access_write;
            state        <= RESPOND;
          end
        end

        FORWARD: begin
          if (response_toggle != response_seen) begin
            response_seen <= response_toggle;
            s_axi_bvalid  <= access_write;
            s_axi_rvalid  <= !access_write;
            state         <= RESPOND;
          end
        end

        RESPOND: begin
          if ((s_axi_bvalid && s_axi_bready) || (s_axi_rvalid && s_axi_rready)) begin
            s_axi_bvalid <= 1'b0;
            s_axi_rvalid <= 1'b0;
            state        <= IDLE;
          end
        end
      endcase
    end
  end

  // access registers, held from the decision to take an access
  always_ff @(posedge cfg_clk) begin
    if (state == IDLE) begin
      if (s_axi_awvalid && s_axi_wvalid) begin
        access_write       <= 1'b1;
        access_address     <= s_axi_awaddr[15:2];
        access_wdata       <= s_axi_wdata;
        access_strobe_full <= s_axi_wstrb == 4'hF;
      end else begin
        access_write       <= 1'b0;
        access_address     <= s_axi_araddr[15:2];
      end
    end
  end

  // response registers
  always_ff @(posedge cfg_clk) begin
    if (state == TAKE) begin
      result_data <= 32'd0;
      if (strobe_refused) begin
        result_code <= SLVERR;
      end else if (global_region) begin
        if (offset == ID_OFFSET) begin
          result_code <= access_write ? SLVERR : OKAY;
          result_data <= access_write ? 32'd0 : ID_VALUE;
        end else if (offset == CONFIG_OFFSET) begin
          result_code <= access_write ? SLVERR : OKAY;
          result_data <= access_write ? 32'd0 : CONFIG_VALUE;
        end else begin
          result_code <= DECERR;
        end
      end else if (slice_hit != '0) begin
        result_code <= SLVERR;
      end else begin
        result_code <= DECERR;
      end
    end else if (state == FORWARD) begin
      result_code <= response_code;
      result_data <= access_write ? 32'd0 : response_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Forwarded accesses, core_clk
  // ---------------------------------------------------------------------------

  // The cfg_clk request toggle is compared with its core_clk copy, so each
  // request gives exactly one core_clk pulse whatever the phase. No request
  // leaves during a configuration reset.
  logic              request_seen;
  logic              request_pulse;
  logic              pending;
  logic [SLICES-1:0] ack_return;
  logic [SLICES-1:0] error_return;
  logic [31:0]       rdata_return [SLICES];
  logic              any_ack;
  logic              any_error;
  logic [31:0]       returned_data;

  assign request_pulse = (request_toggle ^ request_seen) & ~cfg_reset;

  always_comb begin
    any_ack       = 1'b0;
    any_error     = 1'b0;
    returned_data = 32'd0;
    for (int slice = 0; slice < SLICES; slice++) begin
      any_ack       = any_ack | ack_return[slice];
      any_error     = any_error | (ack_return[slice] & error_return[slice]);
      returned_data = returned_data | (ack_return[slice] ? rdata_return[slice] : 32'd0);
    end
  end

  // An access that meets the core reset, on the way out or while it waits,
  // ends with SLVERR. The pending flag is cleared by the configuration reset,
  // and that reset outlasts the bus round trip, so a stale ack finds nothing
  // to complete.
  always_ff @(posedge core_clk) begin
    if (cfg_reset) begin
      request_seen    <= 1'b0;
      pending         <= 1'b0;
      response_toggle <= 1'b0;
    end else begin
      request_seen <= request_toggle;
      if (request_pulse) begin
        if (global_region || core_reset) begin
          response_toggle <= ~response_toggle;
        end else begin
          pending <= 1'b1;
        end
      end else if (pending && (core_reset || any_ack)) begin
        pending         <= 1'b0;
        response_toggle <= ~response_toggle;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (request_pulse) begin
      if (global_region) begin
        response_code <= OKAY;
        response_data <= counter_hit[1] ? error_slot_count[1] : error_slot_count[0];
      end else begin
        response_code <= SLVERR;
        response_data <= 32'd0;
      end
    end else if (pending) begin
      if (core_reset) begin
        response_code <= SLVERR;
        response_data <= 32'd0;
      end else if (any_ack) begin
        response_code <= any_error ? DECERR : OKAY;
        response_data <= returned_data;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    error_slot_clear <= {2{request_pulse & access_write}} & counter_hit;
  end

  // ---------------------------------------------------------------------------
  // Slice boundary registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      slice_cfg_req <= '0;
    end else begin
      slice_cfg_req <= {SLICES{request_pulse}} & slice_hit;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      if (request_pulse && slice_hit[slice]) begin
        slice_cfg_write[slice]   <= access_write;
        slice_cfg_address[slice] <= offset;
        slice_cfg_wdata[slice]   <= access_wdata;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      ack_return <= '0;
    end else begin
      ack_return <= slice_cfg_ack;
    end
  end

  always_ff @(posedge core_clk) begin
    error_return <= slice_cfg_error;
    for (int slice = 0; slice < SLICES; slice++) begin
      rdata_return[slice] <= slice_cfg_rdata[slice];
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // Checks start at the first reset, because the state is random before it.
  logic checks_armed = 1'b0;

  always_ff @(posedge core_clk) begin
    if (cfg_reset) begin
      checks_armed <= 1'b1;
    end
  end

  // Each check waits for its reset to be known, so four-state runs from an
  // unknown start pass.
  one_access_at_a_time : assert property (
    @(posedge core_clk) disable iff (cfg_reset !== 1'b0 || !checks_armed) request_pulse |-> !pending
  );

  one_pulse_per_request : assert property (
    @(posedge core_clk) disable iff (cfg_reset !== 1'b0 || !checks_armed) request_pulse |=> !request_pulse
  );

  no_request_in_cfg_reset : assert property (
    @(posedge core_clk) disable iff (!checks_armed) cfg_reset |=> slice_cfg_req == '0
  );

endmodule
