# ----------------------------------------------------------------------------
# stream_gds.py  GDS of a routed block with the kit's cells
# ----------------------------------------------------------------------------
import os
import sys

import klayout.db as db

definition, output = sys.argv[1], sys.argv[2]
top_name = os.environ["DESIGN_NAME"]
platform = os.environ["PLATFORM_DIR"]

# Layer map
# The kit's technology file gives the layer map. Its LEF paths are relative
# to the DEF's folder, so every LEF is named here with its full path.
technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split()
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef

layout = db.Layout()
layout.read(definition, options)
top = layout.cell(top_name)
if top is None:
    print(f"[ERROR] stream: no cell {top_name} in {definition}")
    sys.exit(1)

# Cells
# The LEF abstracts are emptied and the kit's layouts read over them, so
# every standard cell stays an instance of its own GDS cell.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for gds in os.environ["CELL_GDS"].split():
    layout.read(gds)

result = db.Layout()
result.dbu = layout.dbu
result.create_cell(top_name).copy_tree(top)

errors = 0
for cell in result.each_cell():
    if cell.is_empty():
        print(f"[ERROR] stream: cell {cell.name} has no layout")
        errors += 1
    elif cell.name != top_name and cell.parent_cells() == 0:
        print(f"[ERROR] stream: cell {cell.name} is not placed")
        errors += 1
if errors:
    sys.exit(1)

result.write(output)
cells = sum(1 for _ in result.each_cell())
print(f"stream: {output} with {cells} cells")
