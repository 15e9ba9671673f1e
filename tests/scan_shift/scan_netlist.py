#!/usr/bin/env python3
"""Netlist tools for the scan shift check: chain order, flop probes, clock gate models and broken copies."""

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\S+) +\((.*?)\);", re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
PASSING = re.compile(r"^(BUF|HB|INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
GATE_MODEL = "ICGx4_ASAP7_75t_L"
CHAIN_CLOCKS = {"core_clk": (0, 1, 2, 3, 4, 5, 6, 7), "ring_clk": (8,)}

DEF_STATEMENT = re.compile(r"^\s*-\s+(\S+)\s+([^;]*);", re.MULTILINE)
DEF_CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
DEF_BUFFER = re.compile(r"^(BUF|HB)")


class Instance:
    def __init__(self, match):
        self.master = match.group(1)
        self.name = match.group(2).strip()
        self.start = match.start(3)
        self.pins = {}
        for connection in CONNECTION.finditer(match.group(3)):
            span = (self.start + connection.start(2), self.start + connection.end(2))
            self.pins[connection.group(1)] = (connection.group(2), span)

    # An escaped name keeps its closing space in the text, not in the net.
    def net(self, pin):
        return self.pins[pin][0].strip() if pin in self.pins else None


# Names as the chain report, DEF and Verilog write them come to one form
# without escapes (tracker.slot_busy[423]$_SDFF_PN0_).
def plain(name):
    return re.sub(r"\\(.)", r"\1", name[1:] if name.startswith("\\") else name)


def read_instances(text):
    return [Instance(match) for match in INSTANCE.finditer(text)]


def write_gate_models(instances, output):
    masters = sorted({item.master for item in instances if CLOCK_GATE.match(item.master)})
    with open(output, "w") as handle:
        handle.write("// Clock gates of other drives and flavours, on the one behavioural model\n")
        for master in masters:
            if master == GATE_MODEL:
                continue
            handle.write(f"\nmodule {master} (input wire CLK, input wire ENA, input wire SE, output wire GCLK);\n")
            handle.write(f"    {GATE_MODEL} gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\n")
            handle.write("endmodule\n")
    return masters


def trace_chain(instances, chain):
    loads = {}
    for item in instances:
        if SCAN_FLOP.match(item.master):
            pin = "SI"
        elif PASSING.match(item.master):
            pin = "A"
        else:
            continue
        net = item.net(pin)
        if net:
            loads.setdefault(net, []).append(item)

    # Follow buffers and inverters to the next scan input
    flops = []
    net = f"scan_in[{chain}]"
    while True:
        found = []
        pending = [net]
        while pending:
            current = pending.pop()
            for item in loads.get(current, []):
                if SCAN_FLOP.match(item.master):
                    found.append(item)
                else:
                    pending.append(item.net("Y"))
        if len(found) != 1:
            return flops
        flops.append(found[0])
        net = found[0].net("QN")


def read_report(path):
    rows = []
    problems = []
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split()[:3] != ["chain", "clock", "flops"]:
        return rows, [f"{path}: no header line"]
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if not fields or line.startswith("changes of "):
            continue
        if len(fields) < 5 or not fields[0].isdigit() or not fields[2].isdigit():
            problems.append(f"{path} line {number} not read: {line.strip()}")
            continue
        rows.append({"chain": int(fields[0]), "clock": fields[1], "flops": int(fields[2]),
                     "first": plain(fields[-2]), "last": plain(fields[-1])})
    return rows, problems


def read_def(path):
    text = Path(path).read_text()
    sections = {}
    for name in ("COMPONENTS", "NETS"):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.MULTILINE | re.DOTALL)
        if not found:
            raise ValueError(f"{path}: no {name} section")
        sections[name] = found.group(1)

    masters = {}
    for statement in DEF_STATEMENT.finditer(sections["COMPONENTS"]):
        masters[statement.group(1)] = statement.group(2).split()[0]

    # Connections come before the first property, and routed wires after it.
    members = {}
    net_of = {}
    for statement in DEF_STATEMENT.finditer(sections["NETS"]):
        net = statement.group(1)
        connections = re.split(r"\s\+\s", " " + statement.group(2) + " ", maxsplit=1)[0]
        members[net] = DEF_CONNECTION.findall(connections)
        for item, pin in members[net]:
            net_of[(item, pin)] = net
    return masters, members, net_of


# Scan inputs and scan_out ports behind a net, through buffers, as
# ("flop", name) or ("port", name).
def def_scan_loads(net, masters, members, net_of, depth=0):
    found = []
    if depth > 64:
        return [("port", f"buffer loop at {net}")]
    for item, pin in members.get(net, []):
        if item == "PIN":
            if pin.startswith("scan_out"):
                found.append(("port", pin))
            continue
        master = masters.get(item, "")
        if SCAN_FLOP.match(master) and pin == "SI":
            found.append(("flop", item))
        elif DEF_BUFFER.match(master) and pin == "A" and (item, "Y") in net_of:
            found.extend(def_scan_loads(net_of[(item, "Y")], masters, members, net_of, depth + 1))
    return found


