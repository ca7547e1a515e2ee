Runs R8 and R9: closure and release 1.0
=======================================

Run R8 is ``make signoff NUM_CORES=12`` in a fresh clone of commit 80bf739
with an empty build folder. Against R7 (runs/route_r6.rst) it carries the
ECO stage's second round as a make stage (commits 74f88ec and e5df596) and,
under views/, the hand-off views of the layout that this commit's flow
builds. It stopped at the ECO stage and was resumed in the same clone at
commit 3a36505, as the next section says. Run R9 is the same command at
commit 3a36505 in a fresh clone with an empty build folder, started beside
R8's resumed part.

The ECO stage stopped on a failing slack run
--------------------------------------------

Synthesis to detailed routing repeated R7: the scan chain file of global
placement equals the one committed under views/ line for line, routing
ended with 0 router markers, 0 unrouted nets and two antenna rounds in
3,232 s, and sign-off's slack run of the routed database read the same
worst setup as R7's did before its ECO::

   fail setup/func/slow_1p08V_125C: -0.071915 ns (at least 0),
        u_core/u_fifo_bank/g_port[5].u_ram/capture_b_q[1]$_DFF_P_/Q
        to u_core/u_boundary/slot_centre_q[4][2]$_DFF_PN0_/D; 1 of 7041 endpoints miss
   SIGNOFF FAIL nacalar_cic (not signed off): 0 passed; failed: slack; not run: ...
   make[1]: *** [flow/finish.mk:42: build/flow/eco.odb] Error 1

The ECO stage runs ``signoff run --only slack`` on the routed database to
get sign-off's parasitics and worst slacks, and the recipe runs under
pipefail. While signoff/pending had a slack row, a failing slack run ended
SIGNOFF PARTIAL with exit 0; since that row went (R6h), a routed database
that misses setup, which is what the stage is there to repair, ends SIGNOFF
FAIL with exit 1 and stops the stage before any repair. R7 had passed the
stage under the old pending list. Commit 3a36505 lets the stage go on after
exit 1 only when the verdict names no other failed check and the report
and the slow and fast SPEF are there. On an empty layout folder the gate
stops as it must::

   SIGNOFF FAIL nacalar_cic (not signed off): 0 passed; failed: slack; not run: ...
   ECO: sign-off did not time the routed database (exit 1), see /tmp/ecotest/eco_signoff.log

The change is in the ECO recipe of flow/finish.mk, which no stage signature
hashes, so ``make route`` in the clone at 3a36505 found every stage through
routing up to date, and the same ``make signoff NUM_CORES=12`` was started
again there at 14:50. It built the ECO stage from R8's routed database, then
the GDS, the views, the whole sign-off and the project's own checks. The
first part took 6,139 s to the stop (routing 3,232 s of it).

The ECO stage of R8
-------------------

The correlation gate read all twenty figures equal to sign-off's::

   CORRELATION func slow setup: flow -0.0719 ns, sign-off -0.0719 ns, 0.0 ps apart
   CORRELATION capture slow hold: flow -0.1561 ns, sign-off -0.1561 ns, 0.0 ps apart
   CORRELATION shift fast hold: flow -0.0734 ns, sign-off -0.0734 ns, 0.0 ps apart

========================== =============================================== ==========
Session                    Result                                          Time
========================== =============================================== ==========
sign-off, slack only       setup -0.072 ns at slow (func, bist, tap), hold 281 s
                           -0.156 ns (shift and capture at slow)
round 1, setup             func 12 cells (-0.072 to +0.066 ns), bist 2,    140 s
                           tap 0
round 1, hold              shift 11 (slow) and 12 (fast), tap 1 (slow),    351 s
                           others 0
round 1, incremental route 74 nets changed, 38 new; 0 markers, 0 unrouted, 846 s
                           one antenna round
sign-off, slack only       every item passes: setup +0.066 ns, hold        234 s
                           +0.030 ns
round 2, design rules and  1 logic cell driving a net over its slew limit  35 s
clocks                     buffered, 9 clock pins over 190 ps at slow
                           buffered; 10 cells
round 2, setup             func, bist and tap: 0 cells                     84 s
round 2, hold              1 cell (shift, fast)                            359 s
round 2, incremental route 20 nets changed, 11 new; 0 markers, 0 unrouted, 511 s
                           no antenna round
========================== =============================================== ==========

