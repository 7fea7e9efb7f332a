"""Holds the slack that the hand-off constraints give on the final netlist to sign-off's figures."""

import argparse
import csv
import re
import sys

LINE = re.compile(r"^slack readback: (\w+) (\w+) (\w+) (-?[0-9.]+)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--expected", required=True, help="CSV of sign-off's worst slack: mode,corner,period_ns,check,slack_ns")
    parser.add_argument("--tolerance", type=float, default=2.0, help="percent of the period")
    parser.add_argument("--only", action="append", default=[], help="judge only this MODE_CORNER pair")
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()

    failures = []
    measured = {}
    for path in args.logs:
        try:
            handle = open(path)
        except OSError as error:
            failures.append(f"cannot read {path}: {error.strerror}")
            continue
        with handle:
            for line in handle:
                line = line.rstrip("\n")
                if not line.startswith("slack readback:"):
                    continue
                match = LINE.match(line)
                if not match:
                    failures.append(f"{path}: cannot parse '{line}'")
                    continue
                mode, corner, check, value = match.groups()
                measured[(mode, corner, check)] = float(value)

    rows = []
    with open(args.expected, newline="") as handle:
        for row in csv.DictReader(handle):
            if args.only and f"{row['mode']}_{row['corner']}" not in args.only:
                continue
            key = (row["mode"], row["corner"], row["check"])
            try:
                period, expected = float(row["period_ns"]), float(row["slack_ns"])
            except (TypeError, ValueError):
                failures.append(f"{args.expected}: cannot parse {row}")
                continue
            limit = args.tolerance / 100 * period
            if key not in measured:
                failures.append(f"{' '.join(key)}: no figure from the read-back")
                continue
            difference = measured[key] - expected
            rows.append((*key, expected, measured[key], difference, limit))
            if abs(difference) > limit:
                failures.append(f"{' '.join(key)}: read back {measured[key]:.3f} ns against sign-off's {expected:.3f} ns, "
                                f"{difference:+.3f} ns where {limit:.3f} ns is allowed")

    print("mode   corner  check          sign-off (ns)  read back (ns)  difference (ns)  allowed (ns)")
    for mode, corner, check, expected, value, difference, limit in rows:
        print(f"{mode:6s} {corner:7s} {check:14s} {expected:13.3f} {value:15.3f} {difference:16.3f} {limit:13.3f}")
    for text in failures:
        print(f"slack check: FAIL {text}")
    if failures or not rows:
        print(f"slack check: {len(failures)} failures")
        sys.exit(1)
    print(f"slack check: PASS, {len(rows)} figures within {args.tolerance}% of the period")


if __name__ == "__main__":
    main()
