# Nacalar-CIC

Nacalar-CIC is the stub correlator and concentrator of a two-sensor
silicon-strip tracker module, in IHP SG13G2. It takes one cluster per bunch
crossing from each of eight binary front-end chips, pairs bottom and top
clusters into stubs, keeps the twelve stubs of smallest bend in every block
of eight crossings and sends them on a 16-bit, 66.7 MHz link with a
forwarded clock. It is one flat block, `nacalar_cic`: a 133.3 MHz core of
about 32,000 cells, nine two-port SRAMs, a 90-pad ring, full scan, memory
BIST and a JTAG TAP.

![Routed, sealed and filled layout, run R1](runs/layout.png)

The design is **not signed off**. The RTL and its testbench are complete and
pass. The flow runs from synthesis through placement, scan stitching, clock
trees, routing and a filled GDS with seal ring, and every mode meets setup
and hold at both corners on placement parasitics after the trees (run C8).
The first routed layout (run R1) misses timing on extracted parasitics,
because the flow does not yet repair after global routing, and DRC, LVS,
IR drop and the netlist checks have not yet been judged on it.
signoff/pending lists every open item with its figure.

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| Latency, FIFO read of a block's last crossing to its header's write | at most 14 core cycles | 13 | bench test=workload (`signoff run --only bench`) |
| Core read rate under backlog | at most 3.0 cycles per crossing | 3.0 | bench test=drain |
| Cells | about 32,000 (CANDIDATES 24 to 32) | 32,198 logic cells at CANDIDATES 32 | `signoff run --only size` on build/flow/synth.v |
| Bench | every run passes | 11 of 11 | `signoff run --only bench` |
| RTL line and branch coverage | 90% each | 99.2% lines, 94.9% branches | `signoff run --only coverage` |
| Mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20 | `signoff run --only mutants` (runs/bench_mutants.rst) |
| Setup at placement, every mode | within 5% of the period | worst -0.020 ns (func and bist, core_clk) | run P3 (runs/placement.rst) |
| Setup and hold after the clock trees | no negative slack | worst setup +0.050 ns, hold +0.050 ns, every mode, slow and fast | run C8 (runs/clock_tree.rst), placement parasitics |
| Scan chains | eight, within 2%, every flop outside the TAP | 617 or 618 flops each, 4,940 flops, 46 lockup latches | scripts/check_chains on the placed database |
| Scan shift through every chain, R7 | passes | passes, 25,216 bits at the pins | scripts/scan_sim on the placed netlist |
| Die and core | square core at 53%, die set by the pad ring | die 2,680 um, core 1,670.9 um, 53.5% after the trees | runs C8 |
| Timing with extracted parasitics, every mode | no negative slack | setup -8.83 ns (sorter, slow), hold -0.064 ns (fast): open | run R1 (runs/route_trial.rst) |
| Routing | no router DRC marker, no antenna violation | 0 and 0 | run R1 |
| Static IR drop | 1.6% at the heaviest load | not judged on the final grid yet (2.63% on VDD on an earlier routed trial) | |
| Hold buffers | under 8% of cell area | 0.9% after the clock trees; not measured after routing | run C8 |
| DRC and LVS | clean | not finished on the GDS of run R1 | |

Each figure names the run that made it. runs/runs.rst keeps the run table
and the records of runs that decided something.

## Using it

The project needs the installed EDA tools: OpenROAD and OpenROAD-flow-scripts
(in `$FLOW_HOME`), Yosys, Verilator, Icarus Verilog, KLayout, the IHP SG13G2
kit (in `$PDK_ROOT`) and the sign-off command `signoff`, which judges
everything that the project builds.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of the sources, bench, coverage and mutants, the flow through placement with its checks (and a damaged copy that they must reject), early sign-off on the placed design, and the floorplan rules |
| `make cts`, `make route`, `make gds` | clock trees, routing with antenna repair and fill cells, and the streamed GDS with seal ring and metal fill |
| `scripts/check_chains`, `scripts/scan_sim` | scan chain rules on a database, and a scan shift simulation of a netlist through every chain with a reset pulse in capture |
| `scripts/xcheck`, `scripts/bist_netlist` | a four-state simulation in which no control output may be unknown after reset, and BIST started through the TAP on a netlist |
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
