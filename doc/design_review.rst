Nacalar-CIC design review
=========================

The plan was reviewed before design work by working concrete cases through
it, and again later on the second set of cases below (S1 to S5). Each row
gives the failing case as found, the fix now in the design, and the test or
run that covers it. Bench runs are named by their plusargs (test=NAME) and
run under ``signoff run signoff/nacalar_cic.toml --only bench``.

First review
------------

==== ======== ======================================== ======================================== ==============================
Id   Severity Failing case                             Fix                                      Covered by
==== ======== ======================================== ======================================== ==============================
R1   serious  Beat 0 was the first fe_clk edge after   Beat toggle and crossing counter run     test=beat_phase
              reset, so half of all resets framed      from rst_n alone; a beat phase bit
              every port one beat late (0x9C width 2   selects beat 0; framing errors are
              read as 0x10, a crossing late).          counted per port.
R2   serious  Soft resets travelled on the             Soft resets are levels from the control  test=input_reset,
              configuration handshake and either       register straight into each domain's     test=core_reset
              cleared their own cause or could not     reset synchronizer.
              be released.
R3   serious  A soft reset returned the domains'       Handshake receivers and configuration    test=input_reset,
              offsets, windows, width limit and port   copies are reset by rst_n and BIST mode  test=core_reset
              mask to reset values while the ring      alone; a counter read in reset returns
              still read the programmed ones.          the last snapshot.
R4   serious  The half_clk divider sat in the core     The divider has no reset and out_clk     test=core_reset,
              domain, so a reset stopped out_clk or    leaves it ahead of the test mux; the     test=chip_reset,
              cut a high phase to 1 ns.                output domain enters reset just after    test=bist
                                                       an out_clk edge and sends idle words.
R5   serious  BIST ran on live FIFOs; the core read    bist_mode holds the input, core, output  test=bist
              March data as crossings and the link     and ring domains in reset; enables
              sent 0xFFFF as a stub.                   change with memory enables low; FIFOs
                                                       are flushed on exit.
R6   serious  No BIST read at 7.5 ns was timed, since  The tree muxes bring core_clk to the     timing, mode bist
              DOUT arcs start only at A_CLK and        functional clock pins in bist mode and
              B_CLK.                                   the BIST clock pins share those nets.
R7   serious  The TAP hung on the muxed ring tree and  The TAP has its own tree; rst_n resets   final-netlist scan simulation
              any reset pulse in a scan pattern        it only while test_mode is 0;
              cleared test mode.                       Test-Logic-Reset clears test mode.
R8   serious  A 2,400 um die cannot hold 25 pads on a  Die about 2,700 um, growth in the        floorplan check
              side (2,640 um needed before fillers).   south-east margin.
R9   serious  With the core flush against the north    Core 40 to 60 um from the north and      floorplan check
              ring the 17th east signal pad sat on     west rings; east supply pads at the
              the keep-out's edge.                     south end.
R10  serious  A falling-edge tdo had about -2.6 ns of  tdo changes after the rising edge with   test=tap, timing, mode tap
              slack into 10 pF.                        the standard's bit order.
R11  serious  In shift, scan-in registers on the fe    The three test muxes sit together near   timing, modes shift and
              tree and scan-out registers on the half  the core_clk pad with balanced trees.    capture
              tree were 2.3 ns apart against 0.8 ns.
R12  minor    One idle slot per block fills the        Ready blocks go out back to back.        test=workload
              output buffer in about 80 us.
R13  minor    The test clock muxes switched while      A mux select changes only while the      test=bist
              their clocks ran.                        domains behind it are held in reset.
R14  minor    Two top clusters at bends -4 and +4 left Ties go to the lower segment, then to    test=directed
              the stub undefined.                      the negative bend.
R15  minor    A registered writer took the header at   Latency is counted to the buffer's       test=workload, RTL assertion
              edge 14 with no reserve.                 write edge with the writer's register
                                                       in the 13-edge table.
R16  minor    A core sized from the synthesized area   The core is sized at RTL freeze from     utilization check on the
              lands near 60% once scan, trees and      the routed area.                         routed design
              repair buffers are in.