def trace_tree_chain(chain, masters, members, net_of):
    net = net_of.get(("PIN", f"scan_in[{chain}]"))
    if net is None:
        return None, f"scan_in[{chain}] is on no net"
    flops = []
    seen = set()
    while True:
        loads = def_scan_loads(net, masters, members, net_of)
        if len(loads) != 1:
            return None, f"{len(loads)} scan loads after {len(flops)} flops"
        kind, name = loads[0]
        if kind == "port":
            if name != f"scan_out[{chain}]":
                return None, f"ends on {name} after {len(flops)} flops"
            return flops, None
        if name in seen:
            return None, f"passes {plain(name)} twice"
        seen.add(name)
        flops.append(plain(name))
        net = net_of.get((name, "QN"))
        if net is None:
            return None, f"{plain(name)} has no QN net"


def reference_order(report, tree_def):
    rows, problems = read_report(report)
    if problems:
        return None, problems
    expected = sorted(chain for chains in CHAIN_CLOCKS.values() for chain in chains)
    if [row["chain"] for row in rows] != expected:
        return None, [f"{report} lists chains {[row['chain'] for row in rows]}, the unit has {expected}"]
    masters, members, net_of = read_def(tree_def)

    for row in rows:
        if row["chain"] not in CHAIN_CLOCKS.get(row["clock"], ()):
            problems.append(f"chain {row['chain']} is on {row['clock']} in {report}")
            continue
        flops, problem = trace_tree_chain(row["chain"], masters, members, net_of)
        if problem:
            problems.append(f"chain {row['chain']} in {tree_def}: {problem}")
            continue
        seen = (len(flops), flops[0], flops[-1])
        reported = (row["flops"], row["first"], row["last"])
        if seen != reported:
            problems.append(f"chain {row['chain']}: {seen[0]} flops from {seen[1]} to {seen[2]} in {tree_def}, "
                            f"{reported[0]} from {reported[1]} to {reported[2]} in the report")
        row["order"] = flops
    return (None if problems else rows), problems


def write_probes(rows, present, output):
    longest = max(len(row["order"]) for row in rows)
    with open(output, "w") as handle:
        handle.write("// Scan flops of every chain in shift order, each read by its instance name\n\n")
        handle.write(f"localparam int LONGEST = {longest};\n")

        # Icarus takes no unpacked array parameter, so the chain table is a
        # pair of functions.
        for function, value in (("chain_length", lambda row: len(row["order"])),
                                ("chain_on_ring", lambda row: int(row["clock"] == "ring_clk"))):
            handle.write(f"\nfunction automatic int {function}(input int chain);\n")
            handle.write("    case (chain)\n")
            for row in rows:
                handle.write(f"        {row['chain']}: return {value(row)};\n")
            handle.write("        default: return 0;\n")
            handle.write("    endcase\n")
            handle.write("endfunction\n")

        handle.write("\nwire [LONGEST-1:0] flop_qn [CHAINS];\n")

        # A reported flop that the netlist lacks reads as unknown, so that
        # its chain fails in the simulation as well. Position 0 is bit 0.
        for row in rows:
            terms = [f"unit.\\{name} .QN" if name in present else "1'bx" for name in reversed(row["order"])]
            if len(terms) < longest:
                terms.insert(0, f"{longest - len(terms)}'b0")
            handle.write(f"\nassign flop_qn[{row['chain']}] = {{\n    ")
            handle.write(",\n    ".join(terms))
            handle.write("\n};\n")


def prepare(arguments):
    out_dir = Path(arguments.out_dir)
    instances = read_instances(Path(arguments.netlist).read_text())
    if not instances:
        print(f"FAIL netlist {arguments.netlist}: no cell instances found")
        return 1
    masters = write_gate_models(instances, out_dir / "clock_gates.v")

    try:
        rows, problems = reference_order(arguments.report, arguments.tree_def)
    except (OSError, ValueError) as error:
        rows, problems = None, [str(error)]
    if rows is None:
        for problem in problems:
            print(f"FAIL chain order: {problem}")
        return 1
    chained = sum(len(row["order"]) for row in rows)
    print(f"PASS chain order: {len(rows)} chains of {chained} flops traced in {arguments.tree_def}, "
          f"lengths, first and last flops as reported")

    # Spare flops have their inputs tied and stay off the chains, and a spare
    # put to functional use keeps its name.
    scan_flops = {plain(item.name) for item in instances if SCAN_FLOP.match(item.master)}
    spares = {name for name in scan_flops if name.startswith("spare_")}
    members = {name for row in rows for name in row["order"]}
    missing = sorted(members - scan_flops)
    loose = sorted(scan_flops - members - spares)
    if missing:
        print(f"FAIL scan flops: {len(missing)} of the reported flops not in the netlist as scan flops, "
              f"{' '.join(missing[:4])}")
    if loose:
        print(f"FAIL scan flops: {len(loose)} scan flops of the netlist neither spare nor on a reported chain, "
              f"{' '.join(loose[:4])}")
    if not missing and not loose:
        print(f"PASS scan flops: the {chained} reported flops in the netlist, "
              f"{len(spares)} spare flops apart from the chains")

    write_probes(rows, scan_flops, out_dir / "scan_chains.svh")
    with open(out_dir / "order.txt", "w") as handle:
        for row in rows:
            for position, name in enumerate(row["order"]):
                handle.write(f"{row['chain']} {position} {name}\n")
    with open(out_dir / "chains.txt", "w") as handle:
        for row in rows:
            handle.write(f"{row['chain']} {row['clock']} {len(row['order'])} {row['first']} {row['last']}\n")
    print(f"instances {len(instances)}, clock gates {' '.join(masters) if masters else 'none'}")
    return 0


