"""Writes a top with one instance of the block and every port passed straight through."""

import argparse
import re
import sys


def block_ports(netlist, module):
    ports = []
    inside = False
    with open(netlist) as handle:
        for line in handle:
            if line.startswith(f"module {module} "):
                inside = True
            elif inside and line.startswith("endmodule"):
                break
            elif inside:
                match = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", line)
                if match:
                    ports.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
    return ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", default="lestes_orx")
    parser.add_argument("--top", default="lestes_orx_wrapper")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    ports = block_ports(args.netlist, args.module)
    if not ports:
        sys.exit(f"wrapper: no ports of {args.module} in {args.netlist}")
    names = [name for _, _, name in ports]
    with open(args.out, "w") as out:
        out.write(f"module {args.top} ({', '.join(names)});\n")
        for direction, width, name in ports:
            out.write(f"  {direction} {width + ' ' if width else ''}{name};\n")
        connections = ",\n".join(f"    .{name}({name})" for name in names)
        out.write(f"\n  {args.module} u_block (\n{connections}\n  );\nendmodule\n")
    print(f"wrapper: {len(ports)} ports of {args.module} passed through in {args.out}")


if __name__ == "__main__":
    main()
