Runs R10 and R11: the functional ECO of release 1.1
====================================================

Release 1.1 fixes review findings F1 to F4 and F6 (doc/design_review.rst) by
an ECO on release 1.0's routed database. rtl/, sdc/ and the stages of flow/
stay as release 1.0 built them. eco/rtl.patch and eco/tb.patch carry the RTL
and bench changes, which make eco-sources applies to copies in
build/eco/src, eco/sdc holds the constraints of 1.1, and one make stage
(eco/eco.mk) edits, places, routes and repairs release 1.0's final database
in build/eco/flow. signoff/nacalar_cic.toml signs 1.1, with a [frozen]
table whose start is release 1.0's final database, and
signoff/release_1.0.toml keeps 1.0's configuration for 1.0's own ECO stage.

Run R10 is ``make signoff NUM_CORES=10`` in a fresh clone of commit 2294d5d
with an empty build folder. It rebuilt release 1.0 in one invocation in
8,191 s, and both final netlists equalled those of the release notes::

   build/views/nacalar_cic.v: OK
   build/views/nacalar_cic.pg.v: OK
   make --no-print-directory release-1.0 : 8191 s, exit 0

The clone was brought to later commits while release 1.0 built, as the ECO
stage was worked out beside it on R8's build of release 1.0. R10 was
stopped at the start of its 1.1 part, because that stage's netlist edits had
just been found to fail the equivalence check (below). Its release 1.0
stages had not changed, but the fix to flow/eco_parasitics.tcl changed the
signature of 1.0's ECO stage, so a second invocation would have rebuilt it.

Run R11 is the release build of 1.1. It is ``make release-1.1 eco-views``
and then ``make signoff NUM_CORES=12`` at commit 28f8348, in the
project's checkout, whose build folder holds run R8's release 1.0 (the
netlists of the release notes; the same SHA-256 check passes). The second
command found the ECO, GDS and views up to date and ran the whole sign-off
beside the project's own checks.

What each finding's test shows
------------------------------

Each fix has a test that fails on release 1.0 and passes on 1.1. The 1.0
runs use release 1.0's RTL (signoff/release_1.0.toml), its synthesized
netlist and R8's final database, with 1.1's bench or scripts.

F1, tdo at high impedance. The bench's TAP walk fails on 1.0's RTL in every
run, and the final-netlist walk of scripts/bist_netlist in 14 of the 16
states::

   BENCH FAIL tdo drives 0 in TAP state TEST_LOGIC_RESET, where it must be at high impedance
   TAP WALK FAIL: tdo wrong in 36 cycles, in 14 of the 16 states

F2, power-up with TCK stopped. Under gatesim from all ones (test_mode_q at
1), test=chip_reset on 1.0's netlists sends no block while TCK is stopped
after rst_n, and the four-state xcheck leaves every TAP register unknown
from test_mode_q at x::

   NOTE 13356.300 ns: 0 blocks sent on the link in 12000 ns after rst_n rose with TCK stopped
   XCHECK FAIL: 2 of 3 runs (69 of 69 TAP registers unknown from x; test_mode_q 1 from 1)

F3, scan_en timed. release 1.0's constraints hold scan_en by case analysis,
and make reports on R8's sign-off stops::

   pin_timing: FAIL scan_en (fe1_data[1]) is held constant by case analysis in shift, so no path into the SCE pins is timed

F4, BIST pins after a scan session. test=scan_shift loads every chain with
ones and leaves test mode without an rst_n pulse. On 1.0's final netlist
under gatesim, from every start::

   ERROR 1399.250 ns: FIFO 4 port A runs on its BIST pins outside BIST mode
   NOTE 716191.100 ns: 0 blocks written and 0 sent after test mode was left without rst_n

F6, the tdo strobe. bist_netlist strobes at 90 ns and compares a copy of tdo
delayed to the budget's 55 ns. With the old 50 ns strobe it fails::

   tdo strobed at 50.0 ns reads 1 with the earliest board timing and 0 with the latest
   BIST NETLIST FAIL: watchdog

On 1.1 each of these passes. R11's sign-off passes the bench (17 of 17) and
gatesim (24 of 24 items, the twelve runs on the synthesized and final
netlists from three random starts and all ones), and its own checks give::

   TAP WALK PASS: 16 states, tdo at high impedance in 36 cycles outside Shift-IR and Shift-DR, driven in 6 cycles inside
   XCHECK PASS: 3 runs
   scan_sim: 5 patterns, 8 chains of 728 to 737 flops, 29848 bits compared at the pins
   BIST NETLIST PASS

