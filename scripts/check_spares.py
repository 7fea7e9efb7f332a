#!/usr/bin/env python3
"""Holds the spare cells of a placed or routed DEF to the plan for metal-only ECOs.

Every cell named spare_* has each input, clock pins included, on a low tie of its own
cluster, and no load on any output; a tie drives only its cluster's inputs. Each
cluster holds the planned mix, and every standard cell lies within the given distance
of a cluster. The list of spare cells with type and place is written for the
hand-off. After a metal-only ECO, the spare cells that its edit script names are in
use: they are held to no tie and no load, must have no open input and a load on every
output, and only the unused cells count for the reach.
"""

import argparse
import collections
import math
import re
import sys

from check_floorplan import Design, kit_lefs, read_lef

MIX = {
    "nand2": "sg13g2_nand2_1",
    "nor2": "sg13g2_nor2_1",
    "inv0": "sg13g2_inv_1",
    "inv1": "sg13g2_inv_1",
    "aoi21": "sg13g2_a21oi_1",
    "oai21": "sg13g2_o21ai_1",
    "mux2": "sg13g2_mux2_1",
    "buf": "sg13g2_buf_2",
    "clock_gate": "sg13g2_slgcp_1",
    "flop0": "sg13g2_sdfrbpq_1",
    "flop1": "sg13g2_sdfrbpq_1",
}
TIE = "sg13g2_tielo"
SUPPLIES = {"VDD", "VSS"}
NAME = re.compile(r"^spare_(\d+)_(\w+)$")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna)")


