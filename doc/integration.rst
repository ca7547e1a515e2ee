Nacalar-CIC integration notes
=============================

Nacalar-CIC is delivered as a complete die, 2,680 um square, with its own ring
of 90 pads, bond pads, seal ring and fill, so it is integrated on the module
hybrid and its board. The pins and registers are specified in
doc/interface.rst, and the test floor's procedures are in doc/test_notes.rst.

The physical, power and drop figures come from run R8 (runs/route_r8.rst),
the build of release 1.0 (doc/release_notes.rst), with a core of 1,705 um in
a die of 2,680 um; its sign-off ends with DRC and LVS clean and setup and
hold met in every mode and corner. The pin budget table under Clocks gives
the worst slack by pin group of run R6 (runs/route_r6.rst), the same RTL,
constraints and floorplan; it was not extracted again from R8, whose worst
slack by mode and corner is in runs/timing_modes.rst. flow/floorplan.tcl places the pad ring from the
die size alone, so the pad positions hold while the die stays at 2,680 um.

Pads
----

Every pad cell comes from the kit's I/O library. The pad side of each cell
runs from IOVDD, 3.3 V nominal (3.0 to 3.6 V over the corners that sign-off
uses), and the core side from VDD, 1.2 V nominal (1.08 to 1.32 V). The
signal levels at the bond pads are therefore IOVDD levels, not core levels.

=================== ============================================= ======================
Cell                Pads                                          Drive
=================== ============================================= ======================
sg13g2_IOPadIn      fe_clk, fe1_data to fe8_data, core_clk,       input
                    rst_n, ring_clk, ring_din, tms, tdi
sg13g2_IOPadOut30mA out_data[15:0], out_clk, ring_dout, tdo       30 mA, always driven
sg13g2_IOPadVdd     5 pads                                        core supply VDD
sg13g2_IOPadVss     5 pads                                        core ground VSS
sg13g2_IOPadIOVdd   3 pads                                        I/O supply IOVDD
sg13g2_IOPadIOVss   3 pads                                        I/O ground IOVSS
=================== ============================================= ======================

Every output is timed into 10 pF and every input from a board driver modelled
as a sg13g2_buf_4 (sdc/board.sdc). out_clk uses the same cell as out_data, so
that their delays track. No output has an enable, so tdo cannot share a line
with another device's tdo.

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
TopMetal2. Every one of them must be bonded. R8's static drop, 1.07% on VDD
(12.9 mV) and 1.18% on VSS (14.2 mV) at the BIST load against the 1.6%
allowed at that load (0.84% at full load; doc/release_notes.rst gives every
mode's load), assumes all ten. The I/O supply pads feed the pad ring's own rails by
abutment, and no run has analysed the I/O supply, so all six should be bonded
as well.

Sign-off's power check on R8's final database (make power-loads, inside
R8's make signoff) gives these estimates at the typical corner.

=============================== ======== ======== ========
Load                            Core     Pads     Total
=============================== ======== ======== ========
full load                       65.3 mW  49.7 mW  115.0 mW
scan shift at 25 MHz            29.2 mW  17.2 mW  46.5 mW
BIST on all nine SRAMs          99.0 mW  10.7 mW  109.7 mW
=============================== ======== ======== ========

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
sdc/functional.sdc and sdc/tck.sdc. The last column gives R6's worst slack
in func mode over the slow, typical and fast corners on extracted parasitics.

=========== ========== ================================================ =====================
Pins        Reference  Budget at the pins                               R6
=========== ========== ================================================ =====================
fek_data    fe_clk     changes only 1.0 to 5.6 ns after a rising edge,  +4.61 ns setup,
                       and is sampled at the next rising edge           +0.12 ns hold
out_data    out_clk    valid 6.8 ns before the next rising edge, and    +2.58 ns setup,
                       changes only after the rising edge that          +0.46 ns hold
                       launches it
ring_din    ring_clk   changes only in the first 45 ns after a rising   +48.7 ns setup
                       edge
tms, tdi    ring_clk   as ring_din                                      +48.6 ns setup
ring_dout   ring_clk   valid 45 ns before the next rising edge          +42.9 ns setup,
                                                                        +3.0 ns hold
tdo         ring_clk   as ring_dout                                     +45.3 ns setup,
                                                                        +2.1 ns hold
rst_n       none       asynchronous, path bounded by one core_clk       +2.87 ns recovery
                       period
=========== ========== ================================================ =====================

Hold is met at every pin in every mode and corner in R6, and in R8. The tightest hold
margins are those of the front-end inputs at the slow corner and of out_data
at the fast corner, as listed.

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
   core_clk, fe_clk and ring_clk.
2. Keep rst_n low for at least 12 ring_clk cycles (1.2 us). The TAP's
   test_mode register has no reset, and a chip that powers up with it set
   leaves test mode only through Test-Logic-Reset, which tms high gives within
   12 TCK cycles.
3. Release rst_n and keep ring_din at 0 for two more ring_clk cycles. out_clk
   runs from the start, out_data shows idle words, and the TAP stays in
   Test-Logic-Reset while tms is high.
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
ring_din at 0. A soft reset needs none of this.

South-east keep-out
-------------------

The south-east corner of the core is kept free for the next revision's dose
and temperature monitor. The keep-out is a square at the core's south-east
corner, a fifth of the core side each way, together with the space from that
square to the pad ring. It also takes any growth of the die that the pad ring
forces. In R8, as in R6, with the origin at the die's south-west corner, the core runs
from (370.08, 604.80) to (2,075.04, 2,309.58) um, the square inside it is
343.98 um on a side, and the keep-out covers x from 1,731.06 to 2,360 um and
y from 320 to 948.78 um, out to the inner edge of the pad ring.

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
wire or via below TopMetal1 inside it. The east supply pads face its east
edge, and their straps cross to the core ring on TopMetal1 and TopMetal2 only.
Nothing of this revision connects to the monitor's area, and the monitor may
take its supply from the TopMetal1 and TopMetal2 grid above it.

Hand-off views
--------------

``make views`` writes the views from the final database into build/views,
and ``make signoff`` builds them ahead of the sign-off. The small ones are
also committed under views/, and sign-off's rebuilt check holds them equal
to the ones just built. Each file says that it is generated and by what.

===================================== ==================================================
File                                  Content
===================================== ==================================================
nacalar_cic.gds                       the GDS with the kit's seal ring and metal fill
nacalar_cic.v, nacalar_cic.pg.v       the final netlist without and with supply pins,
                                      fill cells, pad fillers, corners and bond pads left
                                      out
nacalar_cic.lef                       abstract of the die, pins on TopMetal2 at the bond
                                      pads, obstructions over the rest
nacalar_cic_{slow,typ,fast}.lib       timing models in functional mode (sdc/func.sdc),
                                      one session a corner
nacalar_cic_{slow,typ,fast}.spef      parasitics as sign-off extracts them, capacitance
                                      x1.12 at slow and x0.88 at fast; read back onto the
                                      netlist with no SPEF warning
sdc/{func,shift,capture,bist,tap}.sdc each mode's constraints with the files they source
                                      in place, as sign-off reads them
nacalar_cic_scan_chains.txt           the scan chain order, checked against the database
===================================== ==================================================

The timing models have limits that an integrator must know. out_data has no
arcs, because half_clk is defined on the half mux's output and not on a
port, so the link is timed by the budget of doc/interface.rst. out_clk is
timed from core_clk. The board's driving cell is not in the input arcs,
the 5% on-chip variation of board.sdc is, and the supply pins appear as
plain inputs. The GDS, the SPEF and the netlists are too large to commit;
the run record of the build gives their size and SHA-256.
