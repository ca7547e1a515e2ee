# Stuck-at ATPG of the final netlist

The project's own pattern generator for production test. It reads the
final netlist of the ECO (build/eco/flow/6_final.v), the cell functions
from the kit's Liberty in place, the chain order of views/ and the test
protocol of atpg/nacalar_cic.protocol, and writes the pattern set, the
fault list with classes and the coverage figures. `make patterns` builds
and runs it; `make patterns-replay` replays the STIL on the final netlist
in Verilator and injects a sample of faults.

| Part | Language | Purpose |
|---|---|---|
| atpg/src/ | C++17 | engine: Liberty and netlist readers, circuit model, good-machine and fault simulation, fault list and collapsing, random patterns, fill and compaction |
| atpg/sat_atpg.py | Python, python-sat | deterministic generation for the faults left after random patterns, and the proofs of the untestable ones |
| atpg/stil.py | Python | STIL (IEEE 1450) from the pattern file |
| atpg/replay/ | Python, SystemVerilog | replay of the STIL through the pads in Verilator, and fault injection |
| tests/cases/atpg/ | | small netlists with faults classed and detected by hand |

## Circuit model

Pads and SRAM macros are the boundary. An input pad's core pin is a
primary input, an output pad's core pins (c2p, and c2p_en of the tri-state
pad) are primary outputs, and no fault is placed on a pad or macro pin.
An SRAM output is an unknown (X) source in every frame, and an SRAM input
is observed nowhere. Every other instance is a standard cell whose
function comes from the `function`, `ff`, `latch` and
`clock_gating_integrated_cell` groups of
`$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib`.
Each cell is decomposed into primitive gates (AND, OR, XOR, NOT, BUF,
MUX), with one BUF node for each input pin, so that a pin fault is a
stuck value on a node.

Values are three-valued (0, 1, X) and simulated 64 machines to a word.
A flop takes `next_state` on a rising edge of its `clocked_on` pin and its
clear while the clear is true. A latch (sg13g2_dllrq_1) is transparent
while its enable is true. The clock gate (sg13g2_slgcp_1) passes CLK when
GATE or SCE was 1 while CLK was low. A flop that is on no chain, and every
latch, starts at X and takes its value only from simulation of the setup
sequence.

## Protocol file

atpg/nacalar_cic.protocol gives the roles of the ports in test mode, one
statement a line, `#` to the end of a line is a comment.

| Statement | Meaning |
|---|---|
| `clock PORT` | the capture clock, pulsed 0-1-0 once in a clock capture and in every shift cycle |
| `scan_enable PORT VALUE` | VALUE in shift, the other value in capture |
| `hold PORT VALUE` | held at VALUE in shift and capture |
| `free PORT ...` | set by the pattern in capture, and held at 0 in shift unless the port is a scan input |
| `reset PORT VALUE` | a reset capture pulses PORT to VALUE with no clock pulse |
| `observe PORT ...` | outputs strobed in the capture cycle before the clock pulse |
| `setup PORT=VALUE ... [pulse PORT] [expect PORT=VALUE ...]` | one cycle of the setup sequence: inputs are set, the pulse port (if any) goes 0-1-0, then the expected outputs are strobed (0, 1 or Z) |

Ports are named as in the netlist, with bit selects (`fe1_data[0]`).
Inputs that no statement names are held at 0.

## Pattern file

The engine writes build/patterns/patterns.txt, which atpg/stil.py turns
into STIL. Positions are those of the chain file: position 1 takes the
first bit shifted in, and the flop at the highest position drives the scan
output.

    chain K SCAN_IN SCAN_OUT LENGTH
    pattern N TYPE                  # TYPE: flush, clock or reset; N counts from 0
    load K BITS                     # BITS[i] is the value of position i + 1, 0 or 1
    pi PORT=VALUE ...               # free inputs in the capture cycle
    po PORT=VALUE ...               # observed outputs before the clock, 0, 1 or X
    unload K BITS                   # after capture, 0, 1 or X (masked)
    end

Pattern 0 is the flush: its load is 0011 repeated from position 1, it has
no capture cycle, no `pi` and no `po` lines, and its unload equals its load.
Every other pattern has one capture cycle, a clock pulse or a reset pulse.

## Fault list

build/patterns/faults.txt has one line for each fault after collapsing:

    FAULT_ID INSTANCE PIN SA0|SA1 CLASS SUBCLASS UNIT MEMBERS PATTERN

CLASS is DS, DI, PT, UD, AU or ND; SUBCLASS gives the reason (for example
`flush`, `tied`, `unused`, `mode`, `redundant`, `sram`, `x`, `aborted`,
`tap`); MEMBERS counts the uncollapsed faults that the line stands for;
PATTERN is the first pattern that detects it, or `-`.

