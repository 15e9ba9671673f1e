#!/usr/bin/env python3
"""Design file of revision 0x02 from design.json.

Writes design_0x02.json: design.json with the define that selects the
fixed revision in the RTL, and the bench's own define that makes it expect
that revision. The simulator passes every define to every file, so the
bench cannot share the RTL's define and still catch an RTL built without
it. --check compares the committed file with a fresh one instead.
"""
import argparse
import json
import sys

DEFINE = "PMU_REVISION_2"
BENCH_DEFINE = "PMU_BENCH_REVISION_2"


def revision(design):
    fixed = dict(design)
    fixed["defines"] = [DEFINE]
    bench = dict(design["bench"])
    bench["defines"] = [BENCH_DEFINE]
    fixed["bench"] = bench
    return fixed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", default="design_0x02.json")
    parser.add_argument("--check", action="store_true")
    arguments = parser.parse_args()
    with open(arguments.design) as handle:
        design = json.load(handle)
    text = json.dumps(revision(design), indent=2) + "\n"
    if arguments.check:
        try:
            with open(arguments.out) as handle:
                committed = handle.read()
        except OSError as error:
            sys.exit(f"{arguments.out}: {error}")
        if committed != text:
            sys.exit(f"{arguments.out} differs from {arguments.design}: run scripts/design_revision.py")
        print(f"{arguments.out} matches {arguments.design}")
        return
    with open(arguments.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
