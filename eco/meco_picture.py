# Pictures of revision 0x02: the used spare cells and the changed nets
# klayout -zz -rd def_file=DEF -rd patch=eco/meco_patch.txt -rd nets=NETS -rd png_file=PNG
#         [-rd zoom="x0 y0 x1 y1"] -r eco/meco_picture.py
import os
import re
import sys
import time

import pya

sys.path.insert(0, os.path.join(os.getcwd(), "flow"))
from picture_view import MACRO_MASTERS, read_def, save_picture  # noqa: E402

started = time.time()
routing_layers = ("M1", "M2", "M3", "M4")

used = set()
with open(patch) as handle:
    for line in handle:
        match = re.match(r"(spare_\d+_\w+)\s", line)
        if match:
            used.add(match.group(1))
with open(nets) as handle:
    changed = set(name.replace("\\", "") for name in handle.read().split())

source = read_def(def_file, net_names=True)
source_top = source.top_cell()

# Flat picture: cells, spares, macros and the changed nets' wires
layout = pya.Layout()
layout.dbu = source.dbu
top = layout.create_cell(source_top.name)
die_layer = layout.layer(pya.LayerInfo("DIE"))
cells_layer = layout.layer(pya.LayerInfo("CELLS"))
spares_layer = layout.layer(pya.LayerInfo("SPARES"))
used_layer = layout.layer(pya.LayerInfo("USED"))
macros_layer = layout.layer(pya.LayerInfo("MACROS"))
for instance in source_top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_"):
        continue
    if name in MACRO_MASTERS:
        layer = macros_layer
    else:
        layer = cells_layer
    top.shapes(layer).insert(instance.bbox())
top.shapes(die_layer).insert(source_top.bbox())

# Spare cells by name from the DEF's components
spare_boxes = {}
with open(def_file) as handle:
    inside = False
    for line in handle:
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not inside:
            continue
        match = re.match(r"\s*- (spare_\d+_\S+) (\S+) .*\( (-?\d+) (-?\d+) \)", line)
        if match:
            spare_boxes[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
for name, (master, x, y) in spare_boxes.items():
    cell = source.cell(master)
    if cell is None:
        continue
    box = cell.bbox().moved(x - cell.bbox().left, y - cell.bbox().bottom)
    top.shapes(used_layer if name in used else spares_layer).insert(box)

wires = 0
for index in source.layer_indexes():
    info = source.get_info(index)
    if info.name not in routing_layers or info.datatype == 5:
        continue
    target = layout.layer(pya.LayerInfo(info.name))
    for shape in source_top.shapes(index).each():
        net = shape.property("NET")
        if net is not None and str(net).replace("\\", "") in changed:
            top.shapes(target).insert(shape)
            wires += 1

shown = [
    ("CELLS", 0x1c2a3a, 0, 0),
    ("MACROS", 0x606060, 2, 0),
    ("SPARES", 0x4a6a8a, 0, 0),
    ("M1", 0xffffff, 0, 0),
    ("M2", 0x3b8fff, 0, 0),
    ("M3", 0x3fdf5a, 0, 0),
    ("M4", 0xff5a4a, 0, 0),
    ("USED", 0xffd040, 0, 0),
    ("DIE", 0xffffff, 1, 1),
]
zoom = globals().get("zoom", "")
if zoom:
    save_picture(layout, shown, png_file, (900, 600), [float(value) for value in zoom.split()])
else:
    save_picture(layout, shown, png_file, (1200, 620))
print(f"meco picture: {png_file}, {wires} wire shapes of {len(changed)} changed nets, "
      f"{sum(1 for name in spare_boxes if name in used)} used spares, {time.time() - started:.1f} s")