## Coverage

Test coverage is (DS + DI + PT / 2) / (total - UD), and fault coverage is
the same over the total, on the collapsed faults. Every fault counts in
the total.

## Engine command

    build/atpg/bin/nacalar_atpg --liberty FILE [--liberty FILE ...] --netlist FILE --top MODULE
        --protocol FILE --chains FILE --units FILE --out DIR --seed N --threads N
        [--sat COMMAND] [--fsim PATTERNS]

With `--fsim` the engine generates nothing: it fault-simulates the given
pattern file (after the setup sequence) and writes the fault list with the
classes that simulation alone gives. `--sat COMMAND` names the
deterministic step, run as `COMMAND FRAME FAULTS CUBES` on the files below.

## Frame file

The engine writes the capture frame of a clock capture, with the state of
every flop on no chain fixed by the setup sequence, as DIR/frame.txt. IDs
count from 0 in topological order, so every fanin has a smaller ID.

    input ID NAME           # set by the pattern: a free port, or "chain K POS" for a scan flop's output
    xsource ID NAME         # unknown in capture: an SRAM output, a closed latch or a flop left at X
    const ID VALUE ORIGIN   # VALUE 0 or 1; ORIGIN tie (tie cell), hold (held port) or mode (flop on no chain, closed latch)
    gate ID OP FANIN ...    # OP: AND OR NAND NOR XOR XNOR NOT BUF MUX; MUX S A B is S ? B : A
    observe ID NAME         # an output strobed in capture, or "chain K POS" for the value a scan flop captures

DIR/sat_faults.txt lists the faults left for the deterministic step, one
`fault FAULT_ID NODE_ID VALUE` a line: NODE_ID stuck at VALUE.

## Cube file

The deterministic step answers each fault with one line of CUBES:

    FAULT_ID detected ID=VALUE ...  # a test cube: inputs not named are X
    FAULT_ID x                      # untestable in three values, testable with the unknowns free (AU)
    FAULT_ID hold                   # testable only with a held port freed (AU)
    FAULT_ID mode                   # testable only with a flop on no chain freed (UD)
    FAULT_ID tied                   # testable only with a tie cell freed (UD)
    FAULT_ID redundant              # untestable with every constant free (UD)
    FAULT_ID aborted                # the solver's limit was reached (ND)

A cube is sound in three values: with every input that it does not name at
X, the good and faulty machines differ in known values at an observe node.

## Engine

atpg/atpg.mk builds the engine into $(ATPG_BUILD)/bin/nacalar_atpg
(default build/atpg) with `make atpg-engine`, from C++17 sources and the
standard library alone. The run writes patterns.txt, faults.txt,
report.json and atpg.log into --out, and frame.txt, sat_faults.txt and
cubes.txt of the deterministic step. It stops with a non-zero exit and a
message on any line it cannot read and on any check that fails: a chain
link that is not traced through buffers and the listed latch from Q to the
next SCD, a setup `expect` or a flush strobe that the good machine does not
give, a flop on no chain left at X or changed by the flush, a latch left
at X after setup unless it is open on an X data input, or a cube file
that does not answer every fault once. A cube whose filled pattern fails to
detect its fault does not stop the run. It is counted in report.json
(`cube_failures`) and in the log, and its fault is ND `cube`.

The same seed gives the same patterns.txt and faults.txt at any thread
count, because the work is split by fault index and merged in order.

### Sequences

All inputs start at 0 and every state at X. An input that a setup line
does not name keeps its last value. After setup, the held ports take their
hold values, the scan enable its shift value and the other free ports 0.
The flush then runs LONGEST + 16 shift cycles, and in each cycle the clock
is low while the scan inputs change and the chain outputs are strobed, then
rises. The bit shifted in at cycle c is the load's bit at position
LONGEST + 17 - c, so every chain ends holding the load (0011 from position
1). The setup and the flush are simulated with 64 faults to a word, and the
flush of a word only evaluates the nodes that can reach the chains its
faults can disturb.

### Capture frame

