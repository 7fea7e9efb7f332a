#!/usr/bin/env python3
"""Writes sign-off's worst slack per mode, corner and check from its report, for the read-back."""

import argparse
import json
import re
import sys

CHECKS = ("setup", "hold", "output_setup", "output_hold", "recovery")
CORNERS = {"slow": "slow_", "fast": "fast_"}
TEXT = re.compile(r"^(-?[0-9.]+) ns\b")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="report.json of a sign-off run")
    parser.add_argument("--period", action="append", required=True, help="MODE=NS, the period of each mode's main clock")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    periods = dict(entry.split("=", 1) for entry in args.period)
    try:
        report = json.load(open(args.report))
        items = report["checks"]["slack"]["items"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"signoff slack: cannot read the slack items of {args.report}: {error}")

    found = {}
    for item in items:
        parts = item.get("name", "").split("/")
        if len(parts) != 3 or parts[0] not in CHECKS or parts[1] not in periods:
            continue
        corner = next((name for name, prefix in CORNERS.items() if parts[2].startswith(prefix)), None)
        if corner is None:
            continue
        match = TEXT.match(item.get("text", ""))
        if not match:
            sys.exit(f"signoff slack: cannot parse item {item.get('name')}: {item.get('text')}")
        found[(parts[1], corner, parts[0])] = float(match.group(1))

    rows = []
    for mode in periods:
        for corner in CORNERS:
            for check in CHECKS:
                if (mode, corner, check) not in found:
                    sys.exit(f"signoff slack: the report has no {check} slack for {mode} at the {corner} corner")
                rows.append(f"{mode},{corner},{periods[mode]},{check},{found[(mode, corner, check)]}")
    with open(args.out, "w") as handle:
        handle.write("mode,corner,period_ns,check,slack_ns\n")
        handle.write("\n".join(rows) + "\n")
    print(f"signoff slack: {len(rows)} figures from {args.report}")


if __name__ == "__main__":
    main()
