Nacalar-CIC test notes
======================

Every test feature of Nacalar-CIC is reached through pads that also have a
function in operation. A TAP on ring_clk (TCK), tms, tdi and tdo puts the chip
in test mode or BIST mode. In test mode the core_clk pad clocks every flop
outside the TAP, fe1_data[1] is scan_en, and eight scan chains run from
fek_data[0] to out_data[k-1]. In BIST mode a March C- controller tests both
ports of all nine SRAMs at core_clk and keeps the first failure for the TAP to
read. doc/interface.rst describes the same registers as a host sees them.

The chains, the netlist simulations, the power and the release timing come
from run R8 (runs/route_r8.rst), the build of release 1.0 at commit 7c25749:
its make signoff ran the project's own checks on its final database and
netlist beside the whole sign-off. Figures marked R6 come from run R6
(runs/route_r6.rst), whose RTL, constraints and chain structure are the
same; they were not measured again on R8. Against R4 the design has 856 more
scan flops, 388 from the sorter's registered positions (commit 0f08638) and
468 from the split of its gather over stages 3 and 4.

TAP
---

The TAP has the IEEE 1149.1 controller, with ring_clk as TCK. tms and tdi are
sampled on the rising edge of TCK, and there is no TRST pin. Five TCK cycles
with tms high reach Test-Logic-Reset from any state. rst_n also resets the
TAP, but only while test mode is off, so a reset pulse inside a scan pattern
leaves the chip in test mode. The TAP runs on a clock tree of its own from the
ring_clk pad in every mode, and its 69 flops (R6) are the only ones that are
not on a scan chain.

Instructions
~~~~~~~~~~~~

The instruction register has 4 bits, captures 0001 and shifts least
significant bit first. Test-Logic-Reset selects IDCODE.

=========== ===== ============ ====== ==========================================
Instruction Code  Register     Length Action at Update-DR
=========== ===== ============ ====== ==========================================
IDCODE      0001  IDCODE       32     none
TEST_MODE   0010  TEST_MODE    2      requests test mode (bit 0) or BIST mode
                                      (bit 1)
BIST_CTRL   0011  BIST_CTRL    1      a 1 starts a BIST run, if BIST mode is in
                                      effect and no run is busy
BIST_STATUS 0100  BIST_STATUS  16     none
BYPASS      1111  BYPASS       1      none
=========== ===== ============ ====== ==========================================

The unused codes (0000 and 0101 to 1110) select BYPASS as well.

Data registers
~~~~~~~~~~~~~~

Every data register shifts least significant bit first. Bit 0 of the captured
value is the first bit out on tdo, and the first bit in on tdi ends up in
bit 0.

================== =========================================================
Bits               Content
================== =========================================================
IDCODE[31:28]      version, 0001
IDCODE[27:12]      part number, 0xC1C0
IDCODE[11:1]       manufacturer, 0 (not a JEDEC-assigned code)
IDCODE[0]          1
TEST_MODE[0]       test_mode request
TEST_MODE[1]       bist_mode request
BIST_CTRL[0]       captures busy, takes the start
BIST_STATUS[0]     done
BIST_STATUS[1]     fail
BIST_STATUS[5:2]   memory of the first failing read
BIST_STATUS[6]     port of the first failing read, 0 for A and 1 for B
BIST_STATUS[14:7]  address of the first failing read
BIST_STATUS[15]    0
BYPASS[0]          captures 0
================== =========================================================

IDCODE reads 0x1C1C0001. TEST_MODE captures the bits last written, and
Test-Logic-Reset clears them. With both bits set the chip goes to test mode
and the BIST request is ignored. BIST_STATUS captures all zeros until done is
set, and the bits shifted into it are dropped. busy and done reach the TAP
through two-stage synchronizers on TCK, so BIST_CTRL and BIST_STATUS lag the
controller by two or three TCK cycles.

