#!/usr/bin/env python3
"""Release figures of every revision from one build folder, and the table that compares releases."""
import argparse
import json
import pathlib
import re
import sys

CORNERS = ("SS", "FF")
REVISIONS = ("base", "eco", "meco")


def fail(message):
    sys.exit(f"release_figures: {message}")


def read_summary(path):
    """Key and value lines of a stage summary, up to the first blank line."""
    figures = {}
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        fail(f"{path} is unreadable: {error}")
    for line in lines:
        if not line.strip():
            break
        parts = line.split()
        if len(parts) != 2:
            fail(f"{path}: line not understood: {line}")
        figures[parts[0]] = parts[1]
    return figures


def read_clock_report(path):
    """Insertion and skew of all core_clk flops at each corner, and the tree's cell counts."""
    figures = {}
    try:
        text = path.read_text()
    except OSError as error:
        fail(f"{path} is unreadable: {error}")
    for corner, label in (("slow", "SS"), ("fast", "FF")):
        match = re.search(rf"^core_clk\s+{corner}\s+all flops\s+\d+\s+([-\d.]+)\s+[-\d.]+\s+[-\d.]+\s+([-\d.]+)",
                          text, re.M)
        if not match:
            fail(f"{path}: no core_clk {corner} row")
        figures[f"tree_insertion_{label}_ps"] = float(match.group(1))
        figures[f"tree_skew_{label}_ps"] = float(match.group(2))
    for key, pattern in (("balance_stages", r"^balance buffers\s+(\d+)"),
                         ("tree_buffers", r"^clock buffers in the final tree\s+(\d+)"),
                         ("tree_hold_buffers", r"^hold buffers\s+(\d+)")):
        match = re.search(pattern, text, re.M)
        figures[key] = int(match.group(1)) if match else 0
    return figures


def read_port_hold(path):
    figures = {}
    try:
        text = path.read_text()
    except OSError as error:
        fail(f"{path} is unreadable: {error}")
    for key in ("worst_input_to_register_ps", "worst_register_to_output_ps"):
        match = re.search(rf"^{key}\s+([-\d.]+)$", text, re.M)
        if not match:
            fail(f"{path}: no {key}")
        figures[key] = float(match.group(1))
    return figures


def read_report(path):
    try:
        data = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        fail(f"{path} is unreadable: {error}")
    figures = data.get("figures")
    if not isinstance(figures, dict):
        fail(f"{path} has no figures")
    verdict = data.get("verdict")
    if verdict is None:
        fail(f"{path} has no verdict")
    result = {"verdict": verdict}
    for corner in CORNERS:
        for check in ("setup", "hold"):
            key = f"{check}_slack_func_{corner}_ns"
            if key not in figures:
                fail(f"{path} lacks {key}")
            result[f"{check}_{corner}_ps"] = figures[key] * 1000.0
    for key in ("power_mw", "ir_drop_pct", "wire_length_um", "period_ns"):
        if key not in figures:
            fail(f"{path} lacks {key}")
        result[key] = figures[key]
    for key in ("clock_latency_ns", "clock_skew_ns", "changed_share"):
        if key in figures:
            result[key] = figures[key]
    return result


def read_changes(path):
    try:
        text = path.read_text()
    except OSError as error:
        fail(f"{path} is unreadable: {error}")
    figures = {}
    for key in ("added", "resized", "vt_swaps", "moved", "removed", "changed"):
        match = re.search(rf"^{key}\s+(\d+)", text, re.M)
        if not match:
            fail(f"{path}: no {key}")
        figures[f"eco_{key}"] = int(match.group(1))
    figures["changed_instances"] = figures["eco_changed"]
    return figures


def collect(build):
    build = pathlib.Path(build)
    figures = {}
    for revision, folder, signoff, stage in (("base", build / "pmu", "pmu", "6_final"),
                                             ("eco", build / "pmu_eco", "pmu_eco", "eco_final")):
        summary = read_summary(folder / "reports" / f"{stage}_summary.rpt")
        parts = {key: int(summary.get(key, 0)) for key in
                 ("cells", "logic_scan_cells", "spare_cells", "hold_buffers", "tree_cells", "repair_cells",
                  "port_buffers")}
        parts["cell_area_um2"] = float(summary["cell_area_um2"])
        entry = dict(parts)
        entry.update(read_port_hold(folder / "reports" / "port_hold_FF.rpt"))
        entry.update(read_report(build / "signoff" / signoff / "report.json"))
        figures[revision] = entry
    figures["base"].update(read_clock_report(build / "pmu" / "reports" / "4_cts_clock.rpt"))
    figures["eco"].update(read_changes(build / "pmu_eco" / "reports" / "changes.rpt"))
    return figures


