Nacalar-CIC integration notes
=============================

Nacalar-CIC is delivered as a complete die, 2,680 um square, with its own ring
of 90 pads, bond pads, seal ring and fill, so it is integrated on the module
hybrid and its board. The pins and registers are specified in
doc/interface.rst, and the test floor's procedures are in doc/test_notes.rst.

Release 1.1 is an ECO on the routed database of release 1.0 (eco/). It keeps
release 1.0's pins, outline and placement, and adds its cells beside them.
Run R17 is its latest whole build, and the pin timing under Clocks is included
from runs/pin_timing.rst, which scripts/pin_timing writes from run R17's
sign-off. R17's static drop at the BIST load is 1.19% (14.2 mV), against
release 1.0's 1.18% (R8). The power table below gives both releases; the
other drop figures are release 1.0's, from run R8 (runs/route_r8.rst,
doc/release_notes.rst), with a core of 1,705 um in a die of 2,680 um, which
the ECO keeps.
flow/floorplan.tcl places the pad ring from the die size alone, so the pad
positions hold while the die stays at 2,680 um.

Release 1.3 is a second ECO, on release 1.1's routed database (eco13/). It
adds the SRAM bypass for scan test (doc/specification.rst) and the FIFO
pointer resets, which make a soft reset of one side of the input FIFOs
reach the other side with its clock stopped (doc/interface.rst, Resets).
Its grid has no via in a supply pad's bond pad, and its VSS ring's TopMetal2
sides stand 5 um from the VDD ring (doc/design_review.rst, K1 and K2). It
changes no pin, pad or timing budget. On its sign-off, run R22
(runs/release_1_3.rst), the worst setup slack is +0.135 ns against release
1.1's +0.371 ns, the static drop at the BIST load 1.23% (14.8 mV at 111.0
mW) and the cell area 745,305 um2, 54.1% of the unchanged core.

Pads
----

Every pad cell comes from the kit's I/O library. The pad side of each cell
runs from IOVDD, 3.3 V nominal (3.0 to 3.6 V over the corners that sign-off
uses), and the core side from VDD, 1.2 V nominal (1.08 to 1.32 V). The
signal levels at the bond pads are therefore IOVDD levels, not core levels.

====================== ========================================== ======================
Cell                   Pads                                       Drive
====================== ========================================== ======================
sg13g2_IOPadIn         fe_clk, fe1_data to fe8_data, core_clk,    input
                       rst_n, ring_clk, ring_din, tms, tdi
sg13g2_IOPadOut30mA    out_data[15:0], out_clk, ring_dout         30 mA, always driven
sg13g2_IOPadTriOut30mA tdo                                        30 mA in Shift-IR and
                                                                  Shift-DR, high
                                                                  impedance otherwise
sg13g2_IOPadVdd        5 pads                                     core supply VDD
sg13g2_IOPadVss        5 pads                                     core ground VSS
sg13g2_IOPadIOVdd      3 pads                                     I/O supply IOVDD
sg13g2_IOPadIOVss      3 pads                                     I/O ground IOVSS
====================== ========================================== ======================

Every output but tdo is timed into 10 pF and every input from a board driver
modelled as a sg13g2_buf_4 (sdc/board.sdc). out_clk uses the same cell as
out_data, so that their delays track. No pad has a pull-up or pull-down.

tdo drives the next chip's tdi on the module hybrid or a test connector, and
it is timed into 5 pF (eco/sdc/tck.sdc), the board load that the
specification gives it. Every tri-state pad of the kit is characterized up to
10 pF, with the pad's own pin capacitance inside that load. The tdo pad,
sg13g2_IOPadTriOut30mA, has 0.345 pF of its own, so a board may put at most
9.65 pF on tdo, wiring and every tdi or tdo pin on the line included.

The bond pads are 70 x 70 um and are centred on their pad cells, 105 um in
from the die edge. The tables give the bond pad centres in um from the die's
south-west corner, in the order of the pads along each side.

West side, x = 105, north to south, at a pitch of 81 um:

================================ ====================
Pads                             y
================================ ====================
fe_clk                           2,313
fe1_data[0] to fe1_data[5]       2,232 to 1,827
fe2_data[0] to fe2_data[5]       1,746 to 1,341
fe3_data[0] to fe3_data[5]       1,260 to 855
fe4_data[0] to fe4_data[5]       774 to 369
================================ ====================

North side, y = 2,575, west to east, at a pitch of 85 um:

================================ ====================
Pads                             x
================================ ====================
fe5_data[0] to fe5_data[5]       363 to 788
fe6_data[0] to fe6_data[5]       873 to 1,298
fe7_data[0] to fe7_data[5]       1,383 to 1,808
fe8_data[0] to fe8_data[5]       1,893 to 2,318
================================ ====================

