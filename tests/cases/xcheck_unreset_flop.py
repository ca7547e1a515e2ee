#!/usr/bin/env python3
# Netlist with one extra register without reset mixed into out_data[0], which scripts/xcheck must reject
# usage: tests/cases/xcheck_unreset_flop.py NETLIST OUT.v, then scripts/xcheck OUT.v
import re
import sys

source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().split("\n")

# the pad of out_data[0] and the net on its c2p pin
pad = next(i for i, line in enumerate(lines) if re.search(r"g_out_data\[0\]\.u_pad\s*\(", line))
c2p = next(i for i in range(pad, pad + 6) if ".c2p(" in lines[i])
net = re.search(r"\.c2p\((.*)\)", lines[c2p]).group(1).strip()
lines[c2p] = lines[c2p].replace(net, "xcheck_mixed", 1)

# The register holds its own output and has its reset pin tied off, so it stays unknown.
end = next(i for i in range(pad, len(lines)) if lines[i].startswith("endmodule"))
lines[end:end] = [
    "  wire xcheck_held;",
    "  wire xcheck_mixed;",
    "  sg13g2_dfrbpq_1 xcheck_unreset (.CLK(core_clk), .D(xcheck_held), .Q(xcheck_held), .RESET_B(1'b1));",
    f"  sg13g2_xor2_1 xcheck_mix (.A({net} ), .B(xcheck_held), .X(xcheck_mixed));",
]
open(target, "w").write("\n".join(lines))
