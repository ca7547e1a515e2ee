Nacalar-CIC release notes
=========================

Release 1.3
-----------

Release 1.3 is a second ECO on release 1.1's final database (eco13/). It
carries three changes, the first two made once in one stage:

- the SRAM bypass for scan test of doc/design_review.rst row T1, with the
  review's rows B1 to B7, for pending row stuck_at_test_coverage;
- the FIFO pointer resets of rows R1 to R3, so that a soft reset of one side
  of the input FIFOs is seen with the other side's clock stopped, with the
  flush and the busy drop passed through registers of their own;
- in a stage of its own after the last repair (eco13/supply.tcl), the grid's
  faults against the kit's cells of review rows K1 and K2: no grid via in a
  supply pad's bond pad, and the VSS ring's TopMetal2 sides 5 um from the VDD
  ring. Releases 1.0 to 1.2 keep both faults in their GDS.

Row T2 stays open. ``make signoff`` builds release 1.3: release 1.0 and
release 1.1 as before, release 1.1's final database and netlist held to run
R18's SHA-256 (eco13/release_1.1.sha256), then the ECO stage, GDS, views and
the whole sign-off with the own checks. The edits add 1,413 cells (21,735
um2) and five scan flops, which join chains 1, 3, 4 and 6.

Run R22 (runs/release_1_3.rst) signed it off with the supply grid stage,
from an empty build folder; run R21 had signed off the first two changes. Release 1.0 and 1.1 were
built in a fresh clone with an empty build folder (run R20, 5,129 s, the
final database and netlist of release 1.1 R18's byte for byte), and the
stage, run E7, and ``make signoff`` ran in a fresh clone on a copy of those
two folders, which make held to their SHA-256 and did not rebuild.

=================================================== ============================================ ==========
Step                                                Verdict                                      Time
=================================================== ============================================ ==========
``make release-1.3 eco13-views NUM_CORES=12``, E7   stage, GDS and views                         2,870 s
``make signoff NUM_CORES=12``, R21                  SIGNOFF OPEN: 30 passed; open: routing; not  3,178 s
                                                    applicable: lock, levels, record; own checks
                                                    12 of 14 (final-floorplan, power-loads
                                                    failed); exit 1
``make signoff NUM_CORES=12``, R22, on stages       SIGNOFF OPEN: 31 passed; open: routing; not  4,101 s
built by make from an empty build folder            applicable: levels, record; own checks 13 of
(5,684 s)                                           16 (final-floorplan; final-kit-cell-drc and
                                                    its damaged copy read release 1.0's GDS);
                                                    exit 1
``make final-kit-cell-drc``, R22's GDS, 10 jobs     KIT CELL DRC PASS, 55 windows                2,488 s
``make signoff NUM_CORES=12 KIT_DRC_JOBS=10``, R23  SIGNOFF OPEN: 31 passed; open: routing; own     5,422 s
                                                    checks 15 of 16 (final-floorplan); exit 1
``make patterns``, R21's build                      934 patterns, 98.07% test coverage           312 s
``make patterns-replay JOBS=6``, R21's build        REPLAY PASS, 5,489,303 bits, 0 mismatches;   838 s and
                                                    the flipped copy fails; INJECT PASS, 248     1,629 s
                                                    faults (run again after the injector's fix)
=================================================== ============================================ ==========

================================== =============== ================
Figure                             R18 (1.2)       R22 (1.3)
================================== =============== ================
setup, slow (func, bist, tap)      +0.371 ns       +0.135 ns
hold, fast                         +0.031 ns       +0.034 ns
clock pin slew, worst              117.5 ps        117.2 ps
cell area, utilization             722,795 um2,    745,305 um2,
                                   53.3%           54.1%
static drop at the BIST load       1.19%, 110.1 mW 1.23%, 111.0 mW
stuck-at test coverage             96.20%          98.07%
tester time at 25 MHz              26.96 ms        27.61 ms
================================== =============== ================

Pending row stuck_at_test_coverage is closed. Utilization is 1.1 points
over the 53% of the frozen outline, which the own check final-floorplan
allows one point from, and stays open. power-loads failed on R21 because run
scan_shift's test-mode phase set the period of the shift load's run; the
loads now leave it out (+bypass_phase=0), and the check passed inside R22's
make signoff with BIST as the heaviest load (111.0 mW). The coverage and
tester time are those of R21's patterns, which R22's netlist gives byte for
byte (make patterns-check). The supply grid stage raised the drop at the
BIST load from 1.20% to 1.23%. Mutants on the 1.3 sources catch 27 of 30 and
19 of 20, with the survivors listed in runs/bench_mutants.rst.

Release 1.2
-----------

Release 1.2 adds the production test of the logic: stuck-at scan patterns
from the project's own ATPG (atpg/), with their fault classes and coverage,
proved by replay on the final netlist. It changes no RTL, netlist, placement
or routing. The one constraint change is tdo's board load, which the
specification limits now give as 5 pF, the 10 pF of the limits being the
output link's. eco/sdc/tck.sdc sets it in every mode.

With the new load the ECO's repair rounds give release 1.1's final
database byte for byte (run E3, the ECO on R17's release 1.0 build, and run
R18), so the layout, its netlist and its Liberty, LEF and chain views are
release 1.1's. Only the views' SDC change, by the load. tdo's pad
(sg13g2_IOPadTriOut30mA) now sees 5.35 pF, inside the tables that end at
10 pF, and the electrical row of release 1.1 is closed.

Run R18 (runs/release_1_2.rst) is ``make signoff NUM_CORES=12`` in a fresh
clone of commit 097c351 with an empty build folder, in one invocation. The
patterns were then built and replayed in the same build, after the clone was
brought to the commits that add them, which touch no input of make signoff.

=================================================== ============================================ ==========
Step                                                Verdict                                      Time
=================================================== ============================================ ==========
``make signoff NUM_CORES=12``, R18, fresh clone     SIGNOFF OPEN: 30 passed; open: routing; not  8,571 s
                                                    applicable: lock, levels, record; own checks
                                                    12 of 12; exit 0
``make patterns``, R18's build                      912 patterns, 96.20% test coverage           106 s
``make patterns-replay JOBS=12``, R18's build       REPLAY PASS, 4,858,585 bits, 0 mismatches;   1,145 s
                                                    the flipped copy fails; INJECT PASS, 241
                                                    faults
=================================================== ============================================ ==========

Of the 8,571 s, release 1.0 took 3,638 s (ECO synthesis, 597 s, beside it),
the ECO stage with fill, GDS and picture 1,931 s, the views 115 s, the own
checks 1,781 s and the sign-off 2,887 s beside them. rebuilt passed 10 of 10
and frozen 4 of 4, with frozen's figures of R17.

Run R19 repeated the clean run on another machine: ``make signoff
NUM_CORES=12`` in a fresh clone of a35357a (release 1.2's documents, same
inputs as R18), in one invocation, 7,022 s, exit 0. It ended SIGNOFF OPEN:
30 passed; open: routing, with rebuilt 10 of 10 and frozen 4 of 4. Its
final database and netlist are R18's byte for byte (SHA-256 330f54f7... and
4c6a4dac...), its 25 recorded figures equal runs/signoff.csv, and ``make
reports RUN=R19`` gave runs/timing_modes.rst, exceptions.rst and
pin_timing.rst with only the run's name changed. In R19's build, brought to
51f2393 (the ATPG's reset capture now follows the netlist's longest cascade
of clears), ``make patterns`` (79 s) gave the committed STIL and fault list
byte for byte, ``make patterns-replay JOBS=8`` (1,703 s) passed with 0
mismatches of 4,858,585 bits and the same injection results, and
``signoff run --release -j 5`` (1,205 s) ended SIGNOFF FAIL: 31 passed;
failed: routing. --release allows nothing open, so the 'tool:' row fails it,
and electrical, which failed release 1.1's --release run, now passes
(46 of 46). ``make eco-power-modes`` on R19's database (293 s) passed, with
each mode's power and drop equal, at the precision of release 1.1's table,
to E1's: the heaviest load is still BIST, 110.1 mW and 1.19% (14.2 mV).
runs/release_1_2.rst gives the details.

Figures of R18 against R17
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every figure of R17's sign-off is held in R18. These are the ones that
changed, all through tdo's load.

=============================== ====================== ======================
Figure                          R17 (1.1)              R18 (1.2)
=============================== ====================== ======================
verdict                         SIGNOFF OPEN, 29       SIGNOFF OPEN, 30
                                passed, routing and    passed, routing open
                                electrical open
tdo board load                  10 pF                  5 pF
u_pad_tdo/pad capacitance, slow 10.35 pF (over the     5.35 pF
                                tables)
tdo setup slack, func, slow     +45.355 ns             +45.962 ns
tdo hold slack, func, fast      +1.590 ns              +1.590 ns
power at the BIST load          110.104 mW             110.101 mW
=============================== ====================== ======================

The final database, final netlist and views keep the SHA-256 of release 1.1
below.

Patterns
~~~~~~~~

=================================== ==============================================
Figure                              R18
=================================== ==============================================
faults, uncollapsed and collapsed   281,950 and 176,203
DS, DI, PT                          117,129, 41,908, 2,563
UD, AU, ND                          9,560, 5,043, 0
test coverage                       96.20% (target 98%, open)
fault coverage                      90.99%
patterns                            912: the flush, 910 clock captures, 1 reset
                                    capture
shift cycles of a load              737
tester time per device at 25 MHz    26.96 ms (673,990 tester cycles)
generation                          106 s at 12 threads, seed 1
=================================== ==============================================

After ``make signoff-1.1``, ``make patterns
PATTERN_NETLIST=build/eco/flow/6_final.v`` builds release 1.2's patterns
into build/patterns and ``make patterns-replay
REPLAY_NETLIST=build/eco/flow/6_final.v`` replays them on the final
netlist. The STIL and the fault list are committed compressed in
patterns/release_1.2/ (in patterns/ until release 1.3), and ``make
patterns-check PATTERN_COPY_DIR=patterns/release_1.2`` holds a new build to
them.

============================= =========== ================================================================
File                          Bytes       SHA-256
============================= =========== ================================================================
nacalar_cic.stil              11,077,064  a27e5aa3dc9fd511b8e1803a94e71d548f1d7bab1f2f800d36f596650b279075
faults.txt                    11,878,005  7ed4df9a5e3c7a4212797009f0ca2d6ea6597b5cfb87e49fe1c2ea3ffb5fbcf3
patterns.txt                  11,582,675  d3ace0cf11ed43943549388a70e04d4d3767d9dc5464a61593f4eb26948136ff
nacalar_cic.stil.gz           1,905,174   1c0e429b1406f328e8066b4bf6a5a8ba64bf694fbb5b310744c8bb5501d3a243
nacalar_cic_faults.txt.gz     1,093,848   63e1c12a915e3fb55f2f3ab5070d0ae380d7185f9dabd53af87468677dfbeee9
============================= =========== ================================================================

Open rows
~~~~~~~~~

========================== ==========================================================================
Row                        Reason
========================== ==========================================================================
routing:top_layer          'tool:' the check counts the 74 signal pads' bond-pad connections, which no
                           routing draws; 0 um of routed wire on TopMetal1 and TopMetal2 in R18, and
                           the project's layer rule stands in
stuck_at_test_coverage     96.20% against 98%: the SRAMs' boundary (FIFO read unit at 52.5%) and the
                           stopped TAP (74.4%); design_review.rst T1 and T2 give the fixes
========================== ==========================================================================

Release 1.1
-----------

Release 1.1 is built and signed by run R17, ``make signoff`` in one
invocation from a fresh clone of commit 01e9694; its views are committed in
views/ (commit 01e9694, from run E1, equal to R17's byte for byte). It is release 1.0 with a functional
ECO on its routed database, for the findings F1 to F4 and F6 of
doc/design_review.rst, and with spare cells for later metal-only changes.
Release 1.0's RTL, constraints and flow stay as they were, and ``make
signoff`` rebuilds release 1.0's final database first and holds its two
final netlists to the SHA-256 below.

============================ ===========================================================
Finding                      Change in release 1.1
============================ ===========================================================
F1, tdo never released       tdo's pad is sg13g2_IOPadTriOut30mA, enabled by a register
                             beside tdo in Shift-IR and Shift-DR only
F2, test_mode without reset  rst_n low with tms high clears test_mode, with TCK stopped,
                             and with it every other TAP register
F3, scan_en untimed          shift and capture time scan_en into every scan enable pin
F4, BIST pins after scan     bist_select gates the BIST controller's port enables, so
                             no BIST pin can take a port outside BIST mode
F6, early tdo strobe         scripts/bist_netlist strobes tdo 90 ns after the edge
============================ ===========================================================

F5 (the ring has no chip address) stays open with its workaround, since a
chip address would change the ring protocol.

The ECO stage (eco/eco.mk, runs/route_r10.rst) makes every netlist edit in
one session on release 1.0's final database, places the new cells with no
start cell moved, reroutes the changed nets, and runs release 1.0's repair
rounds on sign-off's parasitics with the constraints of eco/sdc. Sign-off's
[frozen] check holds the result to release 1.0's pins, outline and
placement.

Run R17 (runs/route_r16.rst) is ``make signoff NUM_CORES=12`` in a fresh
clone of commit 01e9694 with an empty build folder, in one invocation: it
rebuilt release 1.0 and held its netlists to eco/release_1.0.sha256 (both
OK), then ran the ECO stage, GDS, views, the project's own checks and the
whole sign-off with ``--record``.

=================================================== ============================================ ==========
Step                                                Verdict                                      Time
=================================================== ============================================ ==========
``make signoff NUM_CORES=12``, R17, fresh clone     SIGNOFF OPEN: 29 passed; open: routing,      7,485 s
                                                    electrical; not applicable: lock, levels,
                                                    record; own checks 12 of 12; exit 0
=================================================== ============================================ ==========

Of the 7,485 s, release 1.0 took 3,673 s (ECO synthesis, 605 s, beside it),
the ECO stage with fill, GDS and picture 1,527 s, the views 111 s, the own
checks 1,253 s and the sign-off 2,174 s beside them. rebuilt passed 10 of
10 and frozen 4 of 4.

Earlier builds of 1.1 did not repeat one another's ECO: R11, R12, R13, R14
and R16 each came out different from the same release 1.0 layout, so each
clean run failed rebuilt against the views of the run before (R12, R13;
runs/route_r12.rst, runs/route_r13.rst). eco/edit.tcl took the nets whose
fanout it splits in the order of their Tcl handles, which spell the nets'
addresses in memory, so the numbering of the five split buffers, and the
route after it, followed the heap's layout. Run R14 had found the layout
moved by the absolute source paths kept in release 1.0's database, which
eco/sources.tcl now rewrites (9c33cb9, runs/route_r14.rst); run R16 then
differed again from a byte-identical start database, which led to the
handles (runs/route_r16.rst). Since commit a2d2359 the nets are taken by
name. The whole ECO then ran twice side by side in checkouts at paths of
different lengths (E1 and E2, 2,014 s each) with every database, the final
netlist and every view byte for byte equal; E1's views were committed, and
R17, a third checkout, built the same final database and views.

Open rows
~~~~~~~~~

========================== ==========================================================================
Row                        Reason
========================== ==========================================================================
routing:top_layer          tool: as in release 1.0, the 74 bond-pad nets on TopMetal2; R17's routed
                           wire on TopMetal1 and TopMetal2 is 0 um and the project's layer rule reads
                           0 signal shapes above Metal5
electrical:capacitance/*   tdo's tri-state pad, which F1 needs, sees the board's 10 pF and its own
                           0.345 pF, 10.35 pF at slow, where every tri-state pad of the kit is
                           characterized to 10 pF; no other pin is over its limit. The specification
                           puts the 10 pF load on the outputs to the forwarded clock; the limits put
                           it on every pad
========================== ==========================================================================

Figures of R17 against R8
~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off, every TNS 0 and no failing endpoint in either run; worst slack in
ns (runs/timing_modes.rst for R17, the figures of R8 below for release 1.0):

======= ======= =============== ===============
Mode    Corner  Setup R8 / R17  Hold R8 / R17
======= ======= =============== ===============
func    slow    +0.482 / +0.371 +0.175 / +0.176
func    typical +3.243 / +3.171 +0.100 / +0.094
func    fast    +3.413 / +3.411 +0.039 / +0.036
shift   slow    +6.438 / +6.436 +0.080 / +0.072
shift   typical +6.850 / +6.848 +0.087 / +0.094
shift   fast    +7.085 / +7.085 +0.030 / +0.031
capture slow    +3.370 / +3.371 +0.080 / +0.072
capture typical +6.850 / +6.848 +0.087 / +0.094
capture fast    +7.085 / +7.085 +0.030 / +0.031
bist    slow    +0.482 / +0.371 +0.175 / +0.176
bist    typical +3.243 / +3.171 +0.105 / +0.102
bist    fast    +3.401 / +3.401 +0.037 / +0.036
tap     slow    +0.482 / +0.371 +0.175 / +0.176
tap     typical +3.243 / +3.171 +0.100 / +0.094
tap     fast    +3.413 / +3.411 +0.039 / +0.036
======= ======= =============== ===============

================================= ====================== ==========================
Figure                            R8 (1.0)               R17 (1.1)
================================= ====================== ==========================
clock pin slew, worst at typical  128.6 ps               117.5 ps
slew, capacitance pins over       0, 0                   0, 1 (u_pad_tdo/pad)
DRC, LVS                          clean, passes          clean, passes
static drop at the BIST load      1.18% (14.19 mV)       1.19% (14.24 mV)
standard cells, area              41,029, 713,825 um2    41,657, 722,795 um2
utilization of the core           53.0%                  53.3%
hold buffers                      403, 0.93%             405, 0.93%
scan chains                       724 to 725 flops       728 to 737 flops
spare cells                       none                   416 (7,258 um2, 1.01%),
                                                         128 tie cells
frozen                            --                     613 added, 1 removed,
                                                         2 resized, 1 moved,
                                                         687 nets rerouted
================================= ====================== ==========================

The worst setup path at slow is the same as R11's and R13's, a FIFO read
capture register into the boundary (g_port[0].u_ram/capture_b_q[1] to
slot_centre_q[0][3], +0.371 ns), where spare flops moved the host's scan
load onto its net; no repair round had a setup violation to work on.

Views of R17, built by ``make eco-views`` into build/eco/views; the LEF,
Liberty, SDC and chain order are committed under views/ (from run E1, equal
to R17's byte for byte), and R17's sign-off passed rebuilt 10 of 10 on
them. The GDS and SPEF carry the date of the build.

====================== ============ ================================================================
File                   Bytes        SHA-256
====================== ============ ================================================================
nacalar_cic.gds        173,930,270  a500796f1a7159e8e39d1d8b7dd217aa715a845ca63fb5ef6fb62b61a5941e80
nacalar_cic.v          8,829,041    b3294085be699d0c89a290cda9ca7bc3d05cf725e6fc4bc0755429425f03ab55
nacalar_cic.pg.v       10,085,398   e49b1de02f1550ca51ef2e24ad5febc2dc078f1be739b8a71a86cb85904809c9
nacalar_cic_slow.spef  45,813,891   431109ea1bbc35d51b2bf747fb502742fc5f979b77d6e2b178ec3750652a8d94
nacalar_cic_typ.spef   45,824,202   4d65009d51564978fc09e81a160f608fe5d129b0952930fee0d87f6c6dc1e117
nacalar_cic_fast.spef  45,840,755   e9c6670e530b611d28f539839b7dab0a8d26b7977b5f9a2e56e58d170115542c
====================== ============ ================================================================

Final-netlist simulations of R17's own checks: scan shift through all eight
chains (728 to 737 flops, 29,848 bits compared at the pins), xcheck from
test_mode_q at 0, x and 1, the TAP walk with tdo at high impedance in the 14
states outside Shift-IR and Shift-DR, and BIST through the TAP (0001 clean,
2e17 and 70e3 with the planted faults), each passing; every rejection failed
its damaged copy as it must.

Static drop under each mode's own load, ``make eco-power-modes NUM_CORES=3`` on
run E1's final database, which equals R17's byte for byte (each load a
sign-off run of power and ir in its own folder under
build/eco/flow/power_modes), against the 1.6% limit; 1,478 s beside other
work:

=================== ========== ============ ======== ============== ============== ======
Load                Mode, run  Power (core) Total    VDD drop       VSS drop       Limit
=================== ========== ============ ======== ============== ============== ======
full load           func,      65.7 mW      115.4 mW 0.760% (9.1    0.845% (10.1   1.6%
                    workload                         mV)            mV)
scan shift          shift,     26.9 mW      44.2 mW  0.278% (3.3    0.305% (3.7    1.6%
                    scan_shift                       mV)            mV)
capture             capture,   28.9 mW      36.6 mW  0.324% (3.9    0.355% (4.3    1.6%
                    capture                          mV)            mV)
                    cycles
BIST on all nine    bist, bist 99.4 mW      110.1 mW 1.077% (12.9   1.186% (14.2   1.6%
SRAMs                                                mV)            mV)
TAP access          tap, tap   65.8 mW      115.4 mW 0.761% (9.1    0.845% (10.1   1.6%
                                                     mV)            mV)
=================== ========== ============ ======== ============== ============== ======

Every load passes; the heaviest is BIST. The shift load is test=scan_shift
with +ones_exit=0, without the all-ones session of finding F4's test, and
capture is the same run with no shift and 14,000 capture cycles.

Building either release
~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` builds release 1.1, release 1.0's database included, and
``make signoff-1.0`` builds and signs release 1.0 alone, with
signoff/release_1.0.toml. release 1.0's own checks now run the scripts of
1.1, so its final-xcheck and final-bist fail as designed (the tests of F1
and F2). Commit c1748c4 keeps release 1.0 exactly as it was released.


Release 1.0
-----------

Release 1.0 is commit c1748c4. Its layout is that of run R8
(runs/route_r8.rst): ``make signoff NUM_CORES=12`` in a fresh clone with an
empty build folder, from the RTL to the routed, sealed and filled GDS, the
hand-off views, the whole sign-off with ``--record`` and the project's own
checks on the final database. c1748c4 adds R8's sign-off record
(runs/signoff.csv), its timing and exceptions reports and its layout picture
to commit 7c25749, where the run's last part ran; no file that the build or
the views read differs between the two.

R8 ran in three parts in one clone. The clone was made at 80bf739; its ECO
stage stopped on a failing slack run, which is what the stage repairs
(fixed in 3a36505), and its Liberty views came out with the timing groups
of rst_n in another order than the committed ones (fixed in 4cc51df and
7c25749). Each time the clone was brought to the fixed commit and the same
``make signoff`` was started again, and each time it found the stages
already built up to date. Run R9, a fresh clone started at 3a36505 and
brought to 7c25749 before its views, built the same layout in one
invocation: its final DEF and netlists equal R8's, its views equal the
committed ones, and its whole sign-off ends SIGNOFF OPEN with 30 checks
passed, only routing open and a record equal to R8's, in 16,406 s
(runs/route_r8.rst).

=================================================== ============================================ ==========
Step                                                Verdict                                      Time
=================================================== ============================================ ==========
``make signoff NUM_CORES=12``, R8, three parts      SIGNOFF OPEN: 30 passed; open: routing;      15,313 s
                                                    not applicable: frozen, levels, record
``signoff run --release -j 12``, R8's clone at      SIGNOFF FAIL: 31 passed; failed: routing;    2,771 s
c1748c4                                             not applicable: frozen, levels
=================================================== ============================================ ==========

The three parts of R8 took 6,139 s (synthesis to routing, then the stop),
3,338 s (ECO stage, GDS and views) and 5,836 s (views up to date, then the
sign-off, 5,833 s, beside the project's own checks, 2,615 s). The views'
Liberty files were rebuilt once more in between, in 103 s.

An earlier ``--release`` run in the same clone at 7c25749, before R8's
record was committed, failed on routing and on the record (cell area, wire
length and excepted endpoints of R8 against R6h's record), in 2,520 s.

Open rows
~~~~~~~~~

=================== ==========================================================================
Row                 Reason
=================== ==========================================================================
routing:top_layer   tool: the check counts the 74 signal pads' bond-pad connections on
                    TopMetal2, each a chip port on its 70 x 70 um bond pad, which no routing
                    draws. R8's routed wire on TopMetal1 and TopMetal2 is 0 um, and the
                    project's own layer rule on routed wires (scripts/check_floorplan.tcl,
                    make final-floorplan) stands in: signal shapes above Metal5, 0
=================== ==========================================================================

This row keeps R8 at SIGNOFF OPEN rather than PASS, and makes ``--release``,
which allows nothing open, fail: under --release the same top_layer item
(74 nets above Metal5) is the only failed item, and the record, which
compares runs/signoff.csv of c1748c4 with the run's figures, passes 27 of
27. Under --release sign-off's DRC ran without the kit's extra rules (its
note: a release of over 10,000 cells); R8's own sign-off ran them and
passed. Nothing else is open or pending.

What is delivered
-----------------

``make views`` builds these from the final database into build/views. The
small ones are committed under views/, and sign-off's rebuilt check held
them equal to R8's (10 of 10). Each file's first line says that it is
generated and by what.

========================================= ========= ==================================================
File                                      Committed Content
========================================= ========= ==================================================
nacalar_cic.gds                           no        GDS with seal ring and fill
nacalar_cic.v, nacalar_cic.pg.v           no        final netlist without and with supply pins
nacalar_cic.lef                           yes       abstract of the die, pins on TopMetal2 at the
                                                    bond pads
nacalar_cic_{slow,typ,fast}.lib           yes       timing models in functional mode, one session a
                                                    corner, timing groups in a fixed order
nacalar_cic_{slow,typ,fast}.spef          no        parasitics as sign-off extracts them
sdc/{func,shift,capture,bist,tap}.sdc     yes       each mode's constraints as sign-off reads them
nacalar_cic_scan_chains.txt               yes       scan chain order
========================================= ========= ==================================================

The built files of R8 that are not committed. The GDS and the SPEF carry
the date of the build, so a rebuild of the same layout has other SHA-256
sums: R9's GDS differs from R8's only in the dates of its library and
structure headers, and its SPEF only in the ``*DATE`` line; its netlists equal
R8's.

====================== ============ ================================================================
File                   Bytes        SHA-256
====================== ============ ================================================================
nacalar_cic.gds        170,232,990  54c970baddeae8e56a71e210efe91c024ac1062c771fee5d11f6b247cebb0a1c
nacalar_cic.v          8,758,186    fb1be173d3647eaafc06d2111007bd58e56a3e453badff84e9fbb79dee479ef9
nacalar_cic.pg.v       9,995,703    d3c86f8b3bf1d8dc2da0834c71be77b2ac0967de2f7696bef85ca9227c09313a
nacalar_cic_slow.spef  45,355,735   11a53a261e836366bb8138b245ab3fa0d8ec5ce93fd19b15a00129aa8671cf2f
nacalar_cic_typ.spef   45,365,841   1e1a2ca27cc8648388da669a80b39a2f3390b49aea6aa936511e244ba1a46bdf
nacalar_cic_fast.spef  45,382,082   19644afb98f43f0a329e9df3b4c72e757dcb844e0eb70e391c57c96cdf6176ca
====================== ============ ================================================================

Documents: doc/test_notes.rst (scan, TAP and BIST for the test floor),
doc/integration.rst (pads, supplies, clocks and budgets, bring-up, ring,
keep-out), runs/timing_modes.rst (setup and hold WNS, TNS and the five
worst paths of every mode at slow, typical and fast, from R8's sign-off),
runs/exceptions.rst (every exception by mode with its reason, proof or
assertion and endpoints, from R8's sign-off).

Figures of R8
-------------

Sign-off, every TNS 0 and no failing endpoint; worst slack in ns, setup then
hold:

======= ================ ================ ================
Mode    slow             typical          fast
======= ================ ================ ================
func    +0.482 / +0.175  +3.243 / +0.100  +3.413 / +0.039
shift   +6.438 / +0.080  +6.850 / +0.087  +7.085 / +0.030
capture +3.370 / +0.080  +6.850 / +0.087  +7.085 / +0.030
bist    +0.482 / +0.175  +3.243 / +0.105  +3.401 / +0.037
tap     +0.482 / +0.175  +3.243 / +0.100  +3.413 / +0.039
======= ================ ================ ================

Worst clock pin 128.6 ps at typical (none of 5,915 over 150 ps); no slew,
capacitance or fanout pin over its limit; DRC no marker, LVS passes;
static drop 1.18% (14.19 mV) at the BIST load; 41,029 standard cells,
713,825 um2, 53.0% of the 1,705.0 um core in a die of 2,680 um; hold buffers
0.93% of the cell area.

Static drop under each mode's own load, ``make power-modes`` on R8's final
database (each load a sign-off run of power and ir in its own folder),
against the 1.6% limit:

=================== ========== ============ ======== ============== ============== ======
Load                Mode, run  Power (core) Total    VDD drop       VSS drop       Limit
=================== ========== ============ ======== ============== ============== ======
full load           func,      65.3 mW      115.0 mW 0.757% (9.1    0.842% (10.1   1.6%
                    workload                         mV)            mV)
scan shift          shift,     29.2 mW      46.5 mW  0.301% (3.6    0.331% (4.0    1.6%
                    scan_shift                       mV)            mV)
capture             capture,   28.4 mW      32.4 mW  0.319% (3.8    0.349% (4.2    1.6%
                    capture                          mV)            mV)
                    cycles
BIST on all nine    bist, bist 99.0 mW      109.7 mW 1.073% (12.9   1.183% (14.2   1.6%
SRAMs                                                mV)            mV)
TAP access          tap, tap   65.3 mW      115.0 mW 0.757% (9.1    0.842% (10.1   1.6%
                                                     mV)            mV)
=================== ========== ============ ======== ============== ============== ======

Every load passes; the heaviest is BIST. Each load is the bench run named
in the second column over its own window of activity (capture is
test=scan_shift with no shift and 14,000 capture cycles). The TAP load
reads the same power and drop as the full load to the first decimal.
The folders are in build/flow/power_modes, one a
load, and ``make power-modes`` took about 48 minutes on 4 cores beside R8's
sign-off.

Final-netlist simulations, from make final-checks inside R8's make signoff
on build/flow/6_final.v::

   scan_sim: chain 1, 725 flops, 0 wrong bits in flush, loads and unloads
   scan_sim: chain 2, 725 flops, 0 wrong bits in flush, loads and unloads
   scan_sim: chain 3, 724 flops, 0 wrong bits in flush, loads and unloads
   scan_sim: chain 4, 724 flops, 0 wrong bits in flush, loads and unloads
   scan_sim: chain 5, 725 flops, 0 wrong bits in flush, loads and unloads
   scan_sim: chain 6, 724 flops, 0 wrong bits in flush, loads and unloads
   scan_sim: chain 7, 725 flops, 0 wrong bits in flush, loads and unloads
   scan_sim: chain 8, 724 flops, 0 wrong bits in flush, loads and unloads
   scan_sim: 5 patterns, 8 chains of 724 to 725 flops, 29496 bits compared at the pins
   SCAN SIM PASS
   clean: BIST_STATUS 0001
   FIFO 6 bit 17 stuck at 0 at 5C: BIST_STATUS 2e17
   output buffer port B bit 12 stuck at 1 at E1: BIST_STATUS 70e3
   BIST NETLIST PASS

Known limits
------------

The open findings of doc/design_review.rst (F1 to F6) are not fixed in this
release; each has what a board, tester or host must do until it is. No
ATPG pattern set or fault coverage figure exists, and neither netlist
simulation has delays (doc/test_notes.rst).
