// Register ring, configuration ports and counters against the interface specification
`timescale 1ns / 1ps

module tb_ring;

  localparam real RING_PERIOD = 100.0;
  localparam real FE_PERIOD = 12.5;
  localparam real CORE_PERIOD = 7.5;
  localparam int MAX_BITS = 8192;

  logic core_clk = 1'b0;
  logic fe_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_din = 1'b0;
  logic ring_dout;

  always #(CORE_PERIOD / 2) core_clk = !core_clk;
  always #(FE_PERIOD / 2) fe_clk = !fe_clk;
  always #(RING_PERIOD / 2) ring_clk = !ring_clk;

  // Design
  logic fe_tree_clk;
  logic half_clk;
  logic ring_tree_clk;
  logic tck;
  logic fe_base_rst_n;
  logic fe_rst_n;
  logic core_base_rst_n;
  logic core_rst_n;
  logic half_rst_n;
  logic ring_line_rst_n;
  logic ring_rst_n;
  logic bist_rst_n;
  logic tap_rst_n;
  logic input_soft_reset;
  logic core_soft_reset;

  nacalar_clocks u_clocks (
    .core_clk         (core_clk),
    .fe_clk_in        (fe_clk),
    .ring_clk_in      (ring_clk),
    .rst_n            (rst_n),
    .test_mode        (1'b0),
    .clock_select     (1'b0),
    .mode_hold        (1'b0),
    .input_soft_reset (input_soft_reset),
    .core_soft_reset  (core_soft_reset),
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

  logic [7:0]   ring_port_enable;
  logic         ring_beat_phase;
  logic         ring_counter_clear;
  logic [4:0]   ring_width_limit;
  logic [31:0]  ring_offset;
  logic [11:0]  ring_window;
  logic [255:0] ring_fe_counts;
  logic [63:0]  ring_core_counts;

  nacalar_ring u_ring (
    .ring_clk         (ring_tree_clk),
    .ring_line_rst_n  (ring_line_rst_n),
    .ring_rst_n       (ring_rst_n),
    .ring_din         (ring_din),
    .ring_dout        (ring_dout),
    .port_enable      (ring_port_enable),
    .beat_phase       (ring_beat_phase),
    .input_soft_reset (input_soft_reset),
    .core_soft_reset  (core_soft_reset),
    .counter_clear    (ring_counter_clear),
    .width_limit      (ring_width_limit),
    .offset           (ring_offset),
    .window           (ring_window),
    .fe_counts        (ring_fe_counts),
    .core_counts      (ring_core_counts)
  );

  logic [7:0]   port_enable;
  logic         beat_phase;
  logic         fe_counter_clear;
  logic [255:0] fe_counts;
  logic [4:0]   width_limit;
  logic [31:0]  offset;
  logic [11:0]  window;
  logic         core_counter_clear;
  logic [63:0]  core_counts;

  nacalar_config_port #(
    .CONFIG_BITS  (10),
    .STATUS_BITS  (256),
    .CONFIG_RESET ({1'b0, 1'b0, 8'hFF})
  ) u_fe_port (
    .ring_clk          (ring_tree_clk),
    .ring_rst_n        (ring_rst_n),
    .ring_config       ({ring_counter_clear, ring_beat_phase, ring_port_enable}),
    .ring_status       (ring_fe_counts),
    .domain_clk        (fe_tree_clk),
    .domain_base_rst_n (fe_base_rst_n),
    .domain_rst_n      (fe_rst_n),
    .domain_config     ({fe_counter_clear, beat_phase, port_enable}),
    .domain_status     (fe_counts)
  );

  nacalar_config_port #(
    .CONFIG_BITS  (50),
    .STATUS_BITS  (64),
    .CONFIG_RESET ({1'b0, {4{3'd7}}, 32'h0, 5'h10})
  ) u_core_port (
    .ring_clk          (ring_tree_clk),
    .ring_rst_n        (ring_rst_n),
    .ring_config       ({ring_counter_clear, ring_window, ring_offset, ring_width_limit}),
    .ring_status       (ring_core_counts),
    .domain_clk        (core_clk),
    .domain_base_rst_n (core_base_rst_n),
    .domain_rst_n      (core_rst_n),
    .domain_config     ({core_counter_clear, window, offset, width_limit}),
    .domain_status     (core_counts)
  );

  // Counter events: register 0x10 adds 8 and 0x20 adds 63 every cycle, so both saturate; every other
  // counter adds 1 per cycle, so each value it shows names the cycle it was reached.
  logic [63:0] fe_amounts;
  logic [23:0] core_amounts;

  assign fe_amounts = {{15{4'd1}}, 4'd8};
  assign core_amounts = {{3{6'd1}}, 6'd63};

  nacalar_counter #(.AMOUNT_BITS(4)) u_fe_counters [15:0] (
    .clk    (fe_tree_clk),
    .rst_n  (fe_rst_n),
    .clear  (fe_counter_clear),
    .amount (fe_amounts),
    .count  (fe_counts)
  );

  nacalar_counter #(.AMOUNT_BITS(6)) u_core_counters [3:0] (
    .clk    (core_clk),
    .rst_n  (core_rst_n),
    .clear  (core_counter_clear),
    .amount (core_amounts),
    .count  (core_counts)
  );

  // When each value of the unit-step counters was first seen
  realtime fe_value_time [0:65535];
  realtime core_value_time [0:65535];

  always @(posedge fe_tree_clk) begin
    fe_value_time[fe_counts[31:16]] = $realtime;
  end

  always @(posedge core_clk) begin
    core_value_time[core_counts[31:16]] = $realtime;
  end

  // Bit streams
  logic    in_bits [0:MAX_BITS-1];
  logic    replaced [0:MAX_BITS-1];
  logic    out_bits [0:MAX_BITS-1];
  realtime edge_time [0:MAX_BITS-1];
  integer  cycle = -1;
  integer  next_free = 0;
  integer  errors = 0;
  logic    wrong;

  initial begin
    for (int i = 0; i < MAX_BITS; i++) begin
      in_bits[i] = 1'b0;
      replaced[i] = 1'b0;
    end
  end

  // Cycle c is the ring_clk edge that samples in_bits[c]; out_bits[c] is what the next device samples there.
  always @(posedge ring_clk) begin
    if (cycle >= 0 && cycle < MAX_BITS) begin
      out_bits[cycle] = ring_dout;
      edge_time[cycle] = $realtime;
    end
    if (cycle >= 0) begin
      cycle = cycle + 1;
    end
  end

  always @(negedge ring_clk) begin
    ring_din <= (cycle >= 0 && cycle < MAX_BITS) ? in_bits[cycle] : 1'b0;
  end

  function automatic logic readable(input logic [7:0] address);
    return address <= 8'h05 || (address >= 8'h10 && address <= 8'h23);
  endfunction

  // Frames go into the input stream at a given cycle, or as soon as possible if that has passed. The data field of a read of a register is marked,
  // since only there may the output differ from the input.
  task automatic place_frame(input integer at, input logic write, input logic [7:0] address,
                             input logic [15:0] data, output integer start);
    logic [25:0] frame;
    frame = {1'b1, write, address, data};
    start = (at > cycle + 1) ? at : cycle + 2;
    for (int i = 0; i < 26; i++) begin
      in_bits[start + i] = frame[25 - i];
      replaced[start + i] = !write && readable(address) && i >= 10;
    end
    next_free = start + 26;
  endtask

  task automatic wait_cycle(input integer target);
    while (cycle <= target) begin
      @(posedge ring_clk);
    end
  endtask

  function automatic logic [25:0] frame_out(input integer start);
    logic [25:0] frame;
    for (int i = 0; i < 26; i++) begin
      frame[25 - i] = out_bits[start + 27 + i];
    end
    return frame;
  endfunction

  function automatic logic [25:0] frame_in(input integer start);
    logic [25:0] frame;
    for (int i = 0; i < 26; i++) begin
      frame[25 - i] = in_bits[start + i];
    end
    return frame;
  endfunction

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      errors = errors + 1;
      $display("FAIL %0t: %s", $realtime, message);
    end
  endtask

  // One frame sent and its output checked
  task automatic transfer(input logic write, input logic [7:0] address, input logic [15:0] data,
                          output logic [15:0] returned);
    integer start;
    logic [25:0] seen;
    place_frame(next_free, write, address, data, start);
    wait_cycle(start + 27 + 26);
    seen = frame_out(start);
    check(seen[25:16] == frame_in(start) >> 16, $sformatf("frame at %0d: header changed on the way", start));
    returned = seen[15:0];
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [15:0] expected);
    logic [15:0] value;
    transfer(1'b0, address, 16'hA5A5, value);
    check(value == expected, $sformatf("read 0x%02h gave 0x%04h, expected 0x%04h", address, value, expected));
  endtask

  task automatic expect_write(input logic [7:0] address, input logic [15:0] data);
    logic [15:0] value;
    transfer(1'b1, address, data, value);
    check(value == data, $sformatf("write 0x%02h left with 0x%04h, sent 0x%04h", address, value, data));
  endtask

  // A unit-step counter read must give a value reached no more than 2 us before the frame's last bit.
  task automatic expect_fresh(input logic [7:0] address, input logic core_side, output logic [15:0] value);
    integer start;
    realtime age;
    logic [25:0] seen;
    place_frame(next_free, 1'b0, address, 16'h0000, start);
    wait_cycle(start + 27 + 26);
    seen = frame_out(start);
    value = seen[15:0];
    age = edge_time[start + 25] - (core_side ? core_value_time[value] : fe_value_time[value]);
    check(age >= 0.0 && age <= 2000.0, $sformatf("read 0x%02h gave 0x%04h, %0.1f ns old", address, value, age));
  endtask

  logic [15:0] value;
  logic [15:0] first;
  integer      start;

  initial begin
    wrong = $test$plusargs("wrong");
    u_clocks.half_divider_q = 1'b0;
    #(5 * RING_PERIOD);
    @(negedge ring_clk);
    rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    cycle = 0;
    next_free = 2;

    // Reset values, and an unknown address passing unchanged
    expect_read(8'h00, wrong ? 16'h00FE : 16'h00FF);
    expect_read(8'h01, 16'h0010);
    expect_read(8'h02, 16'h0007);
    expect_read(8'h05, 16'h0007);
    expect_read(8'h06, 16'hA5A5);
    expect_read(8'h40, 16'hA5A5);

    // Write, read back, undefined bits; the region write reaches the core copy within 2 us of its last bit
    place_frame(next_free, 1'b1, 8'h03, 16'h0403, start);
    wait_cycle(start + 25 + 20);
    check(offset[15:8] == 8'h04 && window[5:3] == 3'd3, "region 2 not in the core domain 2 us after its write");
    wait_cycle(start + 27 + 26);
    check(frame_out(start) == {2'b11, 8'h03, 16'h0403}, "region 2 write changed on the way");
    expect_read(8'h03, 16'h0403);
    expect_write(8'h01, 16'hFFFF);
    expect_read(8'h01, 16'h001F);
    expect_write(8'h04, 16'hF8FC);
    expect_read(8'h04, 16'hF804);

    // Back-to-back frames: write, read of the same register and another read with no idle bit
    place_frame(next_free, 1'b1, 8'h01, 16'h0008, start);
    place_frame(next_free, 1'b0, 8'h01, 16'h0000, start);
    place_frame(next_free, 1'b0, 8'h02, 16'h0000, start);
    wait_cycle(next_free + 27);
    check(frame_out(start - 52) == {2'b11, 8'h01, 16'h0008}, "back-to-back write changed");
    check(frame_out(start - 26) == {2'b10, 8'h01, 16'h0008}, "back-to-back read of 0x01");
    check(frame_out(start) == {2'b10, 8'h02, 16'h0007}, "back-to-back read of 0x02");

    for (int c = 0; c < 27; c++) begin
      check(out_bits[c] === 1'b0, "line not empty after reset");
    end

    // Counters: fresh snapshots, read only, saturation
    expect_fresh(8'h11, 1'b0, first);
    expect_fresh(8'h21, 1'b1, value);
    transfer(1'b1, 8'h11, 16'h1234, value);
    check(value == 16'h1234, "write to a counter was changed on the way");
    expect_fresh(8'h11, 1'b0, value);
    check(value != 16'h1234 && value > first, "counter write was not ignored");

    // Configuration copy of the input domain, within 2 us of the write's last bit
    place_frame(next_free, 1'b1, 8'h00, 16'h005A, start);
    wait_cycle(start + 25 + 20);
    check(port_enable == 8'h5A && beat_phase == 1'b0, "port mask not in the input domain 2 us after its write");
    wait_cycle(start + 27 + 26);

    // Input soft reset: counters to zero in the domain, reads keep the last snapshot, configuration kept
    expect_write(8'h00, 16'h025A);
    check(input_soft_reset && !fe_rst_n && fe_base_rst_n, "input soft reset not applied");
    check(!core_soft_reset && core_rst_n, "input soft reset reached the core");
    repeat (30) @(posedge ring_clk);
    check(fe_counts[31:16] == 16'h0000, "input counters not cleared by the soft reset");
    transfer(1'b0, 8'h11, 16'h0000, first);
    repeat (50) @(posedge ring_clk);
    transfer(1'b0, 8'h11, 16'h0000, value);
    check(value == first && value != 16'h0000, "counter read in reset is not the last snapshot");
    check(port_enable == 8'h5A, "soft reset lost the port mask");
    expect_write(8'h00, 16'h005A);
    repeat (30) @(posedge ring_clk);
    expect_fresh(8'h11, 1'b0, value);
    check(value < first, "input counters did not restart after the soft reset");

    // Core soft reset
    expect_write(8'h00, 16'h045A);
    check(core_soft_reset && !core_rst_n && !half_rst_n && core_base_rst_n && fe_rst_n, "core soft reset");
    repeat (30) @(posedge ring_clk);
    check(width_limit == 5'h08 && offset[15:8] == 8'h04, "core soft reset lost the configuration");
    expect_write(8'h00, 16'h005A);

    // Counter clear holds every counter at zero until written 0
    expect_write(8'h00, 16'h085A);
    repeat (25) @(posedge ring_clk);
    expect_read(8'h11, 16'h0000);
    expect_read(8'h20, 16'h0000);
    expect_write(8'h00, 16'h005A);
    repeat (25) @(posedge ring_clk);
    expect_fresh(8'h11, 1'b0, value);
    check(value != 16'h0000, "counting did not resume after the clear");

    // Saturation: 0x10 adds 8 per fe_clk cycle and 0x20 adds 63 per core_clk cycle
    repeat (1100) @(posedge ring_clk);
    expect_read(8'h10, 16'hFFFF);
    expect_read(8'h20, 16'hFFFF);

    // Every bit outside a returned data field came out 27 cycles after it went in
    for (int c = 0; c < cycle - 28 && c < MAX_BITS - 27; c++) begin
      if (!replaced[c]) begin
        check(out_bits[c + 27] === in_bits[c], $sformatf("bit of cycle %0d not repeated 27 cycles later", c));
      end
    end

    if (errors == 0) begin
      $display("PASS tb_ring");
    end else begin
      $display("FAIL tb_ring: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(400_000.0);
    $display("FAIL tb_ring: watchdog");
    $finish;
  end

endmodule
