# GDS of the final DEF with the cells' layouts merged in; run by KLayout with
# -rd def_file=, lefs=, gds=, tech_file= and out= (lists split by spaces).
import pya

tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options

# LEF paths are given whole: a technology file's relative paths count from
# the DEF's folder, and a missing LEF only warns and drops the vias.
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
# cells stay empty until their GDS is read
options.lefdef_config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

for path in gds.split():
    layout.read(path)

# Only the SRAMs, which the kit ships without layout, may stay empty.
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if not cell.is_empty():
        continue
    if not cell.name.startswith("fakeram"):
        missing.append(cell.name)
if missing:
    raise RuntimeError("merge_gds: no layout for " + " ".join(sorted(missing)[:10]))

# the design's tree alone, without the unused cells of the libraries
merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top.name).copy_tree(top)
merged.write(out)
print("merge_gds: wrote", out, "with", merged.cells(), "cells")
