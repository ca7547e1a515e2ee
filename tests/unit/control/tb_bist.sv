// Memory BIST through the TAP on the real SRAM wrappers, with stand-in memories
`timescale 1ns / 1ps

module tb_bist;

  localparam real TCK_PERIOD = 100.0;
  localparam real CORE_PERIOD = 7.5;

  logic core_clk = 1'b0;
  logic fe_clk = 1'b0;
  logic tck_pad = 1'b0;
  logic rst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;

  always #(CORE_PERIOD / 2) core_clk = !core_clk;
  always #6.25 fe_clk = !fe_clk;
  always #(TCK_PERIOD / 2) tck_pad = !tck_pad;

  // Design
  logic       test_mode;
  logic       bist_mode;
  logic       clock_select;
  logic       mode_hold;
  logic       bist_start_toggle;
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
  logic       bist_busy;
  logic       bist_done;
  logic       bist_fail;
  logic [3:0] bist_fail_memory;
  logic       bist_fail_port;
  logic [7:0] bist_fail_address;

  nacalar_clocks u_clocks (
    .core_clk         (core_clk),
    .fe_clk_in        (fe_clk),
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
    .bist_memory       (bist_fail_memory),
    .bist_port         (bist_fail_port),
    .bist_address      (bist_fail_address)
  );

  logic       bist_enable_a;
  logic       bist_enable_b;
  logic       bist_memory_enable;
  logic       bist_write;
  logic       bist_read;
  logic [7:0] bist_address;
  logic       bist_data;
  logic       bist_compare;
  logic       bist_expect;
  logic [8:0] mismatch_a;
  logic [8:0] mismatch_b;

  nacalar_bist u_bist (
    .core_clk           (core_clk),
    .bist_rst_n         (bist_rst_n),
    .test_mode          (test_mode),
    .bist_mode          (bist_mode),
    .start_toggle       (bist_start_toggle),
    .bist_enable_a      (bist_enable_a),
    .bist_enable_b      (bist_enable_b),
    .bist_memory_enable (bist_memory_enable),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_address       (bist_address),
    .bist_data          (bist_data),
    .bist_compare       (bist_compare),
    .bist_expect        (bist_expect),
    .mismatch_a         (mismatch_a),
    .mismatch_b         (mismatch_b),
    .busy               (bist_busy),
    .done               (bist_done),
    .fail               (bist_fail),
    .fail_memory        (bist_fail_memory),
    .fail_port          (bist_fail_port),
    .fail_address       (bist_fail_address)
  );

  // Memories, with the functional ports idle as their domains are held in BIST mode
  for (genvar k = 0; k < 8; k++) begin : g_fifo
    logic [31:0] read_data;

    nacalar_fifo_ram u_ram (
      .write_clk          (fe_tree_clk),
      .write_enable       (1'b0),
      .write_address      (8'h00),
      .write_data         (32'h0),
      .read_clk           (core_clk),
      .read_enable        (1'b0),
      .read_address       (8'h00),
      .read_data          (read_data),
      .bist_rst_n         (bist_rst_n),
      .bist_enable_a      (bist_enable_a),
      .bist_enable_b      (bist_enable_b),
      .bist_memory_enable (bist_memory_enable),
      .bist_write         (bist_write),
      .bist_read          (bist_read),
      .bist_address       (bist_address),
      .bist_data          (bist_data),
      .bist_compare       (bist_compare),
      .bist_expect        (bist_expect),
      .mismatch_a         (mismatch_a[k]),
      .mismatch_b         (mismatch_b[k])
    );
  end

  logic [15:0] buffer_read_data;

  nacalar_buffer_ram u_buffer_ram (
    .write_clk          (core_clk),
    .write_enable       (1'b0),
    .write_address      (8'h00),
    .write_data         (16'h0),
    .read_clk           (half_clk),
    .read_enable        (1'b0),
    .read_address       (8'h00),
    .read_data          (buffer_read_data),
    .bist_rst_n         (bist_rst_n),
    .bist_enable_a      (bist_enable_a),
    .bist_enable_b      (bist_enable_b),
    .bist_memory_enable (bist_memory_enable),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_address       (bist_address),
    .bist_data          (bist_data),
    .bist_compare       (bist_compare),
    .bist_expect        (bist_expect),
    .mismatch_a         (mismatch_a[8]),
    .mismatch_b         (mismatch_b[8])
  );

  integer errors = 0;
  logic   wrong;

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      errors = errors + 1;
      $display("FAIL %0t: %s", $realtime, message);
    end
  endtask

  // Run length in core cycles
  integer busy_cycles = 0;

  always @(posedge core_clk) begin
    if (bist_busy) begin
      busy_cycles = busy_cycles + 1;
    end
  end

  // Host
  logic sampled_tdo;

  task automatic clock_tap(input logic mode_select, input logic data);
    @(negedge tck_pad);
    tms = mode_select;
    tdi = data;
    @(posedge tck_pad);
    sampled_tdo = tdo;
    #1;
  endtask

  task automatic scan_ir(input logic [3:0] code);
    clock_tap(1'b1, 1'b0);
    clock_tap(1'b1, 1'b0);
    clock_tap(1'b0, 1'b0);
    clock_tap(1'b0, 1'b0);
    for (int i = 0; i < 4; i++) begin
      clock_tap(i == 3, code[i]);
    end
    clock_tap(1'b1, 1'b0);
    clock_tap(1'b0, 1'b0);
  endtask

  task automatic scan_dr(input integer length, input logic [31:0] data, output logic [31:0] captured);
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

  task automatic set_modes(input logic [1:0] modes);
    logic [31:0] captured;
    scan_ir(4'b0010);
    scan_dr(2, {30'b0, modes}, captured);
    repeat (8) clock_tap(1'b0, 1'b0);
  endtask

  task automatic start_run();
    logic [31:0] captured;
    scan_ir(4'b0011);
    scan_dr(1, 32'h1, captured);
  endtask

  task automatic wait_done();
    logic [31:0] captured;
    scan_ir(4'b0011);
    captured = 32'h1;
    while (captured[0]) begin
      repeat (50) clock_tap(1'b0, 1'b0);
      scan_dr(1, 32'h0, captured);
    end
  endtask

  task automatic read_status(output logic [15:0] status);
    logic [31:0] captured;
    scan_ir(4'b0100);
    scan_dr(16, 32'h0, captured);
    status = captured[15:0];
  endtask

  // Fault control in the stand-in memories
  task automatic clear_faults();
    g_fifo[0].u_ram.u_macro.u_memory.stuck_mask = '0;
    g_fifo[1].u_ram.u_macro.u_memory.stuck_mask = '0;
    g_fifo[2].u_ram.u_macro.u_memory.stuck_mask = '0;
    g_fifo[3].u_ram.u_macro.u_memory.stuck_mask = '0;
    g_fifo[4].u_ram.u_macro.u_memory.stuck_mask = '0;
    g_fifo[5].u_ram.u_macro.u_memory.stuck_mask = '0;
    g_fifo[6].u_ram.u_macro.u_memory.stuck_mask = '0;
    g_fifo[7].u_ram.u_macro.u_memory.stuck_mask = '0;
    u_buffer_ram.u_macro.u_memory.stuck_mask = '0;
    u_buffer_ram.u_macro.u_memory.port_b_flip_mask = '0;
    g_fifo[2].u_ram.u_macro.u_memory.coupling_mask = '0;
  endtask

  function automatic integer rule_errors();
    return g_fifo[0].u_ram.u_macro.u_memory.rule_errors + g_fifo[1].u_ram.u_macro.u_memory.rule_errors
         + g_fifo[2].u_ram.u_macro.u_memory.rule_errors + g_fifo[3].u_ram.u_macro.u_memory.rule_errors
         + g_fifo[4].u_ram.u_macro.u_memory.rule_errors + g_fifo[5].u_ram.u_macro.u_memory.rule_errors
         + g_fifo[6].u_ram.u_macro.u_memory.rule_errors + g_fifo[7].u_ram.u_macro.u_memory.rule_errors
         + u_buffer_ram.u_macro.u_memory.rule_errors;
  endfunction

  logic [15:0] status;
  integer      first_run_cycles;
  integer      accesses_a;
  integer      accesses_b;

  initial begin
    wrong = $test$plusargs("wrong");
    u_clocks.half_divider_q = 1'b0;
    u_tap.test_mode_q = 1'b0;
    #(3 * TCK_PERIOD);
    rst_n = 1'b1;
    repeat (5) clock_tap(1'b1, 1'b0);
    clock_tap(1'b0, 1'b0);

    // A start outside BIST mode is ignored, now and once BIST mode is entered
    start_run();
    repeat (20) clock_tap(1'b0, 1'b0);
    check(!bist_busy && busy_cycles == 0, "start outside BIST mode ran");
    set_modes(2'b10);
    repeat (20) clock_tap(1'b0, 1'b0);
    check(!bist_busy && busy_cycles == 0, "entering BIST mode started a run");

    // Fault-free run
    accesses_a = g_fifo[3].u_ram.u_macro.u_memory.accesses_a;
    accesses_b = u_buffer_ram.u_macro.u_memory.accesses_b;
    start_run();
    wait_done();
    first_run_cycles = busy_cycles;
    read_status(status);
    check(status == 16'h0001, $sformatf("fault-free run gave status 0x%04h", status));
    check(first_run_cycles > 5100 && first_run_cycles < 5300, $sformatf("run took %0d cycles", first_run_cycles));
    check(g_fifo[3].u_ram.u_macro.u_memory.accesses_a - accesses_a == 2560, "port A did not see 2,560 operations");
    check(u_buffer_ram.u_macro.u_memory.accesses_b - accesses_b == 2560, "port B did not see 2,560 operations");
    check(!bist_enable_a && !bist_enable_b, "BIST enables left on");

    // Stuck bit in FIFOs 6 and 7 at one address: the lower memory number is recorded
    g_fifo[5].u_ram.u_macro.u_memory.stuck_address = 8'h37;
    g_fifo[5].u_ram.u_macro.u_memory.stuck_value = 32'hFFFF_FFFF;
    g_fifo[5].u_ram.u_macro.u_memory.stuck_mask = 32'h0000_0008;
    g_fifo[6].u_ram.u_macro.u_memory.stuck_address = 8'h37;
    g_fifo[6].u_ram.u_macro.u_memory.stuck_value = 32'hFFFF_FFFF;
    g_fifo[6].u_ram.u_macro.u_memory.stuck_mask = 32'h0001_0000;
    start_run();
    wait_done();
    read_status(status);
    check(status == {1'b0, 8'h37, 1'b0, wrong ? 4'd6 : 4'd5, 1'b1, 1'b1},
          $sformatf("stuck bit gave status 0x%04h", status));

    // A start while busy is ignored
    clear_faults();
    busy_cycles = 0;
    start_run();
    repeat (100) clock_tap(1'b0, 1'b0);
    start_run();
    wait_done();
    check(busy_cycles == first_run_cycles, $sformatf("start while busy changed the run to %0d cycles", busy_cycles));

    // Fault on the output buffer's port B alone
    u_buffer_ram.u_macro.u_memory.port_b_flip_address = 8'hA5;
    u_buffer_ram.u_macro.u_memory.port_b_flip_mask = 16'h0001;
    start_run();
    wait_done();
    read_status(status);
    check(status == {1'b0, 8'hA5, 1'b1, 4'd8, 1'b1, 1'b1}, $sformatf("port B fault gave status 0x%04h", status));

    // Coupling fault that only the final read element finds: in the descending r1,w0 element the write
    // of 0 to 0x90 sets bit 9 of 0x91, which was already passed. The next read is of 0x92.
    clear_faults();
    g_fifo[2].u_ram.u_macro.u_memory.coupling_aggressor = 8'h90;
    g_fifo[2].u_ram.u_macro.u_memory.coupling_victim = 8'h91;
    g_fifo[2].u_ram.u_macro.u_memory.coupling_mask = 32'h0000_0200;
    start_run();
    wait_done();
    read_status(status);
    check(status == {1'b0, 8'h91, 1'b0, 4'd2, 1'b1, 1'b1}, $sformatf("coupling fault gave status 0x%04h", status));

    // The last read of a port is still compared: a coupling fault that only that read finds
    clear_faults();
    g_fifo[2].u_ram.u_macro.u_memory.coupling_aggressor = 8'hFE;
    g_fifo[2].u_ram.u_macro.u_memory.coupling_victim = 8'hFF;
    g_fifo[2].u_ram.u_macro.u_memory.coupling_mask = 32'h8000_0000;
    start_run();
    wait_done();
    read_status(status);
    check(status == {1'b0, 8'hFF, 1'b0, 4'd2, 1'b1, 1'b1}, $sformatf("fault at the last read gave status 0x%04h", status));

    // Leaving BIST mode stops a run with done clear and switches the memories back
    clear_faults();
    start_run();
    repeat (80) clock_tap(1'b0, 1'b0);
    check(bist_busy, "run not busy when BIST mode is left");
    set_modes(2'b00);
    repeat (20) clock_tap(1'b0, 1'b0);
    check(!bist_busy && !bist_done && !bist_enable_a && !bist_enable_b && !bist_memory_enable,
          "run not stopped cleanly by leaving BIST mode");
    read_status(status);
    check(status == 16'h0000, $sformatf("stopped run gave status 0x%04h", status));
    set_modes(2'b10);
    repeat (20) clock_tap(1'b0, 1'b0);
    check(!bist_busy, "stopped run resumed on entering BIST mode");
    busy_cycles = 0;
    start_run();
    wait_done();
    read_status(status);
    check(status == 16'h0001 && busy_cycles == first_run_cycles, "run after a stopped run");

    // rst_n in test mode clears the BIST's start detector but not the TAP's toggle, which must not start a run
    set_modes(2'b01);
    check(test_mode && bist_start_toggle, "test mode entry, or the start toggle is low");
    busy_cycles = 0;
    @(negedge tck_pad);
    rst_n = 1'b0;
    #(2 * TCK_PERIOD);
    rst_n = 1'b1;
    repeat (20) clock_tap(1'b0, 1'b0);
    check(test_mode && !bist_busy && busy_cycles == 0, "reset in test mode started a run");
    set_modes(2'b00);

    check(rule_errors() == 0, $sformatf("%0d BIST enable changes next to a memory access", rule_errors()));

    if (errors == 0) begin
      $display("PASS tb_bist");
    end else begin
      $display("FAIL tb_bist: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(2_000_000.0);
    $display("FAIL tb_bist: watchdog");
    $finish;
  end

endmodule
