Nacalar-CIC interface
=====================

Nacalar-CIC sits on a two-sensor strip module hybrid beside eight binary
front-end chips. It takes one cluster per chip and bunch crossing, pairs
clusters of the bottom and top sensors into stubs, keeps the twelve stubs of
smallest bend in each block of eight crossings, and sends them on a 16-bit
link with a forwarded clock. A serial register ring configures it and reads
its loss counters, and an IEEE 1149.1 TAP controls test. This document gives
everything that can be seen at the pins, in enough detail to verify the chip
from them.

Chips 1 to 4 read the bottom sensor and chips 5 to 8 the top sensor. Chip k
and chip k+4 cover the same 128 strips, which we call segment k.

Ports
-----

Every signal pin goes through one of the kit's I/O cells, whose pad side runs
from IOVDD, 3.3 V nominal (3.0 to 3.6 V over the sign-off corners). The board
therefore sees 3.3 V CMOS levels on every port, not the 1.2 V of the core
supply. Every output drives 10 pF.

=============== ========= ====== ==================================================
Port            Direction Width  Function
=============== ========= ====== ==================================================
fe_clk          in        1      forwarded 80 MHz clock of the front-end chips
fe1_data ..     in        6 each cluster beats of front-end chip 1 to 8
fe8_data
core_clk        in        1      133.3 MHz core clock; 25 MHz shift and 50 MHz
                                 capture clock in test mode
rst_n           in        1      chip reset, active low, asynchronous assertion
out_data        out       16     link words
out_clk         out       1      forwarded link clock, core_clk divided by two
ring_clk        in        1      10 MHz register ring clock, and TCK of the TAP
ring_din        in        1      register ring serial input
ring_dout       out       1      register ring serial output
tms             in        1      TAP mode select
tdi             in        1      TAP data input
tdo             out       1      TAP data output, at high impedance outside
                                 Shift-IR and Shift-DR
=============== ========= ====== ==================================================

The clocks core_clk, fe_clk and ring_clk are mutually asynchronous. fe_clk may
stop between any two of its edges, with the front-end beats pausing with it.
The crossing in progress is kept. The first block decided after a restart may
be judged on the FIFO room seen before the stop, and then dropped and counted
as a busy violation. Every input is sampled on the rising edge of its clock
and every output changes after a rising edge. The table gives, for each pin,
the part of the clock period in which it may change and the part in which it
is stable, measured from the clock at its own pad. For inputs this is what the
driving device must meet, and for outputs what the chip guarantees. A value
that changes after rising edge n is sampled at edge n + 1.

================== ========= ===================== ===============================
Pins               Reference May change            Stable
================== ========= ===================== ===============================
fe*_data           fe_clk    1.0 to 5.6 ns after a from 5.6 ns after edge n to
                             rising edge           1.0 ns after edge n + 1
out_data           out_clk   0 to 8.2 ns after a   from 6.8 ns before edge n + 1
                             rising edge           until edge n + 1
ring_din, tms, tdi ring_clk  0 to 45 ns after a    from 45 ns after edge n until
                             rising edge           edge n + 1
ring_dout, tdo     ring_clk  0 to 55 ns after a    from 45 ns before edge n + 1
                             rising edge           until edge n + 1
================== ========= ===================== ===============================

For example, a front-end chip that drives a beat after fe_clk edge n must
have it settled by 5.6 ns, and must not drive the next beat until 1.0 ns
after edge n + 1. The receiver of the link gets each word settled 6.8 ns
before the out_clk edge that samples it, and out_data holds until that edge.

Front-end input
---------------

Each port carries one crossing (25 ns) in two beats of 6 bits on consecutive
rising edges of fe_clk. The two beats form a 12-bit word.

========= ================================ ==================
Beat      Bits of the word                 Content
========= ================================ ==================
beat 0    word[11:6]                       valid, address[7:3]
beat 1    word[5:0]                        address[2:0], width[2:0]
========= ================================ ==================

