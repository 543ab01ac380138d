// ============================================================================
// ars_slice_tb.sv : slice bench of the ingress chain and merge point
// ============================================================================

`timescale 1ns / 1ps

module ars_slice_tb;

  localparam real CORE_PERIOD  = 0.9009;
  localparam int  SLICE_CHAINS = 18;
  localparam int  CREDITS      = 2;
  localparam int  WATCHDOG     = 20000;
  localparam int  DRAIN_LIMIT  = 400;

  localparam logic [9:0] ADDRESS_FANIN0 = 10'h080;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic                    core_clk;
  logic                    rst_n;
  logic                    north_row;

  logic [2:0]              flit_in_row;
  logic [2:0]              flit_in_cross;
  logic [4:0]              flit_in_slot;
  logic [279:0]            flit_in_data;
  wire  [1:0]              flit_out_row;
  wire  [1:0]              flit_out_cross;
  wire  [4:0]              flit_out_slot;
  wire  [279:0]            flit_out_data;

  wire                     cross_out_valid;
  wire  [4:0]              cross_out_slot;
  wire  [279:0]            cross_out_data;
  logic                    cross_in_valid;
  logic [4:0]              cross_in_slot;
  logic [279:0]            cross_in_data;

  wire                     in_credit_row;
  wire                     in_credit_cross;

  wire                     chain_out_valid;
  wire  [287:0]            chain_out_block;
  wire                     out_request;
  logic                    out_grant;

  logic                    cfg_req;
  logic                    cfg_write;
  logic [9:0]              cfg_address;
  logic [31:0]             cfg_wdata;
  wire                     cfg_ack;
  wire                     cfg_error;
  wire  [31:0]             cfg_rdata;

  wire                     bist_done;
  wire  [3:0]              bist_fail;
  wire  [SLICE_CHAINS-1:0] scan_out;

  ars_slice dut (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out),
    .flit_in_row     (flit_in_row),
    .flit_in_cross   (flit_in_cross),
    .flit_in_slot    (flit_in_slot),
    .flit_in_data    (flit_in_data),
    .flit_out_row    (flit_out_row),
    .flit_out_cross  (flit_out_cross),
    .flit_out_slot   (flit_out_slot),
    .flit_out_data   (flit_out_data),
    .cross_out_valid (cross_out_valid),
    .cross_out_slot  (cross_out_slot),
    .cross_out_data  (cross_out_data),
    .cross_in_valid  (cross_in_valid),
    .cross_in_slot   (cross_in_slot),
    .cross_in_data   (cross_in_data),
    .in_credit_row   (in_credit_row),
    .in_credit_cross (in_credit_cross),
    .north_row       (north_row),
    .chain_in_valid  (1'b0),
    .chain_in_block  ('0),
    .chain_out_valid (chain_out_valid),
    .chain_out_block (chain_out_block),
    .out_request     (out_request),
    .out_grant       (out_grant),
    .cfg_req         (cfg_req),
    .cfg_write       (cfg_write),
    .cfg_address     (cfg_address),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_error       (cfg_error),
    .cfg_rdata       (cfg_rdata),
    .bist_start      (1'b0),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail)
  );

  initial begin : clock
    core_clk = 1'b0;
    forever begin
      #(CORE_PERIOD / 2.0);
      core_clk = ~core_clk;
    end
  end

  // ==========================================================================
  // Run control
  // ==========================================================================

  int error_count;
  int cycle;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 20) begin
      $display("BENCH FAIL at cycle %0d: %s", cycle, message);
    end
  endfunction

  // ==========================================================================
  // Expected slice state
  // ==========================================================================

  // The stage and the merge point follow the slice's pins: the stage holds
  // the flit_in pins of the cycle before, entry 0 takes the stage's flit for
  // this slice, entry 1 the cross_in pins, and the pointer follows the order
  // rule of the Riseland-ARS interface, section 5.2. rst_n acts one cycle
  // late through the slice's own reset register.
  typedef struct packed {
    bit       entry;
    bit [4:0] slot;
  } push_t;

  bit           armed;
  bit           reset_q;
  logic [2:0]   stage_row;
  logic [2:0]   stage_cross;
  logic [4:0]   stage_slot;
  logic [279:0] stage_data;
  bit           stage_loaded;
  bit   [1:0]   entry_valid;
  bit   [4:0]   entry_slot [2];
  bit           pointer;

  push_t        pushes [$];
  int           credit_log [$];
  int           fanin_model [32];
  int           drops;
  bit   [4:0]   blocks_due [$];
  int           requests;
  bit           grant_sampled;

  // counts for the summary
  int           passed_flits;
  int           exchange_flits;
  int           credits_seen;
  int           blocks_seen;
  int           meetings [2];
  bit           meeting_last;
  int           back_to_back [2];
  int           credit_previous;

  // top side of the protocol
  int           credits [2];
  bit   [1:0]   sent_last;
  int           grant_delay;

  function automatic void model_reset();
    pushes.delete();
    blocks_due.delete();
    entry_valid  = 2'b00;
    pointer      = north_row;
    requests     = 0;
    drops        = 0;
    meeting_last = 1'b0;
    credits[0]   = CREDITS;
    credits[1]   = CREDITS;
    for (int slot = 0; slot < 32; slot++) begin
      fanin_model[slot] = 0;
    end
  endfunction

  // the credit pins name the entry of the oldest flit in the staging FIFO
  function automatic void check_credits();
    int entry;
    int previous;
    previous        = credit_previous;
    credit_previous = -1;
    if (in_credit_row !== 1'b1 && in_credit_cross !== 1'b1) begin
      return;
    end
    entry = (in_credit_cross === 1'b1) ? 1 : 0;
    if (entry == previous) begin
      back_to_back[entry]++;
    end
    credit_previous = entry;
    if (in_credit_row === 1'b1 && in_credit_cross === 1'b1) begin
      fail("in_credit_row and in_credit_cross in one cycle");
    end else if (pushes.size() == 0) begin
      fail($sformatf("credit on in_credit_%s for no flit that the slice took", entry ? "cross" : "row"));
    end else if (int'(pushes[0].entry) != entry) begin
      fail($sformatf("credit on in_credit_%s, but the oldest staged flit (slot %0d) came from the %s entry",
                     entry ? "cross" : "row", pushes[0].slot, pushes[0].entry ? "exchange" : "own-row"));
    end
    if (pushes.size() > 0) begin
      if (fanin_model[pushes[0].slot] == 0) begin
        drops++;
      end else begin
        blocks_due.push_back(pushes[0].slot);
      end
      pushes.delete(0);
    end
    credit_log.push_back(entry);
    credits[entry]++;
    credits_seen++;
  endfunction

  function automatic void check_outputs(input bit expect_chain);
    if ($isunknown({flit_out_row, flit_out_cross, cross_out_valid, in_credit_row, in_credit_cross,
                    out_request, chain_out_valid, cfg_ack})) begin
      fail("a control output of the slice is unknown");
    end
    if (flit_out_row !== stage_row[2:1] || flit_out_cross !== stage_cross[2:1]) begin
      fail($sformatf("flit_out_row %b flit_out_cross %b, but the pins gave row %b cross %b a cycle before",
                     flit_out_row, flit_out_cross, stage_row, stage_cross));
    end
    if (stage_loaded && (flit_out_slot !== stage_slot || flit_out_data !== stage_data)) begin
      fail($sformatf("flit_out_slot %h or flit_out_data differs from the flit taken a cycle before, slot %h",
                     flit_out_slot, stage_slot));
    end
    if (cross_out_valid !== stage_cross[0]) begin
      fail($sformatf("cross_out_valid %b, but flit_in_cross[0] was %b a cycle before", cross_out_valid,
                     stage_cross[0]));
    end else if (stage_cross[0] && (cross_out_slot !== stage_slot || cross_out_data !== stage_data)) begin
      fail($sformatf("cross_out_slot %h or cross_out_data differs from the flit taken a cycle before, slot %h",
                     cross_out_slot, stage_slot));
    end
    check_credits();

    // blocks
    if (out_request === 1'b1) begin
      requests++;
      if (requests > blocks_due.size()) begin
        fail("out_request for a block that no staged flit finished");
      end
    end
    if (chain_out_valid !== expect_chain) begin
      fail($sformatf("chain_out_valid %b two cycles after out_grant %b", chain_out_valid, expect_chain));
    end else if (expect_chain) begin
      if (blocks_due.size() == 0) begin
        fail("a block on chain_out that no staged flit finished");
      end else begin
        if (chain_out_block[279:272] !== 8'(blocks_due[0])) begin
          fail($sformatf("block of slot %0d on chain_out, but the oldest finished flit is of slot %0d",
                         chain_out_block[279:272], blocks_due[0]));
        end
        blocks_due.delete(0);
        blocks_seen++;
      end
    end
  endfunction

  // one rising edge of core_clk, from the pins that it sampled
  function automatic void model_edge();
    bit       reset_used;
    bit [1:0] take;
    bit [1:0] arrival;
    push_t    push;
    reset_used = reset_q;
    reset_q    = rst_n;

    // merge point
    take[1] = entry_valid[1] & (~entry_valid[0] | pointer);
    take[0] = entry_valid[0] & ~take[1];
    if (reset_used && take != 2'b00) begin
      push.entry = take[1];
      push.slot  = entry_slot[take[1]];
      pushes.push_back(push);
      if (meeting_last) begin
        meetings[take[1]]++;
      end
    end
    arrival      = {cross_in_valid, stage_row[0]};
    meeting_last = reset_used && arrival == 2'b11;
    if (stage_row[0]) begin
      entry_slot[0] = stage_slot;
    end
    if (cross_in_valid) begin
      entry_slot[1] = cross_in_slot;
      exchange_flits++;
    end
    if (!reset_used) begin
      entry_valid = 2'b00;
      pointer     = north_row;
    end else begin
      if (take != 2'b00) begin
        pointer = take[0];
      end
      entry_valid = arrival | (entry_valid & ~take);
    end

    // chain stage
    stage_row   = reset_used ? flit_in_row : 3'b000;
    stage_cross = reset_used ? flit_in_cross : 3'b000;
    if ((flit_in_row | flit_in_cross) != 3'b000) begin
      stage_slot   = flit_in_slot;
      stage_data   = flit_in_data;
      stage_loaded = 1'b1;
      if (reset_used && !flit_in_row[0]) begin
        passed_flits++;
      end
    end
    if (!reset_used) begin
      model_reset();
      if (cycle >= 2) begin
        armed = 1'b1;
      end
    end
  endfunction

  // ==========================================================================
  // Cycle
  // ==========================================================================

  // The pins set before a call are sampled at its rising edge. Outputs are
  // then judged at the falling edge, and the flit pins return to idle.
  task automatic step();
    bit expect_chain;
    @(negedge core_clk);
    cycle++;
    expect_chain  = grant_sampled;
    grant_sampled = out_grant;
    sent_last     = {cross_in_valid, flit_in_row[0]};
    model_edge();
    if (armed) begin
      check_outputs(expect_chain);
    end
    if (cycle > WATCHDOG) begin
      fail("watchdog");
      finish();
    end

    // grants, one to three cycles after each request
    out_grant = 1'b0;
    if (requests > 0) begin
      if (grant_delay == 0) begin
        out_grant   = 1'b1;
        requests--;
        grant_delay = int'($urandom_range(2));
      end else begin
        grant_delay--;
      end
    end

    flit_in_row    = 3'b000;
    flit_in_cross  = 3'b000;
    flit_in_slot   = 5'($urandom());
    flit_in_data   = random_data();
    cross_in_valid = 1'b0;
    cross_in_slot  = 5'($urandom());
    cross_in_data  = random_data();
    cfg_req        = 1'b0;
  endtask

  task automatic steps(input int count);
    repeat (count) step();
  endtask

  function automatic logic [279:0] random_data();
    logic [279:0] data;
    for (int word = 0; word < 9; word++) begin
      data[32*word +: 32] = $urandom();
    end
    return data;
  endfunction

  // ==========================================================================
  // Top side of the pins
  // ==========================================================================

  // Entry 0 takes the stream of the slice's own row and entry 1 the other.
  // Each stream holds two credits for the slice and sends to it at most
  // every second cycle.
  function automatic bit can_send(input int entry);
    return credits[entry] > 0 && !sent_last[entry];
  endfunction

  function automatic void send_own_row(input int slot);
    flit_in_row  = 3'b001;
    flit_in_slot = 5'(slot);
    credits[0]--;
  endfunction

  function automatic void send_exchange(input int slot);
    cross_in_valid = 1'b1;
    cross_in_slot  = 5'(slot);
    credits[1]--;
  endfunction

  // a flit for a slice further east, or for the slice across
  function automatic void send_passing(input int kind);
    case (kind)
      0:       flit_in_row   = 3'b010;
      1:       flit_in_row   = 3'b100;
      2:       flit_in_cross = 3'b010;
      3:       flit_in_cross = 3'b100;
      default: flit_in_cross = 3'b001;
    endcase
  endfunction

  task automatic drain();
    int waited;
    waited = 0;
    while (pushes.size() > 0 || blocks_due.size() > 0 || requests > 0 || entry_valid != 2'b00) begin
      step();
      waited++;
      if (waited > DRAIN_LIMIT) begin
        fail($sformatf("%0d staged flits without a credit and %0d blocks not on chain_out after %0d cycles",
                       pushes.size(), blocks_due.size(), waited));
        return;
      end
    end
    steps(8);
  endtask

  task automatic core_reset(input int length);
    rst_n = 1'b0;
    steps(length);
    rst_n = 1'b1;
    steps(2);
  endtask

  task automatic cfg_access(input bit write, input logic [9:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited;
    cfg_req     = 1'b1;
    cfg_write   = write;
    cfg_address = address;
    cfg_wdata   = data;
    waited      = 0;
    do begin
      step();
      waited++;
    end while (cfg_ack !== 1'b1 && waited < 8);
    if (cfg_ack !== 1'b1 || cfg_error !== 1'b0) begin
      fail($sformatf("access to %h: ack %b error %b", address, cfg_ack, cfg_error));
    end
    read_data = cfg_rdata;
    steps(1);
  endtask

  task automatic expect_drops(input string when);
    logic [31:0] count;
    cfg_access(1'b0, ADDRESS_FANIN0, 32'd0, count);
    if (count !== 32'(drops)) begin
      fail($sformatf("%s: ERR_FANIN0 reads %0d, but %0d flits were taken at fan-in 0", when, count, drops));
    end
  endtask

  // ==========================================================================
  // Phases
  // ==========================================================================

  // flits for other slices and for the slice across, none for this one
  task automatic passing_flits(input int count);
    for (int index = 0; index < count; index++) begin
      if ($urandom_range(3) != 0) begin
        send_passing(int'($urandom_range(4)));
      end
      if (index % 16 == 0) begin
        flit_in_data = '0;
      end else if (index % 16 == 1) begin
        flit_in_data = '1;
      end
      step();
    end
    steps(8);
    if (credits_seen != 0 || blocks_due.size() != 0) begin
      fail($sformatf("%0d credits after flits for other slices only", credits_seen));
    end
  endtask

  // The own-row flit enters the stage in the cycle in which the exchange
  // flit is on cross_in, so both entries fill at one edge.
  task automatic meeting(input string when, input int first);
    int slots [2];
    slots[0] = int'($urandom_range(31));
    slots[1] = int'($urandom_range(31));
    credit_log.delete();
    send_own_row(slots[0]);
    step();
    send_exchange(slots[1]);
    step();
    drain();
    if (credit_log.size() != 2) begin
      fail($sformatf("%s: %0d credits for a pair of flits", when, credit_log.size()));
    end else if (credit_log[0] != first || credit_log[1] != 1 - first) begin
      fail($sformatf("%s: the %s entry went first, but the pointer names the %s entry (north_row %0d)", when,
                     credit_log[0] ? "exchange" : "own-row", first ? "exchange" : "own-row", north_row));
    end
  endtask

  task automatic lone_flit(input int entry);
    if (entry == 0) begin
      send_own_row(int'($urandom_range(31)));
    end else begin
      send_exchange(int'($urandom_range(31)));
    end
    step();
    drain();
  endtask

  // Own-row, exchange and passing flits at random within the protocol. An
  // exchange flit follows an own-row flit three times in four, so the two
  // entries often fill together with the pointer at either entry.
  task automatic random_traffic(input int count);
    bit row_before;
    row_before = 1'b0;
    for (int index = 0; index < count; index++) begin
      if (can_send(0) && $urandom_range(2) == 0) begin
        send_own_row(int'($urandom_range(31)));
      end else if ($urandom_range(1) == 0) begin
        send_passing(int'($urandom_range(4)));
      end
      if (can_send(1) && $urandom_range(3) < (row_before ? 3 : 1)) begin
        send_exchange(int'($urandom_range(31)));
      end
      row_before = flit_in_row[0];
      step();
    end
    drain();
  endtask

  task automatic finish();
    $display("passing flits %0d, exchange flits %0d, credits %0d, blocks %0d", passed_flits, exchange_flits,
             credits_seen, blocks_seen);
    $display("meetings %0d with the own-row entry first, %0d with the exchange entry first", meetings[0],
             meetings[1]);
    $display("credits in consecutive cycles on one wire: %0d row, %0d cross", back_to_back[0], back_to_back[1]);
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) begin
      $display("BENCH PASS north_row %0d", north_row);
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors, north_row %0d", error_count, north_row);
      $fatal(1, "slice bench failed");
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : main
    int          north;
    logic [31:0] unused;
    error_count     = 0;
    cycle           = 0;
    armed           = 1'b0;
    reset_q         = 1'b0;
    stage_row       = '0;
    stage_cross     = '0;
    stage_loaded    = 1'b0;
    grant_sampled   = 1'b0;
    grant_delay     = 0;
    sent_last       = 2'b00;
    passed_flits    = 0;
    exchange_flits  = 0;
    credits_seen    = 0;
    blocks_seen     = 0;
    meetings[0]     = 0;
    meetings[1]     = 0;
    back_to_back[0] = 0;
    back_to_back[1] = 0;
    credit_previous = -1;
    rst_n           = 1'b0;
    out_grant       = 1'b0;
    cfg_req         = 1'b0;
    cfg_write       = 1'b0;
    cfg_address     = '0;
    cfg_wdata       = '0;
    flit_in_row     = 3'b000;
    flit_in_cross   = 3'b000;
    flit_in_slot    = '0;
    flit_in_data    = '0;
    cross_in_valid  = 1'b0;
    cross_in_slot   = '0;
    cross_in_data   = '0;
    if (!$value$plusargs("north_row=%d", north)) begin
      north_row = 1'b0;
      fail("no +north_row=0 or +north_row=1 given");
      finish();
    end
    north_row = 1'(north);
    model_reset();
    core_reset(8);

    // flits that pass the slice or leave it across, at fan-in 0
    passing_flits(300);
    expect_drops("flits for other slices only");

    // pointer order from the core reset, then after a lone flit of either entry
    meeting("first pair after the core reset", int'(north_row));
    meeting("second pair, pointer back at the same entry", int'(north_row));
    lone_flit(0);
    meeting("pair after a lone own-row flit", 1);
    lone_flit(1);
    meeting("pair after a lone exchange flit", 0);
    expect_drops("pairs at fan-in 0");

    // Slots 0 to 23 at fan-in 1, so each of their flits leaves as a block.
    // Slots 24 to 31 stay at 0, and their flits queue behind the beats of a
    // block and are then dropped in consecutive cycles, which returns their
    // credits back to back.
    for (int slot = 0; slot < 24; slot++) begin
      cfg_access(1'b1, 10'(slot), 32'd1, unused);
      fanin_model[slot] = 1;
    end
    random_traffic(1500);
    if (meetings[0] == 0 || meetings[1] == 0) begin
      fail($sformatf("random traffic met %0d times with the own-row entry first and %0d with the exchange entry",
                     meetings[0], meetings[1]));
    end
    expect_drops("random traffic");
    if (back_to_back[0] == 0 || back_to_back[1] == 0) begin
      fail($sformatf("credits in consecutive cycles: %0d on in_credit_row and %0d on in_credit_cross",
                     back_to_back[0], back_to_back[1]));
    end

    // a lone flit of stream 0 turns the pointer away from it before the reset
    lone_flit(int'(north_row));
    core_reset(8);
    meeting("first pair after the second core reset", int'(north_row));
    expect_drops("pairs after the second core reset");
    finish();
  end

endmodule
