Runs E3 and R18: release 1.2
============================

Release 1.2 keeps release 1.1's layout and gives tdo its own board load of
5 pF, which the specification limits now state. eco/sdc/tck.sdc sets it in
every mode (ef6e62a). It also adds the stuck-at patterns of atpg/.

E3: the ECO with tdo's load
---------------------------

E3 ran ``make release-1.1 eco-views NUM_CORES=12`` in a fresh clone of
ef6e62a on a copy of R17's build (1,317 s). The edit stage reads no
constraints and was not redone. The repair rounds and the final stage ran
again with the new load and gave R17's databases byte for byte.

================= ================ ================
File              R17              E3
================= ================ ================
edit_routed.odb   873a4ba0e23f73f1 873a4ba0e23f73f1
rounds.odb        a42923d172d0c1a0 a42923d172d0c1a0
6_final.odb       330f54f794c7c662 330f54f794c7c662
6_final.v         4c6a4dac9c01843e 4c6a4dac9c01843e
================= ================ ================

The table gives the first 16 digits of each SHA-256. The repair rounds time
tdo with 45 ns of budget, and no repair reaches a pad's board side, so the
load changes nothing that they act on. Of the views, the Liberty, LEF and
chain order equal the committed ones, and the five modes' SDC gain the
``set_load 5.0 [get_ports tdo]`` of eco/sdc/tck.sdc (committed in 097c351).
``signoff run --only electrical`` on E3 with the electrical row taken out of
signoff/pending passed 46 of 46 items in 185 s::

   PASS  electrical   46 of 46 items passed, 185 s
           note: 19 listed pad pins face the board: their load is held to their delay tables' range, and their slew is not judged

u_pad_tdo/pad sees 5,346.6 fF at slow and 5,332.4 fF at typical, inside its
tables, which end at 10 pF.

R18: the clean run
------------------

R18 is ``make signoff NUM_CORES=12`` in a fresh clone of 097c351 with an
empty build folder, in one invocation, started at 04:36 UTC.

======================= ========= ====
Step                    Time      Exit
======================= ========= ====
eco-synth               597 s     0
release-1.0             3,638 s   0
release-1.1             1,931 s   0
eco-views               115 s     0
eco-checks              1,781 s   0
signoff -j 12 --record  2,887 s   0
make signoff            8,571 s   0
======================= ========= ====

::

   SIGNOFF OPEN nacalar_cic (not signed off): 30 passed; open: routing; not applicable: lock, levels, record

rebuilt passed 10 of 10 on the views committed in 097c351, and frozen 4 of
4 with R17's figures (613 cells added, 1 removed, 2 resized, 1 moved, 687
nets rerouted). The final database and netlist have E3's SHA-256. Of the
174 figures of the sign-off report, six differ from R17's. Five are power
figures that the lighter tdo load lowers (the BIST load from 110.104 to
110.101 mW, its internal, switching and pad parts, and the workload's
energy), and the sixth is the bench's RTL simulation time. tdo's setup slack in func at slow went from +45.355 to
+45.962 ns and its hold slack stayed at +1.590 ns (runs/pin_timing.rst,
``make reports RUN=R18``). routing:top_layer failed on the same 74
bond-pad nets as in every run since R4.

The patterns
------------

Before R18 finished, make patterns ran twice on R17's final netlist, which
R18 rebuilt byte for byte, in a scratch folder and on a machine loaded by
R18's sign-off.

===== ======================================================== ======== ========= =====
Run   Setup sequence                                           Patterns Test cov. Time
===== ======================================================== ======== ========= =====
P1    the TAP entry of the test notes, 32 TCK cycles           912      95.95%    228 s
P2    also IDCODE, BYPASS, BIST_STATUS, BIST_CTRL and          912      96.21%    179 s
      TEST_MODE read at tdo, 197 TCK cycles (atpg/protocol.py)
===== ======================================================== ======== ========= =====

