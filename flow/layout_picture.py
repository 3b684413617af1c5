# Picture of the merged GDS: the signal and strap layers M2 to M7 in their
# own colours over the cells' outlines, without the M8 and M9 mesh, which
# would hide the rest. Run by klayout in batch mode:
# -rd gds=FILE -rd out=FILE.png

import pya

# GDS layer, colour
layers = [
    (20, "#4060ff"),
    (30, "#e04040"),
    (40, "#30a030"),
    (50, "#f09020"),
    (60, "#a040c0"),
    (70, "#20b0b0"),
]

view = pya.LayoutView()
view.load_layout(gds, 0)
view.clear_layers()
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-color", "#000000")

for number, colour in layers:
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@1" % number
    node.frame_color = int(colour[1:], 16)
    node.fill_color = int(colour[1:], 16)
    node.dither_pattern = 1
    view.insert_layer(view.end_layers(), node)

view.zoom_fit()
view.save_image(out, 2400, 620)
print("layout picture:", out)
