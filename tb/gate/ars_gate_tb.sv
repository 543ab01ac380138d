// ============================================================================
// ars_gate_tb.sv : reset and TAP BIST bench for RTL and netlists
// ============================================================================

`timescale 1ns / 1ps

module ars_gate_tb;

  localparam real          CORE_PERIOD     = 0.9009;
  localparam real          TCK_PERIOD      = 20.0;
  localparam int           SLICES          = 6;
  localparam logic [31:0]  IDCODE_VALUE    = 32'h0A25_0001;
  localparam logic [31:0]  ID_VALUE        = 32'h4152_5301;
  localparam logic [3:0]   IR_MBIST_RUN    = 4'b0100;
  localparam logic [3:0]   IR_MBIST_STATUS = 4'b0101;
  localparam logic [3:0]   IR_BYPASS       = 4'b1111;
  localparam int           STATUS_POLLS    = 40;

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

  logic         ing0_valid;
  wire          ing0_ready;
  logic [303:0] ing0_flit;
  logic         ing1_valid;
  wire          ing1_ready;
  logic [303:0] ing1_flit;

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
    .ing0_valid    (ing0_valid),
    .ing0_ready    (ing0_ready),
    .ing0_flit     (ing0_flit),
    .ing1_valid    (ing1_valid),
    .ing1_ready    (ing1_ready),
    .ing1_flit     (ing1_flit),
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
  // Clocks and run control
  // ==========================================================================

  longint cycle;
  int     error_count;
  int     checked_cycles;
  int     blocks;
  bit     core_checks_on;
  bit     cfg_checks_on;
  bit     tap_checks_on;
  string  test_name;

  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    tck = 1'b0;
    forever #(TCK_PERIOD / 2.0) tck = ~tck;
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (egr_valid === 1'b1 && egr_ready === 1'b1) begin
      blocks <= blocks + 1;
    end
  end

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 30) begin
      $display("gate bench: FAIL at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    end
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  // ==========================================================================
  // Unknown control outputs
  // ==========================================================================

  task automatic expect_known(input logic value, input string name);
    if ($isunknown(value)) begin
      fail($sformatf("%s is %b", name, value));
    end
  endtask

  // Each group is judged from the end of its reset's shortest length. The
  // block's flags follow its sums, which are unknown while the flit data is,
  // so only its slot and reserved bits are judged.
  always @(negedge core_clk) begin
    if (core_checks_on) begin
      checked_cycles++;
      expect_known(ing0_ready, "ing0_ready");
      expect_known(ing1_ready, "ing1_ready");
      expect_known(egr_valid, "egr_valid");
      if (egr_valid === 1'b1 && $isunknown({egr_block[287:284], egr_block[279:272]})) begin
        fail($sformatf("egr_block slot %b, reserved %b", egr_block[279:272], egr_block[287:284]));
      end
      check_slice(0, {dut.u_slice0.in_credit_row, dut.u_slice0.in_credit_cross, dut.u_slice0.cross_out_valid,
                      dut.u_slice0.flit_out_row, dut.u_slice0.flit_out_cross},
                  dut.u_slice0.chain_out_valid, dut.u_slice0.out_request,
                  dut.u_slice0.cfg_ack, dut.u_slice0.cfg_error, dut.u_slice0.bist_done);
      check_slice(1, {dut.u_slice1.in_credit_row, dut.u_slice1.in_credit_cross, dut.u_slice1.cross_out_valid,
                      dut.u_slice1.flit_out_row, dut.u_slice1.flit_out_cross},
                  dut.u_slice1.chain_out_valid, dut.u_slice1.out_request,
                  dut.u_slice1.cfg_ack, dut.u_slice1.cfg_error, dut.u_slice1.bist_done);
      check_slice(2, {dut.u_slice2.in_credit_row, dut.u_slice2.in_credit_cross, dut.u_slice2.cross_out_valid,
                      dut.u_slice2.flit_out_row, dut.u_slice2.flit_out_cross},
                  dut.u_slice2.chain_out_valid, dut.u_slice2.out_request,
                  dut.u_slice2.cfg_ack, dut.u_slice2.cfg_error, dut.u_slice2.bist_done);
      check_slice(3, {dut.u_slice3.in_credit_row, dut.u_slice3.in_credit_cross, dut.u_slice3.cross_out_valid,
                      dut.u_slice3.flit_out_row, dut.u_slice3.flit_out_cross},
                  dut.u_slice3.chain_out_valid, dut.u_slice3.out_request,
                  dut.u_slice3.cfg_ack, dut.u_slice3.cfg_error, dut.u_slice3.bist_done);
      check_slice(4, {dut.u_slice4.in_credit_row, dut.u_slice4.in_credit_cross, dut.u_slice4.cross_out_valid,
                      dut.u_slice4.flit_out_row, dut.u_slice4.flit_out_cross},
                  dut.u_slice4.chain_out_valid, dut.u_slice4.out_request,
                  dut.u_slice4.cfg_ack, dut.u_slice4.cfg_error, dut.u_slice4.bist_done);
      check_slice(5, {dut.u_slice5.in_credit_row, dut.u_slice5.in_credit_cross, dut.u_slice5.cross_out_valid,
                      dut.u_slice5.flit_out_row, dut.u_slice5.flit_out_cross},
                  dut.u_slice5.chain_out_valid, dut.u_slice5.out_request,
                  dut.u_slice5.cfg_ack, dut.u_slice5.cfg_error, dut.u_slice5.bist_done);
    end
    if (cfg_checks_on) begin
      expect_known(cfg_phase, "cfg_phase");
      expect_known(s_axi_awready, "s_axi_awready");
      expect_known(s_axi_wready, "s_axi_wready");
      expect_known(s_axi_bvalid, "s_axi_bvalid");
      expect_known(s_axi_arready, "s_axi_arready");
      expect_known(s_axi_rvalid, "s_axi_rvalid");
      if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp)) begin
        fail($sformatf("s_axi_bresp is %b", s_axi_bresp));
      end
      if (s_axi_rvalid === 1'b1 && $isunknown(s_axi_rresp)) begin
        fail($sformatf("s_axi_rresp is %b", s_axi_rresp));
      end
    end
  end

  // ingress: both credits, the exchange output's valid and the chain
  // stage's row and cross destinations, in that order
  task automatic check_slice(input int index, input logic [6:0] ingress, input logic chain_out_valid,
                             input logic out_request, input logic cfg_ack, input logic cfg_error,
                             input logic bist_done);
    string prefix;
    prefix = $sformatf("u_slice%0d.", index);
    if ($isunknown(ingress)) begin
      fail($sformatf("%sin_credit_row, in_credit_cross, cross_out_valid, flit_out_row, flit_out_cross are %b",
                     prefix, ingress));
    end
    expect_known(chain_out_valid, {prefix, "chain_out_valid"});
    expect_known(out_request, {prefix, "out_request"});
    expect_known(cfg_ack, {prefix, "cfg_ack"});
    expect_known(bist_done, {prefix, "bist_done"});
    if (cfg_ack === 1'b1) begin
      expect_known(cfg_error, {prefix, "cfg_error"});
    end
  endtask

  // tdo_en and tdo change on the falling edge of tck
  always @(posedge tck) begin
    if (tap_checks_on) begin
      expect_known(tdo_en, "tdo_en");
      if (tdo_en === 1'b1) begin
        expect_known(tdo, "tdo");
      end
    end
  end

  // ==========================================================================
  // TAP master
  // ==========================================================================

  task automatic tap_step(input logic mode, input logic data, output logic out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  task automatic tap_moves(input logic [7:0] modes, input int count);
    logic out;
    for (int index = 0; index < count; index++) begin
      tap_step(modes[index], 1'b0, out);
    end
  endtask

  // Run-Test/Idle to Run-Test/Idle
  task automatic tap_ir(input logic [3:0] code);
    logic [3:0] captured;
    tap_moves(8'b0011, 4);
    for (int index = 0; index < 4; index++) begin
      tap_step(index == 3, code[index], captured[index]);
    end
    tap_moves(8'b01, 2);
    if (captured !== 4'b0001) begin
      fail($sformatf("Capture-IR shifted out %b, expected 0001", captured));
    end
  endtask

  // stop_after >= 0 leaves Shift-DR by a TAP reset after that many bits
  task automatic tap_dr(input logic [31:0] data_in, input int length, output logic [31:0] data_out,
                        input int stop_after = -1);
    logic out;
    data_out = '0;
    tap_moves(8'b001, 3);
    for (int index = 0; index < length; index++) begin
      if (index == stop_after) begin
        tap_reset();
        return;
      end
      tap_step(index == length - 1, data_in[index], out);
      data_out[index] = out;
    end
    tap_moves(8'b01, 2);
  endtask

  // trst_n low for one tck cycle with tms at 1, then on to Run-Test/Idle
  task automatic tap_reset();
    logic out;
    @(negedge tck);
    tms    = 1'b1;
    trst_n = 1'b0;
    @(negedge tck);
    trst_n = 1'b1;
    tap_step(1'b0, 1'b0, out);
  endtask

  task automatic expect_idcode(input string when);
    logic [31:0] data;
    tap_dr('0, 32, data);
    if (data !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE %s reads %h", when, data));
    end
  endtask

  // ==========================================================================
  // AXI4-Lite master on core_clk
  // ==========================================================================

  // Ready outputs change only on cfg_clk edges. With cfg_phase at 0 the next
  // core_clk edge is a cfg_clk edge, so a handshake is seen one cycle ahead.
  task automatic axi_idle();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_awaddr  = 'x;
    s_axi_wdata   = 'x;
    s_axi_wstrb   = 'x;
    s_axi_araddr  = 'x;
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data);
    int waited;
    @(negedge core_clk);
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;
    s_axi_awaddr  = address;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hF;
    waited = 0;
    while (!(cfg_phase === 1'b0 && s_axi_awready === 1'b1 && s_axi_wready === 1'b1) && waited < 200) begin
      @(negedge core_clk);
      waited++;
    end
    @(negedge core_clk);
    axi_idle();
    waited = 0;
    while (s_axi_bvalid !== 1'b1 && waited < 200) begin
      @(negedge core_clk);
      waited++;
    end
    if (s_axi_bvalid !== 1'b1 || s_axi_bresp !== 2'b00) begin
      fail($sformatf("write of %h to %h: bvalid %b, bresp %b", data, address, s_axi_bvalid, s_axi_bresp));
    end
    while (s_axi_bvalid === 1'b1 && waited < 400) begin
      @(negedge core_clk);
      waited++;
    end
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data);
    int waited;
    @(negedge core_clk);
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = address;
    waited = 0;
    while (!(cfg_phase === 1'b0 && s_axi_arready === 1'b1) && waited < 200) begin
      @(negedge core_clk);
      waited++;
    end
    @(negedge core_clk);
    axi_idle();
    waited = 0;
    while (s_axi_rvalid !== 1'b1 && waited < 200) begin
      @(negedge core_clk);
      waited++;
    end
    data = s_axi_rdata;
    if (s_axi_rvalid !== 1'b1 || s_axi_rresp !== 2'b00) begin
      fail($sformatf("read of %h: rvalid %b, rresp %b", address, s_axi_rvalid, s_axi_rresp));
    end
    while (s_axi_rvalid === 1'b1 && waited < 400) begin
      @(negedge core_clk);
      waited++;
    end
  endtask

  function automatic logic [15:0] fanin_address(input int slot);
    return 16'(16'h1000 * (slot % SLICES + 1) + 4 * (slot / SLICES));
  endfunction

  // ==========================================================================
  // Ingress with unknown data
  // ==========================================================================

  // Only the slot is known, so that unknown values, scale and zero-point
  // reach every slice's arithmetic.
  function automatic logic [303:0] unknown_flit(input int slot);
    logic [303:0] flit;
    flit = 'x;
    flit[287:280] = 8'(slot);
    return flit;
  endfunction

  task automatic send_flits(input int stream, input int count, input int first_slot, input int slots);
    int waited;
    for (int index = 0; index < count; index++) begin
      @(negedge core_clk);
      if (stream == 0) begin
        ing0_valid = 1'b1;
        ing0_flit  = unknown_flit(first_slot + index % slots);
      end else begin
        ing1_valid = 1'b1;
        ing1_flit  = unknown_flit(first_slot + index % slots);
      end
      waited = 0;
      while ((stream == 0 ? ing0_ready : ing1_ready) !== 1'b1 && waited < 400) begin
        @(negedge core_clk);
        waited++;
      end
      if (waited >= 400) begin
        fail($sformatf("stream %0d never ready", stream));
        break;
      end
    end
    @(negedge core_clk);
    if (stream == 0) begin
      ing0_valid = 1'b0;
      ing0_flit  = 'x;
    end else begin
      ing1_valid = 1'b0;
      ing1_flit  = 'x;
    end
  endtask

  always @(negedge core_clk) begin
    egr_ready <= (cycle % 3) != 0;
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  // All three resets at their shortest from time 0, with unknown data.
  task automatic power_up();
    cycle          = 0;
    error_count    = 0;
    checked_cycles = 0;
    blocks         = 0;
    core_checks_on = 1'b0;
    cfg_checks_on  = 1'b0;
    tap_checks_on  = 1'b0;
    rst_n          = 1'b0;
    cfg_rst_n      = 1'b0;
    trst_n         = 1'b0;
    tms            = 1'b1;
    tdi            = 1'b0;
    test_mode      = 1'b0;
    scan_en        = 1'b0;
    ing0_valid     = 1'b0;
    ing1_valid     = 1'b0;
    ing0_flit      = 'x;
    ing1_flit      = 'x;
    egr_ready      = 1'b1;
    s_axi_bready   = 1'b1;
    s_axi_rready   = 1'b1;
    axi_idle();
    fork
      begin
        wait_cycles(8);
        rst_n          = 1'b1;
        core_checks_on = 1'b1;
        wait_cycles(8);
        cfg_rst_n      = 1'b1;
        cfg_checks_on  = 1'b1;
      end
      begin
        @(negedge tck);
        @(negedge tck);
        trst_n        = 1'b1;
        tap_checks_on = 1'b1;
      end
    join
    tap_moves(8'b0, 1);
  endtask

  task automatic core_reset(input int length);
    @(negedge core_clk);
    rst_n = 1'b0;
    wait_cycles(length);
    rst_n = 1'b1;
  endtask

  task automatic cfg_reset(input int length);
    @(negedge core_clk);
    cfg_rst_n = 1'b0;
    axi_idle();
    wait_cycles(length);
    cfg_rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_reset();
    logic [31:0] data;
    power_up();
    expect_idcode("after power-up");
    tap_ir(IR_MBIST_STATUS);
    tap_dr('0, 25, data);
    if (data[24:0] !== 25'd0) begin
      fail($sformatf("MBIST_STATUS after power-up reads %h", data[24:0]));
    end

    // fan-in 1 on local slot 0 and 2 on local slot 1 of every slice
    for (int slot = 0; slot < 2 * SLICES; slot++) begin
      axi_write(fanin_address(slot), slot < SLICES ? 32'd1 : 32'd2);
    end
    fork
      send_flits(0, 48, 0, 2 * SLICES);
      send_flits(1, 48, 0, 2 * SLICES);
    join
    send_flits(0, 4, 200, 1);
    axi_read(16'h0010, data);
    if (data !== 32'd4) begin
      fail($sformatf("ERR_SLOT0 reads %h, expected 4", data));
    end
    wait_cycles(60);

    // core reset in mid-traffic
    fork
      send_flits(0, 60, 0, 2 * SLICES);
      send_flits(1, 60, 0, 2 * SLICES);
      begin
        wait_cycles(20);
        core_reset(8);
      end
    join
    wait_cycles(60);
    for (int slot = 0; slot < 2 * SLICES; slot++) begin
      axi_write(fanin_address(slot), 32'd1);
    end
    fork
      send_flits(0, 24, 0, 2 * SLICES);
      send_flits(1, 24, 0, 2 * SLICES);
    join
    wait_cycles(60);

    // configuration reset in mid-read
    @(negedge core_clk);
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = 16'h0010;
    wait_cycles(3);
    cfg_reset(16);
    wait_cycles(4);
    axi_read(16'h0000, data);
    if (data !== ID_VALUE) begin
      fail($sformatf("ID reads %h after the configuration reset", data));
    end

    // TAP reset in mid-shift
    tap_dr('0, 32, data, 12);
    expect_idcode("after a TAP reset in Shift-DR");
    wait_cycles(20);
  endtask

  // MBIST_STATUS is polled until done, and every fail bit must match the
  // planted fault, if any.
  task automatic test_bist();
    string       path;
    int          fault_slice;
    int          fault_macro;
    logic [23:0] expected;
    logic [31:0] data;
    int          polls;
    longint      start;

    expected = '0;
    if ($value$plusargs("sram_fault_inst=%s", path)) begin
      fault_slice = -1;
      fault_macro = -1;
      for (int index = 0; index + 6 < path.len(); index++) begin
        if (path.substr(index, index + 6) == "u_slice" && index + 7 < path.len()) begin
          fault_slice = path[index + 7] - "0";
        end
        if (path.substr(index, index + 5) == "u_sram") begin
          fault_macro = path[index + 6] - "0";
        end
      end
      if (fault_slice < 0 || fault_slice >= SLICES || fault_macro < 0 || fault_macro > 3) begin
        fail($sformatf("no slice and macro in +sram_fault_inst=%s", path));
      end else begin
        expected[4 * fault_slice + fault_macro] = 1'b1;
      end
    end

    power_up();
    expect_idcode("after power-up");
    tap_ir(IR_MBIST_RUN);
    tap_dr(32'd1, 1, data);
    start = cycle;
    tap_ir(IR_MBIST_STATUS);
    polls = 0;
    forever begin
      tap_dr('0, 25, data);
      polls++;
      if (data[0] === 1'b1) begin
        break;
      end
      if (data[24:0] !== 25'd0) begin
        fail($sformatf("MBIST_STATUS %h before done", data[24:0]));
      end
      if (polls >= STATUS_POLLS) begin
        fail("BIST never done");
        break;
      end
    end
    $display("gate bench: BIST done after %0d core_clk cycles, %0d polls, fail bits %h, expected %h",
             cycle - start, polls, data[24:1], expected);
    if (data[24:1] !== expected) begin
      fail($sformatf("fail bits %h, expected %h", data[24:1], expected));
    end
    tap_ir(IR_BYPASS);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "reset";
    end
    case (test_name)
      "reset": test_reset();
      "bist":  test_bist();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (test_name == "reset") begin
      $display("gate bench: %0d cycles with control outputs judged, %0d blocks sent", checked_cycles, blocks);
      if (checked_cycles == 0 || blocks == 0) begin
        fail("no cycle judged or no block sent");
      end
    end
    if (error_count == 0) begin
      $display("gate bench: PASS %s", test_name);
    end else begin
      $display("gate bench: FAIL %s, %0d errors", test_name, error_count);
    end
    $finish;
  end

  initial begin
    #200000;
    fail("time-out");
    $display("gate bench: FAIL %s, time-out", test_name);
    $finish;
  end

endmodule
