"""Writes a broken copy of one hand-off view, for the read-back checks to reject."""

import argparse
import re
import sys


def drop_arc(text, pin, kind, related=None):
    """The model without the arc of one timing_type at one pin, against one clock if named."""
    start = text.index(f'    pin("{pin}") {{\n')
    end = text.index("\n    }\n", start) + 1
    body = text[start:end]
    arcs = list(re.finditer(r"^      timing\(\) \{\n.*?^      \}\n", body, re.M | re.S))
    found = [arc for arc in arcs if f"timing_type : {kind};" in arc.group(0)
             and (related is None or f'related_pin : "{related}";' in arc.group(0))]
    if not found:
        sys.exit(f"break view: {pin} has no {kind} arc{f' against {related}' if related else ''}")
    body = body[:found[0].start()] + body[found[0].end():]
    return text[:start] + body + text[end:]


def drop_pin(text, pin):
    escaped = re.escape(pin)
    changed, count = re.subn(rf"^  PIN {escaped}\n.*?^  END {escaped}\n", "", text, flags=re.M | re.S)
    if count != 1:
        sys.exit(f"break view: no pin {pin}")
    return changed


def set_uncertainty(text, clock, side, value):
    changed, count = re.subn(rf"^set_clock_uncertainty -{side} \S+ {clock}$",
                             f"set_clock_uncertainty -{side} {value} {clock}", text, flags=re.M)
    if count != 1:
        sys.exit(f"break view: no {side} uncertainty of {clock}")
    return changed


def drop_line(text, pattern):
    lines = text.splitlines(keepends=True)
    kept = [line for line in lines if not re.search(pattern, line)]
    if len(kept) == len(lines):
        sys.exit(f"break view: no line matches {pattern}")
    return "".join(kept)


def garble_line(text, pattern):
    changed, count = re.subn(rf"^(.*{pattern}.*?) (-?[0-9.]+)$", r"\1 about \2", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"break view: no line matches {pattern}")
    return changed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("how", choices=["drop-arc", "drop-pin", "uncertainty", "drop-line", "garble-line"])
    parser.add_argument("source")
    parser.add_argument("out")
    parser.add_argument("words", nargs="+")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()
    if args.how == "drop-arc":
        text = drop_arc(text, *args.words)
    elif args.how == "drop-pin":
        text = drop_pin(text, *args.words)
    elif args.how == "uncertainty":
        text = set_uncertainty(text, *args.words)
    elif args.how == "drop-line":
        text = drop_line(text, *args.words)
    else:
        text = garble_line(text, *args.words)
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"break view: {args.how} {' '.join(args.words)} in {args.out}")


if __name__ == "__main__":
    main()
