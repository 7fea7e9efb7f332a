#!/usr/bin/env python3
"""The two bits of the register port's core state must reach their synchronizers less
than one core period apart, or the host side could see a state that the core passed
through on consecutive edges."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="log of scripts/state_skew.tcl")
    parser.add_argument("--period", type=float, required=True, help="clk_core period in ns")
    arguments = parser.parse_args()

    arrivals = {}
    pattern = re.compile(r"state skew: bit (\d) clock ([-\d.]+) ns data ([-\d.]+) ns at synchronizer ([-\d.]+) ns")
    with open(arguments.log) as handle:
        for line in handle:
            if not line.startswith("state skew:"):
                continue
            match = pattern.fullmatch(line.strip())
            if not match:
                print(f"FAIL state skew: cannot parse {line.strip()!r}")
                return 1
            arrivals[int(match.group(1))] = float(match.group(4))
    if sorted(arrivals) != [0, 1]:
        print(f"FAIL state skew: bits {sorted(arrivals)} in {arguments.log}, not 0 and 1")
        return 1

    difference = abs(arrivals[0] - arrivals[1])
    verdict = "PASS" if difference < arguments.period else "FAIL"
    print(f"{verdict} state skew: bits arrive {arrivals[0]:.3f} and {arrivals[1]:.3f} ns, "
          f"{difference:.3f} ns apart against a core period of {arguments.period:.3f} ns")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
