Run R12: release 1.1 in one invocation from a fresh clone
=========================================================

Run R12 is ``make signoff NUM_CORES=12`` in a fresh clone of commit 58b0801
with an empty build folder. It rebuilt release 1.0, checked its two final
netlists against eco/release_1.0.sha256 (both OK), ran the ECO stage, the
views, the project's own checks and the whole sign-off with ``--record``.
Durations from build/eco/final/durations.txt:

============================================= ========= ======
Step                                          Time      Exit
============================================= ========= ======
eco-synth                                     968 s     0
release-1.0 (netlists equal R8's by SHA-256)  4,825 s   0
release-1.1 (ECO stage, fill, GDS)            2,355 s   0
eco-views                                     102 s     0
eco-checks (own checks)                       1,623 s   0
signoff run ... -j 12 --record                2,620 s   1
make signoff, whole                           9,902 s   1
============================================= ========= ======

.. image:: layout_r12.png
   :alt: Routed, sealed and filled layout of release 1.1, run R12

Verdict::

   SIGNOFF FAIL nacalar_cic (not signed off): 28 passed; failed: rebuilt;
   open: routing, electrical; not applicable: lock, levels, record

rebuilt failed because the three Liberty views (and the views' SDC) that
R12 built differ from the ones committed from run R11; the LEF and the
chain order are equal. R11 was not a one-invocation build: its ECO ran in
two parts, the scan enable sizing added to an existing build. R12's
[frozen] figures differ by one cell and one net from R11's (below), so the
ECO result did not repeat exactly between the two builds. The views of R12
are committed after this run, and ``signoff run signoff/nacalar_cic.toml
--only rebuilt`` in R12's clone with them in views/ passed 10 of 10. The
whole sign-off has not been run again with them.

Figures of R12 (report.json of its sign-off; runs/signoff.csv):

- frozen passes: cells_added 615, cells_removed 1, cells_resized 2,
  cells_moved 1 (excepted), nets_rerouted 713 (R11: 616, 1, 2, 1, 714).
- Worst slack in ns, setup / hold; slack passes in every mode and corner:

  ======= ================ ================ ================
  Mode    slow             typical          fast
  ======= ================ ================ ================
  func    +0.441 / +0.175  +3.209 / +0.094  +3.411 / +0.036
  shift   +6.436 / +0.075  +6.848 / +0.094  +7.085 / +0.032
  capture +3.370 / +0.075  +6.848 / +0.094  +7.085 / +0.032
  bist    +0.441 / +0.175  +3.209 / +0.102  +3.401 / +0.036
  tap     +0.441 / +0.175  +3.209 / +0.094  +3.411 / +0.036
  ======= ================ ================ ================

- Worst clock pin slew 117.5 ps (clocks passes).
- electrical open: u_pad_tdo/pad over its capacitance limit in every mode
  and corner, as in R11 (signoff/pending).
- routing open: the 74 bond-pad nets above Metal5 ('tool:' row), tried
  again in this run with the same result.
- DRC 0 markers, LVS passes (26 of 26 items), antennas pass.
- Static drop 1.19% (14.235 mV) at the BIST load of 110.1 mW.
- 41,668 placed cells, 722,859 um2, utilization 53.3%.
- Bench, coverage, mutants, faults, gatesim, equiv and rtl pass.

Not run: ``make reports`` (timing_modes.rst, exceptions.rst and
pin_timing.rst still give R11's figures), ``make eco-power-modes`` and
``signoff run --release``.