R17  serious  Scan data in the control register could  In test mode every asynchronous reset    final-netlist scan simulation
              assert a soft reset in mid-pattern.      comes from rst_n alone.
==== ======== ======================================== ======================================== ==============================

Second review
-------------

==== ======== ======================================== ======================================== ==============================
Id   Severity Failing case                             Fix                                      Covered by
==== ======== ======================================== ======================================== ==============================
S1   serious  Calibrating the beat phase on empty      Calibration uses a valid cluster with    test=beat_phase
              crossings cannot work: both phases give  address[2] = 0 in every crossing; the
              all-zero words and no framing error.     wrong phase then errs on every word.
S2   serious  An input soft reset in mid-block left    The core discards the open block when    test=input_reset
              the cut block's stubs in the collector,  it sees the input side in reset; closed
              where they joined a later block.         blocks are still sent.
S3   serious  FIFO overflow dropped crossings port by  One write decision for all eight FIFOs   test=drain
              port, so ports could slip against each   at each block's first crossing; a block
              other and blocks could mix.              is written whole or dropped whole and
                                                       counted as eight per enabled port.
S4   serious  BIST entry and exit switched the clocks  bist_mode also holds the ring, the       test=bist
              of the live ring and configuration       configuration copies and the
              copies, which a runt pulse could         handshakes in reset, from before the
              corrupt.                                 switch until after the switch back;
                                                       BIST returns the configuration to its
                                                       reset values.
S5   serious  The segment of a merged cluster was      A cluster belongs to the segment of its  test=directed
              undefined, and the choice decided        centre, half-strip 255 in the lower
              whether a stub was sent.                 one; the other slot becomes empty.
==== ======== ======================================== ======================================== ==============================

Findings of release 1.0
-----------------------

These weaknesses were found in release 1.0 while the test and integration
notes were written. Release 1.1 fixes F1 to F4 and F6 by an ECO on release
1.0's layout (eco/, runs/route_r10.rst). Each test named here fails on release
1.0 and passes on 1.1. F5 stays open, and the last column gives what a board
or host must do instead.

==== ======== ======================================== ======================================== ==============================
Id   Severity Failing case in release 1.0              Fix in release 1.1                       Covered by
==== ======== ======================================== ======================================== ==============================
F1   minor    tdo is driven low outside Shift-IR and   tdo's pad is the tri-state               test=tap; make final-bist (TAP
              Shift-DR instead of being released to    sg13g2_IOPadTriOut30mA. Its enable is a  walk on the final netlist),
              high impedance, because its pad is an    register beside tdo, loaded on the same  with a damaged copy that has
              output-only cell. The tdo pins of        rising edge with whether the next state  the output-only pad
              several chips therefore cannot share one is Shift-IR or Shift-DR.
              line.
F2   serious  The TAP's test_mode register has no      rst_n low with tms high clears test_mode gatesim of every bench run
              reset, since the TAP's own reset is      at once, with TCK stopped, and through   (power-up with TCK stopped,
              rst_n gated by it. A chip that powers up it every other TAP register. A scan      from all ones);
              with it set stays in test mode until     session holds tms low, so its rst_n      test=chip_reset; make final-
              Test-Logic-Reset clears it.              pulses keep test mode.                   xcheck (test_mode_q at x and
                                                                                                at 1); test=scan_shift
