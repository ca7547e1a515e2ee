# Nacalar-CIC

Nacalar-CIC is the stub correlator and concentrator of a two-sensor
silicon-strip tracker module, in IHP SG13G2. It takes one cluster per bunch
crossing from each of eight binary front-end chips, pairs bottom and top
clusters into stubs, keeps the twelve stubs of smallest bend in every block
of eight crossings and sends them on a 16-bit, 66.7 MHz link with a
forwarded clock. It is one flat block, `nacalar_cic`: a 133.3 MHz core of
about 32,000 cells, nine two-port SRAMs, a 90-pad ring, full scan, memory
BIST and a JTAG TAP.

![Routed, sealed and filled layout of releases 1.1 and 1.2, run R17 (R18 built the same database byte for byte)](runs/layout.png)

Release 1.1 (doc/release_notes.rst) is an ECO on release 1.0's routed
database. It fixes five findings of release 1.0 (doc/design_review.rst):
tdo is released to high impedance outside the shift states (F1), the
test_mode register is cleared at power-up by rst_n with tms high and TCK
stopped (F2), scan_en is timed in shift and capture (F3), the SRAMs' BIST
pins can no longer take a port outside BIST mode whatever a scan session
left in the BIST controller (F4), and the BIST netlist simulation strobes
tdo inside its guaranteed window (F6). It also adds 416 spare cells, so
that the next change can be metal-only. F5 (no chip address on the ring)
stays open. rtl/, sdc/ and flow/ stay as release 1.0 built them: the RTL and
bench changes are patches in eco/, and one make stage edits, places, routes
and repairs release 1.0's final database.

Release 1.2 adds the production test of the logic and changes no RTL,
netlist, placement or routing. make patterns generates stuck-at scan
patterns from the final netlist with the project's own ATPG (atpg/), and
make patterns-replay applies them to that netlist through the pads in
Verilator and injects a sample of faults (doc/test_notes.rst, Production
test). The one constraint change is tdo's board load, which the
specification limits now give as 5 pF (eco/sdc/tck.sdc). With that load the
ECO's repair rounds give the same final database byte for byte (runs E3 and
R18), so every layout figure of release 1.1 holds.

