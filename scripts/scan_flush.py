#!/usr/bin/env python3
"""Chain lengths from the stitching report, as plusargs for the scan shift testbench."""

import argparse
import re
import sys

CHAINS = 8

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("report", help="placement log with the scan chain lines")
parser.add_argument("plusargs", help="file to write")
args = parser.parse_args()

lengths = {}
line_format = re.compile(r"^scan chain (\d+): (\d+) flops on (\w+)")
with open(args.report) as handle:
    for line in handle:
        match = line_format.match(line)
        if match:
            chain = int(match.group(1))
            if chain in lengths:
                sys.exit(f"scan_flush: chain {chain} is reported twice in {args.report}")
            lengths[chain] = int(match.group(2))

missing = [chain for chain in range(CHAINS) if chain not in lengths]
if missing or len(lengths) != CHAINS:
    sys.exit(f"scan_flush: {args.report} reports chains {sorted(lengths)}, not 0 to {CHAINS - 1}")

with open(args.plusargs, "w") as handle:
    for chain in range(CHAINS):
        handle.write(f"+chain_length_{chain}={lengths[chain]}\n")
print("scan_flush: chain lengths " + " ".join(str(lengths[chain]) for chain in range(CHAINS)))
