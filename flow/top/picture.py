# ----------------------------------------------------------------------------
# picture.py  Small layout picture of the placed or routed top
# ----------------------------------------------------------------------------
import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]
env = os.environ

# Outlines of cells, tiles and SRAMs and the pins, without the power grid
options = db.LoadLayoutOptions()
config = options.lefdef_config
# The reader takes relative LEF paths from the DEF's folder.
lefs = [env["TECH_LEF"]] + env["CELL_LEFS"].split() + env["BLOCK_LEFS"].split()
config.lef_files = [os.path.abspath(lef) for lef in lefs]
config.macro_resolution_mode = 1
config.produce_special_routing = False
# A routed picture adds the wires of the layers named in PICTURE_WIRES.
wires = env.get("PICTURE_WIRES", "").split()
config.produce_routing = bool(wires)
config.produce_obstructions = False
config.produce_blockages = False
config.produce_lef_pins = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (200/0)"

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
outline = layout.layer(200, 0)
wire_layers = [index for index in layout.layer_indexes()
               if layout.get_info(index).name.upper() in wires]
pins = [index for index in layout.layer_indexes()
        if layout.get_info(index).name.upper().startswith(("M4.PIN", "M5.PIN", "M6.PIN", "M7.PIN"))]

# Outlines in blue, top pins in red
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
palette = [0x9fc5e8, 0xf6b26b, 0x93c47d, 0xc27ba0]
layers = [(wire, palette[number % len(palette)]) for number, wire in enumerate(wire_layers)]
for index, colour in layers + [(outline, 0x6080c0)] + [(pin, 0xd03030) for pin in pins]:
    properties = lay.LayerPropertiesNode()
    info = layout.get_info(index)
    properties.source = f"{info.layer}/{info.datatype}@1" if info.layer >= 0 else f"{info.name}@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if index == outline else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1200, 400)
