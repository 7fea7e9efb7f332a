"""Lists the arcs of a Liberty timing model of the block and fails where a port lacks what the top needs."""

import argparse
import fnmatch
import re
import sys

NEEDED = {"input": {"setup_rising", "hold_rising"}, "output": {"rising_edge"},
          "clock": {"min_clock_tree_path", "max_clock_tree_path"}}


def pins_of(path):
    """{pin: (direction, is_clock, [(related, type, first value)])} from the model's cell."""
    with open(path) as handle:
        text = handle.read()
    pins = {}
    for match in re.finditer(r'^    pin\("([^"]+)"\) \{\n(.*?)^    \}\n', text, re.M | re.S):
        body = match.group(2)
        direction = re.search(r"direction : (\w+);", body)
        arcs = []
        for timing in re.finditer(r"^      timing\(\) \{\n(.*?)^      \}\n", body, re.M | re.S):
            related = re.search(r'related_pin : "([^"]+)";', timing.group(1))
            kind = re.search(r"timing_type : (\w+);", timing.group(1))
            value = re.search(r'values\("([-0-9.]+)', timing.group(1))
            arcs.append((related.group(1) if related else None, kind.group(1) if kind else "combinational",
                         float(value.group(1)) if value else None))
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
            group, clock, direction, names = row.split(",")
            groups.append((group, clock, direction, names.split()))

    failures = 0
    for model in args.models:
        pins = pins_of(model)
        if not pins:
            print(f"timing model: FAIL {model} has no pins")
            failures += 1
            continue
        seen = set()
        for group, clock, direction, names in groups:
            members = sorted(pin for pin in pins if any(fnmatch.fnmatchcase(pin, name.replace("[", "[[]")) for name in names))
            if not members:
                print(f"timing model: FAIL {model} has no pin of {group}")
                failures += 1
            for pin in members:
                seen.add(pin)
                _, is_clock, arcs = pins[pin]
                kinds = {kind for related, kind, _ in arcs if direction == "clock" or related == clock}
                missing = NEEDED.get(direction, set()) - kinds
                if direction == "clock" and not is_clock:
                    missing.add("clock : true")
                if missing:
                    print(f"timing model: FAIL {model} {pin} has no {' or '.join(sorted(missing))} arc against {clock or 'itself'}")
                    failures += 1
            if direction == "clock":
                for pin in members:
                    tree = {kind: value for _, kind, value in pins[pin][2] if kind.endswith("clock_tree_path")}
                    print(f"timing model: {model} {pin} clock tree path min {tree.get('min_clock_tree_path', 0):.3f} "
                          f"max {tree.get('max_clock_tree_path', 0):.3f} ns at zero input slew")
            if direction in ("reset", "constant"):
                for pin in members:
                    kinds = sorted({f"{kind} against {related}" for related, kind, _ in pins[pin][2]})
                    print(f"timing model: {model} {pin} has {', '.join(kinds) if kinds else 'no arcs'}")
        for pin in sorted(set(pins) - seen - {"VDD", "VSS"}):
            print(f"timing model: FAIL {model} {pin} is in no port group")
            failures += 1
    if failures:
        print(f"timing model: {failures} failures")
        sys.exit(1)
    print(f"timing model: PASS, {len(args.models)} models hold every arc of the port table")


if __name__ == "__main__":
    main()
