Nacalar-CIC specification
=========================

Nacalar-CIC is the stub correlator and concentrator of a two-sensor
silicon-strip module. Eight binary front-end chips of 128 strips, four per
sensor, each send one cluster per 25 ns bunch crossing. The chip pairs
bottom and top clusters into stubs, keeps the twelve stubs of smallest bend
in every block of eight crossings and sends them on a 16-bit link at
66.7 MHz with a forwarded clock. It is one flat block, nacalar_cic, in IHP
SG13G2, with its own 90-pad ring, nine two-port SRAMs and about 32,000
standard cells. What is seen at the pins is in doc/interface.rst and the unit
boundaries are in doc/units.rst.

Data path
---------

Each front-end port sends a 12-bit word per crossing in two 6-bit beats at
80 MHz. The input side assembles the words, counts framing errors and
writes every crossing of all eight ports into eight 256-word FIFOs together,
tagged with a 12-bit crossing count. The core reads one crossing from all
FIFOs every third core_clk cycle and passes it through the boundary unit,
four correlators, the candidate collector and the sorter. The output writer
puts each block into the output buffer, and the link sends it.

======================= ================================================ ======
Unit                    Work                                             Edges
======================= ================================================ ======
FIFO read               one word of each SRAM, captured at the DOUT pins 1
boundary                merges across chip edges, segment of each        2
                        cluster, width limit
correlator (four)       bend against three top segments, window, ties    2
collector               candidate slots of the open block                1
sorter                  twelve smallest abs(bend) of CANDIDATES slots    5
output writer           registered address and data onto the buffer      1
======================= ================================================ ======

The writer's register loads at edge 12 and the buffer takes the header at
edge 13, against the limit of 14 core cycles from the FIFO read of a block's
last crossing to the buffer's write of its header, so one cycle is kept in
reserve for timing work. The plan gave the correlator three edges, but its
window and selection fit one stage, and that stage pays for the writer's
register. An assertion in the output writer holds
the limit in simulation, and the testbench measures it at the SRAM pins.

Rates and margins
~~~~~~~~~~~~~~~~~

=============================== ======================= ==========================
Quantity                        Value                   Derivation
=============================== ======================= ==========================
crossing period at the input    25 ns                   two beats at 80 MHz
core read period                22.5 ns                 3 cycles of 7.5 ns
core read margin                10%                     (25 - 22.5) / 25
FIFO depth in time              6.4 us                  256 crossings of 25 ns
block period                    200 ns                  8 crossings
full block on the link          195 ns                  13 words of 15 ns
link margin per block           5 ns, one third of a    200 - 195
                                word
buffer fill with one wasted     about 80 us             14 words take 210 ns, so
slot per block                                          2/3 word stays behind per
                                                        block: 256 / (2/3) x 200 ns
BIST run                        5,130 cycles (38.5 us)  2 x (10 x 256 + 5), the
                                                        March C- operations of
                                                        each port plus 5 cycles
                                                        to switch its BIST
                                                        enable and drain the
                                                        compare
register round trip             under 2 us              request and acknowledge
                                                        of 2 + 2 stages at 10 MHz
=============================== ======================= ==========================

The core reads faster than crossings arrive, so the FIFOs fill only while the
core or the link is held. The link runs 2.5% below the block rate at full
load, so ready blocks must go out back to back. A single idle slot per block
would fill the output buffer in about 80 us.

Design decisions
~~~~~~~~~~~~~~~~

The eight FIFOs share one write controller and one read controller. Their
contents are always aligned, because a block is admitted on all ports or
dropped on all ports, at the block's first crossing, and only if every FIFO
has room for all eight crossings. One pair of Gray pointers crosses between
the fe_clk and core_clk domains, so no synchronizer jitter between ports can
shift one port against another.

A cluster belongs to the segment of its centre, with half-strip 255 in the
lower segment. A merged cluster therefore moves to the slot of its centre's
segment, and the correlator of that segment pairs it. The boundary unit,
the correlators, the reference model and the host that sets the offsets all
follow this one rule.

The core side discards the open block when it sees the input side in reset.
The FIFO read controller raises crossing_flush, which clears the valid bits
from the FIFO read to the collector and the collector's open slots. Blocks
that were already closed are sent.