These are the figures of the preview that views/ came from (the second
round run by hand on R7's database, below), cell for cell. The ECO stage,
the GDS with seal ring and fill (286 s), the layout picture and the final
netlist took 3,122 s together.

Views: one more fix before sign-off
-----------------------------------

``make views`` took 216 s. Sign-off's rebuilt check, run on its own before
the whole sign-off, passed 7 of 10 items: the LEF, the scan chain order and
the five SDC equal the committed ones, but all three Liberty files differ in
12 entries, the order of rst_n's six timing groups::

   fail views/nacalar_cic_slow.lib: 12 entries differ from build/flow/../views/nacalar_cic_slow.lib:
        nacalar_cic/rst_n/timing/related_pin (ring_clk against core_clk),
        nacalar_cic/rst_n/timing/rise_constraint/values (1.07935 against 2.08280), ...

rst_n has setup and hold arcs to core_clk, fe_clk and ring_clk, and
write_timing_model wrote them in another order than on the build that
views/ came from; sorted, the lines of each file are the same. Commit
4cc51df sorts each pin's timing groups (flow/views/lib_order.py, which
stops on braces that don't balance and on a group without a timing_type),
and commit 7c25749 holds the three Liberty files rebuilt that way from R8's
database; each equals the committed one of 80bf739 put in that order. The
whole sign-off, which had started, was stopped, the clone was brought to
7c25749, and ``make signoff NUM_CORES=12`` was started a third time. It
found the flow and views up to date (1 s and 2 s), and ran the sign-off and
the project's own checks.

R9 had been started at 3a36505; it was brought to 7c25749 while it routed,
before its views step. The two commits change only the Liberty writer and
views/, which no stage before the views reads.

Sign-off of R8
--------------

``signoff run signoff/nacalar_cic.toml -j 12 --record`` (inside make
signoff, 5,833 s, DRC 5,651 s of it) ends::

   SIGNOFF OPEN nacalar_cic (not signed off): 30 passed; open: routing;
   not applicable: frozen, levels, record

The one open item is routing:top_layer, the 'tool:' row: sign-off 1.6d
counts the same 74 bond-pad nets on TopMetal2 as before (core_clk at 442,
105 um first), and the routed wire on TopMetal1 and TopMetal2 is 0 um.
Worst slack of R8 in ns by mode and corner (setup, then hold); every TNS is
0 and no endpoint fails (runs/timing_modes.rst has the five worst paths of
each):

======= ================ ================ ================
Mode    slow             typical          fast
======= ================ ================ ================
func    +0.482 / +0.175  +3.243 / +0.100  +3.413 / +0.039
shift   +6.438 / +0.080  +6.850 / +0.087  +7.085 / +0.030
capture +3.370 / +0.080  +6.850 / +0.087  +7.085 / +0.030
bist    +0.482 / +0.175  +3.243 / +0.105  +3.401 / +0.037
tap     +0.482 / +0.175  +3.243 / +0.100  +3.413 / +0.039
======= ================ ================ ================

The worst setup path is a FIFO read capture register of g_port[2] to the
boundary's ``slot_wide_q[1]`` (+0.482 ns), and the worst hold +0.030 ns in
shift and capture at fast.

============== ====================================================================
Check          R8
============== ====================================================================
slack          99 of 99 items; recovery and removal met
clocks         43 of 43: worst clock pin 128.6 ps at typical (0 of 5,915 over
               150 ps); port skew met (fe_clk 0.262 ns against 0.5 at slow,
               core_clk in shift 0.297 ns against 1.2)
electrical     46 of 46: no slew, capacitance or fanout pin over
routing        0 router markers; only the 74 bond-pad nets ('tool:' row)
drc            no marker (1,034 Pad.fR markers inside the pads, black boxes, not
               counted)
lvs            25 of 25, passes
ir             1.18% (14.19 mV) at the BIST load, 109.66 mW (99.0 in the core)
rebuilt        10 of 10 views equal to the committed ones
others         lock, design, size, structure, equiv, rtl, antenna, placement,
               crossings, grid, bench (17 of 17), parasitics, coverage (99.26%
               lines, 94.99% branches), corners, power, macros, constrained,
               exceptions (56), sdc, gatesim, mutants (28 of 30, 20 of 20),
               goals and faults pass
============== ====================================================================

The project's own checks (make final-checks, beside the sign-off, 2,615 s)
pass 12 of 12, each rejection failing as it must on its damaged copy::

   PASS balance: chain lengths 725 725 724 724 725 724 725 724, 0.14% apart
   PASS lockups: 50 lockup latches, one at every change of tree
   scan_sim: 5 patterns, 8 chains of 724 to 725 flops, 29496 bits compared at the pins
   SCAN SIM PASS
   XCHECK PASS: IDCODE 1c1c0001, 850 out_clk edges, 59 link words other than idle
   clean: BIST_STATUS 0001
   FIFO 6 bit 17 stuck at 0 at 5C: BIST_STATUS 2e17
   output buffer port B bit 12 stuck at 1 at E1: BIST_STATUS 70e3
   BIST NETLIST PASS
   PASS utilization: 53.0% from routed cells and macros (placed now: 53.0%)
   PASS layers: signal shapes above Metal5: 0
   PASS share: 403 hold buffers, 6660.7 of 713824.9 um2, 0.93% of the cell area, limit under 8%
   POWER LOADS PASS: the heaviest of full, shift, bist is bist (mode bist, run test=bist) with 98.969 mW in the core, 109.658 mW in all

=================== ================== ================== ==================
Figure              R6                 R6h (by hand)      R8
=================== ================== ================== ==================
setup, slow, func   +0.552 ns          +0.551 ns          +0.482 ns
setup TNS           0                  0                  0
hold, worst         +0.032 ns          +0.032 ns          +0.030 ns
clock pins > 150 ps 10 (205 ps)        0 (147.5 ps)       0 (128.6 ps)
slew / cap pins     4 / 2              0 / 0              0 / 0
DRC, LVS            clean, passes      clean, passes      clean, passes
IR at BIST load     1.18%              1.18%              1.18%
cells, area (um2)   42,457, 728,558    --, 728,834        41,029, 713,825
utilization         53.5% of 1,705.0   53.5% of 1,705.0   53.0% of 1,705.0
hold buffers        0.79%              0.79%              0.93%
wire, vias          2.88 m, 310,769    --                 2.65 m, 296,612
sign-off verdict    FAIL (stale row)   OPEN, 'tool:' row  OPEN, 'tool:' row
=================== ================== ================== ==================

R8's core is 1,704.96 x 1,704.78 um in a die of 2,680 um; the cell count
is of standard cells besides fillers and taps.

Power and drop by mode
----------------------

``make power-modes`` on R8's final database (4 cores, beside R8's sign-off
and the first release run, about 48 minutes) ran each mode's own load as a sign-off run of power
and ir in its own folder; all pass against 1.6%:

