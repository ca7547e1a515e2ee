Runs R16 and R17: the ECO's order of nets, and release 1.1's clean run
======================================================================

Run R16: the ECO differs again from byte-identical start databases
------------------------------------------------------------------

Run R16 is ``make signoff NUM_CORES=12`` in a fresh clone of commit 2fa0ed0
(with 9c33cb9's rewrite of the start database's source names), on the
machine that ran R13 to R15. It rebuilt release 1.0 in 3,358 s (ECO
synthesis, 597 s, beside it), with both netlists OK against
eco/release_1.0.sha256. Its rewritten start database was byte for byte the
one that the trials of runs/route_r14.rst had started from (SHA-256
0f60379f...; the same file comes from R13's and R14's release 1.0 databases).
Yet the first route of the edited nets put 28,346 vertical and 22,281
horizontal wires into track assignment, where those trials and R13 had
28,390 and 22,342. The run was stopped by hand during the ECO's repair
rounds, since its views could not equal the ones committed from R13.

The cause
~~~~~~~~~

The ECO's first two sessions (eco/edit.tcl, then the route of
flow/eco_route.tcl) were run by hand on R16's start database, up to track
assignment:

========================================================= ============================= ==================
Session                                                   edit database (eco.odb)       Track assignment
========================================================= ============================= ==================
plain, two checkouts by hand                              11eb9f98...                   28,346 / 22,281
with a 300-byte environment variable                      11eb9f98...                   28,346 / 22,281
``env -i`` with five variables                            11eb9f98...                   28,346 / 22,281
``setarch -R`` (no address randomization)                 11eb9f98...                   28,346 / 22,281
``MALLOC_ARENA_MAX=1``                                    8975ec9e...                   not reached
========================================================= ============================= ==================

A dump of every instance (name, master, place, orientation) and every net
(name and pins) of the two edit databases differs only in the five
buffers that split the nets with a fanout over 8: the same five buffers at
the same places, numbered eco_fanout_1 to 5 in another order. eco/edit.tcl
took those nets in the order of ``lsort -unique`` on their Tcl handles,
and a handle spells the net's address in memory, so the order followed the
heap's layout. The buffers' numbers set the order of their nets in the
database, which the router follows. This also explains runs/route_r14.rst:
the 22 source names in release 1.0's database changed the heap's layout,
and so did rewriting them inside the reading session. Both sessions under
``MALLOC_ARENA_MAX=1`` (before and after the fix) ended during pin access,
before track assignment, without a message; why was not examined, and that
setting is used nowhere else.

The fix
~~~~~~~

Commit a2d2359 takes the nets in the order of their names. With it, the
same sessions gave:

========================================================= ============================= ==================
Session                                                   edit database (eco.odb)       Track assignment
========================================================= ============================= ==================
plain, R16's rewritten start database                     2bbe5414...                   28,251 / 22,387
``setarch -R``                                            2bbe5414...                   28,251 / 22,387
``MALLOC_ARENA_MAX=1``                                    2bbe5414...                   not reached
with a 5,000-byte environment variable                    2bbe5414...                   28,251 / 22,387
R16's release 1.0 database, names not rewritten           3070361...                    28,251 / 22,387
R13's release 1.0 database, names not rewritten           4954c392...                   28,251 / 22,387
========================================================= ============================= ==================

The last two edit databases keep their checkout's source names, so their
bytes differ; the dump of R13's one equals the dump of the 5,000-byte
session's. eco/sources.tcl stays, so that every checkout starts from the
same bytes.

Runs E1 and E2: the whole ECO twice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make release-1.1 eco-views NUM_CORES=12`` ran at a2d2359 side by side in
two checkouts: E1 in R16's clone, E2 in a clone with a path 28 characters
longer and a copy of R16's release 1.0 build and ECO synthesis. Each took
2,014 s. Every database of the stage, the final netlist and every view came
out byte for byte equal in the two:

============================================================== ================================================================
File (build/)                                                  SHA-256
============================================================== ================================================================
flow/6_final.odb (release 1.0, R16's checkout)                 0038a55367b6fc123f155cd64a9749fe31f3de34dc14aaeee0dadeddfb1f0696
eco/flow/start.odb (source names rewritten)                    0f60379f7b15fee279a747d7aa2b288d1c983a0928bc65d38508832cfa0120eb
eco/flow/edit_routed.odb (edits, spares, their route)          873a4ba0e23f73f1fecba6cb27f0af9d5c06dfdba4ffeed5b1596cfae31a2f00
eco/flow/eco_round1.odb (first repair round, routed)           44d3d5ff498e0708b1bc26bcf9062ebbb97d49d665e4b050694a2cd326a0d67b
eco/flow/rounds.odb (second round, routed)                     a42923d172d0c1a088e276f288a4b50381be8f3c8b767ea7678505d0e143901f
eco/flow/6_final.odb (scan enable sizing, routed)              330f54f794c7c6622641314bb9cc329c14e88dd015f742fe4c28666293f896cd
eco/flow/6_final.v                                             4c6a4dac9c01843e15d04751f724091bc4d97dd271887f9dbd124babb352146a
============================================================== ================================================================

Against the views committed from R13, the three Liberty views differ, and
the LEF, the chain order and the five views SDC files are equal. E1's
Liberty views are committed (01e9694), for run R17.

E1's whole sign-off, ``signoff run signoff/nacalar_cic.toml -j 4 --out`` a
folder of its own in R16's clone (a second invocation, beside R17's
release 1.0), took 3,189 s and ended::

   SIGNOFF OPEN nacalar_cic (not signed off): 30 passed; open: routing, electrical; not applicable: lock, levels

