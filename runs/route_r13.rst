Run R13: release 1.1 in one invocation, and the ECO repeated in place
=====================================================================

Run R13 is ``make signoff NUM_CORES=12`` in a fresh clone of commit 5105551
(R12's views committed) with an empty build folder, on a newly provisioned
machine of the same kind (15 cores, 48 GiB). It rebuilt release 1.0, checked
its two final netlists against eco/release_1.0.sha256 (both OK), ran the ECO
stage, the views, the project's own checks and the whole sign-off with
``--record``. Durations from build/eco/final/durations.txt:

============================================= ========= ======
Step                                          Time      Exit
============================================= ========= ======
eco-synth                                     558 s     0
release-1.0 (netlists equal R8's by SHA-256)  3,186 s   0
release-1.1 (ECO stage, fill, GDS)            1,772 s   0
eco-views                                     105 s     0
eco-checks (own checks, 12 of 12)             1,323 s   0
signoff run ... -j 12 --record                2,292 s   1
make signoff, whole                           7,355 s   1
============================================= ========= ======

.. image:: layout_r13.png
   :alt: Routed, sealed and filled layout of release 1.1, run R13

Verdict::

   SIGNOFF FAIL nacalar_cic (not signed off): 28 passed; failed: rebuilt;
   open: routing, electrical; not applicable: lock, levels, record

rebuilt failed on the three Liberty views only; the LEF, the chain order
and the five views SDC files equal R12's. The differences are in the
constraint arcs of a few input pins (slow: tms fall constraint -1.36247 ns
committed against -1.37676 built, and two on fe8_data[2]; typical four
entries; fast six), and the Liberty area moved by 1.5 um2. R13's ECO added
613 cells where R12's added 615 and R11's 616, so the ECO result has now
differed between three builds, while release 1.0 underneath repeated (its
netlists pass the SHA-256 check in R9, R10, R12 and R13).

The ECO repeated in place
~~~~~~~~~~~~~~~~~~~~~~~~~

To tell a nondeterministic step from a difference between builds, the ECO
stage was run a second time on the same machine: a second clone of 5105551
with a copy of R13's release 1.0 build folder and eco synthesis, ``make
build/eco/flow/6_final.odb NUM_CORES=12``, beside R13's sign-off. Every
database of the stage came out byte for byte equal to R13's
(``cmp``: start.odb, edit_routed.odb, rounds.odb and 6_final.odb), and the
stage's log equals R13's but for times and the clone's path. The stage
therefore repeats on one machine at the pinned 12 threads. What made R11,
R12 and R13 differ was not found in this run; run R14 found it
(runs/route_r14.rst): the ECO's result follows the checkout's absolute path,
which release 1.0's database keeps in the names of the RTL files. These SHA-256 sums of R13's
intermediate files (the SPEF without its ``*DATE`` line) let a build on
another machine find the first step that differs:

============================================================== ================================================================
File (build/)                                                  SHA-256
============================================================== ================================================================
flow/6_final.odb (release 1.0, the ECO's start.odb)            dacc5b1591abb7d7a733235c9c7209fa0c670c75660e31bbeff22f024c3057c1
eco/flow/edit_routed.odb (edits, spares, their route)          10d5257049c7ddf9ebb778a4132aeece9dc39ab69b5ee94ce24165cd2cf78e38
eco/flow/eco_signoff/parasitics/slow_1p08V_125C.spef           3d2776f4b08f06b188fb6fb938de5af19df88c6deba350b0940015eb9e3a76c1
eco/flow/eco_signoff/parasitics/fast_1p32V_m40C.spef           58d50ad58dec131e720b36996c3c3f880cf5400bda82066288192677ee58869b
eco/flow/eco_round1.odb (first repair round, routed)           20da52d3e02837c3e1e338d07eba445d37e71703753ebe6be7311186e34b7ee2
eco/flow/eco_signoff2/parasitics/slow_1p08V_125C.spef          d02abacad77c4f0d5b1c8d55468dba38219f9d003d596715f7d0557e0e8d5698
eco/flow/eco_signoff2/parasitics/fast_1p32V_m40C.spef          dedec01fe2fea9d48e1df74694ab38176569af810d536560873d0706b1d4ab0c
eco/flow/rounds.odb (second round, routed)                     31771874a57571a5bd4b16fb82ad86cf67428e0e41d11a6fdb13f221879d80b5
eco/flow/6_final.odb (scan enable sizing, routed)              63a7cf493e5871a850ac8d07a6d139a5836e0f32c68b189e4546ab0021bef81a
eco/flow/6_final.v                                             51787ab26dfedf2cf5ff691691d3fcbbd3d64f8b97f29f4f5cb5e45add6ca43a
============================================================== ================================================================

R13's Liberty views were committed after this run (commit 30fb9a3), for
run R14, a fresh clone on the same machine, which was stopped when its ECO
came out different.

Figures of R13 (report.json of its sign-off)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- frozen passes: cells_added 613, cells_removed 1, cells_resized 2,
  cells_moved 1 (excepted), nets_rerouted 688 (R12: 615, 1, 2, 1, 713).
- Worst slack in ns, setup / hold; slack passes in every mode and corner:

  ======= ================ ================ ================
  Mode    slow             typical          fast
  ======= ================ ================ ================
  func    +0.415 / +0.175  +3.194 / +0.094  +3.411 / +0.036
  shift   +6.436 / +0.075  +6.848 / +0.094  +7.085 / +0.032
  capture +3.369 / +0.075  +6.848 / +0.094  +7.085 / +0.032
  bist    +0.415 / +0.175  +3.194 / +0.102  +3.401 / +0.036
  tap     +0.415 / +0.175  +3.194 / +0.094  +3.411 / +0.036
  ======= ================ ================ ================

- Worst clock pin slew 118.5 ps (clocks passes).
- electrical open: u_pad_tdo/pad over its capacitance limit in every mode
  and corner (10.35 pF at slow), as in R11 and R12 (signoff/pending).
- routing open: the 74 bond-pad nets above Metal5 ('tool:' row), tried
  again with the same result.
- DRC 0 markers, LVS passes, antennas pass.
- Static drop 1.19% (14.235 mV) at the BIST load of 110.1 mW.
- 41,657 placed cells, 722,795 um2, utilization 53.3%.
- Own checks (eco-checks) 12 of 12; power-loads: full 115.390 mW (65.708 in
  the core), shift 44.171 mW (26.859), BIST 110.105 mW (99.418), the
  heaviest.