P2's longer setup took the TAP unit from 59.4% to 74.4% (AU tap from 1,088
to 679 faults). In R18's clone, brought to 6565a74, which adds atpg/ and
touches no input of make signoff, ``make patterns`` took 116 s at 12
threads and wrote patterns.txt and faults.txt byte for byte equal to P2's.
The STIL differs from P2's only in its Source line, which names the
pattern file's folder.

The first replay in R18's build failed on one bit of 4,858,585::

   MISMATCH at test_setup vector 159 output tdo: expected L, got 1 at 15950000
   replay: 673990 cycles, 4858585 bits compared, 1 mismatches
   REPLAY FAIL

That bit is BIST_CTRL's capture of the BIST controller's busy bit, which
reset clears. The cell models from read_liberty clear a flop on an edge of
its clear, and with the replay's random start (seed 7) the reset
synchronizer in front of the BIST controller started at 0, so the
controller's clear was asserted from time 0 with no edge and busy kept a
random 1. Starting rst_n high for 10 ns (e44b9ad) did not help, since the
clear in question comes from a flop. The same binary passed from all zeros,
from all ones and with seed 11. Since ae0cc5b every clearable register of
the models also takes its clear just after time 0, as the silicon clears on
the level, and seed 7 passes.

With that fix, ``make patterns-replay JOBS=12`` passed its three steps::

   replay: 673990 cycles, 4858585 bits compared, 0 mismatches
   REPLAY PASS
   MISMATCH at pattern_239_clock/load_unload vector 598 output out_data[5]: expected H, got 0 at 7096610000 (unload of the pattern before: chain6 position 130, u_core/u_fe_port/ring_status_q[226]$_DFFE_PN0P_)
   replay: 673990 cycles, 4858585 bits compared, 1 mismatches
   REPLAY FAIL

The second block is the copy with one bit turned over, which must fail. The
first fault injection then broke a rule::

   inject: RULE DS fault passes the replay: fault 29353 u_core/u_clocks/u_core_base_reset/_05_/A SA0 (reset, clocks)
   INJECT FAIL: 1 faults break the rules

The fault holds _01_, the inverse of test_mode in the core domain's reset
synchronizer, at 1, so the bypass muxes pass the synchronizer's own
outputs: core_base_rst_n becomes stage2_q OR rst_n. The ATPG's reset frame
took stage2_q at its loaded value, so with a 1 loaded the domain would keep
its bits. But the same pulse clears stage2_q, whose clear is rst_n through
the other mux, and the domain is cleared a moment later, as the replay
showed. Since 662b988 the reset frame evaluates the clears once more on the
cleared state of the flops that feed a clear. make patterns then gave the
same patterns.txt and STIL, and 12 faults of the four reset synchronizers
went from DS reset to AU hold (test coverage 96.21% to 96.20%, 106 s). The
case tests/cases/atpg/reset_cascade, worked by hand, fails on the engine of
ae0cc5b and passes on 662b988. The second injection, on the new fault list
(seed 1, 241 faults, 420 s with 12 jobs), passed::

   inject: DS: 102 fail
   inject: DI: 52 fail
   inject: PT: 27 fail
   inject: UD: 32 pass
   inject: AU: 6 fail, 22 pass
   INJECT PASS

The six AU faults that fail are AU hold, each a scan enable pin stuck at 0
whose flop takes an unknown D in the ATPG's three-valued flush, and which
the replay's two-valued start turns into a lost bit.

``make patterns-check`` compared the build with patterns/. With the STIL of
P2 (whose Source line names another folder) in place of the committed one it
failed, as it must.

R19: the clean run again, on a new machine
------------------------------------------

R19 is ``make signoff NUM_CORES=12`` in a fresh clone of a35357a, whose
inputs to make signoff are R18's, with an empty build folder, in one
invocation, on a machine that had replaced R18's.

