"""Picture of a placed srsc, drawn from its DEF: macros, pins and the standard
cells coloured by the unit that they belong to.

    $PYTHON_EXE flow/layout_image.py DEF OUT.png LEF...
"""
import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, out_file, lef_files = sys.argv[1], sys.argv[2], sys.argv[3:]

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.instance_property_name = "name"
config.produce_via_geometry = False
config.produce_cell_outlines = True
config.macro_resolution_mode = 1
options.lefdef_config = config
source = db.Layout()
source.read(def_file, options)
top = source.top_cell()

# Unit of a cell by the first part of its instance name
units = ["u_in_framer", "u_spatial_dft", "u_corner_turn", "u_delay_idft", "u_power", "u_topk", "u_out_framer"]
colours = [0xe41a1c, 0x377eb8, 0x4daf4a, 0x984ea3, 0xff7f00, 0xa65628, 0xf781bf]
other_colour = 0x999999
macro_colour = 0x303030

picture = db.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("srsc")
layers = {}
for index, unit in enumerate(units + ["other", "macro", "outline"]):
    layers[unit] = picture.layer(index + 1, 0)

canvas.shapes(layers["outline"]).insert(top.bbox())
for instance in top.each_inst():
    name = str(instance.property("name") or "")
    master = instance.cell.name
    box = instance.bbox()
    if master.startswith("fakeram"):
        canvas.shapes(layers["macro"]).insert(box)
    elif master.startswith(("TAPCELL", "FILLER", "DECAP", "VIA")) or not name:
        continue
    else:
        unit = next((unit for unit in units if name.startswith(unit + ".")), "other")
        canvas.shapes(layers[unit]).insert(box)

# Drawn from a scratch GDS of the boxes, one colour a layer
scratch = out_file + ".gds"
picture.write(scratch)
view = lay.LayoutView()
view.load_layout(scratch, True)
view.max_hier()
styles = dict(zip(range(1, len(units) + 4), colours + [other_colour, macro_colour, 0x000000]))
for layer in view.each_layer():
    colour = styles[layer.source_layer]
    layer.fill_color = colour
    layer.frame_color = colour
    layer.dither_pattern = 1 if layer.source_layer == len(units) + 3 else 0
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(out_file, 1600, 820)
os.remove(scratch)
