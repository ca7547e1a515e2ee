#!/usr/bin/env python3
# Netlist whose tdo pad is the output-only cell of release 1.0, so that tdo is driven in every TAP state,
# which scripts/bist_netlist must reject
# usage: tests/cases/tdo_output_only.py NETLIST OUT.v, then scripts/bist_netlist OUT.v
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# the pad instance on the tdo pin, with its pins in any order
pad = re.search(r"\n(\s*)(sg13g2_IOPad\w+)(\s+\S+\s*\()([^;]*\.pad\(\s*tdo\s*\)[^;]*)\);", text)
if not pad:
    sys.exit(f"no pad on tdo in {source}")
cell, pins = pad.group(2), pad.group(4)
if cell == "sg13g2_IOPadOut30mA":
    print(f"tdo_output_only: the tdo pad of {source} is already {cell}")
elif cell != "sg13g2_IOPadTriOut30mA":
    sys.exit(f"the tdo pad of {source} is {cell}")
pins = re.sub(r",?\s*\.c2p_en\([^)]*\)", "", pins).lstrip(", \n")
text = text[:pad.start()] + f"\n{pad.group(1)}sg13g2_IOPadOut30mA{pad.group(3)}{pins});" + text[pad.end():]
open(target, "w").write(text)