Calibration of the beat phase uses valid clusters with address[2] = 0 in
every crossing, because empty crossings look the same in both phases.

Clocks and modes
----------------

=========== ================================= ========= ===========================
Clock       Source                            Period    Clocks
=========== ================================= ========= ===========================
core_clk    core_clk pad                      7.5 ns    FIFO read side, core
                                                        pipeline, output writer,
                                                        BIST
fe_clk      fe_clk pad                        12.5 ns   input capture, FIFO write
                                                        side
half_clk    core_clk divided by two           15 ns     output buffer read side,
                                                        link registers
out_clk     the half_clk divider's output,    15 ns     reference of out_data
            ahead of the half mux, forwarded
            on its pad; core_clk / 2 in every
            mode
ring_clk    ring_clk pad, TCK in test         100 ns    register ring; the TAP on
                                                        a tree of its own
=========== ================================= ========= ===========================

core_clk, fe_clk and ring_clk are mutually asynchronous. half_clk is
synchronous to core_clk, so the output buffer's pointers cross without
synchronizers. Setup uncertainty is 3% of each period and hold uncertainty
50 ps.

======== ==================================================== ======================
Mode     Clocks                                               Case analysis
======== ==================================================== ======================
func     all five                                             test_mode 0,
                                                              bist_mode 0
shift    core_clk at 40 ns drives every scan flop; ring_clk   test_mode 1,
         at 100 ns drives the TAP                             scan_en 1
capture  core_clk at 20 ns as in shift                        test_mode 1,
                                                              scan_en 0
bist     core_clk at 7.5 ns on the memories and the BIST      bist_mode 1,
         controller; ring_clk at 100 ns on the TAP            test_mode 0
tap      ring_clk at 100 ns through every TAP register, the   test_mode 0
         other clocks as in func
======== ==================================================== ======================

The fe, half and ring trees each have a clock mux at the root that selects
core_clk while test_mode or bist_mode is set. The three muxes sit together
near the core_clk pad and their trees are balanced against each other,
because in shift the scan-in registers hang on the fe tree and the scan-out
registers on the half tree, and sign-off holds the registers on port paths
of each clock within 2% of the period or 300 ps of their mean. The TAP's
tree takes the ring_clk pad directly in every mode.

A mux select changes only while every domain behind it is held in reset. The
TAP's mode sequencer raises mode_hold, switches the muxes two TCK cycles
later and changes the modes two cycles after that. bist_mode keeps mode_hold
raised, which holds the input, core, output and ring domains and the
configuration copies, so the configuration returns to its reset values after
BIST. This also keeps a runt clock pulse at the switch from reaching a live
register.

The divider of half_clk has no reset, so out_clk keeps running through every
reset and the receiver never loses its clock.

Pads and die
------------

The ring holds 90 pads: 74 signal pads, 5 VDD and 5 VSS core supply pads, and
3 IOVDD and 3 IOVSS pads. West and east hold 25 pads each and set the die.
With 80 um pads, 180 um corners and 140 um between the die edge and the pad
cells for the bond pads and the seal ring, a side needs
2 x (140 + 180) + 25 x 80 = 2,640 um before fillers. The kit's rules also
want a 5 um I/O filler wherever two supply pads of different nets abut, which
happens 8 times on the east side, so the die is 2,680 um square.

======= ==================================================================
Side    Pads
======= ==================================================================
west    fe_clk, fe1_data[5:0] to fe4_data[5:0], north to south
north   fe5_data[5:0] to fe8_data[5:0], west to east
east    out_data[15:0] and out_clk, then 2 VDD, 2 VSS, 2 IOVDD, 2 IOVSS at
        the south end
south   core_clk, rst_n, ring_clk, ring_din, ring_dout, tms, tdi, tdo,
        3 VDD, 3 VSS, 1 IOVDD, 1 IOVSS
======= ==================================================================

Every output drives 10 pF. The outputs use the kit's 30 mA pad, and out_clk
uses the same pad as out_data so that their delays track.

Output timing
~~~~~~~~~~~~~

