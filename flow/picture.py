# Layout picture from a placed or routed DEF
# klayout -zz -rd def_file=DEF -rd png_file=PNG [-rd routing=1] -r flow/picture.py
import os
import sys
import time

import pya

sys.path.insert(0, os.path.join(os.getcwd(), "flow"))
from picture_view import MACRO_MASTERS, read_def, save_picture  # noqa: E402

started = time.time()
show_routing = globals().get("routing", "0") not in ("", "0")

routing_layers = ("M2", "M3", "M4", "M5", "M6", "M7")

source = read_def(def_file, outlines=True)
source_top = source.top_cell()
read_seconds = time.time() - started

# A flat picture layout: a box for each instance, and the top's own wires and pins
layout = pya.Layout()
layout.dbu = source.dbu
top = layout.create_cell(source_top.name)
die_layer = layout.layer(pya.LayerInfo("DIE"))
cells_layer = layout.layer(pya.LayerInfo("CELLS"))
macros_layer = layout.layer(pya.LayerInfo("MACROS"))
for instance in source_top.each_inst():
    if instance.cell.name.startswith("VIA_"):
        continue
    layer = macros_layer if instance.cell.name in MACRO_MASTERS else cells_layer
    top.shapes(layer).insert(instance.bbox())
top.shapes(die_layer).insert(source_top.bbox())

copied = ["M7.SUPPLY", "M5.PIN", "M4.PIN"]
if show_routing:
    copied += routing_layers
wires = 0
for index in source.layer_indexes():
    info = source.get_info(index)
    if info.name in copied:
        target = layout.layer(pya.LayerInfo(info.name))
        top.shapes(target).insert(source_top.shapes(index))
        if info.name in routing_layers:
            wires += source_top.shapes(index).size()
if show_routing:
    print(f"picture: {wires} signal wire shapes on {routing_layers[0]} to {routing_layers[-1]}")

# Layers shown, drawn from the bottom up: colour, frame width, dither pattern
# (0 solid, 1 hollow, 2 dotted)
if show_routing:
    shown = [
        ("CELLS", 0x1c3550, 0, 0),
        ("MACROS", 0x707070, 2, 0),
        ("M2", 0x3b6fd6, 0, 0),
        ("M3", 0x3fae4a, 0, 0),
        ("M4", 0xd9534a, 0, 0),
        ("M5", 0xe0c040, 0, 0),
        ("M6", 0xc060d0, 0, 0),
        ("M7", 0x40d0d0, 0, 0),
        ("M5.PIN", 0xffffff, 0, 0),
        ("M4.PIN", 0xffffff, 0, 0),
        ("DIE", 0xffffff, 1, 1),
    ]
else:
    shown = [
        ("CELLS", 0x3f7fbf, 0, 0),
        ("MACROS", 0x9a9a9a, 2, 0),
        ("M7.SUPPLY", 0xd9a04a, 0, 2),
        ("M5.PIN", 0xff4040, 0, 0),
        ("M4.PIN", 0xff4040, 0, 0),
        ("DIE", 0xffffff, 1, 1),
    ]

save_picture(layout, shown, png_file, (1200, 620))
kilobytes = os.path.getsize(png_file) / 1024
print(f"picture: {png_file}, {kilobytes:.0f} kB, read in {read_seconds:.1f} s, done in {time.time() - started:.1f} s")