and make reports finds scan_en timed at every one of the 5,860 scan enable
pins in shift and capture (runs/pin_timing.rst).

The ECO stage
-------------

eco/edit.tcl makes every netlist edit in one session on release 1.0's final
database. It takes the fillers out, makes the new cells, legalizes them with
every start cell locked, and writes the database for flow/eco_route.tcl,
which reroutes only the nets whose pins changed. The repair rounds of
release 1.0's ECO stage then run on sign-off's parasitics (flow/eco.tcl and
flow/eco_route.tcl, through eco/session.tcl, which hands them eco/sdc in
place of sdc/), and a last step sizes the scan enable tree's buffers for
shift. The stage is split in make targets, so that a change of constraints
reruns only the rounds.

- F2: an sg13g2_nand2b_1 gives test_mode_q's reset pin rst_n or not tms.
  The tie cell that held that pin high goes.
- F1: the tdo pad becomes sg13g2_IOPadTriOut30mA in place (same name, place
  and orientation; the masters differ in pin count, so the cell is made
  again), and tdo_enable_q takes the 53-gate cone that synthesis of the 1.1
  RTL gives it, copied by eco/cone.py.
- F4: bist_select_q with two gates beside bist_mode_q, and an and2_2 beside
  each port enable flop. The wrapper pins move behind the gate, and the
  controller's own loads and the scan path stay on the flop.
- Spare cells: 16 groups, one per region of a 4 x 4 grid of the core,
  416 spare gates and flops with 128 tie cells (7,258 um2 without the ties,
  1.01% of the cell area; doc/integration.rst). Each of the 64 spare flops
  joins the chain of a host flop beside it, on its clock leaf and scan
  enable net, and the chains come to 728 to 737 flops (1.24% apart).
- Nets over a fanout of 8 are split by a buf_4: three in the scan enable
  tree that release 1.0 already had and that only show now that scan_en is
  timed, and two that took new loads.

Problems met on the way
-----------------------

The stage was developed on R8's build. Each of these stopped it or a check,
and the fix is in the commit named.

- Spare flops at their region's centre took host flops up to 1,179 um away
  on the shortest chains, which stretched clock leaves across the core; the
  first detailed route still had 4,845 violations after five passes. Each
  spare flop now sits beside its host (c18abe7), and the route ends with 0
  violations in four passes.
- Sign-off's slack run read -0.266 ns setup into B_BIST_MEN and -1.231 ns
  hold into the mismatch flags in tap mode, where bist_select's bound named
  only the BIST_EN pins. It now covers every SRAM pin and flag that
  bist_select gates (2dc53f4).
- The port enable gates had the names of their output nets, so sign-off's
  SPEF node u_core/port_enable_b:216 read as a pin of the gate (897
  STA-1652 warnings) and the flow's correlation stopped (db0042e).
- The spare gates' open outputs have no parasitics, and the flow's check of
  sign-off's extraction stopped on them as it would on a routed net; they
  now pass as the tree builder's dummy loads do (8b3c477).
- Equivalence failed on tdo_enable_core: its next state as the OR of the two
  shift states' next-state bits differs from the synthesized cone outside
  the state register's one-hot codes. The cone is now copied (7881cac), and
  equiv passes 6 of 6.
- With scan_en timed, sign-off's electrical check found 12 scan enable and
  clock leaf pins over a fanout of 8 in shift, crossings found scan_en on
  the BIST start synchronizer's second stage, and clocks found the half_clk
  divider 3.02 ns from the mean of the port registers. The fanout split, a
  host rule for spare flops, a gated_by entry and a [[timing.offset]]
  entry answer them (7881cac and the commit after it).
- After the rounds, the scan enable buffer u_core/fanout14080, a buf_1 of
  release 1.0's tree, still drove 361.5 fF against 300 fF in shift and
  capture at slow: the split took half its loads but not its long wire. The
  rounds repair design rules in func only, where the tree is held constant,
  so a last step (eco/scan_enable_rules.tcl) gives such buffers buf_4 in
  place on round 2's parasitics, and the changed nets are routed again.
