# Placement picture from the placed DEF: standard cells, macros, M7 straps and pins
# klayout -zz -rd def_file=DEF -rd png_file=PNG -r flow/picture.py
import os
import pya

lef_dir = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
lefs = ["asap7_tech_1x_201209.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram_256x64.lef",
        "fakeregfile_64x64.lef"]
macro_masters = ("fakeram_256x64", "fakeregfile_64x64")

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [lef_dir + name for name in lefs]
# The kit's LEFs name GDS cells by FOREIGN; draw them from the LEF instead.
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "CELL_OUTLINE (199/0)"
options.lefdef_config = config

source = pya.Layout()
source.read(def_file, options)
source_top = source.top_cell()

# A flat picture layout: a box for each instance, and the top's own straps and pins
layout = pya.Layout()
layout.dbu = source.dbu
top = layout.create_cell(source_top.name)
cells_layer = layout.layer(pya.LayerInfo(201, 0, "CELLS"))
macros_layer = layout.layer(pya.LayerInfo(202, 0, "MACROS"))
for instance in source_top.each_inst():
    if instance.cell.name.startswith("VIA_"):
        continue
    layer = macros_layer if instance.cell.name in macro_masters else cells_layer
    top.shapes(layer).insert(instance.bbox())
top.shapes(layout.layer(pya.LayerInfo(200, 0, "DIE"))).insert(source_top.bbox())
for index in source.layer_indexes():
    info = source.get_info(index)
    if info.name in ("M7", "M5.PIN", "M4.PIN"):
        top.shapes(layout.layer(info)).insert(source_top.shapes(index))

view = pya.LayoutView()
view.show_layout(layout, True)

# Layers shown: colour, frame width, dither pattern (0 solid, 1 hollow, 2 dotted)
shown = {
    "CELLS": (0x3f7fbf, 0, 0),
    "DIE": (0xffffff, 1, 1),
    "MACROS": (0x9a9a9a, 2, 0),
    "M7": (0xd9a04a, 0, 2),
    "M5.PIN": (0xff4040, 0, 0),
    "M4.PIN": (0xff4040, 0, 0),
}
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current().dup()
    name = properties.source.split()[0]
    properties.visible = name in shown
    if name in shown:
        colour, width, dither = shown[name]
        properties.fill_color = colour
        properties.frame_color = colour
        properties.width = width
        properties.dither_pattern = dither
    view.set_layer_properties(iterator, properties)
    iterator.next()

view.set_config("background-color", "#000000")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("grid-visible", "false")
view.max_hier_levels = 1
view.zoom_fit()
view.save_image(png_file, 1200, 620)
