Run R4: make signoff from a clean checkout
=========================================

Run R4 is one ``make signoff NUM_CORES=11`` in a fresh clone of commit
f585589 with an empty build folder. It builds every stage from synthesis
to the filled GDS with seal ring, then runs the whole sign-off with
``--record`` and the project's own checks side by side. The commit carries
the grid of a4cbf29 (south VDD straps drawn after pdngen, TopMetal1 straps
of 8 um), the fill and pad strap fixes, the chain-end buffers that sign-off
holds for the RTL comparison, and 12 router threads. The RTL is that of
R3.

Stages
------

======================== ========== ==========================================
Stage                    Time       Result
======================== ========== ==========================================
synthesis                1,160 s    32,198 logic cells
floorplan, scan, grid    10 s
global placement         199 s      8 chains of 617 or 618 flops, 42 lockups
detailed placement       131 s      setup -0.173 ns (placement estimates)
clock trees and repair   1,286 s    setup +0.047 ns, hold +0.055 ns or more
global route             193 s      no overflow, 3.94 m
repair at global route   157 s      setup -1.437 to -0.274 ns
detailed route           1,960 s    no marker
two antenna rounds       906 s      no net over the ratio
whole route stage        3,257 s    3.10 m of wire, 310,732 vias
ECO                      2,432 s    see below
GDS, seal ring, fill     253 s
whole build              8,749 s    the first step of ``make signoff``
sign-off                 4,748 s    with ``--record``, on 11 threads
own checks               1,899 s    12 of 12, beside the sign-off
make signoff             13,497 s   3.75 hours, exit 1 on the misses
======================== ========== ==========================================

Against R2 and R3 (8 router threads), the route stage fell from 7,761 to
3,257 s and the ECO from 4,471 to 2,432 s. The detailed router needed no
long tail of passes this time.

The ECO's sessions, on its own extraction (capacitance times 1.12 at slow
and 0.88 at fast):

=============================== ===========================================
Session                         Result
=============================== ===========================================
setup and design rules, func    -1.235 to +0.002 ns, 45 cells added
setup, bist                     -1.247 to -0.571 ns, nothing added
setup, tap                      +0.002 ns, nothing to do
hold, every mode, both corners  24 cells added, +0.032 ns or more
routing of the changed nets     1,780 s, no marker, no antenna violation
=============================== ===========================================

Sign-off
--------

``signoff run signoff/nacalar_cic.toml -j 11 --record`` ends SIGNOFF FAIL.
DRC, LVS, IR, equivalence and the RTL comparison pass on R4, and failed
only because the pending list of R3 still held rows for them, which sign-off
wants removed once nothing fails under them. runs/signoff.csv is this run's
record.

============== ====================================================================
Check          R4
============== ====================================================================
slack          setup -3.180 ns at slow in func, bist and tap, recovery -0.308 ns
               in bist (57 endpoints); hold met in every mode at every corner
electrical     113 slew and 36 capacitance pins over at slow, worst 1.745 ns on
               FIFO 3's BIST address pins and 427 fF on a sorter fanout buffer
clocks         13 pins over 150 ps at typical, worst 430 ps on a lockup latch
               enable; port skew passes
routing        no marker; 74 pad nets on TopMetal2 (the bond pads)
drc            no marker (R3: 397,358); 1,034 Pad.fR markers inside the pads
               are not counted
lvs            passes
ir             1.18% on VDD and 1.36% on VSS at the BIST load (R3: 2.50% and
               1.72%)
equiv, rtl     pass, with the chain-end buffers held at 0; one sorter register
               rests on random cycles
structure,     pass
crossings,
placement,
grid, macros,
power,
corners,
parasitics,
sdc,
constrained,
exceptions,
gatesim,
bench,
coverage,
mutants,
antenna
============== ====================================================================

Worst slack of R4 in ns by mode and corner (setup, then hold):

======= ================ ================ ================
Mode    slow             typical          fast
======= ================ ================ ================
func    -3.180 / +0.073  +1.242 / +0.101  +3.226 / +0.046
shift   +6.445 / +0.067  +6.851 / +0.052  +7.087 / +0.036
capture +2.120 / +0.067  +6.280 / +0.052  +7.086 / +0.036
bist    -3.180 / +0.068  +1.242 / +0.052  +3.226 / +0.036
tap     -3.180 / +0.073  +1.242 / +0.101  +3.226 / +0.046
======= ================ ================ ================

Setup TNS at slow is -127.9 ns in func and tap (183 endpoints) and
-136.9 ns in bist (205 endpoints); recovery in bist adds -9.215 ns on 57
endpoints. Every other TNS is 0. R4 has 42,534 placed cells of 671,938 um2,
53.7% of the 1,670.9 um core with the SRAMs, 3.16 m of wire and 314,329
vias.

The project's own checks on R4 (``make final-checks``) pass 12 of 12: eight
chains of 617 or 618 flops (0.16% apart) with every one of the 4,940 flops
outside the TAP on one and 42 lockup latches, the scan shift simulation
(25,216 bits at the pins, a rst_n pulse in capture reaches 4,393 flops and
leaves test mode on), the four-state simulation, BIST through the TAP, the
floorplan and layer rules, a hold buffer share of 1.01% (418 buffers,
6,815 um2), and the three loads: BIST 91.9 mW in the core, full load 58.2,
shift 27.3. Each of the five rejections fails as it must.

