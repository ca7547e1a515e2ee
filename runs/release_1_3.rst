Release 1.3 runs: the SRAM bypass and the FIFO pointer resets on release 1.1's database
=======================================================================================

Release 1.3 adds the SRAM bypass of doc/design_review.rst row T1 as a
second ECO on release 1.1's final database, for pending row
stuck_at_test_coverage, and, in the same stage, the FIFO pointer resets of
review rows R1 to R3. Trials E4a to E4f ran the bypass stage by hand, step
by step, on run R19's build (release 1.1's final database, R18's byte for
byte), at 8 threads where 1.3's make signoff uses 12, so their databases are
not those of a make run. E5 to E7 are the stage as make runs it, R21 is
the sign-off of E7 by ``make signoff``, and R22 is release 1.3 with its
supply grid stage, built from an empty build folder and signed off
(sections at the end).

Edits and placement
-------------------

eco13/edit.tcl adds 544 sg13g2_mux2_1 in front of the capture registers' D
pins, 625 sg13g2_xor2_1 and 79 select buffers, and 141 buf_2 for the
address, data and enable nets that would pass a fanout of 8 (85 nets; on 16
of them, which already had 8 loads, the buffer takes the net in front of
the driving buffer). Every start cell stays locked while the new cells are
legalized: 1,389 cells, 21,141 um2, an average displacement of 6.9 um and at
most 65.7 um.

Routing
-------

The first trial (E4a, functional inputs only) routed the changed nets with
flow/eco_route.tcl, as release 1.1 does, and ended with 249 router markers,
all shorts to VDD and VSS on Metal4 over FIFO 7's SRAM, on three write
address nets::

  violation type: Short
    srcs: net:VSS net:u_core/u_fifo_bank/net15606
    bbox = (1273.3400, 2018.7950) - (1273.5400, 2022.0250) on Layer Metal4

The incremental global route had kept the old guides of all 882 existing
nets that took new pins (882 of 884 changed nets had the start's guides
byte for byte), so the detailed route reached the new XOR gates off guide
and went straight over the macro, where the old guides went round its east
end. Giving the macros no routing capacity changed nothing, since no net
got new guides, and clearing the guides left the 882 nets unrouted.
eco13/route.tcl therefore makes every changed net again with its pins
before the incremental route ends, as flow/eco_route.tcl does for new nets.
The route then ended with 0 markers (E4a) and, with the BIST inputs of
finding B1 added, 1 marker that the first repair round's route removed
(E4).

================================ ========= ======== ========
Trial                            Changed   Markers  Time
================================ ========= ======== ========
E4a, old guides                  1,628     249      668 s
E4a, nets made again             1,628     0        576 s
E4, BIST inputs added            2,400     1        542 s
================================ ========= ======== ========

Setup at the boundary unit
--------------------------