def traced(instances, chain, minimum):
    flops = trace_chain(instances, chain)
    if len(flops) < minimum:
        sys.exit(f"chain {chain}: only {len(flops)} flops traced")
    return flops


def reconnect(text, changes):
    for (begin, end), net in sorted(changes, reverse=True):
        text = text[:begin] + net + text[end:]
    return text


# The flop in the middle of the chain gets its own output on SI, so it drops
# out of the chain, and its successor takes the chain's input.
def break_chain(text, instances, chain):
    flops = traced(instances, chain, 4)
    position = len(flops) // 2
    first = flops[position]
    second = flops[position + 1]
    first_net, first_span = first.pins["SI"]
    second_net, second_span = second.pins["SI"]
    text = reconnect(text, [(first_span, second_net), (second_span, first_net)])
    print(f"chain {chain}: {len(flops)} flops traced, SI swapped between flop {position} "
          f"({plain(first.name)}) and flop {position + 1} ({plain(second.name)})")
    return text, []


# Two neighbours in the middle of the chain trade places, so the chain keeps
# its length and polarity. The scan inputs of the pair and of the flop after
# it take each other's nets in turn.
def swap_flops(text, instances, chain):
    flops = traced(instances, chain, 5)
    position = len(flops) // 2
    first, second, after = flops[position:position + 3]
    text = reconnect(text, [(second.pins["SI"][1], first.pins["SI"][0]),
                            (first.pins["SI"][1], after.pins["SI"][0]),
                            (after.pins["SI"][1], second.pins["SI"][0])])
    print(f"chain {chain}: {len(flops)} flops traced, flop {position} ({plain(first.name)}) "
          f"and flop {position + 1} ({plain(second.name)}) swapped")
    return text, [plain(first.name), plain(second.name)]


# A spare flop goes into functional use off the chains, as a metal-only
# change would use it. It takes the clock of the first flop on the chain, its
# data from the last, and drives a net of its own.
def use_spare(text, instances, chain):
    flops = traced(instances, chain, 2)
    spares = sorted((item for item in instances if SCAN_FLOP.match(item.master) and item.name.startswith("spare_")),
                    key=lambda item: item.name)
    if not spares:
        sys.exit("no spare flop found")
    spare = spares[0]
    if "QN" in spare.pins:
        sys.exit(f"spare flop {spare.name} already drives a net")
    output = f"{plain(spare.name)}_in_use"
    text = reconnect(text, [(spare.pins["CLK"][1], flops[0].pins["CLK"][0]),
                            (spare.pins["D"][1], flops[-1].pins["QN"][0]),
                            ((spare.start, spare.start), f".QN({output}),\n    ")])
    print(f"{spare.name} clocked with {plain(flops[0].name)} and loaded from {plain(flops[-1].name)} "
          f"on chain {chain}, output {output}")
    return text, [plain(spare.name)]


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    preparing = commands.add_parser("prepare", help="chain order, flop probes and clock gate models")
    preparing.add_argument("netlist")
    preparing.add_argument("report")
    preparing.add_argument("tree_def")
    preparing.add_argument("out_dir")
    for command, text in (("break", "take a flop out of a chain"), ("swap", "swap two neighbours on a chain"),
                          ("spare", "put a spare flop to use beside a chain")):
        changing = commands.add_parser(command, help=text)
        changing.add_argument("netlist")
        changing.add_argument("chain", type=int)
        changing.add_argument("output")
        changing.add_argument("--names", help="file for the names of the flops changed")
    arguments = parser.parse_args()

    if arguments.command == "prepare":
        sys.exit(prepare(arguments))

    with open(arguments.netlist) as handle:
        text = handle.read()
    instances = read_instances(text)
    if not instances:
        sys.exit(f"{arguments.netlist}: no cell instances found")
    change = {"break": break_chain, "swap": swap_flops, "spare": use_spare}[arguments.command]
    text, names = change(text, instances, arguments.chain)
    with open(arguments.output, "w") as handle:
        handle.write(text)
    if arguments.names:
        Path(arguments.names).write_text("".join(name + "\n" for name in names))


if __name__ == "__main__":
    main()
