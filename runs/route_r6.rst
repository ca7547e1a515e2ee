Runs R6 and R7: the frozen RTL through closure
===============================================

Run R6 is one ``make signoff NUM_CORES=8`` in a fresh clone of commit
4e25e95 with an empty build folder. Against R4 it carries the sorter's
gather split over stages 3 and 4, the core side fixed at 1,705 um, wire
parasitics fitted to sign-off's extraction, slew and capacitance margins in
the repair at global route, port registers kept off the per-pin clock
buffers, and the ECO on sign-off's own parasitics with its correlation
gate and incremental route. Run R7 is the same command at commit aabbf9a,
which adds timing-driven global placement. The two shared the machine.

Setup closes
------------

Three causes kept the sorter at -2 to -3 ns after routing, and each got
its own fix.

The estimates were kind. The platform's layer figures gave Metal2 to Metal5
0.6 to 2.5 ohm/um and vias 2 ohm a cut, where the kit's extraction gives
0.44 ohm/um and 20 ohm. On R5 the repair at global route saw +0.037 ns
where sign-off saw -2.084 ns. With the fitted figures
(runs/rc_calibration.rst) R6's global route read the misses, and repair
had something to work on::

   worst slack max -2.397      global route, before repair
   tns max -83.103
   [INFO RSZ-0038] Inserted 415 buffers in 363 nets.
   worst slack max 0.013       after repair

The crossbar was wide. Stage 3 now ORs each block of eight slots into a
registered partial per rank and stage 4 merges the four blocks, so no OR
spans the sorter (runs/sorter_unit.rst).

The ECO timed other delays than sign-off. It now reads sign-off's SPEF
with sign-off's divider, and before any repair every mode at slow and fast
must agree with sign-off within 50 ps. On R6's routed database all twenty
readings agreed to the picosecond::

   CORRELATION func slow setup: flow 0.5529 ns, sign-off 0.5529 ns, 0.0 ps apart
   CORRELATION shift fast hold: flow -0.0135 ns, sign-off -0.0135 ns, 0.0 ps apart

The gate stops the stage on a mismatch. Against another run's report it
stopped 1,096 ps apart, and on R4's own SPEF it stopped on the names.

Routed and before the ECO, R6 met setup in every mode and corner, +0.553 ns
at slow in func, bist and tap, with the worst path now in the collector
(``block_valid`` to ``slot_stubs[70]``). The ECO had little left: 15 cells
for design rules and hold, 46 nets rerouted, no router marker.

Sign-off of R6
--------------

``signoff run signoff/nacalar_cic.toml -j 8 --record`` ended SIGNOFF FAIL
with 25 checks passed. The only failed item is the pending row for slack,
which sign-off wants removed now that nothing fails under it. Open are
routing (the 74 bond-pad nets, a 'tool:' row), clocks and electrical.
runs/signoff.csv is this run's record.

Worst slack of R6 in ns by mode and corner (setup, then hold). Every TNS
is 0.

======= ================ ================ ================
Mode    slow             typical          fast
======= ================ ================ ================
func    +0.552 / +0.118  +3.232 / +0.122  +3.398 / +0.048
shift   +6.396 / +0.085  +6.825 / +0.091  +7.071 / +0.032
capture +2.668 / +0.085  +6.591 / +0.091  +7.071 / +0.032
bist    +0.552 / +0.245  +3.177 / +0.122  +3.352 / +0.048
tap     +0.552 / +0.118  +3.232 / +0.122  +3.398 / +0.048
======= ================ ================ ================

============== ====================================================================
Check          R6
============== ====================================================================
slack          met in every mode and corner; fails only on the stale pending row
clocks         10 of 5,903 clock pins over 150 ps at typical, worst 205 ps on a
               FIFO read capture register (g_port[5] ``capture_b_q[12]``); every
               port skew item passes (capture core_clk 0.268 ns against 0.6)
electrical     4 slew pins at slow (0.602 ns against 0.595 on bit 5 of the BIST
               address of g_port[5] and g_port[7]) and 2 capacitance pins
               (346 fF on a buf_1 against 300, 66.4 fF on an SRAM data output
               against 64)
routing        no marker; the 74 bond-pad nets on TopMetal2
drc, lvs       no marker (1,034 Pad.fR markers inside the pads not counted);
               LVS passes
