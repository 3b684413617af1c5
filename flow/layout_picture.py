# Picture of the merged GDS: the signal and strap layers M2 to M7 in their
# own colours, without the M8 and M9 mesh, which would hide the rest, and
# the outlines of the SRAMs, whose layouts are empty, from their LEF sizes.
# Run by klayout in batch mode: -rd gds=FILE -rd lefs="FILE ..." -rd out=PNG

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

# macro sizes in um from the LEF files
sizes = {}
for lef in lefs.split():
    name = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            name = words[1]
        if len(words) >= 4 and words[0] == "SIZE" and name:
            sizes[name] = (float(words[1]), float(words[3]))

view = pya.LayoutView()
index = view.load_layout(gds, 0)
layout = view.cellview(index).layout()
top = layout.top_cell()

outline = layout.layer(pya.LayerInfo(1000, 0, "macro outline"))
count = 0
for instance in top.each_inst():
    name = instance.cell.name
    if name in sizes:
        width, height = sizes[name]
        box = pya.DBox(0, 0, width, height).transformed(instance.dcplx_trans)
        top.shapes(outline).insert(pya.DPath([box.p1, pya.DPoint(box.right, box.bottom), box.p2,
                                              pya.DPoint(box.left, box.top), box.p1], 0.6))
        count += 1

view.clear_layers()
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

for number, colour in layers + [(1000, "#000000")]:
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@1" % number
    node.frame_color = int(colour[1:], 16)
    node.fill_color = int(colour[1:], 16)
    node.dither_pattern = 1 if number != 1000 else 0
    view.insert_layer(view.end_layers(), node)

view.zoom_fit()
view.save_image(out, 2400, 620)
print("layout picture: %s, %d macro outlines" % (out, count))
