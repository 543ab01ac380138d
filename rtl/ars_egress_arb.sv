// ============================================================================
// ars_egress_arb.sv : slice egress buffers and six-way round-robin merge
// ============================================================================

module ars_egress_arb #(
  localparam int SLICES = 6
) (
  input  logic                     core_clk,
  input  logic                     core_reset,

  // slice outputs
  input  logic [SLICES-1:0]        slice_out_valid,
  input  logic [SLICES-1:0][287:0] slice_out_block,
  output logic [SLICES-1:0]        slice_out_credit,

  // egress stream
  output logic                     egr_valid,
  input  logic                     egr_ready,
  output logic [287:0]             egr_block
);

  // Block as the slice sends it, without the reserved bits and the upper
  // slot bits that are always 0.
  typedef struct packed {
    logic [3:0]   flags;
    logic [4:0]   slot;
    logic [15:0]  scale;
    logic [255:0] values;
  } finished_t;

  // Block with its global slot, as it leaves the engine.
  typedef struct packed {
    logic [3:0]   flags;
    logic [7:0]   slot;
    logic [15:0]  scale;
    logic [255:0] values;
  } outgoing_t;

  // Slices 2 and 5 stand in the column next to the egress pins and join the
  // merge one stage later than the other four, so every block takes the same
  // number of cycles from the choice to the output and the order is kept.
  function automatic logic late_column(input logic [2:0] slice);
    return slice == 3'd2 || slice == 3'd5;
  endfunction

  function automatic outgoing_t with_global_slot(input finished_t block, input logic [2:0] slice);
    outgoing_t result;
    result.flags  = block.flags;
    result.slot   = 8'(block.slot) * 8'd6 + 8'(slice);
    result.scale  = block.scale;
    result.values = block.values;
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Boundary registers
  // ---------------------------------------------------------------------------

  logic [SLICES-1:0] arrival_valid;
  finished_t         arrival [SLICES];

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      arrival_valid <= '0;
    end else begin
      arrival_valid <= slice_out_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      arrival[slice].flags  <= slice_out_block[slice][283:280];
      arrival[slice].slot   <= slice_out_block[slice][276:272];
      arrival[slice].scale  <= slice_out_block[slice][271:256];
      arrival[slice].values <= slice_out_block[slice][255:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Slice buffers and credit return
  // ---------------------------------------------------------------------------

  finished_t         buffer [SLICES][2];
  finished_t         buffer_head [SLICES];
  logic [SLICES-1:0] write_pointer;
  logic [SLICES-1:0] read_pointer;
  logic [SLICES-1:0] pop;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      write_pointer <= write_pointer ^ arrival_valid;
      read_pointer  <= read_pointer ^ pop;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      if (arrival_valid[slice]) begin
        buffer[slice][write_pointer[slice]] <= arrival[slice];
      end
    end
  end

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      buffer_head[slice] = buffer[slice][read_pointer[slice]];
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      slice_out_credit <= '0;
    end else begin
      slice_out_credit <= pop;
    end
  end

  // ---------------------------------------------------------------------------
  // Round-robin choice
  // ---------------------------------------------------------------------------

  logic [SLICES-1:0][1:0] waiting;
  logic [SLICES-1:0]      present;
  logic [SLICES-1:0]      chosen;
  logic [2:0]             last_served;
  logic                   choice_valid;
  logic [2:0]             choice_slice;
  logic                   advance;

  // A block is eligible while it is still in its boundary register, so the
  // count covers only the blocks already in the buffer.
  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      present[slice] = waiting[slice] != 2'd0 || arrival_valid[slice];
    end
  end

  // scan from the slice after the last one served
  always_comb begin
    choice_valid = 1'b0;
    choice_slice = 3'd0;
    for (int last = 0; last < SLICES; last++) begin
      if (last_served == 3'(last) || (last == SLICES - 1 && last_served > 3'(last))) begin
        for (int step = SLICES; step >= 1; step--) begin
          if (present[(last + step) % SLICES]) begin
            choice_valid = 1'b1;
            choice_slice = 3'((last + step) % SLICES);
          end
        end
      end
    end
  end

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      chosen[slice] = advance && choice_valid && choice_slice == 3'(slice);
    end
  end

  // after a reset the scan starts at slice 0
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      waiting     <= '0;
      last_served <= 3'(SLICES - 1);
    end else begin
      for (int slice = 0; slice < SLICES; slice++) begin
        waiting[slice] <= waiting[slice] + 2'(arrival_valid[slice]) - 2'(chosen[slice]);
      end
      if (advance && choice_valid) begin
        last_served <= choice_slice;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Merge chain
  // ---------------------------------------------------------------------------

  logic       select_valid;
  logic [2:0] select_slice;
  logic       late_valid;
  logic [2:0] late_slice;
  outgoing_t  merge_next;
  outgoing_t  merge_block;
  logic       upstream_valid;
  outgoing_t  upstream_block;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      select_valid <= 1'b0;
      late_valid   <= 1'b0;
    end else if (advance) begin
      select_valid <= choice_valid;
      late_valid   <= select_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance) begin
      select_slice <= choice_slice;
      late_slice   <= select_slice;
    end
  end

  // first stage, slices 0, 1, 3 and 4
  always_comb begin
    merge_next = with_global_slot(buffer_head[0], 3'd0);
    for (int slice = 1; slice < SLICES; slice++) begin
      if (!late_column(3'(slice)) && select_slice == 3'(slice)) begin
        merge_next = with_global_slot(buffer_head[slice], 3'(slice));
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance && select_valid && !late_column(select_slice)) begin
      merge_block <= merge_next;
    end
  end

  // second stage, slices 2 and 5
  always_comb begin
    upstream_valid = late_valid;
    if (late_slice == 3'd2) begin
      upstream_block = with_global_slot(buffer_head[2], 3'd2);
    end else if (late_slice == 3'd5) begin
      upstream_block = with_global_slot(buffer_head[5], 3'd5);
    end else begin
      upstream_block = merge_block;
    end
  end

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      if (late_column(3'(slice))) begin
        pop[slice] = advance && late_valid && late_slice == 3'(slice);
      end else begin
        pop[slice] = advance && select_valid && select_slice == 3'(slice);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output register and skid
  // ---------------------------------------------------------------------------

  logic      output_load;
  logic      skid_valid;
  outgoing_t skid_block;
  outgoing_t output_block;

  // egr_ready reaches only the output load enable and the skid valid. The
  // chain upstream advances on the registered skid state alone.
  assign output_load = egr_ready | ~egr_valid;
  assign advance     = ~skid_valid;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      egr_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (output_load) begin
        egr_valid <= skid_valid | upstream_valid;
      end
      if (skid_valid) begin
        skid_valid <= ~egr_ready;
      end else begin
        skid_valid <= upstream_valid & egr_valid & ~egr_ready;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (output_load) begin
      output_block <= skid_valid ? skid_block : upstream_block;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!skid_valid) begin
      skid_block <= upstream_block;
    end
  end

  assign egr_block = {4'd0, output_block};

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // Each check waits for its reset to be known, so four-state runs from an
  // unknown start pass.
  egress_stable : assert property (
    @(posedge core_clk) disable iff (core_reset !== 1'b0)
      (egr_valid && !egr_ready) |=> (egr_valid && $stable(egr_block))
  );

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_check
    buffer_in_range : assert property (
      @(posedge core_clk) disable iff (core_reset !== 1'b0)
        waiting[slice] != 2'd3 && !(waiting[slice] == 2'd2 && arrival_valid[slice])
    );
  end

endmodule
