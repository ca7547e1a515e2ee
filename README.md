# Nacalar-CIC

Nacalar-CIC is the stub correlator and concentrator of a two-sensor
silicon-strip tracker module, in IHP SG13G2. It takes one cluster per bunch
crossing from each of eight binary front-end chips, pairs bottom and top
clusters into stubs, keeps the twelve stubs of smallest bend in every block
of eight crossings and sends them on a 16-bit, 66.7 MHz link with a
forwarded clock. It is one flat block, `nacalar_cic`: a 133.3 MHz core of
about 32,000 cells, nine two-port SRAMs, a 90-pad ring, full scan, memory
BIST and a JTAG TAP.

![Routed, sealed and filled layout of release 1.3, run R22](runs/layout.png)

Release 1.3 is the current release: release 1.1's routed database with a
second ECO that adds a scan bypass of every SRAM port, for the stuck-at
coverage, and resets of the input FIFOs' pointer logic that reach both
sides, so that a soft reset of one side is seen with the other side's clock
stopped. Its grid keeps no via in a supply pad's bond pad, and its TopMetal2
rings stand 5 um apart (doc/design_review.rst, K1 and K2). Its sign-off,
run R22 (runs/release_1_3.rst), ends SIGNOFF OPEN with only the routing
'tool:' row open, as does run R23, the same make signoff again. One of the
project's own checks fails on it (under Open).

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| Latency, FIFO read of a block's last crossing to its header's write | at most 14 core cycles | 13 | bench test=workload, R22 |
| Core read rate under backlog | at most 3.0 cycles per crossing | 3.0 | bench test=drain, R22 |
| Cells | about 32,000 | 33,064 logic cells; 43,166 placed with scan, trees, repair, 416 spare cells and 128 tie cells | R22 |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 | 17 of 17; 99.69% and 99.16%; 27 of 30 and 19 of 20 | R22 |
| Setup and hold, every mode and corner | no negative slack | +0.135 ns setup (slow; func, bist, tap), +0.034 ns hold (fast, shift), TNS 0 | R22 |
| Clock pin slew | 150 ps at typical | 117.2 ps worst | R22 |
| Design rules | no slew or capacitance pin over | none over | R22 |
| Scan chains | eight, within 2% | 729 to 737 flops (1.10%), 50 lockup latches | R22 |
| Scan shift, bypass capture, BIST through the TAP on the final netlist | pass, planted faults found | pass; BIST_STATUS 0001, 2e17 and 70e3 | R22 |
| Routing, DRC, LVS | no marker or antenna; clean | 0 and 0; clean; the kit's decks on windows around its pads, bond pads and SRAMs drawn in full, no marker (own check final-kit-cell-drc, 55 windows) | R22, R23 |
| Static IR drop | 1.6% at the heaviest load | 1.23% (14.8 mV) at BIST, 111.0 mW | R22 |
| Hold buffers | under 8% of cell area | 0.90% | R22 |
| Utilization and outline | 53%, square core | 54.1% of the 1,705.0 um core (53.3% in release 1.1); open | R22 |
| Stuck-at test coverage | 98% | 98.07% (fault coverage 91.87%) | make patterns on R21's build; R22's netlist gives the same STIL and fault list byte for byte (make patterns-check) |
| Stuck-at patterns replay | 0 mismatches | 934 patterns, 5,489,303 bits, 0 mismatches; 248 injected faults as classed | make patterns-replay on R21's build |

## Open

- routing:top_layer, a 'tool:' row of signoff/pending. Sign-off counts the
  74 signal pads' bond-pad nets on TopMetal2, which no routing draws; the
  project's layer rule (no signal shape above Metal5) stands in.
- Utilization, 54.1% against 53% within one point (own check
  final-floorplan). The outline is frozen at release 1.0's 1,705.0 um core,
  and release 1.3's ECO adds 21,735 um2 of cells to it, 1.1 points.
- Sign-off's drc reads the kit's I/O cells, bond pads and SRAMs as black
  boxes (its note says so), and the kit's deck reported no TM2.bR on a
  window of two 10 um TopMetal2 rings 3 um apart. The own check
  final-kit-cell-drc stands in for both: the kit's main and extra decks on
  windows around those cells drawn in full, against the kit's cells alone,
  and TM2.bR measured on the whole die. It passes on release 1.3's GDS
  inside run R23's make signoff, and its damaged copy fails
  (runs/release_1_3.rst).
