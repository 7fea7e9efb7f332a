"""Reads the hand-off GDS back and holds its top cell and outline to the routed DEF."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", default="lestes_orx")
    args = parser.parse_args()

    with open(args.def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("DIEAREA"):
                die = [float(value) / units for value in re.findall(r"-?\d+", line)]
                break
        else:
            sys.exit(f"gds check: {args.def_file} has no DIEAREA")

    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    failures = []
    if tops != [args.top]:
        failures.append(f"top cells {tops}, not {args.top}")
    else:
        box = layout.top_cell().dbbox()
        found = [box.left, box.bottom, box.right, box.top]
        if any(abs(a - b) > 0.01 for a, b in zip(found, die)):
            failures.append(f"outline {found} is not the die area {die}")
    print(f"gds check: {len(tops)} top cell, {layout.cells()} cells in {args.gds}")
    for text in failures:
        print(f"gds check: FAIL {text}")
    if failures:
        sys.exit(1)
    print("gds check: PASS")


if __name__ == "__main__":
    main()
