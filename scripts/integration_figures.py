#!/usr/bin/env python3
"""Figure tables of doc/integration.rst, from sign-off reports or from the final DEF and netlist."""
import argparse
import hashlib
import json
import pathlib
import re
import sys
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
CLOCKS = ("core_clk", "ring_clk")
NOT_BUILT = "not built"
NOT_RUN = "not run"

INTERFACES = (
    ("L2 request", ("l2_req_",)),
    ("Lookup response", ("l2_rsp_",)),
    ("Drain command", ("drain_cmd_",)),
    ("Drain acknowledge", ("drain_ack_",)),
    ("Copy-engine command", ("copy_cmd_",)),
    ("Copy-engine completion", ("copy_cpl_",)),
    ("Host snoop", ("snoop_req_",)),
    ("Snoop response", ("snoop_rsp_",)),
    ("Register ring in", ("ring_in_",)),
    ("Register ring out", ("ring_out_",)),
    ("Scan and test", ("scan_in", "scan_out", "scan_enable", "test_mode")),
    ("Resets", ("core_rst_n", "ring_rst_n")),
)

SOUTH_PAIRS = (
    ("L2 request and lookup response", ("l2_req_", "l2_rsp_")),
    ("Drain command and acknowledge", ("drain_cmd_", "drain_ack_")),
    ("Copy-engine command and completion", ("copy_cmd_", "copy_cpl_")),
    ("Host snoop and snoop response", ("snoop_req_", "snoop_rsp_")),
)


def fail(message):
    sys.exit(f"integration_figures: {message}")


def note(message):
    print(f"integration_figures: {message}", file=sys.stderr)


