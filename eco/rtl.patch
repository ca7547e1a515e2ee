Release 1.1 RTL: the fixes of design-review findings F1 (tri-state tdo), F2 (test_mode clear) and F4 (BIST port select). make eco-sources applies it to a copy of rtl/ in build/eco/src.

diff --git a/rtl/nacalar_cic.sv b/rtl/nacalar_cic.sv
index 927e66f..64a756b 100644
--- a/rtl/nacalar_cic.sv
+++ b/rtl/nacalar_cic.sv
@@ -31,6 +31,7 @@ module nacalar_cic (
   logic        tms_core;
   logic        tdi_core;
   logic        tdo_core;
+  logic        tdo_enable_core;
   logic [15:0] out_data_core;
   logic [15:0] out_data_pad;
   logic        out_clk_core;
@@ -155,9 +156,11 @@ module nacalar_cic (
     .p2c   (tdi_core)
   );
 
-  sg13g2_IOPadOut30mA u_pad_tdo (
-    .pad   (tdo),
-    .c2p   (tdo_core)
+  // tdo is released to high impedance outside Shift-IR and Shift-DR
+  sg13g2_IOPadTriOut30mA u_pad_tdo (
+    .pad    (tdo),
+    .c2p    (tdo_core),
+    .c2p_en (tdo_enable_core)
   );
 
   // Supply pads
@@ -236,6 +239,7 @@ module nacalar_cic (
     .tms         (tms_core),
     .tdi         (tdi_core),
     .tdo         (tdo_core),
+    .tdo_enable  (tdo_enable_core),
     .test_mode   (test_mode),
     .scan_enable (scan_enable),
     .scan_in     (scan_in),
diff --git a/rtl/nacalar_core.sv b/rtl/nacalar_core.sv
index d11ba4b..d8c7b49 100644
--- a/rtl/nacalar_core.sv
+++ b/rtl/nacalar_core.sv
@@ -14,6 +14,7 @@ module nacalar_core #(
   input  logic        tms,
   input  logic        tdi,
   output logic        tdo,
+  output logic        tdo_enable,
   output logic        test_mode,
   // Scan insertion connects the chains to these ports, so the RTL leaves them unread.
   /* verilator lint_off UNUSEDSIGNAL */
@@ -38,6 +39,7 @@ module nacalar_core #(
   logic bist_rst_n;
   logic tap_rst_n;
   logic bist_mode;
+  logic bist_select;
   logic clock_select;
   logic mode_hold;
   logic input_soft_reset;
@@ -81,11 +83,14 @@ module nacalar_core #(
   nacalar_tap u_tap (
     .tck               (tck),
     .tap_rst_n         (tap_rst_n),
+    .rst_n             (rst_n),
     .tms               (tms),
     .tdi               (tdi),
     .tdo               (tdo),
+    .tdo_enable        (tdo_enable),
     .test_mode         (test_mode),
     .bist_mode         (bist_mode),
+    .bist_select       (bist_select),
     .clock_select      (clock_select),
     .mode_hold         (mode_hold),
     .bist_start_toggle (bist_start_toggle),
@@ -137,6 +142,16 @@ module nacalar_core #(
     .fail_address       (bist_fail_address)
   );
 
+  // SRAM port enables
+  // The BIST controller's port enables reach the SRAM wrappers only while the TAP's bist_select is high,
+  // from bist mode's entry until the controller has switched the ports back, so nothing that a scan
+  // session leaves in the controller takes a port from the functional logic.
+  logic port_enable_a;
+  logic port_enable_b;
+
+  assign port_enable_a = bist_enable_a && bist_select;
+  assign port_enable_b = bist_enable_b && bist_select;
+
   // Register ring and configuration
   logic [7:0]   ring_port_enable;
   logic         ring_beat_phase;
@@ -251,8 +266,8 @@ module nacalar_core #(
     .read_address       (fifo_read_address),
     .read_data          (fifo_read_data),
     .bist_rst_n         (bist_rst_n),
-    .bist_enable_a      (bist_enable_a),
-    .bist_enable_b      (bist_enable_b),
+    .bist_enable_a      (port_enable_a),
+    .bist_enable_b      (port_enable_b),
     .bist_memory_enable (bist_memory_enable),
     .bist_write         (bist_write),
     .bist_read          (bist_read),
@@ -449,8 +464,8 @@ module nacalar_core #(
     .read_address       (buffer_read_address),
     .read_data          (buffer_read_data),
     .bist_rst_n         (bist_rst_n),
-    .bist_enable_a      (bist_enable_a),
-    .bist_enable_b      (bist_enable_b),
+    .bist_enable_a      (port_enable_a),
+    .bist_enable_b      (port_enable_b),
     .bist_memory_enable (bist_memory_enable),
     .bist_write         (bist_write),
     .bist_read          (bist_read),
diff --git a/rtl/nacalar_tap.sv b/rtl/nacalar_tap.sv
index 8694617..bfc7fad 100644
--- a/rtl/nacalar_tap.sv
+++ b/rtl/nacalar_tap.sv
@@ -2,17 +2,26 @@
 //
 // The controller, a 4-bit instruction register and one shared data shift register run on tck. tdo is a
 // register that loads, on the rising edge, the bit a standard TAP would drive after the next falling edge.
+// tdo_enable drives the tri-state tdo pad. It is a register beside tdo that loads, on the same rising
+// edge, whether the next state is Shift-IR or Shift-DR, so the pad drives in those two states only and is
+// at high impedance in every other. Like tdo it changes half a cycle ahead of IEEE 1149.1's falling edge:
+// a falling-edge enable would miss tdo's 45 ns budget, as a falling-edge tdo would.
 // The mode sequencer moves mode_hold, clock_select and the modes one step every two TCK cycles, raising
 // them in that order and lowering them in the reverse order, so the clock muxes only switch while every
-// domain behind them is held in reset.
+// domain behind them is held in reset. bist_select lets the BIST controller's port enables reach the
+// SRAMs: it rises with bist_mode and falls one step after it, once the controller has switched the ports
+// back, so it is low in operation and in test mode whatever the scan chains left in the controller.
 module nacalar_tap (
   input  logic       tck,
   input  logic       tap_rst_n,
+  input  logic       rst_n,
   input  logic       tms,
   input  logic       tdi,
   output logic       tdo,
+  output logic       tdo_enable,
   output logic       test_mode,
   output logic       bist_mode,
+  output logic       bist_select,
   output logic       clock_select,
   output logic       mode_hold,
   output logic       bist_start_toggle,
@@ -189,6 +198,19 @@ module nacalar_tap (
 
   assign tdo = tdo_q;
 
+  // tdo's pad enable
+  logic tdo_enable_q;
+
+  always_ff @(posedge tck or negedge tap_rst_n) begin
+    if (!tap_rst_n) begin
+      tdo_enable_q <= 1'b0;
+    end else begin
+      tdo_enable_q <= (next_state == SHIFT_DR) || (next_state == SHIFT_IR);
+    end
+  end
+
+  assign tdo_enable = tdo_enable_q;
+
   // Data register update
   always_ff @(posedge tck or negedge tap_rst_n) begin
     if (!tap_rst_n) begin
@@ -260,17 +282,48 @@ module nacalar_tap (
   end
 
   // test_mode register
-  // It has no reset: tap_rst_n is rst_n gated by this register, so a reset could only ever clear a 0
-  // here, and feeding tap_rst_n back to its own clear pin would close a loop through the flop.
-  // The other sequencer flops are reset, so it cannot rise while rst_n is low.
-  always_ff @(posedge tck) begin
-    if (!settle_q && mode_active && !mode_matches) begin
+  // tap_rst_n is rst_n gated by this register, so it cannot clear it. Its own clear is rst_n low with tms
+  // high: a board holds tms high at power-up (1149.1's pull-up level), which clears it with TCK stopped,
+  // and through it every other TAP register, before rst_n rises. A scan session holds tms low, so the
+  // rst_n pulses of its patterns leave test mode on. While the clear is active every other TAP register
+  // is in reset, so the next state is 0 and the clear may end at any time against TCK.
+  logic test_mode_clear_n;
+
+  assign test_mode_clear_n = rst_n || !tms;
+
+  always_ff @(posedge tck or negedge test_mode_clear_n) begin
+    if (!test_mode_clear_n) begin
+      test_mode_q <= 1'b0;
+    end else if (!settle_q && mode_active && !mode_matches) begin
       test_mode_q <= 1'b0;
     end else if (!settle_q && target_active && mode_hold_q && clock_select_q && !mode_active) begin
       test_mode_q <= target_test;
     end
   end
 
+  // The clear of test_mode may end at any time against TCK (sdc/tck.sdc has no removal check on it):
+  // while it is active the register's next state is its cleared value.
+  always_ff @(posedge tck) begin
+    if (!test_mode_clear_n) begin
+      a_test_mode_clear_settled: assert (!(!settle_q && target_active && mode_hold_q && clock_select_q && !mode_active
+                                            && target_test));
+    end
+  end
+
+  // BIST port select
+  // It follows bist_mode up, and falls on the edge after the next sequencer step lowers clock_select or
+  // raises test_mode, two TCK cycles or more after bist_mode fell.
+  logic bist_select_q;
+
+  always_ff @(posedge tck or negedge tap_rst_n) begin
+    if (!tap_rst_n) begin
+      bist_select_q <= 1'b0;
+    end else begin
+      bist_select_q <= bist_mode_q || (bist_select_q && clock_select_q && !test_mode_q);
+    end
+  end
+
+  assign bist_select = bist_select_q;
   assign mode_hold = mode_hold_q;
   assign clock_select = clock_select_q;
   assign test_mode = test_mode_q;