======== ==================== ============ ======== ======== ========
Load     Run                  Core         Total    VDD      VSS
======== ==================== ============ ======== ======== ========
full     func, test=workload  65.3 mW      115.0 mW 0.757%   0.842%
shift    shift, scan_shift    29.2 mW      46.5 mW  0.301%   0.331%
capture  capture, 14,000      28.4 mW      32.4 mW  0.319%   0.349%
         capture cycles
bist     bist, test=bist      99.0 mW      109.7 mW 1.073%   1.183%
tap      tap, test=tap        65.3 mW      115.0 mW 0.757%   0.842%
======== ==================== ============ ======== ======== ========

These are the figures of the same command on the preview R7p, to the
first decimal.

Stages of R8
------------

======================== ========== ==========================================
Stage                    Time       Result
======================== ========== ==========================================
synthesis                1,073 s    30,866 logic cells, 5,913 registers
floorplan, scan, grid    14 s       core 1,705.0 um, die 2,680 um
global placement         332 s      timing- and routability-driven
detailed placement       77 s
clock trees and repair   1,156 s    balanced trees, setup, hold in five modes
                                    at slow and fast
global route and repair  467 s      -1.621 / -46.2 ns to +0.058 ns, 338 + 15
                                    buffers
detailed route           1,777 s    markers left to the antenna rounds
two antenna rounds       943 s      no marker, no antenna violation
sign-off slack, stopped  248 s      the stop described above (first part,
                                    6,139 s in all)
ECO stage                2,818 s    two rounds, as in the table above
GDS, seal ring, fill     304 s      with the layout picture and 6_final.v
views                    216 s      and 103 s again for the sorted Liberty
sign-off                 5,833 s    OPEN, beside the own checks (2,615 s)
three make signoff parts 15,313 s   6,139 + 3,338 + 5,836 s
======================== ========== ==========================================

Release run
-----------

A first ``signoff run signoff/nacalar_cic.toml --release -j 6`` in R8's
clone at 7c25749, started beside R8's sign-off, ended in 2,520 s::

   FAIL  record       24 of 27 items passed, 0 s
        fail cell_area_um2: 7.1382e+05, recorded as 7.2883e+05 (within 1.46e+04)
        fail excepted_endpoints: 16280, recorded as 16312 (within 0.02)
        fail wire_length_um: 2.647e+06, recorded as 2.8805e+06 (within 5.76e+04)
   SIGNOFF FAIL nacalar_cic (not signed off): 30 passed; failed: routing, record;
   not applicable: frozen, levels

