Release 1.1 bench: tdo at high impedance outside Shift-IR and Shift-DR (F1), power-up with TCK stopped and test mode cleared by rst_n with tms high (F2), and a scan session that leaves test mode without an rst_n pulse after loading every chain with ones, then full traffic (F4). make eco-sources applies it to a copy of tb/ in build/eco/src.

diff --git a/tb/nacalar_tb.sv b/tb/nacalar_tb.sv
index 84ce167..939e6a3 100644
--- a/tb/nacalar_tb.sv
+++ b/tb/nacalar_tb.sv
@@ -31,6 +31,15 @@ module nacalar_tb;
   wire ring_dout;
   wire tdo;
 
+  // Two resolved copies of tdo, one pulled up and one pulled down: a driven pin reads the same on both,
+  // a released one reads 1 and 0. A weak pull on tdo itself is not resolved against the output-only pad
+  // once Verilator keeps the pad's module apart, and the last driver wins there.
+  tri1 tdo_pulled_up;
+  tri0 tdo_pulled_down;
+
+  assign tdo_pulled_up = tdo;
+  assign tdo_pulled_down = tdo;
+
   nacalar_cic dut (
     .fe_clk(fe_clk),
     .fe1_data(fe_data[0]),
@@ -96,10 +105,13 @@ module nacalar_tb;
     end
   end
 
+  // TCK stays stopped from power-up until rst_n has risen, as on a board
+  bit ring_enable = 0;
+
   initial begin
     #(RING_OFFSET);
     forever begin
-      ring_clk = 1;
+      ring_clk = ring_enable;
       #(RING_PERIOD / 2.0);
       ring_clk = 0;
       #(RING_PERIOD / 2.0);
@@ -891,6 +903,10 @@ module nacalar_tb;
   // ------------------------------------------------------------------
   // SRAM events in time order
   int bist_accesses [9][2];
+  // BIST mode as the TAP model sees it, and the time its controller may take to switch the ports back
+  realtime bist_mode_until = -1.0;
+  int bist_outside_accesses = 0;
+  bit bist_outside_reported = 0;
   realtime bist_first_access = -1.0;
   realtime bist_last_access = -1.0;
   int functional_accesses = 0;
@@ -921,6 +937,14 @@ module nacalar_tb;
         continue;
       end
       if (item.bist) begin
+        if (chip_started && item.at > bist_mode_until) begin
+          bist_outside_accesses++;
+          if (!bist_outside_reported)
+            fail($sformatf("%s port %s runs on its BIST pins outside BIST mode",
+                           item.memory < BUFFER_MEMORY ? $sformatf("FIFO %0d", item.memory + 1) : "output buffer",
+                           item.port_b ? "B" : "A"));
+          bist_outside_reported = 1;
+        end
         bist_accesses[item.memory][item.port_b]++;
         if (bist_first_access < 0)
           bist_first_access = item.at;
@@ -1104,7 +1128,7 @@ module nacalar_tb;
       fail($sformatf("out_clk high for %0.3f ns", high));
   end
 
-  // words change only at rising edges of out_clk, tdo only after rising edges of TCK
+  // words change only at rising edges of out_clk, tdo and its pad enable only at rising edges of TCK
   always @(out_data) begin
     realtime changed;
     changed = $realtime;
@@ -1116,12 +1140,13 @@ module nacalar_tb;
   always @(posedge ring_clk)
     last_ring_rise = $realtime;
 
-  always @(tdo) begin
+  always @(tdo_pulled_up or tdo_pulled_down) begin
     realtime changed;
     changed = $realtime;
     #0.01;
     if (changed > 50.0 && changed >= tap_quiet_until && last_ring_rise != changed)
-      fail($sformatf("tdo changes at %0.3f ns, not at a rising edge of TCK", changed));
+      fail($sformatf("tdo changes at %0.3f ns, not at a rising edge of TCK (%b pulled up, %b pulled down)",
+                     changed, tdo_pulled_up, tdo_pulled_down));
   end
 
   // ------------------------------------------------------------------
@@ -1440,6 +1465,7 @@ module nacalar_tb;
     active_after = tap.test_mode || tap.bist_mode;
     if (active_before == active_after)
       return;
+    bist_outside_reported = 0;
     if (active_after) begin
       note($sformatf("%s mode requested", tap.test_mode ? "test" : "BIST"));
       begin_hold(1, 1, at, at + 900.0);
@@ -1481,13 +1507,50 @@ module nacalar_tb;
     end
   endfunction
 
+  // tdo strobe, 60 ns after each rising edge of TCK, inside the last 45 ns of the cycle
+  tap_state_e strobe_state;
+  logic strobe_expected;
+  bit strobe_known;
+  bit strobe_armed = 0;
+  int tdo_strobes [16];
+  bit tdo_state_reported [16];
+  int tdo_wrong_strobes = 0;
+
+  function automatic void tdo_wrong(string text);
+    tdo_wrong_strobes++;
+    if (!tdo_state_reported[int'(strobe_state)])
+      fail(text);
+    tdo_state_reported[int'(strobe_state)] = 1;
+  endfunction
+
+  function automatic void tdo_strobe();
+    bit driven;
+    driven = strobe_state == SHIFT_DR || strobe_state == SHIFT_IR;
+    tdo_strobes[int'(strobe_state)]++;
+    if (driven && tdo_pulled_down !== tdo_pulled_up)
+      tdo_wrong($sformatf("tdo is released in TAP state %s, where it must drive", strobe_state.name()));
+    else if (driven && strobe_known && tdo_pulled_up !== strobe_expected)
+      fail($sformatf("tdo is %b in TAP state %s, expected %b", tdo_pulled_up, strobe_state.name(), strobe_expected));
+    else if (!driven && (tdo_pulled_down !== 1'b0 || tdo_pulled_up !== 1'b1))
+      tdo_wrong($sformatf("tdo drives %b in TAP state %s, where it must be at high impedance", tdo_pulled_up,
+                          strobe_state.name()));
+  endfunction
+
+  always @(negedge ring_clk) begin
+    #(10.0);
+    if (strobe_armed)
+      tdo_strobe();
+  end
+
   always @(negedge ring_clk) begin
     bit test_before;
     bit bist_before;
     if (!rst_n && !tap.test_mode)
       tap.reset();
-    if (tap_checks && $realtime >= tap_quiet_until && tap.tdo_known() && tdo !== tap.tdo())
-      fail($sformatf("tdo is %b in TAP state %s, expected %b", tdo, tap.state.name(), tap.tdo()));
+    strobe_state = tap.state;
+    strobe_expected = tap.tdo();
+    strobe_known = tap.tdo_known();
+    strobe_armed = tap_checks && $realtime >= tap_quiet_until;
     if (tap_steps.size() > 0) begin
       tap_step_t step;
       step = tap_steps.pop_front();
@@ -1505,6 +1568,10 @@ module nacalar_tb;
     bist_before = tap.bist_mode;
     tap.clock(tms, tdi);
     mode_change(test_before, bist_before, $realtime + RING_PERIOD / 2.0);
+    if (tap.bist_mode && !tap.test_mode)
+      bist_mode_until = NEVER;
+    else if (bist_mode_until >= NEVER)
+      bist_mode_until = $realtime + 1000.0;
   end
 
   function automatic void tap_push(bit tms_value, bit tdi_value, bit capture);
@@ -1596,13 +1663,36 @@ module nacalar_tb;
     end_hold(1, 1, chip_release, chip_release + 150.0);
     foreach (counters[i])
       counters[i].known = 1;
-    // ring_din stays 0 at the two rising edges after rst_n rises
     ring_open = 0;
+    if (ring_enable)
+      open_ring();
+  endtask
+
+  // ring_din stays 0 at the two rising edges of TCK after rst_n rises
+  task automatic open_ring();
     repeat (2)
       @(posedge ring_clk);
     ring_open = 1;
   endtask
 
+  // TCK starts again with tms low, so the TAP goes to Run-Test/Idle at its first edge without passing
+  // through Test-Logic-Reset, and the model takes that edge now
+  task automatic start_tck();
+    tap_idle_tms = 0;
+    tms = 0;
+    tdi = 0;
+    tap.clock(0, 0);
+    ring_enable = 1;
+    open_ring();
+  endtask
+
+  // TCK stops low, and tms is free to change once the TAP process has driven it at this falling edge
+  task automatic stop_tck();
+    @(negedge ring_clk);
+    ring_enable = 0;
+    #(10.0);
+  endtask
+
   task automatic assert_chip_reset();
     drain_sram_events();
     rst_n = 0;
@@ -1616,7 +1706,7 @@ module nacalar_tb;
     ring_open = 0;
   endtask
 
-  task automatic startup(bit opposite, realtime release_after);
+  task automatic startup(bit opposite, realtime release_after, bit keep_tck_stopped);
     fe_parity = 1;
     traffic = TRAFFIC_EMPTY;
     push_control(CONTROL_RESET, 0, 1);
@@ -1633,13 +1723,16 @@ module nacalar_tb;
     foreach (counters[i])
       counters[i].hold(0);
 
-    // The TAP's test_mode register has no reset, so the chip may power up in test mode, and it leaves it
-    // within 12 TCK cycles with tms high. rst_n stays low longer than that, and the link and tdo are
-    // judged from its release.
+    // Power-up as on a board: TCK stopped and tms high while rst_n is low, which clears test_mode and
+    // through it every other TAP register. The link and tdo are judged from the release.
     link_quiet_until = release_after;
     tap_quiet_until = release_after;
     #(release_after);
     release_chip(opposite ? 1 - fe_parity : fe_parity);
+    if (!keep_tck_stopped) begin
+      ring_enable = 1;
+      open_ring();
+    end
   endtask
 
   // after a mode exit: learn the chip's framing, and flip the beat phase if it is opposite to the chips'
@@ -1751,8 +1844,9 @@ module nacalar_tb;
     if (mode_fifo_writes - writes_before < 50)
       fail($sformatf("only %0d FIFO writes in 2 us of test mode with the soft reset bits set", mode_fifo_writes - writes_before));
 
-    // rst_n resets the ring, not the TAP
+    // rst_n with tms low resets the ring, not the TAP
     @(negedge core_clk);
+    tap_idle_tms = 0;
     rst_n = 0;
     #(200.0);
     rst_n = 1;
@@ -1871,8 +1965,62 @@ module nacalar_tb;
     #(2500.0);
   endtask
 
+  // rst_n has risen with TCK stopped. Full traffic reaches the link in function while TCK stays stopped,
+  // and the first scans once it runs find IDCODE selected and TEST_MODE at 00.
+  localparam real TCK_STOPPED = 12000.0;
+
+  task automatic function_without_tck();
+    logic [63:0] captured;
+    logic [3:0] instruction;
+    int blocks_before;
+    traffic = TRAFFIC_FULL;
+    blocks_before = link_blocks;
+    #(TCK_STOPPED);
+    note($sformatf("%0d blocks sent on the link in %0.0f ns after rst_n rose with TCK stopped",
+                   link_blocks - blocks_before, TCK_STOPPED));
+    if (link_blocks - blocks_before < 40)
+      fail($sformatf("only %0d blocks sent on the link in %0.0f ns after rst_n rose with TCK stopped",
+                     link_blocks - blocks_before, TCK_STOPPED));
+    start_tck();
+    tap_data(32, 0, captured);
+    if (captured[31:0] != IDCODE_VALUE)
+      fail($sformatf("first data scan after rst_n with TCK stopped reads %08h, not IDCODE", captured[31:0]));
+    tap_instruction(INSTRUCTION_TEST_MODE, instruction);
+    tap_data(2, 0, captured);
+    note($sformatf("TEST_MODE reads %02b at the first scans after rst_n with TCK stopped", captured[1:0]));
+    if (captured[1:0] != 2'b00)
+      fail($sformatf("TEST_MODE reads %02b after rst_n with TCK stopped and tms high", captured[1:0]));
+    tap_idle_tms = 1;
+  endtask
+
+  // In test mode, rst_n with tms high and TCK stopped clears test_mode at once, and the chip then comes
+  // out of rst_n as at power-up. The bench leaves test mode as after a TAP exit, but with no wait for the
+  // sequencer, and then takes the reset.
+  task automatic reset_out_of_test_mode();
+    realtime at;
+    stop_tck();
+    tms = 1;
+    #(100.0);
+    at = $realtime;
+    drain_sram_events();
+    tap.reset();
+    mode_change(1, 0, at);
+    mode_exit_pending = 0;
+    quiet_from = at;
+    link_quiet_until = at + 100.0;
+    note("rst_n asserted in test mode with tms high and TCK stopped");
+    assert_chip_reset();
+    #(300.0);
+    release_chip(fe_parity);
+    function_without_tck();
+    reopen_ring();
+  endtask
+
   task automatic run_chip_reset();
     realtime started;
+    logic [63:0] captured;
+    logic [3:0] instruction;
+    function_without_tck();
     ring_queue(1, ADDRESS_CONTROL, 16'h00FE);
     program_regions();
     traffic = TRAFFIC_FULL;
@@ -1894,6 +2042,18 @@ module nacalar_tb;
     read_counters(ADDRESS_BUSY, 1);
     read_counters(ADDRESS_FRAMING, 1);
     read_counters(ADDRESS_WIDE_DROP, 4);
+
+    // test mode, left through rst_n
+    tap_instruction(INSTRUCTION_TEST_MODE, instruction);
+    tap_data(2, 32'h1, captured);
+    tap_idle(12);
+    tap_data(2, 32'h1, captured);
+    if (captured[1:0] != 2'b01)
+      fail($sformatf("TEST_MODE captures %02b in test mode", captured[1:0]));
+    reset_out_of_test_mode();
+    read_configuration();
+    settle();
+    read_counters(ADDRESS_WIDE_DROP, 4);
   endtask
 
   task automatic run_input_reset();
@@ -1988,6 +2148,9 @@ module nacalar_tb;
     if (captured[31:0] != IDCODE_VALUE || captured[39:32] != 8'hA5)
       fail($sformatf("IDCODE scan of 40 bits returns %010h", captured[39:0]));
 
+    // all 16 states, with tdo strobed in each
+    tap_walk();
+
     // BYPASS and an unused code
     tap_instruction(INSTRUCTION_BYPASS, instruction);
     if (instruction != 4'b0001)
@@ -2045,6 +2208,55 @@ module nacalar_tb;
     settle();
   endtask
 
+  // From Run-Test/Idle through every state and back: IDCODE and then the instruction register are each
+  // shifted in two parts around Pause, and the TAP leaves through Test-Logic-Reset.
+  task automatic tap_walk();
+    logic [35:0] walked;
+    logic [63:0] captured;
+    tap_idle_tms = 0;
+    tap_push(1, 0, 0);
+    tap_push(0, 0, 0);
+    tap_push(0, 0, 0);
+    for (int i = 0; i < 12; i++)
+      tap_push(i == 11, 0, 1);
+    tap_push(0, 0, 0);
+    tap_push(0, 0, 0);
+    tap_push(1, 0, 0);
+    tap_push(0, 0, 0);
+    for (int i = 12; i < 32; i++)
+      tap_push(i == 31, 0, 1);
+    tap_push(1, 0, 0);
+    tap_push(1, 0, 0);
+    tap_push(1, 0, 0);
+    tap_push(0, 0, 0);
+    tap_push(0, 0, 0);
+    for (int i = 0; i < 3; i++)
+      tap_push(i == 2, 1, 1);
+    tap_push(0, 0, 0);
+    tap_push(1, 0, 0);
+    tap_push(0, 0, 0);
+    tap_push(1, 1, 1);
+    tap_push(1, 0, 0);
+    tap_push(1, 0, 0);
+    tap_push(1, 0, 0);
+    tap_push(1, 0, 0);
+    tap_push(0, 0, 0);
+    tap_capture_count = 0;
+    tap_captured = 0;
+    tap_wait();
+    walked = tap_captured[35:0];
+    if (walked[31:0] != IDCODE_VALUE)
+      fail($sformatf("IDCODE shifted around Pause-DR returns %08h", walked[31:0]));
+    if (walked[35:32] != 4'b0001)
+      fail($sformatf("instruction register shifted around Pause-IR returns %04b", walked[35:32]));
+    tap_data(32, 0, captured);
+    if (captured[31:0] != IDCODE_VALUE)
+      fail($sformatf("IDCODE not selected after the walk through Test-Logic-Reset, reads %08h", captured[31:0]));
+    for (int i = 0; i < 16; i++)
+      if (tdo_strobes[i] == 0)
+        fail($sformatf("tdo was never strobed in TAP state %s", tap_state_e'(i)));
+  endtask
+
   // The power window of tap mode: full load in function while IDCODE and BIST_STATUS are read back to back
   // at the full TCK rate. No BIST run has been started, so BIST_STATUS captures zeros.
   localparam int TAP_ROUNDS = 4;
@@ -2217,22 +2429,41 @@ module nacalar_tb;
   // The shift window holds most of the run's core_clk cycles, so that 40 ns is the usual period of the whole
   // run, as the power check of shift mode wants, and not the 7.5 ns before and after it. The power check of
   // capture mode wants 20 ns instead, so its load runs with +shift_cycles=0 and a capture window of more
-  // cycles than the rest of the run together (scripts/power_loads).
+  // cycles than the rest of the run together (scripts/power_loads). The all-ones session at the end (finding
+  // F4) adds about 8,600 cycles at 7.5 ns, more than the shift window has over the rest of the run, so the
+  // power loads of shift and capture leave it out with +ones_exit=0.
   int shift_cycles = 12000;
   int capture_cycles = 500;
+  int ones_exit = 1;
 
   // longer than any chain
   localparam int LOAD_CYCLES = 1000;
 
-  task automatic shift_random(int cycles);
+  task automatic shift_chains(int cycles, bit all_ones);
     for (int cycle = 0; cycle < cycles; cycle++) begin
       @(negedge core_clk);
       for (int p = 0; p < PORTS; p++)
-        fe_data[p][0] = 1'($urandom);
+        fe_data[p][0] = all_ones ? 1'b1 : 1'($urandom);
       @(posedge core_clk);
     end
   endtask
 
+  // fe_clk held and core_clk at the shift period, then scan_en
+  task automatic begin_shift();
+    fe_enable = 0;
+    #(2.0 * FE_PERIOD);
+    for (int p = 0; p < PORTS; p++)
+      fe_data[p] = 0;
+    @(posedge core_clk);
+    core_period = SHIFT_PERIOD;
+    repeat (2)
+      @(posedge core_clk);
+    @(negedge core_clk);
+    fe_data[0][1] = 1;
+    scan_loaded = 1;
+    @(posedge core_clk);
+  endtask
+
   // Every port takes a new random word, as the primary inputs of a pattern set would, with scan_en
   // (fe1_data[1]) held low.
   function automatic void capture_inputs();
@@ -2286,36 +2517,25 @@ module nacalar_tb;
     if (captured[1:0] != 2'b01)
       fail($sformatf("TEST_MODE captures %02b in test mode", captured[1:0]));
 
-    // shift clock, then scan_en
-    fe_enable = 0;
-    #(2.0 * FE_PERIOD);
-    for (int p = 0; p < PORTS; p++)
-      fe_data[p] = 0;
-    @(posedge core_clk);
-    core_period = SHIFT_PERIOD;
-    repeat (2)
-      @(posedge core_clk);
-    @(negedge core_clk);
-    fe_data[0][1] = 1;
-    scan_loaded = 1;
-    @(posedge core_clk);
-
     // chain load, then the capture window
-    shift_random(LOAD_CYCLES);
+    begin_shift();
+    shift_chains(LOAD_CYCLES, 0);
     scan_capture();
     fe_data[0][1] = 1;
     @(posedge core_clk);
 
     // shift window
     shift_start = $realtime;
-    shift_random(shift_cycles);
+    shift_chains(shift_cycles, 0);
     $display("FIGURE shift_start_ns %0d", int'($ceil(shift_start)));
     $display("FIGURE shift_end_ns %0d", int'($floor($realtime)));
 
-    // scan_en low with rst_n, which clears the shifted data and keeps the TAP in test mode
+    // scan_en low with rst_n, which clears the shifted data and keeps the TAP in test mode. tms stays low
+    // through the pulse, because rst_n with tms high clears test_mode.
     @(negedge core_clk);
     for (int p = 0; p < PORTS; p++)
       fe_data[p] = 0;
+    tap_idle_tms = 0;
     rst_n = 0;
     #(200.0);
     rst_n = 1;
@@ -2345,6 +2565,59 @@ module nacalar_tb;
     #(8000.0);
     settle();
     read_counters(ADDRESS_WIDE_DROP, 4);
+    if (ones_exit != 0)
+      scan_ones_exit();
+    else
+      note("all-ones session left out (+ones_exit=0)");
+  endtask
+
+  // All ones through every chain, which sets the BIST controller's port enables, memory enable and busy,
+  // and then out of test mode through TEST_MODE with no rst_n pulse. Traffic through all eight FIFOs and
+  // the output buffer must then be exact. core_clk stops on the last shift edge and starts again once
+  // test_mode has fallen, so the controller holds exactly what the chains loaded until test mode ends.
+  task automatic scan_ones_exit();
+    logic [63:0] captured;
+    logic [3:0] instruction;
+    int blocks_before;
+    int sent_before;
+    tap_instruction(INSTRUCTION_TEST_MODE, instruction);
+    tap_data(2, 32'h1, captured);
+    tap_idle(12);
+    tap_data(2, 32'h1, captured);
+    if (captured[1:0] != 2'b01)
+      fail($sformatf("TEST_MODE captures %02b before the all-ones load", captured[1:0]));
+    begin_shift();
+    shift_chains(LOAD_CYCLES, 1);
+    core_enable = 0;
+    @(negedge core_clk);
+    for (int p = 0; p < PORTS; p++)
+      fe_data[p] = 0;
+    core_period = FUNCTION_PERIOD;
+    fe_enable = 1;
+    note("chains loaded with all ones, test mode left through TEST_MODE without rst_n");
+    tap_data(2, 32'h0, captured);
+    if (captured[1:0] != 2'b01)
+      fail($sformatf("TEST_MODE captures %02b after the all-ones load", captured[1:0]));
+    tap_idle(2);
+    core_enable = 1;
+    traffic = TRAFFIC_FULL;
+    tap_idle(6);
+    scan_loaded = 0;
+    tap_idle_tms = 1;
+    blocks_before = blocks_written;
+    sent_before = link_blocks;
+    #(1500.0);
+    reopen_ring();
+    read_configuration();
+    resynchronize();
+    #(10000.0);
+    settle();
+    read_counters(ADDRESS_WIDE_DROP, 4);
+    note($sformatf("%0d blocks written and %0d sent after test mode was left without rst_n",
+                   blocks_written - blocks_before, link_blocks - sent_before));
+    if (blocks_written - blocks_before < 40 || link_blocks - sent_before < 40)
+      fail($sformatf("only %0d blocks written and %0d sent after test mode was left without rst_n",
+                     blocks_written - blocks_before, link_blocks - sent_before));
   endtask
 
   task automatic run_directed();
@@ -2539,6 +2812,10 @@ module nacalar_tb;
       fail($sformatf("only %0d blocks were sent on the link", link_blocks));
     if (sendable.size() > 0 && sendable[0].complete < $realtime - 2000.0)
       fail($sformatf("block %0d stayed in the output buffer", sendable[0].block_number));
+    if (tdo_wrong_strobes > 0)
+      note($sformatf("%0d TCK cycles with tdo driven or released in the wrong TAP state", tdo_wrong_strobes));
+    if (bist_outside_accesses > 0)
+      note($sformatf("%0d SRAM accesses on the BIST pins outside BIST mode", bist_outside_accesses));
     note($sformatf("%0d crossings written, %0d blocks checked (%0d across a configuration change), %0d stubs, %0d blocks sent, %0d dropped at the FIFOs, %0d aborted, worst latency %0d",
                    written_crossings, blocks_written, blocks_with_alternatives, stubs_checked, link_blocks, dropped_blocks,
                    aborted_blocks, worst_latency));
@@ -2557,6 +2834,7 @@ module nacalar_tb;
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("shift_cycles=%d", shift_cycles));
     void'($value$plusargs("capture_cycles=%d", capture_cycles));
+    void'($value$plusargs("ones_exit=%d", ones_exit));
     // scan_shift keeps its own two periods, whatever +period_ns gives
     if (test_name == "scan_shift")
       core_period = FUNCTION_PERIOD;
@@ -2565,7 +2843,7 @@ module nacalar_tb;
       counters[i] = new($sformatf("counter %02h", ADDRESS_BUSY + i));
     for (int p = 0; p < PORTS; p++)
       fe_data[p] = 0;
-    watchdog = test_name == "scan_shift" ? 700000.0 : test_name == "counters" || test_name == "bist" ? 400000.0 : 250000.0;
+    watchdog = test_name == "scan_shift" ? 800000.0 : test_name == "counters" || test_name == "bist" ? 400000.0 : 250000.0;
     fork
       begin
         #(watchdog);
@@ -2577,7 +2855,7 @@ module nacalar_tb;
 
     // core_reset releases rst_n two fe_clk cycles earlier, which puts its block starts 22.7 ns after every other
     // ring_clk edge; ring_write_before_block needs that phase
-    startup(test_name == "beat_phase", test_name == "core_reset" ? 1325.0 : 1350.0);
+    startup(test_name == "beat_phase", test_name == "core_reset" ? 1325.0 : 1350.0, test_name == "chip_reset");
     case (test_name)
       "workload": run_workload();
       "drain": run_drain();
