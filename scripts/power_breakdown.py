#!/usr/bin/env python3
"""Breakdown of a sign-off power run by group and by unit.

Reads sign-off's per-instance power (power/instances.tsv), the workload's activity
(activity/activity.tcl: toggles per second and share of time high, for every pin) and
the final netlist. Synthesis flattens the block, so a gate goes to the units of the
registers, memories and output ports that it feeds, and a clock buffer to the units of
the registers and memories that it clocks; a gate that feeds several units is split
evenly among them and counted as shared. Scan-path and scan-enable buffers, fill,
antenna and tie cells are listed apart.

    power_breakdown.py --signoff build/signoff/NAME --netlist build/.../lestes_orx.v \
        --liberty SLOW.lib ... --out runs/FILE.txt
"""
import argparse
import collections
import re
import sys

sys.path.insert(0, __import__("os").path.dirname(__file__))
from eco_edits import Netlist, read_library  # noqa: E402

REGISTER = re.compile(r"sg13g2_(s?dfr|dfr|sdf|dll|dlh)")
CLOCK_GATE = re.compile(r"sg13g2_(s?lgcp)")
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antenna)")
TIE = re.compile(r"sg13g2_tie")
HOLD = re.compile(r"sg13g2_dlygate")
CLOCKS = ["clk_core", "clk_ref", "clk_obs", "clk_cfg"]
CORE_HZ = 137.5e6
SCAN_PINS = {"SCD", "SCE"}


def unit_of(name, depth):
    parts = name.split("$")[0].split(".")
    units = [part for part in parts[:-1] if part.startswith("u_")]
    # a register of a memory wrapper or clock gate module belongs to the wrapper's owner
    return ".".join(units[:depth]) if units else "top"


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    for line in open(path):
        if not line.startswith('set "::so::activity('):
            continue  # the loop at the end that applies the table
        found = pattern.match(line)
        if not found:
            sys.exit("power breakdown: unparsed activity line: %s" % line[:120])
        name = found.group(1).replace("\\", "")
        activity[name] = (float(found.group(2)), float(found.group(3)))
    return activity


