Nacalar-CIC test notes
======================

Every test feature of Nacalar-CIC is reached through pads that also have a
function in operation. A TAP on ring_clk (TCK), tms, tdi and tdo puts the chip
in test mode or BIST mode. In test mode the core_clk pad clocks every flop
outside the TAP, fe1_data[1] is scan_en, and eight scan chains run from
fek_data[0] to out_data[k-1]. In BIST mode a March C- controller tests both
ports of all nine SRAMs at core_clk and keeps the first failure for the TAP to
read. doc/interface.rst describes the same registers as a host sees them.

Release 1.1 is an ECO on the routed database of release 1.0 (eco/),
release 1.2 keeps its layout and adds the production test patterns, and
release 1.3 is a second ECO (eco13/) with the SRAM bypass and the FIFO
pointer resets. Run R21 is the sign-off of release 1.3. The timing figures
of shift, capture and tdo are included from runs/pin_timing.rst, which
scripts/pin_timing writes from the sign-off of run R21, and the chains are
R21's. The own checks' results marked R18 are release 1.2's.
Power figures and those marked R8 or R6 are release 1.0's (runs/route_r8.rst
and runs/route_r6.rst) and were not measured again.

TAP
---

The TAP has the IEEE 1149.1 controller, with ring_clk as TCK. tms and tdi are
sampled on the rising edge of TCK, and there is no TRST pin. Five TCK cycles
with tms high reach Test-Logic-Reset from any state. rst_n resets the TAP
while test mode is off, and rst_n low with tms high clears test mode itself,
which resets the TAP in any mode. A scan session holds tms low whenever rst_n
is low, so a reset pulse inside a scan pattern leaves the chip in test mode.
The TAP runs on a clock tree of its own from the ring_clk pad in every mode.
Its flops are the only ones that are not on a scan chain: 69 in release 1.0
(R6), and tdo_enable_q and bist_select_q, which release 1.1 adds.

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
leaves Update-DR as edge 1. Through Test-Logic-Reset, edge 1 is the first
rising edge of TCK in that state.

==== ================================================================
Edge Entry to test mode or BIST mode
==== ================================================================
1    the TEST_MODE request registers take the new value
2    mode_hold rises and holds the input, core, output and ring
     domains in reset
4    clock_select switches the fe, half and ring trees to core_clk
6    test_mode or bist_mode rises
7    in BIST mode, bist_select rises and lets the BIST controller's
     port enables reach the SRAM wrappers
==== ================================================================

On exit the mode falls at edge 2, clock_select at edge 4 and mode_hold at
edge 6. After BIST mode, bist_select falls at edge 5, once the controller
has switched the SRAM ports back. A change from test mode straight to BIST
mode drops test_mode at edge 2 and raises bist_mode at edge 4 and
bist_select at edge 5. A change from BIST mode to test mode drops bist_mode
at edge 2, raises test_mode at edge 4 and drops bist_select at edge 5.
bist_select is therefore low in operation and in test mode. TCK must keep
running until the last of these edges in any state except Test-Logic-Reset.
Both netlist simulations wait in Run-Test/Idle.

test_mode_q is cleared asynchronously while rst_n is low and tms is high,
whether TCK runs or is stopped. The TAP's own reset is rst_n gated by
test_mode_q, so the clear also resets every other TAP register before rst_n
rises, the sequencer, tdo_enable_q and bist_select_q included. The board
holds tms high at power-up, the level of IEEE 1149.1's pull-up, so the chip
always leaves power-up with test mode off and the TAP in Test-Logic-Reset,
and TCK may stay stopped until it is needed.

tdo
~~~

tdo comes from a register loaded on the rising edge of TCK. It carries the bit
that a standard TAP would drive after the following falling edge, so it
changes half a cycle earlier than IEEE 1149.1 describes and gives the same
bit sequence. Its pad is the tri-state sg13g2_IOPadTriOut30mA. The pad's
enable, tdo_enable_q, is loaded on the same rising edge with whether the next
state is Shift-IR or Shift-DR. tdo therefore drives in those two states only
and is at high impedance in the other 14, and it starts and stops driving
half a cycle early as well. A falling-edge tdo or enable would be due 50 ns
after the edge, with 45 ns of budget and 3 ns of uncertainty, which leaves
2 ns for the clock tree, the register and the pad into 10 pF. Those take
about 5 ns, and the plan's review found about -2.6 ns of slack there.
Launched from the rising edge, tdo has the whole period. tdo is timed into
5 pF since release 1.2 (doc/integration.rst), and run R18 has
|func tdo setup| of setup (|func tdo setup corner| corner) and
|func tdo hold| of hold (|func tdo hold corner| corner) on tdo.