Mode changes
~~~~~~~~~~~~

TEST_MODE only requests a mode. A sequencer on TCK carries out the change in
steps two TCK cycles apart, so that the clock muxes switch only while every
domain behind them is held in reset. We count the rising edge of TCK that
leaves Update-DR as edge 1.

==== ================================================================
Edge Entry to test mode or BIST mode
==== ================================================================
1    the TEST_MODE request registers take the new value
2    mode_hold rises and holds the input, core, output and ring
     domains in reset
4    clock_select switches the fe, half and ring trees to core_clk
6    test_mode or bist_mode rises
==== ================================================================

On exit the mode falls at edge 2, clock_select at edge 4 and mode_hold at
edge 6. A change from test mode straight to BIST mode drops test_mode at
edge 2 and raises bist_mode at edge 4. TCK must keep running for these six
edges in any state except Test-Logic-Reset. Both netlist simulations wait in
Run-Test/Idle.

The test_mode register has no reset, because the TAP's own reset is rst_n
gated by that register. A chip that powers up with it set leaves test mode
through Test-Logic-Reset, which tms held high gives within 12 TCK cycles. The
power-up sequence therefore keeps rst_n low for at least 12 TCK cycles with
tms high (doc/integration.rst).

tdo
~~~

tdo comes from a register loaded on the rising edge of TCK. It carries the bit
that a standard TAP would drive after the following falling edge, so it
changes half a cycle earlier than IEEE 1149.1 describes and gives the same
bit sequence. A falling-edge tdo would be due 50 ns after the edge, with 45 ns
of budget and 3 ns of uncertainty, which leaves 2 ns for the clock tree, the
register and the pad into 10 pF. Those take about 5 ns, and the plan's review
found about -2.6 ns of slack there. Launched from the rising edge, tdo has the
whole period. R6 has +45.3 ns of setup at the slow corner and +2.1 ns of hold
at the fast corner on tdo.

The budget leaves the tester the last 45 ns of each TCK period, so tdo is
guaranteed from 55 ns after a rising edge until the next rising edge, and the
tester should strobe it in that window. scripts/scan_sim strobes
10 ns before the next rising edge. scripts/bist_netlist strobes at the falling
edge, 50 ns after the rising edge, which its simulation without delays allows
but the budget does not guarantee. R6's tdo settles 6.7 ns after the edge at
the slow corner (1.3 ns of clock tree, 0.7 ns in the register and 4.7 ns in
the pad into 10 pF).

There are two more departures from IEEE 1149.1. tdo is driven low outside
Shift-IR and Shift-DR instead of being released, because its pad is an
output-only cell (sg13g2_IOPadOut30mA). Several TAPs can therefore be chained
from tdo to tdi, but they cannot share one tdo line. The chip also has no
boundary-scan register, so it is not a compliant boundary-scan device.

Scan
----

Test mode
~~~~~~~~~

TEST_MODE = 01 selects test mode. From edge 6 after Update-DR, test_mode:

- makes the fe, half and ring clock muxes select core_clk, so that the
  core_clk pad clocks every scan flop through four trees (the core tree
  itself and the three muxed ones),
- passes rst_n directly to the asynchronous reset of every register behind
  the reset synchronizers, so that neither the soft reset bits of the control
  register nor mode_hold reach a flop,
- enables the BIST controller's clock gate, the only one in the design,
  through its test enable,
- lets fe1_data[1] through the AND gate that drives scan_en, and
- switches out_data[7:0] to the chain outputs.

============== ============== ===============================================
Signal         Pad            Use in test mode
============== ============== ===============================================
scan clock     core_clk       25 MHz in shift, 50 MHz in capture
scan_en        fe1_data[1]    1 to shift, 0 to capture
chain k input  fek_data[0]    k = 1 to 8
chain k output out_data[k-1]  k = 1 to 8
reset          rst_n          reset of the scan flops, held high in shift
============== ============== ===============================================

