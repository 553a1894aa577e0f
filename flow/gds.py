# Rottnest-RSC GDS: the routed DEF with the kit's cell layouts, by KLayout in batch mode

import re
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = lefs.split()

# Read the DEF and empty every cell but the top and the vias, whose shapes come from the kit
layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(design).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files.split():
    layout.read(path)

# Keep only what the top instantiates
result = pya.Layout()
result.dbu = layout.dbu
top = result.create_cell(design)
top.copy_tree(layout.cell(design))

# Stop on a cell without layout, the macros' abstracts aside
errors = 0
for cell in result.each_cell():
    if cell.is_empty():
        if re.match(allow_empty, cell.name):
            print("empty cell allowed: " + cell.name)
        else:
            print("error: cell " + cell.name + " has no layout")
            errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print("error: orphan cell " + cell.name)
        errors += 1
if errors:
    sys.exit(1)

result.write(gds)
print("wrote " + gds)