def table(header, rows):
    """A reStructuredText simple table. The first column must never be empty."""
    header = [str(cell) for cell in header]
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(2, *(len(row[column]) for row in [header] + rows)) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        if not row[0]:
            fail("a table row with an empty first column")
        lines.append(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines + [""]


def block(name, lines):
    """Lines between comment markers, so that the document includes each table where it belongs."""
    return [f".. begin {name}", ""] + lines + [f".. end {name}", ""]


def picoseconds(value, signed=False):
    return f"{value * 1000:+.1f}" if signed else f"{value * 1000:.1f}"


# Sign-off reports

class Report:
    def __init__(self, path, run):
        self.path = pathlib.Path(path)
        self.run = run
        try:
            data = json.loads(self.path.read_text())
        except (OSError, ValueError) as error:
            raise ValueError(f"{path} is unreadable: {error}")
        if not isinstance(data, dict) or not isinstance(data.get("figures"), dict):
            raise ValueError(f"{path} has no figures")
        self.data = data
        self.figures = data["figures"]
        self.checks = data.get("checks", {})
        self.inputs = data.get("inputs", {})
        self.timing = self.path.parent / "timing"

    def figure(self, key):
        return self.figures.get(key)

    def items(self, check):
        return {item["name"]: item["text"] for item in self.checks.get(check, {}).get("items", [])}

    def database(self):
        return next((name for name in self.inputs if name.endswith("6_final.odb")), None)

    def changed_sources(self):
        """Source files that the run read and that differ from this checkout."""
        changed = []
        for name, digest in sorted(self.inputs.items()):
            if name.startswith("build/"):
                continue
            source = ROOT / name
            if not source.is_file() or hashlib.sha256(source.read_bytes()).hexdigest() != digest:
                changed.append(name)
        return changed

    def port_skews(self):
        skews = {}
        pattern = re.compile(r"^([-\d.e]+) ns \(at most ([-\d.e]+)\), (\S+) at [-\d.]+, mean [-\d.]+; "
                             r"(\d+) of (\d+) port registers over")
        for name, text in self.items("clocks").items():
            parts = name.split("/")
            if len(parts) != 4 or parts[0] != "port_skew":
                continue
            match = pattern.match(text)
            if not match:
                raise ValueError(f"{self.path}: port skew item {name} not understood: {text}")
            skews[tuple(parts[1:])] = {
                "skew": float(match.group(1)), "limit": float(match.group(2)), "register": match.group(3),
                "over": int(match.group(4)), "registers": int(match.group(5))}
        return skews

    def drops(self):
        drops = {}
        pattern = re.compile(r"^([-\d.e]+) % \(at most ([-\d.e]+)\), ([-\d.e]+) mV at (.*)$")
        for name, text in self.items("ir").items():
            if not name.startswith("drop/"):
                continue
            match = pattern.match(text)
            if not match:
                raise ValueError(f"{self.path}: drop item {name} not understood: {text}")
            drops[name.split("/", 1)[1]] = {
                "percent": float(match.group(1)), "limit": float(match.group(2)),
                "millivolts": float(match.group(3)), "where": match.group(4)}
        return drops

    def sinks(self, corner):
        """Clock arrival of every register clock pin, from the timer's facts of the functional mode."""
        facts = self.timing / "func" / corner / "sta.tsv"
        if not facts.is_file():
            return None
        arrivals = {}
        with facts.open() as handle:
            for line in handle:
                if line.startswith("sink\t"):
                    _, clock, _, arrival = line.rstrip("\n").split("\t")
                    arrivals.setdefault(clock, []).append(float(arrival))
        return arrivals

    def port_slacks(self, corner):
        """Worst setup and hold slack of the paths that start or end at each interface's ports."""
        facts = self.timing / "func" / corner / "sta.tsv"
        if not facts.is_file():
            return None
        worst = {}
        with facts.open() as handle:
            for line in handle:
                if not line.startswith("slack\t"):
                    continue
                fields = line.rstrip("\n").split("\t")
                kind = "setup" if fields[1] == "max" else "hold"
                slack = float(fields[4])
                for point in fields[5:7]:
                    if "/" in point:
                        continue
                    label = interface_of(point)
                    if label is None:
                        continue
                    key = (label, kind)
                    worst[key] = min(worst.get(key, slack), slack)
        return worst


BASE_FIGURES = (
    ["period_core_clk_ns", "period_ring_clk_ns", "port_skew_ns", "power_mw", "ir_drop_pct"]
    + [f"{check}_slack_{mode}_{corner}_ns" for check in ("setup", "hold") for mode in MODES for corner in CORNERS]
    + [f"clock_arrival_{clock}_func_{corner}_ns" for clock in CLOCKS for corner in CORNERS]
)


def interface_of(port):
    name = port.split("[", 1)[0]
    for label, prefixes in INTERFACES:
        if any(name.startswith(prefix) for prefix in prefixes):
            return label
    return None


def load_base(path, run):
    try:
        report = Report(path, run)
        missing = [key for key in BASE_FIGURES if report.figure(key) is None]
        if missing:
            raise ValueError(f"{path} lacks {', '.join(missing)}")
        if not report.port_skews() or not report.drops():
            raise ValueError(f"{path} has no port skew or drop items")
    except ValueError as error:
        fail(f"base report: {error}")
    return report


def load_eco(path, run):
    if path is None or not pathlib.Path(path).is_file():
        note(f"no eco report{'' if path is None else ' at ' + str(path)}: the eco columns read '{NOT_BUILT}'")
        return None
    try:
        report = Report(path, run)
    except ValueError as error:
        fail(f"eco report: {error}")
    # The eco sign-off also reads the base database, as the start of its frozen check.
    if report.database() and "build/pmu_eco/6_final.odb" not in report.inputs:
        fail(f"{path} timed {report.database()}, not the eco database; give it with --trial")
    missing = [key for key in BASE_FIGURES if report.figure(key) is None]
    if missing:
        note(f"{path} lacks {len(missing)} figures, which read '{NOT_RUN}'")
    return report


class Column:
    """One revision's cells, or 'not built' where its report is missing."""

    def __init__(self, report):
        self.report = report

    def value(self, key, format_value):
        if self.report is None:
            return NOT_BUILT
        value = self.report.figure(key)
        return NOT_RUN if value is None else format_value(value)


def revision_rows(base, eco):
    rows = []
    for name, report in (("base", base), ("eco", eco)):
        if report is None:
            rows.append([name, NOT_BUILT, NOT_BUILT, NOT_BUILT, NOT_BUILT])
            continue
        period = report.figure("period_core_clk_ns")
        not_run = report.data.get("not_run", [])
        rows.append([name, report.run, NOT_RUN if period is None else f"{period * 1000:.1f}",
                     report.data.get("verdict", "none"),
                     "none" if not not_run else f"{len(not_run)}: {', '.join(not_run)}"])
    return rows


def write_timing(args):
    base = load_base(args.base, args.run)
    eco = load_eco(args.eco, args.eco_run)
    trial = None
    if args.trial:
        try:
            trial = Report(args.trial, args.trial_run)
        except ValueError as error:
            fail(f"trial report: {error}")
    columns = (Column(base), Column(eco))
    lines = [f".. Generated by scripts/integration_figures.py timing from run {args.run}; do not edit.", ""]

    # Revisions
    rows = table(["Revision", "Run", "Core period (ps)", "Verdict", "Checks not run"], revision_rows(base, eco))
    for report in (base, eco):
        if report is None:
            continue
        changed = report.changed_sources()
        if changed:
            rows += [f"Run {report.run} read other versions of {', '.join(changed)} than this checkout holds.", ""]
    lines += block("revisions", rows)

    # Clock insertion delay
    rows = []
    ranges = [{corner: (column.report.sinks(corner) if column.report else None) for corner in CORNERS}
              for column in columns]
    for clock in CLOCKS:
        for corner in CORNERS:
            row = [clock, corner]
            for column, sinks in zip(columns, ranges):
                row.append(column.value(f"clock_arrival_{clock}_func_{corner}_ns", picoseconds))
                arrivals = (sinks[corner] or {}).get(clock)
                if column.report is None:
                    row.append(NOT_BUILT)
                elif not arrivals:
                    row.append(NOT_RUN)
                else:
                    row.append(f"{min(arrivals) * 1000:.1f} to {max(arrivals) * 1000:.1f} ({len(arrivals)})")
            rows.append(row)
    lines += block("insertion", table(["Clock", "Corner", "Base mean (ps)", "Base range (registers)",
                                       "Eco mean (ps)", "Eco range (registers)"], rows))

    # Slack by mode and corner
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            row = [mode, corner]
            for column in columns:
                for check in ("setup", "hold"):
                    row.append(column.value(f"{check}_slack_{mode}_{corner}_ns",
                                            lambda value: picoseconds(value, signed=True)))
            rows.append(row)
    lines += block("slack", table(["Mode", "Corner", "Base setup (ps)", "Base hold (ps)", "Eco setup (ps)",
                                   "Eco hold (ps)"], rows))

    # Base database at the eco period
    if trial is None:
        lines += block("trial", ["No timing of the base database at the eco period was given.", ""])
    else:
        rows = []
        for corner in CORNERS:
            row = ["func", corner]
            for check in ("setup", "hold"):
                value = trial.figure(f"{check}_slack_func_{corner}_ns")
                row.append(NOT_RUN if value is None else picoseconds(value, signed=True))
            rows.append(row)
        period = trial.figure("period_core_clk_ns")
        period_text = NOT_RUN if period is None else f"{period * 1000:.1f} ps"
        text = [f"Run {trial.run}: the database of run {args.trial_base or args.run}, unchanged, timed at a core period of "
                f"{period_text}. Verdict {trial.data.get('verdict', 'none')}, "
                f"{len(trial.data.get('not_run', []))} checks not run."]
        changed = trial.changed_sources()
        if changed:
            text[-1] += f" The run read other versions of {', '.join(changed)} than this checkout holds."
        text.append("")
        lines += block("trial", text + table(["Mode", "Corner", "Setup (ps)", "Hold (ps)"], rows))

    # Port register skew
    skews = [column.report.port_skews() if column.report else None for column in columns]
    rows = []
    for clock in CLOCKS:
        for corner in CORNERS:
            row = [clock, corner]
            for column, found in zip(columns, skews):
                entry = (found or {}).get(("func", corner, clock))
                if column.report is None:
                    row += [NOT_BUILT, NOT_BUILT, NOT_BUILT]
                elif entry is None:
                    row += [NOT_RUN, NOT_RUN, NOT_RUN]
                else:
                    row += [picoseconds(entry["skew"]), picoseconds(entry["limit"]),
                            f"{entry['registers']} ({entry['over']} over)"]
            rows.append(row)
    lines += block("port-skew", table(["Clock", "Corner", "Base skew (ps)", "Base limit (ps)", "Base registers",
                                       "Eco skew (ps)", "Eco limit (ps)", "Eco registers"], rows))

    # Port paths by interface
    rows = []
    for name, column in (("base", columns[0]), ("eco", columns[1])):
        if column.report is None:
            rows.append([name, "every interface"] + [NOT_BUILT] * 6)
            continue
        slacks = {corner: column.report.port_slacks(corner) for corner in CORNERS}
        for label, _ in INTERFACES:
            row = [name, label]
            for check in ("setup", "hold"):
                for corner in CORNERS:
                    if slacks[corner] is None:
                        row.append(NOT_RUN)
                        continue
                    value = slacks[corner].get((label, check))
                    row.append("no check" if value is None else picoseconds(value, signed=True))
            rows.append(row)
    lines += block("port-paths", table(["Revision", "Interface"] + [f"{check} {corner} (ps)"
                                                                   for check in ("Setup", "Hold")
                                                                   for corner in CORNERS], rows))

    # Power and static drop
    drops = [column.report.drops() if column.report else None for column in columns]
    rows = [["power (mW)"] + [column.value("power_mw", lambda value: f"{value:.2f}") for column in columns]]
    for rail in ("VDD", "VSS"):
        row = [f"{rail} drop"]
        for column, found in zip(columns, drops):
            entry = (found or {}).get(rail)
            if column.report is None:
                row.append(NOT_BUILT)
            elif entry is None:
                row.append(NOT_RUN)
            else:
                row.append(f"{entry['percent']:.2f}% ({entry['millivolts']:.2f} mV, limit {entry['limit']:g}%)")
        rows.append(row)
    lines += block("drop", table(["Figure", "Base", "Eco"], rows))

    pathlib.Path(args.out).write_text("\n".join(lines))


# Final DEF and netlist

def read_pins(def_path):
    """Pins of the DEF: name, direction, use and shapes in microns."""
    pins = {}
    die = None
    units = None
    current = None
    in_pins = False
    with open(def_path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", text)]
                die = numbers[:4]
            elif text.startswith("PINS "):
                in_pins = True
            elif text.startswith("END PINS"):
                break
            elif in_pins:
                if text.startswith("- "):
                    name = text.split()[1].replace("\\", "")
                    current = pins.setdefault(name, {"name": name, "shapes": [], "origins": []})
                for key in ("DIRECTION", "USE"):
                    match = re.search(rf"\+ {key} (\w+)", text)
                    if match:
                        current[key.lower()] = match.group(1)
                match = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
                if match:
                    current["shapes"].append((match.group(1), *(int(value) for value in match.groups()[1:])))
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text)
                if match:
                    if match.group(3) != "N":
                        fail(f"pin {current['name']} has orientation {match.group(3)}, only N is read")
                    # Each PORT's shapes belong to the placement that follows them.
                    origin = (int(match.group(1)), int(match.group(2)))
                    placed = sum(count for count, _ in current["origins"])
                    current["origins"].append((len(current["shapes"]) - placed, origin))
    if units is None or die is None or not pins:
        fail(f"{def_path} has no units, die area or pins")
    for pin in pins.values():
        boxes = []
        index = 0
        for count, (x, y) in pin["origins"]:
            for layer, x0, y0, x1, y1 in pin["shapes"][index:index + count]:
                boxes.append((layer, (x + x0) / units, (y + y0) / units, (x + x1) / units, (y + y1) / units))
            index += count
        if not boxes:
            fail(f"pin {pin['name']} is not placed")
        pin["boxes"] = boxes
    return pins, [value / units for value in die]


def pin_edge(box, die):
    _, x0, y0, x1, y1 = box
    centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
    distances = {"south": centre_y - die[1], "north": die[3] - centre_y,
                 "west": centre_x - die[0], "east": die[2] - centre_x}
    return min(distances, key=distances.get), centre_x, centre_y


def bus_sort_key(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def read_netlist(path):
    """Instances of a flat structural netlist: name, master and pin connections."""
    text = pathlib.Path(path).read_text()
    body = text.split(");", 1)[1]
    statement = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[\w$\[\].]+)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)")
    instances = {}
    for match in statement.finditer(body):
        master, name, pins = match.groups()
        if master in ("input", "output", "inout", "wire", "assign", "module", "endmodule"):
            continue
        instances[name.lstrip("\\")] = (master, {pin: net.lstrip("\\") for pin, net in connection.findall(pins)})
    if re.search(r"^\s*assign\b", text, re.M):
        fail(f"{path} has assign statements, which the chain trace does not follow")
    return instances


OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}


def trace_chains(netlist_path, chain_count):
    instances = read_netlist(netlist_path)
    sinks = {}
    driver = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = (name, pin)
            else:
                sinks.setdefault(net, []).append((name, pin))

    def is_scan_flop(name):
        return instances[name][0].startswith("SDF")

    def is_repeater(name):
        return re.match(r"^(BUF|INV|HB|CKINV)", instances[name][0]) is not None

    def next_in_chain(net, chain):
        """The scan flop or scan_out bit that the net reaches through buffers and inverters, and the
        number of inverters on the way."""
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            current, inversions = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            if current == f"scan_out[{chain}]":
                return None, inversions
            for name, pin in sinks.get(current, []):
                if pin == "SI" and is_scan_flop(name):
                    return name, inversions
                if pin == "A" and is_repeater(name):
                    inverting = re.match(r"^(INV|CKINV)", instances[name][0]) is not None
                    frontier.append((instances[name][1].get("Y"), inversions + inverting))
        fail(f"chain {chain} ends at net {net}, reaching neither a scan flop nor scan_out[{chain}]")

    def clock_port(name):
        net = instances[name][1].get("CLK")
        for _ in range(64):
            if net in driver:
                source, _ = driver[net]
                pins = instances[source][1]
                net = pins.get("CLK", pins.get("A"))
            else:
                return net
        fail(f"the clock of {name} was not found within 64 cells")

    chains = []
    for chain in range(chain_count):
        # Every scan flop shifts out through QN, so it inverts once.
        flops = []
        flop, inversions = next_in_chain(f"scan_in[{chain}]", chain)
        while flop is not None:
            if len(flops) > len(instances):
                fail(f"chain {chain} loops")
            flops.append(flop)
            flop, more = next_in_chain(instances[flop][1]["QN"], chain)
            inversions += 1 + more
        if not flops:
            fail(f"chain {chain} holds no flop")
        clocks = sorted({clock_port(flop) for flop in flops})
        chains.append({"chain": chain, "flops": len(flops), "clocks": clocks, "inverted": inversions % 2 == 1})
    # Spare flops have their inputs tied and stay off the chains.
    spare_flops = sum(1 for name in instances if is_scan_flop(name) and name.startswith("spare_"))
    scan_flops = sum(1 for name in instances if is_scan_flop(name)) - spare_flops
    other_flops = sorted(instances[name][0] for name in instances
                         if re.match(r"^(DFF|SDF|DHL|DLL|ASYNC)", instances[name][0]) and not is_scan_flop(name))
    return chains, scan_flops, spare_flops, other_flops