- Mutants on release 1.3's sources catch 27 of 30 (release 1.2: 28) and 19
  of 20 (release 1.2: 20). Survivor 27 changes only a write port's
  compression, which reaches no pin of the RTL outside scan
  (scripts/bypass_sim checks it on the netlist). Survivor 91 takes the reset
  off write_pointer_q, which the running flag clears in the two fe_clk edges
  before its pointer reset is released, so no run can see it
  (runs/bench_mutants.rst).
- T2 of doc/design_review.rst: the TAP unit's coverage, 75.2%.
- F5 of doc/design_review.rst: the ring has no chip address.

## Building each release

| Release | Command | What it builds |
|---|---|---|
| 1.0 | `make signoff-1.0` | the frozen rtl/, sdc/ and flow/ to GDS, signed with signoff/release_1.0.toml |
| 1.1 and 1.2 | `make signoff-1.1`, then `make patterns-check PATTERN_NETLIST=build/eco/flow/6_final.v PATTERN_COPY_DIR=patterns/release_1.2` | release 1.0's database held to eco/release_1.0.sha256, the ECO of eco/, signed with signoff/release_1.1.toml; release 1.2 adds only the patterns and tdo's 5 pF load |
| 1.3 | `make signoff`, then `make patterns` and `make patterns-replay` | release 1.1's final database held to run R18's SHA-256 (eco13/release_1.1.sha256), the ECO of eco13/ (SRAM bypass and FIFO pointer resets), GDS, views and the whole sign-off of signoff/nacalar_cic.toml with the project's own checks |

Commit c1748c4 is release 1.0 as released. The own checks of a later
release fail on an earlier netlist where they test its fixes (final-xcheck
and final-bist on 1.0, final-bypass-sim on 1.1, final-kit-cell-drc on the
GDS of 1.0 and 1.1, whose grid keeps the vias and ring gap that release 1.3
removes; on 1.1's it counted TV2.a and TV2.b in the supply pads' windows).

## Using it

The project needs OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys,
Verilator, Icarus Verilog, KLayout, the IHP SG13G2 kit (`$PDK_ROOT`), g++,
Python's venv (the ATPG installs python-sat from PyPI into the build) and
the sign-off command `signoff`, which judges everything that the project
builds. Each stage saves a database in build/ and reruns only when the
content of its inputs changes.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of the sources, bench, coverage, mutants and planted faults, the flow through placement with its checks and the damaged copies that they must reject, early sign-off, and the ATPG's hand-worked cases |
| `make signoff` | release 1.3 from a clean checkout, with the time of each step in build/eco13/final/durations.txt |
| `make release-1.3`, `make eco13-views`, `make eco13-checks` | the ECO stage with GDS and picture; the hand-off views into build/eco13/views; the own checks (chains, scan shift, bypass capture, four-state simulation, BIST through the TAP, floorplan rules, hold share, power loads, the kit's decks around the kit's cells) |
| `make eco13-power-modes` | power and static drop of each mode's own load |
| `make patterns`, `make patterns-replay`, `make patterns-check` | stuck-at patterns of the final netlist (atpg/), their replay through the pads with a flipped copy and fault injection, and the comparison with the committed STIL |
| `make reports RUN=Rn` | runs/timing_modes.rst, runs/exceptions.rst and runs/pin_timing.rst from a whole sign-off |

`.ci/run` installs what the tests use and runs `make ci`.

## Documents

- doc/specification.rst: the design, clocks, pads, memories, the SRAM
  bypass and the floorplan, with the sizes and margins derived
- doc/interface.rst: the pins and registers
- doc/integration.rst: pads, supplies, pin budgets, bring-up and the keep-out
- doc/units.rst: unit boundaries and the names that constraints and flow use
- doc/design_review.rst: faults found in the plan and in each release, their
  fixes and the tests that cover them
- doc/test_notes.rst: scan, the SRAM bypass, TAP and BIST on the test floor,
  and the production test's patterns, fault classes and coverage
- doc/release_notes.rst: each release, its runs, verdicts, open rows and
  figures, and how the ECO of release 1.1 was made to repeat
- atpg/README.md: the ATPG's circuit model, file formats and fault classes
- runs/runs.rst: the table of runs and the records of those that decided
  something
