# Corner spacing of the changed wires against held wires
#
# The router does not apply the convex corner rule between its own wires
# and the held special shapes, so a changed wire can end diagonally next to
# a held corner on the adjacent track. Each such marker of the whole-die
# check is mended by extending the changed shape along its layer's
# direction, past the held corner, so that the two run side by side at the
# track spacing. The extension is a rectangle of the changed shape's own
# width, written into the changed net's wiring. Markers of another kind,
# and those whose shapes do not sit so, stay for the next routing round.
# Run by openroad -python; MECO_DIR, MECO_ROUND set it.
import os
import sys

from openroad import Design, Tech

sys.path.insert(0, os.path.join(os.getcwd(), "eco"))
from check_report import markers  # noqa: E402
from splice_def import net_entries  # noqa: E402
from wire_shapes import wire_shapes  # noqa: E402

meco_dir = os.environ["MECO_DIR"]
route_round = os.environ["MECO_ROUND"]
spliced = os.path.join(meco_dir, "meco_3_spliced.def")
check_report = os.path.join(meco_dir, "reports", f"meco_check_{route_round}_routed.rpt")
patch_report = os.path.join(meco_dir, "reports", f"meco_corners_{route_round}.rpt")
# Overlaps past the held corner, in order of preference (nm)
overlaps = (10, 6, 3, 1, 14, 20, 30, 40)
reach = 60
grid = 500
# Rules of M2 to M4 from the technology LEF, as the router's check reads
# them: the corner rule holds where two shapes overlap in neither direction
# and lie closer than its spacing in both, and the end-of-line keep-out
# looks ahead of a line end
rules = {
    "M2": {"spacing": 18, "corner": 20, "ahead": 31, "side": 13},
    "M3": {"spacing": 18, "corner": 20, "ahead": 31, "side": 13},
    "M4": {"spacing": 24, "corner": 40, "ahead": 48, "side": 25},
}

tech = Tech()
with open(os.path.join(meco_dir, "lefs.txt")) as handle:
    for lef in handle.read().split():
        tech.readLef(lef)
design = Design(tech)
design.readDef(spliced)
block = design.getBlock()
units = block.getDbUnitsPerMicron()
with open(os.path.join(meco_dir, "changed_nets.txt")) as handle:
    changed = set(handle.read().split())

# Every shape on M2 to M4, by layer and grid cell
index = {}


