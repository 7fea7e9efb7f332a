#!/usr/bin/env python3
"""Copy a stitched netlist with one flop taken out of the middle of a scan chain."""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--chain", type=int, default=6)
args = parser.parse_args()

with open(args.netlist) as handle:
    text = handle.read()

# instances and their pin nets; an escaped name ends at a space
instance = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
pin = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)")
cells = {}
driver = {}
for match in instance.finditer(text):
    pins = {name: net.strip() for name, net in pin.findall(match.group(3))}
    cells[match.group(2)] = (match.group(1), pins, match.start(3), match.end(3))
    for output in ("Q", "X"):
        if output in pins:
            driver[pins[output]] = match.group(2)

# walk back from scan_out through flops and buffers to scan_in
# The port is driven by an assign, or straight by its output buffer.
assign = re.search(r"assign\s+scan_out\[%d\]\s*=\s*(\\\S+ |[^;\s]+)\s*;" % args.chain, text)
net = assign.group(1).strip() if assign else f"scan_out[{args.chain}]"
if net not in driver:
    sys.exit(f"skip_flop: nothing drives scan_out[{args.chain}]")
flops = []
while net != f"scan_in[{args.chain}]":
    name = driver.get(net)
    if name is None:
        sys.exit(f"skip_flop: nothing in the chain drives {net}")
    cell, pins, _, _ = cells[name]
    net = pins["SCD"] if "SCD" in pins else pins["A"]
    if "SCD" in pins:
        flops.append(name)
if len(flops) < 3:
    sys.exit(f"skip_flop: chain {args.chain} has only {len(flops)} flops")

# The flop nearer scan_out takes its scan data from the input of the one that goes.
skipped = flops[len(flops) // 2]
follower = flops[len(flops) // 2 - 1]
_, pins, start, end = cells[follower]
body = text[start:end].replace(f".SCD({pins['SCD']}", f".SCD({cells[skipped][1]['SCD']} ", 1)
text = text[:start] + body + text[end:]

with open(args.output, "w") as handle:
    handle.write(text)
print(f"skip_flop: chain {args.chain} now has {len(flops) - 1} flops, {skipped} is left out")
