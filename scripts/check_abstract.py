"""Holds the block's LEF abstract to its routed DEF: pins, layers, shapes, outline and blockages."""

import argparse
import re
import sys

SIGNAL_BLOCKED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
POWER_LAYER = "TopMetal1"
ORIENT = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1),
          "W": (0, -1, 1, 0), "E": (0, 1, -1, 0), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0)}


def def_pins(path):
    """{pin: {(layer, rect)}} in microns, with the outline, from the DEF's PINS section."""
    pins, units, outline, text = {}, None, None, []
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                outline = [float(value) for value in re.findall(r"-?\d+", line)]
            elif line.startswith("PINS "):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside:
                text.append(line)
    if units is None or outline is None or not text:
        sys.exit(f"abstract check: {path} has no units, outline or pins")
    for entry in " ".join(text).split(" ;"):
        name = re.match(r"\s*- (\S+)", entry)
        if not name:
            continue
        shapes = set()
        for port in entry.split("+ PORT")[1:] or [entry]:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not place:
                sys.exit(f"abstract check: pin {name.group(1)} of {path} is not placed")
            x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            a, b, c, d = ORIENT[orient]
            for layer, x0, y0, x1, y1 in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                corners = [(a * int(px) + b * int(py) + x, c * int(px) + d * int(py) + y) for px, py in ((x0, y0), (x1, y1))]
                xs, ys = [point[0] for point in corners], [point[1] for point in corners]
                shapes.add((layer, tuple(round(value / units, 3) for value in (min(xs), min(ys), max(xs), max(ys)))))
        pins[name.group(1)] = shapes
    return pins, tuple(round(value / units, 3) for value in outline)


def lef_macro(path):
    with open(path) as handle:
        text = handle.read()
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
    pins = {}
    uses = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        shapes, layer = set(), None
        for line in match.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.add((layer, tuple(round(float(value), 3) for value in words[1:5])))
            elif words[:1] == ["USE"]:
                uses[match.group(1)] = words[1]
        pins[match.group(1)] = shapes
    blockages = {}
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if obstruction:
        layer = None
        for line in obstruction.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
                blockages.setdefault(layer, [])
            elif words[:1] == ["RECT"]:
                blockages[layer].append(tuple(float(value) for value in words[1:5]))
    return size, pins, uses, blockages


def area(rect):
    return max(0.0, rect[2] - rect[0]) * max(0.0, rect[3] - rect[1])


def overlap(first, second):
    return area((max(first[0], second[0]), max(first[1], second[1]), min(first[2], second[2]), min(first[3], second[3])))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    failures = []
    routed, outline = def_pins(args.def_file)
    size, pins, uses, blockages = lef_macro(args.lef)

    if not size or (0.0, 0.0, float(size.group(1)), float(size.group(2))) != outline:
        failures.append(f"SIZE {size.groups() if size else 'missing'} is not the die area {outline}")
    for name in sorted(set(routed) - set(pins)):
        failures.append(f"pin {name} of the DEF is missing from the LEF")
    for name in sorted(set(pins) - set(routed)):
        failures.append(f"pin {name} of the LEF is not in the DEF")
    for name in sorted(set(routed) & set(pins)):
        if routed[name] != pins[name]:
            failures.append(f"pin {name}: LEF shapes {sorted(pins[name])[:2]} differ from DEF shapes {sorted(routed[name])[:2]}")
    power = [shape[1] for name, use in uses.items() if use in ("POWER", "GROUND") for shape in pins.get(name, ())
             if shape[0] == POWER_LAYER]
    for name in ("VDD", "VSS"):
        if uses.get(name) != {"VDD": "POWER", "VSS": "GROUND"}[name]:
            failures.append(f"pin {name} is not USE {'POWER' if name == 'VDD' else 'GROUND'}")
    if not power:
        failures.append(f"no power pin on {POWER_LAYER}")

    whole = outline
    for layer in SIGNAL_BLOCKED:
        if not blockages.get(layer) or any(rect != whole for rect in blockages[layer]):
            failures.append(f"{layer} is not blocked over exactly the outline")
    top = blockages.get(POWER_LAYER, [])
    covered = sum(area(rect) for rect in top)
    opened = sum(area(rect) for rect in power)
    crossing = sum(overlap(rect, strap) for rect in top for strap in power)
    if abs(covered + opened - area(whole)) > 1e-3 * area(whole) or crossing > 0:
        failures.append(f"{POWER_LAYER} blockage covers {covered:.1f} um2 and the power pins {opened:.1f} um2 "
                        f"with {crossing:.1f} um2 in common, against an outline of {area(whole):.1f} um2")
    for layer in sorted(set(blockages) - set(SIGNAL_BLOCKED) - {POWER_LAYER}):
        failures.append(f"{layer} is blocked, and only Metal1 to Metal5 and {POWER_LAYER} may be")

    signal = len(set(routed) - {"VDD", "VSS"})
    print(f"abstract check: {len(pins)} LEF pins against {len(routed)} DEF pins ({signal} signal), "
          f"{len(power)} power shapes on {POWER_LAYER}, {len(top)} blockage rectangles there")
    for text in failures:
        print(f"abstract check: FAIL {text}")
    if failures:
        sys.exit(1)
    print("abstract check: PASS")


if __name__ == "__main__":
    main()