The bypass adds no cell, pin or net to the paths from capture_b_q into the
boundary unit, and their wires are the start's: fifo_read_data[71],
net14946 and net15654 have the same wire length and segment count before and
after. Their slack still falls, from +0.468 to +0.200 ns on the worst of
them (g_port[2]'s capture_b_q[7] to slot_wide_q[1]), because sign-off's
extraction gives their nets more coupling capacitance to the new wires
beside them: 0.209 to 0.235 pF on the capture register's Q net and 0.171 to
0.191 pF after wire15655. The worst setup path of the design is therefore
+0.195 ns (E4) where R18 had +0.371 ns. A trial route with three times the
minimum spacing on every rerouted net gave +0.236 ns against +0.204 ns on
the same edits before the repair rounds, and left 2 router markers, so it
was not kept.

Repair rounds and the last repair
---------------------------------

The rounds of release 1.1 ran with eco13/sdc and eco13/route.tcl. Sign-off
of their result (E4, below) found one pin over its slew limit, A_DIN[5] of
g_port[1]'s SRAM at 0.5952 ns, on a net that a logic cell drives to the macro
and now to an XOR gate as well, and one start buffer moved: u_core.place13085,
resized from buf_2 to buf_4 by round 2's slew repair and put two rows lower.
The stage's last step repairs the design rules once more on sign-off's
parasitics of the routed rounds (one buf_4 added) and routes it (0
markers), and signoff/nacalar_cic.toml excepts the moved buffer with its
reason. Sign-off of that database (E4f): electrical 46 of 46, frozen 4 of
4, slack 99 of 99.

Sign-off of E4
--------------

``signoff run signoff/nacalar_cic.toml -D layout=... --only`` the layout,
timing and equivalence groups, on E4 before the last repair, with release
1.3's synthesis (1,361 s for LVS, 2,128 s for DRC, -j 5)::

  PASS  equiv        6 of 6 items passed
  PASS  slack        99 of 99 items passed
  PASS  lvs          26 of 26 items passed
  PASS  drc          3 of 3 items passed
  PASS  ir           2 of 2 items passed
  FAIL  frozen       2 of 3 items passed
  FAIL  electrical   41 of 46 items passed
  OPEN  routing      5 of 6 items passed

================================== =============== ================
Figure                             R18             E4
================================== =============== ================
setup, slow (func, bist, tap)      +0.371 ns       +0.195 ns
hold, fast                         +0.031 ns       +0.036 ns
clock pin slew, worst              117.5 ps        117.1 ps
cell area                          722,795 um2     744,688 um2
utilization                        53.3%           54.1%
cells added, removed, resized,     613, 1, 2, 1,   1,463, 0, 1, 1,
moved, nets rerouted (frozen)      687 (on 1.0)    3,050 (on 1.1)
static drop at the BIST load       1.19%, 110.1 mW 1.20%, 111.0 mW
DRC markers, LVS                   0, pass         0, pass
================================== =============== ================

Patterns
--------

``make patterns`` (8 threads, where make patterns uses 12) on E4f's final
netlist, then the replay and the flipped copy:

================================== =============== ================
Figure                             R18             E4f
================================== =============== ================
faults, collapsed                  176,203         182,611
DS, DI, PT                         117,129,        124,690,
                                   41,908, 2,563   42,482, 1,215
UD, AU                             9,560, 5,043    11,544, 2,680
AU sram                            2,330           1,586
test coverage                      96.20%          98.08%
fault coverage                     90.99%          91.88%
FIFO read unit                     52.50%          81.71%
SRAM bypass unit                   --              94.23%
replay, bits compared              4,858,585       5,347,755
mismatches; flipped copy           0; fails        0; fails on 1
================================== =============== ================

A placed trial netlist with the functional inputs only (before finding B1)
gave 97.84%, and with the BIST inputs 98.12%. The fault injection was not
run on a trial netlist. scripts/bypass_sim passed on E4f's netlist (18
patterns, 9,792 capture bits compared with the compression of their port's
pins, 105,480 bits unloaded, 0 unknown, 615 s) and fails on R19's release
1.1 netlist (12,810 errors).

Run E5
------

