#!/usr/bin/env python3
"""Netlist tools for the scan shift check: clock gate models and a broken chain."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\S+) +\((.*?)\);", re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
PASSING = re.compile(r"^(BUF|HB|INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
GATE_MODEL = "ICGx4_ASAP7_75t_L"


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


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    prepare = commands.add_parser("prepare", help="clock gate models and the scan flop count")
    prepare.add_argument("netlist")
    prepare.add_argument("gate_models")
    breaking = commands.add_parser("break", help="swap the scan inputs of two neighbours on a chain")
    breaking.add_argument("netlist")
    breaking.add_argument("chain", type=int)
    breaking.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    instances = read_instances(text)
    if not instances:
        sys.exit(f"{arguments.netlist}: no cell instances found")

    if arguments.command == "prepare":
        masters = write_gate_models(instances, arguments.gate_models)
        # Spare flops have their inputs tied and stay off the chains.
        spares = sum(1 for item in instances if SCAN_FLOP.match(item.master) and item.name.startswith("spare_"))
        flops = sum(1 for item in instances if SCAN_FLOP.match(item.master)) - spares
        print(f"instances {len(instances)}")
        print(f"scan_flops {flops}")
        print(f"spare_flops {spares}")
        print(f"clock_gates {' '.join(masters) if masters else 'none'}")
        return

    # The flop in the middle of the chain gets its own output on SI, so it
    # drops out of the chain, and its successor takes the chain's input.
    flops = trace_chain(instances, arguments.chain)
    if len(flops) < 4:
        sys.exit(f"chain {arguments.chain}: only {len(flops)} flops traced")
    position = len(flops) // 2
    first = flops[position]
    second = flops[position + 1]
    first_net, first_span = first.pins["SI"]
    second_net, second_span = second.pins["SI"]
    edits = sorted([(first_span, second_net), (second_span, first_net)], reverse=True)
    for (begin, end), net in edits:
        text = text[:begin] + net + text[end:]
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"chain {arguments.chain}: {len(flops)} flops traced, SI swapped between flop {position} "
          f"({first.name}) and flop {position + 1} ({second.name})")


if __name__ == "__main__":
    main()
