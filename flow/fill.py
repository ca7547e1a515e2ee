# Metal, Activ and GatPoly fill to the kit's density rules, in the design's top cell
# klayout -zz -r flow/fill.py -rd input=GDS -rd def=DEF -rd output=GDS
import re
import sys
import time
import pya


def stop(message):
    print(f"Fill: {message}", file=sys.stderr)
    sys.exit(1)


started = time.time()
layout = pya.Layout()
layout.read(input)
tops = layout.top_cells()
if len(tops) != 1:
    stop(f"expected one top cell, found {len(tops)}")
top = tops[0]
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


# South-east keep-out, from the routing blockages of the DEF
keepout = pya.Region()
units = 1000.0
blockage = re.compile(r"^\s*- LAYER Metal[1-5] .*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
section = ""
with open(globals()["def"]) as text:
    for line in text:
        match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = float(match.group(1))
        if re.match(r"^[A-Z]+ ", line):
            section = line.split()[0]
        match = blockage.match(line)
        if match and section == "BLOCKAGES":
            x0, y0, x1, y1 = (int(value) / units for value in match.groups())
            keepout.insert(pya.Box(um(x0), um(y0), um(x1), um(y1)))
keepout.merge()
if keepout.is_empty():
    stop("the DEF has no routing blockage for the keep-out")

# Nothing below TopMetal1 goes into the keep-out, fill included, unless
# keepout_fill=1 asks for it.
if globals().get("keepout_fill", "0") == "1":
    print("Fill: the keep-out is filled on every layer")
    keepout = pya.Region()
else:
    print("Fill: the keep-out gets fill on TopMetal1 and TopMetal2 only")

# Fill stays 5 um inside the seal ring
seal = pya.Region(top.begin_shapes_rec(layout.layer(39, 0)))
if seal.is_empty():
    stop("no seal ring (EdgeSeal 39/0) in the layout")
inside = seal.merged().holes().sized(-um(5.0))

# Instance outlines. Pads, corners, I/O fillers and bond pads keep every
# layer to themselves, SRAMs their own layers up to Metal4, and standard
# cells their device layers.
pad_boxes = pya.Region()
sram_boxes = pya.Region()
cell_boxes = pya.Region()
for instance in top.each_inst():
    name = instance.cell.name
    box = instance.bbox()
    if name.startswith("sg13g2_IOPad") or name.startswith("sg13g2_Corner") or \
            name.startswith("sg13g2_Filler") or name.startswith("bondpad"):
        pad_boxes.insert(box)
    elif name.startswith("RM_IHPSG13"):
        sram_boxes.insert(box)
    elif not name.startswith("sealring") and not name.startswith("VIA_"):
        cell_boxes.insert(box)
pad_boxes.merge()
sram_boxes.merge()
cell_boxes.merge()


# Wiring and cell shapes of a layer. The SRAMs and pads are left out, since
# their outlines are kept clear anyway and their shapes are most of the data.
def existing(layer):
    region = pya.Region()
    for datatype in (0, 2):
        shapes = top.begin_shapes_rec(layout.layer(layer, datatype))
        for name in ("RM_IHPSG13*", "sg13g2_IOPad*", "sg13g2_Corner", "sg13g2_Filler*", "bondpad*"):
            shapes.unselect_cells(name)
        region += pya.Region(shapes)
    return region.merged()


def pattern(name, shapes, width, height):
    cell = layout.create_cell(name)
    for layer, datatype, box in shapes:
        cell.shapes(layout.layer(layer, datatype)).insert(
            pya.Box(um(box[0]), um(box[1]), um(box[2]), um(box[3])))
    return cell, pya.Box(0, 0, um(width), um(height))


# Fills a region with tiles, the largest first, each pass in a cell of its
# own under a scratch cell. A tile goes only where its whole pitch box fits,
# and each pass shifts its grid until nothing more fits, which reaches the
# narrow gaps between wires. The next size takes what the pitch boxes left.
scratch = layout.create_cell("FILL_SCRATCH")


def fill(region, tiles):
    for cell, pitch in tiles:
        target = layout.create_cell(f"FILL_PASS_{cell.name}")
        scratch.insert(pya.CellInstArray(target.cell_index(), pya.Trans()))
        target.fill_region_multi(region, cell.cell_index(), pitch, pya.Vector(pitch.width(), 0),
                                 pya.Vector(0, pitch.height()))
        placed = pya.Region()
        for instance in target.each_inst():
            for transformation in instance.cell_inst.each_trans():
                placed.insert(pitch.transformed(transformation))
        region = region - placed


# Activ and GatPoly, beside every cell and outside the keep-out. Fill cells
# carry neither, so the die's open space must bring the whole die up to 35%
# Activ and 15% GatPoly. GatPoly fill crosses Activ fill, which is the only
# way to reach both. Each GatPoly bar overhangs the Activ by 0.3 um at both
# ends (GFil.j wants 0.18) and ends 0.3 um inside it along its sides, where
# a bar edge on the Activ edge would be an end cap of zero. A finer tile
# takes the narrow ground the coarse one leaves.
feol_area = inside - keepout - cell_boxes.sized(um(1.5)) - sram_boxes.sized(um(1.5)) \
    - pad_boxes.sized(um(1.5))
feol_tiles = [pattern("FILL_FEOL_0", [(1, 22, (0.7, 0.5, 4.3, 4.5)), (5, 22, (0.4, 0.8, 4.6, 2.1)),
                                      (5, 22, (0.4, 2.9, 4.6, 4.2))], 5.0, 5.0),
              pattern("FILL_FEOL_1", [(1, 22, (0.7, 0.5, 1.9, 2.1)), (5, 22, (0.4, 0.9, 2.2, 1.7))],
                      2.6, 2.6)]
fill(feol_area, feol_tiles)

# Tiles centred in their pitch boxes. Every pass fills the area grown by
# 0.3 um, so neighbouring tiles stand at least 0.6 um apart.
def tiles(name, layer, sizes):
    result = []
    for index, (width, height, pitch_x, pitch_y) in enumerate(sizes):
        x0 = (pitch_x - width) / 2
        y0 = (pitch_y - height) / 2
        result.append(pattern(f"FILL_{name}_{index}", [(layer, 22, (x0, y0, x0 + width, y0 + height))],
                              pitch_x, pitch_y))
    return result


# Metal1 to Metal5 outside the keep-out, 0.5 um clear of the wiring. Large
# tiles take the open ground, smaller ones on Metal3 to Metal5, which the pad
# ring and the grid already bring near the 60% ceiling. The gaps between
# wires get the free ground itself, opened to the 1 um minimum width and cut
# by 0.42 um slits across the routing direction every 4.5 um, and the other
# way too where a piece is wider than that. Tiles alone left the core under
# the 25% that every 800 um window needs on Metal2.
frame = inside.bbox()
rows = pya.Region()
columns = pya.Region()
for y in range(frame.bottom, frame.top, um(4.5)):
    rows.insert(pya.Box(frame.left, y, frame.right, y + um(4.08)))
for x in range(frame.left, frame.right, um(4.5)):
    columns.insert(pya.Box(x, frame.bottom, x + um(4.08), frame.top))
for number, layer, along, across, tile in ((1, 8, columns, rows, 4.0), (2, 10, rows, columns, 4.0),
                                           (3, 30, columns, rows, 3.4), (4, 50, rows, columns, 3.4),
                                           (5, 67, columns, rows, 3.4)):
    area = inside - keepout - pad_boxes.sized(um(1.0)) - existing(layer).sized(um(0.5))
    if number <= 4:
        area -= sram_boxes.sized(um(1.0))
    fill(area.sized(um(0.3)), tiles(f"METAL{number}", layer, [(tile, tile, 5.2, 5.2)]))
    placed = pya.Region(scratch.begin_shapes_rec(layout.layer(layer, 22)))
    free = (area - placed.sized(um(0.6))).sized(-um(0.5)).sized(um(0.5))
    pieces = free & along
    wide = pieces.with_bbox_max(um(4.5), None, False)
    pieces = ((pieces - wide) + (wide & across)).sized(-um(0.5)).sized(um(0.5))

    # The opening leaves diagonal necks where two pieces meet at a corner,
    # under 1 um wide or 0.42 um apart, so such pieces are dropped.
    narrow = pieces.width_check(um(1.0)).polygons(1)
    crowded = (pieces + placed).space_check(um(0.42)).polygons(1)
    pieces -= pieces.interacting(narrow + crowded)
    scratch.shapes(layout.layer(layer, 22)).insert(pieces)

# TopMetal1 and TopMetal2 over the whole die, keep-out included
for number, layer in ((1, 126), (2, 134)):
    area = inside - pad_boxes.sized(um(3.0)) - existing(layer).sized(um(3.0))
    fill(area.sized(um(0.3)), tiles(f"TOPMETAL{number}", layer, [(8.0, 8.0, 11.6, 11.6)]))

# Fill as plain shapes in the top cell, with no cell of its own
scratch.flatten(True)
for layer_index in layout.layer_indexes():
    top.shapes(layer_index).insert(scratch.shapes(layer_index))
for cell in [cell for cell in layout.each_cell() if cell.name.startswith("FILL_")]:
    layout.delete_cell(cell.cell_index())

die_area = top.bbox().area()
for name, layer in (("Activ", 1), ("GatPoly", 5), ("Metal1", 8), ("Metal2", 10), ("Metal3", 30),
                    ("Metal4", 50), ("Metal5", 67), ("TopMetal1", 126), ("TopMetal2", 134)):
    area = top.shapes(layout.layer(layer, 22)).size() and \
        pya.Region(top.shapes(layout.layer(layer, 22))).area()
    print(f"Fill: {name} {100.0 * area / die_area:.1f}% of the die")
layout.write(output)
print(f"Fill: {time.time() - started:.0f} s")