- The tri-state pad's own 0.345 pF puts u_pad_tdo/pad at 10.35 pF with the
  board's 10 pF, past the 10 pF end of every tri-state pad's tables in the
  kit. This stays open in signoff/pending.

Sign-off of R11
---------------

``signoff run signoff/nacalar_cic.toml -j 12 --record`` (inside make
signoff, 4,343 s, DRC 4,087 s of it) ends::

   SIGNOFF OPEN nacalar_cic (not signed off): 30 passed; open: routing, electrical;
   not applicable: levels, record

frozen passes 4 of 4 with cells_added 616, cells_removed 1, cells_resized 2,
cells_moved 1 (the excepted scan enable buffer) and nets_rerouted 714.
equiv, rtl, gatesim, crossings, clocks, slack, DRC, LVS, IR and rebuilt pass.
The open rows are routing:top_layer (the 'tool:' row, 74 bond-pad nets,
0 um of routed wire on TopMetal1 and TopMetal2) and electrical, where
u_pad_tdo/pad is the one pin over its capacitance limit in every mode and
corner (10.35 pF at slow against 10 pF). make eco-checks passed 11 of 12
steps in 2,186 s; power-loads gave no figure for its shift load, so make
signoff exited 1 after 4,348 s.

Release 1.0 against release 1.1
-------------------------------

Worst slack in ns, R8 (release 1.0) then R11 (release 1.1). Every TNS is 0
in both, with no failing endpoint:

======= ======= =============== ===============
Mode    Corner  Setup R8 / R11  Hold R8 / R11
======= ======= =============== ===============
func    slow    +0.482 / +0.395 +0.175 / +0.176
func    typical +3.243 / +3.184 +0.100 / +0.094
func    fast    +3.413 / +3.411 +0.039 / +0.039
shift   slow    +6.438 / +6.437 +0.080 / +0.067
shift   typical +6.850 / +6.849 +0.087 / +0.094
shift   fast    +7.085 / +7.085 +0.030 / +0.031
capture slow    +3.370 / +3.369 +0.080 / +0.067
capture typical +6.850 / +6.849 +0.087 / +0.094
capture fast    +7.085 / +7.085 +0.030 / +0.031
bist    slow    +0.482 / +0.395 +0.175 / +0.176
bist    typical +3.243 / +3.184 +0.105 / +0.106
bist    fast    +3.401 / +3.402 +0.037 / +0.036
tap     slow    +0.482 / +0.395 +0.175 / +0.176
tap     typical +3.243 / +3.184 +0.100 / +0.094
tap     fast    +3.413 / +3.411 +0.039 / +0.039
======= ======= =============== ===============

================================= ====================== ==========================
Figure                            R8 (1.0)               R11 (1.1)
================================= ====================== ==========================
clock pin slew, worst at typical  128.6 ps               118.5 ps
slew, capacitance pins over       0, 0                   0, 1 (u_pad_tdo/pad)
DRC, LVS                          clean, passes          clean, passes
static drop at the BIST load      1.18% (14.19 mV)       1.19% (14.23 mV)
standard cells, area              41,029, 713,825 um2    41,671, 722,877 um2
utilization of the core           53.0%                  53.3%
hold buffers                      403, 0.93%             405, 0.93%
scan chains                       724 to 725 flops       728 to 737 flops
frozen                            --                     616 added, 1 removed,
                                                         2 resized, 1 moved,
                                                         714 nets rerouted
================================= ====================== ==========================

The worst setup path at slow is the same kind as R8's, a FIFO read capture
register into the boundary (g_port[0].u_ram/capture_b_q[1] to
slot_centre_q[0][3], +0.395 ns), 87 ps less than R8 where spare flops moved
the host's scan load onto its net; no repair round had a setup violation to
work on.

Not run or open
~~~~~~~~~~~~~~~

- ``make signoff`` from a fresh clone in one invocation, for 1.1: R10 was
  that run for release 1.0's part and was stopped; R11 ran on R8's build of
  release 1.0 in a second invocation after ``make release-1.1 eco-views``.
- ``signoff run --release`` and ``make power-modes`` were not run on R11.
- The shift load of the own power check (signoff/pending).
- A BIST start right after a scan session that ended without an rst_n pulse
  may be lost while the controller runs out what the chains left in it (its
  port enables stay off behind bist_select); no test covers it.
