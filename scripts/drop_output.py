#!/usr/bin/env python3
"""Copy a flat gate-level netlist without one of its output ports."""

import argparse
import re
import sys


def drop_output(text, port):
    header = re.search(r"\bmodule\s+\S+?\s*\((.*?)\);", text, re.S)
    if not header:
        return text, 0
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        return text, 0
    names.remove(port)
    ports = ",\n    ".join(names)
    text = text[:header.start(1)] + ports + text[header.end(1):]

    # The nets stay as wires, because cells or assigns still drive them.
    declaration = re.compile(r"^(\s*)output(\s+(\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
    text, count = declaration.subn(r"\1wire\2", text, count=1)
    return text, count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("port")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text, found = drop_output(handle.read(), args.port)
    if not found:
        sys.exit(f"drop_output: {args.port} is not an output port of {args.netlist}")
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"drop_output: {args.port} is a wire in {args.output}")


if __name__ == "__main__":
    main()
