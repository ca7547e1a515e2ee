# Layout picture from a DEF, in the kit's layer colours, with rows and
# placement blockages outlined
# klayout -zz -r flow/image.py -rd def=FILE -rd png=FILE -rd lefs="A B ..."
#   [-rd window="X0 Y0 X1 Y1"]
import os
import re
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.macro_resolution_mode = 1

def_path = globals()["def"]
view = pya.LayoutView()
view.load_layout(def_path, options, "sg13g2")
layout = view.cellview(0).layout()
top = view.cellview(0).cell
view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))
view.max_hier()

# Rows and blockages, which the kit's map leaves out
rows = layout.layer(1000, 0, "rows")
blockages = layout.layer(1001, 0, "placement blockages")
row_pattern = re.compile(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)")
blockage_pattern = re.compile(r"- PLACEMENT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)")
row_height = 3780
with open(def_path) as text:
    for line in text:
        match = row_pattern.match(line)
        if match:
            x, y, count, step = map(int, match.groups())
            top.shapes(rows).insert(pya.Box(x, y, x + count * step, y + row_height))
        match = blockage_pattern.search(line)
        if match:
            top.shapes(blockages).insert(pya.Box(*map(int, match.groups())))
view.add_missing_layers()
styles = {rows: (0xb0c4de, 1), blockages: (0x0000ff, 5)}
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    if node.layer_index() in styles:
        colour, pattern = styles[node.layer_index()]
        node.frame_color = colour
        node.fill_color = colour
        node.dither_pattern = pattern
    iterator.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
if "window" in globals():
    view.zoom_box(pya.DBox(*map(float, window.split())))
else:
    view.zoom_fit()
view.save_image(png, 1200, 1200)
