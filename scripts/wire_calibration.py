#!/usr/bin/env python3
"""Wire resistance and capacitance per micron, fitted from a routed DEF and its SPEF.

Per net: routed length on each layer and vias per cut layer from the DEF, total
capacitance (ground and coupling) and the sum of resistances from the SPEF.
A least-squares fit over all signal nets gives capacitance and resistance per
micron by layer; the ratio of routed length to the bounding box of the routing
(close to HPWL) gives the detour factor for placement estimates.
"""

import argparse
import re
import sys

import numpy as np

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CUTS = ["V1", "V2", "V3", "V4", "V5", "V6"]


def read_def(path):
    nets = {}
    clock_nets = set()
    with open(path) as handle:
        text = handle.read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    body = text[start:end]
    for record in body.split(";")[1:]:
        tokens = record.split()
        if len(tokens) < 2 or tokens[0] != "-":
            continue
        name = tokens[1]
        if "+ USE CLOCK" in record:
            clock_nets.add(name)
        lengths = dict.fromkeys(LAYERS, 0.0)
        vias = dict.fromkeys(CUTS, 0)
        xs, ys = [], []
        for segment in re.split(r"\b(?:ROUTED|NEW)\b", record)[1:]:
            parts = segment.split()
            if not parts or parts[0] not in LAYERS:
                continue
            layer = parts[0]
            points = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)", segment)
            last = None
            coordinates = []
            for x, y in points:
                if last is None:
                    point = (int(x), int(y))
                else:
                    point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                coordinates.append(point)
                last = point
            for a, b in zip(coordinates, coordinates[1:]):
                lengths[layer] += (abs(a[0] - b[0]) + abs(a[1] - b[1])) / 1000.0
            for x, y in coordinates:
                xs.append(x)
                ys.append(y)
            via = re.search(r"\)\s+(\S+)\s*$", segment.strip())
            if via and not via.group(1).startswith("("):
                match = re.match(r"VIA(\d)(\d)", via.group(1))
                if match:
                    vias["V%s" % match.group(1)] += 1
        if xs:
            box = (max(xs) - min(xs) + max(ys) - min(ys)) / 1000.0
            nets[name] = (lengths, vias, box)
    return nets, clock_nets


def read_spef(path):
    names = {}
    caps = {}
    resistance = {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*") and " " in line and not line.startswith("*PORTS") and not line.startswith("*D_NET"):
                    key, value = line.split(None, 1)
                    names[key] = value.strip().replace("\\", "")
                    continue
                if line.strip() == "":
                    continue
                section = None
            if line.startswith("*D_NET"):
                _, key, total = line.split()
                current = names.get(key, key)
                caps[current] = float(total) * 1000.0
                resistance[current] = 0.0
                section = "net"
                continue
            if line.startswith("*RES"):
                section = "res"
                continue
            if line.startswith("*END"):
                section = None
                current = None
                continue
            if section == "res" and current is not None:
                parts = line.split()
                if len(parts) == 4:
                    resistance[current] += float(parts[3])
    return caps, resistance


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    nets, clock_nets = read_def(arguments.def_file)
    caps, resistance = read_spef(arguments.spef)
    rows = []
    for name, (lengths, vias, box) in nets.items():
        key = name.replace("\\", "")
        if key not in caps or key in ("VDD", "VSS"):
            continue
        total = sum(lengths.values())
        if total < 1.0:
            continue
        rows.append((key, lengths, vias, box, caps[key], resistance[key], name in clock_nets))
    if len(rows) < 1000:
        sys.exit("too few nets matched between DEF and SPEF: %d" % len(rows))

    signal = [row for row in rows if not row[6]]
    length_matrix = np.array([[row[1][layer] for layer in LAYERS[1:]] for row in signal])
    via_matrix = np.array([[row[2][cut] for cut in CUTS] for row in signal], dtype=float)
    cap_vector = np.array([row[4] for row in signal])
    res_vector = np.array([row[5] for row in signal])

    cap_fit, *_ = np.linalg.lstsq(length_matrix, cap_vector, rcond=None)
    res_fit, *_ = np.linalg.lstsq(np.hstack([length_matrix, via_matrix]), res_vector, rcond=None)
    res_fit_wire = res_fit[: len(LAYERS) - 1]
    res_fit_via = res_fit[len(LAYERS) - 1:]

    routed = length_matrix.sum(axis=1)
    boxes = np.array([row[3] for row in signal])
    layer_share = length_matrix.sum(axis=0) / routed.sum()
    mean_cap = float(cap_vector.sum() / routed.sum())
    mean_res_wire = float((length_matrix.sum(axis=0) * res_fit_wire).sum() / routed.sum())
    mean_res_all = float(res_vector.sum() / routed.sum())
    residual = cap_vector - length_matrix @ cap_fit
    long_nets = routed > 50.0

    with open(arguments.report, "w") as out:
        out.write("Wire calibration from %s and %s\n" % (arguments.def_file, arguments.spef))
        out.write("Written by scripts/wire_calibration.py. Signal nets of 1 um or more: %d\n\n" % len(signal))
        out.write("%-6s %12s %8s %14s %14s\n" % ("layer", "length_um", "share", "cap_fF_per_um", "res_ohm_per_um"))
        for index, layer in enumerate(LAYERS[1:]):
            out.write("%-6s %12.0f %7.1f%% %14.4f %14.2f\n" % (
                layer, length_matrix[:, index].sum(), 100 * layer_share[index], cap_fit[index], res_fit_wire[index]))
        out.write("\n%-6s %10s %12s\n" % ("cut", "count", "res_ohm"))
        for index, cut in enumerate(CUTS):
            out.write("%-6s %10d %12.2f\n" % (cut, via_matrix[:, index].sum(), res_fit_via[index]))
        out.write("\nrouted signal wire                %10.1f mm\n" % (routed.sum() / 1000))
        out.write("routing bounding boxes (HPWL)     %10.1f mm\n" % (boxes.sum() / 1000))
        out.write("routed / HPWL, all nets           %10.3f\n" % (routed.sum() / boxes.sum()))
        out.write("routed / HPWL, nets over 50 um    %10.3f  (%d nets)\n" % (
            routed[long_nets].sum() / boxes[long_nets].sum(), long_nets.sum()))
        out.write("mean capacitance per routed um    %10.4f fF\n" % mean_cap)
        out.write("mean wire resistance per routed um %9.2f ohm (fit, vias apart)\n" % mean_res_wire)
        out.write("mean resistance per routed um     %10.2f ohm (vias included)\n" % mean_res_all)
        out.write("capacitance fit residual, rms     %10.3f fF\n" % float(np.sqrt((residual ** 2).mean())))
        out.write("vias per routed um                %10.3f\n" % (via_matrix.sum() / routed.sum()))
    print(open(arguments.report).read())


if __name__ == "__main__":
    main()
