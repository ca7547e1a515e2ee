Routed layout with repair, and its ECO
======================================

Run R2 builds the whole flow on a new machine at commit 8730511, from
synthesis through ``make route`` (8 threads), and was judged by
``signoff run signoff/nacalar_cic.toml -D layout=DIR -j 6`` on the routed
database with a GDS streamed, sealed and filled by the stage's own commands.
Run R3 is the ECO stage of commit 113fd1d on that database (``make eco``),
streamed by ``make gds`` and judged by the whole sign-off.

Stages
------

========================== ============ =========================================
Stage                      Time         Result
========================== ============ =========================================
synthesis                  1,150 s      32,198 logic cells at CANDIDATES 32
global placement           337 s
detailed placement         151 s        setup -0.020 ns (placement estimates)
clock trees and repair     1,097 s      setup +0.050, hold +0.050 ns at both
                                        corners in every mode
global route               359 s        no overflow, 4.14 m
repair at global route     261 s        setup -2.857 to +0.038 ns, then -1.645
                                        after legalization
detailed route             5,713 s      no marker after 42 passes
two antenna rounds         1,361 s      2 nets left over the antenna ratio
whole route stage          7,761 s      3.28 m of wire, 320,940 vias
========================== ============ =========================================

The detailed router spent its last 40 minutes in passes over two or three
Metal2 markers that it removed only at pass 42. The ECO's router stops
after 16 passes.

Clock trees
-----------

Twenty-eight of the 46 lockup latches had stayed on their tree's root net,
because the tree builder takes no latch enable as a sink. The clock-tree
stage now moves each latch enable to the clock net of the flop before it.
The worst clock-pin slew at typical fell from 453 ps (R1) to 246 ps on
``scan_lockup_4_7/GATE_N``, with 17 pins still over the 150 ps limit. The
port-register skew item, 2.2 ns in R1, passes.

ECO (R3)
--------

The ECO stage extracts the routed database twice, with the kit's nominal
rules scaled by 1.1 and 0.9, then repairs one mode at one corner in each of
13 sessions and routes the changed nets in a last one.

=============================== ========= ================================
Session                         Time      Result, on its own extraction
=============================== ========= ================================
two extractions                 53 s
setup and design rules, func    182 s     -2.689 to -1.255 ns; 588 cells
                                          resized, 28 buffers
setup, bist and tap             about 60  no further change
                                s each
hold, every mode at both        48 to 60  5 delay cells, in shift at fast
corners                         s each    (-0.063 to +0.031 ns)
routing of 1,063 changed nets   3,492 s   no marker, no open net, no
                                          antenna violation after two
                                          antenna rounds
=============================== ========= ================================

The router's first pass reported 11,467 violations, against 18,655 in the
first route, and the route took 1,567 s before the antenna rounds, so most
of the die was routed again.

Sign-off
--------

``make signoff`` streamed, sealed and filled R3 (976 s with the density
check) and ran the whole sign-off with ``--record`` in 5,558 s on 12
threads, most of it DRC; runs/signoff.csv is that run's record. The figures
below are from it.

============== ====================================================================
Check          R3
============== ====================================================================
slack          setup -3.154 ns at slow in func, bist and tap (215 endpoints in
               func, 194.7 ns in all), recovery -0.146 ns in bist (16 endpoints);
               hold met in every mode at slow, typical and fast
electrical     171 slew and 67 capacitance pins over at slow, the same nets
clocks         18 pins over 150 ps at typical, worst 246 ps; port skew passes
routing        no marker; 74 pad nets on TopMetal2 (the bond pads)
antenna        passes (R2 had two SRAM address pins over the ratio)
equiv, rtl     out_data[0] to [7] differ in test mode; registers and resets match
               the synthesized netlist, one sorter register is undecided against
               the RTL
gatesim        the final netlist failed from the second random start at 11.25 ns,
               before reset had acted; with the bench of commit 50bfd0e every run
               passes on both netlists from every start (``--only gatesim``)
power, ir      power passes; drop 2.50% VDD and 1.72% VSS at the BIST load
drc            fill: 395,050 GFil.j and 2,298 Metal fill width and space markers;
               Slt.c on 10 supply straps over 30 um (R2: 1,773 fill markers)
lvs            passes
structure,     pass
crossings,
placement,
grid, macros,
corners,
parasitics,
sdc, bench,
coverage,
mutants
============== ====================================================================

Worst slack of R3 in ns, by mode and corner, from sign-off's timing of the
whole run (setup, then hold):

