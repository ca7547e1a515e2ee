Nacalar-CIC units
=================

The chip is one flat level, nacalar_cic. It holds the 90 pad cells, the
test-mode muxing of the scan pins and one instance of nacalar_core, which
holds every unit below. This document fixes the unit boundaries, the names
that the constraints and the flow rely on, and the signals between units.
doc/interface.rst gives the behaviour seen at the pins.

Hierarchy
---------

============================== ======================== ==============================
Instance (under u_core)        Module                   Clock
============================== ======================== ==============================
u_clocks                       nacalar_clocks           all; divider, muxes, resets
u_tap                          nacalar_tap              tck (ring_clk pad, own tree)
u_bist                         nacalar_bist             core_clk (gated)
u_input                        nacalar_input            fe_clk tree
u_fifo_bank                    nacalar_fifo_bank        fe_clk tree (A), core_clk (B)
u_fifo_bank.g_port[K].u_ram    nacalar_fifo_ram         K = 0..7 is port K+1
u_fifo_read                    nacalar_fifo_read        core_clk
u_boundary                     nacalar_boundary         core_clk
g_segment[S].u_correlator      nacalar_correlator       core_clk, S = 0..3 is segment S+1
u_collector                    nacalar_collector        core_clk
u_sorter                       nacalar_sorter           core_clk
u_writer                       nacalar_output_writer    core_clk
u_buffer_ram                   nacalar_buffer_ram       core_clk (A), half_clk (B)
u_link                         nacalar_output_link      half_clk
u_ring                         nacalar_ring             ring tree
u_fe_port                      nacalar_config_port      ring tree and fe_clk tree
u_core_port                    nacalar_config_port      ring tree and core_clk
u_fe_counters, u_core_counters nacalar_counter (array)  fe_clk tree, core_clk
============================== ======================== ==============================

Numbering
~~~~~~~~~

Ports, segments and scan chains are numbered from 1, as at the pins and in
the register map, while generate indices in instance names count from 0.
g_port[K] is therefore the FIFO of port K+1, g_segment[S] the correlator of
segment S+1 and g_scan[K] chain K+1. BIST numbers the memories from 0 in the
order of g_port, so memory K is g_port[K] and memory 8 is u_buffer_ram. For
example, u_core/u_fifo_bank/g_port[2].u_ram is the FIFO of port 3 and BIST
memory 2. In the documents and run records, FIFO n means the FIFO of port n,
which is g_port[n-1]. In g_fe1_data[i] to g_fe8_data[i] and g_out_data[i] the
index is the bit of the bus.

Wrappers
~~~~~~~~

Kit cells appear in RTL only inside these wrappers and in the top's pads.

======================== ==========================================================
Wrapper                  Content
======================== ==========================================================
nacalar_fifo_ram         RM_IHPSG13_2P_256x32_c2_bm_bist as u_macro, A_DLY and B_DLY
                         tied 1, bit masks all ones, BIST clocks tied to the port
                         clocks, DOUT capture registers for both ports (data
                         only, without reset; read_data is B_DOUT taken on the
                         edge after the read) and a registered BIST mismatch
                         flag per port (nacalar_bist_compare)
nacalar_buffer_ram       the same around RM_IHPSG13_2P_256x16_c2_bm_bist
nacalar_clock_mux        sg13g2_mux2_2 as u_mux; output pin u_mux/X
nacalar_clock_gate       sg13g2_slgcp_1 as u_gate (GATE, SCE, CLK, GCLK); SCE is
                         test_mode
nacalar_sync             two flops, stage1_q and stage2_q, asynchronous reset
nacalar_reset_sync       two flops releasing an active-low reset, with a test_mode
                         bypass that passes rst_n straight through
======================== ==========================================================

Clocks and resets
-----------------

nacalar_clocks takes the pad signals and makes every clock and reset.

=============== =================================================================
Net             Source
=============== =================================================================
core_clk        core_clk pad
fe_clk          u_fe_mux (nacalar_clock_mux): fe_clk pad, or core_clk while
                clock_select is 1
half_clk        u_half_mux: divider register half_divider_q (toggles on every
                core_clk edge, no functional reset), or core_clk while
                clock_select is 1
out_clk         half_divider_q, to the out_clk pad
ring_clk        u_ring_mux: ring_clk pad, or core_clk while clock_select is 1
tck             ring_clk pad, straight to the TAP's tree
=============== =================================================================

The divider has no reset at all, so out_clk keeps running through every
reset. A four-state simulation must give it a starting value once.