East side, x = 2,575, north to south. The signal pads abut at a pitch of
80 um from the north corner, and the supply pads stand at the south end,
85 um apart with an I/O filler between neighbours.

================================ ==================== ====================
Pads                             Instance             y
================================ ==================== ====================
out_data[15] to out_data[0]      g_out_data[i].u_pad  2,320 to 1,120
out_clk                          u_pad_out_clk        1,040
IOVDD                            u_pad_iovdd_east1    960
IOVSS                            u_pad_iovss_east1    875
VDD                              u_pad_vdd_east1      790
VSS                              u_pad_vss_east1      705
VDD                              u_pad_vdd_east0      620
VSS                              u_pad_vss_east0      535
IOVDD                            u_pad_iovdd_east0    450
IOVSS                            u_pad_iovss_east0    365
================================ ==================== ====================

South side, y = 105, west to east. The signal pads abut below the west SRAM
column, near the ring, TAP and BIST logic, and the core supply pads are
spread in pairs over the rest of the side.

================================ ==================== ====================
Pad                              Instance             x
================================ ==================== ====================
core_clk                         u_pad_core_clk       442
rst_n                            u_pad_rst_n          522
ring_clk                         u_pad_ring_clk       602
ring_din                         u_pad_ring_din       682
ring_dout                        u_pad_ring_dout      762
tms                              u_pad_tms            842
tdi                              u_pad_tdi            922
tdo                              u_pad_tdo            1,002
IOVDD                            u_pad_iovdd_south0   1,087
IOVSS                            u_pad_iovss_south0   1,172
VDD                              u_pad_vdd_south0     1,355
VSS                              u_pad_vss_south0     1,440
VDD                              u_pad_vdd_south1     1,721
VSS                              u_pad_vss_south1     1,806
VDD                              u_pad_vdd_south2     2,087
VSS                              u_pad_vss_south2     2,172
================================ ==================== ====================

Supplies
~~~~~~~~

Core supply reaches the grid only from the five VDD and five VSS pads on the
south and east sides, through straps to a core ring on TopMetal1 and
TopMetal2. Every one of them must be bonded. Release 1.0's static drop in
R8, 1.07% on VDD (12.9 mV) and 1.18% on VSS (14.2 mV) at the BIST load
against the 1.6% allowed at that load (0.84% at full load;
doc/release_notes.rst gives every mode's load), assumes all ten. The I/O
supply pads feed the pad ring's own rails by abutment, and no run has
analysed the I/O supply, so all six should be bonded as well.

Sign-off's power check gives these estimates at the typical corner: for
release 1.0 on R8's final database (make power-loads, inside R8's make
signoff), and for release 1.1 on run E1's final database, which equals R17's byte
for byte (make eco-power-modes NUM_CORES=3, each load a sign-off run of
power and ir). Each
load is a bench run over its own window of activity, and
the drop is the worse of VDD and VSS, against 1.6% at the heaviest load.

=============================== ======== ======== ======== ======== ======== ======
Load                            1.0 core 1.0 all  1.1 core 1.1 pads 1.1 all  1.1
                                                                             drop
=============================== ======== ======== ======== ======== ======== ======
full load                       65.3 mW  115.0 mW 65.7 mW  49.7 mW  115.4 mW 0.85%
scan shift at 25 MHz            29.2 mW  46.5 mW  26.9 mW  17.3 mW  44.2 mW  0.31%
capture at 50 MHz               28.4 mW  32.4 mW  28.9 mW  7.7 mW   36.6 mW  0.36%
BIST on all nine SRAMs          99.0 mW  109.7 mW 99.4 mW  10.7 mW  110.1 mW 1.19%
TAP access                      65.3 mW  115.0 mW 65.8 mW  49.7 mW  115.4 mW 0.85%
=============================== ======== ======== ======== ======== ======== ======

Release 1.1's shift load runs test=scan_shift without the all-ones session
that now ends it (doc/test_notes.rst), so the two releases' shift figures
come from different bench runs. BIST is the heaviest load in both.

Full load is a cluster on every port in every crossing. The pads' share of
it is mostly the outputs driving 10 pF at 66.7 MHz.

Clocks
------

========= ========= ========== ===================================================
Pad       Direction Frequency  Use
========= ========= ========== ===================================================
core_clk  in        133.3 MHz  core, FIFO read side, output writer and BIST;
                               25 MHz shift and 50 MHz capture in test mode
