# Nacalar-CIC

Nacalar-CIC is the stub correlator and concentrator of a two-sensor
silicon-strip tracker module, in IHP SG13G2. It takes one cluster per bunch
crossing from each of eight binary front-end chips, pairs bottom and top
clusters into stubs, keeps the twelve stubs of smallest bend in every block
of eight crossings and sends them on a 16-bit, 66.7 MHz link with a
forwarded clock. It is one flat block, `nacalar_cic`: a 133.3 MHz core of
about 32,000 cells, nine two-port SRAMs, a 90-pad ring, full scan, memory
BIST and a JTAG TAP.

![Routed, sealed and filled layout, run R6h](runs/layout.png)

The design is **not signed off**. One `make signoff` from a clean checkout
(run R6, commit 4e25e95, runs/route_r6.rst) builds everything from
synthesis to a routed, filled GDS with seal ring, with an ECO stage that
repairs on sign-off's own parasitics, then runs the whole sign-off in every
mode at the slow, typical and fast corners, in 14,558 s. R6 met setup and
hold in every mode and corner and passed DRC, LVS and the static drop, and
left 10 clock pins over 150 ps and 4 slew and 2 capacitance pins. The ECO
stage's second round, local fixes only, run by hand on R6's final database
(R6h), clears them: the whole sign-off of R6h ends SIGNOFF OPEN with 30
checks passed and only the 'tool:' row open, and the project's own checks
pass 12 of 12. No clean-checkout `make signoff` has been through that round
yet, so R6h is not a one-command result. The 'tool:' row is the 74
bond-pad nets that sign-off counts above Metal5: no routed wire is above
Metal5, and the project's own layer rule (scripts/check_floorplan.tcl)
stands in for that item.

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| Latency, FIFO read of a block's last crossing to its header's write | at most 14 core cycles | 13 | bench test=workload (`signoff run --only bench`), R6 |
| Core read rate under backlog | at most 3.0 cycles per crossing | 3.0 | bench test=drain, R6 |
| Cells | about 32,000 (CANDIDATES 24 to 32) | 30,866 logic cells (34,132 with buffers and ties) and 5,913 registers at CANDIDATES 32; 42,457 placed cells with scan, trees and repair | sign-off size, run R6 |
| Bench | every run passes | 12 of 12, and the planted fault of tests/faults fails it | run R6 |
| RTL line and branch coverage | 90% each | 99.26% lines, 94.99% branches | `signoff run --only coverage` at commit 37e865e |
| Mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20 | run R6 (runs/bench_mutants.rst) |
| Setup, every mode, extracted parasitics | no negative slack | met; +0.552 ns at slow in func, bist and tap, TNS 0 everywhere | run R6 |
| Hold, every mode and corner | no negative slack | met, +0.032 ns at worst | run R6 |
| Clock pin slew | 150 ps at typical | 10 of 5,903 pins over, worst 205 ps (R6); none over, worst 147.5 ps, after the ECO's second round by hand (R6h) | runs R6, R6h |
| Design rules | no slew or capacitance pin over | 4 slew and 2 capacitance pins over at slow (R6); none (R6h) | runs R6, R6h |
| Scan chains | eight, within 2%, every flop outside the TAP | 723 to 726 flops, 5,796 flops, 38 lockup latches | own checks on R6 |
| Scan shift through every chain, R7 | passes | passes, 29,504 bits at the pins, test mode held through a rst_n pulse | own checks on R6 |
| Routing | no router marker, no antenna violation | 0 and 0 | run R6 |
| DRC and LVS | clean | DRC: no marker; LVS passes | run R6 |
| Static IR drop | 1.6% at the heaviest load (BIST) | 1.18% (14.2 mV) | run R6 |
| Heaviest load | the larger of full load, scan shift and BIST | BIST, 100.8 mW in the core (full load 65.9, shift 29.7) | own checks on R6 |
| Hold buffers | under 8% of cell area | 0.79% | own checks on R6 |
| Utilization and outline | square core at 53%, die 2,680 um | 53.5% of the fixed 1,705.0 um core, die 2,680 um | run R6 |

Each figure names the run that made it. runs/runs.rst keeps the run table
and the records of runs that decided something.

