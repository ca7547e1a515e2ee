# Stream of the routed DEF with the kit's cell, pad, bond pad and SRAM layouts
# klayout -zz -r flow/gds.py -rd def=FILE -rd top=NAME -rd lefs="..." -rd gds="..." -rd out=FILE
import os
import re
import sys
import pya


def stop(message):
    print(f"Stream: {message}", file=sys.stderr)
    sys.exit(1)


platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options

# The LEFs are given with absolute paths. The .lyt's own list counts from
# the DEF's folder, and a LEF it misses costs every via without an error.
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")

layout = pya.Layout()
layout.read(globals()["def"], options)
design = layout.cell(top)
if design is None:
    stop(f"no cell {top} in the DEF")

# Vias and top-level wiring stay, the LEF views of the cells are replaced
vias = 0
masters = []
for cell in layout.each_cell():
    if cell.cell_index() == design.cell_index():
        continue
    if cell.name.startswith("VIA_"):
        vias += 1
        continue
    cell.clear()
    masters.append(cell.name)
print(f"Stream: {vias} via cells and {len(masters)} masters from the DEF")

# Every via that the nets use must have come through, the router's from the
# technology LEF included
used = set()
section = ""
with open(globals()["def"]) as text:
    for line in text:
        if re.match(r"^[A-Z]+ ", line):
            section = line.split()[0]
        if section in ("NETS", "SPECIALNETS"):
            used.update(re.findall(r"\) ([A-Za-z]\w*)", line))
used -= {"RECT", "MASK", "VIRTUAL"}
missing = sorted(name for name in used if layout.cell(f"VIA_{name}") is None
                 or layout.cell(f"VIA_{name}").is_empty())
if missing:
    stop(f"vias without layout: {' '.join(missing[:10])}")

for path in gds.split():
    layout.read(path)

# Only the design's tree is kept, without the libraries' other cells
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top)
result_top.copy_tree(layout.cell(top))

# Every master needs its layout. Some SRAM leaf cells are empty by design.
empty = [name for name in masters if result.cell(name) is not None and result.cell(name).is_empty()]
if empty:
    stop(f"masters without layout: {' '.join(sorted(empty)[:20])}")

# The kit's map already puts top-level pins on the pin datatype (2) and their
# names on the text datatype (25), where the DRC and LVS decks look for them.
pin_layer = result.layer(134, 2)
label_layer = result.layer(134, 25)
pins = result_top.shapes(pin_layer).size()
labels = result_top.shapes(label_layer).size()
print(f"Stream: {pins} pin shapes and {labels} labels on TopMetal2")
if pins == 0 or labels < pins:
    stop("top-level pins are missing from the pin or text datatype")

result.write(out)
