Sorter unit: structure, size and stage timing
=============================================

The sorter ranks every candidate slot and gathers the twelve slots of rank 0 to 11 through one AND-OR
crossbar. A slot's rank is the number of valid slots of smaller abs(bend) plus the number of valid lower
slots of equal abs(bend). Stage 1 counts in blocks of eight slots. For each block and threshold it counts
the valid slots below the threshold, sums those counts over the blocks into a table of 8 abs(bend) values
per block (the slots ahead of that abs(bend) in other blocks and in its own), and counts per slot the
valid lower slots of equal abs(bend) inside its block. Stage 2 adds the slot's table entry and its own
count and registers the sum as the slot's 4-bit output position, 12 for a slot that is invalid or ranked
past the twelfth. Stage 3 gathers 13 bits per output (crossing, strip and the bend sign) through the
crossbar, stage 4 only carries the result, and stage 5 rebuilds each abs(bend) from the rank boundaries
of the table, zeroes the bend past the count and forms the count and the loss beyond the twelfth.
Until the retiming described in the last two sections, stage 2 also compared and gathered, and stages 3
and 4 only carried; the figures above those sections are of that structure. The last section splits the
crossbar over stages 3 and 4.

The latency is five edges. Edge E0 loads the collector's registers, our first registers load at E1, and
out_valid is high in the cycle after E5. Every stage takes a new block each cycle.

How it was measured
-------------------

``tests/unit/sorter/measure.sh CANDIDATES [plain|area] [place]`` reads the RTL with Yosys's default
Verilog reader, as the flow does, removes the assertions, maps flops and runs ABC either plainly against
7.5 ns (``abc -D 7500``) or with the flow's area script, driver and load. OpenSTA then times the netlist
at the slow corner (1.08 V, 125 C) with 0.225 ns of setup uncertainty, a 5% late derate and 0.5 ns of
clock-to-output on the inputs, with every flop swapped for the scan flop ``sg13g2_sdfrbpq_1``. Each flop
is given the stage of the start of its worst path plus one, and the worst path into each stage is
reported. With ``place`` the scan netlist is also placed alone at 53% utilization with the flow's wire RC,
then repaired with ``repair_design`` and ``repair_timing``. The unit bench is
``tests/unit/sorter/run.sh``.

Results
-------

Cell counts and areas are of the synthesized netlist with plain flops. Scan flops add 14.5 um2 each.
Slack is at 7.5 ns with scan flops and no wire load.

============================== ============== ==============
Figure                         32 slots       24 slots
============================== ============== ==============
cells, plain ABC               10,792         8,292
area, plain ABC                177,807 um2    142,932 um2
flops                          1,584          1,394
scan flops add                 22,992 um2     20,234 um2
stage 1 arrival, slack         5.74, +1.18 ns 5.38, +1.54 ns
stage 2 arrival, slack         4.13, +2.81 ns 4.20, +2.75 ns
stages 3 and 4                 0.30, +6.62 ns 0.30, +6.62 ns
stage 5 arrival, slack         2.06, +4.85 ns 2.11, +4.80 ns
cells, flow area script        17,199         12,835
area, flow area script         215,958 um2    169,847 um2
stage 1 and 2 slack, area      +2.28, +3.26   +2.37, +3.39
placed alone, stage 1, 2 slack -0.09, 0.00 ns -0.12, +0.55 ns
============================== ============== ==============

The flow's area script maps the crossbar into two-input gates and adds buffers, which is where its extra
6,400 cells come from. Placed alone, the area-script netlist at 32 slots gave +0.03 ns in stage 1 and
-0.18 ns in stage 2. The worst placed path of stage 1 spends 1.1 ns on the input wire from a ``dfrbp_1``
at the pin to the first gate, and the worst of stage 2 spends 1.2 ns on the last gate of the crossbar
driving the wire to its register. The stage 1 logic itself is about 20 gates.

At 32 slots the parts, synthesized apart with plain ABC, are as follows (they add up to a little more than
the whole).

=================================== ======= ===========
Part                                Cells   Area um2
=================================== ======= ===========
stage 1 counting                    3,650   37,200
stage 2 rank, compare and crossbar  5,612   68,900
of which the crossbar alone         3,432   37,300
stage 5 bend rebuild                312     2,940
flops                               1,584   77,600
=================================== ======= ===========

Flops are 44% of the area. Stage 1 holds 788 bits (416 of them the payload), and stages 2 to 4 hold 204
bits each, 408 of which only keep the five-cycle latency.

Alternatives
------------

All rows are at 32 slots with plain ABC, timed with plain flops. The scan flops add about 0.04 ns to the
chosen structure's stage 1.

