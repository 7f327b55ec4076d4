# ----------------------------------------------------------------------------
# layout_image.py  Small PNG of a placed block from its DEF
# ----------------------------------------------------------------------------
import os
import sys

import klayout.db as db
import klayout.lay as lay

definition, image = sys.argv[1], sys.argv[2]

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split()
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
options.lefdef_config = lefdef

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(definition, options, True)
view.max_hier()

# Colours by layer name: cell outlines grey, wires, pins and straps in colour.
palette = {"OUTLINE": 0x9a9a9a, "M2": 0x3d85c6, "M3": 0x6aa84f, "M4": 0xb45f06, "M5": 0xe69138, "M6": 0xcc0000}
shown = os.environ.get("IMAGE_LAYERS", "OUTLINE M5 M6").split()
colours = {name: palette[name] for name in shown}
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    name = node.source.split("@")[0].split("/")[0].split(".")[0].strip()
    stem = next((key for key in colours if node.name.startswith(key) or name.startswith(key)), None)
    node.visible = stem is not None
    if stem is not None:
        node.fill_color = colours[stem]
        node.frame_color = colours[stem]
        node.dither_pattern = 1 if stem == "OUTLINE" else 5
    layers.next()

view.zoom_fit()
view.save_image(image, int(os.environ.get("IMAGE_WIDTH", "640")), int(os.environ.get("IMAGE_HEIGHT", "500")))
print(f"image: {image}")