The address is the cluster centre in half-strips within the chip (strip s has
its centre at half-strip 2s) and the width is the number of strips minus one.
For a consistent cluster from first strip f to last strip l, address = f + l
and width = l - f. An empty crossing is all zeros. A word with valid low and
any other bit high is a framing error and is counted for its port, from a
few fe_clk cycles after the input domain leaves reset. The core treats every
word with valid low as empty.

Beat phase
~~~~~~~~~~

A beat toggle and a 12-bit crossing counter start when the input domain's base
reset is released and then run as long as fe_clk runs. rst_n asserts that
reset, and so do the entry to and the exit from BIST mode or test mode. No
soft reset stops them. The toggle is 0 at the third fe_clk edge after the
cause of the base reset ends (the fourth if the cause ends inside the first
edge's setup window) and flips on every edge, so its phase against the
front-end chips is new after rst_n, after BIST mode and after test mode, and
the beat phase must be calibrated again after each of them. A beat sampled
while the toggle equals the beat phase bit of the control register is beat 0.
Because the front-end chips do not frame on our reset, the right setting of
the bit is known only after a calibration. A change of the bit takes effect
after the next beat 1, and the beat that follows it belongs to no crossing.

Calibration must not use empty crossings. Both beats of an empty crossing are
zero, so a word built from beat 1 of one crossing and beat 0 of the next is
zero too, and no framing error shows in either phase. The host instead has
every front-end chip send a valid cluster with address[2] = 0 in every
crossing. In the wrong phase each word then has valid = address[2] = 0 and
bit 5 (the next crossing's valid) set, so every word of every enabled port
is a framing error. In the right phase no word is. The host clears the
counters, waits at least 10 us, reads the framing error counters, and flips
the beat phase bit if they have counted.

Crossing tags and blocks
~~~~~~~~~~~~~~~~~~~~~~~~

The crossing counter tags each crossing. It counts the crossings whose beat 0
is sampled after the input domain leaves reset, starting at 0, and wraps at
4,096. A block is the eight crossings whose tags share tag[11:3]. Its block
number is tag[9:3], so block numbers wrap at 128.

Input FIFOs and busy violations
-------------------------------

Every crossing of every port is written into that port's FIFO, whether or not
it holds a cluster, so the eight FIFOs hold the same crossings. A disabled
port (its bit clear in the port enable mask) is written as empty crossings and
counts no framing error. Each FIFO holds 256 crossings.

The write decision is made once for all eight FIFOs, at the first crossing of
each block. The block is written if every FIFO has room for all eight of its
crossings. Otherwise the whole block is dropped on every port, and the busy
violation counter of every enabled port grows by eight. A block is therefore
either written whole on all ports or not at all, and the core only ever sees
whole blocks whose crossings are aligned across the ports.

The core reads one crossing from all eight FIFOs together every third core_clk
cycle, whenever the FIFOs hold one. Nothing inside the chip holds the reads,
because the output side drops a block rather than stall. A crossing arrives
every 25 ns and is read every 22.5 ns, so the FIFOs fill only while core_clk
is stopped or runs slower than 120 MHz.

Boundary merge and width limit
------------------------------

Per sensor, a cluster of chip k that touches the chip's upper edge
(address + width >= 254) and a cluster of chip k+1 of the same sensor that
touches its lower edge (address <= width) are merged into one cluster. In
half-strips across the sensor (chip k begins at 256 (k - 1)), the merged
cluster runs from L = 256 (k - 1) + address_k - width_k to
H = 256 k + address_k+1 + width_k+1. Its centre is (L + H) / 2 and its
width is (H - L) / 2 + 1 strips, both rounded down. Every other cluster keeps its
own centre, 256 (k - 1) + address, and its width + 1 strips.

A cluster belongs to the segment that contains its centre, with the boundary
half-strip 255 in the lower segment. After a merge the merged cluster takes
the slot of its own segment and the other slot becomes empty. For example,
strip 127 of chip 1 (address 254, width 0) and strips 0 to 2 of chip 2
(address 2, width 2) merge into strips 127 to 130, with the centre at
half-strip 257 and a width of 4 strips. The cluster belongs to segment 2 and
segment 1 is empty. A cluster can take part in one merge only, because no
cluster is wide enough to touch both edges of its chip.

A cluster wider than the width limit, merged or not, is then dropped and
counted in the wide drop counter. A cluster exactly at the limit is kept.

Correlation and stubs
---------------------

The correlator of segment s compares the bottom cluster of segment s with the
top clusters of segments s - 1, s and s + 1, where these exist. With centres
in half-strips across the sensor, the bend of a pair is

  bend = top centre - bottom centre - offset[s]

and a pair is accepted if abs(bend) <= window[s]. Of the accepted pairs the
one of smallest abs(bend) forms the stub. On a tie the pair with the lower top
segment wins, and of two pairs in one segment the negative bend, so the
choice is always defined. Each correlator forms at most one stub per crossing.

===================== ======== ==============================================
Stub field            Bits     Content
===================== ======== ==============================================
crossing in block     15:13    tag[2:0] of the crossing
strip                 12:4     bottom cluster centre in half-strips divided
                               by two, across the sensor (0 to 511)
bend                  3:0      two's complement, -7 to +7
===================== ======== ==============================================

Candidates and selection
~~~~~~~~~~~~~~~~~~~~~~~~

The stubs of a block take its candidate slots in order of crossing, then of
segment. The chip has CANDIDATES slots (32, so every stub of a block finds
one). A stub that finds no free slot is lost. At the end of the block the
twelve candidates of smallest abs(bend) are sent, ordered by abs(bend), ties
going to the lower slot. The block is truncated if it had more than twelve
candidates or lost a stub for lack of a slot.

Output link
-----------

The link sends one 16-bit word per out_clk cycle (15 ns). out_data changes
after the rising edge of out_clk and the receiver samples it on the next
rising edge.

============ ============================================== ==========
Word         Bits 15 to 4                                   Bits 3 to 0
============ ============================================== ==========
stub         crossing in block [2:0], strip [8:0]            bend
header       block number [6:0], truncated, count [3:0]     1000
idle         all ones                                       1000
============ ============================================== ==========

A bend of 1000 never occurs in a stub, so it marks headers and idles. Every
block sends a header, followed by count stubs (0 to 12) in the order given
above. A block that had no stub sends a header with count 0.

A block leaves only once all its words are in the 256-word output buffer.
Blocks that are ready go out back to back with no idle between them, and idle
words fill the link otherwise. A full block is 13 words, or 195 ns against a
block period of 200 ns. A block that arrives at the output buffer while it
lacks room for all its words is dropped whole and counted in the output abort
counter. At 133.3 MHz the link keeps up with full load, but it needs 26 core
cycles for a full block against 24 for eight crossings, so with core_clk
between about 120 and 130 MHz a full load fills the buffer and blocks are
aborted.

out_clk runs whenever core_clk runs, through every reset except while core_clk
stops. Words change only at its rising edges, so the receiver never sees a
short clock phase or a torn word.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

The latency of a block is counted from the core_clk edge at which the FIFOs
take the read of its last crossing to the edge at which the output buffer
takes its header's write. It is at most 14 core cycles. While crossings wait
in the FIFOs the core reads one crossing from all ports every 3 core cycles.

Register ring
-------------

The register ring is a serial path from ring_din to ring_dout on ring_clk.
The line idles at 0. A frame is 26 bits, sent first bit first.

======= ========== ==============================================
Bits    Field      Content
======= ========== ==============================================
1       start      1
1       write      1 for a write, 0 for a read
8       address    register address, most significant bit first
16      data       write data, or read data on the way out, most
                   significant bit first
======= ========== ==============================================

ring_dout repeats ring_din 27 ring_clk cycles later: the bit sampled from
ring_din at rising edge n is driven on ring_dout after rising edge n + 26, so
the next device samples it at edge n + 27. A frame to an address of this chip
is changed on its way through as follows. A read leaves with its data field
replaced by the register's contents, taken when the frame's last bit is
sampled. A write leaves unchanged, and the register takes the data when the
last bit is sampled. A frame to any other address, and a write to a read-only
register, passes unchanged and changes nothing.

The ring looks for a start bit only between frames. After a start bit it takes
the next 25 bits as the rest of the frame, so frames may follow each other
with no idle bit between them. ring_din must stay 0 while rst_n is low and
at the first two rising edges of ring_clk after it rises.

Register map
~~~~~~~~~~~~

======= ==================== ==== =========== ====================================
Address Register             Type Reset value Content
======= ==================== ==== =========== ====================================
0x00    control              RW   0x00FF      [7:0] port enable mask (bit k-1 for
                                              port k), [8] beat phase, [9] input
                                              soft reset, [10] core soft reset,
                                              [11] counter clear
0x01    width limit          RW   0x0010      [4:0] widest cluster kept, in strips
0x02    region 1             RW   0x0007      [15:8] offset[1], two's complement,
                                              half-strips; [2:0] window[1]
0x03    region 2             RW   0x0007      as region 1, for segment 2
0x04    region 3             RW   0x0007      as region 1, for segment 3
0x05    region 4             RW   0x0007      as region 1, for segment 4
0x10    busy violation 1     RO   0x0000      crossings lost at port 1 because the
                                              FIFOs were full
0x11 .. busy violation 2..8  RO   0x0000      as above, ports 2 to 8
0x17
0x18    framing error 1      RO   0x0000      words at port 1 with valid low and
                                              another bit high
0x19 .. framing error 2..8   RO   0x0000      as above, ports 2 to 8
0x1F
0x20    wide drop            RO   0x0000      clusters dropped by the width limit
0x21    candidate loss       RO   0x0000      stubs that found no free slot or
                                              were beyond the twelfth
0x22    truncated blocks     RO   0x0000      blocks written to the output buffer
                                              with the truncation flag
0x23    output abort         RO   0x0000      blocks lost because the output
                                              buffer was full
======= ==================== ==== =========== ====================================

Bits that a register does not define read as 0 and ignore writes. Counters
are 16 bits, count up by the stated amount and saturate at 0xFFFF.

Configuration and counters cross to and from their clock domains under a
request and acknowledge handshake that repeats continuously. A write takes
effect in its domain within 2 us of the frame's last bit, counted while
ring_clk and the domain's clock run, at a crossing boundary, so a crossing is
never processed with a mix of old and new settings. A counter read returns a
snapshot taken at most 2 us before the frame's last bit, counted while
ring_clk and the domain's clock run. While the counter clear bit is 1 every
counter is held at zero, and counting resumes once it is written 0.

The soft reset bits do not use the handshake. Each goes straight to its
domain's reset synchronizer, so writing 1 holds the domain in reset from the
frame's last bit, and writing 0 releases it a few cycles of that domain's
clock later.

Resets
------

=================== ==================================================================
Reset               What it does
=================== ==================================================================
rst_n               Resets every domain: registers to their reset values, counters to
                    zero, FIFOs and output buffer empty, link sending idles, beat
                    toggle and crossing counter to zero. Also resets the TAP while
                    test mode is off, which clears test and BIST mode. With tms
                    high it also clears test mode at once, and so resets the TAP
                    in every mode.
input soft reset    Holds the input domain. Inputs are ignored, FIFO writes stop and
                    both FIFO pointers return to zero. The framing error and busy
                    violation counters return to zero. The block that the core has
                    begun to read is discarded: its candidates are cleared and it
                    sends nothing. Blocks already closed are sent. A block is
                    closed 7 core cycles after the FIFO read of its last
                    crossing, when that crossing has passed the collector.
                    Because the reset reaches the pipeline through two
                    core_clk registers, a block whose last crossing was read
                    within about three core cycles of that point may go
                    either way. Configuration, beat toggle and crossing
                    counter are kept.
core soft reset     Holds the core and output domains. FIFOs are flushed, the link
                    sends idles with out_clk running, blocks in the pipeline and the
                    output buffer are lost, and the core counters (wide drop,
                    candidate loss, truncated blocks, output abort) return to zero.
                    Configuration is kept.
BIST or test mode   Entry and exit reset the input, core, output and ring domains
                    and the configuration copies, and BIST mode holds them in reset
                    throughout. They come back as after rst_n, beat toggle and
                    crossing counter included. The TAP and the BIST controller are
                    not reset.
TAP reset           Test-Logic-Reset (five TCK cycles with tms high, rst_n while
                    test mode is off, or rst_n with tms high) sets the instruction
                    to IDCODE and clears test and BIST mode. It touches no other
                    logic.
=================== ==================================================================

Assertion of each reset is asynchronous, except in the output domain. Each
domain leaves reset through its own two-stage synchronizer, two or three edges
of its clock after the cause ends. The output domain keeps out_clk running
through reset, so it also enters reset just after an out_clk edge, the second
or third after the cause. Until then the word in progress and the rest of its
block may go on, and the link then sends idle words. The output domain leaves
reset three out_clk edges after the cause ends. After
any reset of the input or core side, FIFO writes start again at the first
crossing whose tag is a multiple of eight after both sides of the FIFOs run,
so the core only ever sees whole blocks:

- the input side runs from the 10th fe_clk edge after the cause of the input
  domain's reset ends;
- the core side runs from the 18th core_clk edge after the cause of the core
  domain's reset and any input soft reset have ended;
- the input side sees the core side run at the second fe_clk edge after
  that, but no earlier than the fourth fe_clk edge after the cause of either
  soft reset ends, and the first crossing whose beat 0 is sampled from then
  on may open a block.

Each count is one more when the change that it counts from falls inside the
setup window of the first edge. A soft reset of either side also holds the
other side's FIFO pointer logic, which returns to zero at once, so these
counts hold with either clock stopped through the reset, each counted as its
clock runs. Crossings
that arrive before writes start are neither written nor counted as busy
violations.

At power-up tms must be high for some time while rst_n is low, which a board
gives by holding tms high. This clears test mode and every TAP register,
whether ring_clk runs or is stopped, so ring_clk may stay stopped until it
is needed.

While a domain is in reset its port accepts nothing. Front-end words are
ignored, the link sends idle words with out_clk running, and a counter read
returns the last snapshot taken before the reset. A configuration write while
the target domain is in reset still takes effect, because the configuration
copies are reset by rst_n and BIST mode alone, and the domain uses it from
its release.

TAP
---

The TAP follows IEEE 1149.1 on ring_clk as TCK, with tms and tdi sampled on
the rising edge. It has no boundary-scan register, so it is not a compliant
boundary-scan device. One departure is deliberate: tdo changes after the
rising edge of TCK, half a cycle before the falling edge on which the
standard changes it, and carries the same bit sequence. A host that samples
tdo on the rising edge of TCK sees exactly what a standard TAP would give.

tdo is driven in Shift-IR and Shift-DR and is at high impedance in the other
14 states. Its enable changes on the same rising edges as its data and in
the same window of the pin table, so tdo starts to drive after the rising
edge that enters a shift state and is released after the rising edge that
leaves it. Several chips can therefore
share one tdo line, provided that only one of them is in a shift state at a
time.

The instruction register has 4 bits and captures 0001. Registers shift least
significant bit first.

=========== ====== ============ ===========================================
Instruction Code   Data reg.    Content
=========== ====== ============ ===========================================
IDCODE      0001   32 bits      0x1C1C0001 (version 1, part 0xC1C0,
                                manufacturer field 0, bit 0 set);
                                selected in Test-Logic-Reset
TEST_MODE   0010   2 bits       [0] test_mode, [1] bist_mode; captures the
                                bits last written, takes effect at Update-DR
BIST_CTRL   0011   1 bit        [0] start; captures 1 while a run is busy;
                                a 1 at Update-DR starts a run
BIST_STATUS 0100   16 bits      [0] done, [1] fail, [5:2] memory, [6] port,
                                [14:7] first failing address, [15] 0;
                                captured at Capture-DR
BYPASS      1111   1 bit        captures 0
=========== ====== ============ ===========================================

Every other code selects BYPASS.

Test and BIST mode
~~~~~~~~~~~~~~~~~~

A change of mode takes effect within 8 TCK cycles of Update-DR (5 in this
design), and TCK must run until it has. Through Test-Logic-Reset the cycles
count from the first rising edge of TCK in that state. The chip first holds
the input, core, output and ring domains and the configuration copies in
reset, then switches their clocks, and only then releases them, so no live
register sees a clock switch. Setting both bits is test mode, and bist_mode
then has no effect.

bist_mode holds those domains in reset for as long as it is set and runs
the FIFO write side, the output buffer read side and the ring from core_clk.
Leaving BIST mode therefore returns the whole configuration to its reset
values, leaves the FIFOs empty and restarts the beat toggle and crossing
counter. After BIST the host calibrates the beat phase and reprograms the
chip.

test_mode selects core_clk for every clock tree, lets rst_n reach every
register directly past the reset synchronizers, ignores the soft reset bits
and enables every clock gate. In test mode the scan chains use the port
pads. TEST_MODE = 01 enters test mode. rst_n with tms low then leaves the
TAP alone, so a reset pulse in a scan pattern keeps the chip in test mode,
and tms must be low whenever rst_n is low in a scan session. Test mode ends
with TEST_MODE = 00 or Test-Logic-Reset, or at once with rst_n low and tms
high. On the way out through the TAP the chip holds the same domains in
reset before it switches their clocks back, as at the end of BIST, and
through rst_n the clocks switch back while rst_n holds every domain in
reset. Either way a scan session is followed by a beat phase calibration and
reprogramming.

The BIST controller is reset by rst_n alone and keeps what the last scan
pattern loaded. Its port enables reach the SRAMs only while the TAP's
bist_select is high, from one TCK cycle after bist_mode rises until three
cycles after it falls, so the functional logic keeps the SRAM ports after a
scan session without an rst_n pulse. BIST_STATUS shows what the last pattern
left until the next BIST start.

=============== ===================================
Signal          Pad
=============== ===================================
scan_en         fe1_data[1]
chain k input   fek_data[0], k = 1 to 8
chain k output  out_data[k-1], k = 1 to 8
=============== ===================================

BIST
~~~~

With bist_mode in effect, a start through BIST_CTRL runs March C- over port A
and then over port B of all nine SRAMs together at core_clk. A start while a
run is busy or while bist_mode is off is ignored. A run takes 5,130 core_clk
cycles from the edge that takes the start to the edge that sets done, 38.5 us
at 133.3 MHz. The start and done cross between TCK and core_clk through
two-stage synchronizers, which add about 0.3 us seen from the TAP. The
status is cleared at a start, and done is set at the end of the run. fail and
the memory, port and address fields give the first failing read. Memory 0 to 7 are the FIFOs of ports 1 to 8 and memory 8 is
the output buffer. Port 0 is port A (the FIFO write side and the output
buffer write side) and port 1 is port B. Where several memories fail on the
same read, the lowest memory number is recorded. Leaving bist_mode during a
run stops it with done clear.

Where requests meet
-------------------

================================================ ==================================
Requests                                         Outcome
================================================ ==================================
ring write to a counter while it counts          The write is ignored; counters are
                                                 read only.
counter clear while a counter event occurs       Clear wins; the counter stays 0.
configuration write while its domain is in       The copy takes the value and the
reset                                            domain uses it from its release.
configuration write during a handshake           The domain gets the new value from
                                                 the next handshake, never a mix.
port mask, width limit or region write during    Applies from a crossing boundary;
a block                                          each crossing sees one setting.
counter read while its domain is in reset        Returns the last snapshot.
both soft reset bits written together            Both domains reset; the order of
                                                 their releases is free.
block arrives while the FIFOs lack room for it   The whole block is dropped on all
                                                 ports and counted.
block arrives while the output buffer lacks      The whole block is dropped and
room                                             counted as an output abort.
BIST start while busy or outside bist_mode       Ignored.
bist_mode cleared during a run                   The run stops with done clear.
rst_n while test mode is on and tms is low       Resets every domain; the TAP and
                                                 its modes are kept.
rst_n while test mode is on and tms is high      Test mode ends at once, the TAP is
                                                 reset, and the chip starts as after
                                                 power-up.
================================================ ==================================
