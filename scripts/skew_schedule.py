"""Lists every scheduled SRAM clock offset with its launch and capture, planned and achieved at both corners."""

import argparse
import csv
import re
import sys

CORNERS = ("slow", "fast")


def fail(text):
    sys.exit(f"skew schedule: {text}")


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="skew_schedule.rst of the clock report")
    parser.add_argument("--paths", required=True, help="skew_schedule.csv of the clock report")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--rst", required=True)
    args = parser.parse_args()

    with open(args.report) as handle:
        report = handle.read()
    planned = re.search(r"scheduled ([0-9.]+) ns ahead", report)
    if not planned:
        fail(f"{args.report} names no planned offset")
    planned = float(planned.group(1))
    summary = report.find("\nOffsets\n")
    if summary < 0:
        fail(f"{args.report} has no Offsets section")

    paths = {}
    with open(args.paths, newline="") as handle:
        for row in csv.DictReader(handle):
            if row["corner"] not in CORNERS or row["direction"] not in ("into", "from"):
                fail(f"{args.paths}: row {row} has an unknown corner or direction")
            key = (row["sram_pin"], row["direction"], row["register"])
            paths.setdefault(key, {})[row["corner"]] = float(row["offset_ns"])
    if not paths:
        fail(f"{args.paths} lists no path")
    rows = []
    for (sram_pin, direction, register), offsets in sorted(paths.items()):
        missing = [corner for corner in CORNERS if corner not in offsets]
        if missing:
            fail(f"{register} to {sram_pin} has no offset at the {' and '.join(missing)} corner")
        if direction == "into":
            launch, capture = f"{register}/CLK", sram_pin
        else:
            launch, capture = sram_pin, f"{register}/CLK"
        rows.append([launch, capture, f"{planned:.3f}", f"{offsets['slow']:.4f}", f"{offsets['fast']:.4f}"])

    with open(args.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["launch", "capture", "planned_ns", "slow_ns", "fast_ns"])
        writer.writerows(rows)

    lines = [
        "Lestes-ORX skew schedule",
        "========================",
        "",
        f"Every SRAM clock pin is scheduled {planned:.2f} ns ahead of the registers on its own paths.",
        "An offset is the register's clock latency less the SRAM pin's, midway between early and",
        "late arrival, so it is positive when the SRAM is clocked first. The summary is the clock",
        "report's, and each path follows with its launch and capture clock pins.",
        report[summary:].rstrip(),
        "",
        "Paths",
        "-----",
        "",
    ]
    lines += rst_table(["Launch", "Capture", "Planned (ns)", "Slow (ns)", "Fast (ns)"], rows)
    with open(args.rst, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"skew schedule: {len(rows)} paths at both corners, wrote {args.csv} and {args.rst}")


if __name__ == "__main__":
    main()