def free_leaves(design, lef):
    """Nets of clk_core ahead of every clock gate that drive register clock pins, with
    the place of their driver."""
    leaves = []
    pending = [net for net, terms in design.nets.items() if ("PIN", "clk_core") in terms]
    seen = set(pending)
    while pending:
        net = pending.pop()
        driver = None
        registers = 0
        for inst, pin in design.nets[net]:
            if inst == "PIN" or inst not in design.components:
                continue
            master = design.components[inst][0]
            macro = lef.get(master)
            if macro and pin in macro.outputs:
                driver = inst
            elif re.match(r"sg13g2_(buf|dlygate)", master) and pin == "A":
                out = design.pin_of.get((inst, "X"))
                if out and out not in seen:
                    seen.add(out)
                    pending.append(out)
            elif pin == "CLK" and re.match(r"sg13g2_s?dfr", master) and not inst.startswith("spare_"):
                registers += 1
        if registers and driver and design.components[driver][1]:
            x, y, _ = design.components[driver][1]
            leaves.append((net, x, y))
    return leaves


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--reach-um", type=float, default=150.0, help="largest distance of a cell to a cluster")
    parser.add_argument("--list", help="CSV of the spare cells for the hand-off")
    parser.add_argument("--expect-failures", help="file of fault classes that must be found")
    parser.add_argument("--used-edits", help="edit script of a metal-only ECO; the spare cells that it names are in use")
    arguments = parser.parse_args()

    lef = read_lef(kit_lefs())
    design = Design(arguments.def_path)
    faults = collections.defaultdict(list)

    spares = {name: entry for name, entry in design.components.items() if name.startswith("spare_")}
    if not spares:
        print("check_spares: FAIL, no cell named spare_*")
        return 1
    used = set()
    if arguments.used_edits:
        for line in open(arguments.used_edits):
            if not line.lstrip().startswith("#"):
                used.update(re.findall(r"\bspare_\d+_\w+", line))
        missing = sorted(used - set(spares))
        if missing or not used:
            print("check_spares: FAIL, the edits name %s" % (", ".join(missing) if missing else "no spare cell"))
            return 1
    clusters = collections.defaultdict(dict)
    for name, (master, location) in spares.items():
        found = NAME.match(name)
        if not found:
            faults["names"].append("%s does not follow spare_CLUSTER_ROLE" % name)
            continue
        clusters[int(found.group(1))][found.group(2)] = (name, master, location)
        if location is None:
            faults["placed"].append("%s is not placed" % name)

    # nets of each pin
    terms_of = collections.defaultdict(list)
    for net, terms in design.nets.items():
        for inst, pin in terms:
            terms_of[inst].append((pin, net))

    def driver(net):
        for inst, pin in design.nets.get(net, []):
            if inst != "PIN" and inst in design.components:
                macro = lef.get(design.components[inst][0])
                if macro and pin in macro.outputs:
                    return inst
        return None

    for cluster, roles in sorted(clusters.items()):
        for role, master in MIX.items():
            if role not in roles:
                faults["mix"].append("cluster %d has no %s (%s)" % (cluster, role, master))
            elif roles[role][1] != master:
                faults["mix"].append("cluster %d: %s is %s, planned %s" % (cluster, role, roles[role][1], master))
        for role, (name, master, location) in roles.items():
            macro = lef.get(master)
            if macro is None:
                faults["names"].append("%s has no LEF master %s" % (name, master))
                continue
            pins = dict(terms_of.get(name, []))
            if name in used:
                for pin in sorted(macro.inputs - SUPPLIES):
                    if pins.get(pin) is None:
                        faults["used"].append("%s/%s is open" % (name, pin))
                for pin in sorted(macro.outputs):
                    net = pins.get(pin)
                    if net is None or not [term for term in design.nets.get(net, []) if term != (name, pin)]:
                        faults["used"].append("%s/%s drives nothing" % (name, pin))
                continue
            for pin in sorted(macro.inputs - SUPPLIES):
                net = pins.get(pin)
                if net is None:
                    faults["tied"].append("%s/%s is open" % (name, pin))
                    continue
                source = driver(net)
                if source is None or design.components[source][0] != TIE or not source.startswith("spare_%d_tie" % cluster):
                    faults["tied"].append("%s/%s is on %s, driven by %s, not a low tie of its cluster" % (name, pin, net, source))
            for pin in sorted(macro.outputs):
                net = pins.get(pin)
                if net is None:
                    continue
                loads = [(inst, load_pin) for inst, load_pin in design.nets.get(net, []) if (inst, load_pin) != (name, pin)]
                if role.startswith("tie"):
                    outside = [inst for inst, _ in loads if not inst.startswith("spare_%d_" % cluster)]
                    if outside:
                        faults["loaded"].append("%s drives %s outside its cluster" % (name, outside[0]))
                elif loads:
                    faults["loaded"].append("%s/%s drives %s/%s" % (name, pin, loads[0][0], loads[0][1]))

    # reach: every other standard cell within the distance of a spare cell
    centres = [(location[0], location[1]) for name, (_, location) in spares.items() if location and name not in used]
    farthest = (0.0, None)
    for name, (master, location) in design.components.items():
        if name in spares or location is None or PHYSICAL.match(master):
            continue
        macro = lef.get(master)
        if macro is None or macro.block:
            continue
        x, y, _ = location
        distance = min(math.hypot(x - cx, y - cy) for cx, cy in centres) / design.dbu
        if distance > farthest[0]:
            farthest = (distance, name)
    if farthest[0] > arguments.reach_um:
        faults["reach"].append("%s lies %.0f um from the nearest spare cell" % (farthest[1], farthest[0]))

    cells = sum(1 for _ in spares)
    print("check_spares: %d clusters, %d spare cells, %d in use, the farthest cell %.0f um from an unused spare cell (%s)" % (
        len(clusters), cells, len(used), farthest[0], farthest[1]))
    for name in sorted(used):
        print("  in use: %s %s" % (name, spares[name][0]))
    for kind in ("names", "placed", "mix", "tied", "loaded", "used", "reach"):
        items = faults.get(kind, [])
        print("  %-7s %s" % (kind, "PASS" if not items else "FAIL, %d: %s" % (len(items), "; ".join(items[:3]))))

    if arguments.list:
        leaves = free_leaves(design, lef)
        if not leaves:
            print("check_spares: FAIL, no ungated leaf net of clk_core found for the list")
            return 1
        with open(arguments.list, "w") as handle:
            handle.write("# spare cells: instance, cell, x and y of the lower left corner in um, orientation, and\n")
            handle.write("# the ungated leaf net of clk_core whose driver lies nearest the cell\n")
            handle.write("instance,cell,x_um,y_um,orientation,nearest_ungated_clk_core_leaf,in_use\n")
            for name in sorted(spares, key=lambda item: (int(NAME.match(item).group(1)) if NAME.match(item) else -1, item)):
                master, location = spares[name]
                x, y, orientation = location if location else (0, 0, "-")
                leaf = min(leaves, key=lambda item: math.hypot(item[1] - x, item[2] - y))[0]
                handle.write("%s,%s,%.2f,%.2f,%s,%s,%s\n" % (name, master, x / design.dbu, y / design.dbu, orientation, leaf,
                                                     "yes" if name in used else "no"))

    failed = {kind for kind, items in faults.items() if items}
    if arguments.expect_failures:
        expected = {line.split("#")[0].strip() for line in open(arguments.expect_failures)} - {""}
        missed = sorted(expected - failed)
        extra = sorted(failed - expected)
        if missed or extra:
            print("check_spares: expected failures %s, found %s" % (", ".join(sorted(expected)), ", ".join(sorted(failed))))
            return 1
        print("check_spares: all %d expected failures were found, and no other" % len(expected))
        return 0
    print("check_spares: %s" % ("PASS" if not failed else "FAIL"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