def write_layout(args):
    pins, die = read_pins(args.def_file)
    lines = [f".. Generated by scripts/integration_figures.py layout from run {args.run}; do not edit.", ""]

    # Signal pins by edge
    edges = {}
    for pin in pins.values():
        if pin.get("use") in ("POWER", "GROUND"):
            continue
        edge, x, y = pin_edge(pin["boxes"][0], die)
        edges.setdefault(edge, []).append({"name": pin["name"], "direction": pin.get("direction", "?").lower(),
                                           "layer": pin["boxes"][0][0], "x": x, "y": y})
    if set(edges) - {"south", "west", "east"}:
        fail(f"pins on the {', '.join(sorted(set(edges) - {'south', 'west', 'east'}))} edge")
    south = sorted(edges.get("south", []), key=lambda pin: pin["x"])

    groups = []
    for pin in south:
        label = next((label for label, prefixes in SOUTH_PAIRS
                      if any(pin["name"].startswith(prefix) for prefix in prefixes)), "other")
        if not groups or groups[-1]["label"] != label:
            groups.append({"label": label, "pins": []})
        groups[-1]["pins"].append(pin)
    rows = []
    for index, group in enumerate(groups, 1):
        members = group["pins"]
        pitch = (members[-1]["x"] - members[0]["x"]) / max(len(members) - 1, 1)
        rows.append([str(index), group["label"], str(len(members)), f"{members[0]['x']:.3f}",
                     f"{members[-1]['x']:.3f}", f"{pitch:.3f}"])
    text = table(["Order", "Interfaces, west to east", "Pins", "First x (um)", "Last x (um)", "Pitch (um)"], rows)
    if len(groups) != len(SOUTH_PAIRS) or any(group["label"] == "other" for group in groups):
        note(f"the south edge holds {len(groups)} runs of interfaces, not {len(SOUTH_PAIRS)}")
        text += [f"The south edge holds {len(groups)} runs of interfaces, not {len(SOUTH_PAIRS)}.", ""]
    layers = sorted({pin["layer"] for pin in south})
    text += [f"{len(south)} pins on {', '.join(layers)}, centred at y = {south[0]['y']:.3f} um.", ""]
    lines += block("south-summary", text)

    for edge in ("west", "east"):
        members = sorted(edges.get(edge, []), key=lambda pin: pin["y"])
        rows = [[pin["name"], pin["direction"], pin["layer"], f"{pin['y']:.3f}"] for pin in members]
        lines += block(edge, table(["Pin", "Direction", "Layer", "y (um)"], rows))

    # Supply pins and feed points
    with open(args.sources, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    rows = []
    for net in ("VDD", "VSS"):
        pin = pins.get(net)
        if pin is None:
            fail(f"{args.def_file} has no supply pin {net}")
        straps = sorted(pin["boxes"])
        layers = sorted({box[0] for box in straps})
        centres = sorted((box[1] + box[3]) / 2 for box in straps)
        pitches = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
        width = straps[0][3] - straps[0][1]
        points = sources.get(net, [])
        if not points:
            fail(f"{args.sources} has no feed points for {net}")
        off_strap = [point for point in points
                     if not any(box[0] == point[0] and box[1] <= point[1] <= box[3] and box[2] <= point[2] <= box[4]
                                for box in straps)]
        if off_strap:
            fail(f"{len(off_strap)} {net} feed points lie on no {net} pin, first {off_strap[0]}")
        heights = sorted({point[2] for point in points})
        spacing = sorted({round(b - a, 3) for a, b in zip(heights, heights[1:])})
        rows.append([net, ", ".join(layers), str(len(straps)), f"{width:.3f}",
                     f"{centres[0]:.3f} to {centres[-1]:.3f}", ", ".join(f"{value:g}" for value in pitches),
                     f"{straps[0][2]:.3f} to {straps[0][4]:.3f}", str(len(points)),
                     f"{heights[0]:.3f} to {heights[-1]:.3f}", ", ".join(f"{value:g}" for value in spacing)])
    lines += block("supply", table(["Net", "Layer", "Pins", "Width (um)", "x (um)", "Pitch (um)", "y (um)",
                                    "Feed points", "Feed y (um)", "Feed pitch (um)"], rows))

    # Scan chains
    if args.netlist:
        chain_count = sum(1 for pin in pins if pin.startswith("scan_in["))
        chains, scan_flops, spare_flops, other_flops = trace_chains(args.netlist, chain_count)
        rows = [[str(chain["chain"]), ", ".join(chain["clocks"]), str(chain["flops"]),
                 "inverted" if chain["inverted"] else "straight"] for chain in chains]
        text = table(["Chain", "Clock", "Flops", "scan_out against scan_in"], rows)
        chained = sum(chain["flops"] for chain in chains)
        kinds = ", ".join(sorted(set(other_flops))) or "none"
        text += [f"{chained} of the netlist's {scan_flops} scan flops are on the chains. "
                 f"{len(other_flops)} flops are not scan flops ({kinds}).", ""]
        if spare_flops:
            text[-1:-1] = [f"The {spare_flops} spare scan flops are not counted and are on no chain."]
        if chained != scan_flops:
            note(f"{scan_flops - chained} scan flops are on no chain")
        lines += block("scan", text)

    rows = [[str(index), pin["name"], pin["direction"], f"{pin['x']:.3f}"] for index, pin in enumerate(south, 1)]
    lines += block("south-pins", table(["Order", "Pin", "Direction", "x (um)"], rows))

    pathlib.Path(args.out).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    modes = parser.add_subparsers(dest="mode", required=True)

    timing = modes.add_parser("timing", help="tables from the sign-off reports of both revisions")
    timing.add_argument("base", help="report.json of the base revision's sign-off")
    timing.add_argument("eco", nargs="?", help="report.json of the eco revision's sign-off, may be missing")
    timing.add_argument("--run", required=True, help="run of the base report")
    timing.add_argument("--eco-run", default="eco", help="run of the eco report")
    timing.add_argument("--trial", help="report.json of the base database timed with the 850 MHz constraints")
    timing.add_argument("--trial-run", default="trial", help="run of the trial report")
    timing.add_argument("--trial-base", help="run whose base database the trial timed, if not the base report's")
    timing.add_argument("--out", default=str(ROOT / "doc/integration_figures.rst"))

    layout = modes.add_parser("layout", help="pin order, feed points and scan chains from the final DEF and netlist")
    layout.add_argument("--def", dest="def_file", required=True)
    layout.add_argument("--netlist", help="final netlist, for the scan chains")
    layout.add_argument("--sources", default=str(ROOT / "signoff/pmu_sources.toml"))
    layout.add_argument("--run", required=True)
    layout.add_argument("--out", default=str(ROOT / "doc/integration_layout.rst"))

    args = parser.parse_args()
    if args.mode == "timing":
        write_timing(args)
    else:
        write_layout(args)


if __name__ == "__main__":
    main()