=================================================== ====== =========== ========
Structure                                           Cells  Area um2    Stage 1
=================================================== ====== =========== ========
equal-bend counts summed block after block and      12,222 188,419     11.2 ns
32-bit threshold counts in stage 1, rank in stage 2
ranks finished in stage 1 from pairwise ranks       11,278 171,016     9.5 ns
inside blocks, crossbar in stage 2
count table registered, rank added in stage 2,      10,875 178,662     6.8 ns
thresholds through abs(bend)
the same, thresholds straight from the bend         11,060 181,533     5.8 ns
the same, stage 5 from the boundary thermometer     10,792 177,807     5.7 ns
(chosen)
table entry selected per slot in stage 1            11,605 180,409     7.3 ns
chosen, with table entries kept to 5 bits (an       10,842 181,511     5.37 ns
overflow bit) instead of saturated, scan flops
=================================================== ====== =========== ========

The last row gains 0.37 ns in synthesis, but placed alone and repaired its stages 1 and 2 ended at -0.30
and +0.03 ns against -0.09 and 0.00 ns, which is within the noise of that check, so we kept saturation.

Separate parts were also compared. Counting the equal-bend lower slots pairwise over all 31 lower slots
took 4,669 cells and 8.2 ns of logic, against 3,261 cells for the block counts. For the crossbar, the
one-hot AND-OR took 3,432 cells and 37,300 um2, and a mux tree on a binary slot index 3,076 cells but
66,400 um2, so we kept the AND-OR. A 32-bit count maps to 133 cells and 4.05 ns however it is written,
because Yosys builds the same adder tree. We did not build a sorting network. Its compare-exchange units
would move both records at every level, and we judged from their count alone that it would be larger
than the crossbar.

Checks
------

The bench runs 20,000 random blocks at 32, 24, 25 and 31 slots in Verilator: back-to-back blocks, gaps
of 1 to 4 and of 23 cycles, contiguous, sparse, full and empty slot patterns, few distinct bends so that
ties are common, junk in invalid slots, and a reset in traffic every 2,000 blocks with a block in the
first cycle after it. Every block is compared with a reference that scans abs(bend) 0 to 7 and the slots
upwards, at exactly five cycles, including the zero words past the count. With ``+wrong`` the reference
sends ties to the higher slot, and the run must fail. It does, with about 1,700 mismatches in 2,000
blocks. Three changes to the RTL (a tie counted in the wrong block, saturation removed, out_valid one
stage short) each failed the bench. An immediate assertion in the RTL checks that out_valid follows
in_valid by five cycles and that out_count is min(valid slots, 12) of that block. It is not a property,
because Icarus and Yosys's default reader reject property syntax. The RTL compiles in Icarus, Verilator
and Yosys. The core pipeline bench (``tests/unit/core/run.sh``) also passes with this sorter in place of
its stand-in, at 32 and 24 slots, with the output writer's latency assertion in force.

Not checked
-----------

- Timing in the chip's floorplan between the SRAM strips, the wires from the collector and to the output
  writer, scan insertion itself (only the flop cells were swapped), hold, the fast corner and power.
- 26 to 30 slots were neither simulated nor synthesized.
- The bench ran in Verilator only.
- A valid slot with bend 1000, which the correlator never sends, counts as abs(bend) 0 in its own block
  but as beyond every threshold, so it can share a rank with another slot and the crossbar ORs the two.

Crossbar moved to stage 3
-------------------------

On the routed chip (run R3) every setup miss, -3.154 ns at worst, ended at ``gathered_2``: stage 2 ranked,
decoded and gathered in one cycle, with a decode gate driving its select across the sorter, while stages 3
and 4 had 6.6 ns to spare. Stage 2 now registers each slot's output position and the 32 payloads, and
stage 3 gathers, at the same latency. Three ways to hand the selects over were measured with
``measure.sh 32 {plain|area} place``, slack in ns for stages 1, 2, 3 and 5, placed alone and repaired.

=========================== ============ =============================== ===============================
Stage 2 hands over          Flops        plain ABC                       flow area script
=========================== ============ =============================== ===============================
ranks decoded and gathered  1,584        -0.094, 0.000, +6.007, +2.033   +0.026, -0.176, +5.980, +0.747
(before)
one-hot selects             2,228        -0.182, +2.562, +3.762, +0.642  -0.040, +1.776, +0.960, +2.178
5-bit rank and valid        2,032        -0.359, +3.904, +2.505, +1.115 +0.006, +3.530, +1.652, +2.239
4-bit position (chosen)     1,972        +0.010, +2.197, +3.289, +2.014 +0.001, +2.497, +2.887, +1.409
=========================== ============ =============================== ===============================

The 4-bit position takes the fewest flops (388 more than before: stage 2 holds 592 bits instead of
204) and has the best worst case over stages 2 and 3. Synthesized with no wire load, stage 2 went from
+2.81 to +4.09 ns and stage 3 from +6.62 to +4.75 ns with plain ABC. Stage 1 is now the tightest stage
placed alone. In the chip's synthesis (``make synth``) the sorter went from 17,445 to 16,362 cells and
from 217,866 to 227,887 um2, and the chip from 5,057 to 5,445 flops.