## Using it

The project needs the installed EDA tools: OpenROAD and OpenROAD-flow-scripts
(in `$FLOW_HOME`), Yosys, Verilator, Icarus Verilog, KLayout, the IHP SG13G2
kit (in `$PDK_ROOT`) and the sign-off command `signoff`, which judges
everything that the project builds.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of the sources, bench, coverage, mutants and the planted faults, the flow through placement with its checks (and damaged copies that they must reject), early sign-off on the placed design, the floorplan rules, and the rejects of the hold share, power load and report checks |
| `make signoff` | everything from the sources to a filled GDS with seal ring and the hand-off views, then the whole sign-off with `--record` and the project's own checks on the final database side by side; build/final/durations.txt keeps the time of each step and of the whole |
| `make cts`, `make route`, `make eco`, `make gds` | clock trees, routing with repair at global route and antenna repair, the ECO stage (sign-off times the routed database, the flow must agree within 50 ps, then repair on sign-off's parasitics one mode and corner at a time and an incremental route of the changed nets, in two rounds), and the streamed GDS with seal ring and metal fill |
| `make final-checks` | on the final database: chains, scan shift through every chain with a reset pulse in capture, the four-state simulation, BIST through the TAP, floorplan and layer rules with routed wires, hold buffer share and the power of the three loads |
| `make power-loads`, `make hold-share` | the power of full load, scan shift and BIST, and the hold buffer share of the cell area |
| `make power-modes` | power and static drop of each mode's own load (full load, scan shift, capture, BIST, TAP access), each in a folder of its own |
| `make views` | the hand-off views from the final database into build/views: GDS, netlists with and without supply pins, abstract LEF, Liberty and SPEF at slow, typical and fast, the five modes' SDC and the scan chain order |
| `make reports RUN=Rn` | runs/timing_modes.rst (WNS, TNS and the five worst paths of every mode and corner) and runs/exceptions.rst (every exception with its reason, proof and endpoints) from a whole sign-off |
| `make synth`, `make floorplan`, ... | one stage of the flow; each stage saves a database in build/flow and reruns only when the content of its inputs changes |
| `signoff run signoff/nacalar_cic.toml` | the whole sign-off; `-D layout=DIR` judges the routed database and GDS in another folder |

`.ci/run` installs what the tests use and runs `make ci`.

## Documents

- doc/specification.rst: the design, its clocks, pads, memories and
  floorplan, with the sizes and margins derived
- doc/interface.rst: everything seen at the pins and registers
- doc/integration.rst: pads, supplies, pin budgets, bring-up and the keep-out
- doc/units.rst: unit boundaries and the names that constraints and flow use
- doc/design_review.rst: faults found in the plan, their fixes and the tests
  that cover them
- doc/test_notes.rst: scan, TAP and BIST on the test floor, with the
  sequences that the netlist simulations drive

## Release 1.0

Release 1.0 has not been cut. It needs one `make signoff` from a clean
checkout of the release commit that ends with nothing open, and then
`signoff run signoff/nacalar_cic.toml --release`; no run has done that yet.
What is ready for it:

- the flow from the sources to the sealed, filled GDS, with setup and hold
  met in every mode and corner on a clean-checkout run (R6)
- `make views`: GDS, netlists with and without supply pins, abstract LEF,
  Liberty and SPEF at three corners, the five modes' SDC and the scan chain
  order, rebuilt from the final database
- doc/test_notes.rst for the test floor and doc/integration.rst for chip
  integration, with R6's figures
- runs/timing_modes.rst and runs/exceptions.rst from R6's sign-off, and the
  power and drop of each mode's own load (`make power-modes`)

Open, each with its reason:

- clock slew and design rules: 10 clock pins and 6 slew and capacitance
  pins in R6; the ECO stage's second round clears them on R6's database by
  hand (R6h), but no clean-checkout run has been through it
- routing:top_layer: a 'tool:' row, since sign-off counts the bond-pad
  nets that no routing draws
- the open findings of doc/design_review.rst (tdo is never high impedance,
  the test_mode register has no reset, scan_en settling is not timed, the
  BIST controller keeps its scan state, the ring has no chip address)
