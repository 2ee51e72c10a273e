import re
import sys

import pya

# Variables come from klayout -rd: def_file, gds_file, top, tech_file, lef_files,
# cell_gds and empty_cells (a pattern of masters that have no layout).
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
# The technology file names its LEF relative to the DEF's folder, and a DEF read from
# elsewhere would lose its vias without an error, so every LEF is given by its full path.
options.lefdef_config.lef_files = lef_files.split()

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)

# cells from their own layouts
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds.split():
    layout.read(path)

streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(top).copy_tree(top_cell)

errors = 0
allowed = re.compile(empty_cells)
for cell in streamed.each_cell():
    if cell.is_empty():
        if allowed.fullmatch(cell.name):
            print(f"empty cell {cell.name}, no layout in the kit")
        else:
            print(f"ERROR cell {cell.name} has no layout")
            errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"ERROR orphan cell {cell.name}")
        errors += 1

streamed.write(gds_file)
sys.exit(1 if errors else 0)