The budget leaves the tester the last 45 ns of each TCK period, so tdo is
guaranteed from 55 ns after a rising edge until the next rising edge, and the
tester should strobe it in that window. scripts/scan_sim strobes 10 ns before
the next rising edge. scripts/bist_netlist strobes 90 ns after the rising
edge, and a copy of tdo delayed to 55 ns must read the same bit there. In
release 1.0, with the output-only pad, R6's tdo settled 6.7 ns after the edge
at the slow corner (1.3 ns of clock tree, 0.7 ns in the register and 4.7 ns
in the pad into 10 pF).

Because tdo is released outside the shift states, several TAPs can share one
tdo line (doc/integration.rst) as well as be chained from tdo to tdi. The chip has no boundary-scan
register, so it is not a compliant boundary-scan device.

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
tms            tms            held low whenever rst_n is low
============== ============== ===============================================

fe_clk reaches no register in test mode. The remaining inputs (fek_data[5:1]
other than fe1_data[1], ring_din and tdi) feed functional registers, so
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
1     fe1_data[0]  out_data[0]   735   7
2     fe2_data[0]  out_data[1]   733   5
3     fe3_data[0]  out_data[2]   729   8
4     fe4_data[0]  out_data[3]   734   4
5     fe5_data[0]  out_data[4]   733   6
6     fe6_data[0]  out_data[5]   730   7
7     fe7_data[0]  out_data[6]   737   6
8     fe8_data[0]  out_data[7]   736   7
all                              5,867 50
===== ============ ============= ===== ===============

These are release 1.3's chains (run R21), 1.10% apart against the 2%
allowed, with the 64 spare flops and release 1.3's five new flops (the two
pointer reset synchronizers, the two flush registers and drop_q, after their
models in chains 1, 3, 4 and 6). Release 1.1's had 728 to 737 flops, 5,860
in all, and release 1.0's (R8) 724 or 725 each, 5,796 in all. Of the 5,867
flops, 4,320 are on the core tree, 1,018 on the fe tree, 482 on the ring
tree and 47 on the half tree. The flow writes the order of release 1.0 to
build/flow/scan_chains.txt, release 1.1's ECO writes its order, with the
spare flops in place, to build/eco/flow/scan_chains.txt, and release 1.3's
to build/eco13/flow/scan_chains.txt, which is committed as
views/nacalar_cic_scan_chains.txt. The table counts the flop
and lockup lines of each chain in that file, and the tree counts come from its
tree column. Position 1 is the flop next to the scan input, which takes the
first bit shifted in, and the highest position drives the scan output. make
final-chains (scripts/check_chains) traces the chains in the final database
and checks them against that file. On R21 it found the same lengths, 50
latches and 5,867 scan enable pins on the one gate.

Release 1.1 adds the 64 spare flops of doc/integration.rst to the chains.
eco/edit.tcl puts each one on the chain right after a host flop whose
successor is on the same tree, takes the host's clock and scan enable, and
keeps every chain within eight spares of the chain with the fewest. It
writes release 1.1's order to build/eco/flow/scan_chains.txt, which make
final-chains then checks against the ECO's final database. A spare flop
(spare_ROW_COLUMN_sdfrbpq_1_INDEX) has its D tied low and its RESET_B tied
high, so it shifts like any scan flop and captures 0.

Lockup latches
~~~~~~~~~~~~~~

Where a chain passes from one clock tree to another, a lockup latch
(sg13g2_dllrq_1 named scan_lockup_K_N, its reset tied high) sits between the
two flops. Its enable is the clock of the flop before it, and it is open while
that clock is low, so the flop after it still takes the old bit when its own
tree runs up to half a shift period late. A latch adds no bit to the chain,
so the lengths above count flops only. The chain file lists each latch after
the flop whose clock it takes. The spare flops add no latch, because each
sits between two flops of one tree and takes the clock of the first.