The record it compared was R6h's, since R8's was not committed yet, and
under --release the open routing row counts as failed. Its DRC ran without
the kit's extra rules (sign-off's note: a release of over 10,000 cells).
Commit c1748c4 holds R8's record, and the release run was started again in
the clone at c1748c4 with ``-j 12``, beside R9. It ended in 2,771 s::

   FAIL  routing      5 of 6 items passed, 1092 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF FAIL nacalar_cic (not signed off): 31 passed; failed: routing;
   not applicable: frozen, levels

The one failed item is the 'tool:' row's top_layer count, which --release
does not let stand open.

Run R9
------

R9 is ``make signoff NUM_CORES=6`` in a fresh clone of 3a36505 with an
empty build folder, started at 14:51 beside R8 at a lower priority, and
brought to 7c25749 during its routing, before its views. Its build went
through in one invocation: 10,632 s to the GDS, final netlist and picture,
then ``make views`` in 298 s. It repeats R8 exactly. Sign-off's slack run
of its routed database read the same -0.072 ns, its final DEF, netlists
and scan chain order equal R8's byte for byte, its SPEF at slow equals
R8's but for the ``*DATE`` line, and its GDS differs from R8's only in the
date fields of 372 BGNLIB and BGNSTR records of 14,196,651. Its committed
views are equal to the rebuilt ones (LEF, three Liberty files, five SDC,
chain order). So the SHA-256 of the GDS and the SPEF in the release notes
hold for R8's files only; a rebuild of the same layout gives the same
content with other dates. R9's whole sign-off (``-j 6 --record``, 5,476 s)
ends like R8's, with the same figures (its runs/signoff.csv equals R8's
line for line) and the own checks 12 of 12 (2,198 s)::

   SIGNOFF OPEN nacalar_cic (not signed off): 30 passed; open: routing;
   not applicable: frozen, levels, record
   make signoff : 16406 s, exit 0

So one ``make signoff`` invocation in a fresh clone, with only the views'
Liberty writer and views/ changed under it before its views step, built
release 1.0's layout and ended SIGNOFF OPEN with only the 'tool:' row, in
16,406 s at NUM_CORES=6 beside other runs.

The preview R7p: the second round on R7's database
--------------------------------------------------

R7 had ended its first ECO round with setup met by +0.066 ns, 7 clock pins
over 150 ps (259 ps at worst) and 3 slew pins. The slew pins and the worst
setup path were one net::

   u_core/u_boundary/_1949_/Y (sg13g2_o21ai_1)   cap 0.225 pF   slew 3.327 ns
   u_core/u_boundary/slot_centre_q[4][2]$_DFF_PN0_/D           slew 3.331 ns (at most 2.507)

An o21ai_1 drove 222 fF of routed wire to a boundary flop 212 um away. The
second round as it stood at 74f88ec only upsized buffers, and the library
has no larger o21ai, so the round left the net alone. Since e5df596 a logic
cell that drives a net over its slew limit drives it through a buf_4
placed beside it. The buffer is inserted after the driver, so the net keeps
its name and sign-off's parasitics on the buffer's side and the logic cell
gets a short net of its own; the other way round, the cell kept the stale
222 fF in the session and the path read -0.160 ns.

That round ran by hand from the committed scripts on R7's final database,
with sign-off's parasitics of it (12 threads, as the make stage does):

========================== ===================================================
Session                    Result
========================== ===================================================
design rules and clocks    1 logic cell buffered, 9 clock pins over 190 ps at
                           slow buffered; 10 cells
setup, func, bist, tap     +0.483 ns read before repair, no cell added
hold, five modes, two      1 cell (shift, fast)
corners
incremental route          434 s; 0 router markers, 0 unrouted nets, no
                           antenna round
========================== ===================================================

Sign-off's ``--only slack,clocks,electrical`` on the result passed every
item: setup +0.482 ns at slow in func, bist and tap, hold +0.030 ns (shift
and capture at fast), the worst clock pin 128.6 ps at typical, and no slew
or capacitance pin over.

Why views/ could be committed ahead
-----------------------------------

The stages repeat exactly at a fixed thread count, and R7's stages also
repeated at another: global placement at 12 threads gave a database
identical to R7's at 6, and the clock tree stage's repair logs matched line
for line. So commit 80bf739 held views built from the hand-run second round
above. R8, on another machine, bore that out for the LEF, the SDC and the
scan chain order, and for every Liberty figure; only the order of rst_n's
timing groups differed, which lib_order.py now fixes.
