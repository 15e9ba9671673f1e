#!/usr/bin/env python3
"""Congestion map of a global route, from its guides and the DEF of the same database."""

import argparse
import bisect
import os
import re
import struct
import sys
import time
import zlib

ROUTING_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
MACRO_PREFIXES = ("fakeram", "fakeregfile")

# Colour scale from empty to full, held at red beyond 1.0
COLOUR_STOPS = [
    (0.0, (25, 45, 150)),
    (0.4, (30, 170, 70)),
    (0.7, (235, 215, 40)),
    (1.0, (215, 30, 30)),
]
MACRO_GREY = (170, 170, 170)
BACKGROUND = (255, 255, 255)
TEXT_COLOUR = (0, 0, 0)

# Digits for the legend, 3 by 5 pixels, rows from the top
GLYPHS = {
    "0": ["111", "101", "101", "101", "111"],
    "1": ["010", "110", "010", "010", "111"],
    "2": ["111", "001", "111", "100", "111"],
    "5": ["111", "100", "111", "001", "111"],
    "7": ["111", "001", "010", "010", "010"],
    ".": ["000", "000", "000", "000", "010"],
}


def parse_arguments():
    platform_lef = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--guide", required=True, help="global-route guides (write_guides)")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the same database")
    parser.add_argument("--png", required=True, help="picture to write")
    parser.add_argument("--report", required=True, help="text report to write")
    parser.add_argument("--adjustment", action="append", default=[],
                        help="capacity adjustment, either for every layer (0.25) or for one (M2=0.45)")
    parser.add_argument("--tech-lef", default=os.path.join(platform_lef, "asap7_tech_1x_201209.lef"),
                        help="technology LEF, for the preferred directions")
    parser.add_argument("--macro-lef", action="append",
                        help="macro LEF, for macro sizes (default: the kit's fakeram and fakeregfile LEFs)")
    parser.add_argument("--measure", choices=("cover", "edge"), default="cover",
                        help="nets per cell: every net with a guide in the cell (cover), or the nets "
                             "crossing the cell's busier edge along the preferred direction (edge)")
    parser.add_argument("--pixels-per-cell", type=int, default=0,
                        help="picture scale (default: about 900 pixels across)")
    arguments = parser.parse_args()
    if arguments.macro_lef is None:
        arguments.macro_lef = [os.path.join(platform_lef, name)
                               for name in ("fakeram_256x64.lef", "fakeregfile_64x64.lef")]
    return arguments


def layer_adjustments(options):
    adjustments = {layer: 0.0 for layer in ROUTING_LAYERS}
    for option in options:
        if "=" in option:
            layer, value = option.split("=", 1)
            if layer not in adjustments:
                sys.exit(f"congestion: --adjustment names an unknown layer: {layer}")
            adjustments[layer] = float(value)
        else:
            for layer in adjustments:
                adjustments[layer] = float(option)
    for layer, value in adjustments.items():
        if not 0.0 <= value < 1.0:
            sys.exit(f"congestion: adjustment for {layer} must lie in [0, 1): {value}")
    return adjustments


# LEF: preferred directions and macro sizes

def read_directions(path):
    directions = {}
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER" and words[-1] != ";":
                layer = words[1]
            elif words[:1] == ["DIRECTION"] and layer is not None:
                directions.setdefault(layer, words[1])
            elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
                layer = None
    missing = [layer for layer in ROUTING_LAYERS if layer not in directions]
    if missing:
        sys.exit(f"congestion: {path} gives no direction for {' '.join(missing)}")
    return directions


def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"] and len(words) == 2:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro is not None:
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    return sizes


# DEF: header, tracks and macro components

