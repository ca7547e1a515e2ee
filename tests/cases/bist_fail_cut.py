#!/usr/bin/env python3
# Netlist whose BIST fail register only ever loads 0, which scripts/bist_netlist must reject
# usage: tests/cases/bist_fail_cut.py NETLIST OUT.v, then scripts/bist_netlist OUT.v
import re
import sys

source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().split("\n")

# the register named fail inside the BIST controller, by its flat or hierarchical name
flop = next(i for i, line in enumerate(lines)
            if re.match(r"\s*sg13g2_\w+\s+\\(u_core[./]u_bist[./])?fail\$\S*\s*\(", line))
data = next(i for i in range(flop, flop + 6) if ".D(" in lines[i])
lines[data] = re.sub(r"\.D\([^)]*\)", ".D(1'b0)", lines[data])
open(target, "w").write("\n".join(lines))