ir             1.18% (14.2 mV) at the BIST load of 111.5 mW, 100.8 mW in the core
others         design, size, structure, equiv, rtl, antenna, placement,
               crossings, grid, bench, parasitics, coverage, corners, power,
               macros, constrained, exceptions, sdc, gatesim, mutants, goals and
               faults pass
============== ====================================================================

=================== ================== ================== ==================
Figure              R4                 R5 (routed)        R6
=================== ================== ================== ==================
setup, slow, func   -3.180 ns          -2.084 ns          +0.552 ns
setup TNS, func     -127.9 ns          -48.2 ns           0
hold, worst         +0.036 ns          -0.265 ns          +0.032 ns
clock pins > 150 ps 13                 6                  10
slew / cap pins     113 / 36           440 / 142          4 / 2
IR at BIST load     1.36%              --                 1.18%
cells, area         42,534, 671,938    41,769, 690,272    42,457, 728,558
utilization         53.7% of 1,670.9   54.1% of 1,674.7   53.5% of 1,705.0
=================== ================== ================== ==================

R4 is after its ECO, R5 before any ECO, R6 after the ECO, all by sign-off.
R6 has 5,796 scan flops in eight chains of 723 to 726 (0.41% apart), 38
lockup latches, 351 hold buffers (0.79% of the cell area), 2.88 m of wire
and 310,769 vias.

Stages of R6
------------

======================== ========== ==========================================
Stage                    Time       Result
======================== ========== ==========================================
synthesis                1,021 s
floorplan, scan, grid    13 s       core 1,705.0 um, die 2,680 um
global placement         226 s      routability-driven
detailed placement       142 s      setup +0.016 ns (estimates)
clock trees and repair   1,408 s    setup +0.055 ns, hold +0.050 ns
global route             244 s      no overflow, 3.71 m
repair at global route   373 s      -2.397 to +0.013 ns
detailed route           1,709 s    34 markers left to the antenna rounds
two antenna rounds       1,075 s    no marker, no antenna violation
ECO                      1,828 s    sign-off timing 373 s, correlation,
                                    15 cells, 46 nets rerouted in 540 s,
                                    one antenna round
GDS, seal ring, fill     240 s
whole build              8,348 s
sign-off                 6,210 s    DRC 6,086 s of it, beside R7
make signoff             14,558 s   exit 1
======================== ========== ==========================================