Shift and capture
~~~~~~~~~~~~~~~~~

Shift runs at 25 MHz (40 ns) and capture at 50 MHz (20 ns), both on the
core_clk pad. The three tree muxes sit together near that pad and their trees
are balanced against each other, because the scan inputs land on the fe tree
and the scan outputs leave from the half tree. eco/sdc/shift.sdc and
eco/sdc/capture.sdc time the tester's pins against core_clk at its pad.

============================ ===================================================
Pins                         Budget
============================ ===================================================
fe1_data to fe8_data,        change 1.0 to 5.6 ns after a rising edge
scan_en (fe1_data[1])
out_data[7:0]                valid 6.8 ns before the next rising edge, no
                             change before the edge
============================ ===================================================

The table below gives run R18's worst slack for each group of pins, with the
corner in parentheses, over the paths that start at those input pins or end
at those output pins. The scan_en row covers its path from the pad through
the AND gate and the buffer tree to the SCE pin of every scan flop. The
worst paths, with their pins and endpoints, are listed in
runs/pin_timing.rst.

.. include:: ../runs/pin_timing.rst
   :start-after: .. begin test pin table
   :end-before: .. end test pin table

Between registers, over every path and from the scan inputs into the SCD pins,
run R18 has these slacks.

.. include:: ../runs/pin_timing.rst
   :start-after: .. begin test figure table
   :end-before: .. end test figure table

Every path also covers out_data[15:8], which the tester masks in test mode,
so its capture setup can be below the figure of out_data[7:0]. The scan
inputs alone have |shift scan inputs setup| of setup in shift, so a scan
input that changes at the falling edge, 20 ns after the rising edge as in
scripts/scan_sim, still meets setup by |shift scan inputs at the falling edge|
at the |shift scan inputs at the falling edge corner| corner.

scan_en has the budget of the other tester inputs. It falls 1.0 to 5.6 ns
after the last shift edge of a pattern and rises 1.0 to 5.6 ns after the
capture edge, so a pattern needs no extra cycle around its capture.
scripts/scan_sim, which runs without delays, changes it 10 ns before the
capture edge and 20 ns after it.

rst_n in test mode
~~~~~~~~~~~~~~~~~~

In test mode rst_n drives the asynchronous reset of every scan flop that has
one, 5,249 of the 5,796 in release 1.0 (R6). The other 547, such as the SRAM
read capture registers and the half_clk divider, have no reset, and the
spare flops of release 1.1 have their reset tied high. rst_n does not reset
the TAP while tms is low, and the soft reset bits of the control register
reach no flop even when a pattern loads them with 1. rst_n must stay high
through shift, or the flops that it reaches hold their reset values and break
the chains. It can be pulsed low between scan_en falling and the capture
edge, with tms low, because rst_n low with tms high ends test mode at once.
The constraints bound its path by one core_clk period, so it should rise at
least one period before the next core_clk edge. scripts/scan_sim, without
delays, releases it 5 ns before the capture edge.

Leaving test mode
~~~~~~~~~~~~~~~~~

TEST_MODE = 00, or Test-Logic-Reset, leaves test mode in six TCK edges.
test_mode falls first, while mode_hold still holds the input, core, output
and ring domains in reset, and those domains come out of reset with their
reset values. rst_n low with tms high leaves test mode at once. It resets the
TAP, whose sequencer drops clock_select and mode_hold while rst_n holds every
domain in reset, and the chip then starts from rst_n as after power-up.

A scan session needs no rst_n pulse at its end. The BIST controller is reset
by rst_n alone, so it keeps whatever the last pattern loaded, and a busy bit
can keep its clock gate open after test mode. Its two port enables reach
the SRAM wrappers only through bist_select, which is low in test mode and in
operation, and each wrapper takes its BIST_EN, BIST_MEN and compare from
them. Nothing the chains left in the controller therefore takes an SRAM port
from the functional logic. BIST_STATUS shows what the last pattern left
until the next BIST start. The SRAMs are clocked in shift and see whatever
the scan flops drive, so their contents are unknown afterwards. BIST does not
depend on them, since its first element writes every word.

SRAM bypass (release 1.3)
~~~~~~~~~~~~~~~~~~~~~~~~~

