// ============================================================================
// ars_tap.sv : IEEE 1149.1 test access port with BIST registers
// ============================================================================

module ars_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,

  // BIST controller, core_clk
  input  logic        mbist_done,
  input  logic [23:0] mbist_fail,
  output logic        mbist_start
);

  localparam logic [3:0]  IDCODE       = 4'b0001;
  localparam logic [3:0]  MBIST_RUN    = 4'b0100;
  localparam logic [3:0]  MBIST_STATUS = 4'b0101;
  localparam logic [31:0] IDCODE_VALUE = 32'h0A25_0001;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } state_t;

  // ---------------------------------------------------------------------------
  // Controller
  // ---------------------------------------------------------------------------

  state_t state;
  state_t next_state;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_DR:        next_state = tms ? SELECT_IR        : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR:        next_state = tms ? SELECT_DR        : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // ---------------------------------------------------------------------------
  // Instruction register
  // ---------------------------------------------------------------------------

  logic [3:0]  instruction_shift;
  logic [3:0]  instruction;
  logic [31:0] data_shift;
  logic [31:0] data_capture;
  logic [31:0] data_shifted;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction_shift <= 4'b0001;
    end else if (state == CAPTURE_IR) begin
      instruction_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      instruction_shift <= {tdi, instruction_shift[3:1]};
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
    end
  end

  // ---------------------------------------------------------------------------
  // BIST status
  // ---------------------------------------------------------------------------

  logic        done_sync;
  logic        start_pending;
  logic        status_done;
  logic [23:0] status_fail;

  ars_sync2 u_done_sync (
    .clk (tck),
    .rst (1'b0),
    .d   (mbist_done),
    .q   (done_sync)
  );

  // A start masks done until the synchronized done has been seen low, so a
  // capture never pairs the done of the last run with fail bits that the new
  // run has already cleared.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      start_pending <= 1'b0;
    end else if (state == UPDATE_DR && instruction == MBIST_RUN && data_shift[0]) begin
      start_pending <= 1'b1;
    end else if (!done_sync) begin
      start_pending <= 1'b0;
    end
  end

  // the fail bits are read only behind the synchronized done
  assign status_done = done_sync & ~start_pending;
  assign status_fail = status_done ? mbist_fail : 24'd0;

  // ---------------------------------------------------------------------------
  // Data registers
  // ---------------------------------------------------------------------------

  always_comb begin
    case (instruction)
      IDCODE: begin
        data_capture = IDCODE_VALUE;
        data_shifted = {tdi, data_shift[31:1]};
      end
      MBIST_STATUS: begin
        data_capture = {7'd0, status_fail, status_done};
        data_shifted = {7'd0, tdi, data_shift[24:1]};
      end
      default: begin
        data_capture = 32'd0;
        data_shifted = {31'd0, tdi};
      end
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      data_shift <= 32'd0;
    end else if (state == CAPTURE_DR) begin
      data_shift <= data_capture;
    end else if (state == SHIFT_DR) begin
      data_shift <= data_shifted;
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_start <= 1'b0;
    end else begin
      mbist_start <= state == UPDATE_DR && instruction == MBIST_RUN && data_shift[0];
    end
  end

  // ---------------------------------------------------------------------------
  // Test data out
  // ---------------------------------------------------------------------------

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo    <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      tdo_en <= state == SHIFT_IR || state == SHIFT_DR;
      if (state == SHIFT_IR) begin
        tdo <= instruction_shift[0];
      end else if (state == SHIFT_DR) begin
        tdo <= data_shift[0];
      end else begin
        tdo <= 1'b0;
      end
    end
  end

endmodule
