#!/usr/bin/env python3
"""Holds the placed design and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import glob
import os
import re
import sys

FROZEN_DIE_AREA_UM2 = 2625300.0
HALO_UM = 10.0
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
PIN_LAYERS = {"Metal2", "Metal3", "Metal4", "Metal5"}
GRID_LAYERS = SIGNAL_LAYERS | {"TopMetal1"}
CHAIN_CLOCKS = ["clk_core"] * 5 + ["clk_ref", "clk_obs", "clk_cfg"]
CLOCKS = {"clk_core", "clk_ref", "clk_obs", "clk_cfg"}
NORTH_PORTS = re.compile(r"^(obs_|ref_|cap_|clk_obs$|clk_core$|clk_ref$)")
WEST_PORTS = re.compile(r"^(cfg_|sw_|rst_|scan_|test_mode$|clk_cfg$)")

# the edge each macro's pins face, by role, from the architecture's floorplan
PIN_FACING = {
    "obs_fifo": "north",
    "ref_delay": "north",
    "coef": "south",
    "tap": "south",
    "loop": "north",
    "capture": "south",
}


def kit_lefs():
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
    lefs += sorted(glob.glob(os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_*.lef")))
    return lefs


class Macro:
    def __init__(self, name):
        self.name = name
        self.block = False
        self.width = 0.0
        self.height = 0.0
        self.outputs = set()
        self.inputs = set()
        self.signal_y = []


def read_lef(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        signal = True
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = Macro(words[1])
                macros[macro.name] = macro
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro.block = words[1] == "BLOCK"
            elif words[0] == "SIZE":
                macro.width = float(words[1])
                macro.height = float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
                signal = True
            elif words[0] == "USE" and pin is not None:
                signal = words[1] not in ("POWER", "GROUND")
            elif words[0] == "DIRECTION" and pin is not None:
                (macro.outputs if words[1] == "OUTPUT" else macro.inputs).add(pin)
            elif words[0] == "RECT" and pin is not None and signal and macro.block:
                macro.signal_y.append((float(words[2]) + float(words[4])) / 2)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro.name:
                macro = None
    return macros


def statements(text, section):
    match = re.search(r"^%s\b.*?;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [item.strip() for item in match.group(1).split(";") if item.strip().startswith("-")]


def unescape(name):
    return name.replace("\\", "")


class Design:
    def __init__(self, path):
        text = open(path).read()
        self.dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [int(value) for value in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)", text).groups()]
        self.die = die
        rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
        self.rows = [tuple(int(value) for value in row) for row in rows]
        self.components = {}
        for item in statements(text, "COMPONENTS"):
            words = item.split()
            placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", item)
            location = (int(placed.group(2)), int(placed.group(3)), placed.group(4)) if placed else None
            self.components[unescape(words[1])] = (words[2], location)
        self.pins = {}
        for item in statements(text, "PINS"):
            name = unescape(item.split()[1])
            use = re.search(r"\+ USE (\w+)", item)
            layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
            placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", item)
            direction = re.search(r"\+ DIRECTION (\w+)", item)
            self.pins[name] = {
                "use": use.group(1) if use else "SIGNAL",
                "input": bool(direction) and direction.group(1) == "INPUT",
                "layers": layers,
                "at": (int(placed.group(2)), int(placed.group(3))) if placed else None,
            }
        self.nets = {}
        self.routed_layers = set()
        for item in statements(text, "NETS"):
            head, _, routing = item.partition("+")
            name = unescape(head.split()[1])
            self.nets[name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
            self.routed_layers |= set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", routing))
        self.special_layers = set()
        for item in statements(text, "SPECIALNETS"):
            self.special_layers |= set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", item))
        self.blockages = []
        for item in statements(text, "BLOCKAGES"):
            if "PLACEMENT" not in item:
                continue
            partial = "PARTIAL" in item
            for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item):
                self.blockages.append((partial, tuple(int(value) for value in box)))
        self.text = text
        self.pin_of = {}
        for net, terms in self.nets.items():
            for term in terms:
                self.pin_of[term] = net

    def core_area(self, row_height):
        """The rows' bounding box, in square um; rows cut at macros leave it whole."""
        left = min(x for x, _, _, _, _, _ in self.rows)
        bottom = min(y for _, y, _, _, _, _ in self.rows)
        right = max(x + count * step for x, _, count, _, step, _ in self.rows)
        top = max(y for _, y, _, _, _, _ in self.rows) + row_height * self.dbu
        return (right - left) * (top - bottom) / self.dbu ** 2


