#!/usr/bin/env python3
"""Copy a netlist with its first two-input NOR turned into a NAND, which the equivalence check must reject."""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist")
parser.add_argument("output")
args = parser.parse_args()

with open(args.netlist) as handle:
    text = handle.read()

# Both cells have the pins A, B and Y, so only the cell name changes.
gate = re.compile(r"^(\s*)sg13g2_nor2_1(\s+(\S+))", re.M)
match = gate.search(text)
if not match:
    sys.exit(f"change_gate: {args.netlist} holds no sg13g2_nor2_1")
text = text[:match.start()] + gate.sub(r"\1sg13g2_nand2_1\2", text[match.start():], count=1)

with open(args.output, "w") as handle:
    handle.write(text)
print(f"change_gate: {match.group(3)} is now sg13g2_nand2_1")