The link registers launch out_data on the rising edge of half_clk, and the
out_clk pad is driven from the same clock. The receiver captures on the next
rising edge of out_clk, so the data has 15 ns less the receiver's 6.8 ns of
setup, 8.2 ns, for the clock-to-output and the pad delay. Hold at the
receiver needs the data to change no earlier than out_clk rises, and the
data's path is longer than the clock's by the register's clock-to-output,
because both leave through the same kind of pad.

The TAP changes tdo after the rising edge of TCK. A falling-edge tdo would be
due 50 ns after the edge, leaving 45 ns less 3 ns of uncertainty against
about 5 ns of clock and pad delay into 10 pF, which is negative slack. After
the rising edge the whole 100 ns period is available, and the bit sequence is
unchanged.

Memories
--------

======================= ================================= ===================== =============
Instances               Macro                             Size                  Ports
======================= ================================= ===================== =============
eight FIFOs             RM_IHPSG13_2P_256x32_c2_bm_bist   702.83 x 136.97 um    A write on
                                                                                fe_clk, B read
                                                                                on core_clk
output buffer           RM_IHPSG13_2P_256x16_c2_bm_bist   419.95 x 136.97 um    A write on
                                                                                core_clk, B
                                                                                read on
                                                                                half_clk
======================= ================================= ===================== =============

The macros' area is 8 x 96,267 + 57,520 = 827,656 um2. A read takes 5.3 ns at
the slow corner, which leaves 2.2 ns of the core period, so the read data is
captured in registers against the DOUT pins and used one cycle later. A_DLY
and B_DLY are tied high, as the datasheet requires.

Each BIST clock pin shares the net of its port's functional clock. In bist
mode the fe and half muxes bring core_clk to the FIFO write sides and the
buffer's read side, so the macro's internal clock select never switches
between unrelated clocks and the Liberty arcs from A_CLK and B_CLK time the
BIST reads at 7.5 ns. The BIST controller runs March C- on port A and then
port B of all nine SRAMs together, and changes A_BIST_EN and B_BIST_EN only
with both memory enables low for a cycle on either side.

