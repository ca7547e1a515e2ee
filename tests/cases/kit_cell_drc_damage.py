#!/usr/bin/env python3
"""A damaged copy of the final GDS that scripts/kit_cell_drc must fail: release 1.0's two supply grid faults put back.

1. A TopVia2 array of 35 by 35 cuts (0.9 um at a 1.96 um pitch, 1.23 um in from the edge, as the grid
   drew it) across the bond pad of the first core VDD pad, over the bond pad's own cuts (TV2.a, TV2.b).
2. The 2 um of TopMetal2 that the south VSS ring gave up next to the VDD ring, so that the rings stand
   3 um apart again over their run (TM2.bR).

usage: tests/cases/kit_cell_drc_damage.py FINAL.gds DAMAGED.gds
Prints the two places, for kit_cell_drc --at.
"""
import sys

import klayout.db as db

TOP = "nacalar_cic"
TOP_VIA2, TOP_METAL2 = (133, 0), (134, 0)

source, damaged = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.cell(TOP)
dbu = layout.dbu

pads = [inst.dbbox() for inst in top.each_inst() if inst.cell.name == "sg13g2_IOPadVdd"]
bond = sorted((inst.dbbox() for inst in top.each_inst() if inst.cell.name.startswith("bondpad_")
               and any(inst.dbbox().enlarged(1, 1).overlaps(pad) for pad in pads)),
              key=lambda box: (box.bottom, box.left))
if not bond:
    sys.exit("no bond pad of a VDD pad")
box = bond[0]
cuts = top.shapes(layout.layer(*TOP_VIA2))
for row in range(35):
    for column in range(35):
        x = box.left + 1.23 + column * 1.96
        y = box.bottom + 1.23 + row * 1.96
        cuts.insert(db.DBox(x, y, x + 0.9, y + 0.9))
print(f"{box.left + 10:.3f},{box.bottom + 10:.3f}")

# The south rings: VDD from 330 to 340 um, VSS from 345 to 353 um since release 1.3
metal2 = db.Region(top.begin_shapes_rec(layout.layer(*TOP_METAL2))).merged()
for y, wanted in ((335.0, True), (349.0, True), (344.0, False)):
    if metal2.interacting(db.Region(db.DBox(1339.9, y - 0.1, 1340.1, y + 0.1).to_itype(dbu))).is_empty() == wanted:
        sys.exit(f"the south rings are not where this case expects them (TopMetal2 at y = {y} um)")
top.shapes(layout.layer(*TOP_METAL2)).insert(db.DBox(343.0, 343.0, 2337.0, 345.0))
print("1340.000,344.000")

layout.write(damaged)
