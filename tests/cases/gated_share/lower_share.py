#!/usr/bin/env python3
"""Copy of a power breakdown with one gated register fewer than 5,111 of 5,611 of its
registers outside the top unit, the spare flops."""

import math
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
match = re.search(r"^registers gated: (\d+) of (\d+) \(([\d.]+)%\)$", text, re.MULTILINE)
if not match:
    sys.exit(f"lower_share: no 'registers gated' line in {source}")
registers = int(match.group(2))
top = re.search(r"^top\s+(\d+)\s+(\d+)\s", text, re.MULTILINE)
if not top:
    sys.exit(f"lower_share: no unit row 'top' in {source}")
working = registers - int(top.group(1))
gated = math.ceil(working * 5111 / 5611) - 1 + int(top.group(2))
line = "registers gated: %d of %d (%.1f%%)" % (gated, registers, 100.0 * gated / registers)
open(target, "w").write(text[:match.start()] + line + text[match.end():])
