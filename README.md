# Nacalar-CIC

Nacalar-CIC is the stub correlator and concentrator of a two-sensor
silicon-strip tracker module, in IHP SG13G2. It takes one cluster per bunch
crossing from each of eight binary front-end chips, pairs bottom and top
clusters into stubs, keeps the twelve stubs of smallest bend in every block
of eight crossings and sends them on a 16-bit, 66.7 MHz link with a
forwarded clock. It is one flat block, `nacalar_cic`: a 133.3 MHz core of
about 32,000 cells, nine two-port SRAMs, a 90-pad ring, full scan, memory
BIST and a JTAG TAP.

![Routed, sealed and filled layout, run R8](runs/layout.png)

Release 1.0 is commit c1748c4 (doc/release_notes.rst). One `make signoff`
from a clean checkout (run R8, runs/route_r8.rst, at commit 7c25749, whose
flow and views c1748c4 keeps unchanged while adding R8's records) builds everything from synthesis to a routed,
filled GDS with seal ring, with an ECO stage that repairs on sign-off's own
parasitics in two rounds, writes the hand-off views, then runs the whole
sign-off in every mode at the slow, typical and fast corners beside the
project's own checks. R8 ends **SIGNOFF OPEN**: 30 checks pass and
the only open item is routing:top_layer, a 'tool:' row. Setup and hold are
met in every mode and corner, no clock pin is over 150 ps, no pin is over
its slew or capacitance limit, DRC and LVS are clean, the static drop is
1.18% (14.2 mV) at the BIST load, and the project's own checks pass 12 of 12. The
design is therefore not signed off in sign-off's sense (only SIGNOFF PASS
is), and the one item in the way is the command's count of the 74 bond-pad
nets above Metal5: no routed wire is above Metal5, and the project's own
layer rule (scripts/check_floorplan.tcl) stands in for that item and
passes on R8.

R8 started as one command in a fresh clone of 80bf739, but it did not run
through in one go: its ECO stage stopped on a failing slack run that it is there to
repair (fixed in 3a36505), and its Liberty views came out with rst_n's
timing groups in another order than the committed ones (fixed in 4cc51df
and 7c25749). Each time the same clone was brought to the fixed commit and
`make signoff` started again; the stages already built were found up to
date. runs/route_r8.rst gives the details. Run R9, a fresh clone at
3a36505 brought to 7c25749 before its views, built the same layout in one
invocation: its final DEF, netlists and views equal R8's, its GDS and
SPEF differ only in their dates, and its whole sign-off ends SIGNOFF OPEN
with the same 30 checks passed and the same figures (16,406 s).

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| Latency, FIFO read of a block's last crossing to its header's write | at most 14 core cycles | 13 | bench test=workload (`signoff run`, bench), R8 |
| Core read rate under backlog | at most 3.0 cycles per crossing | 3.0 | bench test=drain, R8 |
| Cells | about 32,000 (CANDIDATES 24 to 32) | 30,866 logic cells at CANDIDATES 32; 41,029 placed standard cells with scan, trees and repair, besides fillers and taps | sign-off size and own checks, run R8 |
| Bench | every run passes | 17 of 17 items, and the planted fault of tests/faults fails it | run R8 |
| RTL line and branch coverage | 90% each | 99.26% lines, 94.99% branches | run R8 |
| Mutants caught | 26 of 30, 14 of 20 control | 28 of 30 (93.3%), 20 of 20 | run R8 (runs/bench_mutants.rst) |
| Setup, every mode, extracted parasitics | no negative slack | met; +0.482 ns at slow in func, bist and tap, TNS 0 everywhere | run R8 |
| Hold, every mode and corner | no negative slack | met, +0.030 ns (shift and capture at fast) at worst | run R8 |
| Clock pin slew | 150 ps at typical | none over, worst 128.6 ps of 5,915 pins | run R8 |
| Design rules | no slew or capacitance pin over | none over | run R8 |
| Scan chains | eight, within 2%, every flop outside the TAP | 724 to 725 flops (0.14% apart), 5,796 flops, 50 lockup latches | own checks on R8 |
| Scan shift through every chain | passes | passes, 29,496 bits at the pins, test mode held through a rst_n pulse | own checks on R8 |
| BIST through the TAP on the final netlist | passes, planted faults found | BIST_STATUS 0001 clean, 2e17 and 70e3 with the two planted faults | own checks on R8 |
| Routing | no router marker, no antenna violation | 0 and 0 | run R8 |
| DRC and LVS | clean | DRC: no marker (1,034 Pad.fR markers inside the pad cells, black boxes, not counted); LVS passes | run R8 |
| Static IR drop | 1.6% at the heaviest load (BIST) | 1.18% (14.2 mV) at 109.7 mW | run R8 |
| Heaviest load | the larger of full load, scan shift and BIST | BIST, 99.0 mW in the core (109.7 mW in all) | own checks on R8 |
| Hold buffers | under 8% of cell area | 0.93% (403 buffers, 6,661 of 713,825 um2) | own checks on R8 |
| Utilization and outline | square core at 53%, die 2,680 um | 53.0% of the fixed 1,705.0 um core, die 2,680 um | own checks on R8 |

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
- doc/release_notes.rst: release 1.0, its runs, verdicts, open row and the
  sizes and SHA-256 of the built views

## Release 1.0

Release 1.0 is commit c1748c4; doc/release_notes.rst records it. R8's
`make signoff` ends SIGNOFF OPEN in 15,313 s over its three parts, and
`signoff run signoff/nacalar_cic.toml --release` in the same clone at
c1748c4 ends SIGNOFF FAIL with 31 checks passed and routing failed, on the
'tool:' row alone, in 2,771 s. What was delivered, from run R8:

- the flow from the sources to the sealed, filled GDS with one command,
  `make signoff`, with setup and hold met in every mode and corner, no clock,
  slew or capacitance pin over its limit, DRC and LVS clean and a static drop
  of 1.18% at the BIST load
- the hand-off views of `make views`: GDS, netlists with and without supply
  pins, abstract LEF, Liberty and SPEF at three corners, the five modes' SDC
  and the scan chain order; the LEF, Liberty, SDC and chain order are
  committed under views/ and sign-off's rebuilt check holds them equal to
  R8's (10 of 10)
- doc/test_notes.rst for the test floor and doc/integration.rst for chip
  integration
- runs/timing_modes.rst and runs/exceptions.rst from R8's sign-off, and the
  power and drop of each mode's own load (`make power-modes` on R8,
  runs/route_r8.rst)
- the scan shift through every chain and BIST through the TAP on R8's final
  netlist (`make final-checks` inside R8's `make signoff`)

Open, each with its reason:

- routing:top_layer: a 'tool:' row. Sign-off counts the 74 signal pads'
  bond-pad nets on TopMetal2, which no routing draws; no routed wire is above
  Metal5 and the project's own layer rule stands in. It keeps R8 at SIGNOFF
  OPEN and makes `signoff run --release`, which allows nothing open, fail.
- R8 was not one uninterrupted command: the same clone was brought twice to
  a fixed commit and `make signoff` started again (runs/route_r8.rst). Run
  R9 built the same layout from a fresh clone in one invocation and ended
  SIGNOFF OPEN with the same figures.
- the open findings of doc/design_review.rst (tdo is never high impedance,
  the test_mode register has no reset, scan_en settling is not timed, the
  BIST controller keeps its scan state, the ring has no chip address, the
  BIST netlist simulation strobes tdo early)