def read_def(path, macro_sizes):
    design = {"units": 1000, "die": None, "gcell": {"X": [], "Y": []}, "tracks": {}, "macros": []}
    statement = ""
    in_components = False
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not stripped:
                continue
            if not in_components:
                words = stripped.split()
                keyword = words[0]
                if keyword in ("PINS", "SPECIALNETS", "NETS"):
                    break
                if keyword == "COMPONENTS":
                    in_components = True
                elif keyword == "UNITS":
                    design["units"] = int(words[3])
                elif keyword == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    xs = numbers[0::2]
                    ys = numbers[1::2]
                    design["die"] = (min(xs), min(ys), max(xs), max(ys))
                elif keyword == "GCELLGRID":
                    design["gcell"][words[1]].append((int(words[2]), int(words[4]), int(words[6])))
                elif keyword == "TRACKS":
                    layers = words[words.index("LAYER") + 1:-1]
                    start, count, step = int(words[2]), int(words[4]), int(words[6])
                    for layer in layers:
                        positions = design["tracks"].setdefault((layer, words[1]), set())
                        positions.update(range(start, start + count * step, step))
                continue

            # Components until END COMPONENTS
            if stripped.startswith("END COMPONENTS"):
                break
            statement = statement + " " + stripped if statement else stripped
            if not stripped.endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if len(words) < 3 or not words[2].startswith(MACRO_PREFIXES):
                continue
            master = words[2]
            if master not in macro_sizes:
                sys.exit(f"congestion: no LEF size for macro master {master}")
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    x, y, orientation = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                    break
            else:
                continue
            width, height = (round(size * design["units"]) for size in macro_sizes[master])
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            design["macros"].append((words[1], master, (x, y, x + width, y + height)))

    if design["die"] is None:
        sys.exit(f"congestion: {path} has no DIEAREA")
    if not design["gcell"]["X"] or not design["gcell"]["Y"]:
        sys.exit(f"congestion: {path} has no GCELLGRID (write the DEF after global routing)")
    return design


def cell_boundaries(patterns, low, high):
    # The router stretches the last cell to the die edge rather than leave a sliver.
    lines = set()
    for start, count, step in patterns:
        lines.update(range(start, start + count * step, step))
    inside = sorted(line for line in lines if low < line < high)
    return [low] + inside + [high]


# Guides: nets per cell and layer

def count_guides(path, x_bounds, y_bounds, directions):
    columns = len(x_bounds) - 1
    rows = len(y_bounds) - 1
    cells = columns * rows
    x_lines = set(x_bounds)
    y_lines = set(y_bounds)
    covers = {layer: [0] * cells for layer in ROUTING_LAYERS}
    crossings = {layer: [0] * cells for layer in ROUTING_LAYERS}
    cell_owner = {layer: [-1] * cells for layer in ROUTING_LAYERS}
    edge_owner = {layer: [-1] * cells for layer in ROUTING_LAYERS}
    totals = {"nets": 0, "boxes": 0, "off grid": 0}
    net_index = -1

    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 5:
                layer = words[4]
                if layer not in covers:
                    continue
                totals["boxes"] += 1
                x_low, y_low, x_high, y_high = (int(word) for word in words[:4])
                if not (x_low in x_lines and x_high in x_lines and y_low in y_lines and y_high in y_lines):
                    totals["off grid"] += 1
                first_column = max(bisect.bisect_right(x_bounds, x_low) - 1, 0)
                first_row = max(bisect.bisect_right(y_bounds, y_low) - 1, 0)
                last_column = min(max(bisect.bisect_left(x_bounds, x_high) - 1, first_column), columns - 1)
                last_row = min(max(bisect.bisect_left(y_bounds, y_high) - 1, first_row), rows - 1)

                # Cells covered, once per net
                layer_covers = covers[layer]
                owner = cell_owner[layer]
                for row in range(first_row, last_row + 1):
                    base = row * columns
                    for cell in range(base + first_column, base + last_column + 1):
                        if owner[cell] != net_index:
                            owner[cell] = net_index
                            layer_covers[cell] += 1

                # Edges crossed inside the box along the preferred direction, once per net.
                # Boxes that only touch are not joined by a wire, so they cross nothing.
                layer_crossings = crossings[layer]
                owner = edge_owner[layer]
                if directions[layer] == "HORIZONTAL":
                    edge_rows = range(first_row, last_row + 1)
                    edge_columns = range(first_column, last_column)
                else:
                    edge_rows = range(first_row, last_row)
                    edge_columns = range(first_column, last_column + 1)
                for row in edge_rows:
                    base = row * columns
                    for column in edge_columns:
                        cell = base + column
                        if owner[cell] != net_index:
                            owner[cell] = net_index
                            layer_crossings[cell] += 1
            elif words == ["("]:
                net_index += 1
                totals["nets"] += 1
    return covers, crossings, totals


