# Hand-worked ATPG cases

Each directory holds a small flat netlist of kit cells with its test protocol,
chain file and unit file, the collapsed fault list classed by hand
(expected.txt) and hand patterns (patterns.txt). tests/atpg_cases.py runs the
engine on every case and compares each collapsed fault's members, class,
subclass and unit with expected.txt. It then fault-simulates each hand pattern
alone after the flush with `--fsim`, and needs every fault that expected.txt
gives to that pattern detected, and no fault that it calls untestable detected.
`make atpg-cases` runs all cases and then a copy of basic whose first
clock-detected class is changed to UD, which must be rejected. The engine runs
with its deterministic step (`python3 atpg/sat_atpg.py`, set by
ATPG_CASES_SAT), which needs python-sat as pinned in atpg/requirements.txt.

| Case | Cells | What it holds |
|---|---|---|
| basic | 6 | detected faults on a NAND and an XNOR, and a buffer on the reset net that only a reset capture tests |
| redundant | 5 and 2 pads | y = a & (a \| q1), whose OR faults are redundant, with a on an input pad and y on an output pad |
| tie_spare | 10 | a tie-high NAND input, a tie-low AND input that blocks a flop, a spare a21oi on its own tie and an inverter whose output goes nowhere |
| sram_x | 4 and an SRAM | an output seen only through an XOR with an SRAM read bit |
| mode | 5 | a NOR closed by a flop on no chain that the setup sequence loads with 1 |
| hold | 4 | a NAND closed by tms, which the protocol holds at 0 |
| scan_path | 7 | clock, scan enable and hold buffers on the chain |
| reset_cascade | 3 | a flop whose clear a synchronizer stage releases, so that a reset capture clears it only once the stage is cleared |
| reset_cascade_deep | 5 | two such stages in a row, so that a reset capture clears the last flop only at the third evaluation of the clears |

Every case has one chain of three sg13g2_sdfrbpq_1 flops from si to so, with
RESET_B on rst_n (through a buffer in basic), so the flush is 001 and every
stuck Q, SCD, CLK or clearing RESET_B on the chain shows in it.

## Fault list

We place a stuck-at-0 and a stuck-at-1 fault on every pin of every standard
cell, unconnected output pins included, and none on pad or macro pins. Faults
are collapsed by equivalence only:

- across a net with one driving pin and exactly one load pin, and no port,
  pad or macro pin on it, the two pins' faults of equal value,
- in a buffer and an inverter, the input and output faults,
- in an AND, OR, NAND or NOR node of a cell's decomposition, each input's
  fault at the controlling value with the output fault it forces, followed
  through the cell's other nodes (in a21oi, A1 and A2 stuck at 0 collapse,
  and B1 stuck at 1 with Y stuck at 0).

XOR, XNOR and MUX nodes, flops and fanout stems collapse nothing.

## Answer format

One line stands for one collapsed fault:

    CLASS SUBCLASS UNIT DETECT INSTANCE:PIN:SA0|SA1 ...

DETECT is `flush`, the number of the hand pattern that detects the fault, or
`-`. DI is kept for faults on the shift path (SCD, Q, SCE and CLK pins and the
buffers that drive them), which the flush tests by implication. Other faults
that the flush finds, such as a RESET_B stuck low, are DS flush. A subclass of
`*` is not compared. We use it for the other DS faults, since the fault list
format leaves their subclass open. `A|B` accepts either value.