def read_power(path):
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit("power breakdown: unexpected header in %s" % path)
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit("power breakdown: unparsed line in %s: %s" % (path, line[:120]))
            power[fields[0]] = (fields[1], float(fields[2]), float(fields[3]), float(fields[4]), float(fields[5]))
    return power


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--depth", type=int, default=2, help="unit levels in the names")
    parser.add_argument("--out", required=True)
    parser.add_argument("--tsv", help="per-unit table for comparisons")
    args = parser.parse_args()

    directions, _ = read_library(args.liberty)
    netlist = Netlist(args.netlist, directions)
    power = read_power(args.signoff + "/power/instances.tsv")
    activity = read_activity(args.signoff + "/activity/activity.tcl")
    out = []

    missing = [name for name in netlist.cells if name not in power]
    extra = [name for name in power if name not in netlist.cells]
    if extra:
        sys.exit("power breakdown: %d instances of the power report are not in the netlist, first %s" % (len(extra), extra[0]))

    def kind(name):
        cell = netlist.cells[name][0]
        if cell.startswith("RM_"):
            return "macro"
        if CLOCK_GATE.match(cell):
            return "clock_gate"
        if REGISTER.match(cell):
            return "register"
        if PHYSICAL.match(cell):
            return "physical"
        if TIE.match(cell):
            return "tie"
        return "gate"

    kinds = {name: kind(name) for name in netlist.cells}

    # the clock network: from each clock port through buffers, inverters and gates' GCLK
    clock_of_net = {}
    clock_cells = {}
    sinks = collections.defaultdict(list)  # clock cell or port -> register/macro/gate clock pins
    for clock in CLOCKS:
        work = [clock]
        clock_of_net[clock] = clock
        while work:
            net = work.pop()
            for instance, pin in netlist.loads.get(net, []):
                cell, pins = netlist.cells[instance]
                what = kinds[instance]
                if what == "gate" and re.match(r"sg13g2_(buf|inv|clkbuf|clkinv|dlygate)", cell) and pin == "A":
                    clock_cells[instance] = clock
                    out_net = pins.get("Y") or pins.get("X")
                    if out_net and out_net not in clock_of_net:
                        clock_of_net[out_net] = clock
                        work.append(out_net)
                elif what == "clock_gate" and pin == "CLK":
                    clock_cells[instance] = clock
                    out_net = pins["GCLK"]
                    if out_net not in clock_of_net:
                        clock_of_net[out_net] = clock
                        work.append(out_net)
                elif what in ("register", "macro"):
                    pass

    def driver_cell(net):
        return netlist.drivers.get(net, (None, None))[0]

    # gate behind each register or macro clock pin, walking back through buffers
    def gate_behind(net):
        seen = 0
        while net in clock_of_net and seen < 64:
            instance = driver_cell(net)
            if instance is None:
                return None
            if kinds[instance] == "clock_gate":
                return instance
            pins = netlist.cells[instance][1]
            net = pins.get("A")
            seen += 1
        return None

    registers = [name for name, what in kinds.items() if what == "register"]
    macros = [name for name, what in kinds.items() if what == "macro"]
    gates = [name for name, what in kinds.items() if what == "clock_gate"]

    units = sorted({unit_of(name, args.depth) for name in registers + macros + gates})
    # a clock gate's own unit is that of the registers behind it
    unit_bit = {unit: 1 << index for index, unit in enumerate(units)}
    port_bit = 1 << len(units)
    scan_bit = 1 << (len(units) + 1)

    # mask of units that each net feeds, through combinational gates only
    mask_of_net = {}

    def sink_mask(instance, pin):
        what = kinds[instance]
        if what in ("register", "macro"):
            if pin in SCAN_PINS:
                return scan_bit
            return unit_bit[unit_of(instance, args.depth)]
        if what == "clock_gate":
            behind = [load for load in netlist.loads.get(netlist.cells[instance][1]["GCLK"], [])]
            return gate_unit_mask.get(instance, 0)
        return None

    # clock sinks first: which units does each clock cell serve
    clock_mask = {}

    def clock_net_mask(net):
        if net in clock_mask:
            return clock_mask[net]
        stack = [(net, False)]
        while stack:
            current, done = stack.pop()
            if current in clock_mask:
                continue
            children = []
            for instance, pin in netlist.loads.get(current, []):
                what = kinds[instance]
                if instance in clock_cells and pin in ("A", "CLK"):
                    pins = netlist.cells[instance][1]
                    children.append(pins.get("GCLK") or pins.get("Y") or pins.get("X"))
            if not done:
                stack.append((current, True))
                for child in children:
                    if child not in clock_mask:
                        stack.append((child, False))
                continue
            mask = 0
            for instance, pin in netlist.loads.get(current, []):
                what = kinds[instance]
                if instance in clock_cells and pin in ("A", "CLK"):
                    pins = netlist.cells[instance][1]
                    mask |= clock_mask[pins.get("GCLK") or pins.get("Y") or pins.get("X")]
                elif what in ("register", "macro"):
                    mask |= unit_bit[unit_of(instance, args.depth)]
            clock_mask[current] = mask
        return clock_mask[net]

    gate_unit_mask = {}
    for gate in gates:
        gated = netlist.cells[gate][1].get("GCLK")
        gate_unit_mask[gate] = clock_net_mask(gated) if gated else 0

    def data_mask(net):
        if net in mask_of_net:
            return mask_of_net[net]
        stack = [(net, False)]
        while stack:
            current, done = stack.pop()
            if current in mask_of_net:
                continue
            loads = netlist.loads.get(current, [])
            if not done:
                stack.append((current, True))
                for instance, pin in loads:
                    if kinds[instance] in ("gate", "tie") and instance not in clock_cells:
                        for out_pin, out_net in netlist.cells[instance][1].items():
                            if netlist.direction(netlist.cells[instance][0], out_pin) == "output" and out_net not in mask_of_net:
                                stack.append((out_net, False))
                continue
            mask = port_bit if current in netlist.outputs else 0
            for instance, pin in loads:
                what = kinds[instance]
                if what in ("gate", "tie") and instance not in clock_cells:
                    for out_pin, out_net in netlist.cells[instance][1].items():
                        if netlist.direction(netlist.cells[instance][0], out_pin) == "output":
                            mask |= mask_of_net.get(out_net, 0)
                elif what in ("register", "macro"):
                    mask |= scan_bit if pin in SCAN_PINS else unit_bit[unit_of(instance, args.depth)]
                elif what == "clock_gate":
                    mask |= gate_unit_mask[instance]
            mask_of_net[current] = mask
        return mask_of_net[net]

    by_unit = collections.defaultdict(lambda: collections.Counter())
    groups = collections.Counter()
    counts = collections.Counter()
    shared = collections.Counter()

    def output_net(instance):
        cell, pins = netlist.cells[instance]
        for pin, net in pins.items():
            if netlist.direction(cell, pin) == "output":
                return net
        return None

    def spread(mask, row, watts):
        names = [unit for unit in units if mask & unit_bit[unit]]
        if mask & port_bit:
            names.append("(output ports)")
        if not names:
            names = ["(scan only)"] if mask & scan_bit else ["(no load)"]
        for name in names:
            by_unit[name][row] += watts / len(names)
        if len(names) > 1:
            shared[row] += watts
        return names

    for instance, what in kinds.items():
        record = power.get(instance)
        if record is None:
            continue
        watts = record[4]
        if what == "register":
            unit = unit_of(instance, args.depth)
            by_unit[unit]["registers"] += watts
            by_unit[unit]["register_count"] += 1
            groups["registers"] += watts
            counts["registers"] += 1
        elif what == "macro":
            unit = unit_of(instance, args.depth)
            by_unit[unit]["memories"] += watts
            groups["memories"] += watts
            counts["memories"] += 1
        elif what == "clock_gate":
            spread(gate_unit_mask[instance], "clock", watts)
            groups["clock gates"] += watts
            counts["clock gates"] += 1
        elif instance in clock_cells:
            spread(clock_net_mask(output_net(instance)), "clock", watts)
            groups["clock buffers"] += watts
            counts["clock buffers"] += 1
        elif what == "physical":
            groups["fill and antenna cells"] += watts
            counts["fill and antenna cells"] += 1
        elif what == "tie":
            groups["tie cells"] += watts
            counts["tie cells"] += 1
        else:
            net = output_net(instance)
            mask = data_mask(net) if net else 0
            name = "hold buffers" if HOLD.match(netlist.cells[instance][0]) else "logic gates"
            groups[name] += watts
            counts[name] += 1
            spread(mask, "logic", watts)

    total = sum(record[4] for record in power.values())
    out.append("Power breakdown of %s" % args.signoff)
    out.append("netlist %s; %d instances, %d with power; total %.3f mW" % (args.netlist, len(netlist.cells), len(power), total * 1e3))
    if missing:
        out.append("instances of the netlist without a power figure: %d" % len(missing))
    out.append("")
    out.append("By kind of cell")
    out.append("%-26s %7s %10s %7s" % ("kind", "cells", "mW", "share"))
    for name in ["registers", "clock buffers", "clock gates", "logic gates", "hold buffers", "memories", "tie cells", "fill and antenna cells"]:
        out.append("%-26s %7d %10.3f %6.1f%%" % (name, counts[name], groups[name] * 1e3, 100 * groups[name] / total))
    out.append("shared among several units: logic %.3f mW, clock %.3f mW (split evenly)" % (shared["logic"] * 1e3, shared["clock"] * 1e3))
    out.append("")

    # clock-gate coverage and each register's clock
    def toggles(instance, pin):
        key = "%s.%s" % (instance, pin)
        if key not in activity:
            return None
        return activity[key][0]

    unit_regs = collections.Counter()
    unit_gated = collections.Counter()
    unit_clock_toggle = collections.Counter()
    unit_q_toggle = collections.Counter()
    for register in registers:
        unit = unit_of(register, args.depth)
        pins = netlist.cells[register][1]
        unit_regs[unit] += 1
        if gate_behind(pins["CLK"]):
            unit_gated[unit] += 1
        clock_toggles = toggles(register, "CLK")
        q_toggles = toggles(register, "Q")
        if clock_toggles is None or q_toggles is None:
            sys.exit("power breakdown: no activity for %s" % register)
        unit_clock_toggle[unit] += clock_toggles
        unit_q_toggle[unit] += q_toggles

    out.append("By unit (logic and clock cells attributed through what they feed)")
    out.append("%-34s %6s %6s %8s %8s %8s %8s %8s %9s %8s" % (
        "unit", "regs", "gated", "regs mW", "clock mW", "logic mW", "mem mW", "total mW", "edges/reg", "Q/edge"))
    rows = []
    for unit in list(units) + ["(output ports)", "(scan only)", "(no load)"]:
        entry = by_unit.get(unit)
        if not entry:
            continue
        unit_total = entry["registers"] + entry["clock"] + entry["logic"] + entry["memories"]
        regs = unit_regs[unit]
        edges = unit_clock_toggle[unit] / 2 / CORE_HZ / regs if regs else 0
        q_rate = unit_q_toggle[unit] / 2 / (unit_clock_toggle[unit] / 2) if unit_clock_toggle[unit] else 0
        rows.append((unit_total, unit, regs, unit_gated[unit], entry))
        out.append("%-34s %6d %6d %8.3f %8.3f %8.3f %8.3f %8.3f %9.3f %8.3f" % (
            unit, regs, unit_gated[unit], entry["registers"] * 1e3, entry["clock"] * 1e3, entry["logic"] * 1e3,
            entry["memories"] * 1e3, unit_total * 1e3, edges, q_rate))
    out.append("edges/reg: clock edges at each register per core cycle (137.5 MHz), mean over the unit;")
    out.append("Q/edge: output changes per clock edge that reaches a register, mean over the unit")
    out.append("registers gated: %d of %d (%.1f%%)" % (sum(unit_gated.values()), len(registers), 100.0 * sum(unit_gated.values()) / len(registers)))
    out.append("")

    # clock gates
    out.append("Clock gates: registers behind each and its open share (GCLK edges over CLK edges)")
    out.append("%-52s %5s %7s %7s %8s" % ("gate", "regs", "open", "mW", "regs mW"))
    behind = collections.defaultdict(list)
    for register in registers:
        gate = gate_behind(netlist.cells[register][1]["CLK"])
        if gate:
            behind[gate].append(register)
    for gate in sorted(gates):
        pins = netlist.cells[gate][1]
        clock_in = toggles(gate, "CLK")
        clock_out = toggles(gate, "GCLK") if "GCLK" in pins else 0
        share = clock_out / clock_in if clock_in else 0
        regs_mw = sum(power[register][4] for register in behind[gate] if register in power) * 1e3
        out.append("%-52s %5d %7.3f %7.3f %8.3f" % (gate, len(behind[gate]), share, power[gate][4] * 1e3, regs_mw))
    out.append("")

    # ungated registers by bus, with how often their output moves
    out.append("Ungated registers by bus: count, power, clock edges per core cycle and output changes per edge")
    buses = collections.defaultdict(list)
    for register in registers:
        if gate_behind(netlist.cells[register][1]["CLK"]):
            continue
        bus = re.sub(r"\[\d+\]$", "", register.split("$")[0])
        buses[bus].append(register)
    bus_rows = []
    for bus, members in buses.items():
        watts = sum(power[member][4] for member in members)
        clock_rate = sum(toggles(member, "CLK") for member in members) / 2
        q_rate = sum(toggles(member, "Q") for member in members) / 2
        d_rate = sum(toggles(member, "D") or 0 for member in members) / 2
        bus_rows.append((watts, bus, len(members), clock_rate / CORE_HZ / len(members), q_rate / clock_rate if clock_rate else 0))
    bus_rows.sort(reverse=True)
    out.append("%-60s %5s %8s %8s %8s" % ("bus", "bits", "mW", "edges", "Q/edge"))
    for watts, bus, bits, edges, q_rate in bus_rows:
        out.append("%-60s %5d %8.3f %8.3f %8.4f" % (bus, bits, watts * 1e3, edges, q_rate))
    out.append("")

    # clock tree
    out.append("Clock tree by clock: buffers, levels from the port to the deepest sink, power")
    for clock in CLOCKS:
        cells = [cell for cell, owner in clock_cells.items() if owner == clock and kinds[cell] != "clock_gate"]
        depth = {}
        work = [(clock, 0)]
        deepest = 0
        while work:
            net, level = work.pop()
            for instance, pin in netlist.loads.get(net, []):
                if instance in clock_cells and pin in ("A", "CLK"):
                    pins = netlist.cells[instance][1]
                    child = pins.get("GCLK") or pins.get("Y") or pins.get("X")
                    if depth.get(child, -1) < level + 1:
                        depth[child] = level + 1
                        deepest = max(deepest, level + 1)
                        work.append((child, level + 1))
        internal = sum(power[cell][1] for cell in cells)
        switching = sum(power[cell][2] for cell in cells)
        kinds_used = collections.Counter(netlist.cells[cell][0] for cell in cells)
        out.append("%-9s %5d buffers, %d levels, internal %.3f mW, switching (wire and pins) %.3f mW; %s" % (
            clock, len(cells), deepest, internal * 1e3, switching * 1e3,
            ", ".join("%s %d" % item for item in sorted(kinds_used.items()))))
    out.append("")

    # memories
    out.append("Memories: clock edges and enables per core cycle")
    out.append("%-44s %8s %8s %8s %8s %8s" % ("macro", "mW", "A_CLK", "A_MEN", "B_CLK", "B_MEN"))
    for macro in sorted(macros):
        cells = []
        for port in ("A", "B"):
            clock = toggles(macro, port + "_CLK")
            enable = activity.get("%s.%s_MEN" % (macro, port))
            if clock is None:
                cells += ["-", "-"]
                continue
            cells.append("%.3f" % (clock / 2 / CORE_HZ))
            cells.append("%.3f" % (enable[1] if enable else float("nan")))
        out.append("%-44s %8.3f %8s %8s %8s %8s" % (macro, power[macro][4] * 1e3, *cells))
    out.append("A_CLK, B_CLK: edges per core cycle; A_MEN, B_MEN: share of time the enable is high")

    open(args.out, "w").write("\n".join(out) + "\n")
    if args.tsv:
        with open(args.tsv, "w") as handle:
            handle.write("unit\tregisters\tregisters_mw\tclock_mw\tlogic_mw\tmemories_mw\n")
            for unit_total, unit, regs, gated, entry in rows:
                handle.write("%s\t%d\t%.4f\t%.4f\t%.4f\t%.4f\n" % (unit, regs, entry["registers"] * 1e3, entry["clock"] * 1e3,
                                                                 entry["logic"] * 1e3, entry["memories"] * 1e3))
    print("power breakdown: %.3f mW in %s" % (total * 1e3, args.out))


if __name__ == "__main__":
    main()
