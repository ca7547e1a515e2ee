`timescale 1ns/1ps
// BIST through the TAP on a netlist: a clean run, then stuck bits on port A of a FIFO and on port B's read
// path of the output buffer
module bist_netlist_tb;
  import nacalar_model_pkg::*;
  import nacalar_tb_pkg::*;

  logic fe_clk = 0;
  logic core_clk = 0;
  logic ring_clk = 0;
  logic rst_n = 0;
  logic tms = 1;
  logic tdi = 0;
  wire [15:0] out_data;
  wire out_clk;
  wire ring_dout;
  wire tdo;

  nacalar_cic dut (
    .fe_clk(fe_clk),
    .fe1_data(6'd0),
    .fe2_data(6'd0),
    .fe3_data(6'd0),
    .fe4_data(6'd0),
    .fe5_data(6'd0),
    .fe6_data(6'd0),
    .fe7_data(6'd0),
    .fe8_data(6'd0),
    .out_data(out_data),
    .out_clk(out_clk),
    .core_clk(core_clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_din(1'b0),
    .ring_dout(ring_dout),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo)
  );

  always #3.75 core_clk = !core_clk;

  initial begin
    #1.3;
    forever #6.25 fe_clk = !fe_clk;
  end

  initial begin
    #41.1;
    forever #50.0 ring_clk = !ring_clk;
  end

  int errors = 0;

  function automatic void fail(string text);
    errors++;
    $display("ERROR %0.1f ns: %s", $realtime, text);
  endfunction

  // BIST accesses at the SRAM pins, by memory and port
  int accesses [9][2];

  always @(posedge core_clk)
    while (sram_events.size() > 0) begin
      sram_event_t item;
      item = sram_events.pop_front();
      if (item.bist && item.memory >= 0 && item.memory <= BUFFER_MEMORY)
        accesses[item.memory][item.port_b]++;
    end

  // Board-side tdo
  // tdo_late changes at the latest time that the pin budget allows, 55 ns after the rising edge of TCK
  // (45 ns of output delay in a 100 ns period), and tdo itself just after the edge. A strobe from 55 ns
  // until the next rising edge reads the same bit on both.
  wire tdo_late;
  real strobe_ns = 90.0;
  int strobe_errors = 0;

  assign #55.0 tdo_late = tdo;

  initial begin
    void'($value$plusargs("tdo_strobe_ns=%f", strobe_ns));
    if (strobe_ns < 50.0 || strobe_ns >= 100.0)
      fail($sformatf("tdo strobe at %0.1f ns is outside this bench's range of 50 to 100 ns", strobe_ns));
  end

  // TAP, driven on the falling edge of TCK; tdo changes after the rising edge and is strobed at strobe_ns
  task automatic tap_step(bit tms_value, bit tdi_value, output bit tdo_value);
    @(negedge ring_clk);
    tms = tms_value;
    tdi = tdi_value;
    #(strobe_ns - 50.0);
    if (tdo_late !== tdo) begin
      strobe_errors++;
      if (strobe_errors <= 5)
        fail($sformatf("tdo strobed at %0.1f ns reads %b with the earliest board timing and %b with the latest",
                       strobe_ns, tdo, tdo_late));
      else
        errors++;
    end
    tdo_value = tdo_late;
  endtask

  task automatic tap_shift(bit instruction, int length, logic [31:0] value, output logic [31:0] captured);
    bit seen;
    tap_step(1, 0, seen);
    if (instruction)
      tap_step(1, 0, seen);
    tap_step(0, 0, seen);
    tap_step(0, 0, seen);
    captured = 0;
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, value[i], seen);
      captured[i] = seen;
    end
    tap_step(1, 0, seen);
    tap_step(0, 0, seen);
  endtask

  task automatic bist_status(output logic [15:0] status);
    logic [31:0] captured;
    tap_shift(1, 4, INSTRUCTION_BIST_STATUS, captured);
    for (int poll = 0; poll < 10; poll++) begin
      tap_shift(0, 16, 0, captured);
      if (captured[0])
        break;
      #(2000.0);
    end
    status = captured[15:0];
  endtask

  task automatic bist_run(logic [15:0] expected, string name);
    logic [31:0] captured;
    logic [15:0] status;
    foreach (accesses[m, p])
      accesses[m][p] = 0;
    tap_shift(1, 4, INSTRUCTION_BIST_CTRL, captured);
    tap_shift(0, 1, 1, captured);
    #(38000.0);
    bist_status(status);
    $display("%s: BIST_STATUS %04h", name, status);
    if (status !== expected)
      fail($sformatf("%s: BIST_STATUS %04h, expected %04h", name, status, expected));
    foreach (accesses[m, p])
      if (accesses[m][p] < 1000)
        fail($sformatf("%s: only %0d BIST accesses on port %s of memory %0d", name, accesses[m][p], p ? "B" : "A", m));
  endtask

  initial begin
    logic [31:0] captured;
    bit seen;
    #(300.0);
    rst_n = 1;
    repeat (3)
      tap_step(1, 0, seen);
    tap_step(0, 0, seen);

    tap_shift(0, 32, 0, captured);
    if (captured !== IDCODE_VALUE)
      fail($sformatf("IDCODE reads %08h", captured));

    tap_shift(1, 4, INSTRUCTION_TEST_MODE, captured);
    tap_shift(0, 2, 2'b10, captured);
    repeat (10)
      tap_step(0, 0, seen);

    bist_run({1'b0, 8'h00, 1'b0, 4'd0, 1'b0, 1'b1}, "clean");

    // stuck at 0, first read as 1 in the third March element
    fault_memory = 5;
    fault_address = 8'h5C;
    fault_bit = 17;
    fault_value = 0;
    bist_run({1'b0, 8'h5C, 1'b0, 4'd5, 1'b1, 1'b1}, "FIFO 6 bit 17 stuck at 0 at 5C");

    fault_memory = BUFFER_MEMORY;
    fault_port = 1;
    fault_address = 8'hE1;
    fault_bit = 12;
    fault_value = 1;
    bist_run({1'b0, 8'hE1, 1'b1, 4'd8, 1'b1, 1'b1}, "output buffer port B bit 12 stuck at 1 at E1");

    $display("BIST: tdo strobed %0.1f ns after the rising edge of TCK, %0d bits differing between the earliest and the latest board timing",
             strobe_ns, strobe_errors);
    if (errors == 0)
      $display("BIST NETLIST PASS");
    else
      $display("BIST NETLIST FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #(200000.0);
    $display("BIST NETLIST FAIL: watchdog");
    $finish;
  end

endmodule
