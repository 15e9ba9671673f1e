# Masks that revision 0x02 changes: shapes by layer against the start database
#
# Every wire and via shape of every net, and every instance with its master
# and place, in the start and the final database. A layer whose shapes
# differ is a changed mask. Also the length and layers of each changed net.
# Run by openroad -python with MECO_START, MECO_FINAL, MECO_CHANGED (the
# changed nets) and MECO_REPORT.
import collections
import os
import sys

import odb

sys.path.insert(0, os.path.join(os.getcwd(), "eco"))
from wire_shapes import wire_shapes  # noqa: E402

start_path = os.environ["MECO_START"]
final_path = os.environ["MECO_FINAL"]
report_path = os.environ["MECO_REPORT"]
changed_path = os.environ["MECO_CHANGED"]


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def via_shapes(via, x, y, add):
    for box in via.getBoxes():
        layer = box.getTechLayer()
        add(layer.getName(), (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y))


def net_shapes(block):
    shapes = collections.defaultdict(lambda: collections.defaultdict(set))
    for net in block.getNets():
        name = net.getName()

        def add(layer, box, name=name):
            shapes[layer][name].add(box)

        wire = net.getWire()
        if wire is not None:
            for kind, item, *place in wire_shapes(wire):
                if kind == "via":
                    via_shapes(item, *place, add)
                else:
                    add(item.getName(), tuple(place))
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    x, y = box.getViaXY()
                    via_shapes(via, x, y, add)
                else:
                    add(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return shapes


def cells(block):
    return {inst.getName(): (inst.getMaster().getName(), inst.getBBox().xMin(), inst.getBBox().yMin(),
                             inst.getOrient()) for inst in block.getInsts()}


start = load(start_path)
final = load(final_path)
start_shapes = net_shapes(start)
final_shapes = net_shapes(final)

lines = [f"start {start_path}", f"final {final_path}", ""]
start_cells = cells(start)
final_cells = cells(final)
moved = sorted(name for name in set(start_cells) | set(final_cells) if start_cells.get(name) != final_cells.get(name))
lines.append(f"cells added, removed, resized or moved: {len(moved)}")
lines += [f"  {name}" for name in moved[:20]]
lines.append("")

lines.append(f"{'layer':8s} {'changed':8s} {'nets':>6s} {'shapes before':>14s} {'shapes after':>13s}")
changed_layers = []
changed_nets = set()
for layer in sorted(set(start_shapes) | set(final_shapes), key=lambda name: (name[0], int(name[1:]) if name[1:].isdigit() else 0)):
    before = start_shapes.get(layer, {})
    after = final_shapes.get(layer, {})
    nets = sorted(name for name in set(before) | set(after) if before.get(name, set()) != after.get(name, set()))
    changed_nets.update(nets)
    if nets:
        changed_layers.append(layer)
    lines.append(f"{layer:8s} {'yes' if nets else 'no':8s} {len(nets):6d} "
                 f"{sum(len(boxes) for boxes in before.values()):14d} {sum(len(boxes) for boxes in after.values()):13d}")
lines.append("")
lines.append(f"changed masks: {' '.join(changed_layers) or 'none'}")
lines.append(f"nets whose shapes differ: {len(changed_nets)}")
with open(changed_path) as handle:
    patched_nets = set(handle.read().split())
lines.append(f"nets of the patch rerouted: {len(changed_nets & patched_nets)}")
unexpected = sorted(changed_nets - patched_nets)
lines.append(f"other nets rerouted: {len(unexpected)}")
lines += [f"  {name}" for name in unexpected[:20]]

# Changed nets by length
lengths = []
for name in sorted(patched_nets):
    net = final.findNet(name)
    if net is None or net.getWire() is None:
        continue
    layers = sorted({layer for layer, nets in final_shapes.items() if name in nets and layer.startswith("M")},
                    key=lambda layer: int(layer[1:]))
    lengths.append((net.getWire().getLength() / final.getDbUnitsPerMicron(), name, layers))
lengths.sort(reverse=True)
lines.append("")
lines.append("longest changed nets (um, layers)")
lines += [f"  {length:8.1f}  {name:36s} {' '.join(layers)}" for length, name, layers in lengths[:10]]
new_nets = [entry for entry in lengths if entry[1].startswith("meco_")]
if new_nets:
    length, name, layers = new_nets[0]
    lines.append(f"longest new net: {name}, {length:.1f} um on {' '.join(layers)}")
with open(report_path, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
if moved:
    sys.exit("cells differ from the start database")
if unexpected:
    sys.exit("nets outside the patch were rerouted")
