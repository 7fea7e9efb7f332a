#!/usr/bin/env python3
"""Compares two GDS files of the block mask by mask, for a metal-only ECO.

Every layer/datatype is compared by XOR over the flattened top cell, and its texts by
string and position. The base layers must be equal: the device layers and the
contacts, which are the first vias, from the devices to Metal1. Only the layer numbers
that the kit's layer map gives to Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4,
Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2 may differ, with every datatype
of theirs (drawing, pin, label, text, fill). Metal1 is among them because routing lands
on the cells' Metal1 pins. Every other layer number counts as a base layer, MIM and Vmim
included.
A layer with shapes in one file only differs as well.

The layer map is the kit's sg13g2.lyp (or sg13g2.map beside it), read at run time.
Exit status: 0 when no base layer differs, 1 when one does, 2 when the check can't run.

    compare_masks.py --reference OLD.gds --candidate NEW.gds --report FILE [--top NAME]
"""
import argparse
import multiprocessing
import os
import re
import sys
import time
import traceback
from concurrent.futures import ProcessPoolExecutor

import klayout.db as db

LOADED = None

UPPER_NAMES = [
    "Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
    "TopVia1", "TopMetal1", "TopVia2", "TopMetal2",
]


def fail(message):
    print("compare masks: %s" % message, file=sys.stderr)
    sys.exit(2)


def read_layer_map(path):
    """Name of each (layer, datatype), and the layer numbers of each name."""
    names = {}
    numbers = {}
    text = open(path).read()
    if path.endswith(".lyp"):
        for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
            name = re.search(r"<name>\s*([^<]*?)\s*</name>", block)
            source = re.search(r"<source>\s*(\d+)/(\d+)", block)
            if name and source and name.group(1):
                key = (int(source.group(1)), int(source.group(2)))
                names.setdefault(key, name.group(1))
                numbers.setdefault(name.group(1).split(".")[0], set()).add(key[0])
    else:
        for line in text.splitlines():
            words = line.split()
            if len(words) != 4 or line.startswith("#") or not words[2].isdigit():
                continue
            key = (int(words[2]), int(words[3]))
            names.setdefault(key, "%s.%s" % (words[0], words[1].split(",")[0].lower()))
            numbers.setdefault(words[0], set()).add(key[0])
    return names, numbers


def find_layer_map(given):
    if given:
        return given
    kit = os.environ.get("PDK_ROOT")
    if not kit:
        fail("PDK_ROOT is not set and no --layer-map is given")
    folder = os.path.join(kit, "ihp-sg13g2", "libs.tech", "klayout", "tech")
    for name in ("sg13g2.lyp", "sg13g2.map"):
        if os.path.isfile(os.path.join(folder, name)):
            return os.path.join(folder, name)
    fail("no sg13g2.lyp or sg13g2.map in %s" % folder)


def read_gds(path, top_name):
    if not os.path.isfile(path):
        fail("no file %s" % path)
    layout = db.Layout()
    layout.read(path)
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            fail("%s has no cell %s" % (path, top_name))
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail("%s has %d top cells, so give --top" % (path, len(tops)))
        top = tops[0]
    return layout, top


def used_layers(layout, top):
    """Layer index of each (layer, datatype) with shapes under the top cell."""
    used = {}
    for index in layout.layer_indexes():
        if not top.begin_shapes_rec(index).at_end():
            info = layout.get_info(index)
            used[(info.layer, info.datatype)] = index
    return used


