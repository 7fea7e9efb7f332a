#!/usr/bin/env python3
"""Clock gates, registers and chain order of a stitched netlist, as probes for the scan capture testbench."""

import argparse
import collections
import re
import sys

CHAINS = 8
CLOCKS = ("clk_core", "clk_ref", "clk_obs", "clk_cfg")
GATE_CELL = re.compile(r"sg13g2_slgcp_\d+$")
FLOP_CELL = re.compile(r"sg13g2_sdfrbpq?_\d+$")
BUFFER_CELL = re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$")
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist", help="stitched netlist")
parser.add_argument("include", help="file to write, included by tests/scan/scan_capture_tb.sv")
args = parser.parse_args()


def fail(message):
    sys.exit(f"scan_capture: {message}")


with open(args.netlist) as handle:
    text = handle.read()

# standard cells and their scalar pins
# An escaped name ends at a space.
instance = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+ |\S+)\s*\((.*?)\);", re.M | re.S)
pin = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)")
cells = {}
driver = {}
loads = collections.defaultdict(list)
for match in instance.finditer(text):
    name = match.group(2).strip()
    pins = {pin_name: net.strip() for pin_name, net in pin.findall(match.group(3))}
    cells[name] = (match.group(1), pins)
    for pin_name, net in pins.items():
        if pin_name in OUTPUTS:
            driver[net] = (name, pin_name)
        else:
            loads[net].append((name, pin_name))

# A plain assign joins two nets, and is followed like a buffer.
alias = {}
for match in re.finditer(r"^\s*assign\s+(\\\S+ |[^=\s]+)\s*=\s*(\\\S+ |[^;\s]+)\s*;", text, re.M):
    alias[match.group(1).strip()] = match.group(2).strip()
for left, right in alias.items():
    loads[right].append(("assign", left))


def source(net):
    """Net and driving cell at the far end of any buffers and assigns."""
    while True:
        if net in alias:
            net = alias[net]
            continue
        if net not in driver:
            return net, None, None
        name, pin_name = driver[net]
        cell = cells[name][0]
        if BUFFER_CELL.match(cell):
            net = cells[name][1]["A"]
            continue
        return net, name, pin_name


def sinks(net):
    """Cell pins that the net reaches through buffers and assigns, and the nets on the way."""
    found = []
    nets = set()
    pending = [net]
    while pending:
        net = pending.pop()
        nets.add(net)
        for name, pin_name in loads.get(net, []):
            if name == "assign":
                pending.append(pin_name)
            elif BUFFER_CELL.match(cells[name][0]) and pin_name == "A":
                pending.append(cells[name][1]["X"])
            else:
                found.append((name, pin_name))
    return found, nets


# chain order, from scan_in to scan_out
chains = []
for chain in range(CHAINS):
    order = []
    net = f"scan_in[{chain}]"
    while True:
        pins, nets = sinks(net)
        next_flops = [name for name, pin_name in pins if pin_name == "SCD" and FLOP_CELL.match(cells[name][0])]
        if not next_flops:
            break
        if len(next_flops) > 1:
            fail(f"chain {chain} splits after {net} into {', '.join(next_flops)}")
        flop = next_flops[0]
        if flop in order:
            fail(f"chain {chain} loops at {flop}")
        order.append(flop)
        net = cells[flop][1]["Q"]
    if not order or f"scan_out[{chain}]" not in nets:
        fail(f"chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}]")
    chains.append(order)

# clock gates with a load (the spares have none)
gates = sorted(name for name, (cell, pins) in cells.items()
               if GATE_CELL.match(cell) and sinks(pins.get("GCLK", ""))[0])
spares = sum(1 for cell, _ in cells.values() if GATE_CELL.match(cell)) - len(gates)
gate_index = {name: index for index, name in enumerate(gates)}


def clock_source(net, what):
    """Index of the gate behind a clock pin, or -1 for a clock port."""
    net, name, pin_name = source(net)
    if name is None and net in CLOCKS:
        return -1
    if name in gate_index and pin_name == "GCLK":
        return gate_index[name]
    fail(f"the clock of {what} comes from {name or net}, not a clock port or a gate")


gate_parent = [clock_source(cells[name][1]["CLK"], name) for name in gates]
flops = [flop for order in chains for flop in order]
flop_gate = [clock_source(cells[flop][1]["CLK"], flop) for flop in flops]
chained = set(flops)
unchained = sorted(name for name, (cell, pins) in cells.items()
                   if FLOP_CELL.match(cell) and name not in chained and not name.startswith("spare_"))
if unchained:
    fail(f"{len(unchained)} registers are on no chain, the first {unchained[0]}")


def reference(name, pin_name):
    escaped = name.startswith("\\")
    return f"dut.{name}{' ' if escaped else ''}.{pin_name}"


def quoted(name):
    return '"' + name.lstrip("\\").replace("\\", "\\\\") + '"'


def table(values):
    lines = []
    for start in range(0, len(values), 16):
        lines.append("  " + ", ".join(str(value) for value in values[start:start + 16]))
    return "'{\n" + ",\n".join(lines) + "\n}"


with open(args.include, "w") as handle:
    handle.write(f"// Written by scripts/scan_capture.py from {args.netlist}\n\n")
    handle.write(f"localparam int GATES = {len(gates)};\n")
    handle.write(f"localparam int FLOPS = {len(flops)};\n")
    handle.write(f"localparam int TRACED_LENGTH [CHAINS] = {table([len(order) for order in chains])};\n")
    handle.write(f"localparam int GATE_PARENT [GATES] = {table(gate_parent)};\n")
    handle.write(f"localparam int FLOP_GATE [FLOPS] = {table(flop_gate)};\n")
    handle.write(f"localparam string GATE_NAME [GATES] = {table([quoted(name) for name in gates])};\n")
    handle.write(f"localparam string FLOP_NAME [FLOPS] = {table([quoted(name) for name in flops])};\n\n")
    for signal in ("gate_enable", "gate_clock", "gated_clock"):
        handle.write(f"wire [GATES-1:0] {signal};\n")
    for signal in ("flop_d", "flop_q"):
        handle.write(f"wire [FLOPS-1:0] {signal};\n")
    handle.write("\n")
    for index, name in enumerate(gates):
        handle.write(f"assign gate_enable[{index}] = {reference(name, 'GATE')};\n")
        handle.write(f"assign gate_clock[{index}] = {reference(name, 'CLK')};\n")
        handle.write(f"assign gated_clock[{index}] = {reference(name, 'GCLK')};\n")
    for index, name in enumerate(flops):
        handle.write(f"assign flop_d[{index}] = {reference(name, 'D')};\n")
        handle.write(f"assign flop_q[{index}] = {reference(name, 'Q')};\n")

nested = sum(1 for parent in gate_parent if parent >= 0)
gated = sum(1 for gate in flop_gate if gate >= 0)
print(f"scan_capture: {len(gates)} gates ({nested} behind another gate, {spares} spare left out), "
      f"{len(flops)} registers on {CHAINS} chains ({gated} gated), chain lengths "
      + " ".join(str(len(order)) for order in chains))
