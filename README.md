# Nacalar-CIC

Nacalar-CIC is the stub correlator and concentrator of a two-sensor
silicon-strip tracker module, in IHP SG13G2. It takes one cluster per bunch
crossing from each of eight binary front-end chips, pairs bottom and top
clusters into stubs, keeps the twelve stubs of smallest bend in every block
of eight crossings and sends them on a 16-bit, 66.7 MHz link with a
forwarded clock. It is one flat block, `nacalar_cic`: a 133.3 MHz core of
about 32,000 cells, nine two-port SRAMs, a 90-pad ring, full scan, memory
BIST and a JTAG TAP.

![Routed, sealed and filled layout, run R3](runs/layout.png)

The design is **not signed off**. The RTL and its testbench are complete and
pass, and the flow runs from synthesis to a routed, filled GDS with seal
ring, an ECO stage for timing on extracted parasitics, and the whole
sign-off in every mode at the slow and fast corners (run R3,
runs/route_r2.rst). Routing, antennas, LVS, the grid's connectivity, power,
hold in every mode and corner, crossings, the bench on the final netlist and
the project's own netlist checks pass on it. Setup in the sorter misses by 3.15 ns at the slow corner,
the static drop at the BIST load is 2.50% against 1.6%, and the items listed
in signoff/pending are open, each with its figure.

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| Latency, FIFO read of a block's last crossing to its header's write | at most 14 core cycles | 13 | bench test=workload (`signoff run --only bench`) |
| Core read rate under backlog | at most 3.0 cycles per crossing | 3.0 | bench test=drain |
| Cells | about 32,000 (CANDIDATES 24 to 32) | 32,198 logic cells at CANDIDATES 32; 42,530 placed cells with scan, trees and repair | `signoff run --only size`; run R3 |
| Bench | every run passes | 12 of 12 | `signoff run --only bench` |
| RTL line and branch coverage | 90% each | 99.24% lines, 94.86% branches | `signoff run --only coverage` |
| Mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20 | `signoff run --only mutants` (runs/bench_mutants.rst) |
| Setup, every mode, extracted parasitics | no negative slack | -3.154 ns at slow in func, bist and tap (sorter); recovery -0.146 ns in bist; every other mode and corner met | run R3 |
| Hold, every mode and corner | no negative slack | met | run R3 |
| Scan chains | eight, within 2%, every flop outside the TAP | 617 or 618 flops each, 4,940 flops, 46 lockup latches | `make final-chains`, run R3 |
| Scan shift through every chain, R7 | passes | passes, 25,216 bits at the pins, test mode held through a rst_n pulse | `make final-scan-sim`, run R3 |
| Routing | no router marker, no antenna violation | 0 and 0 | run R3 |
| DRC and LVS | clean | DRC: 397,358 markers, all from the metal and poly fill and the 40 um pad straps (signoff/pending); LVS passes | run R3 |
| Static IR drop | 1.6% at the heaviest load (BIST) | 2.50% VDD, 1.72% VSS | run R3 |
| Heaviest load | the larger of full load, scan shift and BIST | BIST, 92.8 mW in the core (full load 58.7, shift 27.7) | `make power-loads`, run R3 |
| Hold buffers | under 8% of cell area | 0.98% | `make hold-share`, run R3 |
| Utilization and outline | square core at 53% | 1,670.9 um core at 53.9%; 1,684.5 um gives 53% (doc/specification.rst) | run R3 |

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
| `make signoff` | everything from the sources to a filled GDS with seal ring, the whole sign-off with `--record`, and the project's own checks on the final database; build/final/durations.txt keeps the time of each step |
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
- doc/units.rst: unit boundaries and the names that constraints and flow use
- doc/design_review.rst: faults found in the plan, their fixes and the tests
  that cover them
