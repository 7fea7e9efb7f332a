"""GDS of the routed block: the DEF's wiring and pins with the kit's cell and SRAM layouts."""

import argparse
import os
import sys

import klayout.db as db

SRAM_MASTERS = [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
]

# GDS layer and datatype of each check, from the kit's layer map
VIA1 = (19, 0)
METAL5 = (67, 0)
TOPMETAL2 = (134, 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
    cells = os.path.join(kit, "libs.ref", "sg13g2_stdcell")
    srams = os.path.join(kit, "libs.ref", "sg13g2_sram")

    # The LEF paths are absolute, because relative ones count from the DEF's folder and
    # a via that is not found only warns.
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.map_file = os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.map")
    lefdef.read_lef_with_def = False
    lefdef.lef_files = [
        os.path.join(cells, "lef", "sg13g2_tech.lef"),
        os.path.join(cells, "lef", "sg13g2_stdcell.lef"),
    ] + [os.path.join(srams, "lef", master + ".lef") for master in SRAM_MASTERS]
    # Cells are left empty by the DEF and take their layout from the kit's GDS.
    lefdef.macro_resolution_mode = 1

    merged = db.Layout()
    merged.read(args.def_path, options)
    for path in [os.path.join(cells, "gds", "sg13g2_stdcell.gds")] + [
        os.path.join(srams, "gds", master + ".gds") for master in SRAM_MASTERS
    ]:
        merged.read(path)

    top = merged.cell(args.top)
    if top is None:
        sys.exit(f"gds: {args.def_path} has no cell {args.top}")

    # Only the design's own tree goes into the output, without the unused kit cells.
    layout = db.Layout()
    layout.dbu = merged.dbu
    layout.create_cell(args.top).copy_tree(top)
    out_top = layout.cell(args.top)

    # Every cell that the DEF places needs a layout. Some SRAM leaf cells are empty in the kit.
    placed = [layout.cell(index) for index in out_top.each_child_cell()]
    missing = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
    missing += [cell.name for cell in placed if cell.is_empty() and not cell.is_ghost_cell()]
    if missing:
        sys.exit(f"gds: {len(missing)} cells have no layout, first {missing[:5]}")

    def shapes_on(layer):
        index = layout.find_layer(*layer)
        if index is None:
            return 0
        return not out_top.begin_shapes_rec(index).at_end()

    if not shapes_on(VIA1):
        sys.exit("gds: no Via1 shapes, so the vias of the DEF were lost")
    if not shapes_on(METAL5):
        sys.exit("gds: no Metal5 shapes")
    if shapes_on(TOPMETAL2):
        sys.exit("gds: shapes on TopMetal2, which belongs to the chip")

    layout.write(args.out)
    print(f"gds: {args.out}, {sum(1 for _ in layout.each_cell())} cells, top {args.top}")


if __name__ == "__main__":
    main()
