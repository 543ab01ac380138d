// ============================================================================
// ars_xbar.sv : ingress crossbar, slice credits and channel registers
// ============================================================================

module ars_xbar #(
  localparam int SLICES  = 6,
  localparam int STREAMS = 2,
  localparam int CREDITS = 4
) (
  input  logic                             core_clk,
  input  logic                             core_reset,

  // ingress heads
  input  logic [STREAMS-1:0]               head_valid,
  input  logic [STREAMS-1:0][SLICES-1:0]   head_target,
  input  logic [STREAMS-1:0][4:0]          head_slot,
  input  logic [STREAMS-1:0][279:0]        head_data,
  output logic [STREAMS-1:0]               head_grant,

  // slice inputs
  output logic [SLICES-1:0]                slice_in_valid,
  output logic [SLICES-1:0][4:0]           slice_in_slot,
  output logic [SLICES-1:0][279:0]         slice_in_data,
  input  logic [SLICES-1:0]                slice_in_credit
);

  // Slices 0 and 3 stand in the column next to the ingress pins and take
  // their flits straight from the heads. The other columns are more than one
  // register span away and are fed through one far-channel register per
  // stream.
  function automatic logic near_column(input logic [2:0] slice);
    return slice == 3'd0 || slice == 3'd3;
  endfunction

  // ---------------------------------------------------------------------------
  // Requests and round-robin choice
  // ---------------------------------------------------------------------------

  logic [STREAMS-1:0][SLICES-1:0] wants;
  logic [STREAMS-1:0][SLICES-1:0] granted;
  logic [SLICES-1:0]              prefers_second;
  logic [SLICES-1:0]              pointer;
  logic [SLICES-1:0][2:0]         credit_count;
  logic [SLICES-1:0]              credit_return;
  logic [SLICES-1:0]              taken;

  always_comb begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        wants[stream][slice] = head_valid[stream] & head_target[stream][slice];
      end
    end
  end

  // The choice does not look at credits, so the data enables stay off the
  // credit path. A flit loaded without a credit is never marked valid.
  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      prefers_second[slice] = wants[1][slice] & (~wants[0][slice] | pointer[slice]);
      granted[0][slice]     = wants[0][slice] & ~prefers_second[slice] & (credit_count[slice] != 3'd0);
      granted[1][slice]     = prefers_second[slice] & (credit_count[slice] != 3'd0);
      taken[slice]          = granted[0][slice] | granted[1][slice];
    end
  end

  always_comb begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      head_grant[stream] = |granted[stream];
    end
  end

  // pointer 0 names stream 0 and moves to the other stream after each grant
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      pointer <= '0;
    end else begin
      for (int slice = 0; slice < SLICES; slice++) begin
        if (taken[slice]) begin
          pointer[slice] <= granted[0][slice];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Credits
  // ---------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      credit_return <= '0;
    end else begin
      credit_return <= slice_in_credit;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      credit_count <= {SLICES{3'(CREDITS)}};
    end else begin
      for (int slice = 0; slice < SLICES; slice++) begin
        if (taken[slice]) begin
          credit_count[slice] <= credit_count[slice] + 3'(credit_return[slice]) - 3'd1;
        end else begin
          credit_count[slice] <= credit_count[slice] + 3'(credit_return[slice]);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Far-channel registers
  // ---------------------------------------------------------------------------

  logic [STREAMS-1:0]        far_valid;
  logic [STREAMS-1:0][2:0]   far_slice;
  logic [STREAMS-1:0][4:0]   far_slot;
  logic [STREAMS-1:0][279:0] far_data;
  logic [STREAMS-1:0]        head_far;
  logic [STREAMS-1:0][2:0]   head_slice;

  always_comb begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      head_far[stream]   = ~(head_target[stream][0] | head_target[stream][3]);
      head_slice[stream] = 3'd0;
      for (int slice = 0; slice < SLICES; slice++) begin
        head_slice[stream] = head_slice[stream] | (head_target[stream][slice] ? 3'(slice) : 3'd0);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      far_valid <= '0;
    end else begin
      far_valid <= head_grant & head_far;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (head_valid[stream] && head_far[stream]) begin
        far_slice[stream] <= head_slice[stream];
        far_slot[stream]  <= head_slot[stream];
        far_data[stream]  <= head_data[stream];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Choice registers
  // ---------------------------------------------------------------------------

  logic [SLICES-1:0]        choice_valid;
  logic [SLICES-1:0][4:0]   choice_slot;
  logic [SLICES-1:0][279:0] choice_data;
  logic [STREAMS-1:0][SLICES-1:0] far_hit;

  always_comb begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        far_hit[stream][slice] = far_valid[stream] && far_slice[stream] == 3'(slice);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      choice_valid <= '0;
    end else begin
      for (int slice = 0; slice < SLICES; slice++) begin
        if (near_column(3'(slice))) begin
          choice_valid[slice] <= taken[slice];
        end else begin
          choice_valid[slice] <= far_hit[0][slice] | far_hit[1][slice];
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      if (near_column(3'(slice))) begin
        if (wants[0][slice] || wants[1][slice]) begin
          choice_slot[slice] <= prefers_second[slice] ? head_slot[1] : head_slot[0];
          choice_data[slice] <= prefers_second[slice] ? head_data[1] : head_data[0];
        end
      end else begin
        if (far_hit[0][slice] || far_hit[1][slice]) begin
          choice_slot[slice] <= far_hit[1][slice] ? far_slot[1] : far_slot[0];
          choice_data[slice] <= far_hit[1][slice] ? far_data[1] : far_data[0];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Boundary registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      slice_in_valid <= '0;
    end else begin
      slice_in_valid <= choice_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    slice_in_slot <= choice_slot;
    slice_in_data <= choice_data;
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // Each check waits for its reset to be known, so four-state runs from an
  // unknown start pass.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_check
    credit_in_range : assert property (
      @(posedge core_clk) disable iff (core_reset !== 1'b0) credit_count[slice] <= 3'(CREDITS)
    );
    credit_not_negative : assert property (
      @(posedge core_clk) disable iff (core_reset !== 1'b0) taken[slice] |-> credit_count[slice] != 3'd0
    );
    credit_not_over : assert property (
      @(posedge core_clk) disable iff (core_reset !== 1'b0)
        (credit_return[slice] && !taken[slice]) |-> credit_count[slice] != 3'(CREDITS)
    );
    one_stream_per_slice : assert property (
      @(posedge core_clk) disable iff (core_reset !== 1'b0) !(granted[0][slice] && granted[1][slice])
    );
  end

endmodule
