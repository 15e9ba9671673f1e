#!/usr/bin/env python3
"""Wiring of the changed nets from the routing session, spliced into the patched DEF.

    eco/splice_def.py --patched A.def --routed B.def --changed NETS.txt --out C.def

Every changed net's entry in the NETS section of A is replaced by its entry in
B, which must connect the same pins. No other line of A changes.
"""
import argparse
import re
import sys


def net_entries(lines):
    """Start and end line of each entry of the NETS section, by net name."""
    entries = {}
    inside = False
    start = None
    name = None
    for number, line in enumerate(lines):
        stripped = line.strip()
        if re.match(r"NETS \d+ ;", stripped):
            inside = True
            continue
        if not inside:
            continue
        if stripped == "END NETS":
            break
        if stripped.startswith("- ") and start is None:
            start = number
            name = stripped.split()[1]
        if start is not None and stripped.endswith(";"):
            entries[name] = (start, number)
            start = None
    if not inside:
        sys.exit("no NETS section")
    return entries


def pins(lines, span):
    text = " ".join(lines[span[0]:span[1] + 1])
    text = text.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.patched) as handle:
        patched = handle.read().split("\n")
    with open(arguments.routed) as handle:
        routed = handle.read().split("\n")
    with open(arguments.changed) as handle:
        changed = handle.read().split()

    patched_entries = net_entries(patched)
    routed_entries = net_entries(routed)
    replacements = {}
    for name in changed:
        if name not in patched_entries:
            sys.exit(f"{name}: not in the NETS section of {arguments.patched}")
        if name not in routed_entries:
            sys.exit(f"{name}: not routed in {arguments.routed}")
        if pins(patched, patched_entries[name]) != pins(routed, routed_entries[name]):
            sys.exit(f"{name}: the routed entry connects other pins")
        start, end = routed_entries[name]
        if not any("ROUTED" in line for line in routed[start:end + 1]):
            sys.exit(f"{name}: no wiring in {arguments.routed}")
        replacements[patched_entries[name][0]] = (patched_entries[name][1], routed[start:end + 1])

    out = []
    number = 0
    while number < len(patched):
        if number in replacements:
            end, lines = replacements[number]
            out.extend(lines)
            number = end + 1
            continue
        out.append(patched[number])
        number += 1
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"spliced {len(replacements)} nets into {arguments.out}")


if __name__ == "__main__":
    main()
