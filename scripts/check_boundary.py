"""Compares the port slack of the timing models in a wrapper with that of the flat block."""

import argparse
import re
import sys

LINE = re.compile(r"^boundary readback: (flat|model) (\w+) (\w+) (.*)$")
PORT = re.compile(r"^port (\w+) (\S+) (setup|hold) (none|-?[0-9.]+)$")
PERIOD = re.compile(r"^period (\w+) ([0-9.]+)$")
INSERTION = re.compile(r"^insertion (\w+) (-?[0-9.]+) (-?[0-9.]+)$")


def read_log(path, view, failures):
    slacks, periods = {}, {}
    try:
        handle = open(path)
    except OSError as error:
        failures.append(f"cannot read {path}: {error.strerror}")
        return None
    with handle:
        for line in handle:
            line = line.rstrip("\n")
            if not line.startswith("boundary readback:"):
                continue
            match = LINE.match(line)
            if not match or match.group(1) != view:
                failures.append(f"{path}: cannot parse '{line}'")
                continue
            mode, corner, rest = match.group(2), match.group(3), match.group(4)
            port, period = PORT.match(rest), PERIOD.match(rest)
            if port:
                group, name, check, value = port.groups()
                slacks[(mode, corner, group, name, check)] = None if value == "none" else float(value)
            elif period:
                periods[period.group(1)] = float(period.group(2))
            elif not INSERTION.match(rest):
                failures.append(f"{path}: cannot parse '{line}'")
    if not slacks:
        failures.append(f"{path} holds no port slack")
    return slacks, periods


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", nargs="+", required=True, help="logs of the flat block")
    parser.add_argument("--model", nargs="+", required=True, help="logs of the wrapper, in the same order")
    parser.add_argument("--groups", required=True, help="port groups with their clocks")
    parser.add_argument("--tolerance", type=float, default=2.0, help="percent of the group's clock period")
    args = parser.parse_args()
    if len(args.flat) != len(args.model):
        sys.exit("boundary check: give one model log for each flat log")

    clocks = {}
    with open(args.groups) as handle:
        for row in handle.read().splitlines()[1:]:
            group, clock = row.split(",")[:2]
            clocks[group] = clock

    failures = []
    rows = []
    for flat_path, model_path in zip(args.flat, args.model):
        flat = read_log(flat_path, "flat", failures)
        model = read_log(model_path, "model", failures)
        if flat is None or model is None:
            continue
        flat_slacks, periods = flat
        model_slacks = model[0]
        for mode, corner, group, name, check in sorted(set(model_slacks) - set(flat_slacks)):
            failures.append(f"{mode} {corner} {name} {check} against {clocks[group]} is in the model run but not in the flat one")
        summary = {}
        for key, flat_slack in sorted(flat_slacks.items()):
            mode, corner, group, name, check = key
            label = f"{mode} {corner} {name} {check} against {clocks[group]}"
            if key not in model_slacks:
                failures.append(f"{label}: no figure from the model run")
                continue
            model_slack = model_slacks[key]
            if (flat_slack is None) != (model_slack is None):
                where = "flat block" if model_slack is None else "model"
                failures.append(f"{label}: only the {where} times it")
                continue
            if flat_slack is None:
                continue
            period = periods[clocks[group]]
            limit = args.tolerance / 100 * period
            difference = model_slack - flat_slack
            if abs(difference) > limit:
                failures.append(f"{label}: model {model_slack:.3f} ns, flat {flat_slack:.3f} ns, "
                                f"{difference:+.3f} ns against {limit:.3f} ns allowed")
            entry = summary.setdefault((mode, corner, group, check), [None, None, 0.0, 0, limit])
            entry[0] = flat_slack if entry[0] is None else min(entry[0], flat_slack)
            entry[1] = model_slack if entry[1] is None else min(entry[1], model_slack)
            entry[2] = max(entry[2], abs(difference))
            entry[3] += 1
        for mode, corner, group, check in sorted({key[:3] + key[4:] for key in flat_slacks} - set(summary)):
            failures.append(f"{mode} {corner} {group} {check}: neither view times a port of the group")
        rows += [(*key, *values) for key, values in sorted(summary.items())]

    print("mode   corner  group          check   ports   flat (ns)  model (ns)  max diff (ns)  allowed (ns)")
    for mode, corner, group, check, flat_slack, model_slack, difference, count, limit in rows:
        print(f"{mode:6s} {corner:7s} {group:14s} {check:6s} {count:6d} {flat_slack:10.3f} {model_slack:11.3f} "
              f"{difference:14.3f} {limit:13.3f}")
    for text in failures:
        print(f"boundary check: FAIL {text}")
    if failures or not rows:
        print(f"boundary check: {len(failures)} failures")
        sys.exit(1)
    print(f"boundary check: PASS, {sum(row[7] for row in rows)} port checks within {args.tolerance}% of the period")


if __name__ == "__main__":
    main()