fe_clk    in        80 MHz     forwarded by the front-end chips with their data
ring_clk  in        10 MHz     register ring, and TCK of the TAP
out_clk   out       66.7 MHz   core_clk divided by two, forwarded with out_data
========= ========= ========== ===================================================

core_clk, fe_clk and ring_clk are mutually asynchronous, so the board needs no
phase relation between them. Sign-off takes 3% of each period as setup
uncertainty, 50 ps as hold uncertainty and 5% derates for on-chip variation.
The divider behind out_clk has no reset, so out_clk runs whenever core_clk
runs, through every reset and every mode change. core_clk must stay at
133.3 MHz for full load. Below about 120 MHz the FIFOs fill, and below about
130 MHz the link cannot keep up with full blocks (doc/interface.rst).

The timing budgets at the pins are those of the specification, written into
sdc/functional.sdc and sdc/tck.sdc.

=========== ========== ================================================
Pins        Reference  Budget at the pins
=========== ========== ================================================
fek_data    fe_clk     changes only 1.0 to 5.6 ns after a rising edge,
                       and is sampled at the next rising edge
out_data    out_clk    valid 6.8 ns before the next rising edge, and
                       changes only after the rising edge that
                       launches it
ring_din    ring_clk   changes only in the first 45 ns after a rising
                       edge
tms, tdi    ring_clk   as ring_din
ring_dout   ring_clk   valid 45 ns before the next rising edge
tdo         ring_clk   as ring_dout, and driven or released in the same
                       window
rst_n       none       asynchronous, path bounded by one core_clk
                       period
=========== ========== ================================================

The next table gives run R17's worst slack in func mode for each group of
pins, over the slow, typical and fast corners on extracted parasitics, with
the corner of each figure and the pin that sets it. runs/pin_timing.rst
lists the path behind each figure, and runs/timing_modes.rst the worst slack
by mode and corner.

.. include:: ../runs/pin_timing.rst
   :start-after: .. begin func pin table
   :end-before: .. end func pin table

Output link
-----------

The link sends one 16-bit word on out_data per out_clk cycle of 15 ns. A word
changes just after a rising edge of out_clk, and the receiver samples it at
the next rising edge.

====== ================================================= =============
Word   Bits 15 to 4                                      Bits 3 to 0
====== ================================================= =============
stub   crossing in block [2:0], strip [8:0]              signed bend
header block number [6:0], truncated, count [3:0]        1000
idle   all ones                                          1000
====== ================================================= =============

A block is eight bunch crossings, 200 ns. It goes out as its header followed
by count stubs (0 to 12) in order of increasing abs(bend), and idle words
(0xFFF8) fill the link between blocks. A stub never has 1000 in bits 3 to 0,
and a header never has bits 15 to 4 all ones because its count is at most 12,
so the receiver can tell the three words apart from each word alone. Ready
blocks go out back to back. A full block takes 13 words, 195 ns.

For example, block 5 with three stubs and no truncation starts with the
header 0x0A38, and a stub of crossing 2 at strip 300 with a bend of -2 is
0x52CE. Block numbers count up by one per block and wrap at 128. A block
dropped for lack of room in the FIFOs or the output buffer leaves a gap in
the numbers and is counted in the busy violation or output abort counters. A
block flushed by a reset leaves a gap too. Through any reset of the core or
output side the link sends idle words with out_clk running.

Register ring
-------------

The ring is a serial path from ring_din to ring_dout on ring_clk. The line
idles at 0, and a frame of 26 bits is sent first bit first.

======= ======= ===================================================
Bits    Field   Content
======= ======= ===================================================
1       start   1
1       write   1 for a write, 0 for a read
8       address register address, most significant bit first
16      data    write data, or the read data on the way out, most
                significant bit first
======= ======= ===================================================

A bit sampled from ring_din at a rising edge of ring_clk is driven on
ring_dout after the 26th edge that follows, so the next device samples it
27 edges later. A write passes unchanged, and the register takes the data
when the last bit is sampled. A read leaves with its data field replaced by
the register's contents. Frames may follow each other without an idle bit.
Writing 0x08FF to the control register, for example, is the bit sequence
1, 1, 0000 0000, 0000 1000 1111 1111. A configuration write reaches its clock
domain within 2 us, at a crossing boundary, and a counter read returns a
snapshot at most 2 us old. doc/interface.rst gives the register map.

The ring has no chip address. On a ring through several Nacalar-CIC chips a
write reaches every chip and a read returns the registers of the last one, so
the host can read one chip's counters only over a ring of its own. In BIST
mode the ring is held in reset and ring_dout stays at 0, and in test mode it
runs as part of the scan chains, so frames sent in either mode are lost.