======= ================ ================ ================
Mode    slow             typical          fast
======= ================ ================ ================
func    -3.154 / +0.078  +1.261 / +0.064  +3.267 / +0.014
shift   +6.410 / +0.067  +6.832 / +0.071  +7.076 / +0.037
capture +2.192 / +0.067  +6.305 / +0.071  +7.076 / +0.037
bist    -3.154 / +0.172  +1.261 / +0.094  +3.267 / +0.039
tap     -3.154 / +0.078  +1.261 / +0.064  +3.267 / +0.014
======= ================ ================ ================

Setup TNS at slow is -194.7 ns in func and tap (215 endpoints) and -207.6 ns
in bist (234 endpoints); recovery in bist adds -1.485 ns on 16 endpoints.

The project's own checks on R3 pass: eight chains of 617 or 618 flops
with every flop outside the TAP on one, the scan shift simulation through
every chain (25,216 bits, a rst_n pulse in capture leaves test mode on), the
four-state simulation, BIST through the TAP, the floorplan and layer rules
with routed wires read, and a hold buffer share of 0.98%. BIST is the
heaviest load (runs/power_loads.rst).

Duration
--------

This build ran stage by stage on 8 threads, so ``make signoff`` itself only
streamed the GDS and ran the sign-off. The stages from a clean checkout add
up to 15,955 s (synthesis 1,150, placement 500, clock trees 1,097, routing
7,761, ECO 4,471, GDS, picture and density 976), about 4.4 hours before
sign-off. The project's own checks and their rejects took about 35 minutes
(``make final-checks``, 1,105 s of it the three power runs).
build/final/durations.txt keeps the times of the last ``make signoff``.

Diagnosis
---------

The worst setup paths start at the sorter's ``magnitude_1`` registers and
end at ``gathered_2``. On R2 the same path has one ``sg13g2_nor2_1`` driving
289 fF of wire to a ``sg13g2_buf_2`` fanout buffer with a 3.66 ns slew, and
that buffer drives 412 fF more. The global-route repair had reached
+0.038 ns, but after legalization and the incremental reroute of the changed
nets the estimate read -1.645 ns, and extraction reads worse. The ECO's
setup session resized 588 cells and added 28 buffers; its rebuffering
failed on the sorter's nets (RSZ-0075, makeBufferedNet failed).

The static drop comes from the grid, not from the load. The south side of
the VDD ring had gaps where pdngen broke it around the south VDD pads'
TopMetal2 straps, which are drawn before it runs. Those three pads then fed
almost nothing, and 67 of 77 mA came in through one east pad, so the core's
south edge was already 24 mV down. R2's database with its grid drawn again
by the same script read 2.50% and 1.72%, as sign-off did. On a routed trial
copy of this build's clock-tree database, the south straps drawn after
pdngen gave 1.40% and 1.50%, and TopMetal1 straps of 8 um at a 60 um pitch
on top, with the via stack to each rail held to two cuts across, gave 1.08%
and 1.24%, with fewer Metal2 tracks blocked (4.1% against 15.5%). These
figures come from ``--only power,ir`` at the BIST load on the regridded
copies. Their signal wiring was not rerouted, so they were not checked for
DRC.

The clock slews over 150 ps sit on the core_clk pad net, which the tree
builder leaves to the pad, and on SRAM clock pins at the ends of long leaf
nets.

The DRC markers are the flow's own: the fill script's poly over active fill
and its thin metal fill pieces, and the 40 um pad straps, which the kit
wants slotted above 30 um.

Next run
--------

- The new grid of commit a4cbf29, built from the grid stage on.
- The sorter: stage 2 now computes each slot's rank, decodes it and
  drives the AND-OR crossbar of 32 slots by 12 outputs in one cycle, while
  stages 3 and 4 only carry the winners. Registering the one-hot selects
  and the payloads at stage 2 and gathering in stage 3 keeps the latency
  and drives every crossbar select from a register. Judged at global route
  against the estimate after legalization.
- The ECO's extraction scales only capacitance, by 1.12 and 0.88, as
  sign-off does (commit 40f964d), where R3 scaled both by 1.1 and 0.9.
- The ECO's router limit of 16 passes was reached without harm here, but
  a whole reroute costs an hour: keep the untouched nets' guides.
- Fill: poly fill kept clear of the active fill's ends, metal pieces no
  thinner than 1 um, and the pad straps split below 30 um.
- [[inserted]]: the output muxes' scan inputs, named by the flow.
