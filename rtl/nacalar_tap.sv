// IEEE 1149.1 TAP with the test and BIST mode sequencer
//
// The controller, a 4-bit instruction register and one shared data shift register run on tck. tdo is a
// register that loads, on the rising edge, the bit a standard TAP would drive after the next falling edge.
// The mode sequencer moves mode_hold, clock_select and the modes one step every two TCK cycles, raising
// them in that order and lowering them in the reverse order, so the clock muxes only switch while every
// domain behind them is held in reset.
module nacalar_tap (
  input  logic       tck,
  input  logic       tap_rst_n,
  input  logic       tms,
  input  logic       tdi,
  output logic       tdo,
  output logic       test_mode,
  output logic       bist_mode,
  output logic       clock_select,
  output logic       mode_hold,
  output logic       bist_start_toggle,
  input  logic       bist_busy,
  input  logic       bist_done,
  input  logic       bist_fail,
  input  logic [3:0] bist_memory,
  input  logic       bist_port,
  input  logic [7:0] bist_address
);

  // Controller states
  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'd1;
  localparam logic [3:0] SELECT_DR        = 4'd2;
  localparam logic [3:0] CAPTURE_DR       = 4'd3;
  localparam logic [3:0] SHIFT_DR         = 4'd4;
  localparam logic [3:0] EXIT1_DR         = 4'd5;
  localparam logic [3:0] PAUSE_DR         = 4'd6;
  localparam logic [3:0] EXIT2_DR         = 4'd7;
  localparam logic [3:0] UPDATE_DR        = 4'd8;
  localparam logic [3:0] SELECT_IR        = 4'd9;
  localparam logic [3:0] CAPTURE_IR       = 4'd10;
  localparam logic [3:0] SHIFT_IR         = 4'd11;
  localparam logic [3:0] EXIT1_IR         = 4'd12;
  localparam logic [3:0] PAUSE_IR         = 4'd13;
  localparam logic [3:0] EXIT2_IR         = 4'd14;
  localparam logic [3:0] UPDATE_IR        = 4'd15;

  // Instructions
  localparam logic [3:0] IDCODE      = 4'b0001;
  localparam logic [3:0] TEST_MODE   = 4'b0010;
  localparam logic [3:0] BIST_CTRL   = 4'b0011;
  localparam logic [3:0] BIST_STATUS = 4'b0100;

  localparam logic [31:0] IDCODE_VALUE = 32'h1C1C_0001;

  logic [3:0]  state_q;
  logic [3:0]  next_state;
  logic [3:0]  ir_shift_q;
  logic [3:0]  ir_shift_next;
  logic [3:0]  instruction_q;
  logic [31:0] dr_shift_q;
  logic [31:0] dr_shift_next;
  logic [31:0] dr_capture;
  logic [31:0] dr_shifted;
  logic        tdo_q;
  logic        test_request_q;
  logic        bist_request_q;
  logic        start_toggle_q;
  logic        busy_seen;
  logic        done_seen;

  // Controller
  always_comb begin
    case (state_q)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      default:          next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      state_q <= TEST_LOGIC_RESET;
    end else begin
      state_q <= next_state;
    end
  end

  // Instruction register
  always_comb begin
    case (state_q)
      CAPTURE_IR: ir_shift_next = 4'b0001;
      SHIFT_IR:   ir_shift_next = {tdi, ir_shift_q[3:1]};
      default:    ir_shift_next = ir_shift_q;
    endcase
  end

  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      ir_shift_q <= 4'b0001;
      instruction_q <= IDCODE;
    end else begin
      ir_shift_q <= ir_shift_next;
      if (state_q == TEST_LOGIC_RESET) begin
        instruction_q <= IDCODE;
      end else if (state_q == UPDATE_IR) begin
        instruction_q <= ir_shift_q;
      end
    end
  end

  // BIST status from core_clk
  // The status fields change only while done is low, so they are taken only once done is seen here.
  nacalar_sync u_busy_sync (
    .clk      (tck),
    .rst_n    (tap_rst_n),
    .data_in  (bist_busy),
    .data_out (busy_seen)
  );

  nacalar_sync u_done_sync (
    .clk      (tck),
    .rst_n    (tap_rst_n),
    .data_in  (bist_done),
    .data_out (done_seen)
  );

  // Data register capture
  always_comb begin
    case (instruction_q)
      IDCODE:      dr_capture = IDCODE_VALUE;
      TEST_MODE:   dr_capture = {30'b0, bist_request_q, test_request_q};
      BIST_CTRL:   dr_capture = {31'b0, busy_seen};
      BIST_STATUS: dr_capture = {17'b0, {14{done_seen}} & {bist_address, bist_port, bist_memory, bist_fail}, done_seen};
      default:     dr_capture = '0;
    endcase
  end

  // Data register shift, least significant bit first
  always_comb begin
    dr_shifted = {tdi, dr_shift_q[31:1]};
    if (instruction_q == TEST_MODE) begin
      dr_shifted[1] = tdi;
    end else if (instruction_q == BIST_STATUS) begin
      dr_shifted[15] = tdi;
    end else if (instruction_q != IDCODE) begin
      dr_shifted[0] = tdi;
    end
  end

  always_comb begin
    case (state_q)
      CAPTURE_DR: dr_shift_next = dr_capture;
      SHIFT_DR:   dr_shift_next = dr_shifted;
      default:    dr_shift_next = dr_shift_q;
    endcase
  end

  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      dr_shift_q <= '0;
    end else begin
      dr_shift_q <= dr_shift_next;
    end
  end

  // tdo
  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      tdo_q <= 1'b0;
    end else if (next_state == SHIFT_DR) begin
      tdo_q <= dr_shift_next[0];
    end else if (next_state == SHIFT_IR) begin
      tdo_q <= ir_shift_next[0];
    end else begin
      tdo_q <= 1'b0;
    end
  end

  assign tdo = tdo_q;

  // Data register update
  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      test_request_q <= 1'b0;
      bist_request_q <= 1'b0;
      start_toggle_q <= 1'b0;
    end else if (state_q == TEST_LOGIC_RESET) begin
      test_request_q <= 1'b0;
      bist_request_q <= 1'b0;
    end else if (state_q == UPDATE_DR) begin
      if (instruction_q == TEST_MODE) begin
        test_request_q <= dr_shift_q[0];
        bist_request_q <= dr_shift_q[1];
      end
      // A start outside bist mode is dropped here, so it never waits behind the stopped BIST clock.
      if (instruction_q == BIST_CTRL && dr_shift_q[0] && bist_mode) begin
        start_toggle_q <= !start_toggle_q;
      end
    end
  end

  assign bist_start_toggle = start_toggle_q;

  // Mode sequencer
  logic target_test;
  logic target_bist;
  logic target_active;
  logic mode_active;
  logic mode_matches;
  logic settle_q;
  logic mode_hold_q;
  logic clock_select_q;
  logic test_mode_q;
  logic bist_mode_q;

  assign target_test = test_request_q;
  assign target_bist = bist_request_q && !test_request_q;
  assign target_active = target_test || target_bist;
  assign mode_active = test_mode_q || bist_mode_q;
  assign mode_matches = (test_mode_q == target_test) && (bist_mode_q == target_bist);

  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      settle_q <= 1'b0;
      mode_hold_q <= 1'b0;
      clock_select_q <= 1'b0;
      bist_mode_q <= 1'b0;
    end else if (settle_q) begin
      settle_q <= 1'b0;
    end else if (mode_active && !mode_matches) begin
      bist_mode_q <= 1'b0;
      settle_q <= 1'b1;
    end else if (target_active && !mode_hold_q) begin
      mode_hold_q <= 1'b1;
      settle_q <= 1'b1;
    end else if (target_active && !clock_select_q) begin
      clock_select_q <= 1'b1;
      settle_q <= 1'b1;
    end else if (target_active && !mode_active) begin
      bist_mode_q <= target_bist;
      settle_q <= 1'b1;
    end else if (!target_active && clock_select_q) begin
      clock_select_q <= 1'b0;
      settle_q <= 1'b1;
    end else if (!target_active && mode_hold_q) begin
      mode_hold_q <= 1'b0;
      settle_q <= 1'b1;
    end
  end

  // test_mode register
  // It has no reset: tap_rst_n is rst_n gated by this register, so a reset could only ever clear a 0
  // here, and feeding tap_rst_n back to its own clear pin would close a loop through the flop.
  // The other sequencer flops are reset, so it cannot rise while rst_n is low.
  always_ff @(posedge tck) begin
    if (!settle_q && mode_active && !mode_matches) begin
      test_mode_q <= 1'b0;
    end else if (!settle_q && target_active && mode_hold_q && clock_select_q && !mode_active) begin
      test_mode_q <= target_test;
    end
  end

  assign mode_hold = mode_hold_q;
  assign clock_select = clock_select_q;
  assign test_mode = test_mode_q;
  assign bist_mode = bist_mode_q;

endmodule