TAP
---

The TAP runs on ring_clk as TCK, with tms, tdi and tdo, and it is used only
for test and BIST. In operation the board holds tms high, the level of IEEE
1149.1's pull-up. With ring_clk running this keeps the TAP in
Test-Logic-Reset, and with rst_n low at power-up it clears test mode, whether
ring_clk runs or not.

tdo drives only in Shift-IR and Shift-DR and is at high impedance otherwise,
so the tdo pins of several chips may share one line. The chips on a shared
line must never be in a shift state together, so each needs a tms of its
own, and those not in use keep tms high. A line that every chip has released
floats unless the board pulls it. Chips can also be chained from tdo to tdi
on a common tms.

Reset and bring-up
------------------

rst_n resets every domain. Its assertion is asynchronous, and each domain
leaves reset through its own synchronizer, two or three edges of its clock
after rst_n rises. FIFO writes start at the first block boundary after both
sides of the FIFOs run, so the core only ever sees whole blocks. The soft
resets, bits 9 (input) and 10 (core) of the control register, hold their
domains for as long as they are 1 and keep the configuration and the beat
phase. doc/interface.rst gives what each reset does.

The front-end chips do not frame on our reset, so after every rst_n the host
has to find which fe_clk edge starts a crossing. The beat toggle behind the
beat phase bit restarts whenever the input domain's base reset is released,
which happens after rst_n, after BIST mode and after test mode, but not after
a soft reset. The bring-up below follows doc/interface.rst, and the bench's
test=beat_phase runs its calibration.

1. Power the chip with rst_n low, tms high and ring_din at 0, and start
   core_clk and fe_clk. rst_n low with tms high clears test mode and every
   TAP register, so ring_clk may start now or later.
2. Release rst_n. out_clk runs from the start, out_data shows idle words,
   and the TAP stays in Test-Logic-Reset while tms is high.
3. Start ring_clk if it is stopped, and keep ring_din at 0 at its first two
   rising edges after rst_n has risen.
4. Have every front-end chip send a valid cluster with address[2] = 0 in
   every crossing. Empty crossings cannot be used, because both beats are
   zero and no phase shows a framing error.
5. Clear the counters by writing 0x08FF and then 0x00FF to the control
   register (address 0x00). Wait at least 10 us and read framing error 1 to 8
   (0x18 to 0x1F).
6. If the enabled ports counted framing errors, the phase is wrong. Write
   0x01FF (beat phase 1), clear the counters with 0x09FF and 0x01FF, wait
   10 us, and check that the framing error counters read 0.
7. Write the width limit (0x01) and regions 1 to 4 (0x02 to 0x05), and the
   port enable mask in the control register if some ports are unused, keeping
   the beat phase bit found above. Clear the counters and let the front-end
   chips send normal data.

After a BIST run or a scan session the configuration is back at its reset
values and the beat toggle has restarted, so the host repeats steps 4 to 7.
The bench waits 1.5 us after the mode exit before its first ring frame, with
ring_din at 0. A scan session needs no rst_n pulse at its end. A session
that ends with rst_n low and tms high leaves the chip as after power-up, and
the host goes on from step 2. A soft reset needs none of this.

South-east keep-out
-------------------

The south-east corner of the core is kept free for the next revision's dose
and temperature monitor. The keep-out is a square at the core's south-east
corner, a fifth of the core side each way, together with the space from that
square to the pad ring. It also takes any growth of the die that the pad ring
forces. With the origin at the die's south-west corner, the core of release
1.0 (R8, as in R6) runs from (370.08, 604.80) to (2,075.04, 2,309.58) um,
and release 1.1 keeps that outline. The square inside it is 343.98 um on a
side, and the keep-out covers x from 1,731.06 to 2,360 um and y from 320 to
948.78 um, out to the inner edge of the pad ring.

=============================================== ===================================
Item                                            In the keep-out
=============================================== ===================================
standard cells, rows, SRAMs                     none
signal and supply wiring, Metal1 to Metal5      none
supply ring and grid straps, top metals         present on TopMetal1 and
                                                TopMetal2, and may stay over the
                                                monitor
floating metal, GatPoly and Activ fill          present on every layer, because
                                                the kit's density rules fail over
                                                an empty square, and removed where
                                                the monitor goes
=============================================== ===================================

flow/floorplan.tcl places a placement blockage and routing obstructions on
Metal1 to Metal5 over the whole keep-out, so no later stage or ECO can put a
cell or a wire there. The project's floorplan check of R8 found no cell, row,
wire or via of release 1.0 below TopMetal1 inside it, and make signoff runs
the same check on release 1.1's final database. The east supply pads face
its east edge, and their straps cross to the core ring on TopMetal1 and
TopMetal2 only.
Nothing of this revision connects to the monitor's area, and the monitor may
take its supply from the TopMetal1 and TopMetal2 grid above it.

