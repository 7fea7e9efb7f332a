#!/usr/bin/env python3
"""Copy of a state skew log in which bit 1 reaches its synchronizer 7 ns later."""

import re
import sys

source, target = sys.argv[1:3]
lines = open(source).read().splitlines(keepends=True)
changed = 0
for index, line in enumerate(lines):
    match = re.match(r"(state skew: bit 1 clock [-\d.]+ ns data )([-\d.]+)( ns at synchronizer )([-\d.]+)( ns)", line)
    if match:
        lines[index] = "%s%.3f%s%.3f%s\n" % (match.group(1), float(match.group(2)) + 7.0, match.group(3),
                                             float(match.group(4)) + 7.0, match.group(5))
        changed += 1
if changed != 1:
    sys.exit(f"late_bit: {changed} lines of bit 1 in {source}")
open(target, "w").writelines(lines)