=================== ========= ============================================================
Reset (active low)  Domain    Asserted by
=================== ========= ============================================================
fe_base_rst_n       fe_clk    rst_n, mode_hold
fe_rst_n            fe_clk    rst_n, mode_hold, input soft reset
core_base_rst_n     core_clk  rst_n, mode_hold
core_rst_n          core_clk  rst_n, mode_hold, core soft reset
fe_pointer_rst_n    fe_clk    rst_n, mode_hold, input and core soft reset
core_pointer_rst_n  core_clk  rst_n, mode_hold, input and core soft reset
half_rst_n          half_clk  rst_n, mode_hold, core soft reset
ring_line_rst_n     ring_clk  rst_n, mode_hold
ring_rst_n          ring_clk  rst_n, mode_hold
bist_rst_n          core_clk  rst_n
tap_rst_n           tck       rst_n while test_mode is 0 (asynchronous, not synchronized)
=================== ========= ============================================================

Each reset asserts asynchronously and releases through a nacalar_reset_sync on
its own clock. half_rst_n is the exception: its synchronizer catches a cause
of any length in its first stage but asserts the reset just after a half_clk
edge, two or three edges later, and releases it three edges after the cause
ends, so out_data changes only just after out_clk edges. The writer's
published pointer is reset with the link for the same reason. out_clk is the
divider's output itself, taken before u_half_mux, so the mux switch at BIST
entry and exit never reaches the pad. The two pointer resets hold the FIFO
pointer logic of both sides through a soft reset of either side, so a side
whose clock is stopped still returns to zero, and each leaves reset through
its own synchronizer once its clock runs. In test mode every one of them is rst_n itself, and the soft
resets and mode_hold are ignored.

The mode sequencer in nacalar_tap turns the TEST_MODE register into four
signals: test_mode, bist_mode, clock_select and mode_hold. On entry to a test
or BIST mode it raises mode_hold, changes clock_select two TCK cycles later
and sets the mode two cycles after that. On exit it goes in the reverse
order: the mode falls, then clock_select, then mode_hold. A change between
test and BIST mode drops the old mode first. The mode settles 5 TCK cycles
after Update-DR. mode_hold stays high while bist_mode is 1.

The TAP's test_mode register is not on tap_rst_n, because tap_rst_n is
rst_n gated by that register itself. It has a clear of its own, rst_n low
with tms high, which clears it at once, also with TCK stopped, and through
tap_rst_n every other TAP register. The board holds tms high at power-up,
so the chip leaves power-up with test mode off. Test-Logic-Reset and
TEST_MODE = 00 clear it through the sequencer.

Data path signals
-----------------

Input side
~~~~~~~~~~

nacalar_input (fe_clk tree, fe_base_rst_n for the beat toggle, crossing
counter and configuration, fe_pointer_rst_n for the read pointer and running
flag synchronizers, the synchronized read pointer and every write pointer
register, fe_rst_n for the rest) takes fe_data[47:0] (port k at [6k-1 -: 6])
from the pads, port_enable[7:0] and beat_phase from u_fe_port, and
read_pointer_gray[8:0] and read_side_running from the core side (it
synchronizes them itself with nacalar_sync). It drives:

======================== ======== ================================================
Signal                   Width    Meaning
======================== ======== ================================================
fifo_write_enable        1        write the crossing to all eight FIFOs
fifo_write_address       8        shared address
fifo_write_data          8 x 32   port k at [32k-1 -: 32]: {8'b0, tag[11:0],
                                  word[11:0]}
write_pointer_gray       9        Gray-coded write pointer, a register
write_side_running       1        a register, 1 while the write side runs;
                                  it rises 8 fe_clk cycles after the side's
                                  reset ends
framing_error            8        one-cycle pulse per port and word
busy_drop                8        one-cycle pulse per enabled port, add 8
======================== ======== ================================================

nacalar_fifo_read (core_clk, core_pointer_rst_n) synchronizes
write_pointer_gray and write_side_running, reads one crossing every third
cycle while the FIFOs hold one, and drives fifo_read_enable and
fifo_read_address (shared) to the bank. It takes the bank's captured read data
and gives the pipeline:

