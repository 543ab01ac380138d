// ============================================================================
// ars_tb.sv : self-checking top-level testbench of Riseland-ARS
// ============================================================================

`timescale 1ns / 1ps

module ars_tb;

  import ars_tb_pkg::*;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         core_clk;
  logic         rst_n;
  logic         cfg_rst_n;
  wire          cfg_phase;
  logic         tck;
  logic         tms;
  logic         tdi;
  wire          tdo;
  wire          tdo_en;
  logic         trst_n;
  logic         test_mode;
  logic         scan_en;

  logic [1:0]   ing_valid;
  wire  [1:0]   ing_ready;
  logic [303:0] ing_flit [2];

  wire          egr_valid;
  logic         egr_ready;
  wire  [287:0] egr_block;

  logic         s_axi_awvalid;
  wire          s_axi_awready;
  logic [15:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  wire          s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  wire          s_axi_bvalid;
  logic         s_axi_bready;
  wire  [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  wire          s_axi_arready;
  logic [15:0]  s_axi_araddr;
  wire          s_axi_rvalid;
  logic         s_axi_rready;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;

  ars_top dut (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .cfg_phase     (cfg_phase),
    .tck           (tck),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .tdo_en        (tdo_en),
    .trst_n        (trst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       ('0),
    .scan_out      (),
    .ing0_valid    (ing_valid[0]),
    .ing0_ready    (ing_ready[0]),
    .ing0_flit     (ing_flit[0]),
    .ing1_valid    (ing_valid[1]),
    .ing1_ready    (ing_ready[1]),
    .ing1_flit     (ing_flit[1]),
    .egr_valid     (egr_valid),
    .egr_ready     (egr_ready),
    .egr_block     (egr_block),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp)
  );

  // ==========================================================================
  // Run control
  // ==========================================================================

  string  test_name;
  longint cycle;
  longint watchdog_cycles;
  int     error_count;

  // Loops that call tasks also test finished: the simulator then cannot
  // unroll them at every inlined call, which keeps the compiled bench small.
  bit     finished;
  bit     checks_on;
  bit     scoreboard_on;
  bit     tap_checks_on;
  bit     random_streams;
  bit     random_axi;
  bit     random_tap;
  int     lanes;

  function automatic void fail(input string message);
    if (finished) begin
      return;
    end
    error_count++;
    if (error_count <= 20) begin
      $display("BENCH FAIL at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    end
  endfunction

  task automatic finish_run();
    if (finished) begin
      return;
    end
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    end
    finished = 1'b1;
    $finish;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  // ==========================================================================
  // Clocks and reset edge counts
  // ==========================================================================

  initial begin : core_clock
    real half_period;
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", half_period)) begin
      half_period = 0.9009;
    end
    half_period = half_period / 2.0;
    forever begin
      #(half_period);
      core_clk = ~core_clk;
    end
  end

  initial begin : tap_clock
    tck = 1'b0;
    forever begin
      #10.0;
      tck = ~tck;
    end
  end

  // edges since each reset input last changed, counted with its level at the edge
  int core_low_edges;
  int core_high_edges;
  int core_last_low;
  int cfg_low_edges;
  int cfg_high_edges;

  always @(posedge core_clk) begin
    cycle = cycle + 1;
    if (rst_n !== 1'b1) begin
      core_low_edges  = core_low_edges + 1;
      core_high_edges = 0;
    end else begin
      if (core_low_edges > 0) begin
        core_last_low = core_low_edges;
      end
      core_low_edges  = 0;
      core_high_edges = core_high_edges + 1;
    end
    if (cfg_rst_n !== 1'b1) begin
      cfg_low_edges  = cfg_low_edges + 1;
      cfg_high_edges = 0;
    end else begin
      cfg_low_edges  = 0;
      cfg_high_edges = cfg_high_edges + 1;
    end
  end

  // TAP controller states
  typedef enum int {
    TLR, RTI, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  tap_state_t tap_state;
  event       tap_update_dr_event;
  event       tap_select_dr_event;

  // One process serves every configuration access and one every TAP scan,
  // so the drivers are compiled once; callers wait for their request.
  bit          axi_request_write;
  logic [15:0] axi_request_address;
  logic [31:0] axi_request_data;
  logic [3:0]  axi_request_strobe;
  int          axi_requests;
  int          axi_served;
  int          axi_result_response;
  logic [31:0] axi_result_data;

  int          tap_request_kind;
  logic [63:0] tap_request_data;
  int          tap_request_length;
  int          tap_request_pause;
  logic [63:0] tap_result;
  int          tap_requests;
  int          tap_served;

  // ==========================================================================
  // Reference state
  // ==========================================================================

  // Flat queues with a slot field: unpacked arrays of queues of wide
  // elements read back wrong values in the simulator.
  typedef struct packed {
    int            slot;
    logic [1023:0] sums;
    logic          has_word;
    logic [287:0]  word;
  } expected_t;

  typedef struct packed {
    int            slot;
    logic [287:0]  word;
  } vector_word_t;

  // flit data other than a given flit is drawn when the flit is presented
  typedef struct packed {
    int           kind;
    int           slot;
    int           detail;
    logic [303:0] flit;
    int           round;
    longint       not_before;
    logic         manual;
  } flit_item_t;

  localparam int FLIT_GIVEN   = 0;
  localparam int FLIT_EXACT   = 1;
  localparam int FLIT_RANDOM  = 2;
  localparam int FLIT_SPECIAL = 3;

  flit_item_t    ingress_queue_0     [$];
  flit_item_t    ingress_queue_1     [$];
  vector_word_t  numerics_words      [$];

  int            fanin_model         [SLOTS];
  int            accumulated         [SLOTS];
  logic [1023:0] partial_sums        [SLOTS];
  int            rounds_done         [SLOTS];
  int            generated_count     [SLOTS];
  int            generated_rounds    [SLOTS];
  int            round_exponent      [SLOTS];
  expected_t     expected_blocks     [$];
  int            expected_count      [SLOTS];
  int            outstanding_blocks;
  int            value_count;
  logic [255:0]  lfsr_model          [SLICES];
  longint        err_fanin0_model    [SLICES];
  longint        err_deq_model       [SLICES];
  longint        err_nonfinite_model [SLICES];
  longint        err_slot_model      [2];
  bit            err_slot_known;
  longint        blocks_checked;

  // blocks of the reciprocal bias check, with the integer values of both flits
  typedef struct packed {
    int            slot;
    logic [255:0]  first;
    logic [255:0]  second;
  } bias_entry_t;

  // blocks with values or flags fixed by the test, checked besides the model
  typedef struct packed {
    int            slot;
    logic [255:0]  values;
    logic [31:0]   mask;
    logic [3:0]    flags;
    logic [3:0]    flags_mask;
  } directed_t;

  directed_t     directed_queue      [$];
  bit            directed_slot       [SLOTS];

  // slots whose blocks were lost to a core reset
  bit            stale_slot          [SLOTS];

`ifdef ARS_TB_SLICE_MONITOR
  // Flits in the order in which they entered their staging FIFOs, taken from
  // the slice pins, for runs in which every flit finishes a block.
  typedef struct packed {
    int slice;
    int slot;
  } staged_t;