def compare_layer(key):
    """Polygons, area and bounding box of the XOR of one layer, and the texts on one side only."""
    reference, reference_top, reference_layers, candidate, candidate_top, candidate_layers = LOADED

    # One deep shape store takes both files, so that the XOR runs on the cell tree and an
    # instance that is equal on both sides costs little.
    store = db.DeepShapeStore()
    regions = []
    texts = []
    for layout, top, layers in ((reference, reference_top, reference_layers),
                                (candidate, candidate_top, candidate_layers)):
        if key in layers:
            regions.append(db.Region(top.begin_shapes_rec(layers[key]), store))
            texts.append({(text.string, text.x, text.y)
                          for text in db.Texts(top.begin_shapes_rec(layers[key])).each()})
        else:
            regions.append(db.Region())
            texts.append(set())
    difference = (regions[0] ^ regions[1]).flatten().merged()
    box = difference.bbox().to_dtype(reference.dbu)
    return (difference.count(), difference.area() * reference.dbu ** 2,
            None if difference.is_empty() else (box.left, box.bottom, box.right, box.top),
            len(texts[0] ^ texts[1]))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--reference", required=True, help="GDS of the released layout")
    parser.add_argument("--candidate", required=True, help="GDS of the new layout")
    parser.add_argument("--report", required=True, help="text report")
    parser.add_argument("--top", help="top cell, by default the single top cell of each file")
    parser.add_argument("--layer-map", help="the kit's .lyp or .map, by default from PDK_ROOT")
    parser.add_argument("--threads", type=int, default=8, help="at most 8")
    arguments = parser.parse_args()
    threads = max(1, min(arguments.threads, 8))
    start = time.time()

    # layer map and the upper layer numbers
    map_path = find_layer_map(arguments.layer_map)
    names, numbers = read_layer_map(map_path)
    missing = [name for name in UPPER_NAMES if name not in numbers]
    if missing:
        fail("the layer map %s has no %s" % (map_path, ", ".join(missing)))
    upper = set()
    for name in UPPER_NAMES:
        upper |= numbers[name]

    reference, reference_top = read_gds(arguments.reference, arguments.top)
    candidate, candidate_top = read_gds(arguments.candidate, arguments.top)
    if reference_top.name != candidate_top.name:
        fail("top cells differ: %s and %s" % (reference_top.name, candidate_top.name))
    if abs(reference.dbu - candidate.dbu) > 1e-12:
        fail("database units differ: %g and %g um" % (reference.dbu, candidate.dbu))
    dbu = reference.dbu
    reference_layers = used_layers(reference, reference_top)
    candidate_layers = used_layers(candidate, candidate_top)
    keys = sorted(set(reference_layers) | set(candidate_layers))

    # Each worker takes whole layers, with the layouts that it shares with this process.
    global LOADED
    LOADED = (reference, reference_top, reference_layers, candidate, candidate_top, candidate_layers)
    with ProcessPoolExecutor(threads, mp_context=multiprocessing.get_context("fork")) as pool:
        results = dict(zip(keys, pool.map(compare_layer, keys)))

    # one line per layer
    rows = []
    changed = []
    equal = []
    base_changed = []
    for key in keys:
        name = names.get(key, "")
        side = "upper" if key[0] in upper else "base"
        polygons, area, box, texts = results[key]
        presence = ""
        if key not in candidate_layers:
            presence = "reference only"
        elif key not in reference_layers:
            presence = "candidate only"
        label = "%d/%d %s" % (key[0], key[1], name or "(not in layer map)")
        if not polygons and not texts and not presence:
            equal.append(label)
            continue
        changed.append(label)
        if side == "base":
            base_changed.append(label)
        rows.append("%-8s %-20s %-5s %9d %12.3f %6d  %s%s" % (
            "%d/%d" % key, name or "-", side, polygons, area, texts,
            "(%.3f, %.3f; %.3f, %.3f)" % box if box else "-", "  " + presence if presence else ""))

    # report
    lines = [
        "compare masks: reference %s" % arguments.reference,
        "compare masks: candidate %s" % arguments.candidate,
        "top %s, %d layers compared, database unit %g um, %d threads, layer map %s" % (
            reference_top.name, len(keys), dbu, threads, os.path.basename(map_path)),
        "upper layers (may change): %s" % ", ".join(
            "%s %s" % (name, "/".join(str(value) for value in sorted(numbers[name]))) for name in UPPER_NAMES),
    ]
    if rows:
        lines.append("%-8s %-20s %-5s %9s %12s %6s  %s" % (
            "layer", "name", "kind", "polygons", "area um2", "texts", "bounding box um"))
        lines += rows
    lines.append("changed masks (%d): %s" % (len(changed), ", ".join(changed) if changed else "none"))
    lines.append("equal masks (%d): %s" % (len(equal), ", ".join(equal) if equal else "none"))
    if base_changed:
        lines.append("compare masks: FAIL, %d base layers differ: %s" % (len(base_changed), ", ".join(base_changed)))
    else:
        lines.append("compare masks: PASS, %d upper layers differ, every base layer is equal" % len(changed))
    lines.append("compare masks: %.1f s" % (time.time() - start))

    report = "\n".join(lines) + "\n"
    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    open(arguments.report, "w").write(report)
    sys.stdout.write(report)
    return 1 if base_changed else 0


# A crash must not look like a failed comparison, whose status is 1.
if __name__ == "__main__":
    try:
        status = main()
    except Exception:
        traceback.print_exc()
        fail("the comparison did not finish")
    sys.exit(status)