def edge_load(crossings, columns, rows, horizontal):
    # Each cell takes the busier of its two edges along the preferred direction.
    load = list(crossings)
    step = 1 if horizontal else columns
    for cell in range(columns * rows):
        if horizontal and cell % columns == 0:
            continue
        if cell >= step and crossings[cell - step] > load[cell]:
            load[cell] = crossings[cell - step]
    return load


def track_capacity(design, layer, direction, bounds, adjustment):
    axis = "Y" if direction == "HORIZONTAL" else "X"
    positions = sorted(design["tracks"].get((layer, axis), ()))
    if not positions:
        sys.exit(f"congestion: the DEF has no {axis} tracks on {layer}")
    capacity = []
    for low, high in zip(bounds, bounds[1:]):
        tracks = bisect.bisect_left(positions, high) - bisect.bisect_left(positions, low)
        capacity.append(tracks * (1.0 - adjustment))
    return capacity


def percentile(sorted_values, fraction):
    if not sorted_values:
        return 0.0
    index = min(len(sorted_values) - 1, int(round(fraction * (len(sorted_values) - 1))))
    return sorted_values[index]


# Picture

def colour_of(ratio):
    if ratio >= COLOUR_STOPS[-1][0]:
        return COLOUR_STOPS[-1][1]
    for (low, low_colour), (high, high_colour) in zip(COLOUR_STOPS, COLOUR_STOPS[1:]):
        if ratio <= high:
            weight = (max(ratio, low) - low) / (high - low)
            return tuple(round(a + (b - a) * weight) for a, b in zip(low_colour, high_colour))
    return COLOUR_STOPS[-1][1]


def write_png(path, width, height, pixels):
    rows = bytearray()
    for row in range(height):
        rows.append(0)
        rows.extend(pixels[row * width * 3:(row + 1) * width * 3])

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xffffffff)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"IDAT", zlib.compress(bytes(rows), 9)))
        handle.write(chunk(b"IEND", b""))


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(BACKGROUND * (width * height))

    def fill(self, x_low, y_low, x_high, y_high, colour):
        x_low, x_high = max(x_low, 0), min(x_high, self.width)
        y_low, y_high = max(y_low, 0), min(y_high, self.height)
        if x_low >= x_high:
            return
        span = bytes(colour) * (x_high - x_low)
        for y in range(y_low, y_high):
            start = (y * self.width + x_low) * 3
            self.pixels[start:start + len(span)] = span

    def frame(self, x_low, y_low, x_high, y_high, colour, thickness):
        self.fill(x_low, y_low, x_high, y_low + thickness, colour)
        self.fill(x_low, y_high - thickness, x_high, y_high, colour)
        self.fill(x_low, y_low, x_low + thickness, y_high, colour)
        self.fill(x_high - thickness, y_low, x_high, y_high, colour)

    def text(self, x, y, string, scale, colour):
        for character in string:
            glyph = GLYPHS[character]
            for glyph_row, bits in enumerate(glyph):
                for glyph_column, bit in enumerate(bits):
                    if bit == "1":
                        left = x + glyph_column * scale
                        top = y + glyph_row * scale
                        self.fill(left, top, left + scale, top + scale, colour)
            x += 4 * scale


