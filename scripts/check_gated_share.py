#!/usr/bin/env python3
"""Share of gated registers in a power breakdown against a least share."""

import argparse
import re
import sys
from fractions import Fraction


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("breakdown", help="breakdown.txt written by power_breakdown.py")
    parser.add_argument("--least", required=True, help="least share as GATED/REGISTERS, such as 5111/5611")
    parser.add_argument("--exclude-unit", action="append", default=[],
                        help="unit row of the breakdown whose registers are left out of both counts")
    arguments = parser.parse_args()

    gated_least, registers_least = (int(part) for part in arguments.least.split("/"))
    least = Fraction(gated_least, registers_least)

    with open(arguments.breakdown) as handle:
        text = handle.readlines()
    lines = [line for line in text if line.startswith("registers gated:")]
    if len(lines) != 1:
        print(f"FAIL gated registers: {len(lines)} lines 'registers gated:' in {arguments.breakdown}, not one")
        return 1
    match = re.fullmatch(r"registers gated: (\d+) of (\d+) \(([\d.]+)%\)\n?", lines[0])
    if not match:
        print(f"FAIL gated registers: cannot parse {lines[0].strip()!r}")
        return 1
    gated, registers = int(match.group(1)), int(match.group(2))

    # units left out, such as the spare flops at the top level, whose clock pins are tied
    for unit in arguments.exclude_unit:
        rows = [line.split() for line in text if line.split()[:1] == [unit]]
        if len(rows) != 1 or len(rows[0]) < 3 or not rows[0][1].isdigit() or not rows[0][2].isdigit():
            print(f"FAIL gated registers: no single unit row {unit!r} with register counts in {arguments.breakdown}")
            return 1
        registers -= int(rows[0][1])
        gated -= int(rows[0][2])
        print(f"left out: unit {unit}, {rows[0][1]} registers, {rows[0][2]} gated")
    if registers == 0:
        print("FAIL gated registers: the breakdown counts no register")
        return 1

    share = Fraction(gated, registers)
    verdict = "PASS" if share >= least else "FAIL"
    print(f"{verdict} gated registers: {gated} of {registers} ({float(share) * 100:.2f}%), "
          f"least {gated_least} of {registers_least} ({float(least) * 100:.2f}%)")
    return 0 if share >= least else 1


if __name__ == "__main__":
    sys.exit(main())
