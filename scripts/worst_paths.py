#!/usr/bin/env python3
"""Worst setup and hold path of each mode from a sign-off run's timing reports."""
import argparse
import pathlib
import re
import sys


def paths(text):
    blocks = re.split(r"\n(?=Startpoint: )", text)
    for block in blocks:
        match = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if block.startswith("Startpoint: ") and match:
            yield float(match.group(1)), block.rstrip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timing", default="build/signoff/pmu/timing")
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    timing = pathlib.Path(args.timing)
    lines = [f"Worst paths of run {args.run}, from the sign-off command's timing reports (ns, pF).",
             "Written by scripts/worst_paths.py.", ""]
    for mode in ("func", "shift"):
        for check, corner in (("setup", "SS"), ("hold", "FF")):
            report = timing / mode / corner / f"{check}.rpt"
            if not report.is_file():
                sys.exit(f"missing report {report}")
            found = list(paths(report.read_text()))
            if not found:
                sys.exit(f"no path in {report}")
            slack, block = min(found, key=lambda item: item[0])
            lines += [f"=== {check}, mode {mode}, corner {corner}: worst slack {slack:.4f} ns", "", block, "", ""]
    pathlib.Path(args.out).write_text("\n".join(lines))


if __name__ == "__main__":
    main()