def draw_picture(path, worst, design, x_bounds, y_bounds, pixels_per_cell):
    columns = len(x_bounds) - 1
    rows = len(y_bounds) - 1
    if pixels_per_cell <= 0:
        pixels_per_cell = max(1, 900 // columns)
    map_width = columns * pixels_per_cell
    map_height = rows * pixels_per_cell
    margin = 10
    legend_height = 40
    canvas = Canvas(map_width + 2 * margin, map_height + 2 * margin + legend_height)

    # Cells, north at the top
    for row in range(rows):
        top = margin + (rows - 1 - row) * pixels_per_cell
        for column in range(columns):
            left = margin + column * pixels_per_cell
            canvas.fill(left, top, left + pixels_per_cell, top + pixels_per_cell,
                        colour_of(worst[row * columns + column]))

    # Macro outlines
    die_x_low, die_y_low, die_x_high, die_y_high = design["die"]
    x_scale = map_width / (die_x_high - die_x_low)
    y_scale = map_height / (die_y_high - die_y_low)
    for _, _, (x_low, y_low, x_high, y_high) in design["macros"]:
        left = margin + round((x_low - die_x_low) * x_scale)
        right = margin + round((x_high - die_x_low) * x_scale)
        top = margin + map_height - round((y_high - die_y_low) * y_scale)
        bottom = margin + map_height - round((y_low - die_y_low) * y_scale)
        canvas.frame(left, top, right, bottom, MACRO_GREY, 2)

    # Legend: colour bar from 0 to 1.0 with ticks
    bar_left = margin
    bar_width = min(300, map_width)
    bar_top = margin + map_height + 8
    for offset in range(bar_width):
        canvas.fill(bar_left + offset, bar_top, bar_left + offset + 1, bar_top + 10,
                    colour_of(offset / (bar_width - 1)))
    for value, label in ((0.0, "0"), (0.5, "0.5"), (0.75, "0.75"), (1.0, "1.0")):
        x = bar_left + round(value * (bar_width - 1))
        canvas.fill(x, bar_top + 10, x + 1, bar_top + 14, TEXT_COLOUR)
        label_width = (4 * len(label) - 1) * 2
        label_left = min(max(x - label_width // 2, 0), canvas.width - label_width)
        canvas.text(label_left, bar_top + 16, label, 2, TEXT_COLOUR)

    write_png(path, canvas.width, canvas.height, canvas.pixels)
    return canvas.width, canvas.height


# Report

def main():
    arguments = parse_arguments()
    started = time.time()
    adjustments = layer_adjustments(arguments.adjustment or ["0.25"])
    directions = read_directions(arguments.tech_lef)
    macro_sizes = read_macro_sizes(arguments.macro_lef)

    design = read_def(arguments.def_file, macro_sizes)
    die_x_low, die_y_low, die_x_high, die_y_high = design["die"]
    x_bounds = cell_boundaries(design["gcell"]["X"], die_x_low, die_x_high)
    y_bounds = cell_boundaries(design["gcell"]["Y"], die_y_low, die_y_high)
    columns = len(x_bounds) - 1
    rows = len(y_bounds) - 1
    cells = columns * rows
    def_seconds = time.time() - started

    covers, crossings, totals = count_guides(arguments.guide, x_bounds, y_bounds, directions)
    if totals["boxes"] == 0:
        sys.exit(f"congestion: {arguments.guide} has no guides on {ROUTING_LAYERS[0]} to {ROUTING_LAYERS[-1]}")
    # Guides from another database do not line up with this DEF's cell grid.
    if totals["off grid"] > 0.01 * totals["boxes"]:
        sys.exit(f"congestion: {totals['off grid']} of {totals['boxes']} guides miss the DEF's cell grid; "
                 f"the guides and the DEF must come from the same database")
    guide_seconds = time.time() - started - def_seconds

    # Ratio per cell and layer
    ratios = {}
    used = {}
    capacity_totals = {}
    for layer in ROUTING_LAYERS:
        horizontal = directions[layer] == "HORIZONTAL"
        per_line = track_capacity(design, layer, directions[layer], y_bounds if horizontal else x_bounds,
                                  adjustments[layer])
        if arguments.measure == "edge":
            used[layer] = edge_load(crossings[layer], columns, rows, horizontal)
        else:
            used[layer] = covers[layer]
        layer_ratios = []
        total = 0.0
        for row in range(rows):
            for column in range(columns):
                capacity = per_line[row] if horizontal else per_line[column]
                total += capacity
                nets = used[layer][row * columns + column]
                layer_ratios.append(nets / capacity if capacity > 0 else float(nets))
        ratios[layer] = layer_ratios
        capacity_totals[layer] = total

    worst = [max(ratios[layer][cell] for layer in ROUTING_LAYERS) for cell in range(cells)]
    width, height = draw_picture(arguments.png, worst, design, x_bounds, y_bounds, arguments.pixels_per_cell)

    units = design["units"]
    measure_text = {
        "cover": "nets whose guides cover the cell",
        "edge": "nets crossing the busier of the cell's two edges along the preferred direction",
    }[arguments.measure]
    lines = [
        f"Congestion from {arguments.guide}",
        f"DEF {arguments.def_file}: die {(die_x_high - die_x_low) / units:.2f} by "
        f"{(die_y_high - die_y_low) / units:.2f} um, {columns} by {rows} routing cells, "
        f"{len(design['macros'])} macros",
        f"Guides: {totals['nets']} nets, {totals['boxes']} boxes on {ROUTING_LAYERS[0]} to {ROUTING_LAYERS[-1]}, "
        f"{totals['off grid']} off the cell grid",
        f"Ratio: {measure_text}, over the tracks crossing it in the preferred direction less the adjustment",
        "",
        f"{'layer':<6}{'dir':<4}{'adjust':>7}{'tracks':>8}{'mean':>8}{'p99':>8}{'over 1.0':>10}"
        f"{'covered':>10}{'demand':>10}{'usage %':>9}",
    ]
    for layer in ROUTING_LAYERS:
        ordered = sorted(ratios[layer])
        mean = sum(ordered) / cells
        over = sum(1 for value in ordered if value > 1.0)
        demand = sum(crossings[layer])
        lines.append(f"{layer:<6}{directions[layer][0]:<4}{adjustments[layer]:>7.2f}"
                     f"{capacity_totals[layer] / cells:>8.2f}{mean:>8.3f}{percentile(ordered, 0.99):>8.3f}"
                     f"{over:>10}{sum(covers[layer]):>10}{demand:>10}"
                     f"{100.0 * demand / capacity_totals[layer]:>9.2f}")
    lines.append(f"{'worst':<6}{'':<4}{'':>7}{'':>8}{sum(worst) / cells:>8.3f}"
                 f"{percentile(sorted(worst), 0.99):>8.3f}{sum(1 for value in worst if value > 1.0):>10}")
    lines.append("")
    lines.append("Tracks is the mean per cell after the adjustment. Mean, p99 and over 1.0 are taken over every")
    lines.append("cell of the die. Covered counts each cell that a net's guides touch, and demand counts the cell")
    lines.append("edges that a net crosses along the preferred direction, as the router does. Usage is demand over")
    lines.append("tracks. The router's own usage is higher because it also takes out the tracks under macros,")
    lines.append("rails and straps.")
    lines.append("")

    # Ten worst cells
    lines.append("Ten worst cells")
    lines.append(f"{'column':>7}{'row':>5}  {'x um':>15}  {'y um':>15}  {'layer':<6}{'nets':>5}{'tracks':>8}"
                 f"{'ratio':>7}")
    ranked = sorted(range(cells), key=lambda cell: worst[cell], reverse=True)[:10]
    for cell in ranked:
        row, column = divmod(cell, columns)
        layer = max(ROUTING_LAYERS, key=lambda name: ratios[name][cell])
        nets = used[layer][cell]
        tracks = nets / ratios[layer][cell] if ratios[layer][cell] else 0.0
        x_range = f"{x_bounds[column] / units:.2f}-{x_bounds[column + 1] / units:.2f}"
        y_range = f"{y_bounds[row] / units:.2f}-{y_bounds[row + 1] / units:.2f}"
        lines.append(f"{column:>7}{row:>5}  {x_range:>15}  {y_range:>15}  {layer:<6}{nets:>5}{tracks:>8.2f}"
                     f"{ratios[layer][cell]:>7.2f}")
    lines.append("")
    lines.append(f"Picture {arguments.png} ({width} by {height} pixels): worst ratio of {ROUTING_LAYERS[0]} to "
                 f"{ROUTING_LAYERS[-1]} per cell, north up, blue when empty through green (0.4) and yellow (0.7) "
                 f"to red at 1.0 and over. Grey outlines are the macros.")
    lines.append(f"Read the DEF in {def_seconds:.1f} s and the guides in {guide_seconds:.1f} s.")

    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
