#!/usr/bin/env python3
"""Nets of a routed netlist that equal the nets of a new synthesis.

Both gate netlists are simulated on the same random states of their
registers, macro outputs and inputs, with scan held off. Registers whose next
state differs are the changed registers. For every net in their fan-in cones
in the new netlist, the report lists the nets of the routed netlist with the
same function or its inverse, so that a patch need build only what has no
match. Matches rest on simulation alone; equivalence proves the patch.

    eco/net_match.py --old ROUTED.v --new SYNTH.v --liberty DIR [--liberty DIR] --out REPORT
"""
import argparse
import glob
import re
import sys

import numpy

HELD = {"scan_enable": 0, "test_mode": 0}
BIASES = (0.5, 0.9, 0.1, 0.97, 0.03, 0.75, 0.25, 0.99)
BLOCK = 2048
WIDTH = BLOCK * len(BIASES)
MASK = (1 << WIDTH) - 1


# Liberty functions
def read_functions(folders):
    functions = {}
    for folder in folders:
        for path in sorted(glob.glob(folder + "/*.lib")) if not folder.endswith(".lib") else [folder]:
            cell = None
            pin = None
            direction = None
            with open(path) as handle:
                for line in handle:
                    match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                    if match:
                        cell = match.group(1)
                        functions.setdefault(cell, {})
                        continue
                    match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)", line)
                    if match:
                        pin = match.group(1)
                        direction = None
                        continue
                    match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                    if match:
                        direction = match.group(1)
                        if cell and pin and direction == "output":
                            functions[cell].setdefault(pin, None)
                        continue
                    match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                    if match and cell and pin and direction == "output":
                        functions[cell][pin] = match.group(1)
    return functions


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    if any(name in ("IQ", "IQN") for name in names):
        return None, names
    return eval("lambda " + ", ".join(names) + ": (" + expression + ") & MASK",
                {"MASK": MASK}), names