Spare cells
-----------

Release 1.1 carries spare cells for later metal-only changes, in 16 groups,
one for each region of a 4 x 4 grid over the core. Row 0 is the southern row
of regions and column 0 the western column. A cell is named
spare_ROW_COLUMN_KIND_INDEX, where KIND is the kit's cell name without its
sg13g2\_ prefix and INDEX counts from 0 within the group. For example,
spare_2_1_nand2_1_3 is the fourth NAND2 of the group in the third row from
the south and the second column from the west. Each group holds these cells.

================ ========= ==================================================
Cell             Per group Connections
================ ========= ==================================================
sg13g2_sdfrbpq_1 4         on a scan chain after a host flop, with the host's
                           clock and scan enable, D tied low, RESET_B tied
                           high
sg13g2_nand2_1   4         inputs tied low, output open
sg13g2_nor2_1    4         inputs tied low, output open
sg13g2_inv_1     4         input tied low, output open
sg13g2_mux2_1    2         inputs tied low, output open
sg13g2_a21oi_1   2         inputs tied low, output open
sg13g2_o21ai_1   2         inputs tied low, output open
sg13g2_buf_4     2         input tied low, output open
sg13g2_buf_2     2         input tied low, output open
sg13g2_tielo     7         spare_ROW_COLUMN_tielo_N, at most 7 inputs each,
                           on nets spare_ROW_COLUMN_low_N
sg13g2_tiehi     1         spare_ROW_COLUMN_tiehi_0, on net
                           spare_ROW_COLUMN_high to RESET_B of the four flops
================ ========= ==================================================

That makes 26 spare cells in a group and 416 in all, with 7,258 um2 without
the ties, 1.01% of the cell area (eco/edit.tcl's count in
build/eco/flow/eco_edit.log). The gates and the ties are dont_touch, so no
repair step resizes or removes them. A spare flop drives a net named after
it with _q appended, into the scan input of the flop that followed its host.

The gates and ties of a group stand as close to the centre of their region as
the SRAMs and the south-east keep-out allow. Each spare flop stands beside its
host flop, which can lie in a neighbouring region. The exact places are those
of the final database (build/eco/flow/6_final.odb and 6_final.def), where the
name finds a group. Every cell whose name begins with spare_0_3\_, for
example, belongs to the south-east group.

Hand-off views
--------------

``make eco-views`` writes release 1.1's views from the ECO's final database
into build/eco/views, and ``make signoff`` builds them ahead of the sign-off.
``make views`` still builds release 1.0's into build/views. The small ones
are also committed under views/, and sign-off's rebuilt check holds them
equal to the ones just built. The committed files are release 1.1's, from
run E1's final database, which equals run R17's byte for byte, and R17's
sign-off, in one invocation from a clean checkout, passed rebuilt 10 of 10
on them. Each file says that it is generated and by what.

===================================== ==================================================
File                                  Content
===================================== ==================================================
nacalar_cic.gds                       the GDS with the kit's seal ring and metal fill
nacalar_cic.v, nacalar_cic.pg.v       the final netlist without and with supply pins,
                                      fill cells, pad fillers, corners and bond pads left
                                      out
nacalar_cic.lef                       abstract of the die, pins on TopMetal2 at the bond
                                      pads, obstructions over the rest
nacalar_cic_{slow,typ,fast}.lib       timing models in functional mode
                                      (eco/sdc/func.sdc), one session a corner
nacalar_cic_{slow,typ,fast}.spef      parasitics as sign-off extracts them, capacitance
                                      x1.12 at slow and x0.88 at fast; read back onto the
                                      netlist with no SPEF warning
sdc/{func,shift,capture,bist,tap}.sdc each mode's constraints of eco/sdc with the files
                                      they source from eco/sdc and sdc/ in place, as
                                      sign-off reads them
nacalar_cic_scan_chains.txt           the scan chain order with the spare flops, checked
                                      against the database
===================================== ==================================================

The timing models have limits that an integrator must know. out_data has no
arcs, because half_clk is defined on the half mux's output and not on a
port, so the link is timed by the budget of doc/interface.rst. out_clk is
timed from core_clk. The board's driving cell is not in the input arcs,
the 5% on-chip variation of board.sdc is, and the supply pins appear as
plain inputs. The GDS, the SPEF and the netlists are too large to commit;
the run record of the build gives their size and SHA-256.
