#!/usr/bin/env python3
"""Compares the pins of two abstracts: the outline, and each pin's direction, use,
layers and shapes must be equal. Antenna values, which follow the wiring inside, are
counted apart and may differ.

    compare_abstract_pins.py --reference OLD.lef --candidate NEW.lef
"""
import argparse
import re
import sys


def read_abstract(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        sys.exit("compare abstract pins: no SIZE in %s" % path)
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        direction = re.search(r"DIRECTION (\w+)", body)
        use = re.search(r"USE (\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(float(value) for value in words[1:5])))
        antenna = tuple(sorted(re.findall(r"(ANTENNA\w+ \S+(?: LAYER \S+)?)", body)))
        pins[name] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "shapes": sorted(shapes),
            "antenna": antenna,
        }
    if not pins:
        sys.exit("compare abstract pins: no PIN in %s" % path)
    return (size.group(1), size.group(2)), pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--candidate", required=True)
    arguments = parser.parse_args()

    reference_size, reference = read_abstract(arguments.reference)
    candidate_size, candidate = read_abstract(arguments.candidate)
    faults = []
    if reference_size != candidate_size:
        faults.append("outline %s x %s, was %s x %s" % (candidate_size + reference_size))
    for name in sorted(set(reference) - set(candidate)):
        faults.append("pin %s is missing" % name)
    for name in sorted(set(candidate) - set(reference)):
        faults.append("pin %s is new" % name)
    antenna = 0
    supply_shapes = 0
    for name in sorted(set(reference) & set(candidate)):
        old, new = reference[name], candidate[name]
        for key in ("direction", "use", "shapes"):
            if old[key] != new[key]:
                faults.append("pin %s: %s differs" % (name, key))
        antenna += old["antenna"] != new["antenna"]
        if new["use"] in ("POWER", "GROUND"):
            supply_shapes += len(new["shapes"])
    print("compare abstract pins: %d pins, %d supply shapes, outline %s x %s um; %d pins with other antenna values" % (
        len(candidate), supply_shapes, candidate_size[0], candidate_size[1], antenna))
    for fault in faults[:20]:
        print("  %s" % fault)
    print("compare abstract pins: %s" % ("PASS" if not faults else "FAIL, %d differences" % len(faults)))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