The sorter bench (20,020 blocks at each of 32, 24, 25 and 31 slots, and ``+wrong`` caught with 1,690
mismatches), the core pipeline bench (20 of 20) and the chip bench, coverage and mutants
(``signoff run --only lock,design,bench,coverage,mutants``: 12 of 12 runs, 99.25% of lines, 94.93% of
branches, 28 of 30 mutants with the same two survivors) pass with it. Mutant 26 now sits on the stage 3
OR of ``payload_2``; runs/bench_mutants.rst still explains it.

Crossbar split over stages 3 and 4
----------------------------------

On the routed chip of run R5, before its ECO, the worst setup path at the slow corner ended in the stage 3
crossbar, with 92 of 6,573 endpoints missing in func:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -2.0839 ns (at least 0), u_core/u_sorter/position_2[26]$_DFF_PN0_/Q
   to u_core/u_sorter/gathered_3[53]$_DFF_PN0_/D; 92 of 6573 endpoints miss, by 48.23 ns in all

Almost all of that path is wire. The rank decode of slot 26 ends in a ``nand2_1`` and an ``inv_1`` that
drive 310 fF and 283 fF (2.30 and 2.87 ns) on the way to the AND gates of the rank, and each output bit
then ORs 32 slots spread over the whole sorter, which sits between the FIFO strips.

Stage 3 now gathers within each block of eight slots, the blocks that stage 1 already counts in. It
registers a partial result per block and rank (``partial_3``, 4 x 12 x 13 bits at 32 slots), and stage 4
ORs the four partials of each rank into ``gathered_4``. A rank select thus drives only the gates of its
own block, each partial bit is an OR of eight slots, and stage 4 is one four-input OR per bit from flops.
The latency stays at five edges and the result is bit-exact. The cost is flops: ``partial_3`` holds 624
bits where ``gathered_3`` held 156. Cutting into halves of sixteen slots would have cost 156 more flops
instead of 468, but each OR would again span half of the sorter, so we cut at the blocks.

The figures are from ``OUT_DIR=... THREADS=4 tests/unit/sorter/measure.sh 32 area place`` on the RTL
before the change and ``THREADS=1`` after it (the thread count only sets OpenROAD's threads). Slack is at
7.5 ns and the slow corner with scan flops, placed alone and repaired, in ns. Cells and area are of the
synthesized netlist with plain flops.

=========================== =============== ===============
Figure                      before          after
=========================== =============== ===============
flops                       1,972           2,440
cells, flow area script     16,519          16,198
area, flow area script      229,189 um2     245,510 um2
placed design area          267,936 um2     292,051 um2
stage 1 slack               +0.001          +0.001
stage 2 slack               +2.497          +2.262
stage 3 slack               +2.887          +2.996
stage 4 slack               +6.284          +5.409
stage 5 slack               +1.409          +0.825
stage 3 arrival, no wires   1.892           1.549
stage 4 arrival, no wires   0.295           0.619
=========================== =============== ===============

Placed alone at 53%, the sorter is compact and the crossbar's wires are short, so stage 3 gains only
0.11 ns here. The gain we expect is on the chip, where the rank selects and the OR trees no longer
cross the sorter, and that has not been measured yet: no chip synthesis or route was run with this RTL.
The stage 5 logic did not change, so we take its loss of 0.58 ns as placement variation of this check,
but the path was not examined. Placed alone, the sorter grows by 24,115 um2. At 53% that is about
45,500 um2 of core, or about 13 um on the core side, which the outline fixed from the first routed run
of the new sorter must take in.

The sorter bench passed at 32, 24, 25 and 31 slots (20,020 blocks each, ``+wrong`` caught with 1,690
mismatches), and the core pipeline bench passed 20 of 20, with the real sorter at 32 and 24 slots.
``signoff run signoff/nacalar_cic.toml --only lock,design,bench,coverage,mutants,faults -j 3`` passed
bench (12 of 12 runs), coverage (99.26% of lines, 94.99% of branches), mutants (28 of 30 over all
modules, 20 of 20 in control logic) and faults (1 of 1). The draw moved with the new gather text.
Mutant 19 survives as before, and the former mutant 26, on the old crossbar OR, is gone with that
expression. The new survivor is mutant 24. It holds bit 11 of slot 29's partial input at 1 while slot
29 has the rank, and that bit is bit 1 of the crossing. Each crossing's stubs take the next free slots, at
most four per crossing, so crossings 0 to 6 fill at most slots 0 to 27 and slot 29 only ever holds a
stub of crossing 7, whose bit 1 is already 1, and no input
at the pins reaches the mutant. runs/bench_mutants.rst describes both.
