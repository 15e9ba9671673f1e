#!/usr/bin/env python3
"""Check the hand-off views of each revision: files, ports, Liberty arcs and corners, SDC by mode."""

import argparse
import itertools
import re
import sys
from pathlib import Path

CORNER_ORDER = ["FF", "TT", "SS"]
SIDES = ["early", "late"]

# Port groups of pmu
CLOCK_PORTS = {"core_clk", "ring_clk"}
RING_PORTS = re.compile(r"^(ring_.*|scan_in\[8\]|scan_out\[8\])$")
# Held by case analysis in the functional SDC, so the views carry no arcs
CONSTANT_PORTS = {"scan_enable", "test_mode"}
# Asynchronous resets, released from hold checks in the functional SDC
RESET_PORTS = {"core_rst_n", "ring_rst_n"}

# Revisions, with the functional SDC and core period of each
REVISIONS = {
    "base": {"func_sdc": "func", "core_period": 1219.5},
    "eco": {"func_sdc": "func_eco", "core_period": 1176.5},
}
SUPPLY_PORTS = {"VDD": "inout", "VSS": "inout"}

SETUP_TYPES = {"setup_rising", "recovery_rising"}
HOLD_TYPES = {"hold_rising", "removal_rising"}
CLOCK_TREE_TYPES = ("min_clock_tree_path", "max_clock_tree_path")

# Derates of the functional SDC on the cells and nets of the clock tree. A
# late arrival is never earlier than the early one at the same pin, so with
# the derates applied the late view's latency is at least the early view's
# times their ratio.
DERATES = {"early": 0.95, "late": 1.05}
ROUNDING_PS = 0.05


class ViewError(Exception):
    pass


# Liberty reading

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    pattern = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')
    return pattern.findall(text)


def unquote(token):
    if len(token) >= 2 and token[0] == '"' and token[-1] == '"':
        return token[1:-1]
    return token


def parse_group(tokens, position, kind, args):
    group = {"kind": kind, "args": args, "attrs": {}, "groups": []}
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            return group, position + 1
        if token == ";":
            position += 1
            continue
        name = token
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            group["attrs"][name] = unquote(tokens[position + 2])
            position += 3
        elif following == "(":
            position += 2
            values = []
            while tokens[position] != ")":
                if tokens[position] != ",":
                    values.append(unquote(tokens[position]))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == "{":
                child, position = parse_group(tokens, position + 1, name, values)
                group["groups"].append(child)
            else:
                group["attrs"].setdefault(name, values)
        else:
            raise ViewError(f"unexpected '{name}' before '{following}'")
    raise ViewError(f"group {kind} is not closed")


def read_liberty(path):
    tokens = liberty_tokens(Path(path).read_text())
    if len(tokens) < 5 or tokens[0] != "library" or tokens[1] != "(":
        raise ViewError("not a Liberty library")
    name = unquote(tokens[2])
    library, _ = parse_group(tokens, 5, "library", [name])
    return library


def children(group, kind):
    return [child for child in group["groups"] if child["kind"] == kind]


def table_values(group):
    values = group["attrs"].get("values")
    if values is None:
        return []
    numbers = []
    for row in values:
        numbers.extend(float(item) for item in row.split(","))
    return numbers


def bus_bits(library, bus):
    type_name = bus["attrs"].get("bus_type")
    for bus_type in children(library, "type"):
        if bus_type["args"] and bus_type["args"][0] == type_name:
            first = int(bus_type["attrs"]["bit_from"])
            last = int(bus_type["attrs"]["bit_to"])
            step = 1 if last >= first else -1
            return [f"{bus['args'][0]}[{bit}]" for bit in range(first, last + step, step)]
    raise ViewError(f"bus {bus['args'][0]} has no type {type_name}")


