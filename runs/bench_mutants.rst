Bench against mutants, and the first netlist checks
===================================================

``signoff run signoff/nacalar_cic.toml --only mutants -j 4`` drew 30 mutants over all modules and 20 in
control logic. The bench of eleven runs caught 25 of the 30 and 17 of the 20, one short of the bar for
all modules. We added tests to the existing runs, without a new run, and repeated the draw.

============================================= ============ ============
Figure                                        before       after
============================================= ============ ============
mutants caught, all modules (bar 26 of 30)    25           28
mutants caught, control logic (bar 14 of 20)  17           20
RTL simulation time of the eleven runs        4.0 s        4.4 s
gate-level runs passing on the synthesized    11 of 44     44 of 44
netlist (seeds 1 to 3 and all ones)
============================================= ============ ============

Tests added
-----------

========== ================================================================= ====================
Mutant     Test                                                              Run
========== ================================================================= ====================
10         Port 5 disabled with clusters and framing errors on it. Every     directed, and one
           port is now disabled in some run, all but port 8 with framing     port each in
           errors on it that must not count.                                 chip_reset,
                                                                             input_reset,
                                                                             core_reset,
                                                                             beat_phase,
                                                                             counters, drain
13         Test mode set through the TAP with the ports empty (scan_en low). tap
           Frames sent on core_clk come back 27 core_clk cycles later, a
           read with the register's contents. Both soft reset bits are
           written and the FIFOs go on taking crossings, and a rst_n pulse
           resets the ring but leaves TEST_MODE at 01.
27         A clean BIST run after the failing one must report 0001.          bist
108        BIST_CTRL must capture busy 0 after done, and 1 in the middle of  bist
           port B's March. A stuck bit in port B's read path of the output
           buffer must give memory 8, port B and its address.
104        After a core soft reset the first block written must start after  core_reset
           the read side could run (16 core_clk cycles after its reset, two
           fe_clk edges to reach the write side). The release is placed
           100 to 140 ns before a block start, where the settle time alone
           decides the block.
110        After every mode exit, tag 0 must be the beat sampled at the      tap, bist
           third fe_clk edge after the release, 5 TCK cycles after the
           Update-DR or Test-Logic-Reset cycle.
========== ================================================================= ====================

The test-mode checks were seen to fail on two altered copies of ``nacalar_clocks``, one that lets the
input soft reset reach its domain in test mode and one that lets rst_n reset the TAP in test mode.

Survivors
---------

Mutant 19 releases ``core_base_rst_n`` one core_clk edge early. That reset holds only the core side of
the configuration handshake. Its ring side is reset by the same causes, leaves reset two ring_clk edges
after them and sends its first request one edge later, at least 200 ns after the cause. No request can
reach the core side in the edge that the mutant gains, and in test mode the synchronizer is bypassed. Where core_clk stops across a release, the handshake can move by one core_clk cycle, which stays
inside the 2 us that doc/interface.rst allows for a configuration write and a counter snapshot. No test
at the pins can tell it from the design.

Mutant 26 clears bit 2 of what rank 7 gathered from slots 0 to 24, at the moment slot 25 joins rank 7.
The ranks of valid slots below twelve are distinct, since a slot's rank counts exactly the valid slots
of smaller abs(bend) and the lower valid slots of equal abs(bend). So when slot 25 holds rank 7 no lower
slot does, and the cleared bit is already 0. Only a bend of 1000 (-8) breaks that count, and the
correlators never form it because every window is at most 7. No input at the pins reaches the mutant.
The formal step of the check did not settle it within its time limit.

Since the sorter's gather was split over stages 3 and 4, the draw holds other sorter mutants, and the
score is again 28 of 30 and 20 of 20 (runs/sorter_unit.rst). Mutant 19 survives as above. Mutant 26's
expression is gone, and the new survivor is mutant 24, which holds bit 11 of slot 29's partial input
at 1 while slot 29 has the rank. That bit is bit 1 of the crossing. Each crossing's stubs take the next
free slots, at most four per crossing, so crossings 0 to 6 fill at most slots 0 to 27 and slot 29 only
ever holds a stub of crossing 7, whose bit 1 is already 1. No input at the pins reaches the mutant. The formal step did not settle it within its time limit either.

Scan shift run
--------------

The bench now has a twelfth run, ``test=scan_shift``. It sets test mode through the TAP, holds fe_clk,
raises scan_en (fe1_data[1]) and drives random bits into every chain input (fek_data[0]) for 12,000
core_clk cycles at the 40 ns of shift mode. It then pulses rst_n, checks that TEST_MODE still reads 01,
leaves test mode through Test-Logic-Reset and checks normal traffic again. The RTL has no chains, so on
RTL the run judges the TAP and the return to function. On the final netlist its shift window gives the
activity for the power of shift mode. The window holds most of the run's core_clk cycles, so that the
run's usual core_clk period is 40 ns (the bench's probe reads 40.0 ns for it).

We repeated ``signoff run signoff/nacalar_cic.toml --only coverage,mutants -j 4`` with the twelve runs.
The draw and its verdicts did not change, and the same two mutants survive.

============================================= ============ ============
Figure                                        eleven runs  twelve runs
============================================= ============ ============
mutants caught, all modules (bar 26 of 30)    28           28
mutants caught, control logic (bar 14 of 20)  20           20
RTL lines covered (bar 90%)                   99.2%        99.2% (918 of 925)
RTL branches covered (bar 90%)                94.9%        94.9% (314 of 331)
RTL simulation time of all runs               4.4 s        7.0 s
gate-level runs passing on the synthesized    44 of 44     48 of 48
netlist (seeds 1 to 3 and all ones)
============================================= ============ ============

