# Picture of the final GDS in the kit's colours, with the fill hidden
# klayout -zz -r flow/layout_image.py -rd gds=FILE -rd png=FILE [-rd size=PIXELS]
import os
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
pixels = int(globals().get("size", "800"))

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))
view.add_missing_layers()
view.max_hier()

# Fill, labels and boundaries would only grey the picture
hidden_datatypes = {4, 22, 25}
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    if node.source_datatype in hidden_datatypes or node.source_layer in {63, 189}:
        node.visible = False
    iterator.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(png, pixels, pixels)
print(f"Picture: {png}, {os.path.getsize(png) // 1024} kB")