The project's own checks did not run inside R6's ``make signoff``. The ECO
route script was replaced in R6's clone while the run was in placement, by
the fix of commit f50db6a for nets that repair makes (it gives each of them
guides; R5's test had left 90 unrouted). The build used the new script,
but the stage signatures had been taken at the start, so the checks'
``make``, started after the build, saw a new ECO signature and began the
ECO again. That was stopped before it wrote anything sign-off reads, and
the twelve checks then ran one make target at a time on a copy of R6's
final database and netlist: all pass, and each rejection fails as it must
(scan shift 29,504 bits at the pins over eight chains, BIST through the TAP
with two planted faults caught, floorplan and layer rules, hold share
0.79%, BIST the heaviest load at 100.8 mW in the core, full load 65.9 and
shift 29.7).

Two more ECO rounds (R6e and R6f)
---------------------------------

The clock and electrical misses of R6 appeared after the first round's
repair: routing lengthened some leaf nets and the antenna diodes loaded
some signal nets. A second round on sign-off's parasitics of R6's final
database buffered the 17 clock pins over 190 ps at slow (sign-off's 150 ps
at typical read about 205 ps at slow) and ran repair_design with a 10%
margin, 21 cells in all, then hold in every mode and corner (nothing to
add), and rerouted the 36 changed nets (R6e). Sign-off (``--only
slack,clocks,electrical``) then passed every clock item, and the slew pins
were gone, but two things were not right::

   fail setup/bist/slow_1p08V_125C: -0.49521 ns, u_core/u_bist/bist_memory_enable$_DFFE_PN0P_/Q
        to u_core/u_fifo_bank/g_port[1].u_ram/u_macro/A_BIST_MEN
   fail capacitance/func/slow_1p08V_125C: 3 pins over; worst fanout8940/X 348.2 fF (at most 300)

The new nets have no parasitics until they are routed, and repair_design
can't split a net it has no wire estimate for (RSZ-0075). A third round
(R6f) repaired setup in func, bist and tap (one cell: -0.287 to +0.517 ns
in func), resized the buf_1 drivers still over their limit to buf_4, ran
hold again and rerouted 4 nets. The ECO stage of the flow now runs this
second round itself (commits b2816a3, 7a14cf6, 1bf1627), as design rules
and clock pins, then setup, then hold; that sequence has not run as a make
stage yet. R6e and R6f ran by hand from those scripts on copies of the
final database, so they are no clean-checkout runs.

Sign-off's ``--only slack,clocks,electrical`` on R6f:

============== ====================================================================
Check          R6f
============== ====================================================================
slack          func, shift, capture and tap met (+0.128 ns at slow in func), hold
               met everywhere (+0.033 ns); bist -0.029 ns at slow on one endpoint,
               ``bist_memory_enable`` to g_port[1]'s ``A_BIST_MEN``
clocks         every item passes: no clock pin over 150 ps, port skew met
electrical     no slew pin; 2 capacitance pins at slow, 321.6 fF on a buffer
               that the third round's repair made (against 300) and 66.4 fF on
               g_port[2]'s SRAM output ``B_DOUT[4]`` (against 64)
============== ====================================================================

A fourth round by hand (R6g) buffered the SRAM output at its pin, repaired
setup with 0.1 ns in hand (SETUP_MARGIN) and rerouted 5 nets. It made the
BIST enable worse, not better::

   fail setup/bist/slow_1p08V_125C: -0.86738 ns (at least 0), u_core/u_bist/bist_memory_enable$_DFFE_PN0P_/Q
        to u_core/u_fifo_bank/g_port[1].u_ram/u_macro/A_BIST_MEN; 5 of 6123 endpoints miss

That net runs from the BIST controller to eighteen SRAM pins across the
core. Every round rebuffers or resizes it while the cells it has just made
are timed with no wire, since sign-off's SPEF and placement estimates
can't be mixed in one session (EST-0104), and the routed result then
differs by up to 0.9 ns from what the round saw. More rounds of this kind
don't converge on such a net. The repair has to see its wire: either
estimate the new nets (a session on global-route estimates for the nets
that changed) or keep the net out of post-route repair and size it at
global route with the margins of the first repair. Neither has been tried
yet. R6f is the best of the hand rounds and R6 the last clean run; none of
the hand rounds has a DRC, LVS or whole sign-off.

The second round by local fixes (R6h)
-------------------------------------

The ECO stage's second round now makes only local changes (commit
74f88ec): the driver of a net over its slew limit takes the next buffer
size, a buf_1 or buf_2 over its capacitance limit takes buf_4, an SRAM
output over its 64 fF gets a buffer at the pin, each clock pin over 190 ps
at slow gets a buffer beside it, and then repair_timing alone repairs
setup with 0.1 ns in hand, with hold after it. R6h ran that round by hand
from those scripts on R6's final database, with sign-off's parasitics of
it: 1 driver upsized, 1 buffer resized, 1 SRAM output and 17 clock pins
buffered, no setup or hold repair needed, 34 nets rerouted in 452 s with
no marker and no antenna round.

Sign-off's ``--only slack,clocks,electrical`` on R6h passed every item
but the pending rows of clocks and electrical, which nothing failed under
any more. Worst slack in ns (setup, then hold), TNS 0 everywhere:

======= ================ ================ ================
Mode    slow             typical          fast
======= ================ ================ ================
func    +0.551 / +0.120  +3.233 / +0.122  +3.398 / +0.048
shift   +6.396 / +0.090  +6.825 / +0.093  +7.071 / +0.032
capture +2.671 / +0.090  +6.592 / +0.093  +7.071 / +0.032
bist    +0.551 / +0.245  +3.177 / +0.122  +3.352 / +0.048
tap     +0.551 / +0.120  +3.233 / +0.122  +3.398 / +0.048
======= ================ ================ ================

The worst clock pin is 147.5 ps at typical (R6: 205 ps), no slew or
capacitance pin is over, and capture's core_clk port skew is 0.266 ns
against 0.6.

The whole sign-off of R6h (``signoff run signoff/nacalar_cic.toml -j 14
--record`` from the checkout of commit 3e83c00, about 4,150 s) ends::

   SIGNOFF OPEN nacalar_cic (not signed off): 30 passed; open: routing;
   not applicable: frozen, levels, record

