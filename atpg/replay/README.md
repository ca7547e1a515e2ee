# Replay of the STIL patterns

The replay proves the pattern set on the final netlist through the pads, as a
tester would apply it. replay.py reads the STIL that atpg/stil.py writes, with
a parser of that subset of IEEE 1450, and expands it into tester cycles. The
Verilator testbench replay_tb.sv applies every cycle's events at their
waveform times from power-up on, so the TAP entry of test_setup and the lockup
latches of the chains are simulated like any other logic. Every expected bit
that is not X is compared at its strobe.

## Waveform tables

All inputs change at 0 ns in every table. Clocks that rise in a shift or TAP
cycle fall at the start of the next vector.

| Table | Period | Pulse | Strobe | Use |
|---|---|---|---|---|
| tap_cycle | 100 ns | ring_clk rises at 50 ns | 40 ns | test_setup |
| shift_cycle | 40 ns | core_clk rises at 20 ns | 10 ns | load_unload |
| capture_clock_cycle | 30 ns | core_clk high from 10 to 20 ns | 5 ns | capture_clock |
| capture_reset_cycle | 40 ns | rst_n low from 5 to 15 ns, no clock | 4 ns | capture_reset |

These follow the test notes (Test mode entry, Scan shift and capture). In the
TAP cycle tdo is strobed 90 ns after the previous rising edge of TCK, inside
the window that the tdo budget guarantees, so the expectation of setup line n
is carried by vector n + 1, and test_setup ends with one vector without a TCK
pulse for the last line. The capture cycle ends 30 ns after its start, where
scan_en rises with the first shift cycle. The reset capture keeps the timing
of the test notes' rst_n pulse and leaves out the clock, as the ATPG models
it. The expected values in STIL are L, H, Z (compared as high impedance) and
X (masked).

A pattern is one Call of load_unload, which loads it and unloads the pattern
before, and one capture. Every chain is shifted for the length of the longest
chain (737 flops in release 1.1), so a shorter chain takes leading 0 bits on
its load and X on the unload cycles beyond its length.

## Vector file

`replay.py vectors` writes one line per tester cycle: the index of the
waveform table, one waveform character per input and one per output, in the
port order of the file's header. The header gives, for each table, its
period, its event times and what each waveform character drives or strobes at
each of them. Lines that start with `@` name the procedure or macro that the
following cycles come from, so a mismatch is reported with its pattern, its
vector in the procedure and, for an unload, the chain position and flop.

## Testbench

The cell models come from the kit's typical Liberty files through Yosys
(read_liberty), with a model of the clock gate sg13g2_slgcp_1, which
read_liberty leaves out, and the kit's SRAM Verilog models. The build uses
--timing, random initial values (--x-initial unique) and -O2.

Verilator has two states and does not carry high impedance through the pad
model, so the testbench reads Z on tdo from the enable of its tri-state pad
(u_pad_tdo). Every other output pad always drives. rst_n is held at 1 and every other input at 0 for 10 ns before the first
vector, so that the first vector's fall of rst_n and rise of tms are edges.
The cell models clear a flop on an edge of its reset pin, where the silicon
clears it on the level, and a flop that saw no edge would keep its random
start value (the BIST controller's busy bit did, and BIST_CTRL then read 1 in
test_setup).

The testbench prints the number of cycles, compared bits and mismatches and
REPLAY PASS or REPLAY FAIL. replay.py exits non-zero on a mismatch, on a
count of compared bits that differs from the STIL's, and on a run that ends
without its summary.

## Fault injection

inject.py draws a seeded sample from build/patterns/faults.txt. Every class
that is present gets at least 25 faults (or all of them), the rest of the
sample is shared by class size, each class is spread over its units, and
every unit gets at least three faults. A copy of the netlist takes an input
`fault_select`, and each sampled fault is a multiplexer at its pin.

| Pin | Rewrite |
|---|---|
| input | the pin is connected to a new net, `(fault_select == INDEX) ? VALUE : original net` |
| output | the pin drives a new net, and the original net is `(fault_select == INDEX) ? VALUE : new net` |

The rewritten netlist is built once and must pass with no fault selected.
Each fault then runs the whole replay with `+fault=INDEX`, switched on at
power-up as in the engine's fault simulation of the setup sequence
(`--after-setup` switches it on at the first load instead), and a run stops
at its first mismatch. The table lists the fault, class, subclass, unit,
result and the cycles run. Every DS and DI fault must fail, no UD fault may
fail, and PT, AU and ND faults that fail are listed. inject.py exits non-zero
if a rule breaks or a run ends without its summary.

## Make targets

| Target | What it runs |
|---|---|
| patterns-replay | the three below |
| patterns-replay-run | the replay of build/patterns/nacalar_cic.stil |
| patterns-replay-reject | the replay of a copy with one expected H or L turned over, which must fail with exactly one mismatch |
| patterns-replay-faults | the fault injection sample |
| patterns-replay-selftest | patterns-replay on files from known_patterns.py |

| Variable | Default |
|---|---|
| REPLAY_NETLIST | build/eco/flow/6_final.v |
| PATTERN_DIR | build/patterns |
| PATTERN_CHAINS | views/nacalar_cic_scan_chains.txt |
| JOBS | 3 |
| FAULT_SAMPLE | 240 |
| FAULT_SEED, FLIP_SEED | 1 |

known_patterns.py writes a pattern file and a fault list whose outcomes follow
from the netlist alone, so the STIL writer, the replay and the fault rules can
be checked without the engine. It predicts a flop's capture only where its D
pin reaches a tie cell, an input pad or another scan flop through buffers and
inverters. In a reset capture every flop whose RESET_B is tied high keeps its
bit and every other flop reads 0. Its faults are shift-path faults (DI),
capture faults on predicted D pins (DS), and faults that change no net (UD).

## Results

doc/test_notes.rst (Production test) and runs/release_1_2.rst give the
results of the replay and of the fault injection on run R18's build. The
testbench runs at about 8,500 to 12,000 cycles per second, so the 673,990
cycles of release 1.2's patterns take 55 to 80 s, and a build takes 3 to 7
minutes.