`else
  // Flits in the order in which the ingress pins took them, for runs in
  // which every flit finishes a block. The top's ports do not show how the
  // two streams meet at a merge point, but a slice keeps the order of each
  // stream's own flits.
  typedef struct packed {
    int slice;
    int stream;
    int slot;
  } staged_t;

  // cycle in which the ingress pins last took a flit of each slot
  longint        taken_cycle         [SLOTS];
`endif

  staged_t       staged_order        [$];
  bit            staged_order_on;

  // a block that must leave egress after the block of another slot
  int            precede_slot        [SLOTS];

  bias_entry_t   bias_queue          [$];
  bit            bias_slot           [SLOTS];
  real           bias_deviation;
  real           bias_variance;
  int            bias_values;
  int            bias_blocks;

  // rst_n clears every slice register and loses all blocks in flight
  function automatic void model_core_reset();
    for (int slot = 0; slot < SLOTS; slot++) begin
      fanin_model[slot]      = 0;
      accumulated[slot]      = 0;
      rounds_done[slot]      = 0;
      generated_count[slot]  = 0;
      generated_rounds[slot] = 0;
      expected_count[slot]   = 0;
    end
    outstanding_blocks = 0;
    expected_blocks.delete();
    numerics_words.delete();
    for (int slice = 0; slice < SLICES; slice++) begin
      lfsr_model[slice]          = lfsr_reset_state();
      err_fanin0_model[slice]    = 0;
      err_deq_model[slice]       = 0;
      err_nonfinite_model[slice] = 0;
    end
    err_slot_known = 1'b0;
    ingress_queue_0.delete();
    ingress_queue_1.delete();
    bias_queue.delete();
    directed_queue.delete();
    staged_order.delete();
  endfunction

  function automatic int queue_size(input int stream);
    return (stream == 0) ? ingress_queue_0.size() : ingress_queue_1.size();
  endfunction

  function automatic flit_item_t queue_item(input int stream, input int index);
    return (stream == 0) ? ingress_queue_0[index] : ingress_queue_1[index];
  endfunction

  function automatic void queue_drop(input int stream, input int index);
    if (stream == 0) begin
      ingress_queue_0.delete(index);
    end else begin
      ingress_queue_1.delete(index);
    end
  endfunction

  function automatic void push_expected(input int slot, input logic [1023:0] sums, input bit has_word,
                                        input logic [287:0] word);
    expected_t entry;
    entry.slot     = slot;
    entry.sums     = sums;
    entry.has_word = has_word;
    entry.word     = word;
    expected_blocks.push_back(entry);
    expected_count[slot]++;
    outstanding_blocks++;
  endfunction

  function automatic void add_contribution(input int slot, input logic [303:0] flit);
    logic [1023:0] sums;
    bit            nonfinite_term;
    bit            nonfinite_sum;
    bit            has_word;
    logic [287:0]  word;
    int            slice;
    slice = slot % SLICES;
    sums  = accumulate_flit(partial_sums[slot], accumulated[slot] == 0, flit, value_count, nonfinite_term);
    if (nonfinite_term) begin
      err_deq_model[slice]++;
    end
    partial_sums[slot] = sums;
    accumulated[slot]++;
    if (accumulated[slot] >= fanin_model[slot]) begin
      nonfinite_sum = 1'b0;
      for (int index = 0; index < value_count; index++) begin
        nonfinite_sum = nonfinite_sum | fp32_nonfinite(sums[32*index +: 32]);
      end
      if (nonfinite_sum) begin
        err_nonfinite_model[slice]++;
      end
      has_word = 1'b0;
      word     = '0;
      for (int index = 0; index < numerics_words.size(); index++) begin
        if (numerics_words[index].slot == slot) begin
          has_word = 1'b1;
          word     = numerics_words[index].word;
          numerics_words.delete(index);
          break;
        end
      end
      push_expected(slot, sums, has_word, word);
      accumulated[slot] = 0;
    end
  endfunction

  function automatic void report_mismatch(input int slot, input logic [287:0] block,
                                          input logic [287:0] reference);
    int differing;
    int first;
    differing = 0;
    first     = -1;
    for (int index = 0; index < value_count; index++) begin
      if (block[8*index +: 8] !== reference[8*index +: 8]) begin
        differing++;
        if (first < 0) begin
          first = index;
        end
      end
    end
    fail($sformatf("block of slot %0d differs: scale %h flags %h, expected scale %h flags %h; %0d values differ, first %0d (%h, expected %h)",
                   slot, block[271:256], block[287:280], reference[271:256], reference[287:280],
                   differing, first, (first >= 0) ? block[8*first +: 8] : 8'h0,
                   (first >= 0) ? reference[8*first +: 8] : 8'h0));
  endfunction

  // Each value is A / S = first + second / 510 output steps, and the block
  // output must average to it. Deviations are signed by A, because a
  // reciprocal that is off by a factor biases every value away from or
  // towards zero.
  function automatic void bias_observe(input int slot, input logic [287:0] block);
    bias_entry_t entry;
    bit          found;
    real         ratio;
    real         fraction;
    int          output_value;
    found = 1'b0;
    for (int index = 0; index < bias_queue.size(); index++) begin
      if (bias_queue[index].slot == slot) begin
        entry = bias_queue[index];
        bias_queue.delete(index);
        found = 1'b1;
        break;
      end
    end
    if (!found) begin
      fail($sformatf("reciprocal bias: no values kept for slot %0d", slot));
      return;
    end
    bias_blocks++;
    if (block[271:256] !== 16'h3FFF) begin
      fail($sformatf("reciprocal bias: block scale %h, expected 3fff", block[271:256]));
      return;
    end
    output_value = int'($signed(block[7:0]));
    if (output_value != 127 && output_value != 126) begin
      fail($sformatf("reciprocal bias: a sum of 127 scales gives %0d", output_value));
    end
    output_value = int'($signed(block[15:8]));
    if (output_value != 100 && output_value != 99) begin
      fail($sformatf("reciprocal bias: a sum of exactly 100 scales gives %0d", output_value));
    end
    for (int index = 2; index < VALUES; index++) begin
      ratio        = real'(int'($signed(entry.first[8*index +: 8]))) +
                     real'(int'($signed(entry.second[8*index +: 8]))) / 510.0;
      fraction     = ratio - $floor(ratio);
      output_value = int'($signed(block[8*index +: 8]));
      if (real'(output_value) < $floor(ratio) || real'(output_value) > $floor(ratio) + 1.0) begin
        fail($sformatf("reciprocal bias: value %0d is %0d for %0.4f steps", index, output_value, ratio));
      end
      bias_variance = bias_variance + fraction * (1.0 - fraction);
      if (ratio > 0.0) begin
        bias_deviation = bias_deviation + (real'(output_value) - ratio);
      end else if (ratio < 0.0) begin
        bias_deviation = bias_deviation - (real'(output_value) - ratio);
      end
      bias_values++;
    end
  endfunction

  function automatic void directed_observe(input int slot, input logic [287:0] block);
    directed_t entry;
    bit        found;
    found = 1'b0;
    for (int index = 0; index < directed_queue.size(); index++) begin
      if (directed_queue[index].slot == slot) begin
        entry = directed_queue[index];
        directed_queue.delete(index);
        found = 1'b1;
        break;
      end
    end
    if (!found) begin
      fail($sformatf("no directed values kept for slot %0d", slot));
      return;
    end
    for (int index = 0; index < VALUES; index++) begin
      if (entry.mask[index] && block[8*index +: 8] !== entry.values[8*index +: 8]) begin
        fail($sformatf("slot %0d value %0d is %0d, expected %0d", slot, index,
                       $signed(block[8*index +: 8]), $signed(entry.values[8*index +: 8])));
        break;
      end
    end
    if ((block[283:280] & entry.flags_mask) !== (entry.flags & entry.flags_mask)) begin
      fail($sformatf("slot %0d flags %b, expected %b under mask %b", slot, block[283:280], entry.flags,
                     entry.flags_mask));
    end
  endfunction

  function automatic void push_directed(input int slot, input logic [255:0] values, input logic [31:0] mask,
                                        input logic [3:0] flags, input logic [3:0] flags_mask);
    directed_t entry;
    entry.slot       = slot;
    entry.values     = values;
    entry.mask       = mask;
    entry.flags      = flags;
    entry.flags_mask = flags_mask;
    directed_queue.push_back(entry);
    directed_slot[slot] = 1'b1;
  endfunction

`ifdef ARS_TB_SLICE_MONITOR
  // blocks of one slice leave in the order of their flits at the staging FIFO
  function automatic void staged_order_observe(input int slot);
    int slice;
    slice = slot % SLICES;
    for (int index = 0; index < staged_order.size(); index++) begin
      if (staged_order[index].slice == slice) begin
        if (staged_order[index].slot != slot) begin
          fail($sformatf("block of slot %0d leaves slice %0d before the block of slot %0d, whose flit entered the staging FIFO first",
                         slot, slice, staged_order[index].slot));
        end
        staged_order.delete(index);
        return;
      end
    end
    if (staged_order_on) begin
      fail($sformatf("block of slot %0d, but no flit of slice %0d was seen entering its staging FIFO", slot, slice));
    end
  endfunction
`else
  // blocks of one slice from one stream leave in the order of their flits
  function automatic void staged_order_observe(input int slot);
    int found;
    found = -1;
    for (int index = 0; index < staged_order.size(); index++) begin
      if (staged_order[index].slot == slot) begin
        found = index;
        break;
      end
    end
    if (found < 0) begin
      if (staged_order_on) begin
        fail($sformatf("block of slot %0d, but no flit of it was taken at the ingress pins", slot));
      end
      return;
    end
    for (int index = 0; index < found; index++) begin
      if (staged_order[index].slice == staged_order[found].slice &&
          staged_order[index].stream == staged_order[found].stream) begin
        fail($sformatf("block of slot %0d leaves slice %0d before the block of slot %0d, which stream %0d sent first",
                       slot, staged_order[found].slice, staged_order[index].slot, staged_order[found].stream));
        break;
      end
    end
    staged_order.delete(found);
  endfunction

  function automatic void staged_order_taken(input int stream, input int slot);
    staged_t staged;
    taken_cycle[slot] = cycle;
    if (staged_order_on) begin
      staged.slice  = slot % SLICES;
      staged.stream = stream;
      staged.slot   = slot;
      staged_order.push_back(staged);
    end
  endfunction
`endif

  task automatic check_block(input logic [287:0] block);
    int           slot;
    int           slice;
    expected_t    entry;
    logic [287:0] model;
    logic [287:0] reference;
    logic [255:0] state;
    slot = int'(block[279:272]);
    if (slot >= SLOTS) begin
      fail($sformatf("block with nonexistent slot %0d", slot));
      return;
    end
    if (stale_slot[slot]) begin
      fail($sformatf("block of slot %0d from before the core reset leaves egress after it", slot));
      return;
    end
    if (expected_count[slot] == 0) begin
      fail($sformatf("unexpected block for slot %0d", slot));
      return;
    end
    if (precede_slot[slot] >= 0) begin
      if (expected_count[precede_slot[slot]] > 0) begin
        fail($sformatf("block of slot %0d leaves before the block of slot %0d, whose flit the merge point sends first",
                       slot, precede_slot[slot]));
      end
      precede_slot[slot] = -1;
    end
    staged_order_observe(slot);
    for (int index = 0; index < expected_blocks.size(); index++) begin
      if (expected_blocks[index].slot == slot) begin
        entry = expected_blocks[index];
        expected_blocks.delete(index);
        break;
      end
    end
    expected_count[slot]--;
    outstanding_blocks--;
    slice = slot % SLICES;
    model = finish_block(entry.sums, slot, lanes, value_count, lfsr_model[slice], state);
    lfsr_model[slice] = state;
    reference = entry.has_word ? entry.word : model;
    if (block !== reference) begin
      report_mismatch(slot, block, reference);
    end
    if (bias_slot[slot]) begin
      bias_observe(slot, block);
    end
    if (directed_slot[slot]) begin
      directed_observe(slot, block);
    end
    rounds_done[slot]++;
    blocks_checked++;
  endtask

  // ==========================================================================
  // Ingress driver
  // ==========================================================================

  flit_item_t ingress_item  [2];
  bit [1:0]   ingress_pending;
  bit [1:0]   ingress_enable;
  int         valid_percent [2];
  longint     accepted_flits [2];
  longint     accepted_cycle [2];
  longint     accepted_contributions;
  int         stall_run [2];
  int         longest_stall [2];

  // throughput window
  bit         window_enabled;
  bit         window_open;
  bit         window_closed;
  longint     window_threshold;
  longint     window_start_cycle;
  longint     window_start_count;
  longint     window_end_cycle;
  longint     window_end_count;
  real        window_start_ns;
  real        window_end_ns;

  function automatic logic [303:0] random_flit_bits();
    logic [303:0] bits;
    for (int word = 0; word < 10; word++) begin
      bits[32*word +: 32] = $urandom();
    end
    return bits;
  endfunction

  task automatic accept_flit(input int stream, input flit_item_t item);
    int slot;
    int slice;
    accepted_flits[stream]++;
    accepted_cycle[stream] = cycle + 1;
    if (!scoreboard_on) begin
      return;
    end
    slot = int'(item.flit[287:280]);
    if (slot >= SLOTS) begin
      err_slot_model[stream]++;
      return;
    end
    slice = slot % SLICES;
    if (fanin_model[slot] == 0) begin
      err_fanin0_model[slice]++;
      return;
    end
    accepted_contributions++;
    if (window_enabled && !window_open && accepted_contributions >= window_threshold) begin
      window_open        = 1'b1;
      window_start_cycle = cycle;
      window_start_count = accepted_contributions;
      window_start_ns    = $realtime;
    end
    if (!item.manual) begin
      add_contribution(slot, item.flit);
    end
`ifndef ARS_TB_SLICE_MONITOR
    staged_order_taken(stream, slot);
`endif
  endtask

  function automatic bit item_ready(input flit_item_t item);
    int slot;
    slot = item.slot;
    if (cycle < item.not_before) begin
      return 1'b0;
    end
    if (item.round >= 0 && slot < SLOTS && rounds_done[slot] < item.round) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // With lookahead on, a flit that must wait for an earlier round lets a
  // later flit of another slot go first, so flits of one slot keep their
  // order. Without it only the first flit of the queue is presented.
  localparam int LOOKAHEAD = 16;

  bit ingress_lookahead;

  function automatic int ready_index(input int stream);
    int         skipped [LOOKAHEAD];
    bit         blocked;
    flit_item_t item;
    for (int index = 0; index < queue_size(stream) && index < LOOKAHEAD; index++) begin
      item    = queue_item(stream, index);
      blocked = 1'b0;
      for (int previous = 0; previous < index; previous++) begin
        blocked = blocked | (skipped[previous] == item.slot);
      end
      if (!blocked && item_ready(item)) begin
        return index;
      end
      if (!ingress_lookahead) begin
        return -1;
      end
      skipped[index] = item.slot;
    end
    return -1;
  endfunction

  task automatic ingress_cycle();
    flit_item_t item;
    int         index;
    for (int stream = 0; stream < 2; stream++) begin
      if (ingress_pending[stream]) begin
        accept_flit(stream, ingress_item[stream]);
        ing_valid[stream]       = 1'b0;
        ingress_pending[stream] = 1'b0;
      end
      if (random_streams) begin
        ing_valid[stream] = 1'($urandom_range(1));
        ing_flit[stream]  = random_flit_bits();
      end else begin
        if (!ing_valid[stream] && ingress_enable[stream] && queue_size(stream) > 0) begin
          index = ready_index(stream);
          if (index >= 0 && $urandom_range(99) < valid_percent[stream]) begin
            item = queue_item(stream, index);
            queue_drop(stream, index);
            item.flit            = materialize(item);
            ingress_item[stream] = item;
            ing_valid[stream]    = 1'b1;
            ing_flit[stream]     = item.flit;
          end
        end
        if (!ing_valid[stream]) begin
          ing_flit[stream] = random_flit_bits();
        end
      end
      ingress_pending[stream] = ing_valid[stream] && (ing_ready[stream] === 1'b1);
      if (ing_valid[stream] && ing_ready[stream] !== 1'b1) begin
        stall_run[stream]++;
        if (stall_run[stream] > longest_stall[stream]) begin
          longest_stall[stream] = stall_run[stream];
        end
      end else begin
        stall_run[stream] = 0;
      end
    end
    if (window_open && !window_closed) begin
      for (int stream = 0; stream < 2; stream++) begin
        if (queue_size(stream) == 0 && !ing_valid[stream] && !window_closed) begin
          window_closed    = 1'b1;
          window_end_cycle = cycle;
          window_end_count = accepted_contributions;
          window_end_ns    = $realtime;
        end
      end
    end
  endtask

  // a contribution is gated on the rounds before it when both streams feed its slot
  task automatic queue_flit(input int stream, input int kind, input int slot, input int detail,
                            input logic [303:0] flit, input bit gated, input longint not_before,
                            input bit manual);
    flit_item_t item;
    if (kind == FLIT_GIVEN) begin
      slot = int'(flit[287:280]);
    end
    if (kind == FLIT_EXACT && slot < SLOTS && generated_count[slot] == 0) begin
      round_exponent[slot] = int'($urandom_range(100)) - 60;
    end
    item.kind       = kind;
    item.slot       = slot;
    item.detail  = (kind == FLIT_EXACT) ? round_exponent[slot % SLOTS] + int'($urandom_range(4)) : detail;
    item.flit       = flit;
    item.round      = -1;
    item.not_before = not_before;
    item.manual     = manual;
    if (slot < SLOTS && fanin_model[slot] > 0) begin
      if (gated) begin
        item.round = generated_rounds[slot];
      end
      generated_count[slot]++;
      if (generated_count[slot] >= fanin_model[slot]) begin
        generated_count[slot] = 0;
        generated_rounds[slot]++;
      end
    end
    if (stream == 0) begin
      ingress_queue_0.push_back(item);
    end else begin
      ingress_queue_1.push_back(item);
    end
  endtask

  task automatic queue_exact(input int stream, input int slot);
    queue_flit(stream, FLIT_EXACT, slot, 0, '0, 1'b1, 0, 1'b0);
  endtask

  task automatic queue_random(input int stream, input int slot, input longint not_before = 0);
    queue_flit(stream, FLIT_RANDOM, slot, 0, '0, 1'b0, not_before, 1'b0);
  endtask

  task automatic queue_special(input int stream, input int slot, input int kind);
    queue_flit(stream, FLIT_SPECIAL, slot, kind, '0, 1'b0, 0, 1'b0);
  endtask

  task automatic queue_given(input int stream, input logic [303:0] flit, input longint not_before = 0,
                             input bit manual = 1'b0);
    queue_flit(stream, FLIT_GIVEN, 0, 0, flit, 1'b0, not_before, manual);
  endtask

  // held by the bench until the design takes it
  task automatic force_present(input int stream, input logic [303:0] flit);
    ingress_item[stream].kind       = FLIT_GIVEN;
    ingress_item[stream].slot       = int'(flit[287:280]);
    ingress_item[stream].detail     = 0;
    ingress_item[stream].flit       = flit;
    ingress_item[stream].round      = -1;
    ingress_item[stream].not_before = 0;
    ingress_item[stream].manual     = 1'b0;
    ing_valid[stream]               = 1'b1;
    ing_flit[stream]                = flit;
    ingress_pending[stream]         = ing_ready[stream] === 1'b1;
  endtask

  // ==========================================================================
  // Test data
  // ==========================================================================

  function automatic logic [303:0] make_flit(input int slot, input logic [255:0] values,
                                             input logic [15:0] scale, input logic [7:0] zero_point);
    logic [303:0] flit;
    flit[255:0]   = values;
    flit[271:256] = scale;
    flit[279:272] = zero_point;
    flit[287:280] = 8'(slot);
    flit[303:288] = 16'($urandom());
    return flit;
  endfunction

  function automatic logic [255:0] random_values();
    logic [255:0] values;
    for (int word = 0; word < 8; word++) begin
      values[32*word +: 32] = $urandom();
    end
    return values;
  endfunction

  // Scales of 4 significant bits spanning 2^4 in one round keep every partial
  // sum of up to 8 terms within 24 bits, so the sum is exact in any order.
  function automatic logic [303:0] exact_flit(input int slot, input int exponent);
    logic [15:0] scale;
    scale = {1'($urandom_range(1)), 8'(exponent + 127), 7'($urandom_range(7) * 16)};
    return make_flit(slot, random_values(), scale, 8'($urandom()));
  endfunction

  // rounded sums: the slot must be fed from one stream, so the order is known
  function automatic logic [303:0] random_flit(input int slot);
    logic [255:0] values;
    logic [15:0]  scale;
    logic [7:0]   zero_point;
    int           choice;
    values     = random_values();
    zero_point = 8'($urandom());
    scale      = {1'($urandom_range(1)), 8'(127 - 30 + $urandom_range(60)), 7'($urandom())};
    choice     = int'($urandom_range(99));
    if (choice < 2) begin
      scale = 16'h0000;
    end else if (choice < 4) begin
      values = {32{zero_point}};
    end else if (choice < 8) begin
      for (int index = 0; index < value_count; index++) begin
        if ($urandom_range(3) == 0) begin
          values[8*index +: 8] = zero_point;
        end
      end
    end
    return make_flit(slot, values, scale, zero_point);
  endfunction

  function automatic logic [303:0] special_flit(input int slot, input int kind);
    logic [255:0] values;
    logic [15:0]  scale;
    values = random_values();
    case (kind)
      0:       scale = 16'h7F80;
      1:       scale = 16'hFF80;
      2:       scale = 16'h7FC1;
      3:       scale = 16'h7F00;
      4:       scale = 16'h0001;
      default: scale = 16'h0000;
    endcase
    return make_flit(slot, values, scale, 8'($urandom()));
  endfunction

  function automatic logic [303:0] materialize(input flit_item_t item);
    case (item.kind)
      FLIT_GIVEN:  return item.flit;
      FLIT_EXACT:  return exact_flit(item.slot, item.detail);
      FLIT_RANDOM: return random_flit(item.slot);
      default:     return special_flit(item.slot, item.detail);
    endcase
  endfunction

  // slot ownership used by runs with rounded sums
  function automatic int owner_stream(input int slot);
    return (slot / SLICES) % 2;
  endfunction

  function automatic int random_owned_slot(input int stream, input int first, input int count);
    int slot;
    do begin
      slot = first + int'($urandom_range(count - 1));
    end while (owner_stream(slot) != stream);
    return slot;
  endfunction

  // ==========================================================================
  // Egress order after a hold
  // ==========================================================================

  // A window opens when egr_ready rises after a hold in which every block of
  // the window was fed to the slices at fan-in 1 and had time to settle, at
  // most SLICE_WAITING per slice besides those in egress. Decisions leave
  // egress in their own order and nothing else arrives, so the bench knows
  // how many blocks every slice holds at each decision of the window.
  //
  // Checked on every block of the window: the EGRESS_HELD blocks that the
  // FIFO and the output register hold leave back to back from the release,
  // all from the slice given a head start when the fill had one, and every
  // later block leaves in the next cycle and comes from the first slice
  // after the previous block's slice that still holds blocks. That is strict
  // rotation while every slice waits. The scoreboard checks each block's
  // data, its order within the slice and that none is lost or repeated.
  //
  // Not checked: the order of the held blocks of a fill without a head
  // start (they were decided while the slices filled), the cycle of each
  // decision and grant, the waiting counts and credits themselves, and the
  // order while blocks still arrive in the slices (outside the windows).
  // FIFO entries and the output register, output buffer entries and the launch register
  localparam int EGRESS_HELD   = 8;
  localparam int SLICE_WAITING = 15;

  bit     order_armed;
  bit     order_open;
  int     order_first;
  int     order_waiting [SLICES];
  int     order_taken;
  int     order_last;
  longint order_release;
  longint order_blocks;
  int     order_windows;

  function automatic int order_remaining();
    int total;
    total = 0;
    for (int slice = 0; slice < SLICES; slice++) begin
      total += order_waiting[slice];
    end
    return total;
  endfunction

  function automatic void order_open_window();
    order_armed   = 1'b0;
    order_open    = 1'b1;
    order_taken   = 0;
    order_release = cycle;
    if (egr_valid !== 1'b1) begin
      fail("no block waits on egress when egr_ready rises after a hold");
      order_open = 1'b0;
    end
    if (outstanding_blocks != order_remaining()) begin
      fail($sformatf("%0d blocks outstanding at the release, but the fill gave %0d", outstanding_blocks,
                     order_remaining()));
      order_open = 1'b0;
    end
  endfunction

  function automatic void order_observe(input logic [287:0] block);
    int slice;
    int expected;
    int candidate;
    slice = int'(block[279:272]) % SLICES;
    if (cycle != order_release + longint'(order_taken)) begin
      fail($sformatf("block %0d after the hold leaves egress in cycle %0d, not back to back from the release in cycle %0d",
                     order_taken + 1, cycle, order_release));
      order_open = 1'b0;
      return;
    end
    if (order_taken < EGRESS_HELD) begin
      if (order_first >= 0 && slice != order_first) begin
        fail($sformatf("held block %0d comes from slice %0d, but only slice %0d had blocks while egress filled",
                       order_taken + 1, slice, order_first));
        order_open = 1'b0;
        return;
      end
    end else begin
      expected = -1;
      for (int step = 1; step <= SLICES; step++) begin
        candidate = (order_last + step) % SLICES;
        if (order_waiting[candidate] > 0) begin
          expected = candidate;
          break;
        end
      end
      if (slice != expected) begin
        fail($sformatf("block %0d after the hold comes from slice %0d, but the round robin after slice %0d picks slice %0d (waiting %0d %0d %0d %0d %0d %0d)",
                       order_taken + 1, slice, order_last, expected, order_waiting[0], order_waiting[1],
                       order_waiting[2], order_waiting[3], order_waiting[4], order_waiting[5]));
        order_open = 1'b0;
        return;
      end
    end
    if (order_waiting[slice] == 0) begin
      fail($sformatf("more blocks of slice %0d after the hold than the fill gave", slice));
      order_open = 1'b0;
      return;
    end
    order_waiting[slice]--;
    order_last = slice;
    order_taken++;
    order_blocks++;
    if (order_remaining() == 0) begin
      order_open = 1'b0;
      order_windows++;
    end
  endfunction

  // ==========================================================================
  // Egress receiver
  // ==========================================================================

  bit           egress_pending;
  logic [287:0] egress_pending_block;
  int           egress_mode;
  int           egress_stall_percent;
  int           egress_long_stall;
  int           egress_hold_left;
  bit           egress_pattern_on;
  bit           egress_run_high;
  int           egress_run_left;

  localparam int EGRESS_READY  = 0;
  localparam int EGRESS_RANDOM = 1;
  localparam int EGRESS_HOLD   = 2;
  localparam int EGRESS_SCRIPT = 3;

  // low runs of the random pattern, around the FIFO depth of 7
  localparam int PATTERN_LOWS [12] = '{1, 1, 2, 2, 3, 5, 6, 7, 8, 9, 15, 40};

  task automatic egress_cycle();
    if (egress_pending) begin
      check_block(egress_pending_block);
      egress_pending = 1'b0;
    end
    if (random_streams) begin
      egr_ready = 1'($urandom_range(1));
      return;
    end
    case (egress_mode)
      EGRESS_READY: begin
        egr_ready = 1'b1;
      end
      EGRESS_RANDOM: begin
        if (egress_long_stall > 0) begin
          egress_long_stall--;
          egr_ready = 1'b0;
        end else if ($urandom_range(999) < 4) begin
          egress_long_stall = int'($urandom_range(200, 20));
          egr_ready         = 1'b0;
        end else begin
          egr_ready = ($urandom_range(99) >= egress_stall_percent);
        end
      end
      EGRESS_SCRIPT: begin
        if (egress_hold_left > 0) begin
          egress_hold_left--;
          egr_ready = 1'b0;
        end else if (egress_pattern_on) begin
          if (egress_run_left == 0) begin
            egress_run_high = !egress_run_high;
            egress_run_left = egress_run_high ? int'($urandom_range(12, 1)) :
                                                PATTERN_LOWS[$urandom_range(11)];
          end
          egress_run_left--;
          egr_ready = egress_run_high;
        end else begin
          egr_ready = 1'b1;
        end
      end
      default: begin
        egr_ready = 1'b0;
      end
    endcase
    if (rst_n !== 1'b1) begin
      order_armed = 1'b0;
      order_open  = 1'b0;
    end
    if (order_armed && egr_ready) begin
      order_open_window();
    end
    if (scoreboard_on && egr_valid === 1'b1 && egr_ready) begin
      egress_pending       = 1'b1;
      egress_pending_block = egr_block;
      if (order_open) begin
        order_observe(egr_block);
      end
    end
  endtask

  // ==========================================================================
  // Output monitors
  // ==========================================================================

  logic [40:0]  axi_outputs_previous;
  bit           cfg_phase_alternating;
  logic         cfg_phase_previous;
  bit           capture_previous;
  bit           capture_stop_reported;
  bit           egress_previous_judged;
  logic         egr_valid_previous;
  logic         egr_ready_previous;
  logic [287:0] egr_block_previous;

  task automatic monitor_cycle();
    logic [40:0] axi_outputs;
    bit          core_reset_held;
    bit          core_reset_recent;
    bit          cfg_reset_held;
    axi_outputs       = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready,
                         s_axi_rvalid, s_axi_rdata, s_axi_rresp};
    core_reset_held   = core_low_edges >= 4;
    core_reset_recent = core_high_edges >= 1 && core_high_edges <= 2 && core_last_low >= 4;
    cfg_reset_held    = cfg_low_edges >= 5;
    if (checks_on) begin
      if ($isunknown({ing_ready, egr_valid, cfg_phase, s_axi_awready, s_axi_wready, s_axi_bvalid,
                      s_axi_arready, s_axi_rvalid})) begin
        fail("a control output is unknown");
      end

      // core reset
      if (core_reset_held || core_reset_recent) begin
        if (ing_ready !== 2'b00) begin
          fail("ingress ready during the core reset");
        end
        if (egr_valid !== 1'b0) begin
          fail("egr_valid during the core reset");
        end
      end
      if (core_reset_held && {s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b000) begin
        fail("the configuration slave takes an access during the core reset");
      end

      // configuration reset, outside scan capture
      if (cfg_reset_held && test_mode === 1'b0) begin
        if ({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b00000) begin
          fail("configuration port ready or valid during the configuration reset");
        end
        if (cfg_phase !== 1'b1) begin
          fail("cfg_phase low while the configuration reset holds the gate open");
        end
      end

      // scan capture, where cfg_clk divides by two through a configuration reset
      if (capture_previous && test_mode === 1'b1 && scan_en === 1'b0 && cfg_phase === 1'b1 &&
          cfg_phase_previous === 1'b1) begin
        fail("cfg_clk on two consecutive core_clk edges in scan capture");
      end
      if (capture_previous && test_mode === 1'b1 && scan_en === 1'b0 && cfg_phase === 1'b0 &&
          cfg_phase_previous === 1'b0 && !capture_stop_reported) begin
        fail($sformatf("cfg_clk stops in scan capture, cfg_rst_n %b: cfg_phase low in two consecutive cycles",
                       cfg_rst_n));
        capture_stop_reported = 1'b1;
      end

      // cfg_clk period after the configuration reset
      if (cfg_low_edges == 0 && cfg_high_edges >= 1) begin
        if (cfg_phase_alternating) begin
          if (cfg_phase === cfg_phase_previous) begin
            fail($sformatf("cfg_phase %b in two consecutive cycles: a cfg_clk period is not 1.8018 ns",
                           cfg_phase));
          end
        end else if (cfg_high_edges > 6) begin
          fail("cfg_clk still runs at the core_clk rate six cycles after the configuration reset");
        end
      end

      // configuration outputs move only in cycles that begin with a cfg_clk edge
      if (axi_outputs !== axi_outputs_previous && cfg_phase !== 1'b1) begin
        fail("a configuration port output changed in a cycle without a cfg_clk edge");
      end
      if (s_axi_awready !== s_axi_wready) begin
        fail("s_axi_awready and s_axi_wready differ");
      end

      // egress block held until it is taken
      if (egress_previous_judged && egr_valid_previous === 1'b1 && egr_ready_previous === 1'b0 &&
          core_low_edges < 3) begin
        if (egr_valid !== 1'b1 || egr_block !== egr_block_previous) begin
          fail("egr_valid or egr_block changed while egr_ready was low");
        end
      end
    end

    // Alternation is judged from the first cycle without a cfg_clk edge
    // after the release.
    if (cfg_low_edges > 0) begin
      cfg_phase_alternating = 1'b0;
    end else if (cfg_phase === 1'b0 && cfg_phase_previous === 1'b1) begin
      cfg_phase_alternating = 1'b1;
    end
    if (cfg_phase === 1'b1) begin
      capture_stop_reported = 1'b0;
    end
    cfg_phase_previous   = cfg_phase;
    axi_outputs_previous = axi_outputs;
    capture_previous     = test_mode === 1'b1 && scan_en === 1'b0;
  endtask

  // lengths of the egr_ready low runs that the scripted receiver drives
  int ready_low_run;
  int ready_low_flight;
  int ready_low_last;
  int ready_low_last_flight;
  int ready_low_histogram [int];

  task automatic ready_run_cycle();
    if (egress_mode != EGRESS_SCRIPT) begin
      ready_low_run = 0;
      return;
    end
    if (egr_ready === 1'b0) begin
      if (ready_low_run == 0) begin
        ready_low_flight = int'(egr_valid === 1'b1);
      end
      ready_low_run++;
    end else if (ready_low_run > 0) begin
      ready_low_last        = ready_low_run;
      ready_low_last_flight = ready_low_flight;
      if (ready_low_histogram.exists(ready_low_run)) begin
        ready_low_histogram[ready_low_run]++;
      end else begin
        ready_low_histogram[ready_low_run] = 1;
      end
      ready_low_run = 0;
    end
  endtask

  // ==========================================================================
  // Core reset with a flit in a given register
  // ==========================================================================

  // core reset asserted by the model once a register holds a flit
  localparam int HOLD_STAGE    = 0;
  localparam int HOLD_EXCHANGE = 1;
  localparam int HOLD_OWN_ROW  = 2;

  int           reset_hold_kind;
  int           reset_hold_slice;
  int           reset_hold_busy;
  bit [SLICES-1:0] reset_stages;
  bit [SLICES-1:0] reset_exchange;
  bit [SLICES-1:0] reset_own_row;

  // The monitor reads the slice pins inside the design, so it is compiled
  // only with ARS_TB_SLICE_MONITOR. Without it the bench sees the top's
  // ports alone.
`ifdef ARS_TB_SLICE_MONITOR

  // ==========================================================================
  // Slice ingress pins
  // ==========================================================================

  // The slice is a hard macro, so these pins keep their names in the
  // netlists.
  wire [SLICES-1:0]        pin_reset_n;
  wire [SLICES-1:0]        pin_north_row;
  wire [SLICES-1:0][2:0]   pin_row_in;
  wire [SLICES-1:0][2:0]   pin_cross_in;
  wire [SLICES-1:0][4:0]   pin_slot_in;
  wire [SLICES-1:0][279:0] pin_data_in;
  wire [SLICES-1:0][1:0]   pin_row_out;
  wire [SLICES-1:0][1:0]   pin_cross_out;
  wire [SLICES-1:0][4:0]   pin_slot_out;
  wire [SLICES-1:0][279:0] pin_data_out;
  wire [SLICES-1:0]        pin_exchange_out_valid;
  wire [SLICES-1:0][4:0]   pin_exchange_out_slot;
  wire [SLICES-1:0][279:0] pin_exchange_out_data;
  wire [SLICES-1:0]        pin_exchange_in_valid;
  wire [SLICES-1:0][4:0]   pin_exchange_in_slot;
  wire [SLICES-1:0][279:0] pin_exchange_in_data;
  wire [SLICES-1:0]        pin_credit_row;
  wire [SLICES-1:0]        pin_credit_cross;

`define ARS_TB_SLICE_PINS(index) \
  assign pin_reset_n[index]            = dut.u_slice``index``.rst_n; \
  assign pin_north_row[index]          = dut.u_slice``index``.north_row; \
  assign pin_row_in[index]             = dut.u_slice``index``.flit_in_row; \
  assign pin_cross_in[index]           = dut.u_slice``index``.flit_in_cross; \
  assign pin_slot_in[index]            = dut.u_slice``index``.flit_in_slot; \
  assign pin_data_in[index]            = dut.u_slice``index``.flit_in_data; \
  assign pin_row_out[index]            = dut.u_slice``index``.flit_out_row; \
  assign pin_cross_out[index]          = dut.u_slice``index``.flit_out_cross; \
  assign pin_slot_out[index]           = dut.u_slice``index``.flit_out_slot; \
  assign pin_data_out[index]           = dut.u_slice``index``.flit_out_data; \
  assign pin_exchange_out_valid[index] = dut.u_slice``index``.cross_out_valid; \
  assign pin_exchange_out_slot[index]  = dut.u_slice``index``.cross_out_slot; \
  assign pin_exchange_out_data[index]  = dut.u_slice``index``.cross_out_data; \
  assign pin_exchange_in_valid[index]  = dut.u_slice``index``.cross_in_valid; \
  assign pin_exchange_in_slot[index]   = dut.u_slice``index``.cross_in_slot; \
  assign pin_exchange_in_data[index]   = dut.u_slice``index``.cross_in_data; \
  assign pin_credit_row[index]         = dut.u_slice``index``.in_credit_row; \
  assign pin_credit_cross[index]       = dut.u_slice``index``.in_credit_cross;

  `ARS_TB_SLICE_PINS(0)
  `ARS_TB_SLICE_PINS(1)
  `ARS_TB_SLICE_PINS(2)
  `ARS_TB_SLICE_PINS(3)
  `ARS_TB_SLICE_PINS(4)
  `ARS_TB_SLICE_PINS(5)

`undef ARS_TB_SLICE_PINS

  // The merge point is read directly only in RTL runs, which define
  // ARS_TB_RTL_PROBES. A netlist has no such instance.
`ifdef ARS_TB_RTL_PROBES
  wire [SLICES-1:0][1:0]   probe_arrival;
  wire [SLICES-1:0][1:0]   probe_valid;
  wire [SLICES-1:0][1:0]   probe_take;
  wire [SLICES-1:0]        probe_push;

`define ARS_TB_MERGE_PROBES(index) \
  assign probe_arrival[index] = dut.u_slice``index``.u_merge.arrival; \
  assign probe_valid[index]   = dut.u_slice``index``.u_merge.entry_valid; \
  assign probe_take[index]    = dut.u_slice``index``.u_merge.take; \
  assign probe_push[index]    = dut.u_slice``index``.u_merge.push_valid;

  `ARS_TB_MERGE_PROBES(0)
  `ARS_TB_MERGE_PROBES(1)
  `ARS_TB_MERGE_PROBES(2)
  `ARS_TB_MERGE_PROBES(3)
  `ARS_TB_MERGE_PROBES(4)
  `ARS_TB_MERGE_PROBES(5)

`undef ARS_TB_MERGE_PROBES
`endif

  // ==========================================================================
  // Ingress chain and merge point model
  // ==========================================================================

  // Each slice's chain stage and merge point are followed from its pins. The
  // stage holds the flit_in pins of the cycle before, entry 0 takes the
  // stage's flit for this slice and entry 1 the exchange input, and the
  // pointer follows the order rule of the Riseland-ARS interface, section
  // 5.2. Entry 0 carries stream 0 in the south row and stream 1 in the north
  // row. The model is armed by the first reset it sees, so a random start is
  // never judged.
  bit           slice_armed          [SLICES];
  bit           slice_pin_high       [SLICES];
  bit           slice_pin_low        [SLICES];
  bit           slice_running        [SLICES];
  bit           slice_held           [SLICES];
  logic [2:0]   stage_row            [SLICES];
  logic [2:0]   stage_cross          [SLICES];
  logic [4:0]   stage_slot           [SLICES];
  logic [279:0] stage_data           [SLICES];
  bit           stage_loaded         [SLICES];
  bit   [1:0]   entry_arrival        [SLICES];
  bit   [1:0]   entry_valid          [SLICES];
  bit   [1:0]   entry_take           [SLICES];
  bit           entry_pointer        [SLICES];
  logic [4:0]   entry_slot           [2 * SLICES];
  bit           merge_sent           [SLICES];

  // pins of the previous cycle
  bit   [2:0]   last_row_in          [SLICES];
  bit   [2:0]   last_cross_in        [SLICES];
  logic [4:0]   last_slot_in         [SLICES];
  logic [279:0] last_data_in         [SLICES];
  logic [4:0]   last_exchange_slot   [SLICES];

  // staging entries by filling entry, in FIFO order, for the credit pins
  typedef struct packed {
    int slice;
    int entry;
  } credit_tag_t;

  credit_tag_t  credit_tags          [$];

  // flits of each stream sent to each slice whose credit has not left it,
  // and the most that one stream has had at once
  localparam int SLICE_CREDITS = 4;

  int           flits_unreturned     [2 * SLICES];
  int           unreturned_peak      [2 * SLICES];

  // both entries filled in one cycle, and the stream that went first by row
  // (south stream 0, south stream 1, north stream 0, north stream 1)
  int           merge_meetings       [SLICES];
  bit           meeting_pending      [SLICES];
  int           meeting_first        [4];

`ifdef ARS_TB_RTL_PROBES
  bit   [1:0]   probe_waiting        [SLICES];
`endif

  function automatic int entry_stream(input int slice, input int entry);
    return (slice >= 3) ? 1 - entry : entry;
  endfunction

  function automatic void model_stage_and_merge(input int slice);
    bit running;
    running = slice_running[slice];

    // entry data loads whenever a flit arrives, as their gates do
    if (entry_arrival[slice][0]) begin
      entry_slot[2 * slice] = stage_slot[slice];
    end
    if (entry_arrival[slice][1]) begin
      entry_slot[2 * slice + 1] = last_exchange_slot[slice];
    end
    if (!running) begin
      entry_valid[slice]   = 2'b00;
      entry_pointer[slice] = (slice >= 3);
      merge_sent[slice]    = 1'b0;
      slice_armed[slice]   = slice_armed[slice] | slice_held[slice];
    end else begin
      if (entry_take[slice] != 2'b00) begin
        entry_pointer[slice] = entry_take[slice][0];
      end
      entry_valid[slice] = entry_arrival[slice] | (entry_valid[slice] & ~entry_take[slice]);
    end

    // chain stage
    stage_row[slice]   = running ? last_row_in[slice] : 3'b000;
    stage_cross[slice] = running ? last_cross_in[slice] : 3'b000;
    if ((last_row_in[slice] | last_cross_in[slice]) != 3'b000) begin
      stage_slot[slice]   = last_slot_in[slice];
      stage_data[slice]   = last_data_in[slice];
      stage_loaded[slice] = 1'b1;
    end
    slice_running[slice] = slice_pin_high[slice];
    slice_held[slice]    = slice_pin_low[slice];
  endfunction

  function automatic void check_stage_pins(input int slice);
    if (pin_north_row[slice] !== 1'(slice >= 3)) begin
      fail($sformatf("u_slice%0d north_row is %b", slice, pin_north_row[slice]));
    end
    if (pin_row_out[slice] !== stage_row[slice][2:1] || pin_cross_out[slice] !== stage_cross[slice][2:1] ||
        pin_exchange_out_valid[slice] !== stage_cross[slice][0]) begin
      fail($sformatf("u_slice%0d sends row %b cross %b exchange %b east and north, but took row %b cross %b a cycle before",
                     slice, pin_row_out[slice], pin_cross_out[slice], pin_exchange_out_valid[slice],
                     stage_row[slice], stage_cross[slice]));
    end
    if (stage_loaded[slice] && (pin_slot_out[slice] !== stage_slot[slice] || pin_data_out[slice] !== stage_data[slice])) begin
      fail($sformatf("u_slice%0d flit_out_slot %h or flit_out_data differs from the flit it took, slot %h",
                     slice, pin_slot_out[slice], stage_slot[slice]));
    end
    if (stage_cross[slice][0] && (pin_exchange_out_slot[slice] !== stage_slot[slice] ||
                                  pin_exchange_out_data[slice] !== stage_data[slice])) begin
      fail($sformatf("u_slice%0d passes slot %h across, but took the flit of slot %h", slice,
                     pin_exchange_out_slot[slice], stage_slot[slice]));
    end
  endfunction

  // An entry waits at most one cycle because the pointer names it next, so
  // what the pins can show is the premise: no entry gets flits in
  // consecutive cycles, and none gets a flit while it waits.
  function automatic void check_merge_entries(input int slice, input bit [1:0] previous_arrival);
    for (int entry = 0; entry < 2; entry++) begin
      if (entry_arrival[slice][entry] && previous_arrival[entry]) begin
        fail($sformatf("u_slice%0d: entry %0d of the merge point gets flits in two consecutive cycles", slice, entry));
      end
      if (entry_arrival[slice][entry] && entry_valid[slice][entry] && !entry_take[slice][entry]) begin
        fail($sformatf("u_slice%0d: a flit reaches entry %0d of the merge point while it still waits", slice, entry));
      end
    end
  endfunction

  // pushes into the staging FIFO, and credits returned in the same order
  function automatic void follow_staging(input int slice, input bit credit_allowed, input bit judged);
    credit_tag_t tag;
    staged_t     staged;
    int          entry;
    bit          found;
    if (pin_credit_row[slice] === 1'b1 || pin_credit_cross[slice] === 1'b1) begin
      found = 1'b0;
      for (int index = 0; index < credit_tags.size(); index++) begin
        if (credit_tags[index].slice == slice) begin
          tag   = credit_tags[index];
          found = 1'b1;
          credit_tags.delete(index);
          break;
        end
      end
      if (judged && (!credit_allowed || !found)) begin
        fail($sformatf("u_slice%0d returns a credit for no flit that entered its staging FIFO since its reset", slice));
      end else if (judged && (pin_credit_row[slice] !== 1'(tag.entry == 0) ||
                              pin_credit_cross[slice] !== 1'(tag.entry == 1))) begin
        fail($sformatf("u_slice%0d credit pins row %b cross %b for a staging entry filled by entry %0d", slice,
                       pin_credit_row[slice], pin_credit_cross[slice], tag.entry));
      end
    end
    if (!slice_running[slice]) begin
      for (int index = credit_tags.size() - 1; index >= 0; index--) begin
        if (credit_tags[index].slice == slice) begin
          credit_tags.delete(index);
        end
      end
      return;
    end
    if (entry_take[slice] == 2'b00) begin
      return;
    end
    entry        = entry_take[slice][1] ? 1 : 0;
    tag.slice    = slice;
    tag.entry    = entry;
    credit_tags.push_back(tag);
    merge_sent[slice] = 1'b1;
    if (staged_order_on) begin
      staged.slice = slice;
      staged.slot  = SLICES * int'(entry_slot[2 * slice + entry]) + slice;
      staged_order.push_back(staged);
    end
  endfunction

  function automatic void count_meetings(input int slice);
    int row;
    row = slice / 3;
    if (meeting_pending[slice] && entry_take[slice] != 2'b00) begin
      meeting_first[2 * row + entry_stream(slice, entry_take[slice][1] ? 1 : 0)]++;
    end
    meeting_pending[slice] = slice_running[slice] && entry_arrival[slice] == 2'b11;
    if (meeting_pending[slice]) begin
      merge_meetings[slice]++;
    end
  endfunction

`ifdef ARS_TB_RTL_PROBES
  function automatic void check_merge_probes(input int slice, input bit running);
    for (int entry = 0; entry < 2; entry++) begin
      if (running && probe_waiting[slice][entry] && probe_take[slice][entry] !== 1'b1) begin
        fail($sformatf("u_slice%0d.u_merge: entry %0d waits more than one cycle", slice, entry));
      end
    end
    if (probe_arrival[slice] !== entry_arrival[slice] || probe_valid[slice] !== entry_valid[slice] ||
        probe_take[slice] !== entry_take[slice] || probe_push[slice] !== (entry_valid[slice] != 2'b00)) begin
      fail($sformatf("u_slice%0d.u_merge: arrival %b valid %b take %b push %b, but its pins give %b %b %b",
                     slice, probe_arrival[slice], probe_valid[slice], probe_take[slice], probe_push[slice],
                     entry_arrival[slice], entry_valid[slice], entry_take[slice]));
    end
    probe_waiting[slice] = probe_valid[slice] & ~probe_take[slice];
  endfunction
`endif

  // The dispatch registers drive the pins of u_slice0 and u_slice3. Both
  // streams share a slice's four staging credits, so together they may have
  // at most four flits for a slice whose credits have not yet left its pins,
  // in any split between them. A dispatch is counted before a credit of the
  // same cycle, since a credit at the pins is spent only cycles later.
  function automatic void count_dispatch(input int slice, input int stream, input bit judged [SLICES]);
    int total;
    flits_unreturned[2 * slice + stream]++;
    if (flits_unreturned[2 * slice + stream] > unreturned_peak[2 * slice + stream]) begin
      unreturned_peak[2 * slice + stream] = flits_unreturned[2 * slice + stream];
    end
    total = flits_unreturned[2 * slice] + flits_unreturned[2 * slice + 1];
    if (judged[slice] && total > SLICE_CREDITS) begin
      fail($sformatf("stream %0d sends u_slice%0d a flit beyond its %0d credits: %0d from stream 0 and %0d from stream 1 not yet credited back",
                     stream, slice, SLICE_CREDITS, flits_unreturned[2 * slice], flits_unreturned[2 * slice + 1]));
    end
  endfunction

  function automatic void count_credits(input bit judged [SLICES]);
    int target;
    for (int stream = 0; stream < 2; stream++) begin
      for (int column = 0; column < 3; column++) begin
        if (pin_row_in[3 * stream][column] === 1'b1) begin
          count_dispatch(3 * stream + column, stream, judged);
        end
        if (pin_cross_in[3 * stream][column] === 1'b1) begin
          count_dispatch(3 * (1 - stream) + column, stream, judged);
        end
      end
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int entry = 0; entry < 2; entry++) begin
        target = 2 * slice + entry_stream(slice, entry);
        if ((entry == 0) ? pin_credit_row[slice] === 1'b1 : pin_credit_cross[slice] === 1'b1) begin
          flits_unreturned[target]--;
          if (judged[slice] && flits_unreturned[target] < 0) begin
            fail($sformatf("u_slice%0d returns a credit to stream %0d, which sent it no flit", slice,
                           entry_stream(slice, entry)));
          end
        end
      end
      if (!slice_running[slice]) begin
        flits_unreturned[2 * slice]     = 0;
        flits_unreturned[2 * slice + 1] = 0;
      end
    end
  endfunction

  // the hops of each row's chain and the exchange are plain wires in the top
  function automatic void check_hops(input int slice);
    int across;
    across = (slice + 3) % SLICES;
    if (slice % 3 != 0) begin
      if (pin_row_in[slice] !== {1'b0, pin_row_out[slice - 1]} ||
          pin_cross_in[slice] !== {1'b0, pin_cross_out[slice - 1]}) begin
        fail($sformatf("u_slice%0d flit_in row %b cross %b, but u_slice%0d sends row %b cross %b", slice,
                       pin_row_in[slice], pin_cross_in[slice], slice - 1, pin_row_out[slice - 1],
                       pin_cross_out[slice - 1]));
      end else if ((pin_row_in[slice] | pin_cross_in[slice]) != 3'b000 &&
                   (pin_slot_in[slice] !== pin_slot_out[slice - 1] || pin_data_in[slice] !== pin_data_out[slice - 1])) begin
        fail($sformatf("u_slice%0d takes slot %h, but u_slice%0d sends slot %h", slice, pin_slot_in[slice],
                       slice - 1, pin_slot_out[slice - 1]));
      end
    end
    if (pin_exchange_in_valid[slice] !== pin_exchange_out_valid[across]) begin
      fail($sformatf("u_slice%0d cross_in_valid %b, but u_slice%0d sends %b", slice, pin_exchange_in_valid[slice],
                     across, pin_exchange_out_valid[across]));
    end else if (pin_exchange_in_valid[slice] === 1'b1 &&
                 (pin_exchange_in_slot[slice] !== pin_exchange_out_slot[across] ||
                  pin_exchange_in_data[slice] !== pin_exchange_out_data[across])) begin
      fail($sformatf("u_slice%0d takes slot %h across, but u_slice%0d sends slot %h", slice,
                     pin_exchange_in_slot[slice], across, pin_exchange_out_slot[across]));
    end
  endfunction

  // ==========================================================================
  // Dispatcher model
  // ==========================================================================

  // Both ingress units and the shared credits are followed from the stream
  // ports and the slice pins. In every cycle the dispatch registers, seen at
  // the flit_in pins of u_slice0 and u_slice3, and both ready outputs must
  // match the model. The slot is compared whenever a destination bit is set.
  //
  // The top's registers take the core reset at each edge that leaves 0 on
  // the rst_n pin of u_slice0, because that pin is a top register loaded
  // from the same synchronized reset. A credit on a slice's pins in cycle p
  // can be spent from cycle p + 3 + c, where c is the slice's column. The
  // model is armed by the first core reset it sees and is judged whenever
  // checks are on, through resets as well, since it predicts their cleared
  // registers too.
  localparam int CREDIT_DELAY = 5;
  localparam int TAKER_NONE   = -1;
  localparam int TAKER_BOTH   = 2;

  bit                    dispatch_armed;
  int                    skid_slot          [4];
  int                    skid_count         [2];
  bit                    skid_ready         [2];
  bit                    head_valid         [2];
  int                    head_slot          [2];
  bit [SLICES-1:0]       head_paced         [2];
  bit [2:0]              dispatch_row       [2];
  bit [2:0]              dispatch_cross     [2];
  bit [4:0]              dispatch_slot      [2];
  int                    credits_free       [SLICES];
  int                    credit_taker       [SLICES];
  bit [CREDIT_DELAY-1:0] credit_history     [SLICES];

  // Judged cycles in which both heads want one slice, with two or more
  // credits free, and with one, by the slice's most recent taker: none
  // since the reset, stream 0, stream 1, both.
  int                    heads_paired       [SLICES];
  int                    heads_tied         [4];
  longint                dispatches_checked [2];

  // state after a core reset
  function automatic void dispatch_reset();
    for (int stream = 0; stream < 2; stream++) begin
      skid_count[stream]     = 0;
      skid_ready[stream]     = 1'b0;
      head_valid[stream]     = 1'b0;
      head_paced[stream]     = '0;
      dispatch_row[stream]   = '0;
      dispatch_cross[stream] = '0;
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      credits_free[slice]   = SLICE_CREDITS;
      credit_taker[slice]   = TAKER_NONE;
      credit_history[slice] = '0;
    end
  endfunction

  // edge of both ingress units
  function automatic void dispatch_edge(input bit judged);
    bit [SLICES-1:0] request [2];
    bit [SLICES-1:0] sent    [2];
    int              slice;
    int              first;

    // head requests
    for (int stream = 0; stream < 2; stream++) begin
      request[stream] = '0;
      if (head_valid[stream] && head_slot[stream] < SLOTS) begin
        slice                  = head_slot[stream] % SLICES;
        request[stream][slice] = !head_paced[stream][slice];
      end
    end

    // shared credits
    for (slice = 0; slice < SLICES; slice++) begin
      first = (credit_taker[slice] == 0) ? 1 : 0;
      for (int stream = 0; stream < 2; stream++) begin
        sent[stream][slice] = request[stream][slice] && credits_free[slice] > 0 &&
                              (credits_free[slice] > 1 || !request[1 - stream][slice] || first == stream);
      end
      if (judged && request[0][slice] && request[1][slice]) begin
        if (credits_free[slice] > 1) begin
          heads_paired[slice]++;
        end else if (credits_free[slice] == 1) begin
          heads_tied[credit_taker[slice] + 1]++;
        end
      end
      credits_free[slice] += int'(credit_history[slice][2 + slice % 3]) - int'(sent[0][slice]) -
                             int'(sent[1][slice]);
      if (sent[0][slice] && sent[1][slice]) begin
        credit_taker[slice] = TAKER_BOTH;
      end else if (sent[0][slice] || sent[1][slice]) begin
        credit_taker[slice] = sent[1][slice] ? 1 : 0;
      end
    end

    for (int stream = 0; stream < 2; stream++) begin
      // dispatch register
      dispatch_row[stream]   = '0;
      dispatch_cross[stream] = '0;
      dispatch_slot[stream]  = 5'(head_slot[stream] / SLICES);
      if (sent[stream] != '0) begin
        slice = head_slot[stream] % SLICES;
        if (slice / 3 == stream) begin
          dispatch_row[stream][slice % 3] = 1'b1;
        end else begin
          dispatch_cross[stream][slice % 3] = 1'b1;
        end
      end
      head_paced[stream] = sent[stream];

      // head register
      if (!head_valid[stream] || sent[stream] != '0 || head_slot[stream] >= SLOTS) begin
        head_valid[stream] = skid_count[stream] > 0;
        if (head_valid[stream]) begin
          head_slot[stream]     = skid_slot[2 * stream];
          skid_slot[2 * stream] = skid_slot[2 * stream + 1];
          skid_count[stream]--;
        end
      end

      // skid buffer
      if (skid_ready[stream] && ing_valid[stream] === 1'b1) begin
        skid_slot[2 * stream + skid_count[stream]] = int'(ing_flit[stream][287:280]);
        skid_count[stream]++;
      end
      skid_ready[stream] = skid_count[stream] < 2;
    end
  endfunction

  // dispatch registers and ready
  function automatic void check_dispatch();
    int slice;
    bit sending;
    for (int stream = 0; stream < 2; stream++) begin
      slice   = 3 * stream;
      sending = (dispatch_row[stream] | dispatch_cross[stream]) != 3'b000;
      if (pin_row_in[slice] !== dispatch_row[stream] || pin_cross_in[slice] !== dispatch_cross[stream] ||
          (sending && pin_slot_in[slice] !== dispatch_slot[stream])) begin
        fail($sformatf("stream %0d dispatch register: u_slice%0d takes row %b cross %b slot %0d, but the dispatcher model sends row %b cross %b slot %0d (credits now %0d %0d %0d %0d %0d %0d)",
                       stream, slice, pin_row_in[slice], pin_cross_in[slice], pin_slot_in[slice],
                       dispatch_row[stream], dispatch_cross[stream], dispatch_slot[stream], credits_free[0],
                       credits_free[1], credits_free[2], credits_free[3], credits_free[4], credits_free[5]));
      end
      if (ing_ready[stream] !== skid_ready[stream]) begin
        fail($sformatf("ing%0d_ready is %b, but the dispatcher model gives %b with %0d flits in the skid buffer",
                       stream, ing_ready[stream], skid_ready[stream], skid_count[stream]));
      end
      dispatches_checked[stream] += longint'(sending);
    end
  endfunction

  // Called before the bench drives the next flits, so ing_valid and
  // ing_flit still hold what this cycle's edge took.
  function automatic void dispatch_cycle();
    bit judged;
    judged = checks_on && dispatch_armed;
    if (pin_reset_n[0] === 1'b0) begin
      dispatch_reset();
      dispatch_armed = 1'b1;
    end else if (pin_reset_n[0] !== 1'b1) begin
      dispatch_armed = 1'b0;
    end else if (dispatch_armed) begin
      dispatch_edge(judged);
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      credit_history[slice] = {credit_history[slice][CREDIT_DELAY-2:0],
                               pin_credit_row[slice] === 1'b1 || pin_credit_cross[slice] === 1'b1};
    end
    if (checks_on && dispatch_armed) begin
      check_dispatch();
    end
  endfunction

  // the register of the round holds a flit, and at first six of the
  // eighteen must
  function automatic bit reset_hold_met();
    int busy;
    bit held;
    busy = 0;
    for (int slice = 0; slice < SLICES; slice++) begin
      busy += int'((stage_row[slice] | stage_cross[slice]) != 3'b000) + int'(entry_valid[slice][0]) +
              int'(entry_valid[slice][1]);
    end
    case (reset_hold_kind)
      HOLD_STAGE:    held = (stage_row[reset_hold_slice] | stage_cross[reset_hold_slice]) != 3'b000;
      HOLD_EXCHANGE: held = entry_valid[reset_hold_slice][1];
      HOLD_OWN_ROW:  held = entry_valid[reset_hold_slice][0];
      default:       held = 1'b0;
    endcase
    return held && busy >= reset_hold_busy;
  endfunction

  task automatic slice_cycle();
    bit [1:0] previous_arrival;
    bit       credit_allowed;
    bit       judged [SLICES];
    for (int slice = 0; slice < SLICES; slice++) begin
      previous_arrival = entry_arrival[slice];
      credit_allowed   = slice_running[slice];
      model_stage_and_merge(slice);
      if (!credit_allowed) begin
        previous_arrival = 2'b00;
      end
      entry_arrival[slice] = {pin_exchange_in_valid[slice] === 1'b1, stage_row[slice][0]};
      entry_take[slice][1] = entry_valid[slice][1] & (~entry_valid[slice][0] | entry_pointer[slice]);
      entry_take[slice][0] = entry_valid[slice][0] & ~entry_take[slice][1];
      judged[slice]        = checks_on && slice_armed[slice];
      follow_staging(slice, credit_allowed, judged[slice]);
      if (judged[slice]) begin
        check_stage_pins(slice);
        check_merge_entries(slice, previous_arrival);
        count_meetings(slice);
`ifdef ARS_TB_RTL_PROBES
        check_merge_probes(slice, credit_allowed);
`endif
      end else begin
        meeting_pending[slice] = 1'b0;
      end
    end
    count_credits(judged);
    dispatch_cycle();
    for (int slice = 0; slice < SLICES; slice++) begin
      if (checks_on && slice_armed[slice] && slice_armed[(slice + 3) % SLICES] &&
          (slice % 3 == 0 || slice_armed[slice - 1])) begin
        check_hops(slice);
      end
      slice_pin_high[slice]     = pin_reset_n[slice] === 1'b1;
      slice_pin_low[slice]      = pin_reset_n[slice] === 1'b0;
      last_row_in[slice]        = pin_row_in[slice];
      last_cross_in[slice]      = pin_cross_in[slice];
      last_slot_in[slice]       = pin_slot_in[slice];
      last_data_in[slice]       = pin_data_in[slice];
      last_exchange_slot[slice] = pin_exchange_in_slot[slice];
    end
    if (reset_hold_kind >= 0 && rst_n === 1'b1 && reset_hold_met()) begin
      rst_n           = 1'b0;
      reset_hold_kind = -1;
      for (int slice = 0; slice < SLICES; slice++) begin
        reset_stages[slice]   = (stage_row[slice] | stage_cross[slice]) != 3'b000;
        reset_exchange[slice] = entry_valid[slice][1];
        reset_own_row[slice]  = entry_valid[slice][0];
      end
    end
  endtask

`else

  // ==========================================================================
  // Ingress chain timing
  // ==========================================================================

  // A flit that meets no wait in the dispatcher is in the chain stage of
  // column j of its stream's row 3 + j cycles after the ingress pin took it,
  // and in the merge entry of its slice, in column c, at 4 + c. The core
  // reset is asserted by these counts, since the registers themselves are
  // not seen. A flit held back for a credit is then a register behind.
  localparam int CHAIN_AGES = 7;

  int              chain_slot [2][CHAIN_AGES];
  bit [SLICES-1:0] due_stages;
  bit [SLICES-1:0] due_exchange;
  bit [SLICES-1:0] due_own_row;

  function automatic void chain_registers();
    int slot;
    int slice;
    int column;
    due_stages   = '0;
    due_exchange = '0;
    due_own_row  = '0;
    for (int stream = 0; stream < 2; stream++) begin
      for (int age = 0; age < CHAIN_AGES; age++) begin
        slot = chain_slot[stream][age];
        if (slot < 0) begin
          continue;
        end
        slice  = slot % SLICES;
        column = slice % 3;
        if (age >= 3 && age <= 3 + column) begin
          due_stages[3 * stream + age - 3] = 1'b1;
        end
        if (age == 4 + column) begin
          if (slice / 3 == stream) begin
            due_own_row[slice] = 1'b1;
          end else begin
            due_exchange[slice] = 1'b1;
          end
        end
      end
    end
  endfunction

  task automatic chain_cycle();
    int  busy;
    bit  held;
    for (int stream = 0; stream < 2; stream++) begin
      for (int age = CHAIN_AGES - 1; age > 0; age--) begin
        chain_slot[stream][age] = chain_slot[stream][age - 1];
      end
      chain_slot[stream][0] = -1;
      if (ingress_pending[stream] && int'(ingress_item[stream].flit[287:280]) < SLOTS) begin
        chain_slot[stream][0] = int'(ingress_item[stream].flit[287:280]);
      end
    end
    chain_registers();
    if (reset_hold_kind >= 0 && rst_n === 1'b1) begin
      busy = $countones(due_stages) + $countones(due_exchange) + $countones(due_own_row);
      case (reset_hold_kind)
        HOLD_STAGE:    held = due_stages[reset_hold_slice];
        HOLD_EXCHANGE: held = due_exchange[reset_hold_slice];
        HOLD_OWN_ROW:  held = due_own_row[reset_hold_slice];
        default:       held = 1'b0;
      endcase
      if (held && busy >= reset_hold_busy) begin
        rst_n           = 1'b0;
        reset_hold_kind = -1;
        reset_stages    = due_stages;
        reset_exchange  = due_exchange;
        reset_own_row   = due_own_row;
      end
    end
  endtask

`endif

  always @(negedge core_clk) begin
    if (!finished) begin
`ifdef ARS_TB_SLICE_MONITOR
      slice_cycle();
`else
      chain_cycle();
`endif
      monitor_cycle();
      egress_cycle();
      ready_run_cycle();
      ingress_cycle();
      egress_previous_judged = checks_on;
      egr_valid_previous     = egr_valid;
      egr_ready_previous     = egr_ready;
      egr_block_previous     = egr_block;
      if (random_axi) begin
        s_axi_awvalid = 1'($urandom_range(1));
        s_axi_awaddr  = 16'($urandom());
        s_axi_wvalid  = 1'($urandom_range(1));
        s_axi_wdata   = $urandom();
        s_axi_wstrb   = 4'($urandom());
        s_axi_bready  = 1'($urandom_range(1));
        s_axi_arvalid = 1'($urandom_range(1));
        s_axi_araddr  = 16'($urandom());
        s_axi_rready  = 1'($urandom_range(1));
      end
      if (error_count >= 10) begin
        finish_run();
      end
      if (cycle > watchdog_cycles) begin
        fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
        finish_run();
      end
    end
  end

  // ==========================================================================
  // Configuration port master
  // ==========================================================================

  // Every access is driven and sampled at falling core_clk edges after a
  // cfg_clk edge, the cycles in which cfg_phase is 1. The master shares
  // cfg_rst_n (ARESETn) and gives up an access when it is asserted.

  localparam int AXI_TIMEOUT  = 1000;
  localparam int AXI_ABORTED  = -1;
  localparam int AXI_HUNG     = -2;

  int axi_ready_percent;

  task automatic axi_idle();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b0;
  endtask

  task automatic axi_edge(output bit alive);
    alive = 1'b1;
    do begin
      @(negedge core_clk);
      if (cfg_rst_n !== 1'b1) begin
        alive = 1'b0;
        return;
      end
    end while (cfg_phase !== 1'b1);
  endtask

  function automatic logic axi_response_ready();
    return $urandom_range(99) < axi_ready_percent;
  endfunction

  task automatic axi_write_cycles(input logic [15:0] address, input logic [31:0] data,
                                  input logic [3:0] strobe, output int response);
    bit         alive;
    bit         address_now;
    bit         data_now;
    bit         address_done;
    bit         data_done;
    bit         response_now;
    logic [1:0] response_seen;
    int         waited;
    response = AXI_ABORTED;
    axi_edge(alive);
    if (!alive) begin
      axi_idle();
      return;
    end
    s_axi_awaddr  = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = strobe;
    s_axi_wvalid  = 1'b1;
    address_done  = 1'b0;
    data_done     = 1'b0;
    waited        = 0;
    while (!(address_done && data_done)) begin
      address_now = s_axi_awvalid && s_axi_awready === 1'b1;
      data_now    = s_axi_wvalid && s_axi_wready === 1'b1;
      axi_edge(alive);
      if (!alive) begin
        axi_idle();
        return;
      end
      if (address_now) begin
        address_done  = 1'b1;
        s_axi_awvalid = 1'b0;
      end
      if (data_now) begin
        data_done    = 1'b1;
        s_axi_wvalid = 1'b0;
      end
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("write to %h not taken", address));
        axi_idle();
        response = AXI_HUNG;
        return;
      end
    end
    waited = 0;
    forever begin
      s_axi_bready  = axi_response_ready();
      response_now  = s_axi_bready && s_axi_bvalid === 1'b1;
      response_seen = s_axi_bresp;
      axi_edge(alive);
      if (!alive) begin
        axi_idle();
        return;
      end
      if (response_now) begin
        response     = int'(response_seen);
        s_axi_bready = 1'b0;
        return;
      end
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("no write response from %h", address));
        axi_idle();
        response = AXI_HUNG;
        return;
      end
    end
  endtask

  task automatic axi_read_cycles(input logic [15:0] address, output logic [31:0] data,
                                 output int response);
    bit         alive;
    bit         address_now;
    bit         response_now;
    logic [1:0] response_seen;
    logic [31:0] data_seen;
    int         waited;
    response = AXI_ABORTED;
    data     = 32'd0;
    axi_edge(alive);
    if (!alive) begin
      axi_idle();
      return;
    end
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    waited        = 0;
    forever begin
      address_now = s_axi_arready === 1'b1;
      axi_edge(alive);
      if (!alive) begin
        axi_idle();
        return;
      end
      if (address_now) begin
        s_axi_arvalid = 1'b0;
        break;
      end
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("read of %h not taken", address));
        axi_idle();
        response = AXI_HUNG;
        return;
      end
    end
    waited = 0;
    forever begin
      s_axi_rready  = axi_response_ready();
      response_now  = s_axi_rready && s_axi_rvalid === 1'b1;
      response_seen = s_axi_rresp;
      data_seen     = s_axi_rdata;
      axi_edge(alive);
      if (!alive) begin
        axi_idle();
        return;
      end
      if (response_now) begin
        response     = int'(response_seen);
        data         = data_seen;
        s_axi_rready = 1'b0;
        return;
      end
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("no read response from %h", address));
        axi_idle();
        response = AXI_HUNG;
        return;
      end
    end
  endtask

  task automatic axi_server();
    forever begin
      wait (axi_requests != axi_served);
      if (axi_request_write) begin
        axi_write_cycles(axi_request_address, axi_request_data, axi_request_strobe, axi_result_response);
        axi_result_data = 32'd0;
      end else begin
        axi_read_cycles(axi_request_address, axi_result_data, axi_result_response);
      end
      axi_served++;
    end
  endtask

  task automatic axi_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, output logic [31:0] read_data, output int response);
    axi_request_write   = write;
    axi_request_address = address;
    axi_request_data    = data;
    axi_request_strobe  = strobe;
    axi_requests++;
    wait (axi_served == axi_requests);
    read_data = axi_result_data;
    response  = axi_result_response;
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data,
                           input logic [3:0] strobe, output int response);
    logic [31:0] unused;
    axi_access(1'b1, address, data, strobe, unused, response);
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output int response);
    axi_access(1'b0, address, 32'd0, 4'h0, data, response);
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data,
                           input int expected_response = RESP_OKAY, input logic [3:0] strobe = 4'hF);
    int          response;
    logic [31:0] unused;
    axi_access(1'b1, address, data, strobe, unused, response);
    if (response != expected_response) begin
      fail($sformatf("write of %h to %h: response %0d, expected %0d", data, address, response,
                     expected_response));
    end
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data,
                          input int expected_response = RESP_OKAY);
    int response;
    axi_access(1'b0, address, 32'd0, 4'h0, data, response);
    if (response != expected_response) begin
      fail($sformatf("read of %h: response %0d, expected %0d", address, response, expected_response));
    end
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected,
                            input int expected_response = RESP_OKAY);
    logic [31:0] data;
    int          response;
    axi_access(1'b0, address, 32'd0, 4'h0, data, response);
    if (response != expected_response || data !== expected) begin
      fail($sformatf("read of %h: %h with response %0d, expected %h with %0d", address, data, response,
                     expected, expected_response));
    end
  endtask

  task automatic set_fanin(input int slot, input int value);
    reg_write(fanin_address(slot), 32'(value));
    fanin_model[slot] = value & 32'hFF;
  endtask

  // only while the slice is idle, so no advance meets the write
  task automatic set_seed(input int slice, input int lane, input logic [31:0] value);
    reg_write(seed_address(slice, lane), value);
    lfsr_model[slice][32*lane +: 32] = seed_value(value);
  endtask

  task automatic randomize_seeds();
    for (int slice = 0; slice < SLICES && !finished; slice++) begin
      for (int lane = 0; lane < lanes; lane++) begin
        set_seed(slice, lane, $urandom());
      end
    end
  endtask

  task automatic clear_slot_errors();
    reg_write(REG_ERR_SLOT0, 32'd0);
    reg_write(REG_ERR_SLOT1, 32'd0);
    err_slot_model[0] = 0;
    err_slot_model[1] = 0;
    err_slot_known    = 1'b1;
  endtask

  task automatic check_registers();
    for (int slice = 0; slice < SLICES && !finished; slice++) begin
      reg_expect(slice_address(slice, OFF_ERR_FANIN0), 32'(err_fanin0_model[slice]));
      reg_expect(slice_address(slice, OFF_ERR_DEQ), 32'(err_deq_model[slice]));
      reg_expect(slice_address(slice, OFF_ERR_NONFINITE), 32'(err_nonfinite_model[slice]));
      for (int lane = 0; lane < lanes; lane++) begin
        reg_expect(seed_address(slice, lane), lfsr_model[slice][32*lane +: 32]);
      end
    end
    if (err_slot_known) begin
      reg_expect(REG_ERR_SLOT0, 32'(err_slot_model[0]));
      reg_expect(REG_ERR_SLOT1, 32'(err_slot_model[1]));
    end
  endtask

  task automatic read_identity();
    logic [31:0] value;
    reg_expect(REG_ID, ID_VALUE);
    reg_read(REG_CONFIG, value);
    lanes = int'(value[7:4]);
    if (value[3:0] != 4'd6 || !(lanes == 4 || lanes == 8) || value[15:8] != 8'(OUT_BUFFER_DEPTH) ||
        value[31:16] != 16'd0) begin
      fail($sformatf("CONFIG reads %h", value));
      lanes = 8;
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic core_reset_pulse(input int length = 8);
    @(negedge core_clk);
    rst_n = 1'b0;
    wait_cycles(length);
    rst_n = 1'b1;
    model_core_reset();
  endtask

  task automatic cfg_reset_pulse(input int length = 16);
    @(negedge core_clk);
    cfg_rst_n = 1'b0;
    axi_idle();
    wait_cycles(length);
    cfg_rst_n = 1'b1;
    err_slot_known = 1'b0;
  endtask

  task automatic init_signals();
    cycle                 = 0;
    watchdog_cycles       = 100000;
    error_count           = 0;
    finished              = 1'b0;
    checks_on             = 1'b0;
    scoreboard_on         = 1'b0;
    tap_checks_on         = 1'b0;
    random_streams        = 1'b0;
    random_axi            = 1'b0;
    random_tap            = 1'b0;
    lanes                 = 8;
    core_low_edges        = 0;
    core_high_edges       = 0;
    core_last_low         = 0;
    cfg_low_edges         = 0;
    cfg_high_edges        = 0;
    rst_n                 = 1'b0;
    cfg_rst_n             = 1'b0;
    trst_n                = 1'b0;
    tms                   = 1'b1;
    tdi                   = 1'b0;
    test_mode             = 1'b0;
    scan_en               = 1'b0;
    ing_valid             = 2'b00;
    ing_flit[0]           = '0;
    ing_flit[1]           = '0;
    egr_ready             = 1'b0;
    s_axi_awaddr          = 16'd0;
    s_axi_wdata           = 32'd0;
    s_axi_wstrb           = 4'h0;
    s_axi_araddr          = 16'd0;
    axi_idle();
    axi_ready_percent     = 100;
    ingress_pending       = 2'b00;
    ingress_enable        = 2'b11;
    ingress_lookahead     = 1'b0;
    valid_percent[0]      = 100;
    valid_percent[1]      = 100;
    accepted_flits[0]     = 0;
    accepted_flits[1]     = 0;
    accepted_cycle[0]     = 0;
    accepted_cycle[1]     = 0;
    accepted_contributions = 0;
    stall_run[0]          = 0;
    stall_run[1]          = 0;
    longest_stall[0]      = 0;
    longest_stall[1]      = 0;
    window_enabled        = 1'b0;
    window_open           = 1'b0;
    window_closed         = 1'b0;
    window_threshold      = 0;
    window_start_cycle    = 0;
    window_start_count    = 0;
    window_end_cycle      = 0;
    window_end_count      = 0;
    window_start_ns       = 0.0;
    window_end_ns         = 0.0;
    egress_pending        = 1'b0;
    egress_pending_block  = '0;
    egress_mode           = EGRESS_READY;
    egress_stall_percent  = 0;
    egress_long_stall     = 0;
    egress_hold_left      = 0;
    egress_pattern_on     = 1'b0;
    egress_run_high       = 1'b1;
    egress_run_left       = 0;
    ready_low_run         = 0;
    ready_low_flight      = 0;
    ready_low_last        = 0;
    ready_low_last_flight = 0;
    ready_low_histogram.delete();
    order_armed           = 1'b0;
    order_open            = 1'b0;
    order_first           = -1;
    order_taken           = 0;
    order_last            = 0;
    order_release         = 0;
    order_blocks          = 0;
    order_windows         = 0;
    for (int slice = 0; slice < SLICES; slice++) begin
      order_waiting[slice] = 0;
    end
    axi_outputs_previous  = '0;
    cfg_phase_alternating = 1'b0;
    cfg_phase_previous    = 1'b0;
    capture_previous      = 1'b0;
    capture_stop_reported = 1'b0;
    egress_previous_judged = 1'b0;
    egr_valid_previous    = 1'b0;
    egr_ready_previous    = 1'b0;
    egr_block_previous    = '0;
    blocks_checked        = 0;
    bias_deviation        = 0.0;
    bias_variance         = 0.0;
    bias_values           = 0;
    bias_blocks           = 0;
    value_count           = VALUES;
    err_slot_model[0]     = 0;
    err_slot_model[1]     = 0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      partial_sums[slot]   = '0;
      round_exponent[slot] = 0;
      bias_slot[slot]      = 1'b0;
      directed_slot[slot]  = 1'b0;
      stale_slot[slot]     = 1'b0;
      precede_slot[slot]   = -1;
    end
    staged_order_on       = 1'b0;
`ifdef ARS_TB_SLICE_MONITOR
    credit_tags.delete();
    for (int slice = 0; slice < SLICES; slice++) begin
      slice_armed[slice]        = 1'b0;
      slice_pin_high[slice]     = 1'b0;
      slice_pin_low[slice]      = 1'b0;
      slice_running[slice]      = 1'b0;
      slice_held[slice]         = 1'b0;
      stage_row[slice]          = '0;
      stage_cross[slice]        = '0;
      stage_slot[slice]         = '0;
      stage_data[slice]         = '0;
      stage_loaded[slice]       = 1'b0;
      entry_arrival[slice]      = '0;
      entry_valid[slice]        = '0;
      entry_take[slice]         = '0;
      entry_pointer[slice]      = 1'b0;
      entry_slot[2 * slice]     = '0;
      entry_slot[2 * slice + 1] = '0;
      merge_sent[slice]         = 1'b0;
      last_row_in[slice]        = '0;
      last_cross_in[slice]      = '0;
      last_slot_in[slice]       = '0;
      last_data_in[slice]       = '0;
      last_exchange_slot[slice] = '0;
      merge_meetings[slice]     = 0;
      meeting_pending[slice]    = 1'b0;
      flits_unreturned[2 * slice]     = 0;
      flits_unreturned[2 * slice + 1] = 0;
      unreturned_peak[2 * slice]      = 0;
      unreturned_peak[2 * slice + 1]  = 0;
`ifdef ARS_TB_RTL_PROBES
      probe_waiting[slice]      = '0;
`endif
    end
    for (int index = 0; index < 4; index++) begin
      meeting_first[index] = 0;
      heads_tied[index]    = 0;
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      heads_paired[slice] = 0;
    end
    dispatches_checked[0] = 0;
    dispatches_checked[1] = 0;
    dispatch_armed        = 1'b0;
    dispatch_reset();
`else
    for (int stream = 0; stream < 2; stream++) begin
      for (int age = 0; age < CHAIN_AGES; age++) begin
        chain_slot[stream][age] = -1;
      end
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      taken_cycle[slot] = 0;
    end
`endif
    reset_hold_kind       = -1;
    reset_hold_slice      = 0;
    reset_hold_busy       = 0;
    reset_stages          = '0;
    reset_exchange        = '0;
    reset_own_row         = '0;
    model_core_reset();
    tap_state             = TLR;
    axi_requests          = 0;
    axi_served            = 0;
    tap_requests          = 0;
    tap_served            = 0;
  endtask

  // all three resets from time 0, then the identity and the slot error counters
  task automatic start_run();
    wait_cycles(6);
    checks_on = 1'b1;
    egr_ready = 1'b1;
    wait_cycles(20);
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;
    model_core_reset();
    @(negedge tck);
    trst_n        = 1'b1;
    tap_checks_on = 1'b1;
    wait_cycles(8);
    scoreboard_on = 1'b1;
    tap_steps(16'b0, 1);
    read_identity();
    clear_slot_errors();
  endtask

  // waits until every queued flit is taken and every expected block has left
  task automatic wait_drained(input int limit = 20000, input int settle = 24);
    int waited;
    waited = 0;
    while (ingress_queue_0.size() > 0 || ingress_queue_1.size() > 0 || ing_valid != 2'b00 ||
           outstanding_blocks > 0 || egress_pending) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("traffic stuck: %0d and %0d flits queued, %0d blocks outstanding",
                       ingress_queue_0.size(), ingress_queue_1.size(), outstanding_blocks));
        for (int slot = 0; slot < SLOTS; slot++) begin
          if (expected_count[slot] > 0) begin
            $display("  slot %0d waits for %0d blocks", slot, expected_count[slot]);
            break;
          end
        end
        return;
      end
    end
    wait_cycles(settle);
  endtask

  // ==========================================================================
  // TAP master and state monitor
  // ==========================================================================

  function automatic tap_state_t tap_next(input tap_state_t state, input logic mode);
    case (state)
      TLR:        return mode ? TLR       : RTI;
      RTI:        return mode ? SELECT_DR : RTI;
      SELECT_DR:  return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return mode ? EXIT1_DR  : SHIFT_DR;
      SHIFT_DR:   return mode ? EXIT1_DR  : SHIFT_DR;
      EXIT1_DR:   return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:   return mode ? EXIT2_DR  : PAUSE_DR;
      EXIT2_DR:   return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:  return mode ? SELECT_DR : RTI;
      SELECT_IR:  return mode ? TLR       : CAPTURE_IR;
      CAPTURE_IR: return mode ? EXIT1_IR  : SHIFT_IR;
      SHIFT_IR:   return mode ? EXIT1_IR  : SHIFT_IR;
      EXIT1_IR:   return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:   return mode ? EXIT2_IR  : PAUSE_IR;
      EXIT2_IR:   return mode ? UPDATE_IR : SHIFT_IR;
      default:    return mode ? SELECT_DR : RTI;
    endcase
  endfunction

  // tdo_en follows the state entered at the previous rising edge
  always @(posedge tck or negedge trst_n) begin
    if (trst_n !== 1'b1) begin
      tap_state = TLR;
    end else begin
      if (tap_checks_on && !finished && tdo_en !== (tap_state == SHIFT_DR || tap_state == SHIFT_IR)) begin
        fail($sformatf("tdo_en is %b in TAP state %s", tdo_en, tap_state.name()));
      end
      tap_state = tap_next(tap_state, tms);
    end
  end

  always @(tdo or tdo_en) begin
    if (tap_checks_on && !finished && trst_n === 1'b1 && tck !== 1'b0) begin
      fail("tdo or tdo_en changed while tck was high");
    end
  end

  always @(negedge tck) begin
    if (random_tap) begin
      tms = 1'($urandom_range(1));
      tdi = 1'($urandom_range(1));
    end
  end

  task automatic tap_step(input logic mode, input logic data, output logic out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  task automatic tap_steps_cycles(input logic [15:0] modes, input int count);
    logic out;
    for (int index = 0; index < count; index++) begin
      tap_step(modes[index], 1'b0, out);
    end
  endtask

  task automatic tap_reset_pin();
    @(negedge tck);
    tms    = 1'b1;
    trst_n = 1'b0;
    @(negedge tck);
    @(negedge tck);
    trst_n = 1'b1;
  endtask

  // from Run-Test/Idle to Run-Test/Idle
  task automatic tap_ir_cycles(input logic [3:0] code, output logic [3:0] captured);
    logic out;
    tap_steps_cycles(16'b0011, 4);
    for (int index = 0; index < 4; index++) begin
      tap_step(index == 3, code[index], out);
      captured[index] = out;
    end
    tap_steps_cycles(16'b01, 2);
    if (captured !== 4'b0001) begin
      fail($sformatf("Capture-IR shifted out %b, expected 0001", captured));
    end
  endtask

  // pause_after >= 0 passes through Pause-DR after that bit
  task automatic tap_dr_cycles(input logic [63:0] data_in, input int length, output logic [63:0] data_out,
                               input int pause_after);
    logic out;
    data_out = '0;
    tap_step(1'b1, 1'b0, out);
    -> tap_select_dr_event;
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int index = 0; index < length; index++) begin
      tap_step(index == length - 1 || index == pause_after, data_in[index], out);
      data_out[index] = out;
      if (index == pause_after && index != length - 1) begin
        tap_steps_cycles(16'b0100, 4);
      end
    end
    tap_step(1'b1, 1'b0, out);
    -> tap_update_dr_event;
    tap_step(1'b0, 1'b0, out);
  endtask

  localparam int TAP_STEPS = 0;
  localparam int TAP_IR    = 1;
  localparam int TAP_DR    = 2;

  task automatic tap_server();
    logic [3:0] captured;
    forever begin
      wait (tap_requests != tap_served);
      case (tap_request_kind)
        TAP_STEPS: begin
          tap_steps_cycles(tap_request_data[15:0], tap_request_length);
        end
        TAP_IR: begin
          tap_ir_cycles(tap_request_data[3:0], captured);
          tap_result = 64'(captured);
        end
        default: begin
          tap_dr_cycles(tap_request_data, tap_request_length, tap_result, tap_request_pause);
        end
      endcase
      tap_served++;
    end
  endtask

  task automatic tap_access(input int kind, input logic [63:0] data, input int length, input int pause,
                            output logic [63:0] result);
    tap_request_kind   = kind;
    tap_request_data   = data;
    tap_request_length = length;
    tap_request_pause  = pause;
    tap_requests++;
    wait (tap_served == tap_requests);
    result = tap_result;
  endtask

  task automatic tap_steps(input logic [15:0] modes, input int count);
    logic [63:0] unused;
    tap_access(TAP_STEPS, 64'(modes), count, -1, unused);
  endtask

  task automatic tap_ir(input logic [3:0] code, output logic [3:0] captured);
    logic [63:0] result;
    tap_access(TAP_IR, 64'(code), 4, -1, result);
    captured = result[3:0];
  endtask

  task automatic tap_dr(input logic [63:0] data_in, input int length, output logic [63:0] data_out,
                        input int pause_after = -1);
    tap_access(TAP_DR, data_in, length, pause_after, data_out);
  endtask

  task automatic tap_expect_dr(input logic [63:0] expected, input int length, input string what);
    logic [63:0] data;
    logic [63:0] mask;
    tap_dr('0, length, data);
    mask = (length >= 64) ? '1 : ((64'd1 << length) - 64'd1);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: DR reads %h, expected %h", what, data & mask, expected & mask));
    end
  endtask

  // a register of the given length: the pattern comes out delayed by it
  task automatic tap_check_length(input logic [3:0] code, input int length, input string what);
    logic [3:0]  captured;
    logic [63:0] pattern;
    logic [63:0] data;
    tap_ir(code, captured);
    pattern = {$urandom(), $urandom()};
    pattern[length + 15] = 1'b0;
    tap_dr(pattern, length + 16, data);
    for (int index = 0; index < 16 && !finished; index++) begin
      if (data[length + index] !== pattern[index]) begin
        fail($sformatf("%s: data register is not %0d bits long (%h)", what, length, data));
        break;
      end
    end
  endtask

  // ==========================================================================
  // Memory BIST through the TAP
  // ==========================================================================

  int  fault_slice;
  int  fault_macro;
  bit  fault_planted;

  task automatic mbist_start();
    logic [3:0]  captured;
    logic [63:0] data;
    tap_ir(IR_MBIST_RUN, captured);
    tap_dr(64'd1, 1, data);
  endtask

  task automatic mbist_read(output logic [24:0] status);
    logic [63:0] data;
    tap_dr('0, 25, data);
    status = data[24:0];
  endtask

  // polls until done; the first status with done must carry the expected fail bits
  task automatic mbist_wait_done(input logic [23:0] expected_fail, output logic [24:0] status);
    logic [3:0] captured;
    int         polls;
    tap_ir(IR_MBIST_STATUS, captured);
    polls = 0;
    forever begin
      mbist_read(status);
      if (status[0] === 1'b1) begin
        if (status[24:1] !== expected_fail) begin
          fail($sformatf("BIST done with fail bits %h, expected %h", status[24:1], expected_fail));
        end
        return;
      end
      if (status !== 25'd0) begin
        fail($sformatf("BIST status %h before done", status));
      end
      polls++;
      if (polls > 60) begin
        fail("BIST never done");
        return;
      end
    end
  endtask

  function automatic logic [23:0] expected_fail_bits();
    logic [23:0] bits;
    bits = '0;
    if (fault_planted) begin
      bits[4 * fault_slice + fault_macro] = 1'b1;
    end
    return bits;
  endfunction

  // the fault plusarg names u_slice<S> ... u_sram<M>
  task automatic parse_fault();
    string path;
    fault_planted = 1'b0;
    fault_slice   = 0;
    fault_macro   = 0;
    if (!$value$plusargs("sram_fault_inst=%s", path)) begin
      return;
    end
    for (int index = 0; index + 7 < path.len(); index++) begin
      if (path.substr(index, index + 6) == "u_slice") begin
        fault_slice = path[index + 7] - "0";
      end
      if (index + 6 < path.len() && path.substr(index, index + 5) == "u_sram") begin
        fault_macro   = path[index + 6] - "0";
        fault_planted = 1'b1;
      end
    end
    if (!fault_planted || fault_slice < 0 || fault_slice >= SLICES || fault_macro < 0 || fault_macro > 3) begin
      fail($sformatf("cannot tell the macro from +sram_fault_inst=%s", path));
      fault_planted = 1'b0;
    end
  endtask

  // ==========================================================================
  // Traffic patterns
  // ==========================================================================

  task automatic configure_fanin(input int first, input int count, input int low, input int high);
    for (int slot = first; slot < first + count && !finished; slot++) begin
      set_fanin(slot, low + int'($urandom_range(high - low)));
    end
  endtask

  // both streams feed every slot of the range, so rounds are gated
  task automatic queue_shared_traffic(input int first, input int count, input int rounds);
    for (int round = 0; round < rounds && !finished; round++) begin
      for (int slot = first; slot < first + count && !finished; slot++) begin
        for (int child = 0; child < fanin_model[slot]; child++) begin
          queue_exact(child % 2, slot);
        end
      end
    end
  endtask

  // each slot fed by its own stream, in random slot order
  task automatic queue_owned_traffic(input int first, input int count, input int flits);
    int slot;
    for (int index = 0; index < flits && !finished; index++) begin
      for (int stream = 0; stream < 2; stream++) begin
        slot = random_owned_slot(stream, first, count);
        queue_random(stream, slot);
      end
    end
  endtask

  // ==========================================================================
  // Slices filled behind a held egress
  // ==========================================================================

  // The last flit's block is in its slice's output buffer well within this,
  // and every decision the credits allow has been made.
  localparam int FILL_SETTLE = 150;

  task automatic wait_accepted();
    int waited;
    waited = 0;
    while ((ingress_queue_0.size() > 0 || ingress_queue_1.size() > 0 || ing_valid != 2'b00) && !finished) begin
      @(negedge core_clk);
      waited++;
      if (waited > 5000) begin
        fail($sformatf("fill not taken: %0d and %0d flits queued", ingress_queue_0.size(), ingress_queue_1.size()));
        return;
      end
    end
  endtask

  // fan-in 1 over the local slots 16 x half to 16 x half + 15
  task automatic queue_fill(input int slice, input int index, input int half);
    int slot;
    slot = SLICES * (16 * half + index % 16) + slice;
    if (fanin_model[slot] != 1) begin
      set_fanin(slot, 1);
    end
    stale_slot[slot] = 1'b0;
    queue_random(owner_stream(slot), slot);
  endtask

  // Slice `first` gets its blocks alone and fills the egress with them, so
  // the held blocks are known. The window opens when egr_ready next rises.
  task automatic fill_slices(input int fed [SLICES], input int first, input int half);
    if (outstanding_blocks != 0) begin
      fail($sformatf("a fill starts with %0d blocks outstanding", outstanding_blocks));
      return;
    end
    egress_mode = EGRESS_HOLD;
    wait_cycles(2);
    if (first >= 0) begin
      for (int index = 0; index < fed[first] && !finished; index++) begin
        queue_fill(first, index, half);
      end
      wait_accepted();
      wait_cycles(FILL_SETTLE);
    end
    for (int index = 0; index < 32 && !finished; index++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        if (slice != first && index < fed[slice]) begin
          queue_fill(slice, index, half);
        end
      end
    end
    wait_accepted();
    wait_cycles(FILL_SETTLE);
    for (int slice = 0; slice < SLICES; slice++) begin
      order_waiting[slice] = fed[slice];
    end
    order_first = first;
    order_armed = 1'b1;
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  task automatic report_window(input string figure, input real minimum);
    real rate;
    if (!window_open || !window_closed || window_end_cycle <= window_start_cycle) begin
      fail("no throughput window");
      return;
    end
    rate = real'(window_end_count - window_start_count) * 32.0 /
           real'(window_end_cycle - window_start_cycle);
    $display("FIGURE %s %0.2f", figure, rate);
    $display("FIGURE %s_window_start_ns %0.1f", figure, window_start_ns);
    $display("FIGURE %s_window_end_ns %0.1f", figure, window_end_ns);
    if (rate < minimum) begin
      fail($sformatf("%s is %0.2f, below %0.2f", figure, rate, minimum));
    end
  endtask

  // Contributions over a fixed number of core_clk edges, counted from the
  // first flit taken after the call. Each sample is taken just after an edge, so the span
  // holds exactly that many edges, and a gap is an edge at which a stream
  // presented no flit.
  task automatic report_span(input string figure, input int lead, input int length, input real minimum,
                             output int gaps);
    longint start_count;
    longint start_cycle;
    real    rate;
    gaps        = 0;
    start_count = accepted_contributions;
    while (accepted_contributions == start_count && !finished) begin
      @(posedge core_clk);
    end
    repeat (lead) @(posedge core_clk);
    start_count = accepted_contributions;
    start_cycle = cycle;
    for (int index = 0; index < length && !finished; index++) begin
      @(posedge core_clk);
      if (ing_valid != 2'b11) begin
        gaps++;
      end
    end
    rate = real'(accepted_contributions - start_count) * 32.0 / real'(length);
    $display("FIGURE %s %0.2f", figure, rate);
    $display("%s: %0d contributions in cycles %0d to %0d, %0d cycles with a stream not valid", figure,
             accepted_contributions - start_count, start_cycle, cycle, gaps);
    if (rate < minimum) begin
      fail($sformatf("%s is %0.2f, below %0.2f", figure, rate, minimum));
    end
  endtask

  task automatic test_workload();
    watchdog_cycles = 30000;
    start_run();
    for (int slot = 0; slot < SLOTS; slot++) begin
      set_fanin(slot, 2);
    end
    randomize_seeds();

    window_enabled   = 1'b1;
    window_threshold = 300;

    // one child's sweep after the other's: every second sweep ends rounds
    for (int round = 0; round < 3 && !finished; round++) begin
      for (int child = 0; child < 2 && !finished; child++) begin
        for (int slot = 0; slot < SLOTS / 2; slot++) begin
          queue_exact(0, slot);
          queue_exact(1, slot + SLOTS / 2);
        end
      end
    end

    // interleaved children, one on each stream
    for (int round = 0; round < 3 && !finished; round++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        queue_exact(0, slot);
        queue_exact(1, slot);
      end
    end

    wait_drained();

    // the goal itself is judged from the figure; the floor catches a stalled engine
    report_window("fp32_accumulations_per_cycle", 40.0);

    // The sweep pairs are the first 3 x 384 contributions. The window must
    // hold the last two whole, or the figure would not show their bursts.
    if (window_start_count > 2 * SLOTS || window_end_count < 6 * SLOTS) begin
      fail($sformatf("the throughput window holds contributions %0d to %0d, not the sweep pairs %0d to %0d",
                     window_start_count, window_end_count, 2 * SLOTS, 6 * SLOTS));
    end
    check_registers();
  endtask

  // ==========================================================================
  // Run: rates, and fan-in 1
  // ==========================================================================

  task automatic test_fanin1();
    watchdog_cycles = 30000;
    start_run();
    for (int slot = 0; slot < SLOTS; slot++) begin
      set_fanin(slot, 1);
    end
    randomize_seeds();
    window_enabled   = 1'b1;
    window_threshold = 200;

    // every block leaves its slice in the order that the merge model gives
    staged_order_on = 1'b1;
    for (int round = 0; round < 4 && !finished; round++) begin
      for (int slot = 0; slot < SLOTS / 2; slot++) begin
        queue_random(0, slot);
        queue_random(1, slot + SLOTS / 2);
      end
    end
    wait_drained();
    staged_order_on = 1'b0;
    if (staged_order.size() != 0) begin
      fail($sformatf("%0d flits entered staging FIFOs without a block", staged_order.size()));
    end
    report_window("fp32_accumulations_per_cycle_fanin1", 30.0);
    check_registers();
  endtask

  // Rates at fan-in 1, with each row fed by one stream, and with sweeps in
  // random slot order, one after the other
  task automatic test_rates();
    test_fanin1();
    single_stream_phase();
    random_order_phase();
  endtask

  // ==========================================================================
  // Rates: each row fed by one stream
  // ==========================================================================

  localparam int SINGLE_SWEEPS = 60;

  // Stream 0 carries the slots of the south row's slices and stream 1 those
  // of the north row, in slot order, so each stream feeds the three slices
  // of its row in turn and alone. One slot is fed from one stream only, so
  // rounded sums are checked and no flit waits for an earlier round.
  task automatic single_stream_phase();
    int gaps;
    watchdog_cycles = cycle + 40000;
    for (int slot = 0; slot < SLOTS && !finished; slot++) begin
      set_fanin(slot, 2);
    end
    randomize_seeds();

    // south row on stream 0, north row on stream 1
    for (int sweep = 0; sweep < SINGLE_SWEEPS && !finished; sweep++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        queue_random((slot % SLICES) / 3, slot);
      end
    end

    report_span("single_stream_accumulations_per_cycle", 400, 3000, 47.5, gaps);
    if (gaps > 0) begin
      fail($sformatf("a stream presented no flit in %0d cycles of the span", gaps));
    end
    wait_drained();
    check_registers();
  endtask

  // ==========================================================================
  // Rates: sweeps in random slot order
  // ==========================================================================

  localparam int RANDOM_ROUNDS = 8;

  // Child c sweeps all slots on stream c mod 2, each sweep in an order of
  // its own. Both streams feed every slot, so a flit of the next round waits
  // in the bench until the slot's block of the round before has left egress,
  // and the lookahead keeps the stream valid meanwhile.
  task automatic random_order_phase();
    int order [SLOTS];
    int other;
    int swap;
    int gaps;
    watchdog_cycles = cycle + 40000;
    for (int slot = 0; slot < SLOTS && !finished; slot++) begin
      set_fanin(slot, 2);
    end
    randomize_seeds();
    ingress_lookahead = 1'b1;

    // one shuffled sweep for each child of each round
    for (int round = 0; round < RANDOM_ROUNDS && !finished; round++) begin
      for (int child = 0; child < 2; child++) begin
        for (int index = 0; index < SLOTS; index++) begin
          order[index] = index;
        end
        for (int index = SLOTS - 1; index > 0; index--) begin
          other        = int'($urandom_range(index));
          swap         = order[index];
          order[index] = order[other];
          order[other] = swap;
        end
        for (int index = 0; index < SLOTS; index++) begin
          queue_exact(child % 2, order[index]);
        end
      end
    end

    report_span("random_order_accumulations_per_cycle", 400, 1500, 0.0, gaps);
    if (ingress_queue_0.size() == 0 || ingress_queue_1.size() == 0) begin
      fail("a stream ran out of flits within the span");
    end
    wait_drained();
    check_registers();
  endtask

  // ==========================================================================
  // Run: egress stalls, holds and order
  // ==========================================================================

  task automatic egress_random_stalls();
    int slot;
    configure_fanin(0, SLOTS, 1, 4);
    randomize_seeds();
    egress_mode          = EGRESS_RANDOM;
    egress_stall_percent = 30;
    valid_percent[0]     = 85;
    valid_percent[1]     = 85;
    for (int index = 0; index < 500; index++) begin
      for (int stream = 0; stream < 2; stream++) begin
        slot = random_owned_slot(stream, 0, SLOTS);
        if ($urandom_range(99) < 2) begin
          queue_special(stream, slot, int'($urandom_range(5)));
        end else begin
          queue_random(stream, slot);
        end
      end
    end
    wait_drained();
    egress_mode      = EGRESS_READY;
    valid_percent[0] = 100;
    valid_percent[1] = 100;
    check_registers();
  endtask

  // 7 is the FIFO depth, and 8 the FIFO with the output register
  localparam int HOLD_LENGTHS [6] = '{1, 2, 7, 8, 40, 300};
  localparam int HOLD_REPEATS [6] = '{8, 8, 8, 8, 4, 2};

  task automatic keep_streams_busy();
    if (ingress_queue_0.size() < 48 || ingress_queue_1.size() < 48) begin
      queue_owned_traffic(0, SLOTS, 48);
    end
  endtask

  // egr_ready low for exactly the given cycles while blocks are in flight
  task automatic hold_egress(input int length);
    int threshold;
    int waited;
    keep_streams_busy();
    threshold = int'($urandom_range(4, 2));
    waited    = 0;
    while ((egr_valid !== 1'b1 || outstanding_blocks < threshold) && !finished) begin
      @(negedge core_clk);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("never %0d blocks in flight for a hold of %0d cycles", threshold, length));
        return;
      end
    end
    egress_hold_left = length;
    wait_cycles(length + 2);
    if (ready_low_last != length) begin
      fail($sformatf("egr_ready was held low for %0d cycles, not %0d", ready_low_last, length));
    end
    if (ready_low_last_flight == 0) begin
      fail($sformatf("a hold of %0d cycles began with no block on egress", length));
    end
    wait_cycles(int'($urandom_range(12)));
  endtask

  task automatic egress_scripted_holds();
    int seen;
    configure_fanin(0, SLOTS, 1, 2);
    randomize_seeds();
    egress_mode = EGRESS_SCRIPT;

    // every length in turn, at random points of a full egress
    for (int repeat_index = 0; repeat_index < 8 && !finished; repeat_index++) begin
      for (int index = 0; index < 6 && !finished; index++) begin
        if (repeat_index < HOLD_REPEATS[index]) begin
          hold_egress(HOLD_LENGTHS[index]);
        end
      end
    end

    // random runs of both levels, also while the streams drain
    egress_pattern_on = 1'b1;
    for (int block = 0; block < 30 && !finished; block++) begin
      keep_streams_busy();
      wait_cycles(100);
    end
    wait_drained();
    egress_pattern_on = 1'b0;
    egress_mode       = EGRESS_READY;
    check_registers();

    for (int index = 0; index < 6; index++) begin
      seen = ready_low_histogram.exists(HOLD_LENGTHS[index]) ? ready_low_histogram[HOLD_LENGTHS[index]] : 0;
      $display("egress hold: egr_ready low for exactly %0d cycles %0d times", HOLD_LENGTHS[index], seen);
      if (seen < HOLD_REPEATS[index]) begin
        fail($sformatf("egr_ready held low for %0d cycles only %0d times", HOLD_LENGTHS[index], seen));
      end
    end
  endtask

  // Blocks fed to each slice during a hold, and the slice given a head start
  // (-1: none). With a head start that slice fills the egress alone, and 15
  // more of its blocks stay behind in a full output buffer, or fewer, so
  // that it drops out of the rotation early. Without one the held blocks are
  // a mix, and uneven counts end the rotation slice by slice.
  localparam int ORDER_WINDOWS = 5;
  localparam int ORDER_FED [ORDER_WINDOWS][SLICES] = '{
    '{23, 15, 15, 15, 15, 15},
    '{15, 15, 15, 15, 18, 15},
    '{15, 15, 15, 15, 15, 15},
    '{ 2, 15,  7,  1, 12,  9},
    '{15, 15, 15, 15, 15, 23}
  };
  localparam int ORDER_FIRST [ORDER_WINDOWS] = '{0, 4, -1, -1, 5};

  task automatic egress_order_windows();
    for (int window = 0; window < ORDER_WINDOWS && !finished; window++) begin
      fill_slices(ORDER_FED[window], ORDER_FIRST[window], window % 2);
      egress_mode = EGRESS_READY;
      wait_drained();
      if (order_armed || order_open) begin
        fail($sformatf("order window %0d never closed", window));
        order_armed = 1'b0;
        order_open  = 1'b0;
      end
    end
    if (order_windows != ORDER_WINDOWS) begin
      fail($sformatf("%0d of %0d order windows ran to the end", order_windows, ORDER_WINDOWS));
    end
    check_registers();
  endtask

  task automatic test_egress_stall();
    watchdog_cycles = 100000;
    start_run();
    egress_random_stalls();
    egress_scripted_holds();
    egress_order_windows();
  endtask

  // ==========================================================================
  // Run: accumulator forwarding
  // ==========================================================================

  // An idle slice issues a flit a fixed time after it arrives, so the arrival
  // spacing of one slot's flits sets the spacing of their beats in the loop.
  task automatic test_forwarding();
    int     slot;
    int     other;
    longint start;
    watchdog_cycles = 40000;
    start_run();
    randomize_seeds();

    // one slot, flits 1 to 10 cycles apart, two rounds of eight
    for (int spacing = 1; spacing <= 10 && !finished; spacing++) begin
      slot = SLICES * (spacing + 4) + spacing % SLICES;
      set_fanin(slot, 8);
      start = cycle + 4;
      for (int index = 0; index < 16 && !finished; index++) begin
        queue_random(0, slot, start + index * spacing);
      end
      wait_drained();
    end

    // two slots of one slice alternating, and fan-in 1 back to back
    slot  = SLICES * 20 + 3;
    other = SLICES * 21 + 3;
    set_fanin(slot, 4);
    set_fanin(other, 4);
    for (int spacing = 1; spacing <= 4 && !finished; spacing++) begin
      start = cycle + 4;
      for (int index = 0; index < 16 && !finished; index++) begin
        queue_random(0, (index % 2 == 0) ? slot : other, start + index * spacing);
      end
      wait_drained();
    end
    slot = SLICES * 22 + 1;
    set_fanin(slot, 1);
    start = cycle + 4;
    for (int index = 0; index < 12 && !finished; index++) begin
      queue_random(0, slot, start + index * (4 + index % 4));
    end
    wait_drained();

    // spacings 4 to 6 on every slice, three slices on each stream
    for (int spacing = 4; spacing <= 6 && !finished; spacing++) begin
      for (int slice = 0; slice < SLICES && !finished; slice++) begin
        set_fanin(SLICES * (22 + spacing) + slice, 8);
      end
      start = cycle + 8;
      for (int index = 0; index < 8; index++) begin
        for (int slice = 0; slice < SLICES; slice++) begin
          queue_random(slice % 2, SLICES * (22 + spacing) + slice, start + index * spacing + slice / 2);
        end
      end
      wait_drained();
    end

    // random spacing over a few slots of each slice with fan-in 2 to 8
    for (int slot_index = 0; slot_index < 12 && !finished; slot_index++) begin
      set_fanin(SLICES * 24 + slot_index, 2 + int'($urandom_range(6)));
    end
    start = cycle + 4;
    for (int index = 0; index < 240; index++) begin
      start = start + int'($urandom_range(7, 1));
      queue_random(0, SLICES * 24 + int'($urandom_range(11)), start);
    end
    wait_drained();
    check_registers();
  endtask

  // ==========================================================================
  // Run: numerics vectors
  // ==========================================================================

  localparam int    VECTOR_WORDS = 4096;
  localparam string VECTOR_FILE  = "tests/cases/numerics.memh";

  logic [319:0] vectors [VECTOR_WORDS];

  task automatic test_numerics();
    int            file;
    int            cases;
    int            position;
    int            fanin;
    int            slot;
    int            slice;
    int            mismatches;
    logic [1023:0] sums;
    logic [255:0]  seeds;
    logic [255:0]  state;
    logic [287:0]  model;
    bit            nonfinite;

    watchdog_cycles = 80000;
    file = $fopen(VECTOR_FILE, "r");
    if (file == 0) begin
      fail($sformatf("vector file %s is missing", VECTOR_FILE));
      return;
    end
    $fclose(file);
    for (int word = 0; word < VECTOR_WORDS; word++) begin
      vectors[word] = '1;
    end
    $readmemh(VECTOR_FILE, vectors);
    cases = int'(vectors[0][31:0]);
    if (vectors[0][319:32] != '0 || cases <= 0 || cases > VECTOR_WORDS / 3) begin
      fail($sformatf("vector file %s has no case count", VECTOR_FILE));
      return;
    end

    // the bench's own arithmetic against the reference vectors
    position   = 1;
    mismatches = 0;
    for (int index = 0; index < cases; index++) begin
      fanin = int'(vectors[position][7:0]);
      slot  = int'(vectors[position][15:8]);
      if (fanin == 0 || slot >= SLOTS || position + fanin + 1 >= VECTOR_WORDS ||
          vectors[position + fanin + 1][319:288] != '0) begin
        fail($sformatf("vector case %0d is malformed", index));
        return;
      end
      for (int lane = 0; lane < MAX_LANES && !finished; lane++) begin
        seeds[32*lane +: 32] = seed_value(vectors[position][32 + 32*lane +: 32]);
      end
      sums = '0;
      for (int flit = 0; flit < fanin; flit++) begin
        sums = accumulate_flit(sums, flit == 0, vectors[position + 1 + flit][303:0], value_count, nonfinite);
      end
      model = finish_block(sums, slot, MAX_LANES, value_count, seeds, state);
      if (model !== vectors[position + fanin + 1][287:0]) begin
        mismatches++;
        if (mismatches <= 4) begin
          fail($sformatf("bench arithmetic differs from vector case %0d", index));
        end
      end
      position = position + fanin + 2;
    end
    $display("numerics: %0d cases, bench arithmetic agrees with %0d", cases, cases - mismatches);

    start_run();
    if (lanes != MAX_LANES) begin
      fail("the vectors are written for eight lanes");
      return;
    end

    // each case waits only for the earlier cases of its own slice
    position = 1;
    for (int index = 0; index < cases; index++) begin
      fanin = int'(vectors[position][7:0]);
      slot  = int'(vectors[position][15:8]);
      slice = slot % SLICES;
      for (int waited = 0; slice_busy(slice); waited++) begin
        @(negedge core_clk);
        if (waited > 2000) begin
          fail($sformatf("vector case %0d: slice %0d never idle", index, slice));
          return;
        end
      end
      if (fanin_model[slot] != fanin) begin
        set_fanin(slot, fanin);
      end
      for (int lane = 0; lane < MAX_LANES && !finished; lane++) begin
        set_seed(slice, lane, vectors[position][32 + 32*lane +: 32]);
      end
      for (int flit = 0; flit < fanin; flit++) begin
        queue_given(0, vectors[position + 1 + flit][303:0]);
      end
      numerics_words.push_back({slot, vectors[position + fanin + 1][287:0]});
      position = position + fanin + 2;
    end
    wait_drained();
    check_registers();

    numerics_infinite_lanes();
    numerics_cancellation();
    numerics_exact_landing();
    numerics_saturation();
    numerics_tiny_values();
    numerics_reciprocal_bias();
    check_registers();
  endtask

  function automatic logic [15:0] bf16_power(input int exponent);
    return {1'b0, 8'(exponent + 127), 7'd0};
  endfunction

  // A flit whose 32 values all carry one coefficient, -128 to 255
  function automatic logic [303:0] uniform_flit(input int slot, input int coefficient, input int exponent);
    logic [7:0] zero_point;
    zero_point = (coefficient > 127) ? 8'h80 : 8'h00;
    return make_flit(slot, {32{8'(coefficient + int'($signed(zero_point)))}}, bf16_power(exponent), zero_point);
  endfunction

  // Each sequence ends with a term that cancels the leading part, so the
  // rounding of the earlier terms and the normalization after a deep
  // cancellation decide the block. Sequences are (coefficient, exponent)
  // pairs relative to 2^k, and every value of a block has the same one.
  localparam int CANCEL_PATTERNS = 18;
  localparam int CANCEL_DEPTHS [10] = '{1, 5, 8, 9, 13, 16, 17, 21, 23, 24};

  function automatic void cancel_pattern(input int pattern, output int coefficient [4], output int exponent [4]);
    int depth;
    coefficient = '{64, 0, 0, -64};
    exponent    = '{-6, 0, 0, -6};
    case (pattern)
      0: begin coefficient[1] = 1;  exponent[1] = -24; end
      1: begin coefficient[1] = 1;  exponent[1] = -23; coefficient[2] = 1; exponent[2] = -24; end
      2: begin coefficient[1] = 3;  exponent[1] = -26; end
      3: begin coefficient[1] = 1;  exponent[1] = -25; end
      4: begin coefficient[1] = -1; exponent[1] = -26; end
      5: begin coefficient[1] = -3; exponent[1] = -26; end
      6, 7: begin
        coefficient = '{3, (pattern == 6) ? 1 : 3, 1, -1};
        exponent    = '{-1, -23, -1, 1};
      end
      default: begin
        depth = CANCEL_DEPTHS[pattern - 8];
        if (depth <= 8) begin
          coefficient[0] = 256 - (1 << (8 - depth));
          exponent[0]    = -8;
        end else if (depth <= 16) begin
          coefficient[0] = 255;
          exponent[0]    = -8;
          coefficient[1] = 256 - (1 << (16 - depth));
          exponent[1]    = -16;
        end else begin
          coefficient    = '{255, 255, 256 - (1 << (24 - depth)), -64};
          exponent       = '{-8, -16, -24, -6};
        end
      end
    endcase
  endfunction

  task automatic numerics_cancellation();
    int coefficient [4];
    int exponent [4];
    int base;
    for (int slice = 0; slice < SLICES && !finished; slice++) begin
      set_fanin(SLICES * 31 + slice, 4);
    end
    for (int pattern = 0; pattern < CANCEL_PATTERNS && !finished; pattern++) begin
      cancel_pattern(pattern, coefficient, exponent);
      base = 3 * pattern - 24;
      for (int slice = 0; slice < SLICES; slice++) begin
        for (int term = 0; term < 4; term++) begin
          queue_given(slice % 2, uniform_flit(SLICES * 31 + slice, coefficient[term], base + exponent[term]));
        end
      end
    end
    wait_drained();
  endtask

  // With a power-of-two block scale the reciprocal is exact, so each value
  // is built to land exactly on an integer once its lane's random number is
  // added: n + 1 - L / 2^16 gives n + 1, and -(n + L / 2^16) gives -n. Any
  // error in the product, the alignment or the sticky bit of a negative
  // value moves the output by one. Value 0 is 127 scales.
  task automatic numerics_exact_landing();
    logic [255:0] first_values;
    logic [255:0] second_values;
    logic [255:0] third_values;
    logic [255:0] expected;
    logic [31:0]  state [MAX_LANES];
    logic [15:0]  random;
    int           slot;
    int           exponent;
    int           whole;
    for (int slice = 0; slice < SLICES && !finished; slice++) begin
      set_fanin(SLICES * 27 + slice, 3);
    end
    for (int slice = 0; slice < SLICES && !finished; slice++) begin
      slot = SLICES * 27 + slice;
      for (int lane = 0; lane < MAX_LANES; lane++) begin
        state[lane] = lfsr_model[slice][32*lane +: 32];
      end
      for (int block = 0; block < 2; block++) begin
        exponent      = int'($urandom_range(80)) - 40;
        first_values  = '0;
        second_values = {32{8'h7F}};
        third_values  = {32{8'h7F}};
        expected      = '0;
        for (int index = 0; index < VALUES; index++) begin
          random = state[index % MAX_LANES][31:16];
          state[index % MAX_LANES] = lfsr_advance(state[index % MAX_LANES]);
          if (index == 0) begin
            first_values[7:0] = 8'd127;
            expected[7:0]     = 8'd127;
            continue;
          end
          whole = int'($urandom_range(120));
          if ($urandom_range(1) == 1) begin
            first_values[8*index +: 8] = 8'(-whole);
            expected[8*index +: 8]     = 8'(-whole);
          end else begin
            first_values[8*index +: 8] = 8'(whole + 1);
            expected[8*index +: 8]     = 8'(whole + 1);
          end
          second_values[8*index +: 8] = 8'(127 - int'(random[15:8]));
          third_values[8*index +: 8]  = 8'(127 - int'(random[7:0]));
        end
        push_directed(slot, expected, '1, 4'b0000, 4'b1111);
        queue_given(slice % 2, make_flit(slot, first_values, bf16_power(exponent), 8'h00));
        queue_given(slice % 2, make_flit(slot, second_values, bf16_power(exponent - 8), 8'h7F));
        queue_given(slice % 2, make_flit(slot, third_values, bf16_power(exponent - 16), 8'h7F));
      end
    end
    wait_drained();
  endtask

  // The scale fraction whose reciprocal entry lies furthest above 1/S lets
  // a value of 127 scales reach 128 before the clamp, with a random number
  // near 1 (or near 0 for -127). One lane saturates in each block.
  task automatic numerics_saturation();
    logic [255:0] values;
    logic [255:0] expected;
    logic [31:0]  seed;
    longint       excess;
    longint       best;
    int           fraction;
    int           slot;
    bit           negative;
    best     = 0;
    fraction = 0;
    for (int candidate = 0; candidate < 128; candidate++) begin
      excess = longint'(128 + candidate) * reciprocal_entry(candidate) - (longint'(1) << 24);
      if (excess > best) begin
        best     = excess;
        fraction = candidate;
      end
    end
    if (best * 127 < 256) begin
      fail("no scale fraction lets 127 scales reach 128");
      return;
    end
    for (int slice = 0; slice < SLICES && !finished; slice++) begin
      set_fanin(SLICES * 26 + slice, 1);
    end
    for (int lane = 0; lane < MAX_LANES && !finished; lane++) begin
      for (int slice = 0; slice < SLICES && !finished; slice++) begin
        slot     = SLICES * 26 + slice;
        negative = ((lane + slice) % 2) == 1;
        seed     = negative ? {16'h0000, 16'($urandom()) | 16'h1} : {16'hFFFF, 16'($urandom())};
        set_seed(slice, lane, seed);
        for (int index = 0; index < VALUES; index++) begin
          values[8*index +: 8] = 8'(int'($urandom_range(200)) - 100);
        end
        values[8*lane +: 8] = negative ? 8'h81 : 8'h7F;
        expected            = '0;
        expected[8*lane +: 8] = values[8*lane +: 8];
        push_directed(slot, expected, 32'(1) << lane, 4'b1000, 4'b1111);
        queue_given(slice % 2, make_flit(slot, values, {1'b0, 8'(127 + int'($urandom_range(20)) - 10),
                                                        7'(fraction)}, 8'h00));
      end
      wait_drained();
    end
  endtask

  // Values far below one output step beside a full-scale value, 2^-88 to
  // 2^-9 of the block scale, must give 0, or -1 for a negative value whose
  // random number is below its magnitude, however far the alignment goes.
  task automatic numerics_tiny_values();
    logic [255:0] values;
    int           slot;
    int           exponent;
    for (int slice = 0; slice < SLICES && !finished; slice++) begin
      set_fanin(SLICES * 25 + slice, 2);
    end
    for (int depth = 16; depth <= 88 && !finished; depth += 24) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        slot     = SLICES * 25 + slice;
        exponent = 40 + int'($urandom_range(8));
        values   = '0;
        values[7:0] = 8'd127;
        queue_given(slice % 2, make_flit(slot, values, bf16_power(exponent), 8'h00));
        for (int index = 0; index < VALUES; index++) begin
          values[8*index +: 8] = 8'($urandom());
        end
        values[7:0] = 8'h00;
        queue_given(slice % 2, make_flit(slot, values, bf16_power(exponent - depth), 8'h00));
      end
    end
    wait_drained();
  endtask

  // A term that overflows to infinity must win over a finite partial sum
  // of the opposite sign near the largest FP32 number, which an adder that
  // treats the infinity as a large number cancels instead. Each round has a
  // single active value, so every adder lane is seen alone, and its
  // infinite term falls in beat (lane mod 4) for the dequantize error count.
  task automatic numerics_infinite_lanes();
    logic [255:0] first_values;
    logic [255:0] second_values;
    logic [7:0]   first_zero_point;
    int           slot;
    int           index;
    bit           negative;
    for (int slice = 0; slice < SLICES && !finished; slice++) begin
      set_fanin(SLICES * 29 + slice, 2);
    end
    for (int round = 0; round < 2 * MAX_LANES && !finished; round++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        slot             = SLICES * 29 + slice;
        index            = (round % MAX_LANES) + MAX_LANES * (round % 4);
        negative         = ((round / MAX_LANES + slice) % 2) == 1;
        first_zero_point = negative ? 8'h7F : 8'h80;
        first_values     = {32{first_zero_point}};
        second_values    = '0;
        first_values[8*index +: 8]  = negative ? 8'h80 : 8'h7F;
        second_values[8*index +: 8] = negative ? 8'h02 : 8'hFE;
        queue_given(slice % 2, make_flit(slot, first_values, 16'h7B80, first_zero_point));
        queue_given(slice % 2, make_flit(slot, second_values, 16'h7F00, 8'd0));
      end
    end
    wait_drained();
  endtask

  // A short reciprocal significand errs most at scale fraction 127, so the
  // blocks are built with exactly that scale: value 0 sets the max-abs to
  // 127 scales, value 1 is exactly 100 scales, and the others are drawn.
  task automatic numerics_reciprocal_bias();
    logic [255:0] first_values;
    logic [255:0] second_values;
    bias_entry_t  entry;
    int           slot;
    int           drawn;
    real          sigma;
    for (int slice = 0; slice < SLICES && !finished; slice++) begin
      slot = SLICES * 30 + slice;
      set_fanin(slot, 2);
      bias_slot[slot] = 1'b1;
    end
    for (int round = 0; round < 8 && !finished; round++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        slot          = SLICES * 30 + slice;
        first_values  = '0;
        second_values = '0;
        first_values[7:0]  = 8'd127;
        first_values[15:8] = 8'd100;
        for (int index = 2; index < VALUES; index++) begin
          first_values[8*index +: 8] = 8'(int'($urandom_range(240)) - 120);
          do begin
            drawn = int'($urandom_range(254)) - 127;
          end while (drawn == 0);
          second_values[8*index +: 8] = 8'(drawn);
        end
        entry.slot   = slot;
        entry.first  = first_values;
        entry.second = second_values;
        bias_queue.push_back(entry);
        queue_given(slice % 2, make_flit(slot, first_values, 16'h3FFF, 8'd0));
        queue_given(slice % 2, make_flit(slot, second_values, 16'h3B80, 8'd0));
      end
    end
    wait_drained();

    sigma = $sqrt(bias_variance);
    $display("numerics: reciprocal bias over %0d blocks, %0d values: %0.2f steps against a sigma of %0.2f",
             bias_blocks, bias_values, bias_deviation, sigma);
    if (bias_blocks != 8 * SLICES) begin
      fail($sformatf("reciprocal bias: %0d blocks seen, expected %0d", bias_blocks, 8 * SLICES));
    end else if (bias_deviation > 4.0 * sigma + 1.0 || bias_deviation < -4.0 * sigma - 1.0) begin
      fail($sformatf("reciprocal bias: outputs deviate from the exact sums by %0.2f steps in total (sigma %0.2f)",
                     bias_deviation, sigma));
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      bias_slot[SLICES * 30 + slice] = 1'b0;
    end
  endtask

  function automatic bit slice_busy(input int slice);
    for (int slot = slice; slot < SLOTS; slot += SLICES) begin
      if (expected_count[slot] > 0 || accumulated[slot] > 0) begin
        return 1'b1;
      end
    end
    for (int stream = 0; stream < 2; stream++) begin
      for (int index = 0; index < queue_size(stream); index++) begin
        if (queue_item(stream, index).slot % SLICES == slice) begin
          return 1'b1;
        end
      end
      if (ing_valid[stream] && int'(ingress_item[stream].flit[287:280]) % SLICES == slice) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // ==========================================================================
  // Run: configuration races and error counters
  // ==========================================================================

  task automatic config_registers();
    logic [15:0] holes [12];
    int          slot;
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_ID | 16'h0003, ID_VALUE);
    reg_write(REG_ID, 32'h0, RESP_SLVERR);
    reg_write(REG_CONFIG, 32'hFFFF_FFFF, RESP_SLVERR);
    reg_expect(REG_ID, ID_VALUE);

    holes[0]  = 16'h0008;
    holes[1]  = 16'h000C;
    holes[2]  = 16'h0018;
    holes[3]  = 16'h0FFC;
    holes[4]  = 16'h7000;
    holes[5]  = 16'hA5A4;
    holes[6]  = 16'hFFFC;
    holes[7]  = slice_address(0, 16'h0080);
    holes[8]  = slice_address(1, OFF_SEED + 16'(4 * lanes));
    holes[9]  = slice_address(2, 16'h020C);
    holes[10] = slice_address(5, 16'h0FFC);
    holes[11] = slice_address(4, 16'h0300);
    for (int index = 0; index < 12 && !finished; index++) begin
      reg_expect(holes[index], 32'd0, RESP_DECERR);
      reg_write(holes[index], $urandom(), RESP_DECERR);
    end

    // RW width, strobes, seed of zero
    slot = SLICES * 9 + 4;
    reg_write(fanin_address(slot), 32'hFFFF_FF03);
    fanin_model[slot] = 3;
    reg_expect(fanin_address(slot), 32'h0000_0003);
    reg_write(fanin_address(slot), 32'h0000_0007, RESP_SLVERR, 4'b0111);
    reg_write(fanin_address(slot), 32'h0000_0007, RESP_SLVERR, 4'b0000);
    reg_expect(fanin_address(slot), 32'h0000_0003);
    set_seed(2, 1, 32'd0);
    reg_expect(seed_address(2, 1), 32'd1);
    set_seed(2, 1, 32'hDEAD_BEEF);
    reg_expect(seed_address(2, 1), 32'hDEAD_BEEF);
    reg_write(seed_address(2, 2), 32'h0000_0005, RESP_SLVERR, 4'b1110);
    reg_expect(seed_address(2, 2), lfsr_model[2][64 +: 32]);
    set_fanin(slot, 0);
  endtask

  task automatic config_fanin_midround();
    int slot_a;
    int slot_b;
    int slot_c;
    int slot_d;
    slot_a = SLICES * 3 + 0;
    slot_b = SLICES * 4 + 1;
    slot_c = SLICES * 5 + 2;
    slot_d = SLICES * 6 + 3;

    // 4 lowered to 3 after two: the third finishes
    set_fanin(slot_a, 4);
    repeat (2) queue_random(0, slot_a);
    wait_drained();
    set_fanin(slot_a, 3);
    queue_random(0, slot_a);
    wait_drained();

    // 5 lowered to 2 after three: the fourth finishes
    set_fanin(slot_b, 5);
    repeat (3) queue_random(1, slot_b);
    wait_drained();
    set_fanin(slot_b, 2);
    queue_random(1, slot_b);
    wait_drained();

    // 0 in mid-round drops, the round then goes on
    set_fanin(slot_c, 4);
    repeat (2) queue_random(0, slot_c);
    wait_drained();
    set_fanin(slot_c, 0);
    queue_random(0, slot_c);
    wait_drained();
    set_fanin(slot_c, 4);
    repeat (2) queue_random(0, slot_c);
    wait_drained();

    // fan-in 0 from reset
    repeat (3) queue_random(1, slot_d);
    wait_drained();

    // raised in mid-round
    set_fanin(slot_a, 2);
    queue_random(0, slot_a);
    wait_drained();
    set_fanin(slot_a, 3);
    repeat (2) queue_random(0, slot_a);
    wait_drained();
    check_registers();
  endtask

  // the pair of flits the slice's pointer takes in the given order
  task automatic queue_pair(input int slot, input int first_stream);
    logic [303:0]  flits [2];
    logic [1023:0] sums;
    bit            nonfinite;
    longint        start;
    start = cycle + 3;
    for (int stream = 0; stream < 2; stream++) begin
      flits[stream] = random_flit(slot);
      queue_given(stream, flits[stream], start, 1'b1);
    end
    for (int order = 0; order < 2; order++) begin
      sums = accumulate_flit('0, 1'b1, flits[order == 0 ? first_stream : 1 - first_stream], value_count, nonfinite);
      push_expected(slot, sums, 1'b0, '0);
    end
  endtask

  task automatic config_crossbar_order();
    int slot;
    slot = SLICES * 11 + 4;
    set_fanin(slot, 1);

    // a lone flit leaves the pointer at the other stream
    queue_random(1, slot);
    wait_drained();
    queue_pair(slot, 0);
    wait_drained();
    queue_pair(slot, 0);
    wait_drained();
    queue_random(0, slot);
    wait_drained();
    queue_pair(slot, 1);
    wait_drained();
    if (accepted_cycle[0] != accepted_cycle[1]) begin
      fail("the paired flits were not taken in one cycle");
    end
  endtask

  // Straight after a core reset every pointer names stream 0. Both streams
  // send to one slice in the same cycle, slice after slice: slot k from
  // stream 0 and slot 6 + k from stream 1, both in slice k, so slot k's
  // block leaves first. A lone flit of stream 0 to each slice then turns its
  // pointer to stream 1 for a second round of pairs.
  localparam int PAIR_SLICES [SLICES] = '{3, 0, 4, 1, 5, 2};

  task automatic crossbar_reset_pairs();
    int     slice;
    int     first;
    int     second;
    longint start;
`ifdef ARS_TB_SLICE_MONITOR
    int     met [SLICES];
    for (slice = 0; slice < SLICES; slice++) begin
      if (merge_sent[slice] || !slice_armed[slice]) begin
        fail($sformatf("the pairs after the core reset find u_slice%0d not fresh from its reset", slice));
      end
    end
`endif
    for (int slot = 0; slot < 3 * SLICES && !finished; slot++) begin
      set_fanin(slot, 1);
      stale_slot[slot] = 1'b0;
    end
    staged_order_on = 1'b1;
    for (int round = 0; round < 2 && !finished; round++) begin
`ifdef ARS_TB_SLICE_MONITOR
      for (slice = 0; slice < SLICES; slice++) begin
        met[slice] = merge_meetings[slice];
      end
`endif
      start = cycle + 3;
      if (round == 1) begin
        for (int index = 0; index < SLICES; index++) begin
          queue_random(0, 2 * SLICES + PAIR_SLICES[index], start);
        end
        start = start + longint'(SLICES);
      end
      for (int index = 0; index < SLICES; index++) begin
        slice  = PAIR_SLICES[index];
        first  = (round == 0) ? slice : SLICES + slice;
        second = (round == 0) ? SLICES + slice : slice;
        precede_slot[second] = first;
        queue_random(0, slice, start);
        queue_random(1, SLICES + slice, start);
      end
      wait_drained();
`ifdef ARS_TB_SLICE_MONITOR
      for (slice = 0; slice < SLICES; slice++) begin
        if (merge_meetings[slice] == met[slice]) begin
          fail($sformatf("round %0d: the pair for u_slice%0d (north_row %0d) never filled both merge entries in one cycle",
                         round, slice, slice / 3));
        end
      end
`else
      // a pair taken in one cycle meets at the merge point
      for (slice = 0; slice < SLICES; slice++) begin
        if (taken_cycle[slice] != taken_cycle[SLICES + slice]) begin
          fail($sformatf("round %0d: the ingress pins took the pair for slice %0d in cycles %0d and %0d",
                         round, slice, taken_cycle[slice], taken_cycle[SLICES + slice]));
        end
      end
`endif
    end
    staged_order_on = 1'b0;
    if (staged_order.size() != 0) begin
      fail($sformatf("%0d flits entered staging FIFOs after the core reset without a block", staged_order.size()));
      staged_order.delete();
    end
  endtask

  task automatic config_bad_slots();
    int slot;
    slot = SLICES * 12 + 5;
    set_fanin(slot, 2);
    queue_random(0, 192);
    queue_random(0, slot);
    queue_random(0, 255);
    queue_random(0, 231);
    queue_random(0, slot);
    queue_random(1, 200);
    queue_random(1, 254);
    wait_drained();
    reg_write(REG_ERR_SLOT0, 32'd0, RESP_SLVERR, 4'b0001);
    reg_expect(REG_ERR_SLOT0, 32'(err_slot_model[0]));
    reg_expect(REG_ERR_SLOT1, 32'(err_slot_model[1]));
    clear_slot_errors();
    reg_expect(REG_ERR_SLOT0, 32'd0);
    reg_expect(REG_ERR_SLOT1, 32'd0);
  endtask

  // drops at fan-in 0 in every slice
  task automatic config_fanin0_slices();
    int          slot;
    int          saved [SLICES];
    logic [31:0] count;
    for (int slice = 0; slice < SLICES && !finished; slice++) begin
      slot         = SLICES * 2 + slice;
      saved[slice] = fanin_model[slot];
      set_fanin(slot, 0);
      queue_random(0, slot);
      queue_random(1, slot);
    end
    wait_drained();
    for (int slice = 0; slice < SLICES && !finished; slice++) begin
      slot = SLICES * 2 + slice;
      reg_read(slice_address(slice, OFF_ERR_FANIN0), count);
      if (count !== 32'(err_fanin0_model[slice])) begin
        fail($sformatf("ERR_FANIN0 of slice %0d reads %0d, expected %0d", slice, count,
                       err_fanin0_model[slice]));
      end
      set_fanin(slot, saved[slice]);
    end
  endtask

  // A read or a clear of ERR_FANIN0 with a dropped flit moved through every
  // cycle around it. The read must switch from the count with the event to
  // the count without it, and the clear from 0 to 1, at the same offset.
  task automatic counter_sweep(input bit clear, output int switch_offset);
    int          slot;
    int          slice;
    int          response;
    logic [31:0] data;
    logic [31:0] after;
    longint      base;
    int          previous;
    int          result;
    bit          alive;
    slot          = SLICES * 13 + 5;
    slice         = slot % SLICES;
    switch_offset = -1;
    previous      = -1;
    for (int offset = 1; offset <= 41 && !finished; offset++) begin
      reg_write(slice_address(slice, OFF_ERR_FANIN0), 32'd0);
      repeat (2) queue_random(0, slot);
      wait_drained(1000, 12);
      axi_edge(alive);
      base = cycle;
      queue_random(0, slot, base + offset);
      wait_cycles(20);
      if (clear) begin
        axi_write(slice_address(slice, OFF_ERR_FANIN0), $urandom(), 4'hF, response);
      end else begin
        axi_read(slice_address(slice, OFF_ERR_FANIN0), data, response);
      end
      wait_drained(1000, 12);
      reg_read(slice_address(slice, OFF_ERR_FANIN0), after);
      if (clear) begin
        result = int'(after);
        if (response != RESP_OKAY || !(after == 0 || after == 1)) begin
          fail($sformatf("clear with an event %0d cycles away: response %0d, count %0d", offset, response, after));
        end
      end else begin
        result = (data == 32'd3) ? 0 : 1;
        if (response != RESP_OKAY || !(data == 2 || data == 3) || after != 3) begin
          fail($sformatf("read with an event %0d cycles away: %0d, then %0d", offset, data, after));
        end
      end
      if (result < previous) begin
        fail($sformatf("%s with an event %0d cycles away: outcome goes back", clear ? "clear" : "read", offset));
      end
      if (result > previous && previous >= 0) begin
        if (switch_offset >= 0) begin
          fail("counter outcome switches twice");
        end
        switch_offset = offset;
      end
      previous = result;
      err_fanin0_model[slice] = after;
    end
    if (switch_offset < 0) begin
      fail($sformatf("%s never met the event", clear ? "clear" : "read"));
    end
  endtask

  task automatic config_counter_collision();
    int read_switch;
    int clear_switch;
    counter_sweep(1'b0, read_switch);
    counter_sweep(1'b1, clear_switch);
    if (read_switch != clear_switch) begin
      fail($sformatf("a clear meeting an increment loses it: read switches at %0d, clear at %0d",
                     read_switch, clear_switch));
    end
  endtask

  // write and read presented in one cycle: the write goes first
  task automatic config_write_read_tie();
    int          slot;
    bit          alive;
    bit          read_taken;
    bit          write_done;
    bit          read_done;
    longint      write_done_cycle;
    longint      read_taken_cycle;
    logic [31:0] data;
    slot = SLICES * 14 + 2;
    set_fanin(slot, 5);
    axi_edge(alive);
    s_axi_awaddr  = fanin_address(slot);
    s_axi_wdata   = 32'd9;
    s_axi_wstrb   = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;
    s_axi_araddr  = fanin_address(slot);
    s_axi_arvalid = 1'b1;
    s_axi_bready  = 1'b1;
    s_axi_rready  = 1'b1;
    read_taken    = 1'b0;
    write_done    = 1'b0;
    read_done     = 1'b0;
    write_done_cycle = 0;
    read_taken_cycle = 0;
    for (int waited = 0; !(write_done && read_done); waited++) begin
      bit aw_now;
      bit ar_now;
      bit b_now;
      bit r_now;
      aw_now = s_axi_awvalid && s_axi_awready === 1'b1;
      ar_now = s_axi_arvalid && s_axi_arready === 1'b1;
      b_now  = s_axi_bvalid === 1'b1;
      r_now  = s_axi_rvalid === 1'b1;
      if (b_now && s_axi_bresp !== RESP_OKAY) begin
        fail("write of the tie not OKAY");
      end
      if (r_now) begin
        data = s_axi_rdata;
      end
      axi_edge(alive);
      if (aw_now) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
      end
      if (ar_now) begin
        read_taken       = 1'b1;
        read_taken_cycle = cycle;
        s_axi_arvalid    = 1'b0;
      end
      if (b_now && !write_done) begin
        write_done       = 1'b1;
        write_done_cycle = cycle;
        s_axi_bready     = 1'b0;
      end
      if (r_now && !read_done) begin
        read_done    = 1'b1;
        s_axi_rready = 1'b0;
      end
      if (waited > AXI_TIMEOUT) begin
        fail("write and read presented together never both finish");
        break;
      end
    end
    axi_idle();
    fanin_model[slot] = 9;
    if (!write_done || !read_taken || read_taken_cycle <= write_done_cycle) begin
      fail("the read of a tie was taken before the write's response");
    end
    if (data !== 32'd9) begin
      fail($sformatf("the read of a tie returns %h, not the written 9", data));
    end
    set_fanin(slot, 0);
  endtask

  // blocks meet a full egress buffer until the ingress streams stop
  task automatic config_full_egress();
    for (int slot = 0; slot < 48 && !finished; slot++) begin
      set_fanin(slot, 1);
    end
    egress_mode      = EGRESS_HOLD;
    longest_stall[0] = 0;
    longest_stall[1] = 0;
    queue_owned_traffic(0, 48, 150);
    wait_cycles(900);
    if (longest_stall[0] < 300 && longest_stall[1] < 300) begin
      fail("the ingress streams never stopped behind a full egress buffer");
    end
    egress_mode = EGRESS_READY;
    wait_drained();
  endtask

  // One slice alone behind a held egress: on release its output buffer
  // frees an entry every cycle, so waiting blocks would start back to back
  // without the start spacing.
  task automatic config_single_slice_backlog();
    int slot;
    for (int slice = 0; slice < SLICES && !finished; slice++) begin
      egress_mode = EGRESS_HOLD;
      for (int index = 0; index < 20; index++) begin
        slot = slice + SLICES * (index % 8);
        queue_random(owner_stream(slot), slot);
      end
      wait_cycles(200);
      egress_mode = EGRESS_READY;
      wait_drained();
    end
  endtask

  // Both streams present a flit in the same cycle, every two to four cycles,
  // to the same slice half of the time. Flits meet at merge points in
  // mid-traffic with the pointer at either stream, and each slice's blocks
  // must leave in the order that its merge point gave.
  task automatic config_crossbar_traffic();
    int     slices [2];
    longint start;
`ifdef ARS_TB_SLICE_MONITOR
    int     first_before [4];
    bit     done;
`endif
    for (int slot = 0; slot < 48 && !finished; slot++) begin
      if (fanin_model[slot] != 1) begin
        set_fanin(slot, 1);
      end
    end
`ifdef ARS_TB_SLICE_MONITOR
    for (int index = 0; index < 4; index++) begin
      first_before[index] = meeting_first[index];
    end
`endif
    staged_order_on = 1'b1;
    for (int batch = 0; batch < 6 && !finished; batch++) begin
      start = cycle + 4;
      for (int step = 0; step < 40; step++) begin
        slices[0] = int'($urandom_range(SLICES - 1));
        slices[1] = ($urandom_range(1) == 1) ? slices[0] : int'($urandom_range(SLICES - 1));
        for (int stream = 0; stream < 2; stream++) begin
          queue_random(stream, slices[stream] + SLICES * (2 * int'($urandom_range(3)) + stream), start);
        end
        start = start + longint'($urandom_range(4, 2));
      end
      wait_drained();

      // the meetings are counted on the slice pins, so without them every batch runs
`ifdef ARS_TB_SLICE_MONITOR
      done = 1'b1;
      for (int index = 0; index < 4; index++) begin
        done = done && meeting_first[index] >= first_before[index] + 3;
      end
      if (done) begin
        break;
      end
`endif
    end
    staged_order_on = 1'b0;
    if (staged_order.size() != 0) begin
      fail($sformatf("%0d flits entered staging FIFOs without a block", staged_order.size()));
      staged_order.delete();
    end
`ifdef ARS_TB_SLICE_MONITOR
    for (int index = 0; index < 4; index++) begin
      $display("config: %0d meetings in mid-traffic in the %s row with stream %0d first",
               meeting_first[index] - first_before[index], (index < 2) ? "south" : "north", index % 2);
      if (meeting_first[index] == first_before[index]) begin
        fail($sformatf("no meeting in mid-traffic in the %s row with stream %0d first",
                       (index < 2) ? "south" : "north", index % 2));
      end
    end
`endif
  endtask

  task automatic config_special_values();
    int slot;
    slot = SLICES * 15 + 1;
    set_fanin(slot, 2);
    for (int kind = 0; kind < 6 && !finished; kind++) begin
      queue_special(0, slot, kind);
      if (kind == 1) begin
        queue_special(0, slot, 0);
      end else begin
        queue_random(0, slot);
      end
    end
    queue_special(0, slot, 4);
    queue_special(0, slot, 4);
    queue_special(0, slot, 5);
    queue_special(0, slot, 5);
    wait_drained();
    check_registers();
  endtask

  task automatic test_config();
    watchdog_cycles = 60000;
    start_run();
    randomize_seeds();
    crossbar_reset_pairs();
    config_registers();
    config_fanin_midround();
    config_crossbar_order();
    config_bad_slots();
    config_fanin0_slices();
    config_special_values();
    config_write_read_tie();
    config_counter_collision();
    config_full_egress();
    config_single_slice_backlog();
    config_crossbar_traffic();
    check_registers();
  endtask

  // ==========================================================================
  // Run: memory BIST
  // ==========================================================================

  // Core reset shortly before a Capture-DR of MBIST_STATUS. A lead of up to
  // 28 cycles is inside the two tck edges of the done synchronizer, so done
  // is still seen and the fail bits of the last run must come with it.
  task automatic status_after_core_reset(input int lead_cycles);
    logic [24:0] status;
    logic [23:0] expected;
    expected = expected_fail_bits();
    fork
      mbist_read(status);
      begin
        @(tap_select_dr_event);
        #(40.0 - lead_cycles * 0.9009);
        core_reset_pulse(8);
      end
    join
    if (status === 25'd1 && expected != 0) begin
      fail("a core reset turned a failing BIST into a pass");
    end else if (status !== {expected, 1'b1}) begin
      fail($sformatf("status %h with a core reset %0d cycles before its capture, expected %h", status,
                     lead_cycles, {expected, 1'b1}));
    end
    wait_cycles(80);
    mbist_read(status);
    if (status !== 25'd0) begin
      fail($sformatf("status %h after a core reset, expected not done", status));
    end
  endtask

  // core_clk cycle of a start request, taken at the falling tck edge in
  // Update-DR; edge k of the run is the edge that makes cycle request + k
  task automatic mbist_request(output longint request_cycle);
    logic [63:0] data;
    fork
      tap_dr(64'd1, 1, data);
      begin
        @(tap_update_dr_event);
        @(negedge tck);
        request_cycle = cycle;
      end
    join
  endtask

  // test_mode over edges first to last of the run
  task automatic test_mode_window(input longint request_cycle, input int first, input int last);
    @(negedge core_clk);
    while (cycle < request_cycle + first - 1 && !finished) begin
      @(negedge core_clk);
    end
    test_mode = 1'b1;
    while (cycle < request_cycle + last && !finished) begin
      @(negedge core_clk);
    end
    test_mode = 1'b0;
  endtask

  // test_mode in mid-run hands the macros back to their functional ports,
  // which drops the BIST writes of those cycles. Edges 600 to 629 lose the
  // w0 of element 5 at words 45 to 16, so the r0 of element 6 must fail every
  // macro of every slice. An engine that finishes before edge 600 misses the
  // window and reports a pass.
  task automatic bist_test_mode_late();
    longint      request;
    logic [3:0]  captured;
    logic [24:0] status;
    tap_ir(IR_MBIST_RUN, captured);
    mbist_request(request);
    test_mode_window(request, 600, 629);
    mbist_wait_done('1, status);
  endtask

  // A start in mid-run must drop the read that is in flight at that edge.
  // test_mode over edges 270 to 385 drops the w0 of element 3 at words 8 to
  // 123, so the r0 of element 4 fails on edges 394 to 509, and the second
  // start is placed there. The second run then reports only the planted fault.
  // Its DR scan adds about 120 cycles to the wait.
  localparam int RESTART_WAIT = 325;

  task automatic bist_restart();
    longint      first_request;
    longint      second_request;
    longint      landing;
    logic [3:0]  captured;
    logic [24:0] status;
    tap_ir(IR_MBIST_RUN, captured);
    mbist_request(first_request);
    fork
      test_mode_window(first_request, 270, 385);
      begin
        while (cycle < first_request + RESTART_WAIT && !finished) begin
          @(negedge core_clk);
        end
        mbist_request(second_request);
      end
    join

    // the engine takes a start at edge 5 of its request
    landing = second_request - first_request + 5;
    $display("bist: second start taken at edge %0d of the first run", landing);
    if (landing < 400 || landing > 500) begin
      fail($sformatf("second BIST start taken at edge %0d of the first run, outside 400 to 500", landing));
    end
    mbist_wait_done(expected_fail_bits(), status);
  endtask

  task automatic test_bist();
    logic [24:0] status;
    logic [3:0]  captured;
    watchdog_cycles = 80000;
    parse_fault();
    start_run();

    // IDCODE straight after the TAP reset
    tap_expect_dr(64'(IDCODE_VALUE), 32, "IDCODE after reset");

    mbist_start();
    mbist_wait_done(expected_fail_bits(), status);

    // fail bits survive a core reset that meets the status capture
    for (int index = 0; index < 3 && !finished; index++) begin
      mbist_start();
      mbist_wait_done(expected_fail_bits(), status);
      status_after_core_reset(4 + 12 * index);
      read_identity();
      clear_slot_errors();
    end

    // runs disturbed by test_mode, and a start in mid-run
    bist_test_mode_late();
    bist_restart();

    // the engine still works after the runs
    tap_ir(IR_BYPASS, captured);
    configure_fanin(0, 96, 1, 3);
    randomize_seeds();
    queue_shared_traffic(0, 96, 2);
    wait_drained();
    check_registers();
  endtask

  // ==========================================================================
  // Run: core reset
  // ==========================================================================

  localparam int RESET_DELAYS [6] = '{1, 3, 6, 12, 40, 300};

  task automatic test_reset_core();
    int          write_slot;
    int          read_slot;
    int          response;
    int          duration;
    longint      start;
    logic [31:0] data;
    logic [24:0] status;
    logic [3:0]  captured;
    watchdog_cycles = 150000;
    start_run();

    // Every slot is left in mid-round across a core reset. At fan-in 1
    // afterwards, a count that survived would add the old partial sums.
    for (int slot = 0; slot < SLOTS && !finished; slot++) begin
      set_fanin(slot, 2);
      queue_random(owner_stream(slot), slot);
    end
    wait_drained();
    core_reset_pulse(8);
    crossbar_reset_pairs();
    for (int slot = 0; slot < SLOTS && !finished; slot++) begin
      set_fanin(slot, 1);
      queue_random(owner_stream(slot), slot);
    end
    wait_drained();

    configure_fanin(0, 48, 2, 3);
    randomize_seeds();

    // reset in mid-traffic, flits and a write held across it
    queue_shared_traffic(0, 48, 4);
    wait_cycles(200);
    @(negedge core_clk);
    rst_n = 1'b0;
    wait_cycles(4);
    ingress_enable = 2'b00;
    ingress_queue_0.delete();
    ingress_queue_1.delete();
    for (int stream = 0; stream < 2; stream++) begin
      if (!ing_valid[stream]) begin
        force_present(stream, random_flit(SLICES * 30 + stream));
      end
    end
    write_slot = SLICES * 31 + 2;
    while (write_slot == int'(ingress_item[0].flit[287:280]) ||
           write_slot == int'(ingress_item[1].flit[287:280])) begin
      write_slot++;
    end
    fork
      begin
        axi_write(fanin_address(write_slot), 32'd2, 4'hF, response);
      end
      begin
        wait_cycles(4);
        rst_n = 1'b1;
        model_core_reset();
        start = cycle;
        wait_cycles(12);
        if (accepted_cycle[0] <= start || accepted_cycle[1] <= start ||
            accepted_cycle[0] > start + 6 || accepted_cycle[1] > start + 6) begin
          fail("the held flits were not taken in the first cycles after the core reset");
        end
      end
    join
    if (response != RESP_OKAY) begin
      fail($sformatf("write held across the core reset: response %0d", response));
    end
    fanin_model[write_slot] = 2;
    reg_expect(fanin_address(write_slot), 32'd2);
    ingress_enable = 2'b11;
    clear_slot_errors();
    check_registers();

    // traffic after the reset
    configure_fanin(0, 48, 2, 3);
    queue_shared_traffic(0, 48, 2);
    wait_drained();
    check_registers();

    // rst_n asserted in every cycle of a slice read and a slice write
    read_slot  = SLICES * 17 + 4;
    write_slot = SLICES * 18 + 5;
    start = cycle;
    reg_read(fanin_address(read_slot), data);
    duration = int'(cycle - start);
    for (int write_access = 0; write_access < 2 && !finished; write_access++) begin
      for (int offset = 0; offset <= duration + 2; offset++) begin
        set_fanin(read_slot, 32'h33);
        fork
          begin
            if (write_access == 1) begin
              axi_write(fanin_address(read_slot), 32'h44, 4'hF, response);
              data = 32'h44;
            end else begin
              axi_read(fanin_address(read_slot), data, response);
            end
          end
          begin
            wait_cycles(offset);
            core_reset_pulse(8);
          end
        join
        if (!(response == RESP_OKAY || response == RESP_SLVERR)) begin
          fail($sformatf("access with a core reset %0d cycles in: response %0d", offset, response));
        end else if (write_access == 0 && response == RESP_OKAY && !(data == 32'h33 || data == 32'h0)) begin
          fail($sformatf("read with a core reset %0d cycles in returns %h", offset, data));
        end
        if (write_access == 1) begin
          reg_read(fanin_address(read_slot), data);
          if (!(data == 32'h44 || data == 32'h0)) begin
            fail($sformatf("write with a core reset %0d cycles in leaves %h", offset, data));
          end
          fanin_model[read_slot] = int'(data);
        end
        set_fanin(write_slot, 32'h5A);
        reg_expect(fanin_address(write_slot), 32'h5A);
        reg_expect(seed_address(write_slot % SLICES, 3), 32'd4);
      end
    end

    // BIST start handshake cut by a core reset
    for (int index = 0; index < 6 && !finished; index++) begin
      fork
        mbist_start();
        begin
          @(tap_update_dr_event);
          wait_cycles(RESET_DELAYS[index]);
          core_reset_pulse(8);
        end
      join
      wait_cycles(1000);
      tap_ir(IR_MBIST_STATUS, captured);
      mbist_read(status);
      if (status[24:1] !== 24'd0) begin
        fail($sformatf("status %h after a BIST cut by a core reset", status));
      end
    end
    mbist_start();
    mbist_wait_done(24'd0, status);
    tap_ir(IR_BYPASS, captured);

    clear_slot_errors();
    configure_fanin(48, 48, 1, 4);
    randomize_seeds();
    queue_shared_traffic(48, 48, 2);
    wait_drained();
    check_registers();

    // blocks in flight on egress
    reset_egress_bursts();
    reset_egress_fills();

    // flits in the ingress chains
    reset_ingress_flits();

    // both streams at full rate from a core reset
    core_reset_pulse(8);
    reset_ingress_full_rate();
  endtask

  // ==========================================================================
  // Core reset with blocks in flight on egress
  // ==========================================================================

  localparam int RESET_BURSTS  = 12;
  localparam int BURST_SLOTS   = 48;
  localparam int BURST_HOLDS [6] = '{5, 9, 80, 3, 12, 7};

  // fan-in 2 on a quarter of the slots, one child's sweep after the other's
  task automatic queue_burst(input int base);
    for (int slot = base; slot < base + BURST_SLOTS && !finished; slot++) begin
      set_fanin(slot, 2);
      stale_slot[slot] = 1'b0;
    end
    for (int child = 0; child < 2; child++) begin
      for (int index = 0; index < BURST_SLOTS / 2; index++) begin
        queue_exact(0, base + index);
        queue_exact(1, base + BURST_SLOTS / 2 + index);
      end
    end
  endtask

  // Blocks may leave egress until the top's core reset acts, two edges after
  // rst_n falls, and none of the given slots may leave after it.
  task automatic egress_reset(input int first_slot, input int count);
    rst_n          = 1'b0;
    ingress_enable = 2'b00;
    wait_cycles(3);
    if (egr_valid !== 1'b0) begin
      fail("egr_valid after the third edge of the core reset");
    end
    wait_cycles(5);
    rst_n = 1'b1;
    model_core_reset();
    for (int slot = first_slot; slot < first_slot + count; slot++) begin
      stale_slot[slot] = 1'b1;
    end
    egress_mode    = EGRESS_READY;
    ingress_enable = 2'b11;
  endtask

  // reset a given time after a burst's first block on egress, every second
  // one at the end of a hold of egr_ready
  task automatic reset_egress_bursts();
    int     base;
    int     offset;
    int     hold;
    int     waited;
    longint checked_before;
    for (int burst = 0; burst < RESET_BURSTS && !finished; burst++) begin
      base = BURST_SLOTS * (burst % 4);
      queue_burst(base);

      checked_before = blocks_checked;
      waited         = 0;
      while (blocks_checked == checked_before && !finished) begin
        @(negedge core_clk);
        waited++;
        if (waited > 5000) begin
          fail($sformatf("burst %0d never reached egress", burst));
          break;
        end
      end
      offset = 2 + 5 * (burst / 2) + 3 * (burst % 2);
      hold   = (burst % 2 == 1) ? BURST_HOLDS[burst / 2] : 0;
      wait_cycles(offset);
      if (hold > 0) begin
        egress_mode = EGRESS_HOLD;
        wait_cycles(hold - 1);
      end
      @(negedge core_clk);
      $display("reset_core: burst %0d, reset %0d cycles into it after a hold of %0d", burst, offset + hold, hold);
      egress_reset(base, BURST_SLOTS);
    end

    // traffic after the last reset runs to the end
    queue_burst(BURST_SLOTS * (RESET_BURSTS % 4));
    wait_drained();
    clear_slot_errors();
    check_registers();
  endtask

  // Resets behind slices filled during a hold. Right after the hold the FIFO
  // is full, because the slices hold more blocks than the credits let into
  // egress. Once the held blocks have left, a decision is made every cycle
  // while every slice waits, and each decided block passes the chain
  // register of its own slice and of every later column of its row, so the
  // chain registers carry blocks in every cycle. Resets after 14 to 19
  // blocks fall on six consecutive cycles of that stream, one in each phase
  // of the rotation. The bench sees neither the FIFO nor the chain, and checks at
  // the pins that the state was reached: a block held on egress, or every
  // block back to back and in rotation up to the reset with every slice
  // still holding blocks.
  localparam int FILL_RESETS = 13;
  localparam int FILL_HOLDS [3] = '{1, 40, 200};

  // blocks out after the release when rst_n falls, -1 for during the hold
  localparam int FILL_TAKEN [FILL_RESETS] = '{-1, -1, -1, 1, 5, 8, 14, 15, 16, 17, 18, 19, 40};

  task automatic reset_egress_fills();
    int fed [SLICES];
    int half;
    int taken;
    int waited;
    int held_resets;
    int stream_resets;
    bit reached;
    held_resets   = 0;
    stream_resets = 0;
    half          = 0;
    for (int slice = 0; slice < SLICES; slice++) begin
      fed[slice] = SLICE_WAITING;
    end
    for (int index = 0; index < FILL_RESETS && !finished; index++) begin
      half  = index % 2;
      taken = FILL_TAKEN[index];
      fill_slices(fed, -1, half);
      if (taken < 0) begin
        wait_cycles(FILL_HOLDS[index]);
        reached = egr_valid === 1'b1 && order_armed && order_remaining() > EGRESS_HELD;
        held_resets += int'(reached);
      end else begin
        egress_mode = EGRESS_READY;
        for (waited = 0; (order_armed || (order_open && order_taken < taken)) && !finished; waited++) begin
          @(negedge core_clk);
          if (waited > 200) begin
            break;
          end
        end
        reached = order_open && order_taken >= taken;
        for (int slice = 0; slice < SLICES; slice++) begin
          reached = reached && order_waiting[slice] > 0;
        end
        stream_resets += int'(reached && taken > EGRESS_HELD);
      end
      if (!reached) begin
        fail($sformatf("fill %0d: the reset did not meet a held egress or a stream from every slice", index));
      end
      if (taken < 0) begin
        $display("reset_core: fill %0d, reset with egress held, %0d cycles after the fill settled", index,
                 FILL_HOLDS[index]);
      end else begin
        $display("reset_core: fill %0d, reset after %0d blocks left", index, order_taken);
      end
      egress_reset(SLICES * 16 * half, SLICES * 16);
    end

    // traffic after the last reset, on the other half of the slots
    queue_burst(SLICES * 16 * (1 - half));
    wait_drained();
    clear_slot_errors();
    check_registers();
    $display("reset_core: %0d resets with egress held full, %0d in a stream from every slice", held_resets,
             stream_resets);
  endtask

  // ==========================================================================
  // Core reset with flits in the ingress chains
  // ==========================================================================

  // Both streams send flits of random slots at fan-in 0, so the chains,
  // exchange registers and merge entries of every column carry flits, and
  // rst_n falls in the first cycle in which the register of the round holds
  // a flit: the chain stage, the exchange register and the own-row entry of
  // each slice in turn. A flit that reached a staging FIFO after the reset
  // would return a credit for no flit seen at the pins, and would be issued
  // at fan-in 0 and counted in ERR_FANIN0.
  localparam int    INGRESS_RESETS = 3 * SLICES;
  localparam string HOLD_NAMES [3] = '{"chain stage", "exchange register", "own-row entry"};

`ifdef ARS_TB_SLICE_MONITOR
  localparam string HELD_WORDS = "flits in";
`else
  localparam string HELD_WORDS = "flits due by the cycle counts in";
`endif

  function automatic string slice_bits(input bit [SLICES-1:0] bits);
    string text;
    text = "";
    for (int slice = 0; slice < SLICES; slice++) begin
      text = {text, bits[slice] ? "1" : "0"};
    end
    return text;
  endfunction

  task automatic reset_ingress_flits();
    int              waited;
    bit [SLICES-1:0] stages;
    bit [SLICES-1:0] exchange;
    bit [SLICES-1:0] own_row;
    core_reset_pulse(8);
    stages   = '0;
    exchange = '0;
    own_row  = '0;
    for (int index = 0; index < INGRESS_RESETS && !finished; index++) begin
      ingress_enable = 2'b11;
      for (waited = 0; rst_n === 1'b1 && !finished; waited++) begin
        if (ingress_queue_0.size() < 16 || ingress_queue_1.size() < 16) begin
          for (int count = 0; count < 32; count++) begin
            queue_random(0, int'($urandom_range(SLOTS - 1)));
            queue_random(1, int'($urandom_range(SLOTS - 1)));
          end
        end
        if (waited == 24) begin
          reset_hold_slice = index % SLICES;
          reset_hold_kind  = index / SLICES;
          reset_hold_busy  = 6;
        end
        if (waited == 300) begin
          reset_hold_busy = 1;
        end
        @(negedge core_clk);
        if (waited > 800) begin
          fail($sformatf("ingress reset %0d: the %s of u_slice%0d never held a flit", index,
                         HOLD_NAMES[index / SLICES], index % SLICES));
          reset_hold_kind = -1;
          rst_n           = 1'b0;
        end
      end
      stages   = stages | reset_stages;
      exchange = exchange | reset_exchange;
      own_row  = own_row | reset_own_row;
      $display("reset_core: ingress reset %0d, %s the stages %s, exchange registers %s, own-row entries %s of slices 0 to 5",
               index, HELD_WORDS, slice_bits(reset_stages), slice_bits(reset_exchange), slice_bits(reset_own_row));

      // the flits presented are withdrawn, so the pointers stay at stream 0
      wait_cycles(3);
      ingress_enable = 2'b00;
      ingress_queue_0.delete();
      ingress_queue_1.delete();
      ing_valid       = 2'b00;
      ingress_pending = 2'b00;
      wait_cycles(5);
      rst_n = 1'b1;
      model_core_reset();
    end
    ingress_enable = 2'b11;
    if (stages != '1 || exchange != '1 || own_row != '1) begin
      fail($sformatf("the resets found no flit in some stages %s, exchange registers %s or own-row entries %s",
                     slice_bits(stages), slice_bits(exchange), slice_bits(own_row)));
    end

    // a stale flit has been issued by now, with every fan-in 0
    wait_cycles(40);
    for (int slice = 0; slice < SLICES && !finished; slice++) begin
      reg_expect(slice_address(slice, OFF_ERR_FANIN0), 32'(err_fanin0_model[slice]));
    end
    crossbar_reset_pairs();

    // every slice at its full rate from both streams after the resets
    clear_slot_errors();
    for (int slot = 0; slot < 48; slot++) begin
      stale_slot[slot] = 1'b0;
    end
    configure_fanin(0, 48, 2, 3);
    randomize_seeds();
    queue_shared_traffic(0, 48, 2);
    wait_drained();
    check_registers();
  endtask

  // ==========================================================================
  // Ingress at full rate after a core reset
  // ==========================================================================

  // Both streams carry slots of the same slice at the same position, slices
  // 0 to 5 twice over, so the two heads want each slice in the same cycle
  // twice: first with its four credits free, then six cycles later with two,
  // since a credit can be spent again nine cycles after it was taken at the
  // soonest. No stream sends to one slice in consecutive cycles either, so
  // no head may wait and each stream takes a flit in every cycle.
  //
  // Flit n is taken at edge n and leaves the head register in cycle n + 2. A
  // head that waits fills the skid buffer at edge n + 2, so its ready is low
  // in cycle n + 3. Ready is checked from the first flit to one cycle after
  // the last, 13 cycles. No flit follows the last two heads, so a wait of
  // theirs would leave ready high; every slice's first pair comes before.
  localparam int FULL_RATE_FLITS = 2 * SLICES;

  task automatic reset_ingress_full_rate();
    int     slice;
    int     waited;
    bit     stalled;
    longint first_cycle;
    for (int slot = 0; slot < 2 * FULL_RATE_FLITS && !finished; slot++) begin
      set_fanin(slot, 1);
      stale_slot[slot] = 1'b0;
    end

    // slot k + 12 r from stream 0 and k + 6 + 12 r from stream 1, both in slice k
    staged_order_on = 1'b1;
    for (int index = 0; index < FULL_RATE_FLITS; index++) begin
      slice = index % SLICES;
      for (int stream = 0; stream < 2; stream++) begin
        queue_random(stream, slice + SLICES * (2 * (index / SLICES) + stream));
      end
    end

    // first edge with flits presented
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
    end while (ing_valid === 2'b00 && waited < 8 && !finished);
    first_cycle = cycle;

    // Sampled at each edge, before the edge loads the ready registers.
    stalled = 1'b0;
    for (int index = 0; index <= FULL_RATE_FLITS && !stalled && !finished; index++) begin
      if (index > 0) begin
        @(posedge core_clk);
      end
      for (int stream = 0; stream < 2; stream++) begin
        if (ing_ready[stream] !== 1'b1 || (index < FULL_RATE_FLITS && ing_valid[stream] !== 1'b1)) begin
          fail($sformatf("stream %0d stalls in cycle %0d of its flits after a core reset (valid %b, ready %b), though each head found two or more credits of its slice free",
                         stream, index, ing_valid[stream], ing_ready[stream]));
          stalled = 1'b1;
        end
      end
    end
    if (!stalled) begin
      $display("reset_core: both streams took %0d flits back to back from cycle %0d after a core reset",
               FULL_RATE_FLITS, first_cycle);
    end

    wait_drained();
    staged_order_on = 1'b0;
    if (staged_order.size() != 0) begin
      fail($sformatf("%0d flits entered staging FIFOs after the core reset without a block", staged_order.size()));
      staged_order.delete();
    end
    check_registers();
  endtask

  // ==========================================================================
  // Run: configuration reset
  // ==========================================================================

  task automatic test_reset_cfg();
    int          slot;
    int          other;
    int          response;
    int          duration;
    int          old_value;
    int          new_value;
    longint      start;
    logic [31:0] data;
    watchdog_cycles = 60000;
    start_run();
    configure_fanin(0, 60, 2, 4);
    randomize_seeds();

    // engine untouched by a configuration reset in mid-traffic
    queue_shared_traffic(0, 60, 3);
    wait_cycles(150);
    cfg_reset_pulse(16);
    wait_drained();
    clear_slot_errors();
    for (int index = 0; index < 6 && !finished; index++) begin
      reg_expect(fanin_address(index * 7), 32'(fanin_model[index * 7]));
    end
    check_registers();

    // cfg_rst_n asserted in every cycle of a slice write and a slice read
    slot  = SLICES * 20 + 2;
    other = SLICES * 21 + 3;
    set_fanin(slot, 3);
    set_fanin(other, 7);
    start = cycle;
    reg_write(fanin_address(slot), 32'd3);
    duration = int'(cycle - start);
    for (int offset = 0; offset <= duration + 2; offset++) begin
      old_value = fanin_model[slot];
      new_value = (old_value % 6) + 1;
      fork
        axi_write(fanin_address(slot), 32'(new_value), 4'hF, response);
        begin
          wait_cycles(offset);
          cfg_reset_pulse(16);
        end
      join
      if (response != AXI_ABORTED && response != RESP_OKAY) begin
        fail($sformatf("write with a configuration reset %0d cycles in: response %0d", offset, response));
      end
      reg_read(fanin_address(slot), data);
      if (!(data == 32'(old_value) || data == 32'(new_value))) begin
        fail($sformatf("write with a configuration reset %0d cycles in leaves %h", offset, data));
      end
      fanin_model[slot] = int'(data);
      reg_expect(fanin_address(other), 32'(fanin_model[other]));
      set_fanin(other, 1 + (fanin_model[other] % 7));
    end
    for (int offset = 0; offset <= duration + 2; offset++) begin
      fork
        axi_read(seed_address(1, 2), data, response);
        begin
          wait_cycles(offset);
          cfg_reset_pulse(16);
        end
      join
      if (response != AXI_ABORTED && (response != RESP_OKAY || data !== lfsr_model[1][64 +: 32])) begin
        fail($sformatf("read with a configuration reset %0d cycles in: response %0d, %h", offset, response, data));
      end
      reg_expect(fanin_address(other), 32'(fanin_model[other]));
      reg_expect(REG_ID, ID_VALUE);
    end

    // Scan capture: the configuration reset must not hold the gate open. It
    // is asserted at both phases of the divider with the port idle, and a
    // reset outside test mode follows before the next access.
    test_mode = 1'b1;
    wait_cycles(4);
    for (int offset = 0; offset < 4 && !finished; offset++) begin
      wait_cycles(offset);
      cfg_reset_pulse(16 + offset);
      wait_cycles(8);
    end
    test_mode = 1'b0;
    wait_cycles(4);
    cfg_reset_pulse(16);
    reg_expect(fanin_address(slot), 32'(fanin_model[slot]));

    // traffic and counters after the resets
    clear_slot_errors();
    queue_shared_traffic(0, 60, 1);
    wait_drained();
    check_registers();
    reset_cfg_capture_phase();
  endtask

  // ==========================================================================
  // Configuration reset in scan capture, closing the configuration reset run
  // ==========================================================================

  localparam int CAPTURE_ROUNDS   = 16;
  localparam int CAPTURE_CLOSINGS = 4;

  // A FANIN write and an ID read presented in the same cycle. The write is
  // taken first, and both must end OKAY.
  task automatic write_with_identity(input int slot, input logic [31:0] value);
    bit          alive;
    bit          address_now;
    bit          read_now;
    bit          write_response_now;
    bit          read_response_now;
    bit          write_done;
    bit          read_done;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    logic [31:0] data;
    axi_edge(alive);
    s_axi_awaddr  = fanin_address(slot);
    s_axi_wdata   = value;
    s_axi_wstrb   = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;
    s_axi_araddr  = REG_ID;
    s_axi_arvalid = 1'b1;
    s_axi_bready  = 1'b1;
    s_axi_rready  = 1'b1;
    write_done    = 1'b0;
    read_done     = 1'b0;
    for (int waited = 0; !(write_done && read_done) && !finished; waited++) begin
      address_now        = s_axi_awvalid && s_axi_awready === 1'b1;
      read_now           = s_axi_arvalid && s_axi_arready === 1'b1;
      write_response_now = s_axi_bready && s_axi_bvalid === 1'b1;
      read_response_now  = s_axi_rready && s_axi_rvalid === 1'b1;
      write_response     = s_axi_bresp;
      read_response      = s_axi_rresp;
      data               = s_axi_rdata;
      axi_edge(alive);
      if (address_now) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
      end
      if (read_now) begin
        s_axi_arvalid = 1'b0;
      end
      if (write_response_now) begin
        write_done   = 1'b1;
        s_axi_bready = 1'b0;
        if (write_response !== 2'(RESP_OKAY)) begin
          fail($sformatf("write of %h to %h presented with an ID read: response %0d", value,
                         fanin_address(slot), write_response));
        end
      end
      if (read_response_now) begin
        read_done    = 1'b1;
        s_axi_rready = 1'b0;
        if (read_response !== 2'(RESP_OKAY) || data !== ID_VALUE) begin
          fail($sformatf("ID read presented with a write: %h with response %0d", data, read_response));
        end
      end
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("write to %h and ID read presented together: write %s, read %s", fanin_address(slot),
                       write_done ? "done" : "not done", read_done ? "done" : "not done"));
        break;
      end
    end
    axi_idle();
  endtask

  // Each round enters scan capture with the port idle and asserts cfg_rst_n.
  // The slave must come out of the reset whole, so the first accesses after
  // test mode need no reset in functional mode. Round r asserts the reset at
  // cfg_phase r mod 2 and ends with closing access (r / 2) mod 4: a slice
  // read, an ID read, an ERR_SLOT0 read or a read of an unmapped address.
  // The first eight rounds also read back an earlier slot. Each kind of last
  // access thus meets a reset at both phases, after odd and even numbers of
  // slice accesses.
  task automatic reset_cfg_capture_phase();
    int          slot;
    int          earlier;
    int          length;
    int          phase_rounds [2];
    logic        phase;
    logic [31:0] value;
    watchdog_cycles = cycle + 30000;
    earlier         = -1;
    phase_rounds[0] = 0;
    phase_rounds[1] = 0;

    for (int round = 0; round < CAPTURE_ROUNDS && !finished; round++) begin
      // reset in scan capture
      axi_idle();
      test_mode = 1'b1;
      scan_en   = 1'b0;
      wait_cycles(4);
      if (cfg_phase !== 1'(round % 2)) begin
        wait_cycles(1);
      end
      phase = cfg_phase;
      phase_rounds[phase]++;
      length    = int'($urandom_range(31, 16));
      cfg_rst_n = 1'b0;
      wait_cycles(length);
      cfg_rst_n = 1'b1;
      wait_cycles(40);
      test_mode = 1'b0;
      wait_cycles(4);

      // accesses straight after test mode
      slot  = int'($urandom_range(SLOTS - 1));
      value = $urandom();
      write_with_identity(slot, value);
      fanin_model[slot] = int'(value[7:0]);
      reg_expect(fanin_address(slot), 32'(value[7:0]));
      if (earlier >= 0 && round < CAPTURE_ROUNDS / 2) begin
        reg_expect(fanin_address(earlier), 32'(fanin_model[earlier]));
      end

      // closing access
      case ((round / 2) % CAPTURE_CLOSINGS)
        1:       reg_expect(REG_ID, ID_VALUE);
        2:       reg_expect(REG_ERR_SLOT0, 32'(err_slot_model[0]));
        3:       reg_expect(16'h7000 + 16'(4 * $urandom_range(16'h23FF)), 32'd0, RESP_DECERR);
        default: ;
      endcase
      earlier = slot;
      wait_cycles(int'($urandom_range(3)));
    end

    $display("reset_cfg_capture: %0d resets asserted at cfg_phase 0 and %0d at cfg_phase 1", phase_rounds[0],
             phase_rounds[1]);
    if (phase_rounds[0] == 0 || phase_rounds[1] == 0) begin
      fail("the configuration resets in scan capture did not start at both cfg_clk phases");
    end
    check_registers();
  endtask

  // ==========================================================================
  // Run: all resets together from a random state
  // ==========================================================================

  task automatic test_reset_all();
    logic [3:0]  captured;
    logic [63:0] data;
    logic [63:0] pattern;
    logic        out;
    watchdog_cycles = 60000;
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;
    trst_n    = 1'b1;
    for (int iteration = 0; iteration < 3 && !finished; iteration++) begin
      checks_on      = 1'b0;
      scoreboard_on  = 1'b0;
      tap_checks_on  = 1'b0;
      random_streams = 1'b1;
      random_axi     = 1'b1;
      random_tap     = 1'b1;
      wait_cycles(12);
      @(negedge core_clk);
      rst_n     = 1'b0;
      cfg_rst_n = 1'b0;
      trst_n    = 1'b0;
      fork
        begin
          wait_cycles(6);
          checks_on = 1'b1;
          wait_cycles(2);
          random_streams = 1'b0;
          ing_valid      = 2'b00;
          egr_ready      = 1'b1;
          rst_n          = 1'b1;
          model_core_reset();
        end
        begin
          wait_cycles(16);
          random_axi = 1'b0;
          axi_idle();
          cfg_rst_n = 1'b1;
        end
        begin
          @(negedge tck);
          random_tap = 1'b0;
          tms        = 1'b1;
          @(negedge tck);
          trst_n        = 1'b1;
          tap_checks_on = 1'b1;
        end
      join
      wait_cycles(8);
      scoreboard_on = 1'b1;
      read_identity();
      clear_slot_errors();
      crossbar_reset_pairs();
      configure_fanin(iteration * 24, 24, 2, 3);
      randomize_seeds();
      queue_shared_traffic(iteration * 24, 24, 2);
      wait_drained();
      check_registers();
      tap_steps(16'b0, 1);
      tap_expect_dr(64'(IDCODE_VALUE), 32, "IDCODE after all resets");
    end

    // TAP reset alone, released with tck high; TMS 0,1,1,0,0 reaches Shift-IR
    tap_ir(IR_BYPASS, captured);
    tap_steps(16'b001, 3);
    @(posedge tck);
    #5.0;
    tms    = 1'b1;
    trst_n = 1'b0;
    #20.0;
    trst_n = 1'b1;
    tap_steps(16'b00110, 5);
    @(negedge tck);
    tms = 1'b0;
    tdi = 1'b1;
    #1.0;
    if (tdo_en !== 1'b1 || tap_state != SHIFT_IR) begin
      fail("TMS 0,1,1,0,0 after the TAP reset does not reach Shift-IR");
    end
    @(posedge tck);
    captured[0] = tdo;
    for (int index = 1; index < 4; index++) begin
      tap_step(index == 3, 1'b1, out);
      captured[index] = out;
    end
    tap_steps(16'b01, 2);
    if (captured !== 4'b0001) begin
      fail($sformatf("Capture-IR after the TAP reset shifted out %b", captured));
    end
    pattern = {$urandom(), $urandom()};
    tap_dr(pattern, 16, data);
    if (data[15:1] !== pattern[14:0]) begin
      fail("the IR shifted in after the TAP reset does not select BYPASS");
    end
    tap_ir(IR_IDCODE, captured);
    tap_dr('0, 32, data);
    if (data[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE after the TAP reset reads %h", data[31:0]));
    end
  endtask

  // ==========================================================================
  // Run: TAP protocol
  // ==========================================================================

  // TMS is 1 while trst_n rises and 0 at the very next tck edge, so a TAP
  // that stays in reset for an extra edge misses Shift-IR and never starts.
  task automatic tap_bist_after_reset();
    logic [3:0]  captured;
    logic [24:0] status;
    logic [63:0] data;
    logic        out;
    @(negedge tck);
    tms    = 1'b1;
    trst_n = 1'b0;
    @(negedge tck);
    trst_n = 1'b1;
    #1.0;
    tms = 1'b0;
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int index = 0; index < 4; index++) begin
      tap_step(index == 3, IR_MBIST_RUN[index], out);
      captured[index] = out;
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    if (captured !== 4'b0001) begin
      fail($sformatf("Capture-IR straight after the TAP reset shifted out %b", captured));
    end
    tap_dr(64'd1, 1, data);
    mbist_wait_done(24'd0, status);
  endtask

  task automatic test_tap();
    logic [3:0]  captured;
    logic [63:0] data;
    logic [63:0] pattern;
    logic [3:0]  unknown_codes [12];
    watchdog_cycles = 60000;
    start_run();

    // IDCODE selected by the TAP reset, 32 bits long
    pattern = {$urandom(), $urandom()};
    tap_dr(pattern, 48, data);
    if (data[31:0] !== IDCODE_VALUE || data[47:32] !== pattern[15:0]) begin
      fail($sformatf("IDCODE after reset reads %h", data[47:0]));
    end

    // BYPASS captures 0 and is one bit long
    tap_ir(IR_BYPASS, captured);
    pattern = {$urandom(), $urandom()};
    tap_dr(pattern, 24, data);
    if (data[0] !== 1'b0 || data[23:1] !== pattern[22:0]) begin
      fail($sformatf("BYPASS reads %h for %h", data[23:0], pattern[23:0]));
    end

    // unknown codes select BYPASS
    unknown_codes = '{4'b0000, 4'b0010, 4'b0011, 4'b0110, 4'b0111, 4'b1000, 4'b1001,
                      4'b1010, 4'b1011, 4'b1100, 4'b1101, 4'b1110};
    for (int index = 0; index < 12 && !finished; index++) begin
      tap_check_length(unknown_codes[index], 1, $sformatf("code %b", unknown_codes[index]));
    end

    // register lengths, MBIST_RUN shifted with a final 0
    tap_check_length(IR_MBIST_RUN, 1, "MBIST_RUN");
    tap_check_length(IR_MBIST_STATUS, 25, "MBIST_STATUS");
    tap_check_length(IR_IDCODE, 32, "IDCODE");
    tap_ir(IR_MBIST_STATUS, captured);
    tap_expect_dr(64'd0, 25, "MBIST_STATUS before any run");

    // Test-Logic-Reset by TMS restores IDCODE
    tap_ir(IR_BYPASS, captured);
    tap_steps(16'b011111, 6);
    tap_expect_dr(64'(IDCODE_VALUE), 32, "IDCODE after Test-Logic-Reset by TMS");

    // Pause-DR in the middle of a scan
    tap_dr('0, 32, data, 9);
    if (data[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE through Pause-DR reads %h", data[31:0]));
    end

    // Pause-IR in the middle of an IR scan
    tap_steps(16'b0011, 4);
    tap_step(1'b0, 1'b1, captured[0]);
    tap_step(1'b1, 1'b1, captured[1]);
    tap_steps(16'b0100, 4);
    tap_step(1'b0, 1'b1, captured[2]);
    tap_step(1'b1, 1'b1, captured[3]);
    tap_steps(16'b01, 2);
    if (captured !== 4'b0001) begin
      fail($sformatf("Capture-IR through Pause-IR shifted out %b", captured));
    end
    pattern = {$urandom(), $urandom()};
    tap_dr(pattern, 8, data);
    if (data[7:1] !== pattern[6:0]) begin
      fail("code 1111 through Pause-IR does not select BYPASS");
    end

    // Capture-DR and Capture-IR straight to Exit1; the captured 0001 updates IR
    tap_ir(IR_BYPASS, captured);
    tap_steps(16'b01101, 5);
    tap_steps(16'b011011, 6);
    tap_expect_dr(64'(IDCODE_VALUE), 32, "IDCODE after Capture-IR, Exit1-IR, Update-IR");

    tap_bist_after_reset();

    // an idle engine ignores the TAP
    configure_fanin(0, 12, 1, 2);
    queue_owned_traffic(0, 12, 12);
    wait_drained();
    check_registers();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : main
    int seed;
    init_signals();
    fork
      axi_server();
      tap_server();
    join_none
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    $display("test %s", test_name);
    case (test_name)
      "workload":     test_workload();
      "rates":        test_rates();
      "egress_stall": test_egress_stall();
      "forwarding":   test_forwarding();
      "numerics":     test_numerics();
      "config":       test_config();
      "bist":         test_bist();
      "bist_fault":   test_bist();
      "reset_core":   test_reset_core();
      "reset_cfg":    test_reset_cfg();
      "reset_all":    test_reset_all();
      "tap":          test_tap();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    if (test_name == "bist_fault" && !fault_planted) begin
      fail("bist_fault needs +sram_fault_inst");
    end
    $display("blocks checked: %0d", blocks_checked);
`ifdef ARS_TB_SLICE_MONITOR
    if (merge_meetings.sum() > 0) begin
      $display("merge points: %0d meetings, first from stream 0 or 1: south %0d %0d, north %0d %0d",
               merge_meetings.sum(), meeting_first[0], meeting_first[1], meeting_first[2], meeting_first[3]);
    end
    if (unreturned_peak.sum() > 0) begin
      $display("credits: most flits of stream 0 in flight to u_slice0 to u_slice5 %0d %0d %0d %0d %0d %0d, of stream 1 %0d %0d %0d %0d %0d %0d",
               unreturned_peak[0], unreturned_peak[2], unreturned_peak[4], unreturned_peak[6], unreturned_peak[8],
               unreturned_peak[10], unreturned_peak[1], unreturned_peak[3], unreturned_peak[5], unreturned_peak[7],
               unreturned_peak[9], unreturned_peak[11]);
    end
    $display("dispatchers: %0d and %0d flits checked at the dispatch registers of streams 0 and 1", dispatches_checked[0],
             dispatches_checked[1]);
    $display("dispatchers: both heads for one slice with two or more credits free in %0d cycles (u_slice0 to u_slice5 %0d %0d %0d %0d %0d %0d); ties at one credit after a take by stream 0 %0d, by stream 1 %0d, by both %0d, none since the reset %0d",
             heads_paired.sum(), heads_paired[0], heads_paired[1], heads_paired[2], heads_paired[3], heads_paired[4],
             heads_paired[5], heads_tied[1], heads_tied[2], heads_tied[3], heads_tied[0]);
`endif
    if (order_blocks > 0) begin
      $display("egress order: %0d blocks checked after holds, %0d windows run to the end", order_blocks,
               order_windows);
    end
    finish_run();
  end

endmodule