A latch that is open with the clock low (the lockup latches and the clock
gate's latch) is a BUF gate from its data input in the frame. The fanout
cone of the clock port appears twice, with the clock at 0 and with the
clock at 1, and each scan flop's observe node is

    clear ? 0 : (NOT clock_low AND clock_high) ? next_state : Q

with both clock values taken at the flop's CLK pin, so a fault on a clock
tree changes `clocked`. A fault on that cone is injected in both copies
when the engine simulates it. The deterministic step cannot place one
fault on two nodes, so those faults are not sent to it (ND `clock`).

A reset capture uses a second frame with the reset port at its reset value
and no pulse. A clear can come from a flop that the same pulse clears (a
reset synchronizer with its test bypass broken, or a soft reset register),
and that flop's clear from another such flop. The engine finds the scan
flops that feed a clear and the longest cascade among them in the netlist's
structure, which bounds it for every single fault, since a stuck-at fault
only cuts paths (a loop among them would take their count). The clear and
preset cone is then evaluated once more for each flop of that cascade, each
time on the state that the evaluations before cleared, and a flop holds 0 if
any evaluation clears it. Each copy takes the fault sites of its node, as
the pulse copy of the clock frame does. The final netlist has 9 such flops
and a cascade of 3 (u_ring_reset's stage2_q clears the ring's soft reset
bit control_q[10], which clears u_core_reset's stage2_q), so the clears are
evaluated four times (`frame (reset capture)` in patterns.log). Its `po` values come from the clock frame, since the ports
are strobed before the pulse, and no fault is credited at a port in a reset
capture.

An SRAM pin takes its direction from a Liberty file on the command line
that holds the macro. Without one, a macro pin on a net that nothing else
drives is an output.

### Fault collapsing

Faults are collapsed by equivalence in two ways. Across a net with one
driving pin and exactly one load pin, and no pad, macro or port on it, the
driver's fault equals the load's fault of the same value. Inside a cell
with one output, the Liberty function is evaluated with each input fixed at
0 and at 1. Input faults that leave the same function are equivalent (in
a21oi, A1 and A2 stuck at 0 both leave !B1), and one that leaves a constant
equals the output fault at that constant. Flops, latches and the clock gate
collapse nothing inside. A collapsed fault takes the ID order and the name
of its first member in netlist and Liberty pin order.

### Fault classes

| Class | Subclass | Meaning |
|---|---|---|
| DS | setup | a setup strobe of tdo differs |
| DI | flush | the flush differs, and the site is on a scan path, a scan enable path or a clock tree |
| DS | flush | the flush differs, and the site is elsewhere (a reset tree, the TAP) |
| DS | clock, reset | a capture pattern of that type differs at a port or a scan flop |
| PT | possible | some strobe is X where the good machine is known, and nothing differs (this stands over an untestable answer of the deterministic step) |
| UD | tied | the site is held at the stuck value by tie cells alone, or the deterministic step says so |
| UD | unused | no structural path to a scan flop pin, an observed or chain output or tdo |
| UD | mode, redundant | answers of the deterministic step |
| AU | sram | the only structural paths end at SRAM inputs |
| AU | x, hold | answers of the deterministic step |
| AU | tap | the site reaches no observe point of the capture frame, only flops on no chain, and no setup strobe sees it |
| ND | aborted | the solver's limit was reached |
| ND | cube | the cube's pattern did not detect the fault in fault simulation |
| ND | clock | the site is on the clock cone of the frame |
| ND | untried | the run had no --sat command |
| ND | undetected | still open after the final patterns, with no answer that classes it |

Of the classes that need no simulation, UD unused comes before UD tied (a
spare cell's own tie is unused), and UD tied before AU sram.

In faults.txt, UNIT is the unit name with every space written as an
underscore (`FIFO_read`). A cell that matches no prefix takes the unit of
the cell (or SRAM) that drives its first input pin, through any chain of
such cells. When that pin is driven by a port or a constant, or the cell
has no input, the cell takes the
unit of the cell on its first output's first load instead, and the unit
`top` if that fails too (antenna diodes on pad nets).

### Pattern generation

The random phase starts with eight reset captures, the first with every
load at 1 and the free ports at 0. Clock captures follow in blocks of 64
until four blocks in a row each detect fewer than max(8, 0.05 % of the open
faults) new faults, or 1000 blocks have run. A pattern is kept only if it is
the first in its block to detect some fault. Every fault still open then
goes to the deterministic step, except those on the clock cone and those
that reach no observe point of the frame. Cubes are
merged first fit in fault order (over the last 256 patterns built), the
unassigned inputs are filled from the seeded generator, and the patterns
are fault-simulated with dropping. Compaction simulates the kept patterns
in reverse order and keeps a pattern only if it detects a fault that no
later pattern detects (for a PT fault, if it reaches it as X). A last
forward simulation of the final set gives each fault its class and first
pattern.

report.json holds the fault counts before and after collapsing, the count
of every class and subclass, the test and fault coverage overall and by
unit (null for a unit whose faults are all UD), the patterns by type, the
shift cycles of the flush and of a pattern, the time of each phase, the
number of cube failures, the thread count and the seed.