F3   minor    scan_en is held constant by case         The shift and capture constraints of 1.1 timing, modes shift and
              analysis in sdc/shift.sdc and in         (eco/sdc) leave scan_en free, so its     capture; make reports
              sdc/capture.sdc, so its change through   path from fe1_data[1] to every scan      (pin_timing --scan-enable-
              the buffer tree to every scan flop is    enable pin is timed against the tester's timed)
              timed in neither mode.                   budget in doc/test_notes.rst.
F4   serious  The BIST controller is reset by rst_n    A TAP register, bist_select, gates the   test=scan_shift on the final
              alone, so after a scan session it keeps  controller's port enables into the SRAM  netlist (gatesim): chains
              whatever the last pattern loaded, and    wrappers. It rises one TCK cycle after   loaded with ones, test mode
              the SRAMs' BIST pins can take the ports  bist_mode and falls three TCK cycles     left without an rst_n pulse,
              from the functional logic in normal      after it, so it is low in operation and  then traffic through every
              operation.                               in test mode whatever the chains left.   FIFO and the output buffer
F5   minor    The ring has no chip address. On a ring  Open. A chip address changes the ring    Give each chip a ring of its
              through several chips a write reaches    protocol, which this release keeps.      own, or program every chip on
              every chip, and a read returns the                                                a shared ring alike and read
              registers of the last chip, because each                                          only the last chip's counters.
              chip replaces the data field in turn.
F6   minor    scripts/bist_netlist samples tdo at the  It strobes tdo 90 ns after the rising    make final-bist, with a
              falling edge of TCK, 50 ns after the     edge, inside the window from 55 ns that  damaged run that strobes at 50
              rising edge, before the 55 ns from which the budget guarantees, and a copy of tdo ns
              the timing budget guarantees it.         delayed to 55 ns must read the same bit.
==== ======== ======================================== ======================================== ==============================

Testability gaps of release 1.1
-------------------------------

The stuck-at patterns of release 1.2 (make patterns, doc/test_notes.rst)
reach 96.20% test coverage against the 98% usual for production, on release
1.1's netlist, which release 1.2 does not change. Each row gives the fault
classes that hold coverage back, counted on the collapsed faults of run R18,
and the change proposed for a later release. The last column names the
figure that would show the fix working.

==== ======== ======================================== ======================================== ==============================
Id   Severity Failing case in release 1.1              Proposed fix                             Covered by
==== ======== ======================================== ======================================== ==============================
T1   serious  The SRAM outputs are unknown in every    A test-mode bypass in each SRAM wrapper: stuck-at coverage of the FIFO
              capture, because a pattern has one       an observation register, on a chain,     read and output units in make
              capture pulse and the SRAMs are written  that takes the XOR of each port's        patterns, and fault injection
              and read at random during shift. The     address, data and enables, and a         of the bypass in
              logic behind them and the paths into     multiplexer that gives the read data     patterns-replay
              them are untestable: 2,330 faults reach  from that register while test mode is
              only SRAM inputs (AU sram, 2,038 in      1. BIST keeps testing the arrays.
              the FIFO read unit, 194 in output),
              1,658 are blocked by an SRAM output (AU
              x), and 1,710 of the 2,563 possibly
              detected faults (PT) are in those two
              units.
              The FIFO read unit has 52.5% test
              coverage.
T2   minor    The TAP is on no chain, and in shift and Read the mode sequencer, mode_hold,      stuck-at coverage of the TAP
              capture TCK is stopped, so its logic is  clock_select and tdo_enable through a    unit, and the fault
              tested only through the setup            TAP data register of their own, and      simulation of the BIST run
              sequence's tdo strobes. 679 faults reach fault-simulate the BIST run through the  through the TAP
              only flops on no chain and no setup      TAP with the patterns.
              strobe sees them (AU tap, 628 in the
              TAP), and the TAP unit has 74.4% test
              coverage.
==== ======== ======================================== ======================================== ==============================

Review of release 1.3's test change
-----------------------------------

The plan of the SRAM bypass (doc/specification.rst, SRAM bypass in scan test;
doc/test_notes.rst, SRAM bypass) was reviewed before any RTL was written, by
working through scan to func without an rst_n pulse, BIST with the bypass
present, an rst_n pulse in capture, an unknown SRAM output in shift and in
capture, and each port's clock in each mode. Those cases showed no fault in
function, BIST or timing. The rows below are what the review found, all
minor, with row B7, which the testbench found once the RTL was written, and
the fix that release 1.3 carries.

==== ======== ======================================== ======================================== ==============================
Id   Severity Failing case                             Fix in release 1.3                       Covered by
==== ======== ======================================== ======================================== ==============================
B1   minor    The plan observed only the functional    Each capture bit also takes a BIST input make patterns: 97.84% on a
              inputs of each port. 474 of R18's AU     of its port, bit i from bist_P[i mod     placed trial without the BIST
              sram faults sit in the BIST pins' buffer 13], from the net at the macro pin. A    inputs, 98.12% with them,
              trees (BIST_DIN, BIST_ADDR, BIST_WEN,    reset of the capture registers, which    98.07% on R21 (E4f: 98.08%)
              BIST_REN, BIST_EN, BIST_MEN), which the  would turn their stuck clock pins into   (runs/release_1_3.rst)
              compression left out, and port B's       detections, is not made, since mode_hold
              capture bits from 9 up only repeated the holds every domain in reset while BIST
              same nine inputs. An estimate from R18's reads through them.
              fault list gave about 97.4% test
              coverage.
B2   minor    The plan quoted the read path's worst    The specification quotes the bist        sign-off slack, mode bist,
              setup slack from func (+1.966 ns). The   figure, and sign-off's bist mode at the  slow corner (99 of 99 on E4)
              worst is in bist mode, +1.254 ns at the  slow corner is the check.
              slow corner from the output buffer's
              B_DOUT, where port B reads at 7.5 ns,
              and the multiplexer adds to it.
B3   minor    On leaving test mode the plan said one   The test notes say so. No register that  test=scan_shift, test-mode
              capture register may resolve late and    keeps state takes the words, as after a  phase: exit without an rst_n
              that every reader is in reset from edge  release 1.2 scan session.                pulse, then exact traffic
              2. Every capture register sees the
              asynchronous select edge, and the output
              link's reset synchronizer asserts two
              half_clk edges after edge 2, so one or
              two undefined words can leave on
              out_data.
B4   minor    Most macro input pins are driven by      eco13/edit.tcl takes every compression   make patterns on E4f: AU sram
              buffers that feed only the macro (43 of  input from the net at the macro pin and  1,586, of which 1,396 tie
              64 FIFO A_ADDR pins). A compression      stops if a capture register's D pin is   cells, 64 clock buffers and
              tapped in front of them leaves those     not driven from its own DOUT pin. Where  126 other buffers in
              buffers unobserved.                      a pin's net already has 8 loads the tap  front of macro pins
                                                       moves in front of its driving buffer (16
                                                       nets), and only pin BIST_DIN[i] of bit i
                                                       is taken.
B5   minor    The plan named no RTL change, so         eco13/rtl.patch adds the bypass to both  sign-off equiv (6 of 6 on E4);
              equivalence would fail on the 544        wrappers and carries test_mode to them,  test=scan_shift
              capture registers and the RTL testbench  and signoff/nacalar_cic.toml holds the
              would never run the bypass.              ECO's netlist to its synthesis.
B6   minor    The tied pin list left out FIFO          The specification is corrected.          none
              A_DIN[31:24], the count of nets taking a
              gate input was wrong, and the area was
              understated.
B7   minor    Found by the testbench after the RTL     The data assertions of the FIFO read     every bench run, test=tap and
              change: with the bypass on, the          unit and the output writer hold out of   test=scan_shift included (17
              pipeline's assertions a_crossing_aligned test mode only; both units take          of 17)
              (FIFO read) and a_block_spacing (output  test_mode for them, which synthesis
              writer) fire in test mode under traffic, leaves unused.
              because the read data is the compression
              and not the words written. Runs
              chip_reset, tap and scan_shift failed on
              them.
==== ======== ======================================== ======================================== ==============================

Review of release 1.3's FIFO reset change
-----------------------------------------

Each side of the input FIFOs learned of the other side's soft reset only
from an open-loop pulse of its running flag, 8 fe_clk or 16 core_clk cycles
long. With the far side's clock stopped for the whole pulse, the far side
kept its pointers. An input soft reset while core_clk was stopped made the
core side read old memory again up to the new write pointer, and a core soft
reset while fe_clk was stopped made it read the whole FIFO again. Release
1.3 holds the pointer logic of both sides with either side's soft reset,
through a new reset synchronizer on each side's own clock (eco13/
rtl_fifo_reset.patch). The change was reviewed by working each soft reset
alone and both together, with either clock stopped before, during or after
it, resets shorter than one far-side period, rst_n, BIST and test mode, the
FIFO full and wrapping, and a release at any phase of each clock, in a
simulation of the two FIFO units against a queue of the crossings written.
That found no stale, repeated or misaligned crossing. The rows below are its
other findings.

==== ======== ======================================== ======================================== ==============================
Id   Severity Failing case                             Fix in release 1.3                       Covered by
==== ======== ======================================== ======================================== ==============================
R1   serious  An input soft reset sets crossing_flush  The flush reaches the pipeline through   test=input_reset and
              and clears crossing_valid between two    two registers on core_rst_n              test=core_reset, and equiv on
              core_clk edges, while the pipeline on    (flush_stage1_q, flush_stage2_q). A      the final netlist; no run
              core_rst_n keeps running. The flush      crossing whose valid ends early reaches  shows the hazard itself
              reaches 602 register inputs, with hold   only the boundary's first stage, and the
              slacks from 1.38 ns up, so a flush just  flush removes it two edges later, before
              before a block-closing edge can clear    the collector.
              some of the collector's slots while the
              block closes: a torn block.
R2   minor    A core soft reset clears the input       drop_now passes one register, drop_q,    test=drain and test=core_reset
              side's pointers between two fe_clk       before the ports' busy registers.        (busy counts)
              edges. In a cycle with drop_now high,
              the eight busy_drop_q registers can
              disagree, or one can go metastable
              into its 16-bit counter.
R3   minor    With fe_clk stopped through a core soft  Resets gives the fourth fe_clk edge      test=core_reset, stopped-clock
              reset, the input side's pointer reset    after either soft reset ends as the      phase
              ends at the second fe_clk edge after the earliest start.
              restart and its running-flag
              synchronizer passes the core side's flag
              two edges later, at the fourth, not at
              the second as the restart rule said.
==== ======== ======================================== ======================================== ==============================

Release 1.3's layout against the kit's cells
--------------------------------------------

Sign-off's design-rule check reads the kit's I/O cells, bond pads and SRAMs
as black boxes: it keeps their metal near the rest of the layout, but not
their vias or their inside. Release 1.3's GDS as of run R21 broke two of the
kit's rules where the grid meets those cells, which only the kit's decks on
the cells drawn in full show. Both faults come from release 1.0's grid
(flow/pdn.tcl) and are in the GDS of releases 1.0 to 1.2 as well; release 1.3
clears them in a stage of its own after the last repair (eco13/supply.tcl),
which changes special wiring alone.

==== ======== ======================================== ======================================== ==============================
Id   Severity Failing case                             Fix in release 1.3                       Covered by
==== ======== ======================================== ======================================== ==============================
K1   serious  pdngen joined the TopMetal1 and          The 10 arrays are removed. The bond pad  make eco13-checks,
              TopMetal2 pins of each core supply pad's joins its two metals with its own cuts,  final-kit-cell-drc (windows
              bond pad with an array of 35 by 35       and no strap reaches a bond pad, so they around every pad, bond pad
              TopVia2 cuts across the whole pad. Its   carried no current of their own.         and SRAM, with the kit's
              cuts lie over the bond pad's own 144 on                                           decks), and its damaged copy
              another pitch: TV2.a and TV2.b at all                                             with one array put back
              10 pads, and TopVia2 under the pad
              opening (Pad.kR, Pad.gR).
K2   minor    The core ring runs VDD outside and VSS   On the south and north sides the VSS     final-kit-cell-drc (TM2.bR
              inside, 10 um wide and 3 um apart. On    ring's TopMetal2 is 8 um wide and        measured on the whole die),
              the south and north sides both are       stands 5 um from the VDD ring; the 66    and its damaged copy with the
              TopMetal2, where a line wider than 5 um  via arrays under its outer edge are made 2 um put back; sign-off's ir
              needs 5 um of space over a run of more   again with four rows of cuts in place of for the drop
              than 50 um (TM2.bR, a recommended rule). five, at the kit's 0.5 um enclosure.
              On a window of the south ring the
              kit's deck reported nothing: it takes
              the space between the layer and its own
              wide part.
==== ======== ======================================== ======================================== ==============================