In test mode each SRAM port's capture register takes a compression of the
port's address, data and enable inputs in place of the macro's read data
(doc/specification.rst, SRAM bypass in scan test). The select,
sram_bypass, is test_mode itself, so it changes with test_mode at the edges
of Mode changes and needs no step of its own.

- Shift: scan_en is 1, so the capture registers shift like every other scan
  flop. The SRAMs are still clocked and see whatever the chains drive, so
  they are written and read at random, as in release 1.2; their contents
  are unknown afterwards and reach no flop.
- Clock capture: the capture registers take the compression of their port's
  inputs at the capture edge. Those inputs come from scan flops through the
  address, data and enable logic and the BIST controller, so the tester's
  expected data is known for every bit, and the logic behind the read data
  sees the values that the load put in the capture registers.
- Reset capture: rst_n low with tms low clears the flops that it reaches,
  and with them the address and enable logic, while no clock runs. The
  capture registers have no reset and keep their loaded values; the unload
  then shows the cleared state through the rest of the chains.
- An SRAM output that is unknown, in shift or in capture, reaches only the
  multiplexers' DOUT inputs, which the select holds off in test mode.

Each port's clock in each mode:

======================= ============= ============= ============= =============
Port                    func, tap     bist          shift         capture
======================= ============= ============= ============= =============
FIFO port A (write)     fe tree       core_clk on   core_clk pad  core_clk pad
                        (fe_clk)      the fe tree   on the fe     on the fe
                                                    tree          tree
FIFO port B (read)      core tree     core tree     core tree     core tree
buffer port A (write)   core tree     core tree     core tree     core tree
buffer port B (read)    half tree     core_clk on   core_clk pad  core_clk pad
                        (half_clk)    the half tree on the half   on the half
                                                    tree          tree
======================= ============= ============= ============= =============

A capture register is clocked by its port's clock, so in shift and capture
the compression's paths start and end on core_clk, through the same trees as
the functional paths into and out of the macro. Where a chain passes from a
capture register on one tree to a flop on another, the lockup latch of
Lockup latches is already in place.