fe_clk reaches no register in test mode. The remaining inputs (fek_data[5:1]
other than fe1_data[1], ring_din, tms and tdi) feed functional registers, so
they should be held steady for repeatable captures. scripts/scan_sim holds
them at 0. out_data[15:8], out_clk and ring_dout show the state of scan flops
(the link registers, the half_clk divider and the ring's last stage) but are
not chain outputs, so the tester masks them. TCK can stay stopped in
Run-Test/Idle for the whole scan session, as in scripts/scan_sim.

Chains
~~~~~~

Scan insertion (flow/scan.tcl) replaces every flop outside the TAP, and
flow/stitch.tcl stitches eight chains by placement at global placement. Chain
k starts at the input register of its scan input (u_core/u_input/port_q bit
6k-6) and ends at the link register that drives its scan output in operation
(u_core/u_link/out_data bit k-1), so the port paths in test mode are the
functional ones. A synchronizer's first stage is always followed on the chain
by its own second stage, and no chain ends on a first stage.

===== ============ ============= ===== ===============
Chain Scan input   Scan output   Flops Lockup latches
===== ============ ============= ===== ===============
1     fe1_data[0]  out_data[0]   725   7
2     fe2_data[0]  out_data[1]   725   5
3     fe3_data[0]  out_data[2]   724   8
4     fe4_data[0]  out_data[3]   724   4
5     fe5_data[0]  out_data[4]   725   6
6     fe6_data[0]  out_data[5]   724   7
7     fe7_data[0]  out_data[6]   725   6
8     fe8_data[0]  out_data[7]   724   7
all                              5,796 50
===== ============ ============= ===== ===============

These are R8's chains, 0.14% apart against the 2% allowed. Of the 5,796 flops,
4,277 are on the core tree, 991 on the fe tree, 481 on the ring tree and 47 on
the half tree. The flow writes the order, flop by flop, to
build/flow/scan_chains.txt. The table counts the flop and lockup lines of each
chain in R8's copy of that file, which is committed as
views/nacalar_cic_scan_chains.txt, and the tree counts come from its tree
column. Position 1 is the flop next to the scan input, which takes the first
bit shifted in, and the highest position drives the scan output. make
final-chains (scripts/check_chains) traces the chains in the final database
and checks them against that file. On R8 it found the same lengths and 50
latches.

Lockup latches
~~~~~~~~~~~~~~

Where a chain passes from one clock tree to another, a lockup latch
(sg13g2_dllrq_1 named scan_lockup_K_N, its reset tied high) sits between the
two flops. Its enable is the clock of the flop before it, and it is open while
that clock is low, so the flop after it still takes the old bit when its own
tree runs up to half a shift period late. A latch adds no bit to the chain,
so the lengths above count flops only. The chain file lists each latch after
the flop whose clock it takes.

Shift and capture
~~~~~~~~~~~~~~~~~

Shift runs at 25 MHz (40 ns) and capture at 50 MHz (20 ns), both on the
core_clk pad. The three tree muxes sit together near that pad and their trees
are balanced against each other, because the scan inputs land on the fe tree
and the scan outputs leave from the half tree. sdc/shift.sdc and
sdc/capture.sdc time the tester's pins against core_clk at its pad with the
budgets of the front-end ports and the link.

============================ ========================== ================== ==================
Pins                         Budget                     R6, shift          R6, capture
============================ ========================== ================== ==================
fe1_data to fe8_data         change 1.0 to 5.6 ns after +31.0 ns setup,    +11.6 ns setup,
                             a rising edge              +0.085 ns hold     +0.085 ns hold
out_data[7:0]                valid 6.8 ns before the    +23.2 ns setup,    +3.8 ns setup,
                             next rising edge, no       +2.8 ns hold       +2.8 ns hold
                             change before the edge
============================ ========================== ================== ==================

Each figure is the worst of the three corners in R6's sign-off, over the paths
that start at those input pins or end at those output pins. Setup is worst at
the slow corner, out_data hold at the fast corner, and input hold at the slow
corner, on the scan input fe3_data[0] at the SCD pin of its first flop.
Between registers, R6 has +6.396 ns of setup in shift and +5.256 ns in capture
at the slow corner, and +0.032 ns of hold in both at the fast corner.
Sign-off's worst capture setup, +2.668 ns, is the output budget of
out_data[11], which the tester masks in test mode. The scan inputs alone have
+31.9 ns of setup in shift, so a scan input that changes at the falling edge,
20 ns after the rising edge as in scripts/scan_sim, still meets setup by about
17.5 ns at the slow corner.

scan_en is held constant by case analysis in both modes, so sign-off never
times its change through the buffer tree to the 5,796 SCE pins.
scripts/scan_sim changes it 10 ns before the capture edge and 20 ns before the
next shift edge, in a simulation without delays. Until a run times it, a test
program should give scan_en a whole shift period on either side of the
capture edge.

rst_n in test mode
~~~~~~~~~~~~~~~~~~

In test mode rst_n drives the asynchronous reset of every scan flop that has
one, 5,249 of the 5,796 in R6. The other 547, such as the SRAM read capture
registers and the half_clk divider, have no reset. rst_n does not reset the
TAP, and the soft reset bits of the control register reach no flop even when
a pattern loads them with 1. rst_n must stay high through shift, or the flops
that it reaches hold their reset values and break the chains. It can be
pulsed low between scan_en falling and the capture edge. The constraints bound
its path by one core_clk period, so it should rise at least one period before
the next core_clk edge. scripts/scan_sim, without delays, releases it 5 ns
before the capture edge.

Leaving test mode
~~~~~~~~~~~~~~~~~

TEST_MODE = 00, or Test-Logic-Reset, leaves test mode. test_mode falls first,
while mode_hold still holds the input, core, output and ring domains in reset,
and those domains come out of reset with their reset values. The BIST
controller is reset by rst_n alone, so it keeps whatever the last pattern
loaded. A BIST enable or write bit left set stays on the SRAMs' BIST pins
once the clock gate closes, and a busy bit loaded in the idle state keeps the
controller running (doc/design_review.rst, F4). A scan session therefore ends with rst_n pulsed low while test mode
is still on, as the bench's test=scan_shift does, before TEST_MODE is cleared.
The SRAMs are clocked in shift and see whatever the scan flops drive, so
their contents are unknown afterwards. BIST does not depend on them, since its
first element writes every word.

BIST
----

Sequence
~~~~~~~~

core_clk runs at up to 133.3 MHz, since sign-off times bist mode at 7.5 ns,
and TCK at up to 10 MHz. fe_clk is not needed.

1. Release rst_n with tms high, then go to Run-Test/Idle.
2. Select TEST_MODE and write 10 (bist_mode in bit 1). From edge 6 after
   Update-DR, bist_mode holds the input, core, output and ring domains in
   reset and the fe and half trees carry core_clk to the SRAM ports that they
   clock.
3. Select BIST_CTRL and write 1. The start is taken at Update-DR only if
   bist_mode is already in effect and no run is busy. Otherwise it is
   dropped.
4. Wait at least 38.8 us after Update-DR, at 133.3 MHz.
5. Select BIST_STATUS and read its 16 bits. Repeat the read until done
   (bit 0) is 1.
6. Write TEST_MODE = 00, or go through Test-Logic-Reset, to leave BIST mode.

Run time
~~~~~~~~

The controller runs March C- on port A of all nine SRAMs together and then on
port B, one operation per core_clk cycle.

======= ========= ==========
Element Addresses Operations
======= ========= ==========
1       upward    w0
2       upward    r0, w1
3       upward    r1, w0
4       downward  r0, w1
5       downward  r1, w0
6       upward    r0
======= ========= ==========

That is 10 operations on each of 256 addresses, 2,560 cycles per port. Each
port adds 5 cycles in nacalar_bist: one between its BIST enable rising and the
first operation, three after the last read for its compare to come back, and
one to drop the enable. Two ports take 2 x (2,560 + 5) = 5,130 core_clk cycles
from the edge that takes the start to the edge that sets done, 38.5 us at
7.5 ns. The start reaches the controller through a two-stage synchronizer on
core_clk, and done reaches the TAP through another on TCK, which adds two or
three cycles of each clock, about 0.3 us in all. Reading BIST_STATUS 38.8 us
after Update-DR of BIST_CTRL therefore finds done set. The bench's test=bist
measured 38.4 us from the first SRAM access to the last (38,429 ns, the
window of R8's power check of the BIST load), which is the 5,124 cycles
between the first and the last operation.

Results
~~~~~~~

Each read is compared in the SRAM's wrapper with the expected word of all
zeros or all ones. The first read that mismatches in any memory sets fail and
records the memory, the port and the address. When several memories fail on
the same read, the lowest memory number is kept. Later failures are not
recorded, and neither the failing bit nor the March element is reported. A
new start clears the status.

====== ================================================================
Memory SRAM
====== ================================================================
0 to 7 FIFO of port 1 to 8 (u_core/u_fifo_bank/g_port[0] to [7].u_ram)
8      output buffer (u_core/u_buffer_ram)
====== ================================================================

Port 0 is port A, the write side of the FIFOs and of the output buffer, and
port 1 is port B, the read side.

============ ==== ==== ==================================================
BIST_STATUS  done fail Meaning
============ ==== ==== ==================================================
0x0000       0    0    not started, busy, or stopped because BIST mode
                       was left during the run
0x0001       1    0    pass
other        1    1    fail, with the memory, port and address of the
                       first failing read in bits 14:2
============ ==== ==== ==================================================

scripts/bist_netlist (make final-bist) ran these cases on R8's final netlist
through the TAP, with stuck bits planted in the bench's SRAM models::

   clean: BIST_STATUS 0001
   FIFO 6 bit 17 stuck at 0 at 5C: BIST_STATUS 2e17
   output buffer port B bit 12 stuck at 1 at E1: BIST_STATUS 70e3
   BIST NETLIST PASS



======================================== =========== ====== ==== =======
Case                                     BIST_STATUS Memory Port Address
======================================== =========== ====== ==== =======
no fault                                 0x0001      none   none none
FIFO of port 6, bit 17 stuck at 0        0x2E17      5      A    0x5C
output buffer, port B, bit 12 stuck at 1 0x70E3      8      B    0xE1
======================================== =========== ====== ==== =======

After BIST
~~~~~~~~~~

While bist_mode is set, the input, core, output and ring domains and the
configuration copies are held in reset. Front-end words are ignored,
out_data sends the idle word 0xFFF8 with out_clk running, ring_dout stays at 0
and ring frames are lost. When BIST mode is left, those domains come out of
reset with their reset values: the configuration registers as after rst_n,
every counter at zero, the FIFOs and the output buffer empty, and the beat
toggle and crossing counter started afresh. The host must calibrate the beat
phase and program the chip again (doc/integration.rst). The BIST controller
and its status are reset by rst_n alone, so BIST_STATUS can still be read
after the exit. Leaving BIST mode during a run stops it with done clear.

Examples
--------

Each example repeats what a script drives, cycle by cycle. A TCK cycle ends
with the rising edge that samples tms and tdi. The tdo column gives the value
after that edge, which the host strobes during the next cycle.

Test mode entry
~~~~~~~~~~~~~~~

scripts/scan_sim (make final-scan-sim) enters test mode this way, at a TCK
period of 100 ns, with tms and tdi changed 50 ns before each rising edge and
tdo strobed 10 ns before it.

========== === === ===== ========================= ===
TCK cycle  tms tdi rst_n TAP state after the edge  tdo
========== === === ===== ========================= ===
1 to 6     1   0   0     Test-Logic-Reset          0
7          0   0   0     Test-Logic-Reset (reset)  0
8 to 23    1   0   0     Test-Logic-Reset          0
24 to 29   1   0   1     Test-Logic-Reset          0
30         0   0   1     Run-Test/Idle             0
31         1   0   1     Select-DR-Scan            0
32         1   0   1     Select-IR-Scan            0
33         0   0   1     Capture-IR                0
34         0   0   1     Shift-IR                  1
35         0   0   1     Shift-IR                  0
36         0   1   1     Shift-IR                  0
37         0   0   1     Shift-IR                  0
38         1   0   1     Exit1-IR                  0
39         1   0   1     Update-IR (TEST_MODE)     0
40         0   0   1     Run-Test/Idle             0
41         1   0   1     Select-DR-Scan            0
42         0   0   1     Capture-DR                0
43         0   0   1     Shift-DR                  0
44         0   1   1     Shift-DR                  0
45         1   0   1     Exit1-DR                  0
46         1   0   1     Update-DR                 0
47 to 54   0   0   1     Run-Test/Idle             0
========== === === ===== ========================= ===

Cycles 35 to 38 shift in the code 0010 as 0, 1, 0, 0, bit 0 first, while tdo
returns the captured 0001 as 1, 0, 0, 0. Cycles 44 and 45 shift in 1 and then
0, which writes TEST_MODE = 01, and tdo returns 00, the request last written. rst_n rises between cycles 23 and 24. mode_hold rises at the edge of
cycle 48, clock_select at cycle 50 and test_mode at cycle 52. scripts/scan_sim
then writes TEST_MODE = 01 again and reads back 01 before it starts shifting.

Scan shift and capture
~~~~~~~~~~~~~~~~~~~~~~

In shift, each 40 ns cycle of scripts/scan_sim runs as follows, with time
measured from the start of the cycle.

====== =====================================================================
Time   Action
====== =====================================================================
0 ns   the scan inputs fek_data[0] take their next bits, fe1_data[1] is 1,
       core_clk is low
10 ns  out_data[7:0] is strobed
20 ns  core_clk rises and every chain shifts by one flop
40 ns  core_clk falls, and the next cycle starts
====== =====================================================================

A pattern takes 725 shift cycles in R8, the length of the longest chains
(chains 1, 2, 5 and 7). Loading and unloading overlap, so the strobe in cycle
n reads the last capture while the input in cycle n loads the next pattern. A
chain of L flops gets 725 - L leading padding bits of 0, so chains 3, 4, 6
and 8 (724 flops) get one. The table gives a longest and a shortest chain.

========== ================== ================== ================== ==================
Cycle      Into chain 1 (725) Into chain 3 (724) Out of chain 1     Out of chain 3
========== ================== ================== ================== ==================
1          position 725       padding bit 0      position 725       position 724
n          position 726 - n   position 726 - n   position 726 - n   position 725 - n
724        position 2         position 2         position 2         position 1
725        position 1         position 1         position 1         padding bit
========== ================== ================== ================== ==================

After cycle 725 every flop holds the bit loaded for its position. The capture
cycle follows.

====== =====================================================================
Time   Action
====== =====================================================================
0 ns   fe1_data[1] falls to 0
10 ns  core_clk rises, and every scan flop takes its functional input
20 ns  core_clk falls
30 ns  fe1_data[1] rises to 1, and the next shift cycle starts
====== =====================================================================

In the pattern that pulses rst_n, rst_n is low from 5 to 15 ns, core_clk
rises at 20 ns and falls at 30 ns, and fe1_data[1] rises at 40 ns. On R8's
final netlist the script shifted a flush of 789 cycles (the longest chain and
64), four random patterns, an all-ones pattern with rst_n pulsed in its
capture, and a final unload, and compared 29,496 bits at the pins without an
error::

   scan_sim: chain 1, 725 flops, 0 wrong bits in flush, loads and unloads
   ...
   scan_sim: chain 8, 724 flops, 0 wrong bits in flush, loads and unloads
   scan_sim: no scan flop saw a reset in 5139 shift cycles with rst_n high, both soft reset bits 1 in the all-ones load
   scan_sim: 5 patterns, 8 chains of 724 to 725 flops, 29496 bits compared at the pins
   SCAN SIM PASS

BIST run
~~~~~~~~

scripts/bist_netlist (make final-bist) runs BIST on the final netlist with
core_clk at 7.5 ns and TCK at 100 ns. It changes tms and tdi on the falling
edge of TCK. It holds rst_n low for 300 ns with tms high, releases it, and
then clocks three TCK cycles with tms high and one with tms low, which leaves
the TAP in Run-Test/Idle with IDCODE selected. Every scan starts and ends there.

An instruction scan takes 10 TCK cycles with tms = 1100 0001 10. tdi carries
the code, bit 0 first, in cycles 5 to 8, and tdo returns 1000 there. A data
scan of n bits takes n + 5 cycles with tms = 100, then n - 1 zeros, then 110.
tdi carries the data in cycles 4 to n + 3, and tdo returns the captured value
there. Both strings below are bit 0 first, and an idle cycle is one in
Run-Test/Idle with tms = 0.

==== ================= ============================ ====================================
Step Scan              tdi                          tdo
==== ================= ============================ ====================================
1    data, 32 bits     32 zeros                     1000 0000 0000 0000 0011 1000 0011
                                                    1000 (IDCODE 0x1C1C0001)
2    instruction       0100 (TEST_MODE, code 0010)  1000
3    data, 2 bits      01 (TEST_MODE = 10)          00
4    10 idle cycles
5    instruction       1100 (BIST_CTRL, code 0011)  1000
6    data, 1 bit       1 (start)                    0 (not busy)
7    38 us idle
8    instruction       0010 (BIST_STATUS, code      1000
                       0100)
9    data, 16 bits     16 zeros                     1000 0000 0000 0000 (0x0001, pass)
==== ================= ============================ ====================================

If bit 0 of step 9 is 0, the script repeats the data scan every 2 us. It then
plants each of the two faults of the results table, repeats steps 5 to 9 for
each, and reads 1110 1000 0111 0100 (0x2E17) and 1100 0111 0000 1110
(0x70E3). It leaves BIST mode set at the end. The bench's test=bist, on the
RTL, also leaves BIST mode with TEST_MODE = 00, waits 1.5 us, calibrates the
beat phase and programs the regions again.

What was run
------------

On R8's final database and netlist, make final-checks, inside R8's make
signoff, ran final-chains, final-scan-sim, final-xcheck and final-bist with
the floorplan, hold share and power checks, and all passed (12 of 12 with
the rejections). Each rejection target saw its check fail as it must on a
damaged copy. Both simulations run without delays. Sign-off of R8 timed the
shift, capture, bist and tap modes on extracted parasitics.
The bench's test=tap, test=bist and test=scan_shift runs cover the same
sequences on the RTL.

These are not covered by any run:

- There is no ATPG pattern set and no fault coverage figure. The chain file
  and the final netlist are the inputs for one.
- The change of scan_en is not timed, as described under shift and capture.
- No simulation starts with the TAP's test_mode register set. scripts/xcheck
  starts it at 0, and scripts/scan_sim starts it at one random value.
- Neither sequence was simulated with delays from the extracted parasitics.
- BIST at 133.3 MHz rests on sign-off's timing of R8 (bist mode +0.482 ns
  of setup at the slow corner, no pin over its slew or capacitance limit),
  not on a simulation with delays.