# Netlist
def split_statements(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    return [statement.strip() for statement in body.split(";") if statement.strip()]


NAME = r"(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def signal_list(text):
    text = text.strip()
    if text.startswith("{"):
        return [clean(part) for part in re.findall(NAME + r"|1'b[01]", text[1:-1]) if part] or \
            [clean(part) for part in split_concatenation(text[1:-1])]
    return [clean(text)] if text else []


def split_concatenation(text):
    return [part.strip() for part in text.split(",") if part.strip()]


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.inputs = []
        self.cells = []
        self.aliases = []
        ranges = {}
        for statement in split_statements(text):
            words = statement.split(None, 1)
            if words[0] in ("input", "output", "wire", "inout"):
                match = re.match(r"(input|output|wire|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
                kind, _, high, low, names = match.groups()
                for name in names.split(","):
                    name = clean(name)
                    if not name:
                        continue
                    if high is not None:
                        bits = [f"{name}[{i}]" for i in range(int(low), int(high) + 1)]
                        ranges[name] = (int(high), int(low))
                    else:
                        bits = [name]
                    if kind == "input":
                        self.inputs.extend(bits)
                continue
            if words[0] == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                self.aliases.append((clean(left), clean(right)))
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                sys.exit(f"{path}: unparsed statement: {statement[:120]}")
            master, name, connections = match.groups()
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
                nets = [clean(part) for part in split_concatenation(net.strip().lstrip("{").rstrip("}"))]
                if pin in pins:
                    sys.exit(f"{path}: pin {pin} twice on {name}")
                pins[pin] = nets
            self.cells.append((master, clean(name), pins))
        self.ranges = ranges


def read_patch(path):
    """Spare cells and rewired pins of a patch file: (instance, {pin: net}, register)."""
    entries = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0] if line.lstrip().startswith("#") else line
            if not line.strip():
                continue
            left, _, what = line.partition("|")
            words = left.split()
            if words[0] == "rewire":
                instance, words = words[1], words[2:]
            else:
                instance, words = words[0], words[1:]
            pins = {}
            for word in words:
                pin, _, net = word.partition("=")
                if not net:
                    sys.exit(f"{path}:{number}: pin without a net: {word}")
                pins[pin] = net
            register = re.search(r"implements (\S+)", what)
            entries.append((instance, pins, register.group(1) if register else None))
    return entries


def apply_patch(netlist, path):
    cells = {name: (master, pins) for master, name, pins in netlist.cells}
    renamed = {}
    for instance, pins, register in read_patch(path):
        if instance not in cells:
            sys.exit(f"patch names {instance}, which the netlist lacks")
        group = re.match(r"spare_(\d+)_", instance)
        for pin, net in pins.items():
            if net in ("low", "high"):
                if not group:
                    sys.exit(f"{instance}: {net} outside a spare group")
                net = f"spare_{group.group(1)}_low" if net == "low" else f"meco_{group.group(1)}_high"
                if net.endswith("_high"):
                    cells[f"spare_{group.group(1)}_tiehix1_0"][1]["H"] = [net]
            cells[instance][1][pin] = [net]
        if register:
            renamed[instance] = register
    return renamed


def simulate(netlist, functions, sources):
    """Values of every net, with sources a function (kind, key) -> value."""
    values = {"1'b0": 0, "1'b1": MASK}
    pending = []
    registers = {}
    for name in netlist.inputs:
        values[name] = HELD.get(name.split("[")[0], None)
        if values[name] is None:
            values[name] = sources(("input", name))
        elif values[name]:
            values[name] = MASK
    for master, name, pins in netlist.cells:
        cell_functions = functions.get(master)
        if cell_functions is None:
            sys.exit(f"no Liberty function for {master} ({name})")
        if any(function and "IQ" in function for function in cell_functions.values()):
            if "QN" not in pins or "D" not in pins:
                continue
            state = sources(("register", name))
            registers[name] = pins
            values[pins["QN"][0]] = MASK ^ state
            continue
        if master.startswith("TIEHI"):
            if "H" in pins:
                values[pins["H"][0]] = MASK
            continue
        if master.startswith("TIELO"):
            if "L" in pins:
                values[pins["L"][0]] = 0
            continue
        if master.startswith("ICG"):
            if "GCLK" in pins:
                values[pins["GCLK"][0]] = sources(("clock", name))
            continue
        if any(cell_functions[pin] is None for pin in cell_functions):
            # macro outputs are sources, bit 0 last in a concatenation
            for pin, nets in pins.items():
                if pin in cell_functions:
                    for index, net in enumerate(nets):
                        values[net] = sources(("macro", name, pin, len(nets) - 1 - index))
            continue
        combinational = {pin: compile_function(cell_functions[pin]) for pin in cell_functions}
        if any(entry[0] is None for entry in combinational.values()):
            sys.exit(f"{master} ({name}): a sequential function the simulation does not know")
        pending.append((master, name, pins, combinational))

    # Macro outputs by direction from the netlist: nets no cell drives
    driven = set(values)
    for _, _, pins, combinational in pending:
        for pin in combinational:
            driven.update(pins.get(pin, []))
    for left, right in netlist.aliases:
        driven.add(left)

    order = []
    readers = {}
    waiting = {}
    for index, (master, name, pins, combinational) in enumerate(pending):
        needed = set()
        for pin, nets in pins.items():
            if pin in combinational:
                continue
            for net in nets:
                if net not in values:
                    needed.add(net)
        waiting[index] = needed
        for net in needed:
            readers.setdefault(net, []).append(index)
    alias_of = {}
    for left, right in netlist.aliases:
        alias_of.setdefault(right, []).append(left)

    ready = [index for index, needed in waiting.items() if not needed]
    settled = set(values)

    def settle(net):
        stack = [net]
        while stack:
            current = stack.pop()
            for left in alias_of.get(current, []):
                if left not in values:
                    values[left] = values[current]
                    stack.append(left)
            for index in readers.get(current, []):
                waiting[index].discard(current)
                if not waiting[index]:
                    ready.append(index)

    for net in list(values):
        settle(net)
    unknown_sources = 0
    while True:
        while ready:
            index = ready.pop()
            master, name, pins, combinational = pending[index]
            if all(pins[pin][0] in values for pin in combinational if pin in pins):
                continue
            for pin, (function, names) in combinational.items():
                if pin not in pins:
                    continue
                arguments = [values[pins[argument][0]] if argument in pins else 0 for argument in names]
                values[pins[pin][0]] = function(*arguments)
                settle(pins[pin][0])
        blocked = [index for index, needed in waiting.items() if needed]
        if not blocked:
            break
        # a net nothing drives (macro output): a source of its own
        net = sorted(waiting[blocked[0]])[0]
        values[net] = sources(("net", net))
        unknown_sources += 1
        settle(net)
    return values, registers, unknown_sources


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--targets", help="Python file whose TARGETS maps names to functions of register states")
    parser.add_argument("--patch", help="spare-cell patch applied to the old netlist before the comparison")
    arguments = parser.parse_args()

    functions = read_functions(arguments.liberty)
    for macro in ("fakeram_256x64", "fakeregfile_64x64"):
        functions.setdefault(macro, {})

    generator = numpy.random.default_rng(arguments.seed)
    cache = {}

    def sources(key):
        # macros and undriven nets are keyed by name, so both netlists see the same value
        if key not in cache:
            value = 0
            for block, bias in enumerate(BIASES):
                bits = generator.random(BLOCK) < bias
                chunk = int.from_bytes(numpy.packbits(bits, bitorder="little").tobytes(), "little")
                value |= chunk << (block * BLOCK)
            cache[key] = value
        return cache[key]

    old = Netlist(arguments.old)
    new = Netlist(arguments.new)
    renamed = {}
    if arguments.patch:
        renamed = apply_patch(old, arguments.patch)
    # a reused spare flop takes the state of the register it implements
    def old_sources(key):
        if key[0] == "register" and key[1] in renamed:
            return sources(("register", renamed[key[1]]))
        return sources(key)

    old_values, old_registers, old_unknown = simulate(old, functions, old_sources)
    new_values, new_registers, new_unknown = simulate(new, functions, sources)
    for spare, register in renamed.items():
        old_registers[register] = old_registers.pop(spare)

    lines = [f"old netlist {arguments.old}: {len(old.cells)} cells, {len(old_registers)} registers",
             f"new netlist {arguments.new}: {len(new.cells)} cells, {len(new_registers)} registers",
             f"patterns {WIDTH}, seed {arguments.seed}", ""]

    # Changed registers
    changed = []
    for name, pins in sorted(new_registers.items()):
        new_next = new_values[pins["D"][0]]
        if name not in old_registers:
            changed.append((name, "new register"))
            continue
        old_next = old_values[old_registers[name]["D"][0]]
        if old_next != new_next:
            changed.append((name, f"next state differs in {bin(old_next ^ new_next).count('1')} patterns"))
    missing = sorted(set(old_registers) - set(new_registers))
    lines.append(f"changed registers {len(changed)}")
    lines += [f"  {name}: {why}" for name, why in changed]
    lines.append(f"registers of the old netlist only {len(missing)}")
    lines += [f"  {name}" for name in missing[:40]]
    lines.append("")

    # Old nets by signature
    by_value = {}
    for net, value in old_values.items():
        by_value.setdefault(value, []).append(net)
    drivers = {}
    for master, name, pins in old.cells:
        for pin, nets in pins.items():
            if pin in functions.get(master, {}) or pin in ("QN", "GCLK"):
                for net in nets:
                    drivers[net] = f"{name} ({master})"
    new_drivers = {}
    new_inputs = {}
    for master, name, pins in new.cells:
        outputs = [pin for pin in pins if pin in functions.get(master, {}) or pin in ("QN", "GCLK")]
        for pin in outputs:
            for net in pins[pin]:
                new_drivers[net] = (master, name, pins)

    # Fan-in cones of the changed registers in the new netlist, to registers and inputs
    lines.append("cones of the changed registers in the new netlist")
    for register, _ in changed:
        lines.append(f"register {register}")
        start = new_registers[register]["D"][0]
        seen = set()
        stack = [(start, 0)]
        while stack:
            net, depth = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            value = new_values.get(net)
            equal = by_value.get(value, [])
            inverse = by_value.get(MASK ^ value, []) if value is not None else []
            driver = new_drivers.get(net)
            driver_text = f"{driver[1]} ({driver[0]})" if driver else "source"
            ones = bin(value).count("1") if value is not None else -1
            match_text = "; ".join([f"= {n} [{drivers.get(n, 'source')}]" for n in equal[:3]] +
                                   [f"~ {n} [{drivers.get(n, 'source')}]" for n in inverse[:3]])
            lines.append(f"  {'  ' * depth}{net} <- {driver_text}, ones {ones}: {match_text or 'NO MATCH'}")
            if equal or inverse:
                continue
            if driver and not driver[0].startswith(("DFF", "SDF", "ICG")):
                for pin, nets in driver[2].items():
                    if pin in functions.get(driver[0], {}):
                        continue
                    for input_net in nets:
                        stack.append((input_net, depth + 1))
        lines.append("")
    # Named targets, functions of the register states
    if arguments.targets:
        scope = {"numpy": numpy}
        with open(arguments.targets) as handle:
            exec(compile(handle.read(), arguments.targets, "exec"), scope)
        registers_by_name = {name.split("$")[0]: name for name in new_registers}

        def state(register):
            key = ("register", registers_by_name[register])
            value = sources(key)
            bits = numpy.frombuffer(value.to_bytes(WIDTH // 8, "little"), dtype=numpy.uint8)
            return numpy.unpackbits(bits, bitorder="little").astype(numpy.int64)

        lines.append("targets")
        for target, function in scope["TARGETS"].items():
            bits = numpy.asarray(function(state)).astype(bool)
            value = int.from_bytes(numpy.packbits(bits, bitorder="little").tobytes(), "little")
            equal = by_value.get(value, [])
            inverse = by_value.get(MASK ^ value, [])
            new_equal = [net for net, other in new_values.items() if other == value][:3]
            match_text = "; ".join([f"= {n} [{drivers.get(n, 'source')}]" for n in equal[:60]] +
                                   [f"~ {n} [{drivers.get(n, 'source')}]" for n in inverse[:60]])
            lines.append(f"  {target}, ones {int(bits.sum())}: {match_text or 'NO MATCH'}; new netlist: {new_equal or 'none'}")
        lines.append("")
    lines.append(f"undriven nets taken as sources: old {old_unknown}, new {new_unknown}")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:20]))


if __name__ == "__main__":
    main()
