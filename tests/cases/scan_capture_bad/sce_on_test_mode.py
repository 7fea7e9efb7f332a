#!/usr/bin/env python3
"""Copy a stitched netlist with every working clock gate's test input on test_mode, as in release 2.0."""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist")
parser.add_argument("output")
args = parser.parse_args()

with open(args.netlist) as handle:
    text = handle.read()

# The spare gates drive no GCLK and stay as they are.
gate = re.compile(r"^(\s*sg13g2_slgcp_\d+\s+(?:\\\S+ |\S+)\s*\()(.*?)(\);)", re.M | re.S)
moved = 0


def move(match):
    global moved
    pins = match.group(2)
    if ".GCLK(" not in pins:
        return match.group(0)
    moved += 1
    pins = re.sub(r"\.SCE\(\s*(\\\S+ |[^()\s]+)\s*\)", ".SCE(test_mode)", pins)
    return match.group(1) + pins + match.group(3)


text = gate.sub(move, text)
if moved == 0:
    sys.exit(f"sce_on_test_mode: no clock gate in {args.netlist}")
with open(args.output, "w") as handle:
    handle.write(text)
print(f"sce_on_test_mode: {moved} gates take SCE from test_mode")