rebuilt passed 10 of 10 on E1's committed views, and frozen passed with
cells_added 613, cells_removed 1, cells_resized 2, cells_moved 1
(excepted) and nets_rerouted 687. ``make eco-power-modes NUM_CORES=3`` on
E1's final database took 1,478 s: every load passes, BIST the heaviest at
110.104 mW (99.417 in the core) with 1.186% drop.

Run R17: release 1.1's clean run
--------------------------------

Run R17 is ``make signoff NUM_CORES=12`` in a fresh clone of commit
01e9694 (E1's views committed) with an empty build folder, in one
invocation, on the same machine. Durations from
build/eco/final/durations.txt:

============================================= ========= ======
Step                                          Time      Exit
============================================= ========= ======
eco-synth                                     605 s     0
release-1.0 (netlists equal R8's by SHA-256)  3,673 s   0
release-1.1 (ECO stage, fill, GDS)            1,527 s   0
eco-views                                     111 s     0
eco-checks (own checks, 12 of 12)             1,253 s   0
signoff run ... -j 12 --record                2,174 s   0
make signoff, whole                           7,485 s   0
============================================= ========= ======

.. image:: layout_r17.png
   :alt: Routed, sealed and filled layout of release 1.1, run R17

Verdict::

   SIGNOFF OPEN nacalar_cic (not signed off): 29 passed; open: routing, electrical; not applicable: lock, levels, record

The four SIGNOFF FAIL and PARTIAL lines earlier in R17's log are the ECO
stage's own slack-only runs of sign-off, which measure the routed database
before each repair round. R17's edit database, final database and final
netlist have E1's SHA-256 above, its views equal E1's byte for byte, and
every figure of its report.json equals E1's but the RTL simulation time.
record is not applicable because ``--record`` writes runs/signoff.csv
(committed from R17).

Figures of R17 (report.json of its sign-off)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- rebuilt passes 10 of 10; frozen passes 4 of 4: cells_added 613,
  cells_removed 1, cells_resized 2, cells_moved 1 (excepted),
  nets_rerouted 687.
- Worst slack in ns, setup / hold; TNS 0 and no failing endpoint in every
  mode and corner (runs/timing_modes.rst):

  ======= ================ ================ ================
  Mode    slow             typical          fast
  ======= ================ ================ ================
  func    +0.371 / +0.176  +3.171 / +0.094  +3.411 / +0.036
  shift   +6.436 / +0.072  +6.848 / +0.094  +7.085 / +0.031
  capture +3.371 / +0.072  +6.848 / +0.094  +7.085 / +0.031
  bist    +0.371 / +0.176  +3.171 / +0.102  +3.401 / +0.036
  tap     +0.371 / +0.176  +3.171 / +0.094  +3.411 / +0.036
  ======= ================ ================ ================

- Worst clock pin slew 117.5 ps (clocks passes, 43 of 43).
- electrical open (31 of 46): u_pad_tdo/pad over its capacitance limit in
  each of the 15 modes and corners (10.35 pF at slow), the pending row of
  signoff/pending; no slew pin and no other capacitance pin is over.
- routing open (5 of 6): the 74 bond-pad nets above Metal5, the 'tool:'
  row, tried again with the same result; routed wire on TopMetal1 and
  TopMetal2 is 0 um, and the own layer rule reads 0 signal shapes above
  Metal5.
- DRC 0 markers, LVS passes (26 of 26), antennas pass, router markers 0.
- Static drop 1.19% (14.234 mV) at the BIST load of 110.1 mW.
- 41,657 placed cells, 722,795 um2, utilization 53.3%.
- Own checks (eco-checks) 12 of 12: chains 728 to 737 flops (1.24% apart),
  5,860 scan flops; scan shift 5 patterns, 29,848 bits at the pins; xcheck
  from 0, x and 1; the TAP walk with tdo at high impedance in 36 cycles
  outside Shift-IR and Shift-DR and driven in 6 inside; BIST_STATUS 0001
  clean, 2e17 and 70e3 with the planted faults; 0 signal shapes above
  Metal5; 405 hold buffers, 0.93% of the cell area; power loads with BIST
  the heaviest (110.104 mW, 99.417 in the core); every reject.
- Bench 17 of 17, coverage 99.69% of lines and 99.13% of branches, mutants
  28 of 30 and 20 of 20, the planted fault caught.

Not run on R17: ``make eco-power-modes`` (run on E1's byte-identical final
database instead). ``signoff run signoff/nacalar_cic.toml --release -j 8``
ran afterwards in R17's clone, a second invocation with its own --out
folder (1,020 s), and ended::

   SIGNOFF FAIL nacalar_cic (not signed off): 30 passed; failed: routing, electrical; not applicable: lock, levels

Under --release the two pending rows count as failed, with the same items:
the 74 bond-pad nets and u_pad_tdo/pad's capacitance in 15 modes and
corners.
