#!/usr/bin/env python3
"""Compares two releases' timing models arc class by arc class.

For every mode and corner, and every port group of the port table, it takes the
largest value at zero slew and load of each arc type against the group's clock (the
clock tree paths of the clock pins alike) in both models and prints them with their
difference, in ns.

    compare_timing_models.py --groups port_groups.csv --old OLD_DIR --new NEW_DIR
"""
import argparse
import fnmatch
import os
import sys

from check_timing_model import pins_of

PAIRS = ["func_slow", "func_fast", "shift_slow", "shift_fast"]


def group_values(path, groups, mode):
    pins = pins_of(open(path).read())
    if not pins:
        sys.exit("compare timing models: no pins in %s" % path)
    values = {}
    for group, clock, direction, modes, names in groups:
        if mode not in modes:
            continue
        members = [pin for pin in pins if any(fnmatch.fnmatchcase(pin, name.replace("[", "[[]")) for name in names)]
        for pin in members:
            for related, kind, first, largest in pins[pin][2]:
                if largest is None or (direction != "clock" and related != clock):
                    continue
                key = (group, kind)
                values[key] = max(values.get(key, largest), largest)
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--groups", required=True)
    parser.add_argument("--old", required=True, help="folder of the older release's models")
    parser.add_argument("--new", required=True, help="folder of the newer release's models")
    parser.add_argument("--out")
    args = parser.parse_args()

    groups = []
    for row in open(args.groups).read().splitlines()[1:]:
        group, clock, direction, modes, names = row.split(",")
        groups.append((group, clock, direction, modes.split(), names.split()))

    lines = ["%-10s %-16s %-20s %9s %9s %9s" % ("model", "group", "arc", "old", "new", "change")]
    for pair in PAIRS:
        mode = pair.split("_")[0]
        old_path = os.path.join(args.old, "lestes_orx_%s.lib" % pair)
        new_path = os.path.join(args.new, "lestes_orx_%s.lib" % pair)
        for path in (old_path, new_path):
            if not os.path.exists(path):
                sys.exit("compare timing models: %s is missing" % path)
        old = group_values(old_path, groups, mode)
        new = group_values(new_path, groups, mode)
        if set(old) != set(new):
            sys.exit("compare timing models: %s: arc classes differ: %s" % (pair, sorted(set(old) ^ set(new))))
        for key in sorted(old):
            lines.append("%-10s %-16s %-20s %9.3f %9.3f %+9.3f" % (pair, key[0], key[1], old[key], new[key], new[key] - old[key]))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        open(args.out, "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