Diagnosis and what changed since
--------------------------------

Setup is the sorter's ``gathered_2`` stage again, -3.180 ns, as R3. Commit
0f08638 moves the crossbar to stage 3 behind a registered 4-bit position
per slot. That RTL, with the clock tree changes below, was built through
global route in a folder of its own: the estimate read -1.076 ns before
repair and +0.037 ns after it, against -1.437 and -0.274 ns for R4, and the
worst endpoint moved to the sorter's stage 1 (``ahead_1``). It was not
routed to the end in this session.

Recovery in bist mode missed by -0.308 ns on 57 endpoints, from the input
domain's reset synchronizer to its registers, which run on core_clk in
that mode. mode_hold keeps that reset asserted through bist mode, so commit
65ebef3 declares those paths false in sdc/bist.sdc, and the assertion
``a_bist_held`` (commit 7d09539) checks the premise in every bench run. For
the same reason commit f79f336 times no path into the input domain's
registers in bist mode, where the input counters' adders also miss at the
core_clk period; in R4 they hid behind the sorter (22 of bist's 205
endpoints). On R4's database with that SDC, ``signoff run --only
slack,exceptions,constrained,sdc`` leaves only the three sorter setup items,
with 183 endpoints in bist, and passes the other three checks.

The clock slew misses sit on lockup latch enables and registers far down
long branch nets, on SRAM clock pins shared four to a leaf across the core,
and on the half_clk divider 500 um from the core_clk pad. Commit 339e00e
buffers each SRAM clock port and every clock pin still over 150 ps on
placement estimates, drives the core trunk from a buffer beside the test
muxes and places each lockup latch at the flop whose clock it takes. On a
placed copy of the new grid that took the worst clock pin from 633 to
151 ps at the slow corner, before routing.

The electrical misses are the sorter's crossbar nets, which the RTL change
removes, and SRAM BIST inputs such as FIFO 3's BIST address bit 0, where a
``sg13g2_buf_1`` fanout buffer drives about 400 um of wire, a wire buffer
and five antenna diodes. The ECO's design rule repair, on its own
extraction, left them; it reads the nets that it has just buffered with no
parasitics (EST-0027), and the antenna diodes come after it.

DRC is clean: the new GatPoly and metal fill and the split pad straps
removed every marker of R3.

The static drop at the BIST load is 1.18% on VDD (14.2 mV) and 1.36% on
VSS (16.3 mV), within the 1.6% limit: the grid of a4cbf29 joins the three
south VDD pads to the ring. The RTL comparison and the equivalence check
pass with the chain-end buffers held; one sorter register,
``total_1[0]``, rests on 20,000 random cycles rather than a proof.

The ECO's own timing read -1.235 ns before its setup session and +0.002 ns
after it, where sign-off reads -3.180 ns on the routed result. Its reading
of the extracted parasitics is incomplete: ``read_spef`` warned 4,518 times
at slow and 3,286 times at fast that an instance pin named in the SPEF is
not connected to its net (STA-1651), on names with escaped brackets such as
``u_core/g_segment\[2\].u_correlator/_0851_``. Those nets keep no or partial
parasitics, so the ECO repairs against optimistic delays. Matching the
names, or reading sign-off's own parasitics, is the next change to the ECO.

Run R5 (partial)
----------------

The sorter of commit 0f08638 with the clock trees of 339e00e was built in a
folder of its own through routing (global route with 44 extra congestion
passes and no overflow, 4.46 m; detailed route with no marker, antennas
clean). Its ECO sessions ran, but the ECO's global route ended with an
overflow of 57 (GRT-0116). Allowing that congestion, the detailed route
cleared every marker, and the antenna round then stopped on congested
guides (DRT-0352), so R5 has no final database. ``signoff run --only
slack,clocks,electrical`` on its routed database before the ECO gave:

============== ====================================================================
Check          R5, routed, before the ECO
============== ====================================================================
setup          -2.084 ns at slow in func, bist and tap (92 endpoints in func,
               48.2 ns in all), from ``position_2`` to ``gathered_3``: the
               crossbar now in stage 3 (R4 after its ECO: -3.180 ns at
               ``gathered_2``, 183 endpoints)
hold           -0.265 ns at worst (shift and capture at slow, on a scan hop
               from a front-end pad), the misses that the ECO's hold sessions
               repair
electrical     440 slew and 142 capacitance pins over at slow, worst 4.23 ns in
               the ring and 494 fF on a sorter fanout buffer, before the ECO's
               design rule repair
clocks         6 of 5,447 pins over 150 ps at typical (R4: 13 of 5,051), worst
               294 ps on a FIFO capture register; port skew of core_clk in
               capture at slow 0.781 ns against 0.6 ns, input port registers
               whose clock pins got a buffer of their own (new in R5)
============== ====================================================================

So the crossbar move gains about 1.1 ns of routed setup before any ECO and
stage 3 is now the limit, and the clock pin buffering halves the slew
misses but adds latency to some port registers, which the port skew limit
of the test modes catches. The next run needs the ECO's parasitics fixed,
an ECO route that tolerates the overflow of a full reroute, the port
registers kept out of the per-pin clock buffering, and a cheaper stage 3
crossbar or its selects spread before the gather.

Not run
-------

R5 has no ECO'd, filled or signed-off database, and none of the changes
after R4 has been through a whole ``make signoff``, so R4's figures stand
for the design.
