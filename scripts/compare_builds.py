#!/usr/bin/env python3
"""Compares the synthesized netlists, final DEFs and GDS of releases 1.0 to 2.1 in two builds.

Netlists and DEFs must be equal byte for byte. A GDS is compared by a SHA-256 of its
records with the time stamps of BGNLIB and BGNSTR set to zero, since the GDS writer
stamps the time of the run there; every other byte counts.

    compare_builds.py --reference REF/build --candidate NEW/build [--report FILE]
"""
import argparse
import hashlib
import struct
import sys

FILES = [
    ("1.0", "synthesized netlist", "synth/lestes_orx.v"),
    ("1.0", "final DEF", "eco/lestes_orx.def"),
    ("1.0", "GDS", "final/lestes_orx.gds"),
    ("1.1", "synthesized netlist", "eco1/synth/lestes_orx.v"),
    ("1.1", "final DEF", "eco1/final/lestes_orx.def"),
    ("1.1", "GDS", "eco1/final/lestes_orx.gds"),
    ("1.2", "synthesized netlist", "eco2/synth/lestes_orx.v"),
    ("1.2", "final DEF", "eco2/final/lestes_orx.def"),
    ("1.2", "GDS", "eco2/final/lestes_orx.gds"),
    ("2.0", "synthesized netlist", "r2/build/synth/lestes_orx.v"),
    ("2.0", "final DEF", "r2/build/eco/lestes_orx.def"),
    ("2.0", "GDS", "r2/build/final/lestes_orx.gds"),
    ("2.1", "synthesized netlist", "eco3/tree/build/synth/lestes_orx.v"),
    ("2.1", "final DEF", "eco3/final/lestes_orx.def"),
    ("2.1", "GDS", "eco3/final/lestes_orx.gds"),
]
BGNLIB = 0x01
BGNSTR = 0x05


def file_digest(path):
    return hashlib.sha256(open(path, "rb").read()).hexdigest()


def gds_digest(path):
    """SHA-256 of the GDS records with the creation and modification times cleared."""
    data = open(path, "rb").read()
    digest = hashlib.sha256()
    position = 0
    stamps = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError("%s: truncated record header at byte %d" % (path, position))
        length, record = struct.unpack(">HB", data[position:position + 3])
        if length < 4 or position + length > len(data):
            raise ValueError("%s: bad record length %d at byte %d" % (path, length, position))
        chunk = data[position:position + length]
        if record in (BGNLIB, BGNSTR):
            if length != 28:
                raise ValueError("%s: time record of %d bytes at byte %d" % (path, length, position))
            chunk = chunk[:4] + bytes(24)
            stamps += 1
        digest.update(chunk)
        position += length
        if record == 0x04:  # ENDLIB
            break
    if stamps == 0:
        raise ValueError("%s: no BGNLIB or BGNSTR record" % path)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--candidate", required=True)
    parser.add_argument("--report")
    args = parser.parse_args()

    lines = []
    differ = 0
    for release, kind, path in FILES:
        digests = []
        for root in (args.reference, args.candidate):
            full = "%s/%s" % (root, path)
            try:
                digests.append(gds_digest(full) if kind == "GDS" else file_digest(full))
            except (OSError, ValueError) as error:
                sys.exit("compare builds: %s" % error)
        same = digests[0] == digests[1]
        differ += not same
        method = "records, time stamps cleared" if kind == "GDS" else "bytes"
        lines.append("%-4s %-20s %-28s %-30s %s %s" % (release, kind, path, method, digests[0][:16],
                                                      "equal" if same else "DIFFERS " + digests[1][:16]))
    lines.append("compare builds: %s, %d of %d files differ" % ("PASS" if differ == 0 else "FAIL", differ, len(FILES)))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        open(args.report, "w").write(text)
    sys.exit(1 if differ else 0)


if __name__ == "__main__":
    main()
