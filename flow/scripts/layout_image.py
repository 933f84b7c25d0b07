# Picture of the routed GDS (klayout -zz -r, with -rd gds, png, width)
import pya

# signal layers of the kit's GDS map, lower layers drawn first. M2 is left
# out: its rails under every row hide the rest at this scale.
wires = [("M3", 30, "#3cb44b"), ("M4", 40, "#e6194b"),
         ("M5", 50, "#f58231"), ("M6", 60, "#911eb4"), ("M7", 70, "#42d4f4")]

view = pya.LayoutView()
index = view.load_layout(gds, False)
layout = view.cellview(index).layout()
top = layout.top_cell()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.clear_layers()

# Only the top cell's own shapes: the routes. The cells' insides would
# cover them at this scale.
view.min_hier_levels = 0
view.max_hier_levels = 1
for name, number, color in wires:
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % number
    properties.name = name
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

view.zoom_fit()
box = top.dbbox()
height = int(int(width) * box.height() / box.width())
view.save_image(png, int(width), height)
print("wrote %s (%d x %d)" % (png, int(width), height))