The twelve-run gate-level figure comes from ``signoff run --only gatesim`` itself, on the synthesized
netlist of the current flow. Its final-netlist half stops on the missing final database.

Gate-level starts
-----------------

The TAP's test_mode register has no reset, and a gate-level run from a random start or from all ones
often powered up in test mode. The bench released rst_n at 150 ns, before the TAP could leave test mode
with tms high, and judged the link from time 0. Every run then failed from seeds 2 and 3 and from all
ones (``link sends ff00 while the output domain is held``, where ff00 is the link's upper byte with the
scan outputs below). The bench now holds rst_n low for 1.35 us with tms high, longer than the 12 TCK
cycles the TAP needs, and judges the link and tdo from the release. The shift of 1,200 ns keeps the
clock phases of the 7.5 ns runs as they were. The gate-level figures come from the build and run
commands of the gatesim check, repeated by hand, because the check itself stops on the missing final
database.

Netlist scripts
---------------

Both scripts take cells from the kit's Liberty at the typical corner (``scripts/netlist_cells``).

``scripts/xcheck`` runs the netlist in Icarus for 12.7 us with four-state values. Only the half_clk
divider and the TAP's test_mode register get a starting value, 0. It drives clusters on every port, one
ring frame and an IDCODE scan, and from 100 ns into reset on it samples out_data, out_clk, ring_dout and
tdo at every change and every core_clk edge. Registers update 10 ps after their clock, since Icarus can
otherwise let a register behind a zero-delay clock tree take the data that the same edge launched. On
``build/flow/synth.v`` it passes in 37 s (850 out_clk edges, 59 link words other than idle). On the
copy made by ``tests/cases/xcheck_unreset_flop.py``, with one register without reset mixed into
out_data[0], it fails with out_data fffX from 100 ns on.

``scripts/bist_netlist`` builds the netlist in Verilator with the bench's SRAM models and starts BIST
three times through the TAP in BIST mode. On ``build/flow/synth.v`` it passes in 66 s:

====================================================== =========== ===========
Run                                                    expected    read
====================================================== =========== ===========
clean                                                  0001        0001
FIFO of port 6, bit 17 stuck at 0 at address 5C        2E17        2E17
output buffer, port B read path, bit 12 stuck at 1, E1 70E3        70E3
====================================================== =========== ===========

On the copy made by ``tests/cases/bist_fail_cut.py``, whose BIST fail register only loads 0, it fails
on both faulty runs (2E55 and 70E1).

What was not run
----------------

The final netlist does not exist yet, so neither script nor the gate-level bench has run on it. The
kit's SRAM models in ``xcheck`` ignore an access whose enable is unknown, and the Liberty models let a
register whose reset pin is unknown take its data, so the run judges only the four outputs.

Release 1.3
-----------

The release 1.3 sources (rtl/ with eco/rtl.patch, eco13/rtl.patch and
eco13/rtl_fifo_reset.patch) and bench, in sign-off run R21: the bench passes
17 of 17, coverage passes (99.69% of lines, 99.16% of branches), and the
draw catches 27 of 30 mutants over all modules and 19 of 20 in control
logic. Release 1.2 caught 28 of 30 and 20 of 20. Before the FIFO pointer
resets, the bypass alone gave 27 of 30 and 20 of 20 (``make ci`` on a clean
clone of ad88d2b).

========== ====================================================================== ===================
Mutant     Change                                                                 Verdict
========== ====================================================================== ===================
20         core_base_reset's first stage stuck at 1 (19 before the FIFO resets)   survived, as in 1.2
24         bit 11 of the sorter's partial OR stuck at 1                           survived, as in 1.2
27         write_address[2] left out of bit 2 of the output buffer's port A       survived, new
           compression
91         the input side's write_pointer_q never reset (control)                 survived, new
========== ====================================================================== ===================

Mutant 27 is a listed miss. Port A's capture register is read only by the
BIST compare, which is off in test mode, so the compression of a write port
reaches no pin of the RTL: it is seen only through the scan chains, which
the netlist has and the RTL does not. No RTL run can therefore catch it, and
the bench does not reach inside the design. The netlist check
scripts/bypass_sim compares every capture bit of every port, port A
included, with the compression of its port's pins, and fails on a netlist
whose XOR of g_port[5]'s capture_a_q[3] takes the wrong address bit. The
five planted faults of the bypass in tests/faults are all caught by run
scan_shift (sign-off faults, 6 of 6 with bist_hold_released).

Mutant 91 is a listed miss as well. write_pointer_q takes fe_pointer_rst_n,
and it is also cleared on every fe_clk edge on which the running flags say
that the FIFOs do not run. Every release of fe_pointer_rst_n comes two
fe_clk edges after its cause, through u_fe_pointer_reset, and the running
flag's synchronizer, on the same reset, holds the FIFOs stopped for two
more, so the register is zero before any reader sees it with or without its
reset. In test mode the reset is the pad's, and the capture clock runs
through every rst_n pulse of the bench. This is reasoning on the RTL; the
mutant check's proof did not decide it. The planted faults
fifo_reset_core_side_own_reset and fifo_reset_input_side_own_reset take the
whole pointer reset of one side away, and runs input_reset and core_reset
catch them (sign-off faults, 8 of 8).
