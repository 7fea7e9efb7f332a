"""Opens the abstract's TopMetal1 blockage over the power pins, so that the top can drop vias onto the straps."""

import argparse
import re
import sys

POWER_LAYER = "TopMetal1"
BLOCKED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", POWER_LAYER]


def fail(text):
    sys.exit(f"abstract: {text}")


def power_rects(text):
    rects = []
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        body = match.group(2)
        if not re.search(r"USE (POWER|GROUND) ;", body):
            continue
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer == POWER_LAYER:
                rects.append(tuple(float(value) for value in words[1:5]))
    return rects


def complement(outline, holes):
    """Rectangles that cover the outline less the holes, as vertical slabs merged where they agree."""
    left, bottom, right, top = outline
    edges = sorted({left, right} | {x for hole in holes for x in (hole[0], hole[2]) if left < x < right})
    slabs = []
    for x0, x1 in zip(edges, edges[1:]):
        covered = sorted((hole[1], hole[3]) for hole in holes if hole[0] <= x0 and hole[2] >= x1)
        free = []
        y = bottom
        for y0, y1 in covered:
            if y0 > y:
                free.append((y, y0))
            y = max(y, y1)
        if y < top:
            free.append((y, top))
        if slabs and slabs[-1][2] == free and slabs[-1][1] == x0:
            slabs[-1][1] = x1
        else:
            slabs.append([x0, x1, free])
    return [(x0, y0, x1, y1) for x0, x1, free in slabs for y0, y1 in free]


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.lef) as handle:
        text = handle.read()
    size = re.search(r"^  SIZE (\S+) BY (\S+) ;", text, re.M)
    if not size:
        fail(f"{args.lef} has no SIZE")
    outline = (0.0, 0.0, float(size.group(1)), float(size.group(2)))

    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if not obstruction:
        fail(f"{args.lef} has no OBS")
    layers = re.findall(r"LAYER (\S+) ;", obstruction.group(1))
    if layers != BLOCKED_LAYERS:
        fail(f"{args.lef} blocks {' '.join(layers)}, not {' '.join(BLOCKED_LAYERS)}")

    holes = power_rects(text)
    if not holes:
        fail(f"{args.lef} has no power pin on {POWER_LAYER}")
    lines = ["  OBS"]
    for layer in BLOCKED_LAYERS[:-1]:
        lines += [f"    LAYER {layer} ;", "     RECT  " + " ".join(number(value) for value in outline) + " ;"]
    lines.append(f"    LAYER {POWER_LAYER} ;")
    pieces = complement(outline, holes)
    lines += ["     RECT  " + " ".join(number(value) for value in piece) + " ;" for piece in pieces]
    lines.append("  END")
    text = text[:obstruction.start()] + "\n".join(lines) + "\n" + text[obstruction.end():]

    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"abstract: {len(holes)} power pin shapes on {POWER_LAYER}, blockage in {len(pieces)} rectangles, wrote {args.out}")


if __name__ == "__main__":
    main()