======================= ========= ====
Step                    Time      Exit
======================= ========= ====
eco-synth               534 s     0
release-1.0             3,130 s   0
release-1.1             1,586 s   0
eco-views               101 s     0
eco-checks              1,282 s   0
signoff -j 12 --record  2,205 s   0
make signoff            7,022 s   0
======================= ========= ====

::

   SIGNOFF OPEN nacalar_cic (not signed off): 30 passed; open: routing; not applicable: lock, levels, record

rebuilt passed 10 of 10 and frozen 4 of 4. The final database and netlist
have R18's SHA-256 (330f54f794c7c662..., 4c6a4dac9c01843e...). The 25
figures that ``--record`` wrote equal the committed runs/signoff.csv, and
``make reports RUN=R19`` changed only the run's name in timing_modes.rst,
exceptions.rst and pin_timing.rst. routing:top_layer failed on the same 74
bond-pad nets, with 0 um of wire on TopMetal1 and TopMetal2, and the own
layer rule of eco-checks read 0 signal shapes above Metal5.

The clone was then brought to 51f2393, which changes only the ATPG's reset
capture (see Known weaknesses), and in the same build:

=================================== ========= ===============================================
Step                                Time      Result
=================================== ========= ===============================================
make patterns                       79 s      912 patterns; STIL and fault list equal the
                                              committed ones byte for byte (patterns-check)
make patterns-replay JOBS=8         1,703 s   0 of 4,858,585 bits mismatch; the flipped copy
                                              fails on its one bit; INJECT PASS with R18's
                                              results (seed 1, 241 faults)
signoff run --release -j 5          1,205 s   SIGNOFF FAIL: 31 passed; failed: routing; not
                                              applicable: lock, levels
=================================== ========= ===============================================

--release allows nothing open, so the 'tool:' row fails it. electrical,
which failed release 1.1's --release run on tdo's 10.35 pF, passed 46 of 46.

Known weaknesses
----------------

- The capture frames hold the TAP at its state after test_setup. A fault
  that lets rst_n reach the TAP's reset in test mode (u_core/u_clocks/_07_
  A_N stuck at 0, AU tap) resets the TAP in the reset capture and ends test
  mode, so the replay fails on it although the ATPG cannot see it. A trial
  injection on an earlier fault list showed this.
- Until 51f2393 the reset frame evaluated the clears twice, which models a
  cascade of one flop that the pulse clears into another flop's clear. The
  final netlist has a cascade of three: u_ring_reset's stage2_q clears the
  ring's soft reset bit control_q[10], which clears u_core_reset's stage2_q.
  The engine now finds the longest cascade in the netlist's structure and
  evaluates the clears once more for each flop of it (four times here). On
  R19's final netlist, which is R18's byte for byte, it gave the committed
  STIL and fault list byte for byte (make patterns-check), so no fault's
  class had rested on the shorter model. The case
  tests/cases/atpg/reset_cascade_deep, worked by hand, fails on the engine
  before the change (release1 and release2 A stuck at 0 credited to the
  reset capture, 5 differences) and passes on it.
- Three-valued simulation leaves some faults PT or AU that two-valued
  silicon would show (the six AU hold faults that fail the replay).
- The STIL was read only by atpg/replay/replay.py, not by a tester's or a
  third party's STIL reader.

Not run
-------

- eco-power-modes on R18. It ran on R19's database, which is R18's byte for
  byte: ``make eco-power-modes POWER_JOBS=5 NUM_CORES=10``, 293 s, POWER
  LOADS PASS. Total power and worst static drop: full 115.389 mW (0.845%),
  shift 44.171 mW (0.305%), capture 36.550 mW (0.355%), bist 110.101 mW
  (1.186%, 14.2 mV, the heaviest), tap 115.400 mW (0.845%). These equal, at
  the release notes' precision, E1's figures with tdo at 10 pF.
- ``signoff run --release`` on R18. It ran on R19, which rebuilt R18's
  database byte for byte (above).
- The patterns were not replayed with delays, and the BIST run through the
  TAP was not fault-simulated.
