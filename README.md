# Nacalar-CIC

Nacalar-CIC is the stub correlator and concentrator of a two-sensor
silicon-strip tracker module, in IHP SG13G2. It takes one cluster per bunch
crossing from each of eight binary front-end chips, pairs bottom and top
clusters into stubs, keeps the twelve stubs of smallest bend in every block
of eight crossings and sends them on a 16-bit, 66.7 MHz link with a
forwarded clock. It is one flat block, `nacalar_cic`: a 133.3 MHz core of
about 32,000 cells, nine two-port SRAMs, a 90-pad ring, full scan, memory
BIST and a JTAG TAP.

![Floorplan after the power grid](runs/floorplan.png)

The design is **not signed off**. The RTL and its testbench are complete and
pass; the flow runs from synthesis through the power grid, and placement,
scan stitching, clock trees, routing and the full sign-off are in progress.

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| Latency, FIFO read of a block's last crossing to its header's write | at most 14 core cycles | 13 | bench test=workload, `signoff run --only bench` |
| Core read rate under backlog | at most 3.0 cycles per crossing | 3.0 | bench test=drain |
| Cells | about 32,000 (CANDIDATES 24 to 32) | 32,198 logic cells at CANDIDATES 32 | `signoff run --only size` on build/flow/synth.v |
| RTL line and branch coverage | 90% each | 99.2% lines, 94.9% branches | `signoff run --only coverage` |
| Mutants caught | 26 of 30, 14 of 20 control | 25 of 30, 17 of 20 (open) | `signoff run --only mutants` |
| Die and core | core square at 53%, die set by the pad ring | die 2,680 um, core 1,670.9 um | flow floorplan stage |
| Timing, every mode, slow and fast corners | no negative slack | not yet measured | |
| Static IR drop | 1.6% at the heaviest load | not yet measured | |
| DRC and LVS | clean | not yet run | |

Each figure names the run that made it; runs/ keeps the run table and the
records of runs that decided something.

## Using it

The project needs the installed EDA tools: OpenROAD and OpenROAD-flow-scripts
(in `$FLOW_HOME`), Yosys, Verilator, Icarus Verilog, KLayout, the IHP SG13G2
kit (in `$PDK_ROOT`) and the sign-off command `signoff`, which judges
everything that the project builds.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of the sources and bench, the flow through placement with its checks, early sign-off on the placed design, and the floorplan rules |
| `make synth`, `make floorplan`, ... | one stage of the flow; each stage saves a database in build/flow and reruns only when the content of its inputs changes |
| `signoff run signoff/nacalar_cic.toml` | the whole sign-off |

`.ci/run` installs what the tests use and runs `make ci`.

## Documents

- doc/specification.rst: the design, its clocks, pads, memories and
  floorplan, with the sizes and margins derived
- doc/interface.rst: everything seen at the pins and registers
- doc/units.rst: unit boundaries and the names that constraints and flow use
- doc/design_review.rst: faults found in the plan, their fixes and the tests
  that cover them