ROWS = (
    ("placed cells", "cells", "{:,}"),
    ("logic and scan", "logic_scan_cells", "{:,}"),
    ("repair buffers", "repair_cells", "{:,}"),
    ("port buffers", "port_buffers", "{:,}"),
    ("spare cells", "spare_cells", "{:,}"),
    ("hold buffers", "hold_buffers", "{:,}"),
    ("tree cells", "tree_cells", "{:,}"),
    ("cell area (um2)", "cell_area_um2", "{:.1f}"),
    ("insertion, SS / FF (ps)", ("tree_insertion_SS_ps", "tree_insertion_FF_ps"), "{:.1f}"),
    ("flop skew, SS / FF (ps)", ("tree_skew_SS_ps", "tree_skew_FF_ps"), "{:.1f}"),
    ("balance stages", "balance_stages", "{:,}"),
    ("clock latency / skew, sign-off (ps)", ("clock_latency_ns", "clock_skew_ns"), "{:.1f}"),
    ("setup, SS / FF (ps)", ("setup_SS_ps", "setup_FF_ps"), "{:+.1f}"),
    ("hold, SS / FF (ps)", ("hold_SS_ps", "hold_FF_ps"), "{:+.1f}"),
    ("port-path hold at FF, in / out (ps)", ("worst_input_to_register_ps", "worst_register_to_output_ps"), "{:+.1f}"),
    ("power (mW)", "power_mw", "{:.2f}"),
    ("drop (%)", "ir_drop_pct", "{:.2f}"),
    ("wire (mm)", "wire_length_um", "{:.1f}"),
    ("changed instances of the ECO", "changed_instances", "{:,}"),
    ("spare cells used", "spares_used", "{:,}"),
    ("nets rerouted", "nets_rerouted", "{:,}"),
    ("changed masks", "changed_masks", "{}"),
    ("verdict", "verdict", "{}"),
)


def cell(entry, key, form):
    keys = key if isinstance(key, tuple) else (key,)
    values = []
    for name in keys:
        if name not in entry:
            return ""
        value = entry[name]
        if name == "wire_length_um":
            value = value / 1000.0
        elif name.endswith("_ns"):
            value = value * 1000.0
        values.append(form.format(value))
    return " / ".join(values)


def table(columns):
    header = ["Figure"] + [label for label, _ in columns]
    rows = [[label] + [cell(entry, key, form) for _, entry in columns] for label, key, form in ROWS]
    widths = [max(len(row[index]) for row in [header] + rows) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    gather = commands.add_parser("collect", help="figures of both revisions of one build folder")
    gather.add_argument("--build", default="build")
    gather.add_argument("--release", required=True)
    gather.add_argument("--run", required=True)
    gather.add_argument("--commit", required=True)
    gather.add_argument("--out", required=True)
    compare = commands.add_parser("table", help="a table of releases, one figure file each")
    compare.add_argument("files", nargs="+")
    compare.add_argument("--out", required=True)
    arguments = parser.parse_args()

    if arguments.command == "collect":
        figures = collect(arguments.build)
        figures["release"] = arguments.release
        figures["run"] = arguments.run
        figures["commit"] = arguments.commit
        pathlib.Path(arguments.out).write_text(json.dumps(figures, indent=1, sort_keys=True) + "\n")
        return

    columns = []
    for name in arguments.files:
        try:
            figures = json.loads(pathlib.Path(name).read_text())
        except (OSError, ValueError) as error:
            fail(f"{name} is unreadable: {error}")
        for revision in REVISIONS:
            if revision not in figures:
                # only release 1.2 has revision 0x02
                if revision == "meco":
                    continue
                fail(f"{name} has no {revision} figures")
            columns.append((f"{figures['release']} {revision}", figures[revision]))
    lines = [f".. Generated by scripts/release_figures.py from {', '.join(arguments.files)}.", ""] + table(columns)
    pathlib.Path(arguments.out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
