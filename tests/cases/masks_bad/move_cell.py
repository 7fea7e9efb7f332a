#!/usr/bin/env python3
"""Bad case for compare_masks.py: a copy of a GDS with one standard cell moved by 1 um."""
import sys

import klayout.db as db


def main():
    source, target = sys.argv[1], sys.argv[2]
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cells()[0]

    # The first standard cell by master name, then by position, so that every run moves the same one.
    cells = [instance for instance in top.each_inst()
             if instance.cell.name.startswith("sg13g2_") and not instance.is_regular_array()]
    if not cells:
        sys.exit("move cell: no standard cell in %s" % top.name)
    chosen = min(cells, key=lambda instance: (instance.cell.name, instance.trans.disp.x, instance.trans.disp.y))
    before = chosen.dcplx_trans.disp
    chosen.transform(db.DTrans(1.0, 0.0))
    print("move cell: %s at (%.3f, %.3f) um moved by 1 um along x" % (chosen.cell.name, before.x, before.y))
    layout.write(target)


if __name__ == "__main__":
    main()
