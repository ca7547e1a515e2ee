`timescale 1ns/1ps
// Four-state run of a netlist: from 100 ns into reset on, no control output may be unknown, and every TAP
// register is known, its mode registers 0, when rst_n rises
module xcheck_tb;

  reg fe_clk = 0;
  reg core_clk = 0;
  reg ring_clk = 0;
  reg rst_n = 0;
  reg [47:0] fe_data = 0;
  reg ring_din = 0;
  reg tms = 0;
  reg tdi = 0;
  wire [15:0] out_data;
  wire out_clk;
  wire ring_dout;
  wire tdo;

  nacalar_cic dut (
    .fe_clk(fe_clk),
    .fe1_data(fe_data[5:0]),
    .fe2_data(fe_data[11:6]),
    .fe3_data(fe_data[17:12]),
    .fe4_data(fe_data[23:18]),
    .fe5_data(fe_data[29:24]),
    .fe6_data(fe_data[35:30]),
    .fe7_data(fe_data[41:36]),
    .fe8_data(fe_data[47:42]),
    .out_data(out_data),
    .out_clk(out_clk),
    .core_clk(core_clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_din(ring_din),
    .ring_dout(ring_dout),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo)
  );

  // register names, written by scripts/xcheck
  `include "xcheck_registers.vh"

  // Starting values
  // test_mode_q starts at 0, x or 1 (+test_mode_start). tms rises 10 ns in, after the starting values are
  // set, because the cell models clear a register on an edge only and at time 0 that edge would race them.
  string test_mode_start;
  reg tck_stopped;

  initial begin
    if (!$value$plusargs("test_mode_start=%s", test_mode_start))
      test_mode_start = "0";
    tck_stopped = $test$plusargs("tck_stopped");
    `HALF_DIVIDER = 1'b0;
    if (test_mode_start == "0")
      `TEST_MODE = 1'b0;
    else if (test_mode_start == "1")
      `TEST_MODE = 1'b1;
    else
      `TEST_MODE = 1'bx;
    $display("xcheck: test_mode_q starts at %s, TCK %s while rst_n is low", test_mode_start,
             tck_stopped ? "stopped" : "running");
    #10.0;
    tms = 1;
  end

  always #3.75 core_clk = !core_clk;

  initial begin
    #1.3;
    forever #6.25 fe_clk = !fe_clk;
  end

  initial begin
    #1.0;
    if (tck_stopped)
      wait (rst_n);
    #40.1;
    forever #50.0 ring_clk = !ring_clk;
  end

  // clusters on every port after reset, two beats a crossing
  reg [95:0] crossing;
  reg beat = 0;
  integer k;

  always @(posedge fe_clk) begin
    #3.0;
    if (rst_n) begin
      if (!beat) begin
        for (k = 0; k < 8; k = k + 1)
          crossing[12 * k +: 12] = {1'b1, 8'd40 + 8'(k) + 8'($random & 3), 3'(k % 3)};
        for (k = 0; k < 8; k = k + 1)
          fe_data[6 * k +: 6] = crossing[12 * k + 6 +: 6];
      end else begin
        for (k = 0; k < 8; k = k + 1)
          fe_data[6 * k +: 6] = crossing[12 * k +: 6];
      end
      beat = !beat;
    end
  end

  // TAP registers when rst_n rises
  integer tap_unknown = 0;
  integer mode_wrong = 0;
  reg tap_checked = 0;
  string mode_values;
  integer m;

  always @(posedge rst_n) begin
    #0.5;
    mode_values = "";
    for (m = 0; m < MODE_REGISTERS; m = m + 1) begin
      if (mode_register[m] !== 1'b0)
        mode_wrong = mode_wrong + 1;
      if (m == 0)
        mode_values = $sformatf("%s %b", mode_name[m], mode_register[m]);
      else
        mode_values = $sformatf("%s, %s %b", mode_values, mode_name[m], mode_register[m]);
    end
    for (m = 0; m < TAP_REGISTERS; m = m + 1)
      if (tap_register[m] !== 1'b0 && tap_register[m] !== 1'b1)
        tap_unknown = tap_unknown + 1;
    $display("xcheck: when rst_n rose, %0d of %0d TAP registers unknown, %0s", tap_unknown, TAP_REGISTERS,
             mode_values);
    tap_checked = 1;
  end

  // Outputs
  // tdo is released to high impedance outside Shift-IR and Shift-DR on a tri-state pad, so only x counts there.
  integer unknown = 0;
  integer out_clk_edges = 0;

  integer link_words = 0;

  always @(posedge out_clk) begin
    out_clk_edges = out_clk_edges + 1;
    if (rst_n && out_data !== 16'hFFF8)
      link_words = link_words + 1;
  end

  reg checking = 0;

  task check_outputs;
    begin
      if (checking && (^{out_data, out_clk, ring_dout} === 1'bx || tdo === 1'bx)) begin
        unknown = unknown + 1;
        if (unknown <= 10)
          $display("XCHECK %0.3f ns: out_data %h, out_clk %b, ring_dout %b, tdo %b", $realtime, out_data, out_clk,
                   ring_dout, tdo);
      end
    end
  endtask

  always @(out_data or out_clk or ring_dout or tdo or checking)
    #0.001 check_outputs;

  always @(negedge core_clk)
    check_outputs;

  // one ring frame: a read of the control register
  task ring_frame;
    input [25:0] frame;
    integer b;
    begin
      for (b = 25; b >= 0; b = b - 1) begin
        @(negedge ring_clk);
        ring_din = frame[b];
      end
      @(negedge ring_clk);
      ring_din = 0;
    end
  endtask

  // an IDCODE scan through the TAP
  task tap_step;
    input tms_value;
    input tdi_value;
    begin
      @(negedge ring_clk);
      tms = tms_value;
      tdi = tdi_value;
    end
  endtask

  integer i;
  reg [31:0] idcode;

  initial begin
    #100.0;
    checking = 1;
    #400.0;
    rst_n = 1;
    repeat (3) @(negedge ring_clk);
    ring_frame({1'b1, 1'b0, 8'h00, 16'h0000});

    tap_step(0, 0);
    tap_step(1, 0);
    tap_step(0, 0);
    tap_step(0, 0);
    for (i = 0; i < 32; i = i + 1) begin
      tap_step(i == 31, 0);
      idcode[i] = tdo;
    end
    tap_step(1, 0);
    tap_step(1, 0);
    repeat (5) tap_step(1, 0);
    #5000.0;
    if (!tap_checked)
      $display("XCHECK FAIL: the TAP registers were not checked");
    if (tap_unknown != 0 || mode_wrong != 0)
      $display("XCHECK FAIL: %0d TAP registers unknown and %0d mode registers not 0 when rst_n rose", tap_unknown,
               mode_wrong);
    if (idcode !== 32'h1C1C0001 || out_clk_edges < 500 || link_words == 0)
      $display("XCHECK FAIL: IDCODE %h, %0d out_clk edges and %0d link words other than idle, so the netlist did not run",
               idcode, out_clk_edges, link_words);
    if (unknown != 0)
      $display("XCHECK FAIL: %0d samples with an unknown control output", unknown);
    if (tap_checked && tap_unknown == 0 && mode_wrong == 0 && idcode === 32'h1C1C0001 && out_clk_edges >= 500
        && link_words != 0 && unknown == 0)
      $display("XCHECK PASS: IDCODE %h, %0d out_clk edges, %0d link words other than idle", idcode, out_clk_edges,
               link_words);
    $finish;
  end

endmodule
