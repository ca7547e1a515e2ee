# Nacalar-CIC

Nacalar-CIC is the stub correlator and concentrator of a two-sensor
silicon-strip tracker module, in IHP SG13G2. It takes one cluster per bunch
crossing from each of eight binary front-end chips, pairs bottom and top
clusters into stubs, keeps the twelve stubs of smallest bend in every block
of eight crossings and sends them on a 16-bit, 66.7 MHz link with a
forwarded clock. It is one flat block, `nacalar_cic`: a 133.3 MHz core of
about 32,000 cells, nine two-port SRAMs, a 90-pad ring, full scan, memory
BIST and a JTAG TAP.

![Routed, sealed and filled layout, run R4](runs/layout.png)

The design is **not signed off**. The RTL and its testbench are complete and
pass, and one `make signoff` from a clean checkout builds everything from
synthesis to a routed, filled GDS with seal ring, with an ECO stage for
timing on extracted parasitics, then runs the whole sign-off in every mode
at the slow, typical and fast corners and the project's own checks, in
13,497 s (run R4, runs/route_r4.rst). DRC, LVS, routing, antennas, the
grid and its static drop, power, hold in every mode and corner, crossings,
equivalence with the RTL, the bench on the final netlist and the project's
own netlist checks pass on it. Setup in the sorter misses by 3.18 ns at the
slow corner, and clock slew and design rule items are open; signoff/pending
lists each with its figure. The RTL and flow changes made for them since
R4 (sorter crossbar in stage 3, clock tree buffering, false paths into the
input domain held in reset in bist mode) are in the sources but have not
yet been through a whole run.

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| Latency, FIFO read of a block's last crossing to its header's write | at most 14 core cycles | 13 | bench test=workload (`signoff run --only bench`) |
| Core read rate under backlog | at most 3.0 cycles per crossing | 3.0 | bench test=drain |
| Cells | about 32,000 (CANDIDATES 24 to 32) | 32,198 logic cells at CANDIDATES 32; 42,534 placed cells with scan, trees and repair | `signoff run --only size`; run R4 |
| Bench | every run passes | 12 of 12, and the planted fault of tests/faults fails it | `signoff run --only bench,faults` |
| RTL line and branch coverage | 90% each | 99.25% lines, 94.96% branches | `signoff run --only coverage` at commit 7d09539 (R4's RTL: 99.24% and 94.86%) |
| Mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20 | `signoff run --only mutants` (runs/bench_mutants.rst) |
| Setup, every mode, extracted parasitics | no negative slack | -3.180 ns at slow in func, bist and tap (sorter); recovery -0.308 ns in bist; every other mode and corner met | run R4 |
| Hold, every mode and corner | no negative slack | met, +0.036 ns at worst | run R4 |
| Scan chains | eight, within 2%, every flop outside the TAP | 617 or 618 flops each, 4,940 flops, 42 lockup latches | `make final-chains`, run R4 |
| Scan shift through every chain, R7 | passes | passes, 25,216 bits at the pins, test mode held through a rst_n pulse | `make final-scan-sim`, run R4 |
| Routing | no router marker, no antenna violation | 0 and 0 | run R4 |
| DRC and LVS | clean | DRC: no marker; LVS passes | run R4 |
| Static IR drop | 1.6% at the heaviest load (BIST) | 1.18% VDD, 1.36% VSS | run R4 |
| Heaviest load | the larger of full load, scan shift and BIST | BIST, 91.9 mW in the core (full load 58.2, shift 27.3) | `make power-loads`, run R4 |
| Hold buffers | under 8% of cell area | 1.01% | `make hold-share`, run R4 |
| Utilization and outline | square core at 53% | 1,670.9 um core at 53.7%; 1,682.1 um gives 53% (doc/specification.rst) | run R4 |

Each figure names the run that made it. runs/runs.rst keeps the run table
and the records of runs that decided something.

## Using it

The project needs the installed EDA tools: OpenROAD and OpenROAD-flow-scripts
(in `$FLOW_HOME`), Yosys, Verilator, Icarus Verilog, KLayout, the IHP SG13G2
kit (in `$PDK_ROOT`) and the sign-off command `signoff`, which judges
everything that the project builds.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of the sources, bench, coverage, mutants and the planted faults, the flow through placement with its checks (and damaged copies that they must reject), early sign-off on the placed design, the floorplan rules, and the rejects of the hold share and power load checks |
| `make signoff` | everything from the sources to a filled GDS with seal ring, then the whole sign-off with `--record` and the project's own checks on the final database side by side; build/final/durations.txt keeps the time of each step and of the whole |
| `make cts`, `make route`, `make eco`, `make gds` | clock trees, routing with repair at global route and antenna repair, the ECO stage (repair on extracted parasitics one mode and corner at a time, then routing of the changed nets), and the streamed GDS with seal ring and metal fill |
| `make final-checks` | on the final database: chains, scan shift through every chain with a reset pulse in capture, the four-state simulation, BIST through the TAP, floorplan and layer rules with routed wires, hold buffer share and the power of the three loads |
| `make power-loads`, `make hold-share` | the power of full load, scan shift and BIST, and the hold buffer share of the cell area |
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