def liberty_pins(library, cell):
    """Each pin bit with its direction, clock flag and timing groups."""
    pins = {}

    def add(pin, inherited):
        name = pin["args"][0]
        attrs = dict(inherited["attrs"]) if inherited else {}
        attrs.update(pin["attrs"])
        timing = children(pin, "timing") or (children(inherited, "timing") if inherited else [])
        pins[name] = {
            "direction": attrs.get("direction", ""),
            "clock": attrs.get("clock", "false") == "true",
            "timing": timing,
        }

    for pin in children(cell, "pin"):
        add(pin, None)
    for bus in children(cell, "bus"):
        nested = children(bus, "pin")
        if nested:
            for pin in nested:
                add(pin, bus)
        else:
            for bit in bus_bits(library, bus):
                add({"args": [bit], "attrs": {}, "groups": []}, bus)
    return pins


# RTL reading

def balanced(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    raise ViewError("unbalanced parentheses")


def rtl_ports(path, top):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    match = re.search(rf"\bmodule\s+{re.escape(top)}\b", text)
    if not match:
        raise ViewError(f"{path}: no module {top}")
    position = match.end()
    header = re.compile(r"\s*#\s*\(")
    found = header.match(text, position)
    if found:
        position = balanced(text, found.end() - 1) + 1
    opening = text.index("(", position)
    port_list = text[opening + 1:balanced(text, opening)]

    declaration = re.compile(
        r"^(?:(input|output|inout)\s+)?(?:(?:logic|wire|reg|var|signed|unsigned)\s+)*"
        r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(\w+)$")
    ports = {}
    direction = None
    for item in port_list.split(","):
        item = " ".join(item.split())
        if not item:
            continue
        found = declaration.match(item)
        if not found:
            raise ViewError(f"{path}: cannot read the port '{item}'")
        direction = found.group(1) or direction
        if direction is None:
            raise ViewError(f"{path}: port '{item}' has no direction")
        name = found.group(4)
        if found.group(2) is None:
            ports[name] = direction
        else:
            high, low = int(found.group(2)), int(found.group(3))
            for bit in range(min(high, low), max(high, low) + 1):
                ports[f"{name}[{bit}]"] = direction
    return ports


# Netlist reading

def net_name(text):
    return text.strip().lstrip("\\").strip()


def netlist_ports(path, top):
    """Port bits and directions as write_verilog declares them."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    match = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, flags=re.S)
    if not match:
        raise ViewError(f"{path}: no module {top}")
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.*)$", re.S)
    ports = {}
    for statement in match.group(1).split(";"):
        found = declaration.match(statement)
        if not found:
            continue
        direction = found.group(1)
        for name in found.group(4).split(","):
            name = net_name(name)
            if not name:
                continue
            if found.group(2) is None:
                ports[name] = direction
            else:
                high, low = int(found.group(2)), int(found.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
    if not ports:
        raise ViewError(f"{path}: module {top} declares no ports")
    return ports


def read_netlist(path, top):
    """Instance connections by net, and the nets that assignments drive."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    match = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, flags=re.S)
    if not match:
        raise ViewError(f"{path}: no module {top}")
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
    loads = {}
    aliases = {}
    for statement in match.group(1).split(";"):
        statement = statement.strip()
        if statement.startswith("assign "):
            left, right = statement[len("assign "):].split("=", 1)
            aliases[net_name(left)] = net_name(right)
            continue
        found = instance.match(statement)
        if not found or found.group(1) in ("input", "output", "inout", "wire"):
            continue
        cell, name = found.group(1), net_name(found.group(2))
        pins = {pin: net_name(net) for pin, net in connection.findall(found.group(3)) if net.strip()}
        for pin, net in pins.items():
            loads.setdefault(net, []).append((cell, name, pin, pins))
    return loads, aliases


def constant_output(port, loads, aliases):
    """True where the port is driven by a tie cell through buffers alone."""
    net = port
    for _ in range(32):
        net = aliases.get(net, net)
        step = None
        for cell, _, pin, pins in loads.get(net, []):
            if re.match(r"TIE(HI|LO)", cell) and pin in ("H", "L"):
                return True
            if re.match(r"(BUF|HB|INV)", cell) and pin == "Y" and "A" in pins:
                step = pins["A"]
        if step is None:
            return False
        net = step
    return False


def unread_input(port, loads, aliases):
    names = {port} | {left for left, right in aliases.items() if right == port}
    return not any(loads.get(name) for name in names)


# Checks

def expected_clock(port):
    return "ring_clk" if RING_PORTS.match(port) else "core_clk"


def check_cell(label, pins, ports, netlist, problems, notes):
    loads, aliases = netlist
    for port, direction in sorted(ports.items()):
        if port not in pins:
            problems.append(("ports", f"{label}: port {port} is missing"))
        elif pins[port]["direction"] != direction:
            problems.append(("ports", f"{label}: {port} is {pins[port]['direction']}, the RTL says {direction}"))
    for pin in sorted(set(pins) - set(ports)):
        problems.append(("ports", f"{label}: pin {pin} is not a port of the RTL"))

    unread = []
    constant = []
    for port, direction in sorted(ports.items()):
        pin = pins.get(port)
        if pin is None or pin["direction"] != direction:
            continue
        clock = expected_clock(port)
        arcs = {(group["attrs"].get("related_pin"), group["attrs"].get("timing_type"))
                for group in pin["timing"]}
        if port in CLOCK_PORTS:
            if not pin["clock"]:
                problems.append(("clocks", f"{label}: {port} is not marked as a clock"))
            continue
        if direction == "input":
            if port in CONSTANT_PORTS:
                continue
            if not arcs and unread_input(port, loads, aliases):
                unread.append(port)
                continue
            if not any(arc in arcs for arc in ((clock, kind) for kind in SETUP_TYPES)):
                problems.append(("setup_arcs", f"{label}: input {port} has no setup arc from {clock}"))
            if port not in RESET_PORTS and not any(arc in arcs for arc in ((clock, kind) for kind in HOLD_TYPES)):
                problems.append(("hold_arcs", f"{label}: input {port} has no hold arc from {clock}"))
        elif direction == "output":
            if not arcs and constant_output(port, loads, aliases):
                constant.append(port)
            elif (clock, "rising_edge") not in arcs:
                problems.append(("output_arcs", f"{label}: output {port} has no clock-to-output arc from {clock}"))
    if unread:
        notes.append((label, f"{len(unread)} inputs drive nothing in the netlist: {compress(unread)}"))
    if constant:
        notes.append((label, f"{len(constant)} outputs are tied in the netlist: {compress(constant)}"))


def clock_to_output(pins, ports):
    """Rise and fall clock-to-output tables of each output, over the load index."""
    tables = {}
    for port, direction in ports.items():
        if direction != "output" or port not in pins:
            continue
        for group in pins[port]["timing"]:
            if group["attrs"].get("timing_type") != "rising_edge":
                continue
            for table in group["groups"]:
                if table["kind"] in ("cell_rise", "cell_fall"):
                    values = table_values(table)
                    if values:
                        tables.setdefault(port, {})[table["kind"]] = values
    return tables


def smallest_load(tables):
    """Worst clock-to-output of each output at the smallest tabulated load."""
    return {port: max(values[0] for values in kinds.values()) for port, kinds in tables.items()}


def arc_counts(pins):
    counts = {"setup": 0, "hold": 0, "clock_to_output": 0}
    for pin in pins.values():
        for group in pin["timing"]:
            kind = group["attrs"].get("timing_type")
            if kind in SETUP_TYPES:
                counts["setup"] += 1
            elif kind in HOLD_TYPES:
                counts["hold"] += 1
            elif kind == "rising_edge":
                counts["clock_to_output"] += 1
    return counts


def compress(names):
    """l2_req_data[58] ... l2_req_data[63] as l2_req_data[58:63]."""
    groups = {}
    singles = []
    for name in names:
        found = re.match(r"^(\w+)\[(\d+)\]$", name)
        if found:
            groups.setdefault(found.group(1), []).append(int(found.group(2)))
        else:
            singles.append(name)
    parts = list(singles)
    for base, bits in sorted(groups.items()):
        bits.sort()
        start = previous = bits[0]
        for bit in bits[1:] + [None]:
            if bit is not None and bit == previous + 1:
                previous = bit
                continue
            parts.append(f"{base}[{start}]" if start == previous else f"{base}[{start}:{previous}]")
            if bit is not None:
                start = previous = bit
    return " ".join(parts)


def clock_latency(pins):
    """Clock tree path values by clock port, arc type and edge table."""
    latency = {}
    for port in sorted(CLOCK_PORTS):
        if port not in pins:
            continue
        for group in pins[port]["timing"]:
            kind = group["attrs"].get("timing_type")
            if kind not in CLOCK_TREE_TYPES:
                continue
            for table in group["groups"]:
                if table["kind"] in ("cell_rise", "cell_fall"):
                    values = table_values(table)
                    if values:
                        latency[(port, kind, table["kind"])] = values[0]
    return latency


def check_latency(label, latency, problems):
    for port in sorted(CLOCK_PORTS):
        for edge in ("cell_rise", "cell_fall"):
            shortest = latency.get((port, "min_clock_tree_path", edge))
            longest = latency.get((port, "max_clock_tree_path", edge))
            if shortest is None or longest is None:
                problems.append(("clock_latency", f"{label}: {port} has no min and max clock tree path {edge}"))
            elif shortest > longest:
                problems.append(("clock_latency", f"{label}: {port} {edge} latency {shortest:.1f} ps at least, "
                                                  f"above its most {longest:.1f} ps"))


def hold_range(pins):
    values = []
    for pin in pins.values():
        for group in pin["timing"]:
            if group["attrs"].get("timing_type") in HOLD_TYPES:
                for table in group["groups"]:
                    if table["kind"] in ("rise_constraint", "fall_constraint"):
                        values.extend(table_values(table))
    return (min(values), max(values)) if values else None


def view_files(top, revision):
    names = [f"{top}.gds", f"{top}.lef", f"{top}.v", f"{top}_power.v"]
    names += [f"{top}_{corner}_{side}.lib" for corner in ("SS", "TT", "FF") for side in SIDES]
    names += [f"{top}_{corner}.spef" for corner in ("SS", "TT", "FF")]
    names += [f"{top}_{REVISIONS[revision]['func_sdc']}.sdc", f"{top}_shift.sdc"]
    return names


def head_bytes(path, count=4096):
    with open(path, "rb") as handle:
        return handle.read(count)


def check_files(folder, top, revision, problems):
    """Every listed file present and non-empty, and each of its kind."""
    present = set()
    for name in view_files(top, revision):
        path = folder / name
        if not path.is_file():
            problems.append(("files", f"{name} is missing"))
            continue
        if path.stat().st_size == 0:
            problems.append(("files", f"{name} is empty"))
            continue
        present.add(name)
        start = head_bytes(path)
        # GDSII opens with a HEADER record: length 6, type 0x0002.
        if name.endswith(".gds") and start[:4] != b"\x00\x06\x00\x02":
            problems.append(("files", f"{name} is not a GDSII stream"))
        elif name.endswith(".lef") and not re.search(rf"^MACRO {re.escape(top)}\s*$",
                                                      path.read_text(), flags=re.M):
            problems.append(("files", f"{name} has no MACRO {top}"))
        elif name.endswith(".spef") and not re.search(rb'\*DESIGN\s+"?' + re.escape(top.encode()) + rb'"?\s', start):
            problems.append(("files", f"{name} is not the SPEF of {top}"))
    return present


def check_sdc(path, mode, period, problems):
    """Core period, scan enable held for the mode, and input drivers as the sign-off reads them."""
    text = path.read_text()
    found = re.search(r"create_clock\s+-name\s+core_clk\s+-period\s+([0-9.]+)", text)
    if not found:
        problems.append(("sdc", f"{path.name} defines no core_clk"))
        return None
    value = float(found.group(1))
    if period is not None and abs(value - period) > 0.05:
        problems.append(("sdc", f"{path.name}: core_clk period {value:g} ps, not {period:g}"))
    held = re.search(r"set_case_analysis\s+([01])\s+\[get_ports\s+\{?scan_enable\}?\]", text)
    wanted = "1" if mode == "shift" else "0"
    if not held or held.group(1) != wanted:
        problems.append(("sdc", f"{path.name}: scan_enable is not held at {wanted} for {mode} mode"))
    if "set_driving_cell" not in text:
        problems.append(("sdc", f"{path.name} sets no input drivers, unlike the mode that the sign-off reads"))
    return value


def check_revision(revision, folder, top, ports):
    problems = []
    notes = []
    present = check_files(folder, top, revision, problems)

    # SDC by mode
    func_mode = REVISIONS[revision]["func_sdc"]
    periods = []
    for mode, period in ((func_mode, REVISIONS[revision]["core_period"]), ("shift", None)):
        name = f"{top}_{mode}.sdc"
        if name in present:
            value = check_sdc(folder / name, mode, period, problems)
            if value is not None:
                periods.append(f"{mode} {value:g} ps")
    if periods:
        print(f"{revision}: core_clk period {', '.join(periods)}")

    # Netlists
    # The plain netlist has exactly the RTL's ports, and the one with supply
    # pins adds VDD and VSS.
    netlist = ({}, {})
    for name, extra in ((f"{top}.v", {}), (f"{top}_power.v", SUPPLY_PORTS)):
        if name not in present:
            continue
        try:
            declared = netlist_ports(folder / name, top)
            if not extra:
                netlist = read_netlist(folder / name, top)
        except (OSError, ViewError, ValueError) as error:
            problems.append(("ports", f"{name}: {error}"))
            continue
        expected = dict(ports)
        expected.update(extra)
        for port in sorted(set(expected) | set(declared)):
            if port not in declared:
                problems.append(("ports", f"{name}: port {port} is missing"))
            elif port not in expected:
                problems.append(("ports", f"{name}: port {port} is not a port of the RTL"))
            elif declared[port] != expected[port]:
                problems.append(("ports", f"{name}: {port} is {declared[port]}, expected {expected[port]}"))

    # Liberty views
    tables = {}
    latencies = {}
    for corner in CORNER_ORDER:
        for side in SIDES:
            name = f"{top}_{corner}_{side}.lib"
            if name not in present:
                continue
            try:
                library = read_liberty(folder / name)
            except (OSError, ViewError, ValueError, IndexError) as error:
                problems.append(("unreadable", f"{name}: {error}"))
                continue
            library_name = library["args"][0]
            wanted = f"{top}_{revision}_{corner}_{side}"
            if library_name != wanted:
                problems.append(("library", f"{name}: library {library_name} is not named {wanted}"))
                continue
            cells = [cell for cell in children(library, "cell") if cell["args"][0] == top]
            if len(cells) != 1:
                problems.append(("library", f"{name}: {len(cells)} cells named {top}"))
                continue
            pins = liberty_pins(library, cells[0])
            label = f"{corner} {side}"
            check_cell(label, pins, ports, netlist, problems, notes)
            tables[(corner, side)] = clock_to_output(pins, ports)
            latencies[(corner, side)] = clock_latency(pins)
            check_latency(f"{corner} {side}", latencies[(corner, side)], problems)
            counts = arc_counts(pins)
            line = (f"{revision} {label}: {len(pins)} pins, {counts['setup']} setup, {counts['hold']} hold and "
                    f"{counts['clock_to_output']} clock-to-output arcs")
            if tables[(corner, side)]:
                values = sorted(smallest_load(tables[(corner, side)]).values())
                line += f", clock to output {values[0]:.1f} to {values[-1]:.1f} ps"
            hold = hold_range(pins)
            if hold:
                line += f", hold {hold[0]:.1f} to {hold[1]:.1f} ps"
            for port in sorted(CLOCK_PORTS):
                shortest = latencies[(corner, side)].get((port, "min_clock_tree_path", "cell_rise"))
                longest = latencies[(corner, side)].get((port, "max_clock_tree_path", "cell_rise"))
                if shortest is not None and longest is not None:
                    line += f", {port} latency {shortest:.1f} to {longest:.1f} ps"
            print(line)

    # Corner order, early and late alike
    for side in SIDES:
        present_corners = [corner for corner in CORNER_ORDER if (corner, side) in tables]
        for faster, slower in itertools.combinations(present_corners, 2):
            fast = smallest_load(tables[(faster, side)])
            slow = smallest_load(tables[(slower, side)])
            crossed = sorted(port for port in fast if port in slow and fast[port] >= slow[port])
            if crossed:
                problems.append(("corner_order",
                                 f"{side}: {faster} is not faster than {slower} at {len(crossed)} outputs, "
                                 f"first {crossed[0]}: {fast[crossed[0]]:.1f} against {slow[crossed[0]]:.1f} ps"))

    # Clock latency with the derates
    # write_timing_model gives both views the same latency without derates.
    ratio = DERATES["late"] / DERATES["early"]
    for corner in CORNER_ORDER:
        if (corner, "early") not in latencies or (corner, "late") not in latencies:
            continue
        early = latencies[(corner, "early")]
        late = latencies[(corner, "late")]
        for key in sorted(set(early) & set(late)):
            if early[key] <= 0 or late[key] < ratio * early[key] - ROUNDING_PS:
                port, kind, edge = key
                problems.append(("clock_latency", f"{corner}: {port} {kind} {edge} late {late[key]:.1f} ps against "
                                                  f"early {early[key]:.1f} ps, under the derates' ratio {ratio:.3f}"))

    # Early against late
    # Every point of every table, since the early view must never be later
    # than the late one at any load.
    for corner in CORNER_ORDER:
        if (corner, "early") not in tables or (corner, "late") not in tables:
            continue
        early = tables[(corner, "early")]
        late = tables[(corner, "late")]
        for port in sorted(set(early) ^ set(late)):
            side = "early" if port in late else "late"
            problems.append(("early_late", f"{corner}: output {port} has no {side} clock-to-output"))
        later = []
        for port in sorted(set(early) & set(late)):
            for kind in ("cell_rise", "cell_fall"):
                first, second = early[port].get(kind, []), late[port].get(kind, [])
                if len(first) != len(second):
                    problems.append(("early_late", f"{corner}: {port} {kind} has {len(first)} early and "
                                                   f"{len(second)} late points"))
                    continue
                for index, (value, bound) in enumerate(zip(first, second)):
                    if value > bound + 0.001:
                        later.append((port, kind, index, value, bound))
                        break
        if later:
            port, kind, index, value, bound = later[0]
            problems.append(("early_late", f"{corner}: early later than late at {len(later)} tables, first "
                                           f"{port} {kind} load {index}: {value:.1f} against {bound:.1f} ps"))
    return problems, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default="rtl/pmu.sv")
    parser.add_argument("--top", default="pmu")
    parser.add_argument("revision", nargs="+", metavar="REVISION=FOLDER",
                        help=f"a revision ({', '.join(REVISIONS)}) and the folder of its views")
    options = parser.parse_args()

    revisions = []
    for item in options.revision:
        revision, _, folder = item.partition("=")
        if revision not in REVISIONS or not folder:
            parser.error(f"'{item}' is not REVISION=FOLDER with a revision of {', '.join(REVISIONS)}")
        revisions.append((revision, Path(folder)))

    try:
        ports = rtl_ports(options.rtl, options.top)
    except (OSError, ViewError) as error:
        print(f"ERROR {options.rtl}: {error}")
        return 2
    print(f"{options.rtl}: module {options.top} has {len(ports)} port bits")

    failures = 0
    for revision, folder in revisions:
        if not folder.is_dir():
            print(f"FAIL files {revision} {folder} is not a folder")
            failures += 1
            continue
        problems, notes = check_revision(revision, folder, options.top, ports)
        views = {}
        for label, note in notes:
            views.setdefault(note, []).append(label)
        for note, labels in views.items():
            print(f"note: {revision} {', '.join(labels)}: {note}")
        for category, problem in problems:
            print(f"FAIL {category} {revision} {problem}")
        if problems:
            print(f"{revision}: {len(problems)} problems")
        else:
            print(f"{revision}: {len(view_files(options.top, revision))} files, views agree with the RTL and the "
                  f"netlists, early within late, clock latency derated, FF faster than TT and SS, SDC of both modes")
        failures += len(problems)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