Run R18 (runs/release_1_2.rst) is release 1.2's clean run: `make signoff
NUM_CORES=12` in a fresh clone of commit 097c351, in one invocation of
8,571 s. It rebuilt release 1.0 (netlists equal to the release notes'
SHA-256), ran the ECO, the views and the project's own checks (12 of 12),
and its sign-off ends **SIGNOFF OPEN**: 30 checks pass, rebuilt and frozen
included; lock, levels and record are not applicable (record writes
runs/signoff.csv); and the only open row is the routing:top_layer 'tool:'
row of signoff/pending. tdo's pad sees 5.35 pF, inside its tables, and
electrical passes. Setup and hold are met in every mode and corner
(+0.371 ns and +0.031 ns at worst, TNS 0), no clock pin is over 150 ps
(117.5 ps), DRC and LVS are clean, and the static drop is 1.19% (14.2 mV)
at the BIST load. The patterns were then built and replayed in R18's build:
912 patterns reach 96.20% stuck-at test coverage, short of the 98% target,
which stays open in signoff/pending. The figures in this README are R18's.
Run R19, the same command in a fresh clone on a new machine (7,022 s),
rebuilt R18's final database byte for byte with the same verdict and
figures, and its build gave the committed patterns again and passed their
replay; `signoff run --release` there ended with only the routing row
failed.

**Why the ECO did not repeat, and the fix.** Runs R11 to R14 and R16 each
gave another ECO result from the same release 1.0 layout, so the Liberty
views built by each run differed from those committed from the run before,
and sign-off's rebuilt check failed. eco/edit.tcl took the nets whose
fanout it splits in the order of their Tcl handles, which spell the nets'
addresses in memory; so the five split buffers were numbered in an order
that followed the heap's layout, and the route followed their numbers
(runs/route_r16.rst). Run R14 had traced the variation to the absolute
source paths stored in release 1.0's database, which move that layout
(runs/route_r14.rst); eco/sources.tcl (9c33cb9) rewrites them, but run R16
then gave another result from a byte-identical start database. Since
a2d2359 the nets are taken by name. Runs E1 and E2, the whole ECO side by
side in two checkouts at paths of different lengths, then gave every
database, the final netlist and every view byte for byte equal, and R17, a
third checkout, gave the same final database, netlist and views again: its
sign-off's rebuilt check passed 10 of 10 on the committed views, and every
figure of its sign-off equals E1's.

**Open in release 1.2.** routing:top_layer is release 1.0's 'tool:' row,
tried again in R18 with the same 74 bond-pad nets and 0 um of routed wire
on TopMetal1 and TopMetal2; the project's layer rule (make final-floorplan,
0 signal shapes above Metal5 on R18) stands in. Stuck-at test coverage is
96.20% against the 98% target (row stuck_at_test_coverage of
signoff/pending). The SRAM outputs are unknown in every capture and the
SRAM inputs are observed nowhere, which leaves the FIFO read unit at 52.5%,
and the TAP, which is on no chain, is at 74.4%. Release 1.2 changes no
design to raise coverage; doc/design_review.rst (T1, T2) gives the changes
that would. electrical:capacitance, open in release 1.1 because the limits
put 10 pF on tdo, is closed: the limits give tdo 5 pF, and its row is gone.

## Targets and results

| Target | Required | Measured | Run |
|---|---|---|---|
| Latency, FIFO read of a block's last crossing to its header's write | at most 14 core cycles | 13 | bench test=workload, R18 |
| Core read rate under backlog | at most 3.0 cycles per crossing | 3.0 | bench test=drain, R18 |
| Cells | about 32,000 (CANDIDATES 24 to 32) | 30,938 logic cells; 41,657 placed standard cells with scan, trees, repair, 416 spare gates and flops and 128 tie cells, besides fillers and taps | sign-off size, run R18 |
| Bench | every run passes | 17 of 17 items, and the planted fault of tests/faults fails it | run R18 |
| RTL line and branch coverage | 90% each | 99.69% lines, 99.13% branches | run R18 |
| Mutants caught | 26 of 30, 14 of 20 control | 28 of 30 (93.3%), 20 of 20 | run R18 |
| Setup, every mode, extracted parasitics | no negative slack | met; +0.371 ns at slow in func, bist and tap, TNS 0 everywhere | run R18 |
| Hold, every mode and corner | no negative slack | met, +0.031 ns (shift and capture at fast) at worst | run R18 |
| Clock pin slew | 150 ps at typical | none over, worst 117.5 ps | run R18 |
| Design rules | no slew or capacitance pin over | none over; u_pad_tdo/pad at 5.35 pF into its 5 pF board load, inside the pad's tables | run R18 |
| Scan chains | eight, within 2%, every flop outside the TAP | 728 to 737 flops (1.24% apart), 5,860 flops with the 64 spare flops, 50 lockup latches | own checks on R18 |
| Scan shift through every chain | passes | passes, 29,848 bits at the pins, test mode held through a rst_n pulse with tms low | own checks on R18 |
| BIST through the TAP on the final netlist | passes, planted faults found, tdo released outside the shift states | BIST_STATUS 0001 clean, 2e17 and 70e3 with the two planted faults; tdo at high impedance in all 14 other states | own checks on R18 |
| Routing | no router marker, no antenna violation | 0 and 0 | run R18 |
| DRC and LVS | clean | DRC: no marker (Pad.fR markers inside the pad cells, black boxes, not counted); LVS passes | run R18 |
| Static IR drop | 1.6% at the heaviest load (BIST) | 1.19% (14.2 mV) at 110.1 mW | run R18 |
| Hold buffers | under 8% of cell area | 0.93% (405 buffers, 6,693 of 722,795 um2) | own checks on R18 |
| Utilization and outline | square core at 53%, die 2,680 um | 53.3% of the fixed 1,705.0 um core, die 2,680 um | run R18 |
| Spare cells | about 1% of the cell area, in every region | 416 spare gates and flops, 7,258 um2 (1.01%), in 16 regions, with 128 tie cells | ECO stage of R18 |
| Stuck-at test coverage | 98% | 96.20% (fault coverage 90.99%), open in signoff/pending | make patterns on R18's build |
| Stuck-at patterns | every pattern replays on the final netlist | 912 patterns: 4,858,585 bits over 673,990 tester cycles, 0 mismatches, and a copy with one bit turned over fails; of 241 injected faults every DS and DI one fails the replay and no UD one does | make patterns-replay on R18's build |

Each figure names the run that made it. runs/runs.rst keeps the run table
and the records of runs that decided something.

## Release 1.1: what changed and why

| Finding | Change | Test that fails on release 1.0 and passes on 1.1 |
|---|---|---|
| F1, tdo never at high impedance | tri-state pad sg13g2_IOPadTriOut30mA, enabled by a register beside tdo in Shift-IR and Shift-DR | bench test=tap walks all 16 TAP states; the final-netlist TAP walk of `make final-bist` |
| F2, test_mode has no reset | rst_n low with tms high clears test_mode with TCK stopped, and with it the TAP | gatesim of every bench run from all ones, powered up with TCK stopped; `make final-xcheck` from test_mode_q at x and at 1 |
| F3, scan_en untimed | eco/sdc times scan_en into every scan enable pin in shift and capture | sign-off timing of shift and capture; `make reports` (pin_timing --scan-enable-timed) |
| F4, BIST pins after a scan session | bist_select gates the BIST controller's port enables into the SRAM wrappers | test=scan_shift on the final netlist (gatesim): chains loaded with ones, test mode left without an rst_n pulse, then full traffic |
| F6, early tdo strobe | scripts/bist_netlist strobes 90 ns after the edge | `make final-bist`, and a damaged run strobing at 50 ns |

The RTL and bench changes are eco/rtl.patch and eco/tb.patch, and their
reason is the finding in doc/design_review.rst. runs/route_r10.rst shows
each test failing on release 1.0 and the problems met while the ECO stage
was made.

Sign-off's [frozen] check on R18 holds release 1.1 to release 1.0's
final database (pins, outline, placement) and passes with two cells
excepted, each with its reason in signoff/nacalar_cic.toml: the tie cell
that held test_mode's reset pin high, removed, and the scan enable buffer
u_core.fanout14080, which took buf_4 for the shift capacitance limit and
moved one row. Its figures on R18, as on R17:

| cells_added | cells_removed | cells_resized | cells_moved | nets_rerouted |
|---|---|---|---|---|
| 613 | 1 | 2 | 1 | 687 |

The two resized cells are the tdo pad (sg13g2_IOPadOut30mA to
sg13g2_IOPadTriOut30mA, in place) and u_core.fanout14080. The added cells
are the 416 spare gates and flops with their 128 tie cells, the 53-gate cone
of the tdo enable, its register, bist_select with its two gates, the two
port enable gates, the test_mode clear, five buf_4 that split nets over a
fanout of 8, and the repair rounds' buffers.

## Building each release

`make signoff` builds the layout of releases 1.1 and 1.2: it builds release
1.0's final database with the frozen flow, checks its netlists against the
release notes' SHA-256, then runs the ECO, the views and the sign-off. `make
patterns` and `make patterns-replay` then build and prove release 1.2's
patterns from the same build. `make signoff-1.0`
builds and signs release 1.0 alone (signoff/release_1.0.toml); its own
final-xcheck and final-bist now fail as designed, since they run the
checks of 1.1. Commit c1748c4 is release 1.0 as released.

## Using it

The project needs the installed EDA tools: OpenROAD and OpenROAD-flow-scripts
(in `$FLOW_HOME`), Yosys, Verilator, Icarus Verilog, KLayout, the IHP SG13G2
kit (in `$PDK_ROOT`) and the sign-off command `signoff`, which judges
everything that the project builds. The ATPG also needs g++ and Python's
venv, and installs python-sat (atpg/requirements.txt) from PyPI into the
build.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of the sources, bench, coverage, mutants and the planted faults, the flow through placement with its checks (and damaged copies that they must reject), early sign-off on the placed design, the floorplan rules, the rejects of the hold share, power load and report checks, and the ATPG's hand-worked cases with a damaged answer that must fail |
| `make signoff` | release 1.1 from the sources: release 1.0's final database from the frozen rtl/, sdc/ and flow/ (its netlists held to the release notes' SHA-256), the ECO of eco/, GDS and views in build/eco, then the whole sign-off of signoff/nacalar_cic.toml with `--record` beside the project's own checks; build/eco/final/durations.txt keeps the time of each step |
| `make signoff-1.0` | release 1.0 alone, as release 1.0's `make signoff` did, with signoff/release_1.0.toml |
| `make release-1.0`, `make eco-sources`, `make eco-synth` | release 1.0's final database and its netlist check; the 1.1 RTL and bench (eco/*.patch applied to copies in build/eco/src); synthesis of the 1.1 RTL, which equivalence holds the ECO's netlist to |
| `make release-1.1`, `make eco-views`, `make eco-checks` | the ECO stage (edits, spare cells, placement with no start cell moved, the route of the changed nets, the repair rounds on sign-off's parasitics, scan enable sizing), GDS and picture; the views of 1.1 into build/eco/views; the own checks on 1.1's final database and netlist into build/eco/final |
| `make cts`, `make route`, `make eco`, `make gds` | release 1.0's stages: clock trees, routing with repair at global route and antenna repair, the ECO stage (sign-off times the routed database, the flow must agree within 50 ps, then repair on sign-off's parasitics one mode and corner at a time and an incremental route of the changed nets, in two rounds), and the streamed GDS with seal ring and metal fill |
| `make final-checks` | on the final database: chains, scan shift through every chain with a reset pulse in capture, the four-state simulation, BIST through the TAP, floorplan and layer rules with routed wires, hold buffer share and the power of the three loads |
| `make power-loads`, `make hold-share` | the power of full load, scan shift and BIST, and the hold buffer share of the cell area |
| `make power-modes` | power and static drop of each mode's own load (full load, scan shift, capture, BIST, TAP access), each in a folder of its own |
| `make views` | the hand-off views from the final database into build/views: GDS, netlists with and without supply pins, abstract LEF, Liberty and SPEF at slow, typical and fast, the five modes' SDC and the scan chain order |
| `make patterns` | the stuck-at patterns of the final netlist into build/patterns: the ATPG engine (atpg/src, built with g++), its deterministic step in a python-sat environment of the build, and the STIL (nacalar_cic.stil), with the fault list and coverage (faults.txt, report.json); seed and thread count are fixed |
| `make patterns-replay` | the STIL replayed on the final netlist through the pads in Verilator, a copy with one expected bit turned over that must fail, and a seeded sample of at least 240 faults injected into the replay (`JOBS=N` runs N at once) |
| `make patterns-check` | the built STIL against the committed patterns/nacalar_cic.stil.gz |
| `make reports RUN=Rn` | runs/timing_modes.rst (WNS, TNS and the five worst paths of every mode and corner), runs/exceptions.rst (every exception with its reason, proof and endpoints) and runs/pin_timing.rst (worst slack of each pin group, scan_en included) from a whole sign-off |
| `make synth`, `make floorplan`, ... | one stage of the flow; each stage saves a database in build/flow and reruns only when the content of its inputs changes |
| `signoff run signoff/nacalar_cic.toml` | the whole sign-off of release 1.1; `-D layout=DIR` judges the routed database and GDS in another folder; signoff/release_1.0.toml signs release 1.0 |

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
  sequences that the netlist simulations drive, and the production test's
  patterns, fault classes and coverage
- atpg/README.md: the ATPG's circuit model, file formats and fault classes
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
  BIST netlist simulation strobes tdo early), all but the ring's chip
  address fixed in release 1.1