The one open item is routing:top_layer, the 'tool:' row. DRC has no marker
(1,034 Pad.fR markers inside the pads not counted), LVS passes, the static
drop is 1.18% (14.2 mV) at the BIST load of 111.6 mW, and the rebuilt
views, lock, equivalence, RTL comparison, gatesim, mutants, bench,
coverage and faults pass. runs/signoff.csv is now R6h's record, and
runs/timing_modes.rst and runs/exceptions.rst are written from it. The
project's own checks pass 12 of 12 on R6h's final database and netlist,
each rejection failing as it must: chains of 723 to 726 flops with 38
lockup latches, scan shift of 29,504 bits, BIST through the TAP, floorplan
and layer rules at 53.5% on the 1,705.0 um core, hold buffers 0.79% of
728,834 um2, and BIST the heaviest load at 100.9 mW in the core.

R6h is R6's clean-checkout build with the second ECO round run by hand from
the committed scripts, not one ``make signoff``. A clean run of a commit
that holds the round (74f88ec or later) is the step left for closure.

Hand-off views of R6
--------------------

``make views`` (flow/views.mk, commit 6a76be3) wrote the views from R6's
final database, and later from R6h's; R6h's small ones are committed under
views/, and sign-off's rebuilt check passes 10 of 10 on them in R6h's
sign-off. The large ones of R6:

====================== ============ ================================================================
File                   Bytes        SHA-256
====================== ============ ================================================================
nacalar_cic.gds        171,538,782  3c23bdd5f94df55a20e76a5b5dad6afd6fbae2f54e31d69b8ff10d8f6d58443c
nacalar_cic.v          8,878,629    ce05a53219bf2a6c4d33b0e601f80d454a3f064f7040f4c04c736a2b1fe18158
nacalar_cic.pg.v       10,158,986   7b5def84d66d514b18608870332007c024cb2211135cbf9d2a167097f657567a
nacalar_cic_slow.spef  47,262,139   f89842f9c5f6f391aac67b6d08f62f5d8098e118f9c55f7a4fc2a436f315f0e5
nacalar_cic_typ.spef   47,272,586   0135e5431ae1f5a72eb04802b7bdaf38b25e98ceb3e069a5e173f6f4a780eb1d
nacalar_cic_fast.spef  47,290,906   63025de976b7aa33b76c4d74e1106b743781e54c65b6ace5d84bcdb8b1dd996d
====================== ============ ================================================================

Run R7: timing-driven placement
-------------------------------

R7 places timing- and routability-driven (commit aabbf9a). The placer's
rebuffering had aborted in OpenSTA on the divider's output net, which is
data and also the source path of half_clk and out_clk, so the four
clock-root cells and their nets are now dont_touch while it runs. Run P4
tried it on R5's grid database and judged it at global route without
repair: worst setup -3.360 to -2.833 ns, TNS -445.7 to -58.5 ns, the
sorter -3.360 to -0.186 ns, overflow 136 to 0 and wire 4.03 to 3.26 m. A
region for the sorter and collector made things worse in each of three
forms and was left out. Against R6 at the same stage:

====================== ================ ================
Figure                 R6               R7
====================== ================ ================
detailed placement     +0.016 ns        +0.502 ns
global route, before   -2.397 / -83.1   -1.621 / -46.2
repair (WNS / TNS)
global route wire      3.71 m           3.45 m
routed, before ECO     +0.553 ns        -0.072 ns
(sign-off, func slow)
hold before ECO        -0.0135 ns       -0.156 ns
after ECO              setup met        setup met
clock pins > 150 ps    10 (205 ps)      7 (259 ps)
slew pins at slow      4                3 (3.33 ns on a boundary flop's D)
====================== ================ ================

Timing-driven placement gives the repair at global route much less to do,
but after routing R7 came out slightly worse than R6 before its ECO, and
the ECO closed both. One sample of each is no ranking: the placer's
trajectories differ by about 1.6 ns at global route from run to run.
R7's own checks passed 12 of 12 (3,243 s). Its sign-off was stopped in
DRC, after every other check had reported, to free the machine for R6f:
setup met at +0.066 ns (slow, func, bist and tap) and hold at +0.030 ns,
LVS, IR, equivalence, the RTL comparison, gatesim and mutants pass, and
clocks and electrical are open as in the table. R7 has no DRC verdict.

Not run
-------

The ECO stage's second round as a make stage, and ``make signoff`` from a
clean checkout of a commit that holds it. No run of this record shows a
whole sign-off with nothing open: R6h's has only the 'tool:' row open, on
a database finished by hand. Release 1.0 has not been cut.