Leaving test mode without an rst_n pulse: test_mode, and with it
sram_bypass, falls at edge 2 of the exit. From the first port clock edge
after it, each capture register takes DOUT again. The select changes with
TCK, unrelated to the port clocks, so any of the 544 capture registers may
resolve late at that edge, and each is reloaded from DOUT at every later
edge of its clock. The readers in the input and core domains are held in
reset from edge 2 by mode_hold. The output link's reset synchronizer asserts
its reset two half_clk edges later, so out_data can carry one or two
undefined words before the idle words, as after a release 1.2 scan session,
and no register that keeps state takes them. In BIST mode sram_bypass is 0,
so BIST reads and compares DOUT as in release 1.2; a change from test mode
straight to BIST mode drops test_mode at edge 2, before bist_select rises
at edge 5.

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
   clock. From edge 7, bist_select lets the controller reach the SRAMs' BIST
   pins.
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
after Update-DR of BIST_CTRL therefore finds done set. On release 1.0 the
bench's test=bist measured 38.4 us from the first SRAM access to the last
(38,429 ns, the window of R8's power check of the BIST load), which is the
5,124 cycles between the first and the last operation.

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

scripts/bist_netlist (make final-bist) ran these cases through the TAP on
R8's final netlist of release 1.0, with stuck bits planted in the bench's
SRAM models::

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

Production test
---------------

Production test of the logic applies stuck-at patterns through the scan
chains, and BIST tests the memory arrays. make patterns generates the
patterns from the final netlist with the project's own ATPG (atpg/), and
make patterns-replay applies them to that netlist in gate-level simulation
through the pads. Both work on release 1.1's netlist, which release 1.2
does not change. The figures below are those of run R18's build.

Protocol
~~~~~~~~

The patterns follow the scan protocol above. atpg/protocol.py writes the
port roles and the setup sequence into atpg/nacalar_cic.protocol, which
the ATPG reads and the STIL's test_setup repeats.

============================ ==================================================
Pins                         Use in the patterns
============================ ==================================================
core_clk                     shift clock, one pulse in a clock capture
fe1_data[1]                  scan_en, 1 in shift and 0 in the capture cycle
fek_data[0]                  chain inputs in shift, data inputs in capture
other fek_data, ring_din     data inputs, set by each pattern and held through
                             its capture cycle, 0 in shift
rst_n                        1, pulsed low in a reset capture
tms, tdi, ring_clk, fe_clk   0 (TCK stopped in Run-Test/Idle)
out_data[7:0]                chain outputs, strobed in shift
out_data[15:8], out_clk,     strobed in the capture cycle before the clock,
ring_dout                    masked in shift
tdo                          strobed in test_setup only
============================ ==================================================

The test program runs test_setup, the flush, the patterns and a last unload.
test_setup powers up with rst_n low and tms high and TCK stopped, then
checks the TAP at tdo: IDCODE (0x1C1C0001), BYPASS under 1111 and two unused
codes, BIST_STATUS and BIST_CTRL at zero, and TEST_MODE at 00. It then writes
TEST_MODE = 01, waits nine TCK cycles for the mode sequencer and reads back
01. That is 197 cycles of 100 ns, 195 of them with a TCK pulse and a tdo
strobe, which falls in the next cycle, 90 ns after the edge. The flush shifts 0011
through every chain, and the next load unloads it. Each pattern is a load
that overlaps the last unload, then one capture cycle.

======================= ======= ==================================================
Cycle                   Period  Events
======================= ======= ==================================================
TAP (test_setup)        100 ns  tms and tdi change at 0 ns, tdo strobed at 40 ns,
                                ring_clk rises at 50 ns
shift                   40 ns   inputs change at 0 ns, out_data[7:0] strobed at
                                10 ns, core_clk rises at 20 ns
clock capture           30 ns   scan_en falls and data inputs change at 0 ns,
                                outputs strobed at 5 ns, core_clk high from 10 to
                                20 ns
reset capture           40 ns   outputs strobed at 4 ns, rst_n low from 5 to 15 ns
                                with tms low, no clock
======================= ======= ==================================================

SRAM outputs are unknown in every capture, because the SRAMs are written and
read at random while the chains shift and a pattern has one capture pulse.
Every bit that depends on them is X in the expected data and is masked.

Fault model and classes
~~~~~~~~~~~~~~~~~~~~~~~

Faults are a single stuck-at-0 and stuck-at-1 at every pin of every standard
cell of the final netlist, lockup latches, spare cells, clock trees and repair
cells included. The pads and the SRAM macros are the boundary. Faults are
collapsed by equivalence across fanout-free nets and inside each cell, from
its Liberty function, and coverage is counted on the collapsed faults. Test
coverage is (DS + DI + PT/2) / (all - UD), and fault coverage is the same
over all faults.

================= ======== =========================================================
Class             Faults   Meaning
================= ======== =========================================================
all, uncollapsed  291,434
all, collapsed    182,713
DS                124,741  detected by simulation: 110,901 by clock captures, 6,141
                           by the reset capture, 6,842 by the flush off the scan
                           paths, 857 at tdo in test_setup
DI                42,516   scan path, scan enable and clock tree faults that the
                           flush detects in simulation
PT                1,220    a strobe is X in the faulty machine where the good
                           machine is known
UD                11,550   3,440 unused (spare cells' outputs, antenna diodes and
                           other pins with no path to an observed point), 2,652
                           tied, 4,338 blocked by test-mode constants, 1,120
                           redundant
AU                2,686    1,584 observable only at SRAM inputs, 679 only at TAP
                           flops, 423 only with a held input changed
ND                0
================= ======== =========================================================

The table is release 1.3's final netlist, run R21. With the SRAM bypass no
SRAM output is unknown in a capture, so AU x (1,658 faults on release 1.2's
R18) is gone, and the bypass's select, held at 1 in test mode, moves the
functional read paths into UD mode.

UD unused, the tie cells' own faults and AU sram follow from the netlist's
structure. The other untestable classes rest on the deterministic step
(atpg/sat_atpg.py, python-sat with CaDiCaL). Each fault left by the random
patterns is solved in three values, with SRAM outputs unknown. A fault that this cannot detect is solved again in two values with
the unknowns free (AU x), then with the held inputs freed (AU hold), then
with the TAP's state freed (UD mode) and with the tie cells freed (UD tied).
A fault untestable with every constant free is redundant. The TAP is on no
chain, so its logic is tested through test_setup's tdo strobes and through
what it does to the flush and the captures. A TAP fault that neither shows is
AU tap.

Coverage
~~~~~~~~

=========== ======= ========= ========= =========================================
Unit        Faults  Test cov. Fault cov Most of what is not covered
=========== ======= ========= ========= =========================================
input       11,063  99.75%    96.15%    UD 400
FIFO read   12,682  81.79%    53.99%    UD 4,311, AU 1,514 (at SRAM inputs)
boundary    7,245   99.55%    91.54%    UD redundant 583
correlator  23,036  99.59%    98.58%    UD 233, PT 127
sorter      80,375  99.62%    99.29%    UD 272, AU 202, PT 200
output      6,592   97.90%    92.77%    UD 345, AU 115
ring        21,586  99.47%    98.79%    UD 149, AU 80
BIST        1,794   99.77%    97.60%
TAP         2,894   75.19%    73.69%    AU 652 (AU tap), PT 103
clocks      5,680   98.66%    73.18%    UD 1,467
spares      2,432   100.00%   27.63%    UD 1,760
SRAM bypass 7,286   94.23%    69.85%    UD 1,885 (tie cells of tied pins), PT
                                        623 (select pins)
all         182,713 98.07%    91.87%
=========== ======= ========= ========= =========================================

The units follow atpg/units.txt, and the table is R21's. The 48 faults on
antenna diodes of pad nets are UD and count only in the whole. Test coverage
reaches the 98% usual for production. Release 1.2's netlist, without the
bypass, gave 96.20% on R18, with the FIFO read unit at 52.50% and the output
unit at 94.12%, held back by the SRAM boundary. The TAP unit stays at 75%
because the TAP is on no chain (doc/design_review.rst, row T2).

Patterns
~~~~~~~~

======================================= ===============================
Figure                                  R21
======================================= ===============================
patterns                                934: the flush, 932 clock
                                        captures, 1 reset capture
shift cycles of a load                  737 (the longest chain)
tester cycles                           690,226: 198 TAP, 689,095 shift,
                                        932 clock capture, 1 reset capture
tester time per device at 25 MHz        27.61 ms
generation, 12 threads                  312 s beside a sign-off run,
                                        205 s of it in the fault
                                        simulation of test_setup and flush
======================================= ===============================

build/patterns holds nacalar_cic.stil (IEEE 1450 with test_setup, the
load_unload and capture procedures and the chains in the order of
views/nacalar_cic_scan_chains.txt), patterns.txt, faults.txt with the class
of every fault, and report.json. The seed and the thread count are fixed, so
two runs give the same files.

Replay and fault injection
~~~~~~~~~~~~~~~~~~~~~~~~~~

make patterns-replay applies the STIL to the final netlist in Verilator,
from power-up through test_setup, the flush, every pattern and the last
unload, with cell models from the kit's typical Liberty and the SRAMs'
Verilog models, at zero delay (atpg/replay/README.md). On R21's build it
compared 5,489,303 expected bits over 690,226 tester cycles with no mismatch.
A copy with one expected bit turned over (line 10,671 of the STIL, column
468) failed on exactly that bit.

The fault injection drew 248 faults with seed 1, from every class present
and all thirteen units, at least 20 of them in the SRAM bypass, put a
multiplexer at each fault's pin in a copy of the netlist, and replayed the
whole set with each fault switched on from power-up (1,110 s with 6 jobs,
R21's build). A fault on an output that drives no net, such as a spare
gate's, runs on the netlist as it is.

===== ======= ==================== ================
Class Sampled Fail the replay      Pass the replay
===== ======= ==================== ================
DS    108     108                  0
DI    52      52                   0
PT    26      25                   1
UD    35      0                    35
AU    27      10 (all AU hold)     17 (sram, tap)
===== ======= ==================== ================

Every DS and DI fault fails the replay and no UD fault does. PT faults
mostly fail because two-valued simulation gives every unknown a value. The
ten AU faults that fail are scan enable pins stuck at 0 (for example
u_core/u_boundary/bottom_centre[32] SCE). With SCE low the flop takes its D
pin in shift, and in the ATPG's three-valued flush that D is unknown (data
behind an SRAM, or a register that holds its own unknown start), so the
flush cannot claim the fault. In the replay the unknown has a value, the
shifted bit is lost, and the flush fails within 1,700 cycles.

The first injection on R18's build found one DS fault that passed the
replay: u_core/u_clocks/u_core_base_reset/_05_ A stuck at 0, which breaks
the test bypass of the core domain's reset synchronizer. The ATPG had
credited the reset capture with it, but the pulse also clears the
synchronizer, whose cleared stage then clears the domain as in the good
machine. The ATPG now evaluates the clears a second time on the cleared
state (atpg/README.md, Capture frame), which moved 12 faults from DS to AU
hold with the same patterns, and tests/cases/atpg/reset_cascade holds this
case. The final netlist also has a cascade of three such flops (u_ring_reset's
stage2_q clears the ring's soft reset bit control_q[10], which clears
u_core_reset's stage2_q). Since 51f2393 the ATPG finds the longest cascade in
the netlist's structure and evaluates the clears once more for each of its
flops. On R19's build, which is R18's byte for byte, it gave the same STIL
and fault list byte for byte, and tests/cases/atpg/reset_cascade_deep holds
a cascade of three.

What the patterns do not test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Transition and path delay faults. Capture runs at 50 MHz, not at speed.
- The memory arrays, which BIST tests.
- IDDQ.
- The logic that only BIST mode uses, since the BIST run through the TAP is
  not fault-simulated.


Examples
--------

Each example repeats what a script drives, cycle by cycle. A TCK cycle ends
with the rising edge that samples tms and tdi. The tdo column gives the value
after that edge, which the host strobes during the next cycle, and Z marks
high impedance.

Test mode entry
~~~~~~~~~~~~~~~

scripts/scan_sim (make final-scan-sim) enters test mode this way, at a TCK
period of 100 ns, with tms and tdi changed 50 ns before each rising edge and
tdo strobed 10 ns before it. Before cycle 1, rst_n is low with tms high for
300 ns and TCK stopped, and rst_n rises 100 ns before the cycle starts.

========== === === ===== ========================= ===
TCK cycle  tms tdi rst_n TAP state after the edge  tdo
========== === === ===== ========================= ===
1 to 6     1   0   1     Test-Logic-Reset          Z
7          0   0   1     Run-Test/Idle             Z
8          1   0   1     Select-DR-Scan            Z
9          1   0   1     Select-IR-Scan            Z
10         0   0   1     Capture-IR                Z
11         0   0   1     Shift-IR                  1
12         0   0   1     Shift-IR                  0
13         0   1   1     Shift-IR                  0
14         0   0   1     Shift-IR                  0
15         1   0   1     Exit1-IR                  Z
16         1   0   1     Update-IR (TEST_MODE)     Z
17         0   0   1     Run-Test/Idle             Z
18         1   0   1     Select-DR-Scan            Z
19         0   0   1     Capture-DR                Z
20         0   0   1     Shift-DR                  0
21         0   1   1     Shift-DR                  0
22         1   0   1     Exit1-DR                  Z
23         1   0   1     Update-DR                 Z
24 to 32   0   0   1     Run-Test/Idle             Z
========== === === ===== ========================= ===

Cycles 12 to 15 shift in the code 0010 as 0, 1, 0, 0, bit 0 first, while tdo
returns the captured 0001 as 1, 0, 0, 0. Cycles 21 and 22 shift in 1 and then
0, which writes TEST_MODE = 01, and tdo returns 00, the request last written.
mode_hold rises at the edge of cycle 25, clock_select at cycle 27 and
test_mode at cycle 29. scripts/scan_sim then writes TEST_MODE = 01 again and
reads back 01 before it starts shifting, and holds tms low from there on.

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

With release 1.0's chains (R8) a pattern takes 725 shift cycles, the length
of the longest chains (chains 1, 2, 5 and 7). Loading and unloading overlap,
so the strobe in cycle n reads the last capture while the input in cycle n
loads the next pattern. A chain of L flops gets 725 - L leading padding bits
of 0, so chains 3, 4, 6 and 8 (724 flops) get one. The table gives a longest
and a shortest chain.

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

In the pattern that pulses rst_n, rst_n is low from 5 to 15 ns with tms low,
core_clk rises at 20 ns and falls at 30 ns, and fe1_data[1] rises at 40 ns.
On R8's final netlist of release 1.0 the script shifted a flush of 789
cycles (the longest chain and 64), four random patterns, an all-ones pattern
with rst_n pulsed in its capture, and a final unload, and compared 29,496
bits at the pins without an error::

   scan_sim: chain 1, 725 flops, 0 wrong bits in flush, loads and unloads
   ...
   scan_sim: chain 8, 724 flops, 0 wrong bits in flush, loads and unloads
   scan_sim: no scan flop saw a reset in 5139 shift cycles with rst_n high, both soft reset bits 1 in the all-ones load
   scan_sim: 5 patterns, 8 chains of 724 to 725 flops, 29496 bits compared at the pins
   SCAN SIM PASS

BIST run
~~~~~~~~

scripts/bist_netlist (make final-bist) first walks a flat copy of the
netlist through all 16 TAP states in Icarus, with tdo strobed 10 ns before
each rising edge, and needs tdo driven in Shift-IR and Shift-DR and at high
impedance in every other state. It then runs BIST on the netlist with
core_clk at 7.5 ns and TCK at 100 ns. It changes tms and tdi on the falling
edge of TCK and strobes tdo 40 ns later, 90 ns after the rising edge. It
holds rst_n low for 300 ns with tms high, releases it, and then clocks three
TCK cycles with tms high and one with tms low, which leaves the TAP in
Run-Test/Idle with IDCODE selected. Every scan starts and ends there.

An instruction scan takes 10 TCK cycles with tms = 1100 0001 10. tdi carries
the code, bit 0 first, in cycles 5 to 8, and tdo returns 1000 there. A data
scan of n bits takes n + 5 cycles with tms = 100, then n - 1 zeros, then 110.
tdi carries the data in cycles 4 to n + 3, and tdo returns the captured value
there. In the other cycles tdo is at high impedance. Both strings below are
bit 0 first, and an idle cycle is one in Run-Test/Idle with tms = 0.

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

Beside the whole sign-off, make signoff runs make eco-checks on the ECO's
final database and netlist. That runs final-chains, final-scan-sim,
final-xcheck and final-bist with the floorplan, hold share and power checks,
and each rejection target, which must see its check fail on a damaged copy.
For release 1.1 these include a netlist without the test_mode clear
(scripts/xcheck), one with the output-only tdo pad (the TAP walk) and a tdo
strobe at 50 ns (scripts/bist_netlist). scripts/xcheck starts test_mode_q at
0, unknown and 1, the last two with TCK stopped, tms high and rst_n low, and
needs every TAP mode register at 0 when rst_n rises. Both simulations of the
chains and of BIST run without delays. Sign-off times the shift, capture,
bist and tap modes on extracted parasitics. The bench's test=tap, test=bist,
test=chip_reset and test=scan_shift runs cover the same sequences on the RTL
and on the final netlist, test=scan_shift with a session that loads every
chain with ones and leaves test mode without an rst_n pulse.

On R18, make eco-checks passed 12 of its 12 steps: the chains, the scan
shift (5 patterns, 8 chains of 728 to 737 flops, 29,848 bits compared at the
pins), the three xcheck runs, the TAP walk and BIST (BIST_STATUS 0001 clean,
2e17 and 70e3 with the planted faults), the floorplan and layer rules, the
hold share, the power loads and every rejection. The shift load's power run
leaves out the all-ones session that ends test=scan_shift (+ones_exit=0),
whose traffic at 7.5 ns would otherwise set the run's period; R18's shift
load reads 44.171 mW, 26.859 mW of it in the core. On R11, before that change, power-loads gave the
shift load no figure and make eco-checks passed 11 of 12. On release 1.0,
R8's make final-checks passed 12 of 12.

These are not covered by any run:

- Neither sequence was simulated with delays from the extracted parasitics.
- BIST at 133.3 MHz rests on sign-off's timing, not on a simulation with
  delays. Release 1.0's figure is +0.482 ns of setup in bist mode at the slow
  corner (R8), with no pin over its slew or capacitance limit.

.. include:: ../runs/pin_timing.rst
   :start-after: .. Figures for running text, such as |func tdo setup| and |shift registers hold corner|
