# ----------------------------------------------------------------------------
# stream_gds.py  GDS of the routed top with tiles and cells merged
# ----------------------------------------------------------------------------
import os
import re
import sys

import klayout.db as db

definition, output = sys.argv[1], sys.argv[2]
env = os.environ
top_name = env["DESIGN_NAME"]

# Layer map
# The kit's technology file gives the layer map. Its LEF paths are relative
# to the DEF's folder, so every LEF is named here with its full path.
technology = db.Technology()
technology.load(f"{env['PLATFORM_DIR']}/KLayout/asap7.lyt")
options = technology.load_layout_options
lefdef = options.lefdef_config
lefs = [env["TECH_LEF"]] + env["CELL_LEFS"].split() + env["BLOCK_LEFS"].split()
lefdef.lef_files = [os.path.abspath(lef) for lef in lefs]
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef

layout = db.Layout()
layout.read(definition, options)
top = layout.cell(top_name)
if top is None:
    print(f"[ERROR] stream: no cell {top_name} in {definition}")
    sys.exit(1)

# Cells and blocks
# The LEF abstracts are emptied and the layouts read over them. The tile's
# GDS holds the kit's cells too, and overwrites them with the same layout.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for gds in env["CELL_GDS"].split():
    layout.read(gds)
overwrite = db.LoadLayoutOptions()
overwrite.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
for gds in env["BLOCK_GDS"].split():
    layout.read(gds, overwrite)

result = db.Layout()
result.dbu = layout.dbu
result.create_cell(top_name).copy_tree(top)

# The kit ships no layout for its fakeram macros, so they stay empty cells
# under their own names, as in the kit's own flow.
empty_allowed = re.compile(env.get("GDS_ALLOW_EMPTY", "^$"))
errors = 0
empty = 0
for cell in result.each_cell():
    if cell.is_empty():
        if empty_allowed.match(cell.name):
            empty += 1
            continue
        print(f"[ERROR] stream: cell {cell.name} has no layout")
        errors += 1
    elif cell.name != top_name and cell.parent_cells() == 0:
        print(f"[ERROR] stream: cell {cell.name} is not placed")
        errors += 1
if errors:
    sys.exit(1)

result.write(output)
cells = sum(1 for _ in result.each_cell())
print(f"stream: {output} with {cells} cells, {empty} of them empty SRAM abstracts")
