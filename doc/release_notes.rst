Nacalar-CIC release notes
=========================

Release 1.1
-----------

Release 1.1 is the commit that records run R11, whose flow, constraints and
views are those of commit 28f8348, where R11 ran. It is release 1.0 with a functional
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

Run R11 (runs/route_r10.rst) built the ECO, GDS and views with ``make
release-1.1 eco-views`` and then ran ``make signoff NUM_CORES=12`` at
commit 28f8348, in a checkout whose build folder holds run R8's release 1.0,
whose netlists pass the SHA-256 check of eco/release_1.0.sha256. The second
command found the build up to date and ran the sign-off beside the own
checks. A one-invocation run from a fresh clone was not made for 1.1: run
R10 rebuilt release 1.0 that way (8,191 s, netlists equal to R8's) and was
stopped at the ECO, whose netlist edits failed equivalence at the time.

=================================================== ============================================ ==========
Step                                                Verdict                                      Time
=================================================== ============================================ ==========
``make signoff NUM_CORES=12``, R11                  SIGNOFF OPEN: 30 passed; open: routing,      4,348 s
                                                    electrical; not applicable: levels, record;
                                                    own checks 11 of 12, so make exits 1
=================================================== ============================================ ==========

``make release-1.1`` took 3,631 s for the ECO stage with its two rounds,
the GDS and the picture, and again 768 s once the scan enable sizing was
added, for that step, its route and a new GDS, on 12 threads beside other
work. The sign-off took 4,343 s (DRC 4,087 s), the own checks 2,186 s beside
it.

Open rows
~~~~~~~~~

========================== ==========================================================================
Row                        Reason
========================== ==========================================================================
routing:top_layer          tool: as in release 1.0, the 74 bond-pad nets on TopMetal2; R11's routed
                           wire on TopMetal1 and TopMetal2 is 0 um and the project's layer rule reads
                           0 signal shapes above Metal5
electrical:capacitance/*   tdo's tri-state pad, which F1 needs, sees the board's 10 pF and its own
                           0.345 pF, 10.35 pF at slow, where every tri-state pad of the kit is
                           characterized to 10 pF; no other pin is over its limit
power-loads                the own check's shift load gives no power figure, since test=scan_shift
                           now ends with the traffic of F4's session at 7.5 ns and sign-off's power
                           check takes that as the run's period; BIST stays the heaviest load
========================== ==========================================================================

Figures of R11
~~~~~~~~~~~~~~

Sign-off, every TNS 0 and no failing endpoint; worst slack in ns, setup then
hold (runs/timing_modes.rst):

======= ================ ================ ================
Mode    slow             typical          fast
======= ================ ================ ================
func    +0.395 / +0.176  +3.184 / +0.094  +3.411 / +0.039
shift   +6.437 / +0.067  +6.849 / +0.094  +7.085 / +0.031
capture +3.369 / +0.067  +6.849 / +0.094  +7.085 / +0.031
bist    +0.395 / +0.176  +3.184 / +0.106  +3.402 / +0.036
tap     +0.395 / +0.176  +3.184 / +0.094  +3.411 / +0.039
======= ================ ================ ================

Worst clock pin 118.5 ps at typical; no slew or fanout pin over its limit and
one capacitance pin (u_pad_tdo/pad, open above); DRC no marker, LVS passes;
static drop 1.19% (14.23 mV) at the BIST load of 110.1 mW; 41,671 standard
cells, 722,877 um2, 53.3% of the 1,705.0 um core in a die of 2,680 um; hold
buffers 0.93% of the cell area; spare cells 416 (7,258 um2, 1.01% of the cell
area) with 128 tie cells. [frozen]: 616 cells added, 1 removed, 2 resized, 1
moved (excepted), 714 nets rerouted.

Views of R11, built by ``make eco-views`` into build/eco/views; the LEF,
Liberty, SDC and chain order are committed under views/ and sign-off's
rebuilt check held them equal (10 of 10). The GDS and SPEF carry the date of
the build.

====================== ============ ================================================================
File                   Bytes        SHA-256
====================== ============ ================================================================
nacalar_cic.gds        173,935,162  032532e9c9666502bc15d6309219b7f38c3163c288eb19b57814e83914d4c992
nacalar_cic.v          8,829,649    666d4f4d3fae843862e1a7f5d359239c7d4d7ae5d992ea11e1569200b8dab3cd
nacalar_cic.pg.v       10,086,426   3b98a5b646ad4dda0f0ca57b3c8f0d93aa02026176efe4a1cdaaf95800432047
nacalar_cic_slow.spef  45,822,774   b501345c8586bd13fd10443d9936114cfde854b41a0f0c11364ba2869d625681
nacalar_cic_typ.spef   45,833,153   759dc90de36fc0c50a96d497647bbca4a2b6a21569a59ba9d097744f3e041f75
nacalar_cic_fast.spef  45,849,598   a06d23e7484fbcf80ca2ef96cdda03c0c93197cd09768c676afdde8ff9592fe4
====================== ============ ================================================================

Final-netlist simulations of R11's own checks: scan shift through all eight
chains (728 to 737 flops, 29,848 bits compared at the pins), xcheck from
test_mode_q at 0, x and 1, the TAP walk with tdo at high impedance in the 14
states outside Shift-IR and Shift-DR, and BIST through the TAP (0001 clean,
2e17 and 70e3 with the planted faults), each passing; every rejection failed
its damaged copy as it must. Power of each mode's own load (make
power-modes) was not run on R11.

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