======================== ======== ================================================
Signal                   Width    Meaning
======================== ======== ================================================
crossing_valid           1        one-cycle pulse, the edge after the FIFO read
crossing_tag             12       tag of the crossing (from port 1's word)
crossing_words           8 x 12   port k at [12k-1 -: 12]
crossing_flush           1        high while the write side is seen in reset; the
                                  pipeline discards its open block
read_pointer_gray        9        register, to the write side
read_side_running        1        register, to the write side; rises 16
                                  core_clk cycles after the side's reset ends
======================== ======== ================================================

crossing_flush resets to 1. nacalar_fifo_bank passes the wrapper's ports
with the data buses widened to all eight ports (write_data and read_data,
port k at [32k-1 -: 32]), and nacalar_fifo_read takes read_data as
fifo_read_data.

Core pipeline
~~~~~~~~~~~~~

===================== ============================================================ ======
Unit                  Output                                                       Edges
===================== ============================================================ ======
nacalar_fifo_read     crossing_valid, crossing_tag, crossing_words                 1
nacalar_boundary      cluster_valid, cluster_tag[9:0], bottom_valid[3:0],          2
                      bottom_centre[39:0], top_valid[3:0], top_centre[39:0]
                      (segment S at [10S +: 10], centres across the sensor),
                      wide_drop_count[3:0]
nacalar_correlator    stub_crossing_valid, stub_tag[9:0], stub_valid, stub[15:0]   2
nacalar_collector     block_valid, block_number, block_lost, slot_valid,           1
                      slot_stubs to the sorter
nacalar_sorter        out_valid, out_block, out_lost, out_count, out_beyond,       5
                      out_stubs
nacalar_output_writer buffer_write_enable, buffer_write_address,                   1
                      buffer_write_data (registered)
===================== ============================================================ ======

The FIFO read is edge 0. The captured crossing is at edge 1, the boundary
unit's output at edge 3, the stubs at edge 5, the closed block at edge 6, the
sorted block at edge 11, the writer's register at edge 12, and the buffer
takes the header at edge 13, one fewer than the 14 allowed. The correlator
was planned at three edges, but its window and selection fit one stage
together, which leaves the reserve cycle. width_limit is read at the
boundary's first edge and offset and window together at the correlator's
first edge, so each crossing sees one setting of each register. The four
correlators each carry the tag, and the collector takes segment 1's copy. crossing_flush clears every
valid bit from the FIFO read to the collector and empties the open block's
slots. nacalar_output_writer holds an assertion that the header's write comes
at most 14 cycles after the read of the block's last crossing.

Output side
~~~~~~~~~~~

nacalar_output_writer (core_clk) checks for room for 1 + count words against
the link's read pointer, writes the header and the stubs one word per cycle,
and publishes its write pointer (a register, 9 bits binary) only after a
block's last word. nacalar_output_link (half_clk, half_rst_n) reads a block
only when the published pointer is ahead of its own, reads one word per
half_clk cycle and drives out_data from a register whose reset value is the
idle word 0xFFF8. half_clk is core_clk divided by two, so these pointers cross
synchronously and need no synchronizer.

Events to the counters, each a one-cycle pulse or count in its domain:
wide_drop_count (0 to 8 per crossing), candidate_loss_count with
candidate_loss_valid (out_lost + out_beyond, one edge after out_valid, for
every block written or aborted), and truncated and output_abort on that same
edge. The writer also takes crossing_valid, crossing_tag and crossing_flush,
for its latency assertion only.

Ring and configuration
----------------------

nacalar_ring (ring tree) holds the delay line (ring_line_rst_n), the frame
decoder and the configuration registers (ring_rst_n). Its control register
drives input_soft_reset and core_soft_reset straight to nacalar_clocks.

nacalar_config_port is a request and acknowledge handshake that repeats
continuously. The ring side sends a held copy of the configuration and the
domain side loads its configuration copy (reset by the domain's base reset)
and returns a held snapshot of its counters. The snapshot is taken only
while the domain itself runs, so a read during a soft reset returns the last
one.

================ =========================================================
Domain           Configuration / status
================ =========================================================
fe               port_enable[7:0], beat_phase, counter_clear /
                 busy violation 1..8, framing error 1..8
core             width_limit[4:0], offset[4][7:0], window[4][2:0],
                 counter_clear / wide drop, candidate loss, truncated
                 blocks, output abort
================ =========================================================

Test
----

The top muxes the scan pins as doc/interface.rst gives. nacalar_core has
ports scan_enable, scan_in[7:0] and scan_out[7:0]. In the RTL scan_out is
tied low; the flow's scan insertion connects the chains to these ports and
lists them as inserted. nacalar_tap holds every flop outside the scan chains.
nacalar_bist drives the BIST pins of all nine wrappers together: bist_enable_a,
bist_enable_b, bist_memory_enable, bist_write, bist_read, bist_address[7:0],
bist_data (one bit, replicated across the word), bist_compare and
bist_expect, and reads each wrapper's mismatch_a and mismatch_b.