def add(layer_name, owner, rect):
    if layer_name not in rules:
        return
    for gx in range(rect[0] // grid, rect[2] // grid + 1):
        for gy in range(rect[1] // grid, rect[3] // grid + 1):
            index.setdefault((layer_name, gx, gy), []).append((owner, rect))


def via_boxes(via, x, y, owner):
    for via_box in via.getBoxes():
        layer = via_box.getTechLayer()
        if layer is not None:
            add(layer.getName(), owner, (x + via_box.xMin(), y + via_box.yMin(), x + via_box.xMax(), y + via_box.yMax()))


for net in block.getNets():
    owner = net.getName()
    wire = net.getWire()
    if wire is not None:
        for kind, item, *place in wire_shapes(wire):
            if kind == "via":
                via_boxes(item, *place, owner)
            else:
                add(item.getName(), owner, tuple(place))
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via_boxes(box.getTechVia() or box.getBlockVia(), *box.getViaXY(), owner)
            else:
                add(box.getTechLayer().getName(), owner, (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
def placed(inst, box):
    """A master's box where the instance puts it (rows are R0, MX, MY or R180)."""
    transform = inst.getTransform()
    x, y = transform.getOffset()
    sign_x, sign_y = {"R0": (1, 1), "MX": (1, -1), "MY": (-1, 1), "R180": (-1, -1)}[transform.getOrient()]
    xs = sorted((x + sign_x * box.xMin(), x + sign_x * box.xMax()))
    ys = sorted((y + sign_y * box.yMin(), y + sign_y * box.yMax()))
    return (xs[0], ys[0], xs[1], ys[1])


for inst in block.getInsts():
    for iterm in inst.getITerms():
        owner = iterm.getNet().getName() if iterm.getNet() else f"{inst.getName()}/{iterm.getMTerm().getName()}"
        for mpin in iterm.getMTerm().getMPins():
            for box in mpin.getGeometry():
                layer = box.getTechLayer()
                if layer is None or layer.getName() not in rules:
                    continue
                add(layer.getName(), owner, placed(inst, box))
    for box in inst.getMaster().getObstructions():
        layer = box.getTechLayer()
        if layer is None or layer.getName() not in rules:
            continue
        add(layer.getName(), f"{inst.getName()} obstruction", placed(inst, box))


def near(layer_name, box, margin=reach):
    found = set()
    for gx in range((box[0] - margin) // grid, (box[2] + margin) // grid + 1):
        for gy in range((box[1] - margin) // grid, (box[3] + margin) // grid + 1):
            for owner, rect in index.get((layer_name, gx, gy), ()):
                if (rect[0] <= box[2] + margin and rect[2] >= box[0] - margin
                        and rect[1] <= box[3] + margin and rect[3] >= box[1] - margin):
                    found.add((owner, rect))
    return found


def shapes(name, layer_name, box):
    """Rectangles of one net on one layer near a box."""
    return [rect for owner, rect in near(layer_name, box) if owner == name]


def inside(rects, x, y):
    return any(rect[0] < x < rect[2] and rect[1] < y < rect[3] for rect in rects)


def convex(rects, x, y, sign_x, sign_y):
    """A corner of one of a net's rectangles that stays a convex corner of
    the net's merged shape: the three outer quarters around it are empty."""
    return not any(inside(rects, x + dx * sign_x / 2, y + dy * sign_y / 2) for dx, dy in ((1, 1), (1, -1), (-1, 1)))


def conflict(name, layer_name, patch, end, horizontal):
    """A shape of another net that the extended line would break a rule with."""
    rule = rules[layer_name]
    if horizontal:
        ahead = (end, patch[1] - rule["side"], end + rule["ahead"], patch[3] + rule["side"]) \
            if end == patch[2] else (end - rule["ahead"], patch[1] - rule["side"], end, patch[3] + rule["side"])
    else:
        ahead = (patch[0] - rule["side"], end, patch[2] + rule["side"], end + rule["ahead"]) \
            if end == patch[3] else (patch[0] - rule["side"], end - rule["ahead"], patch[2] + rule["side"], end)
    owners = {}
    for owner, rect in near(layer_name, patch, reach + rule["ahead"]):
        owners.setdefault(owner, []).append(rect)
    for owner, rects in sorted(owners.items()):
        if owner == name:
            continue
        for rect in rects:
            across, along = gap(patch, rect)
            if across == 0 and along == 0:
                return owner, rect, "short"
            if (across == 0 or along == 0) and max(across, along) < rule["spacing"]:
                return owner, rect, "spacing"
            if across and along and across < rule["corner"] and along < rule["corner"]:
                x = rect[0] if rect[0] >= patch[2] else rect[2]
                y = rect[1] if rect[1] >= patch[3] else rect[3]
                if convex(rects, x, y, 1 if x == rect[2] else -1, 1 if y == rect[3] else -1):
                    return owner, rect, "corner"
            for x in (rect[0], rect[2]):
                for y in (rect[1], rect[3]):
                    if ahead[0] < x < ahead[2] and ahead[1] < y < ahead[3] and \
                            convex(rects, x, y, 1 if x == rect[2] else -1, 1 if y == rect[3] else -1):
                        return owner, rect, "end of line"
    return None


def gap(first, second):
    return (max(second[0] - first[2], first[0] - second[2], 0),
            max(second[1] - first[3], first[1] - second[3], 0))


patches = {}
left = []
for kind, names, box, layer_name in markers(check_report, units):
    if not any(name in changed for name in names):
        continue
    if kind != "Corner Spacing" or len(names) != 2 or all(name in changed for name in names):
        left.append((kind, layer_name, names, box))
        continue
    changed_name = names[0] if names[0] in changed else names[1]
    held_name = names[1] if changed_name == names[0] else names[0]
    layer = block.getTech().findLayer(layer_name)
    horizontal = layer.getDirection() == "HORIZONTAL"
    best = None
    rule = rules.get(layer_name)
    for own in shapes(changed_name, layer_name, box) if rule else []:
        for other in shapes(held_name, layer_name, box):
            across, along = gap(own, other)
            if not horizontal:
                across, along = along, across
            # Diagonal, the held shape on an adjacent track
            if across == 0 or along == 0 or across >= rule["corner"] or along >= rule["corner"]:
                continue
            if best is None or across + along < best[0]:
                best = (across + along, own, other)
    if best is None:
        left.append((kind, layer_name, names, box))
        continue
    _, own, other = best
    chosen = None
    for overlap in overlaps:
        x0, y0, x1, y1 = own
        if horizontal:
            if own[2] <= other[0]:
                x1 = other[0] + overlap
                end = x1
            else:
                x0 = other[2] - overlap
                end = x0
        else:
            if own[3] <= other[1]:
                y1 = other[1] + overlap
                end = y1
            else:
                y0 = other[3] - overlap
                end = y0
        patch = (x0, y0, x1, y1)
        blocker = conflict(changed_name, layer_name, patch, end, horizontal)
        if os.environ.get("MECO_CORNERS_DEBUG"):
            print(f"debug {changed_name} {layer_name} overlap {overlap} {patch} blocked by {blocker}")
        if blocker is None:
            chosen = patch
            break
    if chosen is None:
        left.append((kind, layer_name, names, box))
        continue
    patches.setdefault(changed_name, set()).add((layer_name, *chosen, held_name))
    # Seen by the later extensions of this round
    add(layer_name, changed_name, chosen)


# Wiring of the changed nets
with open(spliced) as handle:
    lines = handle.read().split("\n")
entries = net_entries(lines)
edits = {}
for name in patches:
    if name not in entries:
        continue
    start, end = entries[name]
    entry = " ".join(lines[start:end + 1])
    if "+ ROUTED" not in entry or entry.rsplit("+ ROUTED", 1)[1].count("+"):
        sys.exit(f"{name}: wiring is not the last part of its entry")
    edits[end] = name
missing = set(patches) - set(edits.values())
if missing:
    sys.exit(f"no NETS entry for {sorted(missing)}")
out = []
for number, line in enumerate(lines):
    if number in edits:
        body = line.rstrip()
        if not body.endswith(";"):
            sys.exit(f"line {number + 1}: no closing semicolon")
        out.append(body[:-1].rstrip())
        for layer_name, x0, y0, x1, y1, _ in sorted(patches[edits[number]]):
            out.append(f"      NEW {layer_name} ( {x0} {y0} ) RECT ( 0 0 {x1 - x0} {y1 - y0} )")
        out.append("      ;")
    else:
        out.append(line)
with open(spliced + ".corners", "w") as handle:
    handle.write("\n".join(out))
os.replace(spliced + ".corners", spliced)

with open(patch_report, "w") as handle:
    handle.write(f"Corner extensions of round {route_round} (x0 y0 x1 y1 in nm)\n\n")
    handle.write(f"{'Net':40} {'Layer':5} {'Extension':32} Held net\n")
    for name in sorted(patches):
        for layer_name, x0, y0, x1, y1, held_name in sorted(patches[name]):
            handle.write(f"{name:40} {layer_name:5} {f'{x0} {y0} {x1} {y1}':32} {held_name}\n")
    handle.write(f"\nMarkers left for routing: {len(left)}\n")
    for kind, layer_name, names, box in left:
        handle.write(f"{kind} {layer_name} {' '.join(names)} {box}\n")
count = sum(len(value) for value in patches.values())
print(f"meco corners: round {route_round}, {count} extensions on {len(patches)} nets, {len(left)} markers left")
