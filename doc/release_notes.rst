Nacalar-CIC release notes
=========================

Release 1.1
-----------

Release 1.1's latest whole build is run R13, from a fresh clone of commit
5105551; its views are committed in views/ (commit 30fb9a3). It is release 1.0 with a functional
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

Run R13 (runs/route_r13.rst) is ``make signoff NUM_CORES=12`` in a fresh
clone of commit 5105551 with an empty build folder, in one invocation: it
rebuilt release 1.0 and held its netlists to eco/release_1.0.sha256, then
ran the ECO stage, GDS, views, the project's own checks and the whole
sign-off with ``--record``.

=================================================== ============================================ ==========
Step                                                Verdict                                      Time
=================================================== ============================================ ==========
``make signoff NUM_CORES=12``, R13, fresh clone     SIGNOFF FAIL: 28 passed; failed: rebuilt;    7,355 s
                                                    open: routing, electrical; not applicable:
                                                    lock, levels, record; own checks 12 of 12
=================================================== ============================================ ==========

Of the 7,355 s, release 1.0 took 3,186 s (ECO synthesis, 558 s, beside it),
the ECO stage with fill, GDS and picture 1,772 s, the views 105 s, the own
checks 1,323 s and the sign-off 2,292 s beside them.

rebuilt failed because R13's Liberty views differ from the ones committed
from R12 in a few input constraint arcs (tms and fe8_data[2] among them):
R13's ECO added 613 cells where R12's added 615 and R11's 616. R11 ran the
ECO with ``make release-1.1 eco-views`` and the sign-off in a second
invocation on R8's build of release 1.0 (runs/route_r10.rst): SIGNOFF OPEN
with the same two open rows, frozen and rebuilt passing, but its own checks
passed 11 of 12, since the power check gave the shift load no figure (fixed
in 8801bab). R12 (runs/route_r12.rst) and R13, fresh clones in one
invocation, failed rebuilt alone. Release 1.0 underneath repeated in every
build (both netlists by SHA-256; in R13 its Liberty views and LEF also equal
R8's committed ones).

The ECO's result did not repeat from build to build, because its route
followed the absolute paths of the RTL files that synthesis stores in
release 1.0's database, and each build ran in a clone of its own. Run R14,
a fresh clone after R13's views were committed, was stopped when its ECO's
first routed database came out different from R13's. Trial builds of that
step (runs/route_r14.rst) repeated byte for byte from byte-identical start
databases in five builds, and R14's start database, which differs from
R13's in the 22 path strings alone, gave another route. Since commit
9c33cb9 the ECO rewrites those strings to rtl/FILE.sv in its start database
before any session reads it (eco/sources.tcl); start databases from R13's
and R14's clones then gave byte-identical ECO databases. The whole fixed ECO (``make release-1.1 eco-views``) on R14's release 1.0
build then gave R13's final netlist and views byte for byte, so the views
committed from R13 stand. Run R15 is the whole sign-off
of that layout, ``signoff run signoff/nacalar_cic.toml -j 12`` in the same
clone, a second invocation (2,181 s): SIGNOFF OPEN, 30 checks passing, rebuilt (10 of 10) and frozen included, with only the routing:top_layer 'tool:' row and electrical:capacitance open. A
one-invocation ``make signoff`` in a fresh clone of 9c33cb9 was started and
stopped during release 1.0 for want of time, so the clean run in one
invocation that this release needs has not been made.

Open rows
~~~~~~~~~

========================== ==========================================================================
Row                        Reason
========================== ==========================================================================
routing:top_layer          tool: as in release 1.0, the 74 bond-pad nets on TopMetal2; R13's routed
                           wire on TopMetal1 and TopMetal2 is 0 um and the project's layer rule reads
                           0 signal shapes above Metal5
electrical:capacitance/*   tdo's tri-state pad, which F1 needs, sees the board's 10 pF and its own
                           0.345 pF, 10.35 pF at slow, where every tri-state pad of the kit is
                           characterized to 10 pF; no other pin is over its limit. The specification
                           puts the 10 pF load on the outputs to the forwarded clock; the limits put
                           it on every pad
========================== ==========================================================================

Figures of R13 against R8
~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off, every TNS 0 and no failing endpoint in either run; worst slack in
ns (runs/timing_modes.rst for R13, the figures of R8 below for release 1.0):

======= ======= =============== ===============
Mode    Corner  Setup R8 / R13  Hold R8 / R13
======= ======= =============== ===============
func    slow    +0.482 / +0.415 +0.175 / +0.175
func    typical +3.243 / +3.194 +0.100 / +0.094
func    fast    +3.413 / +3.411 +0.039 / +0.036
shift   slow    +6.438 / +6.436 +0.080 / +0.075
shift   typical +6.850 / +6.848 +0.087 / +0.094
shift   fast    +7.085 / +7.085 +0.030 / +0.032
capture slow    +3.370 / +3.369 +0.080 / +0.075
capture typical +6.850 / +6.848 +0.087 / +0.094
capture fast    +7.085 / +7.085 +0.030 / +0.032
bist    slow    +0.482 / +0.415 +0.175 / +0.175
bist    typical +3.243 / +3.194 +0.105 / +0.102
bist    fast    +3.401 / +3.401 +0.037 / +0.036
tap     slow    +0.482 / +0.415 +0.175 / +0.175
tap     typical +3.243 / +3.194 +0.100 / +0.094
tap     fast    +3.413 / +3.411 +0.039 / +0.036
======= ======= =============== ===============

================================= ====================== ==========================
Figure                            R8 (1.0)               R13 (1.1)
================================= ====================== ==========================
clock pin slew, worst at typical  128.6 ps               118.5 ps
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
                                                         688 nets rerouted
================================= ====================== ==========================

The worst setup path at slow is the same as R11's, a FIFO read capture
register into the boundary (g_port[0].u_ram/capture_b_q[1] to
slot_centre_q[0][3], +0.415 ns), where spare flops moved the host's scan
load onto its net; no repair round had a setup violation to work on.

Views of R13, built by ``make eco-views`` into build/eco/views; the LEF,
Liberty, SDC and chain order are committed under views/. R13's own sign-off
compared its views with R12's and failed; with R13's committed,
``signoff run signoff/nacalar_cic.toml --only rebuilt`` in R13's clone
passed 10 of 10. The GDS and SPEF carry the date of the build.

====================== ============ ================================================================
File                   Bytes        SHA-256
====================== ============ ================================================================
nacalar_cic.gds        173,933,246  edee5ad49f75fbaa80e841f663494fb53d4a9275f632b426c3083c83b12ae5fd
nacalar_cic.v          8,829,041    197831be35793f10dc71f24e507a5b1e77bd8abf24ca1abf5be71e4a039ec9ee
nacalar_cic.pg.v       10,085,398   f1210999eacbe55c3ddac1870ffa961c26d7f51f60b602624b78a59b755d5e83
nacalar_cic_slow.spef  45,815,207   80accc73c3587edf99f1e9f063897b9578c1732ba1161488f848f5f0b90583b3
nacalar_cic_typ.spef   45,825,525   1250d28cc851bebf8975e4dd50e9b5de61209a6f60db354e98f75aaab1b4f895
nacalar_cic_fast.spef  45,841,984   c0d1b482ea46d4dff13b8dc54b3d4d1d33af66782008d1dc9149715c204f1558
====================== ============ ================================================================

Final-netlist simulations of R13's own checks: scan shift through all eight
chains (728 to 737 flops, 29,848 bits compared at the pins), xcheck from
test_mode_q at 0, x and 1, the TAP walk with tdo at high impedance in the 14
states outside Shift-IR and Shift-DR, and BIST through the TAP (0001 clean,
2e17 and 70e3 with the planted faults), each passing; every rejection failed
its damaged copy as it must.

Static drop under each mode's own load, ``make eco-power-modes NUM_CORES=2
POWER_JOBS=1`` on R13's final database, after R13 (each load a sign-off
run of power and ir in its own folder under build/eco/flow/power_modes),
against the 1.6% limit; about 28 minutes beside other work:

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