SRAM bypass in scan test (release 1.3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 adds a bypass of every SRAM port for scan test, the fix of
doc/design_review.rst row T1. Without it the read data of the SRAMs is
unknown in every scan capture, so the D and scan enable pins of the
registers that capture it are untested, and the address, data and enable
that the logic drives into a port reach no flop. The RTL change is
eco13/rtl.patch.

The select is ``sram_bypass``, which is the TAP's ``test_mode``: 1 in scan
test mode (the shift and capture modes) and 0 in the func, bist and tap
modes. Each mode's constraints under eco13/sdc give it that value by case
analysis, at the two buffers that drive it from test_mode_q.

Each wrapper already registers both read data buses at the DOUT pins: the
port A capture register (``capture_a_q``, on the write clock, read only by
the BIST compare) and the port B capture register (``capture_b_q``, on the
read clock, the wrapper's read data). In release 1.3 a two-input multiplexer
in front of the D pin of each capture register bit gives the register the
macro's DOUT bit while sram_bypass is 0, exactly as in release 1.2, and a
compression of its own port's inputs while it is 1. Bit i of a register of
width W (32 in the FIFOs, 16 in the output buffer) takes the XOR of:

============ ===================================== ============================
Register     Functional inputs                     BIST inputs
============ ===================================== ============================
capture_a_q  write_data[i], and for i = 0 to 8     bist_a[i mod 13]
             {write_enable, write_address}[i]
capture_b_q  {read_enable, read_address}[i mod 9]  bist_b[i mod 13]
============ ===================================== ============================

Here bist_P is {BIST_MEN, BIST_EN, BIST_ADDR[7:0], BIST_WEN, BIST_REN,
BIST_DIN} of port P, bit 0 first. BIST_DIN carries bist_data on every bit,
and bit i of the compression takes it from pin BIST_DIN[i].

The capture registers are therefore the observation registers of the ports.
They are scan flops, already on the chains and on their port's clock tree
behind the lockup latches that the chains have where they change tree, so
the bypass adds no flop, no chain position and no shift cycle. In a capture
each takes what the logic drives into its port at that edge, so every
address, data and enable pin of every port, functional and BIST, is
observed on a chain: a stuck-at fault on one of these inputs changes a
captured bit in every capture where that input carries the other value. The
compression takes each input from the net at the macro pin itself, after
any repair, fanout or hold buffer in front of it, so those buffers are
observed too. Where a pin's net already drives 8 loads, the compression
takes the net in front of its driving buffer instead, and of the BIST_DIN
pins only those of the compression's own bits are taken. The logic behind the read data sees only the capture
registers, whose values the chains load, and no SRAM output reaches a flop.
A port's write enable drives both its MEN and WEN pins, and its read enable
both MEN and REN, so each enable is one input of the compression. In scan
test mode bist_select is 0, so the BIST_EN and BIST_MEN inputs are 0 there
(finding F4) and only their stuck-at-1 faults can show.

Not observed, each with its reason:

- the tied pins (A_BM, B_BM, the BIST_BM pins, A_DLY, B_DLY, B_DIN, A_REN,
  B_WEN and FIFO A_DIN[31:24]), each driven by a tie cell of its own. They
  carry no value that the logic sets, and their 1,460 tie faults (R18's
  count) stay undetected by the patterns.
- the clock pins, whose buffers reach only the macro.

The capture registers keep no reset. A register with a stuck clock pin
holds its unknown power-up value, which the patterns count as possibly
detected. A reset from the domain would clear them in bist mode as well,
where mode_hold holds every domain in reset while BIST reads through them.

The multiplexer sits between DOUT and the capture register's D pin, so the
paths from the capture registers into the FIFO read, boundary and link
logic, the worst setup paths of the design (+0.371 ns at the slow corner in
run R18, from capture_b_q into the boundary unit), keep every cell, net and
wire they had. They lose slack only to the coupling capacitance of the new
wires routed beside them: +0.135 ns on release 1.3's sign-off, run R21,
with the FIFO pointer resets in the same stage. The read path from the port
clock through DOUT gains one
multiplexer. Its worst setup slack in run R18 was +1.254 ns, in bist mode at
the slow corner from the output buffer's B_DOUT, where port B reads at
7.5 ns; in func it was +1.966 ns (FIFO port B). In the func, bist and tap
modes case analysis holds the multiplexer on DOUT, so the compression's
paths are timed only in shift and capture, and in the other modes each
input pin net only gains the load of the gates that it drives.

The bypass adds 544 two-input multiplexers (8 x 64 + 32), 625 XOR gates, 79
buffers of the select and 141 buffers on input nets that would exceed a
fanout of 8: 1,389 cells and 21,141 um2, 2.9% of release 1.1's cell area,
It is made as an ECO on release 1.1's routed database (eco13/), with the
FIFO pointer resets (24 cells more), and the outline, pins and placement of
release 1.1 stay. Utilization goes from 53.3% to 54.1% of the frozen core
(run R21, runs/release_1_3.rst), beyond the one point from 53% that the
floorplan check allows.

Floorplan
---------

The core is square and sits near the north-west of the pad ring, about
50 um from its north and west sides. It is sized at RTL freeze for 53%
utilization of the routed design, which gives a side of 1,705.0 um (see
Outline for RTL freeze). The SRAMs have their pins on one long
edge, so they stand in facing pairs with about 100 um between their pin
edges. That channel holds the port's write logic and the DOUT capture
registers and opens at both ends.

================= ================================================ =============
Macros            Place (origin at the core's south-west corner)   Orientation
================= ================================================ =============
FIFOs 5 and 6     north row, x 0 to about 1,440, 40 um gap         pins down
FIFOs 7 and 8     second row below them                            pins up
FIFOs 1 and 2     west pair, channel between them                  1 pins down,
                                                                   2 pins up
FIFOs 3 and 4     west pair below                                  3 pins down,
                                                                   4 pins up
output buffer     east edge, upright                               pins west
================= ================================================ =============

The north pads reach the north channel through the gap between FIFOs 5 and 6
and past the row's east end, and the west pads enter the west channels from
their west ends. The boundary unit and the correlators sit just east of the
west strip, and each top-sensor cluster bus runs from the north channel to
three correlators. The sorter fills the space between the two strips, and
the output writer lies between the sorter and the output buffer. The ring,
the TAP, the BIST controller and the clock muxes sit in the south band near
their pads.

A square at the core's south-east corner, at least a fifth of the core side
each way (343.98 um), and the space from it to the pad ring hold no cells
and no routing below TopMetal1. It is kept for the next revision's dose and temperature monitor
and takes any growth of the die that the pad ring forces. It does get the
floating metal and active fill of the GDS on every layer, since the kit's
density rules fail in the 800 um windows over an empty square.

Signals use Metal1 to Metal5. The grid uses TopMetal1 and TopMetal2 over the
whole core, Metal1 rails in the rows, and Metal5 straps over the SRAMs to
their Metal4 supply pins. Each net has one TopMetal1 strap of 8 um and one
TopMetal2 strap of 20 um in every 60 um. TopMetal2 carries no signal, so its
straps are wide. The via stack from a TopMetal1 strap down to each Metal1 rail
is two cuts across, because it blocks Metal2 to Metal5 under it. The straps
from the south VDD pads are drawn after the ring, which would otherwise be
broken around them. Each strap from a supply pad to the ring is two halves
of 18 um with a 4 um gap, since metal over 30 um wide outside a pad needs
slits. The core ring is 10 um wide a net, VDD outside and VSS inside, on
TopMetal2 along the south and north sides and on TopMetal1 along the east and
west sides, 3 um apart. Release 1.3 narrows the VSS ring's TopMetal2 sides to
8 um, 5 um from the VDD ring, since a TopMetal2 line wider than 5 um needs 5
um of space over a run of more than 50 um (TM2.bR), and the grid has no via
inside a supply pad or its bond pad, whose own cuts it would meet
(doc/design_review.rst, K1 and K2). Runs R2 and R3 still had 4 um TopMetal1 straps with full via stacks
and the broken ring (runs/route_r2.rst), and dropped 2.50% on VDD; run R4,
with this grid, drops 1.18% on VDD and 1.36% on VSS at the BIST load. Core
supply comes only from the south and east pads, so the north-west input
logic is farthest from it. The static drop
must stay within 2% per rail at 1.25 times the heaviest of full load, scan
shift and BIST on all SRAMs together, which is 1.6% at that load.

Outline for RTL freeze
~~~~~~~~~~~~~~~~~~~~~~

The routed database of run R5 (runs/route_r4.rst) sets the outline, which
flow/floorplan.tcl fixes. R5's standard cells, routed and without fill, take
690,272 um2 (runs/route_r6.rst), and the sorter's split of its gather over
stages 3 and 4 adds 468 scan flops, about 30,000 um2, so we plan for about
720,000 um2 of cells beside the nine SRAMs.

===================== ============== =====================================
Item                  Value          From
===================== ============== =====================================
Cell area             720,000 um2    run R5's 690,272 um2 and the stage 3
                                     and 4 split
Macro area            827,656 um2    eight FIFOs and the output buffer
Core side             1,705.0 um     451 rows of 3.78 um by 3,552 sites of
                                     0.48 um, 53.2% with the areas above
Die                   2,680 um       the east and west pad rows
Keep-out              343.98 um      a fifth of the core side (341.0 um),
                                     rounded up to 91 rows, each way
===================== ============== =====================================

The pad ring, not the core, sets the die. A core of 1,705.0 um needs
2 x 320 + 50 + 1,705.0 + 100 = 2,495 um, well inside 2,680 um, so the
south-east margin takes the rest.

Test
----

Scan replaces every flop outside the TAP and stitches eight chains by
placement, with lengths within 2% of each other. Chain k enters on
fek_data[0] and leaves on out_data[k-1], and scan_en is fe1_data[1]. A
lockup latch sits wherever a chain passes from one clock tree to another.
test_mode makes the clock muxes select core_clk, lets rst_n reach every
register past the reset synchronizers and enables every clock gate. The
TAP's flops are the only ones off the chains, and rst_n resets the TAP only
while test_mode is 0, so a reset pulse in a scan pattern leaves the chip in
test mode.