class Checker:
    def __init__(self, floorplan, placed, lef, spares=None, used=()):
        self.floorplan = floorplan
        self.placed = placed
        self.lef = lef
        self.spares = spares
        self.used = set(used)
        self.results = []

    def report(self, name, faults):
        self.results.append((name, faults))
        if faults:
            print("FAIL %s: %s" % (name, "; ".join(faults[:5]) + (" (and %d more)" % (len(faults) - 5) if len(faults) > 5 else "")))
        else:
            print("PASS %s" % name)

    def box(self, design, name):
        master, (x, y, orient) = design.components[name]
        macro = self.lef[master]
        width, height = macro.width * design.dbu, macro.height * design.dbu
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + round(width), y + round(height))

    def macros(self, design):
        return sorted(name for name, (master, _) in design.components.items() if master in self.lef and self.lef[master].block)

    def check_outline(self):
        design = self.floorplan
        area = 0.0
        for master, _ in design.components.values():
            macro = self.lef.get(master)
            if macro is None:
                return self.report("outline", ["unknown master %s" % master])
            area += macro.width * macro.height
        utilization = area / design.core_area(self.lef_row_height())
        faults = []
        width = design.die[2] - design.die[0]
        height = design.die[3] - design.die[1]
        if width != 2 * height:
            faults.append("outline %.3f x %.3f um is not exactly 2:1 with the north edge long"
                          % (width / design.dbu, height / design.dbu))
        die_area = width * height / design.dbu ** 2
        if die_area > FROZEN_DIE_AREA_UM2:
            faults.append("die area %.0f um2 is above the frozen %.0f um2" % (die_area, FROZEN_DIE_AREA_UM2))
        print("  utilization %.2f%% at the floorplan, die %.2f x %.2f um, %.0f um2"
              % (100 * utilization, width / design.dbu, height / design.dbu, die_area))
        self.report("outline", faults)

    def lef_row_height(self):
        heights = {macro.height for macro in self.lef.values() if not macro.block and macro.height > 0}
        return min(heights)

    def check_keepouts(self):
        design = self.placed
        halo = round(HALO_UM * design.dbu)
        faults = []
        keepouts = []
        for name in self.macros(design):
            x1, y1, x2, y2 = self.box(design, name)
            want = (x1 - halo, y1 - halo, x2 + halo, y2 + halo)
            covered = any(not partial and box[0] <= want[0] and box[1] <= want[1] and box[2] >= want[2] and box[3] >= want[3]
                          for partial, box in design.blockages)
            if not covered:
                faults.append("%s has no %.0f um keep-out" % (name, HALO_UM))
            keepouts.append(want)
        for name, (master, location) in design.components.items():
            macro = self.lef.get(master)
            if macro is None or macro.block or location is None:
                continue
            x, y, _ = location
            box = (x, y, x + round(macro.width * design.dbu), y + round(macro.height * design.dbu))
            for keep in keepouts:
                if box[0] < keep[2] and keep[0] < box[2] and box[1] < keep[3] and keep[1] < box[3]:
                    faults.append("cell %s lies in a macro keep-out" % name)
                    break
        self.report("keepouts", faults)

    def check_pins(self):
        design = self.placed
        x_min, y_min, x_max, y_max = design.die
        sides = {}
        layer_faults = []
        for name, pin in design.pins.items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            if pin["at"] is None or not pin["layers"]:
                sides[name] = "unplaced"
                continue
            px, py = pin["at"]
            for layer, lx1, ly1, lx2, ly2 in pin["layers"]:
                if layer not in PIN_LAYERS:
                    layer_faults.append("%s on %s" % (name, layer))
                top = py + int(ly2)
                left = px + int(lx1)
                if top >= y_max:
                    sides[name] = "north"
                elif left <= x_min:
                    sides[name] = "west"
                elif py + int(ly1) <= y_min:
                    sides[name] = "south"
                else:
                    sides[name] = "east"
        faults = []
        for name, side in sorted(sides.items()):
            want = "north" if NORTH_PORTS.match(name) else "west" if WEST_PORTS.match(name) else "unknown"
            if side != want:
                faults.append("%s on the %s edge, planned %s" % (name, side, want))
        self.report("pin_sides", faults)
        self.report("pin_layers", layer_faults)

        ref_faults = []
        delay = [name for name in self.macros(design) if "ref_delay" in name]
        order = ["ref_data[%d]" % bit for bit in range(256)] + ["ref_valid[%d]" % bit for bit in range(8)]
        missing = [name for name in order if name not in design.pins or design.pins[name]["at"] is None]
        if len(delay) != 1:
            ref_faults.append("no single reference delay RAM")
        elif missing:
            ref_faults.append("%d reference pins missing" % len(missing))
        else:
            x1, _, x2, _ = self.box(design, delay[0])
            outside = [name for name in order if not x1 <= design.pins[name]["at"][0] <= x2]
            if outside:
                ref_faults.append("%d reference pins not above the delay RAM, such as %s" % (len(outside), outside[0]))
            by_x = sorted(order, key=lambda name: design.pins[name]["at"][0])
            if by_x != order:
                ref_faults.append("reference pins out of the DFE's order from west to east")
        self.report("ref_pins", ref_faults)

    def check_orientation(self):
        design = self.placed
        faults = []
        found = {role: 0 for role in PIN_FACING}
        for name in self.macros(design):
            master, (_, _, orient) = design.components[name]
            macro = self.lef[master]
            role = next((role for role in PIN_FACING if role in name), None)
            if role is None:
                faults.append("%s has no planned role" % name)
                continue
            found[role] += 1
            south_in_lef = sum(macro.signal_y) / len(macro.signal_y) < macro.height / 2
            if orient in ("N", "FN"):
                facing = "south" if south_in_lef else "north"
            elif orient in ("S", "FS"):
                facing = "north" if south_in_lef else "south"
            else:
                facing = "east or west"
            if facing != PIN_FACING[role]:
                faults.append("%s (%s) faces %s, planned %s" % (name, orient, facing, PIN_FACING[role]))
        for role, count in found.items():
            want = 2 if role == "capture" else 1
            if count != want:
                faults.append("%d %s macros, planned %d" % (count, role, want))
        self.report("macro_orientation", faults)

    def driver(self, net):
        for inst, pin in self.placed.nets.get(net, []):
            if inst == "PIN":
                if pin in self.placed.pins and self.placed.pins[pin]["input"]:
                    return ("PIN", pin)
                continue
            master = self.lef.get(self.placed.components.get(inst, (None,))[0])
            if master is not None and pin in master.outputs:
                return (inst, pin)
        return None

    def master(self, inst):
        return self.lef.get(self.placed.components[inst][0])

    def domain(self, inst):
        net = self.placed.pin_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            source = self.driver(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            master = self.master(source[0])
            follow = "CLK" if "CLK" in master.inputs else "A" if "A" in master.inputs else None
            if follow is None:
                return None
            net = self.placed.pin_of.get((source[0], follow))
        return None

    def loads(self, net):
        """Pins and ports that a net reaches, through buffers."""
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.placed.nets.get(current, []):
                if inst == "PIN":
                    found.append(("PIN", pin))
                    continue
                master = self.placed.components[inst][0]
                if "buf" in master and pin == "A":
                    out = self.placed.pin_of.get((inst, "X"))
                    if out:
                        pending.append(out)
                elif pin in self.lef[master].inputs:
                    found.append((inst, pin))
        return found

    def check_scan(self):
        design = self.placed
        scan_flops = {name for name, (master, _) in design.components.items() if "SCD" in self.lef.get(master, Macro("")).inputs}
        # Spare flops stay off the chains; every other scan flop must be on one.
        if self.spares:
            spare_flops = {name for name in scan_flops if fnmatch.fnmatchcase(name, self.spares) and name not in self.used}
            print("  %d spare flops (%s) left out of the chains, %d in use held to them" % (
                len(spare_flops), self.spares, len(self.used & scan_flops)))
            scan_flops -= spare_flops
        domains = {name: self.domain(name) for name in scan_flops}
        chain_faults = []
        domain_faults = []
        end_faults = []
        stitched = {}
        for chain in range(8):
            port_net = design.pin_of.get(("PIN", "scan_in[%d]" % chain))
            flops = []
            net = port_net
            ended = False
            while net is not None and len(flops) <= len(scan_flops):
                reached = self.loads(net)
                if ("PIN", "scan_out[%d]" % chain) in reached:
                    ended = True
                    break
                nexts = [inst for inst, pin in reached if pin == "SCD"]
                if len(nexts) != 1:
                    break
                flops.append(nexts[0])
                net = design.pin_of.get((nexts[0], "Q"))
            if not ended or not flops:
                chain_faults.append("chain %d does not run from scan_in[%d] to scan_out[%d]" % (chain, chain, chain))
                continue
            for flop in flops:
                if flop in stitched:
                    chain_faults.append("%s is in chains %d and %d" % (flop, stitched[flop], chain))
                stitched[flop] = chain
            clocks = {domains[flop] for flop in flops}
            if clocks != {CHAIN_CLOCKS[chain]}:
                domain_faults.append("chain %d holds %s, planned %s" % (chain, ", ".join(sorted(str(clock) for clock in clocks)), CHAIN_CLOCKS[chain]))
            if self.first_stage(flops[-1], domains):
                end_faults.append("chain %d ends on the synchronizer first stage %s" % (chain, flops[-1]))
            print("  chain %d: %d flops on %s" % (chain, len(flops), ", ".join(sorted(str(clock) for clock in clocks))))
        unstitched = scan_flops - set(stitched)
        if unstitched:
            chain_faults.append("%d scan flops in no chain, such as %s" % (len(unstitched), sorted(unstitched)[0]))
        self.report("scan_chains", chain_faults)
        self.report("scan_domains", domain_faults)
        self.report("scan_ends", end_faults)

    def passes_through(self, inst):
        return re.search(r"_(buf|inv)_\d+$", self.placed.components[inst][0]) is not None

    def first_stage(self, flop, domains):
        """A flop of another domain in the logic before D, or an asynchronous reset
        straight from a port, through buffers and inverters."""
        net = self.placed.pin_of.get((flop, "RESET_B"))
        while net is not None:
            source = self.driver(net)
            if source is None:
                break
            if source[0] == "PIN":
                return True
            if not self.passes_through(source[0]):
                break
            net = self.placed.pin_of.get((source[0], "A"))
        pending = [self.placed.pin_of.get((flop, "D"))]
        seen = set()
        while pending:
            net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            source = self.driver(net)
            if source is None or source[0] == "PIN" or self.master(source[0]).block:
                continue
            if source[0] in domains:
                if domains[source[0]] != domains[flop]:
                    return True
                continue
            pending += [self.placed.pin_of.get((source[0], pin)) for pin in self.master(source[0]).inputs]
        return False

    def check_layers(self, flow_dir):
        design = self.placed
        faults = []
        for layer in sorted(design.routed_layers - SIGNAL_LAYERS):
            faults.append("signal wiring on %s" % layer)
        for layer in sorted(design.special_layers - GRID_LAYERS):
            faults.append("grid wiring on %s" % layer)
        if re.search(r"^(?!TRACKS).*\bTopMetal2\b", design.text, re.M):
            faults.append("the placed design draws on TopMetal2")
        self.report("layers", faults)

        faults = []
        layer_order = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
        scripts = sorted(glob.glob(os.path.join(flow_dir, "*.tcl")))
        ranges = 0
        for script in scripts:
            for number, line in enumerate(open(script), 1):
                where = "%s:%d" % (os.path.basename(script), number)
                if line.lstrip().startswith("#"):
                    continue
                if "set_routing_layers" in line:
                    for low, high in re.findall(r"-(?:signal|clock)\s+(\S+)-(\S+)", line):
                        ranges += 1
                        if high not in layer_order or layer_order.index(high) > layer_order.index("Metal5"):
                            faults.append("%s routes up to %s" % (where, high))
                if re.search(r"add_pdn_stripe|add_pdn_ring|define_pdn_grid", line) and "TopMetal2" in line:
                    faults.append("%s puts the grid on TopMetal2" % where)
        if ranges == 0:
            faults.append("no script of %s sets the routing layers" % flow_dir)
        self.report("flow_layers", faults)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF after scan insertion and the grid")
    parser.add_argument("--placed", required=True, help="DEF after detailed placement")
    parser.add_argument("--flow", default="flow", help="folder of the flow's scripts")
    parser.add_argument("--expect-failures", help="file of check names that must fail")
    parser.add_argument("--spares", help="pattern of the spare cells, whose flops are on no chain")
    parser.add_argument("--used-edits", help="edit script of a metal-only ECO, whose spare flops must be on a chain")
    parser.add_argument("--facing", action="append", default=[], metavar="ROLE=EDGE",
                        help="the edge that a macro role's pins face, where a floorplan differs from the first")
    arguments = parser.parse_args()

    for item in arguments.facing:
        role, _, edge = item.partition("=")
        if role not in PIN_FACING or edge not in ("north", "south"):
            parser.error("--facing takes ROLE=north or ROLE=south, with ROLE one of %s" % ", ".join(PIN_FACING))
        PIN_FACING[role] = edge
    lef = read_lef(kit_lefs())
    used = set()
    if arguments.used_edits:
        for line in open(arguments.used_edits):
            if not line.lstrip().startswith("#"):
                used.update(re.findall(r"\bspare_\d+_flop\d+\b", line))
        if not used:
            parser.error("%s names no spare flop" % arguments.used_edits)
    checker = Checker(Design(arguments.floorplan), Design(arguments.placed), lef, arguments.spares, used)
    checker.check_outline()
    checker.check_keepouts()
    checker.check_pins()
    checker.check_orientation()
    checker.check_scan()
    checker.check_layers(arguments.flow)

    failed = {name for name, faults in checker.results if faults}
    if arguments.expect_failures:
        expected = {line.split("#")[0].strip() for line in open(arguments.expect_failures)} - {""}
        missed = sorted(expected - failed)
        if missed:
            print("check_floorplan: these checks passed a layout that breaks them: %s" % ", ".join(missed))
            return 1
        print("check_floorplan: all %d expected failures were found" % len(expected))
        return 0
    if failed:
        print("check_floorplan: %d of %d checks failed" % (len(failed), len(checker.results)))
        return 1
    print("check_floorplan: all %d checks passed" % len(checker.results))
    return 0


if __name__ == "__main__":
    sys.exit(main())
