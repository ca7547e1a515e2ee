// TAP registers, tdo timing and mode sequencing against the interface specification
`timescale 1ns / 1ps

module tb_tap;

  localparam real TCK_PERIOD = 100.0;

  logic core_clk = 1'b0;
  logic tck_pad = 1'b0;
  logic rst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;

  always #3.75 core_clk = !core_clk;
  always #(TCK_PERIOD / 2) tck_pad = !tck_pad;

  // Design
  logic       test_mode;
  logic       bist_mode;
  logic       clock_select;
  logic       mode_hold;
  logic       bist_start_toggle;
  logic       bist_busy = 1'b0;
  logic       bist_done = 1'b0;
  logic       bist_fail = 1'b1;
  logic [3:0] bist_memory = 4'd6;
  logic       bist_port = 1'b1;
  logic [7:0] bist_address = 8'hC3;
  logic       fe_tree_clk;
  logic       half_clk;
  logic       ring_tree_clk;
  logic       tck;
  logic       fe_base_rst_n;
  logic       fe_rst_n;
  logic       core_base_rst_n;
  logic       core_rst_n;
  logic       half_rst_n;
  logic       ring_line_rst_n;
  logic       ring_rst_n;
  logic       bist_rst_n;
  logic       tap_rst_n;

  nacalar_clocks u_clocks (
    .core_clk         (core_clk),
    .fe_clk_in        (1'b0),
    .ring_clk_in      (tck_pad),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .clock_select     (clock_select),
    .mode_hold        (mode_hold),
    .input_soft_reset (1'b0),
    .core_soft_reset  (1'b0),
    .fe_clk           (fe_tree_clk),
    .half_clk         (half_clk),
    .ring_clk         (ring_tree_clk),
    .tck              (tck),
    .fe_base_rst_n    (fe_base_rst_n),
    .fe_rst_n         (fe_rst_n),
    .core_base_rst_n  (core_base_rst_n),
    .core_rst_n       (core_rst_n),
    .half_rst_n       (half_rst_n),
    .ring_line_rst_n  (ring_line_rst_n),
    .ring_rst_n       (ring_rst_n),
    .bist_rst_n       (bist_rst_n),
    .tap_rst_n        (tap_rst_n)
  );

  nacalar_tap u_tap (
    .tck               (tck),
    .tap_rst_n         (tap_rst_n),
    .tms               (tms),
    .tdi               (tdi),
    .tdo               (tdo),
    .test_mode         (test_mode),
    .bist_mode         (bist_mode),
    .clock_select      (clock_select),
    .mode_hold         (mode_hold),
    .bist_start_toggle (bist_start_toggle),
    .bist_busy         (bist_busy),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .bist_memory       (bist_memory),
    .bist_port         (bist_port),
    .bist_address      (bist_address)
  );

  integer errors = 0;
  integer edge_count = 0;
  logic   wrong;

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      errors = errors + 1;
      $display("FAIL %0t: %s", $realtime, message);
    end
  endtask

  always @(posedge tck_pad) begin
    edge_count = edge_count + 1;
  end

  // tdo may change only in the time step of a rising TCK edge
  always @(tdo) begin
    if ($realtime > 0.0) begin
      check(tck_pad === 1'b1 && (longint'($realtime * 1000.0) % 100_000) == 50_000,
            $sformatf("tdo changed away from a rising TCK edge"));
    end
  end

  // Reference: a standard TAP with the same registers, tdo on the falling edge
  localparam logic [31:0] IDCODE_VALUE = 32'h1C1C_0001;

  integer      reference_state = 0;
  logic [3:0]  reference_ir = 4'b0001;
  logic [3:0]  reference_ir_shift = 4'b0001;
  logic [31:0] reference_dr = '0;
  logic [1:0]  reference_modes = 2'b00;
  logic        reference_tdo = 1'b0;
  logic        reference_busy = 1'b0;
  logic        reference_done = 1'b0;

  function automatic integer reference_next(input integer state, input logic mode_select);
    case (state)
      0:  return mode_select ? 0 : 1;
      1:  return mode_select ? 2 : 1;
      2:  return mode_select ? 9 : 3;
      3:  return mode_select ? 5 : 4;
      4:  return mode_select ? 5 : 4;
      5:  return mode_select ? 8 : 6;
      6:  return mode_select ? 7 : 6;
      7:  return mode_select ? 8 : 4;
      8:  return mode_select ? 2 : 1;
      9:  return mode_select ? 0 : 10;
      10: return mode_select ? 12 : 11;
      11: return mode_select ? 12 : 11;
      12: return mode_select ? 15 : 13;
      13: return mode_select ? 14 : 13;
      14: return mode_select ? 15 : 11;
      default: return mode_select ? 2 : 1;
    endcase
  endfunction

  function automatic integer reference_length(input logic [3:0] instruction);
    case (instruction)
      4'b0001: return 32;
      4'b0010: return 2;
      4'b0100: return 16;
      default: return 1;
    endcase
  endfunction

  always @(posedge tck_pad or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      reference_state <= 0;
      reference_ir <= 4'b0001;
      reference_ir_shift <= 4'b0001;
      reference_modes <= 2'b00;
    end else begin
      case (reference_state)
        0: begin
          reference_ir <= 4'b0001;
          reference_modes <= 2'b00;
        end
        3: begin
          case (reference_ir)
            4'b0001: reference_dr <= IDCODE_VALUE;
            4'b0010: reference_dr <= {30'b0, reference_modes};
            4'b0011: reference_dr <= {31'b0, reference_busy};
            4'b0100: reference_dr <= reference_done ? {17'b0, bist_address, bist_port, bist_memory, bist_fail, 1'b1} : '0;
            default: reference_dr <= '0;
          endcase
        end
        4: begin
          reference_dr <= reference_dr >> 1;
          reference_dr[reference_length(reference_ir) - 1] <= tdi;
        end
        8: begin
          if (reference_ir == 4'b0010) begin
            reference_modes <= reference_dr[1:0];
          end
        end
        10: reference_ir_shift <= 4'b0001;
        11: reference_ir_shift <= {tdi, reference_ir_shift[3:1]};
        15: reference_ir <= reference_ir_shift;
        default: begin
        end
      endcase
      reference_state <= reference_next(reference_state, tms);
    end
  end

  always @(negedge tck_pad) begin
    if (reference_state == 4) begin
      reference_tdo <= reference_dr[0];
    end else if (reference_state == 11) begin
      reference_tdo <= reference_ir_shift[0];
    end else begin
      reference_tdo <= 1'b0;
    end
  end

  // Host: drives on the falling edge and samples tdo with the rising edge
  logic sampled_tdo;

  task automatic clock_tap(input logic mode_select, input logic data);
    @(negedge tck_pad);
    tms = mode_select;
    tdi = data;
    @(posedge tck_pad);
    sampled_tdo = tdo;
    check(tdo === reference_tdo, $sformatf("tdo %b differs from the standard TAP's %b", tdo, reference_tdo));
    #1;
  endtask

  task automatic go_reset();
    repeat (5) clock_tap(1'b1, 1'b0);
    clock_tap(1'b0, 1'b0);
  endtask

  // From Run-Test/Idle back to Run-Test/Idle
  task automatic scan_ir(input logic [3:0] code, output logic [3:0] captured);
    clock_tap(1'b1, 1'b0);
    clock_tap(1'b1, 1'b0);
    clock_tap(1'b0, 1'b0);
    clock_tap(1'b0, 1'b0);
    for (int i = 0; i < 4; i++) begin
      clock_tap(i == 3, code[i]);
      captured[i] = sampled_tdo;
    end
    clock_tap(1'b1, 1'b0);
    clock_tap(1'b0, 1'b0);
  endtask

  task automatic scan_dr(input integer length, input logic [63:0] data, output logic [63:0] captured);
    captured = '0;
    clock_tap(1'b1, 1'b0);
    clock_tap(1'b0, 1'b0);
    clock_tap(1'b0, 1'b0);
    for (int i = 0; i < length; i++) begin
      clock_tap(i == length - 1, data[i]);
      captured[i] = sampled_tdo;
    end
    clock_tap(1'b1, 1'b0);
    clock_tap(1'b0, 1'b0);
  endtask

  // Mode change timing, counted in TCK edges from the Update-DR edge
  integer update_edge;
  integer hold_edge;
  integer select_edge;
  integer mode_edge;

  always @(mode_hold) hold_edge = edge_count;
  always @(clock_select) select_edge = edge_count;
  always @(test_mode or bist_mode) mode_edge = edge_count;

  task automatic set_modes(input logic [1:0] modes);
    logic [63:0] captured;
    logic [3:0]  ir_captured;
    scan_ir(4'b0010, ir_captured);
    scan_dr(2, {62'b0, modes}, captured);
    update_edge = edge_count;
    repeat (10) clock_tap(1'b0, 1'b0);
  endtask

  logic [63:0] captured;
  logic [3:0]  ir_captured;
  logic        toggle_before;

  initial begin
    wrong = $test$plusargs("wrong");
    u_clocks.half_divider_q = 1'b0;
    u_tap.test_mode_q = 1'b0;
    #(3 * TCK_PERIOD);
    rst_n = 1'b1;
    go_reset();

    // IDCODE is selected by Test-Logic-Reset, least significant bit first
    scan_dr(32, 64'h0, captured);
    check(captured[31:0] == (wrong ? 32'h1C1C_0002 : 32'h1C1C_0001), $sformatf("IDCODE read 0x%08h", captured[31:0]));

    // Instruction capture and BYPASS
    scan_ir(4'b1111, ir_captured);
    check(ir_captured == 4'b0001, $sformatf("IR captured %b", ir_captured));
    scan_dr(16, 64'hB38F, captured);
    check(captured[15:0] == {16'hB38F} << 1, $sformatf("BYPASS gave 0x%04h", captured[15:0]));
    scan_ir(4'b0111, ir_captured);
    scan_dr(8, 64'hA5, captured);
    check(captured[7:0] == 8'h4A, "unknown code is not BYPASS");
    scan_ir(4'b0000, ir_captured);
    scan_dr(8, 64'h81, captured);
    check(captured[7:0] == 8'h02, "code 0000 is not BYPASS");

    // rst_n while test mode is off resets the TAP to IDCODE
    @(negedge tck_pad);
    rst_n = 1'b0;
    #(2 * TCK_PERIOD);
    rst_n = 1'b1;
    tms = 1'b0;
    clock_tap(1'b0, 1'b0);
    scan_dr(32, 64'h0, captured);
    check(captured[31:0] == 32'h1C1C_0001, "rst_n did not restore IDCODE");

    // A start outside BIST mode is dropped
    toggle_before = bist_start_toggle;
    scan_ir(4'b0011, ir_captured);
    scan_dr(1, 64'h1, captured);
    check(bist_start_toggle == toggle_before, "start outside BIST mode reached the BIST");

    // Test mode: hold, then clock select, then the mode, two TCK cycles apart
    set_modes(2'b01);
    check(test_mode && !bist_mode && clock_select && mode_hold, "test mode not set");
    check(hold_edge - update_edge == 1 && select_edge - hold_edge == 2 && mode_edge - select_edge == 2,
          $sformatf("entry order: hold %0d, select %0d, mode %0d after Update-DR", hold_edge - update_edge,
                    select_edge - update_edge, mode_edge - update_edge));
    check(mode_edge - update_edge <= 8, "test mode later than 8 TCK cycles");
    scan_dr(2, 64'h1, captured);
    check(captured[1:0] == 2'b01, "TEST_MODE capture");

    // rst_n in test mode keeps the TAP and its modes
    @(negedge tck_pad);
    rst_n = 1'b0;
    #(2 * TCK_PERIOD);
    check(tap_rst_n && test_mode, "rst_n reset the TAP in test mode");
    rst_n = 1'b1;
    clock_tap(1'b0, 1'b0);
    scan_dr(2, 64'h1, captured);
    check(captured[1:0] == 2'b01 && test_mode, "test mode lost after rst_n");

    // Leaving test mode: the mode falls first, then the clock select, then the hold
    set_modes(2'b00);
    check(!test_mode && !clock_select && !mode_hold, "test mode not left");
    check(mode_edge - update_edge == 1 && select_edge - mode_edge == 2 && hold_edge - select_edge == 2,
          "exit order from test mode");

    // Both bits set is test mode
    set_modes(2'b11);
    check(test_mode && !bist_mode, "both mode bits did not give test mode alone");
    set_modes(2'b00);
    check(!test_mode && !bist_mode && !clock_select && !mode_hold, "modes not left after both bits");

    // BIST mode, a start, and Test-Logic-Reset leaving BIST mode
    set_modes(2'b10);
    check(bist_mode && !test_mode && clock_select && mode_hold, "BIST mode not set");
    check(hold_edge < select_edge && select_edge < mode_edge && mode_edge - update_edge <= 8, "BIST entry order");
    toggle_before = bist_start_toggle;
    scan_ir(4'b0011, ir_captured);
    bist_busy = 1'b1;
    repeat (3) clock_tap(1'b0, 1'b0);
    reference_busy = 1'b1;
    scan_dr(1, 64'h1, captured);
    check(bist_start_toggle != toggle_before, "start in BIST mode not passed on");
    check(captured[0] == 1'b1, "BIST_CTRL did not capture busy");
    bist_busy = 1'b0;

    // BIST status: fields only once done is seen
    scan_ir(4'b0100, ir_captured);
    reference_busy = 1'b0;
    scan_dr(16, 64'h0, captured);
    check(captured[15:0] == 16'h0000, "status fields shown before done");
    bist_done = 1'b1;
    repeat (3) clock_tap(1'b0, 1'b0);
    reference_done = 1'b1;
    scan_dr(16, 64'h0, captured);
    check(captured[15:0] == {1'b0, 8'hC3, 1'b1, 4'd6, 1'b1, 1'b1}, $sformatf("BIST_STATUS 0x%04h", captured[15:0]));

    repeat (13) clock_tap(1'b1, 1'b0);
    check(!bist_mode && !clock_select && !mode_hold, "Test-Logic-Reset did not leave BIST mode");
    check(select_edge - mode_edge == 2 && hold_edge - select_edge == 2, "exit order from BIST mode");
    clock_tap(1'b0, 1'b0);

    // Random traffic against the standard TAP
    for (int i = 0; i < 3000; i++) begin
      clock_tap($urandom_range(0, 3) == 0, $urandom_range(0, 1));
    end

    if (errors == 0) begin
      $display("PASS tb_tap");
    end else begin
      $display("FAIL tb_tap: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(1_000_000.0);
    $display("FAIL tb_tap: watchdog");
    $finish;
  end

endmodule
