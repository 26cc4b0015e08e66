# GDS of the routed layout: the DEF's wiring merged with the cells' and SRAMs' own layouts
import sys

import pya

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.map_file = layer_map
# The technology file names no LEFs, and LEF paths in it would count from the DEF's folder.
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(design).cell_index()

# Cells that the DEF names only as outlines are emptied and filled from their own GDS
masters = set()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        masters.add(cell.name)
        cell.clear()
for name in gds_files.split():
    layout.read(name)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(design).copy_tree(layout.cell(design))

errors = 0
# Only the placed masters must have a layout: the SRAMs' own GDS holds some empty leaf cells.
for cell in merged.each_cell():
    if cell.name in masters and cell.is_empty():
        print(f"error: cell {cell.name} has no layout")
        errors += 1
    elif cell.name != design and cell.parent_cells() == 0:
        print(f"error: cell {cell.name} is not placed in {design}")
        errors += 1

merged.write(out_file)
print(f"wrote {out_file}: {merged.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
