// ============================================================================
// ars_xbar.sv : margin stream pipelines and per-slice merge points
// ============================================================================

module ars_xbar #(
  localparam int SLICES  = 6,
  localparam int STREAMS = 2,
  localparam int COLUMNS = 3
) (
  input  logic                             core_clk,
  input  logic                             core_reset,

  // head registers of the ingress streams
  input  logic [STREAMS-1:0]               dispatch_valid,
  input  logic [STREAMS-1:0]               head_valid,
  input  logic [STREAMS-1:0][2:0]          head_slice,
  input  logic [STREAMS-1:0][4:0]          head_slot,
  input  logic [STREAMS-1:0][279:0]        head_data,
  output logic [STREAMS-1:0][SLICES-1:0]   credit_return,

  // slice inputs
  output logic [SLICES-1:0]                slice_in_valid,
  output logic [SLICES-1:0][4:0]           slice_in_slot,
  output logic [SLICES-1:0][279:0]         slice_in_data,
  input  logic [SLICES-1:0]                slice_in_credit
);

  // Slice k stands in column k mod 3, in the south row below 3 and in the
  // north row from 3. Stream 0 runs along the south margin and stream 1 along
  // the north margin, and both drop to the middle channel at the column of
  // the target slice.
  function automatic logic [1:0] column_of(input logic [2:0] slice);
    return (slice >= 3'd3) ? 2'(slice - 3'd3) : 2'(slice);
  endfunction

  // ---------------------------------------------------------------------------
  // Stream registers along the margins
  // ---------------------------------------------------------------------------

  // Column 0 of each stream is the head register of its ingress unit, which
  // holds a flit until it is dispatched. The registers of columns 1 and 2
  // move every cycle.
  logic [STREAMS-1:0][COLUMNS-1:0]        stage_valid;
  logic [STREAMS-1:0][COLUMNS-1:0][2:0]   stage_slice;
  logic [STREAMS-1:0][COLUMNS-1:0][4:0]   stage_slot;
  logic [STREAMS-1:0][COLUMNS-1:0][279:0] stage_data;
  logic [STREAMS-1:0][COLUMNS-1:1]        register_valid;
  logic [STREAMS-1:0][COLUMNS-1:1][2:0]   register_slice;
  logic [STREAMS-1:0][COLUMNS-1:1][4:0]   register_slot;
  logic [STREAMS-1:0][COLUMNS-1:1][279:0] register_data;
  logic [STREAMS-1:0][COLUMNS-2:0]        stage_east;
  logic [STREAMS-1:0][COLUMNS-2:0]        stage_east_load;

  // credit bits, 2(c - 1) + row for the slice of column c
  logic [STREAMS-1:0][3:0]                column1_credit_in;
  logic [STREAMS-1:0][3:0]                column1_credit;
  logic [STREAMS-1:0][1:0]                column2_credit_in;
  logic [STREAMS-1:0][1:0]                column2_credit;

  // merge-point credits by slice
  logic [SLICES-1:0][STREAMS-1:0]         merge_credit;

  always_comb begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      stage_valid[stream] = {register_valid[stream], dispatch_valid[stream]};
      stage_slice[stream] = {register_slice[stream], head_slice[stream]};
      stage_slot[stream]  = {register_slot[stream], head_slot[stream]};
      stage_data[stream]  = {register_data[stream], head_data[stream]};
    end
  end

  // The data of a column register loads with any flit that passes east, so
  // the credit check reaches only its valid bit.
  always_comb begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      stage_east[stream][0]      = dispatch_valid[stream] && column_of(head_slice[stream]) != 2'd0;
      stage_east_load[stream][0] = head_valid[stream] && column_of(head_slice[stream]) != 2'd0;
      stage_east[stream][1]      = stage_valid[stream][1] && column_of(stage_slice[stream][1]) == 2'd2;
      stage_east_load[stream][1] = stage_east[stream][1];
    end
  end

  for (genvar stream = 0; stream < STREAMS; stream++) begin : g_stream

    assign column2_credit_in[stream] = {merge_credit[5][stream], merge_credit[2][stream]};
    assign column1_credit_in[stream] = {column2_credit[stream], merge_credit[4][stream], merge_credit[1][stream]};

    assign credit_return[stream] = {column1_credit[stream][3], column1_credit[stream][1], merge_credit[3][stream],
                                    column1_credit[stream][2], column1_credit[stream][0], merge_credit[0][stream]};

  end

  ars_stream_stage #(
    .COLUMN (1)
  ) u_stream0_column1 (
    .core_clk      (core_clk),
    .core_reset    (core_reset),
    .flit_in_valid (stage_east[0][0]),
    .flit_in_load  (stage_east_load[0][0]),
    .flit_in_slice (stage_slice[0][0]),
    .flit_in_slot  (stage_slot[0][0]),
    .flit_in_data  (stage_data[0][0]),
    .flit_valid    (register_valid[0][1]),
    .flit_slice    (register_slice[0][1]),
    .flit_slot     (register_slot[0][1]),
    .flit_data     (register_data[0][1]),
    .credit_in     (column1_credit_in[0]),
    .credit_out    (column1_credit[0])
  );

  ars_stream_stage #(
    .COLUMN (2)
  ) u_stream0_column2 (
    .core_clk      (core_clk),
    .core_reset    (core_reset),
    .flit_in_valid (stage_east[0][1]),
    .flit_in_load  (stage_east_load[0][1]),
    .flit_in_slice (stage_slice[0][1]),
    .flit_in_slot  (stage_slot[0][1]),
    .flit_in_data  (stage_data[0][1]),
    .flit_valid    (register_valid[0][2]),
    .flit_slice    (register_slice[0][2]),
    .flit_slot     (register_slot[0][2]),
    .flit_data     (register_data[0][2]),
    .credit_in     (column2_credit_in[0]),
    .credit_out    (column2_credit[0])
  );

  ars_stream_stage #(
    .COLUMN (1)
  ) u_stream1_column1 (
    .core_clk      (core_clk),
    .core_reset    (core_reset),
    .flit_in_valid (stage_east[1][0]),
    .flit_in_load  (stage_east_load[1][0]),
    .flit_in_slice (stage_slice[1][0]),
    .flit_in_slot  (stage_slot[1][0]),
    .flit_in_data  (stage_data[1][0]),
    .flit_valid    (register_valid[1][1]),
    .flit_slice    (register_slice[1][1]),
    .flit_slot     (register_slot[1][1]),
    .flit_data     (register_data[1][1]),
    .credit_in     (column1_credit_in[1]),
    .credit_out    (column1_credit[1])
  );

  ars_stream_stage #(
    .COLUMN (2)
  ) u_stream1_column2 (
    .core_clk      (core_clk),
    .core_reset    (core_reset),
    .flit_in_valid (stage_east[1][1]),
    .flit_in_load  (stage_east_load[1][1]),
    .flit_in_slice (stage_slice[1][1]),
    .flit_in_slot  (stage_slot[1][1]),
    .flit_in_data  (stage_data[1][1]),
    .flit_valid    (register_valid[1][2]),
    .flit_slice    (register_slice[1][2]),
    .flit_slot     (register_slot[1][2]),
    .flit_data     (register_data[1][2]),
    .credit_in     (column2_credit_in[1]),
    .credit_out    (column2_credit[1])
  );

  // ---------------------------------------------------------------------------
  // Merge points in the middle channel
  // ---------------------------------------------------------------------------

  logic [SLICES-1:0][STREAMS-1:0]        drop_valid;
  logic [SLICES-1:0][STREAMS-1:0][4:0]   drop_slot;
  logic [SLICES-1:0][STREAMS-1:0][279:0] drop_data;

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int stream = 0; stream < STREAMS; stream++) begin
        drop_valid[slice][stream] = stage_valid[stream][slice % 3] && stage_slice[stream][slice % 3] == 3'(slice);
        drop_slot[slice][stream]  = stage_slot[stream][slice % 3];
        drop_data[slice][stream]  = stage_data[stream][slice % 3];
      end
    end
  end

  ars_merge u_merge0 (
    .core_clk        (core_clk),
    .core_reset      (core_reset),
    .arrival_valid   (drop_valid[0]),
    .arrival_slot    (drop_slot[0]),
    .arrival_data    (drop_data[0]),
    .slice_in_valid  (slice_in_valid[0]),
    .slice_in_slot   (slice_in_slot[0]),
    .slice_in_data   (slice_in_data[0]),
    .slice_in_credit (slice_in_credit[0]),
    .credit_return   (merge_credit[0])
  );

  ars_merge u_merge1 (
    .core_clk        (core_clk),
    .core_reset      (core_reset),
    .arrival_valid   (drop_valid[1]),
    .arrival_slot    (drop_slot[1]),
    .arrival_data    (drop_data[1]),
    .slice_in_valid  (slice_in_valid[1]),
    .slice_in_slot   (slice_in_slot[1]),
    .slice_in_data   (slice_in_data[1]),
    .slice_in_credit (slice_in_credit[1]),
    .credit_return   (merge_credit[1])
  );

  ars_merge u_merge2 (
    .core_clk        (core_clk),
    .core_reset      (core_reset),
    .arrival_valid   (drop_valid[2]),
    .arrival_slot    (drop_slot[2]),
    .arrival_data    (drop_data[2]),
    .slice_in_valid  (slice_in_valid[2]),
    .slice_in_slot   (slice_in_slot[2]),
    .slice_in_data   (slice_in_data[2]),
    .slice_in_credit (slice_in_credit[2]),
    .credit_return   (merge_credit[2])
  );

  ars_merge u_merge3 (
    .core_clk        (core_clk),
    .core_reset      (core_reset),
    .arrival_valid   (drop_valid[3]),
    .arrival_slot    (drop_slot[3]),
    .arrival_data    (drop_data[3]),
    .slice_in_valid  (slice_in_valid[3]),
    .slice_in_slot   (slice_in_slot[3]),
    .slice_in_data   (slice_in_data[3]),
    .slice_in_credit (slice_in_credit[3]),
    .credit_return   (merge_credit[3])
  );

  ars_merge u_merge4 (
    .core_clk        (core_clk),
    .core_reset      (core_reset),
    .arrival_valid   (drop_valid[4]),
    .arrival_slot    (drop_slot[4]),
    .arrival_data    (drop_data[4]),
    .slice_in_valid  (slice_in_valid[4]),
    .slice_in_slot   (slice_in_slot[4]),
    .slice_in_data   (slice_in_data[4]),
    .slice_in_credit (slice_in_credit[4]),
    .credit_return   (merge_credit[4])
  );

  ars_merge u_merge5 (
    .core_clk        (core_clk),
    .core_reset      (core_reset),
    .arrival_valid   (drop_valid[5]),
    .arrival_slot    (drop_slot[5]),
    .arrival_data    (drop_data[5]),
    .slice_in_valid  (slice_in_valid[5]),
    .slice_in_slot   (slice_in_slot[5]),
    .slice_in_data   (slice_in_data[5]),
    .slice_in_credit (slice_in_credit[5]),
    .credit_return   (merge_credit[5])
  );

endmodule
