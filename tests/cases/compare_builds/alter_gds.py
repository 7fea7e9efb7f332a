#!/usr/bin/env python3
"""Bad case for compare_builds.py: a copy of a GDS with new time stamps and, with --move,
the first point of the first boundary moved by one database unit."""
import struct
import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    move = "--move" in sys.argv[3:]
    data = bytearray(open(source, "rb").read())
    position = 0
    in_boundary = False
    moved = False
    while position < len(data):
        length, record = struct.unpack(">HB", data[position:position + 3])
        if record in (0x01, 0x05):
            data[position + 4:position + 28] = struct.pack(">12h", 1999, 1, 1, 0, 0, 0, 1999, 1, 1, 0, 0, 0)
        elif record == 0x08:
            in_boundary = True
        elif record == 0x10 and in_boundary and move and not moved:
            x = struct.unpack(">i", data[position + 4:position + 8])[0]
            data[position + 4:position + 8] = struct.pack(">i", x + 1)
            moved = True
        elif record == 0x11:
            in_boundary = False
        elif record == 0x04:
            break
        position += length
    if move and not moved:
        sys.exit("alter gds: no boundary found in %s" % source)
    open(target, "wb").write(bytes(data))


if __name__ == "__main__":
    main()