Run E5 is the stage as make runs it, ``make NUM_CORES=12 release-1.3
eco13-views`` in R19's clone brought to commit f5f576c, on R19's release 1.1
build, which make held to eco13/release_1.1.sha256 and did not rebuild
(2,411 s). ``signoff run --only frozen,electrical,slack`` on its final
database: frozen 4 of 4 (cells added 1,464, removed 0, resized 1, moved 1,
nets rerouted 3,035), electrical 46 of 46, slack 99 of 99 (+0.195 ns setup,
+0.036 ns hold). Its LEF, Liberty and SDC views are committed in views/
(release 1.1's are in views/release_1.1), and its chain order view equals
release 1.1's byte for byte. A clean run must build them again for the
rebuilt check.

Not run on the trials: the rebuilt check (release 1.3's views are not
committed), the own checks as a whole, power of each mode, the fault
injection, and GDS-based checks after the last repair.

FIFO pointer resets, run E6
---------------------------

eco13/rtl_fifo_reset.patch holds the FIFO pointer logic of both sides with
either side's soft reset, through two new reset synchronizers, and passes
the flush to the pipeline and the busy drop through registers of their own
(doc/design_review.rst, rows R1 to R3). eco13/edit.tcl makes them in the
same session as the bypass:

- u_fe_pointer_reset and u_core_pointer_reset, each two sdfrbpq_1 on the
  AND of u_fe_reset's and u_core_reset's local resets, a tie cell and the
  two-NAND test bypass that the netlist's own synchronizers have;
- flush_stage1_q and flush_stage2_q behind crossing_flush_q, holding the
  flush inverted as crossing_flush_q does, and drop_q with an inverter on
  each side;
- 57 input-side and 64 read-side registers moved to the new reset trees, 3
  and 5 tree buffers whose loads all move going with them, and 2 and 6 new
  buf_2 for the rest.

The five new flops are scan flops on free clock leaves beside their models,
inserted into chains 1, 3, 4 and 6 after them, and the edit writes the chain
file. The edit adds 1,413 cells, 21,729 um2 (1,389 and 21,141 um2 for the
bypass alone).

Run E6 is ``make release-1.3 eco13-views NUM_CORES=12`` in R20, a fresh
clone with an empty build folder in which ``make release-1.0`` and ``make
release-1.1-start`` had first built release 1.1 from commit 59859f9 (5,129
s; the final database and netlist are R18's byte for byte). The stage took
2,775 s. The first route of the 2,456 changed nets left 1 marker, the rounds
0, and the last repair gave +0.158 ns setup and +0.034 ns hold.

``make signoff`` in R20 at commit 8342cf0, with E6's views committed, found
every stage up to date and ran the sign-off and the own checks (3,223 s)::

  SIGNOFF FAIL nacalar_cic (not signed off): 29 passed; failed: electrical; open: routing; not applicable: lock, levels, record
  fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core/u_input/drop_q_inverter/Y 328.4 fF (at most 300)

The inverter after drop_q was an inv_1 driving the eight busy gates across
the input unit, and the stage's last repair resizes only buffers. E7 makes
it an inv_4. The own checks passed 12 of 14. final-floorplan failed on
utilization (below), and power-loads gave the shift load no figure, because
run scan_shift's new test-mode phase runs traffic at 7.5 ns and set the
run's usual period. The shift and capture loads now leave that phase out
(+bypass_phase=0), as they leave out the all-ones session.

Run E7 and its sign-off, run R21
--------------------------------

Run E7 is the same stage with the inverter after drop_q an inv_4, ``make
release-1.3 eco13-views NUM_CORES=12`` in R21, a fresh clone of commit
946daa4 whose build folder took R20's release 1.0 and 1.1 folders (make
held both to their SHA-256 and rebuilt nothing). It took 2,870 s. The edit
added 1,413 cells (21,735 um2), the first route left 1 marker and the rounds
0, and the last repair gave +0.135 ns setup and +0.035 ns hold. Its LEF,
Liberty, SDC and chain order views are committed in views/ (3227a08).

``make signoff NUM_CORES=12`` in R21 at 3227a08 found every stage up to date
and ran the sign-off and the own checks side by side (3,178 s, exit 1)::

  SIGNOFF OPEN nacalar_cic (not signed off): 30 passed; open: routing; not applicable: lock, levels, record
  final-checks: 12 passed, 2 failed

rebuilt passed 10 of 10, frozen 4 of 4, equiv 6 of 6, crossings 28 of 28,
electrical 46 of 46, slack 99 of 99, DRC 3 of 3 and LVS 26 of 26. The two
own checks that failed:

- final-floorplan, on utilization: 54.1% of the frozen core, where the check
  allows 53% plus or minus one point. The ECO adds 21,735 um2 inside the
  outline of release 1.0, which no ECO may change. It stays open.
- power-loads, with no figure for the shift load, as on E6. Commit e8f6c72's
  sources leave the bypass phase out of the shift and capture loads, and
  power-loads, run again alone on R21's build at that commit (647 s),
  passed: full 115.926 mW, shift 44.888 mW, bist 111.039 mW, the heaviest
  (100.353 mW in the core).

================================== =============== ================
Figure                             R18 (1.2)       R21 (1.3)
================================== =============== ================
verdict                            SIGNOFF OPEN,   SIGNOFF OPEN,
                                   30 passed       30 passed
setup, slow (func, bist, tap)      +0.371 ns       +0.135 ns
hold, fast                         +0.031 ns       +0.034 ns
clock pin slew, worst              117.5 ps        117.2 ps
logic cells, placed cells          30,938, 41,657  33,064, 43,166
cell area, utilization             722,795 um2,    745,305 um2,
                                   53.3%           54.1%
cells added, removed, resized,     613, 1, 2, 1,   1,489, 0, 1, 1,
moved, nets rerouted (frozen)      687 (on 1.0)    3,109 (on 1.1)
hold buffers                       0.93%           0.90% (408)
static drop at the BIST load       1.19%, 110.1 mW 1.20%, 111.0 mW
scan chains                        728 to 737      729 to 737
DRC markers, LVS                   0, pass         0, pass
bench; lines, branches             17 of 17;       17 of 17;
                                   99.69%, 99.13%  99.69%, 99.16%
mutants                            28 of 30, 20    27 of 30, 19
                                   of 20           of 20
================================== =============== ================

The worst setup path is still a boundary path from a capture register,
u_core/u_fifo_bank/g_port[2].u_ram/capture_b_q[7] to
u_core/u_boundary/slot_wide_q[1] at +0.135 ns, which the bypass leaves with
every cell, net and wire it had and which loses slack to the new wires
beside it (E4: +0.195 ns).

In R21's build, ``make patterns`` (12 threads, 312 s beside the sign-off)
gave 934 patterns and 98.07% test coverage (91.87% fault coverage) on
182,713 collapsed faults, the same classes as on E6's netlist. ``make
patterns-replay JOBS=6`` compared 5,489,303 bits over 690,226 tester cycles
with no mismatch, and the copy with one bit turned over failed on it. The
injection stopped on its first draw at spare_0_3_a21oi_1_1's Y, a spare
gate's output that drives no net, which the injector had not met before.
It now runs such a fault on the netlist as it is, and run again it passed:
DS 108 of 108 and DI 52 of 52 fail the replay, UD 35 of 35 pass, PT 25 of
26 fail, and of 27 AU faults the 10 that fail are scan enable pins stuck at
0 (AU hold), as on R18.

``make eco13-power-modes`` on R21's build at commit e8f6c72 (1,560 s)
passed, with the drop of each mode's own load:

======= ========= ======
Mode    Power     Drop
======= ========= ======
full    115.9 mW  0.85%
shift   44.9 mW   0.31%
capture 35.9 mW   0.36%
bist    111.0 mW  1.20%
tap     115.9 mW  0.85%
======= ========= ======

BIST stays the heaviest load, 111.0 mW and 1.20% (14.4 mV), against 1.6%
allowed (release 1.1: 110.1 mW and 1.19%).


The supply grid stage and run R22
---------------------------------

The kit's main and extra decks, run on parts cut out of R21's GDS with the
kit's cells drawn in full, find two faults of release 1.0's grid that
sign-off cannot see, since it reads the kit's I/O cells, bond pads and SRAMs
as black boxes (doc/design_review.rst, K1 and K2):

- TV2.a and TV2.b at the bond pads of the ten core supply pads, where the
  grid's 35 by 35 TopVia2 array lies over the bond pad's own 144 cuts, and
  with them TopVia2 under the pad opening (Pad.kR, Pad.gR);
- TM2.bR on the south and north sides of the core ring, where the VDD and
  VSS rings, both 10 um wide on TopMetal2, stand 3 um apart over 1,994 um.

eco13/supply.tcl, a stage of its own after the last repair, edits special
wiring alone: it removes the 10 via arrays from the bond pads, cuts the VSS
ring's TopMetal2 sides to 8 um, 5 um from the VDD ring, and makes the via
arrays under their outer edge again with four rows of cuts in place of five
(132 arrays at 66 places, each drawn by two of the grid's parts), at 0.5 um
enclosure or more. It took 10.5 s.

Own check final-kit-cell-drc (scripts/kit_cell_drc) cuts 400 um windows,
with 30 um borders, around every I/O cell, bond pad, corner, pad filler and
SRAM, runs both decks in flat mode on each window and on the same window
with the kit's cells alone, and counts a marker of the window's inner part
that the kit's cells alone do not give. It measures TM2.bR on the whole die
as well, since the kit's deck reported no TM2.bR on a window of the 3 um
ring gap. Seen to fail:

- on release 1.1's GDS, which has release 1.0's grid: stopped after 18 of
  its 55 windows, it counted TV2.a 1,000, TV2.b 5,794, Pad.kR 10,890 and
  Pad.gR 1,400 markers in the six windows over the south and east supply
  pads, and 25 of Seal.n in every window on the die's edge, where the
  window breaks the seal ring's Passiv ring. Seal.n is therefore left to
  sign-off's whole die and printed as not counted.
- on the damaged copy of R22's GDS (tests/cases/kit_cell_drc_damage.py, one
  bond pad's array and the south ring's 2 um put back), as make
  final-kit-cell-drc-rejects runs it: KIT CELL DRC FAIL, 1,099 markers of
  TV2.a (60), TV2.b (336), Pad.kR (627), Pad.gR (75) and TM2.bR (1, measured).

Run R22 started from an empty build folder on a new machine, at commit
359c3b8 (the stage and the check). The stages were built by make, ``make
NUM_CORES=12 release-1.0``, ``eco-synth`` and ``eco13-synth`` beside it,
``release-1.1-start`` and ``release-1.3`` (5,684 s together; release 1.0's
netlists equal eco/release_1.0.sha256, and release 1.1's database and
netlist R18's). ``make signoff NUM_CORES=12`` then found every stage up to
date and ran the views, the sign-off and the own checks (4,101 s, exit 1)::

  SIGNOFF OPEN nacalar_cic (not signed off): 31 passed; open: routing; not applicable: levels, record
  final-checks: 13 passed, 3 failed

Sign-off's 25 recorded figures equal R21's, and so do its timing tables
(runs/timing_modes.rst): setup +0.135 ns at slow, hold +0.034 ns at fast,
TNS 0. frozen passed 4 of 4 with 1,489 cells added, 0 removed, 1 resized, 1
moved and 3,111 nets rerouted (R21: 3,109); drc 3 of 3 with 0 markers (1,034
Pad.fR markers inside the black boxes noted and not counted), lvs 26 of 26,
grid 11 of 11. The static drop at the BIST load is 1.23% (14.8 mV) at 111.0
mW, against R21's 1.20% (14.4 mV): the narrower VSS ring sides. The views'
Liberty changed in one pin's hold values by up to 0.07 ps and are committed;
the LEF and chain order did not change. ``make patterns-check`` on R22's
netlist (4 threads, 285 s) gave the committed STIL and fault list byte for
byte.

The three own checks that failed:

- final-floorplan, on utilization (54.1%), as on R21. It stays open.
- final-kit-cell-drc and its damaged copy read release 1.0's GDS, which
  eco13-checks had not pointed them away from, and the decks lost their
  reports on relative paths. Commit 006ec19 fixes both and runs the decks in
  flat mode, which gave the deep mode's markers on a window in half the
  time. Run alone on R22's GDS (``make final-kit-cell-drc
  FINAL_GDS=build/eco13/flow/6_final.gds KIT_DRC_JOBS=10``, 2,488 s) it
  passed: KIT CELL DRC PASS, no marker in 55 windows (110 runs of both
  decks), with the kit's cells alone giving Pad.kR 13,008, Pad.fR 1,151,
  Pad.d1R 219 and metal1_pin_Offgrid 228 markers, not counted, and Seal.n 28
  not counted. Its damaged copy failed as above (117 s).

``make eco13-power-modes NUM_CORES=6`` on R22's build (1,878 s, one load at
a time) passed, with the same power as R21's and the drop of each mode's own
load a little higher, from the narrower VSS ring sides:

======= ========= ====== ======
Mode    Power     Drop   R21
======= ========= ====== ======
full    115.9 mW  0.88%  0.85%
shift   44.9 mW   0.32%  0.31%
capture 35.9 mW   0.37%  0.36%
bist    111.0 mW  1.23%  1.20%
tap     115.9 mW  0.88%  0.85%
======= ========= ====== ======

BIST stays the heaviest load, 111.0 mW and 1.23% (14.8 mV), against 1.6%
allowed.

Run R23 is ``make signoff NUM_CORES=12 KIT_DRC_JOBS=10`` again in R22's
build, at commit 4c61732 (c611279 for the kit-cell DRC's comment), with
every stage up to date (5,422 s, exit 1)::

  SIGNOFF OPEN nacalar_cic (not signed off): 31 passed; open: routing; not applicable: levels, record
  final-checks: 15 passed, 1 failed

The sign-off took 2,992 s beside the checks. final-kit-cell-drc passed
inside it (KIT CELL DRC PASS, no marker in 55 windows, 2,498 s) and its
damaged copy failed as it must (77 s); the one failed check is
final-floorplan, on utilization, as on R21 and R22.

Not run on R22 or R23: make patterns-replay and the fault injection (the
STIL they replay is R21's byte for byte, on a netlist that make
patterns-check found to give it).
