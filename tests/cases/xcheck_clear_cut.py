#!/usr/bin/env python3
# Netlist whose test_mode_q has its reset pin tied high, as in release 1.0, so that nothing clears it at
# power-up, which scripts/xcheck must reject in its runs that start it unknown or at 1
# usage: tests/cases/xcheck_clear_cut.py NETLIST OUT.v, then scripts/xcheck OUT.v
import re
import sys

source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().split("\n")

# the register by its flat or hierarchical name
flop = next(i for i, line in enumerate(lines)
            if re.match(r"\s*sg13g2_\w+\s+\\(u_core[./]u_tap[./])?test_mode_q\$\S*\s*\(", line))
reset = next(i for i in range(flop, flop + 6) if ".RESET_B(" in lines[i])
lines[reset] = re.sub(r"\.RESET_B\([^)]*\)", ".RESET_B(1'b1)", lines[reset])
open(target, "w").write("\n".join(lines))
