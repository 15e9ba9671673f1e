# Routing of the changed nets of revision 0x02, every other wire held
#
# A scratch session from a DEF. Each net that keeps its wire turns
# special, with every shape of its wire as a special shape, so that the
# routers see it as fixed metal and route only the changed nets. The wiring
# of the changed nets then goes back into the patched DEF (eco/splice_def.py).
# The router skips corner and end-of-line rules against special shapes, so
# eco/meco_check.tcl checks each spliced result as one regular database, and
# eco/meco_corners.py mends the corners it finds.
# Run by openroad -python; MECO_DIR, MECO_ROUND, MECO_LAYERS and MECO_THREADS
# set it.
import os
import sys
import time

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.join(os.getcwd(), "eco"))
from check_report import markers  # noqa: E402
from wire_shapes import wire_shapes  # noqa: E402

meco_dir = os.environ["MECO_DIR"]
layers = os.environ.get("MECO_LAYERS", "M2-M4")
threads = int(os.environ.get("MECO_THREADS", "6"))
reports = os.path.join(meco_dir, "reports")
start = time.time()


def step(label):
    print(f"meco route: {label} at {(time.time() - start) / 60:.1f} min", flush=True)


tech = Tech()
with open(os.path.join(meco_dir, "lefs.txt")) as handle:
    for lef in handle.read().split():
        tech.readLef(lef)
design = Design(tech)
# Round 1 routes every changed net on the patched DEF. A later round starts
# from the last spliced DEF and routes again only the changed nets that the
# whole-die check found in a marker, holding every other wire, those of the
# changed nets routed before included.
route_round = int(os.environ.get("MECO_ROUND", "1"))
if route_round == 1:
    source_def = os.path.join(meco_dir, "meco_1_patched.def")
    route_list = os.path.join(meco_dir, "changed_nets.txt")
else:
    source_def = os.path.join(meco_dir, "meco_3_spliced.def")
    route_list = os.path.join(meco_dir, f"meco_check_{route_round - 1}.nets")
design.readDef(source_def)
block = design.getBlock()
with open(route_list) as handle:
    changed = set(handle.read().split())
with open(os.path.join(meco_dir, "changed_nets.txt")) as handle:
    changed_all = set(handle.read().split())
for name in sorted(changed):
    net = block.findNet(name)
    if net is None:
        sys.exit(f"{route_list}: no net {name}")
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
with open(os.path.join(meco_dir, "routed_nets.txt"), "w") as handle:
    handle.write("\n".join(sorted(changed)) + "\n")
step(f"round {route_round}: {len(changed)} nets to route on {source_def}")

# Held nets
held = 0
shapes = 0
for net in block.getNets():
    if net.getName() in changed or net.isSpecial():
        continue
    wire = net.getWire()
    if wire is None:
        continue
    swire = odb.dbSWire_create(net, "ROUTED")
    for _, item, *place in wire_shapes(wire):
        odb.dbSBox_create(swire, item, *place, "NONE")
        shapes += 1
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
step(f"{held} nets held as special, {shapes} shapes")

# Keep-outs
# A marker that the corner extensions (eco/meco_corners.py) could not mend
# is left in the check after them. From round 2 on, each such marker of a
# changed net in any earlier round becomes a routing obstruction of this
# session alone, over the marker's box, which the rerouted nets keep their
# spacing from. The router does not apply the corner and end-of-line rules
# against held shapes, but it does keep its spacing.
keepouts = 0
if route_round > 1:
    units = block.getDbUnitsPerMicron()
    windows = set()
    for earlier in range(1, route_round):
        for kind, names, box, layer_name in markers(os.path.join(reports, f"meco_check_{earlier}.rpt"), units):
            if not any(name in changed_all for name in names):
                continue
            if box[0] == box[2] or box[1] == box[3]:
                continue
            windows.add((layer_name, *box))
    for layer_name, x0, y0, x1, y1 in sorted(windows):
        odb.dbObstruction_create(block, block.getTech().findLayer(layer_name), x0, y0, x1, y1)
        keepouts += 1
step(f"{keepouts} keep-outs at markers of earlier rounds")

unrouted = [net.getName() for net in block.getNets() if not net.isSpecial() and net.getWire() is None
            and net.getSigType() not in ("POWER", "GROUND")]
missing = sorted(set(unrouted) - changed)
step(f"{len(unrouted)} nets without a wire, {len(missing)} of them unconnected: {missing[:5]}")

# Route
openroad_threads = f"set_thread_count {threads}"
design.evalTclString(openroad_threads)
design.evalTclString(f"set_routing_layers -signal {layers}")
design.evalTclString("global_route -verbose")
step("global route")
design.evalTclString(
    f"detailed_route -output_drc {reports}/meco_2_route_drc.rpt -droute_end_iter 64 -drc_report_iter_step 1 -or_seed 1 -verbose 1")
step("detailed route")
violations = int(design.evalTclString("drt::detailed_route_num_drvs"))
antennas = int(design.evalTclString(f"check_antennas -report_file {reports}/meco_2_antennas.rpt"))
step(f"{violations} routing violations, {antennas} antenna violations")
if violations or antennas:
    sys.exit("the changed nets do not route clean; no DEF written")
design.evalTclString(f"write_def {meco_dir}/meco_2_routed.def")
step("written")
