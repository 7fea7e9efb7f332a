"""Lists the arcs of a Liberty timing model of the block and fails where a port lacks what the top needs."""

import argparse
import fnmatch
import re
import sys

# A reset carries the recovery and removal checks of its synchronizer, which the model
# writes as setup and hold arcs.
NEEDED = {"input": {"setup_rising", "hold_rising"}, "reset": {"setup_rising", "hold_rising"},
          "output": {"rising_edge"}, "clock": {"min_clock_tree_path", "max_clock_tree_path"}}
LIBRARY = re.compile(r"^library \(\w*_(func|shift)_(slow|fast)\) \{", re.M)


def pins_of(text):
    """{pin: (direction, is_clock, [(related, type, first value, largest first value)])} from the model's cell."""
    pins = {}
    for match in re.finditer(r'^    pin\("([^"]+)"\) \{\n(.*?)^    \}\n', text, re.M | re.S):
        body = match.group(2)
        direction = re.search(r"direction : (\w+);", body)
        arcs = []
        for timing in re.finditer(r"^      timing\(\) \{\n(.*?)^      \}\n", body, re.M | re.S):
            related = re.search(r'related_pin : "([^"]+)";', timing.group(1))
            kind = re.search(r"timing_type : (\w+);", timing.group(1))
            # the value at zero slew and load of each table, rise and fall
            values = [float(value) for value in re.findall(r'values\("([-0-9.]+)', timing.group(1))]
            arcs.append((related.group(1) if related else None, kind.group(1) if kind else "combinational",
                         values[0] if values else None, max(values) if values else None))
        pins[match.group(1)] = (direction.group(1) if direction else None, "clock : true;" in body, arcs)
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--groups", required=True)
    parser.add_argument("models", nargs="+")
    args = parser.parse_args()

    groups = []
    with open(args.groups) as handle:
        for row in handle.read().splitlines()[1:]:
            group, clock, direction, modes, names = row.split(",")
            groups.append((group, clock, direction, modes.split(), names.split()))

    failures = 0
    for model in args.models:
        with open(model) as handle:
            text = handle.read()
        library = LIBRARY.search(text)
        if not library:
            print(f"timing model: FAIL {model} names no mode and corner in its library name")
            failures += 1
            continue
        mode = library.group(1)
        pins = pins_of(text)
        if not pins:
            print(f"timing model: FAIL {model} has no pins")
            failures += 1
            continue
        seen = set()
        for group, clock, direction, modes, names in groups:
            if mode not in modes:
                continue
            members = sorted(pin for pin in pins if any(fnmatch.fnmatchcase(pin, name.replace("[", "[[]")) for name in names))
            if not members:
                print(f"timing model: FAIL {model} has no pin of {group}")
                failures += 1
            for pin in members:
                seen.add(pin)
                _, is_clock, arcs = pins[pin]
                kinds = {kind for related, kind, _, _ in arcs if direction == "clock" or related == clock}
                missing = NEEDED.get(direction, set()) - kinds
                if direction == "clock" and not is_clock:
                    missing.add("clock : true")
                if missing:
                    print(f"timing model: FAIL {model} {pin} has no {' or '.join(sorted(missing))} arc against {clock or 'itself'}")
                    failures += 1
            if direction == "clock":
                for pin in members:
                    tree = {kind: value for _, kind, value, _ in pins[pin][2] if kind.endswith("clock_tree_path")}
                    print(f"timing model: {model} {pin} clock tree path min {tree.get('min_clock_tree_path', 0):.3f} "
                          f"max {tree.get('max_clock_tree_path', 0):.3f} ns at zero input slew")
            if direction in ("input", "reset") and members:
                found = []
                for kind in ("setup_rising", "hold_rising"):
                    values = [value for pin in members for related, arc, _, value in pins[pin][2]
                              if related == clock and arc == kind and value is not None]
                    if len(members) == 1 and values:
                        found.append(f"{kind.split('_')[0]} {max(values):.3f}")
                    elif values:
                        found.append(f"{kind.split('_')[0]} {min(values):.3f} to {max(values):.3f}")
                print(f"timing model: {model} {group} {' '.join(members) if len(members) == 1 else f'({len(members)} pins)'} "
                      f"{', '.join(found) or 'no checks'} ns against {clock} at zero slew")
            if direction == "constant":
                for pin in members:
                    kinds = sorted({f"{kind} against {related}" for related, kind, _, _ in pins[pin][2]})
                    print(f"timing model: {model} {pin} has {', '.join(kinds) if kinds else 'no arcs'}")
        for pin in sorted(set(pins) - seen - {"VDD", "VSS"}):
            print(f"timing model: FAIL {model} {pin} is in no port group of the {mode} mode")
            failures += 1
    if failures:
        print(f"timing model: {failures} failures")
        sys.exit(1)
    print(f"timing model: PASS, {len(args.models)} models hold every arc of the port table")


if __name__ == "__main__":
    main()
