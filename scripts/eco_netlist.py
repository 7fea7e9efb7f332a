#!/usr/bin/env python3
"""Netlist edits of a functional ECO, derived from a synthesis of the patched RTL.

Each net of the routed database and of the new synthesis gets a signature by a
bit-parallel simulation of its logic, in which every register output, macro
output, clock gate output and input port takes the same random words in both
netlists. An endpoint (a register, macro or clock gate input, or an output
port) whose signature differs is rewired on the routed database. Its new cone
takes every net that the database already holds with the same signature, and
the rest of it becomes new gates. The edits are written as a Tcl script of
database commands. Gates that lose their last load are left to the layout step
to sweep, and the result is proved equal to the new synthesis afterwards, since
equal signatures are not a proof.
"""
import argparse
import random
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\[\d+:\d+\]|\d+'[bh][0-9a-fA-F]+|[(),;.{}]")
REGISTER_CELLS = re.compile(r"sg13g2_(s?df|dl[^y])")
CLOCK_GATE_CELLS = re.compile(r"sg13g2_s?lgcp")
COPY_CELLS = re.compile(r"sg13g2_(buf_\d+|dlygate\w+)$")
TIE_CELLS = {"sg13g2_tielo": "0", "sg13g2_tiehi": "1"}


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def register_name(instance):
    """A register's name without the mapping suffix that synthesis appends ($_SDFF_PP0_ and the like)."""
    return instance.split("$")[0]


class Netlist:
    def __init__(self, path, directions):
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.drivers = {}
        self.loads = {}
        self.directions = directions
        self.read(path)

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        tokens = TOKEN.findall(text)
        position = 0
        while position < len(tokens):
            word = tokens[position]
            if word in ("input", "output", "inout", "wire"):
                end = tokens.index(";", position)
                width = None
                names = []
                for item in tokens[position + 1:end]:
                    if item.startswith("[") and ":" in item:
                        high, low = item[1:-1].split(":")
                        width = (int(high), int(low))
                    elif item != ",":
                        names.append(unescape(item))
                if word in ("input", "output"):
                    target = self.inputs if word == "input" else self.outputs
                    for name in names:
                        if width is None:
                            target.add(name)
                        else:
                            step = 1 if width[1] <= width[0] else -1
                            for bit in range(width[1], width[0] + step, step):
                                target.add("%s[%d]" % (name, bit))
                position = end + 1
            elif word in ("module", "endmodule"):
                position = tokens.index(";", position) + 1 if word == "module" else position + 1
            elif position + 2 < len(tokens) and tokens[position + 2] == "(" and tokens[position + 1] not in "(),;.":
                cell = word
                instance = unescape(tokens[position + 1])
                pins = {}
                position += 3
                while tokens[position] != ")":
                    if tokens[position] == ".":
                        pin = tokens[position + 1]
                        assert tokens[position + 2] == "(", (path, instance, pin)
                        if tokens[position + 3] == ")":
                            position += 4
                            continue
                        if tokens[position + 3] == "{":
                            end = tokens.index("}", position + 3)
                            bits = [unescape(item) for item in tokens[position + 4:end] if item != ","]
                            for index, net in enumerate(bits):
                                pins["%s[%d]" % (pin, len(bits) - 1 - index)] = net
                            assert tokens[end + 1] == ")", (path, instance, pin)
                            position = end + 2
                            continue
                        net = unescape(tokens[position + 3])
                        assert tokens[position + 4] == ")", (path, instance, pin, tokens[position + 4])
                        pins[pin] = net
                        position += 5
                    else:
                        position += 1
                position += 2
                self.cells[instance] = (cell, pins)
            else:
                position += 1
        for instance, (cell, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.direction(cell, pin) == "output":
                    self.drivers[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))

    def direction(self, cell, pin):
        base = re.sub(r"\[\d+\]$", "", pin)
        try:
            return self.directions[cell][base]
        except KeyError:
            sys.exit("eco netlist: no direction for %s/%s" % (cell, pin))

    def kind(self, instance):
        cell = self.cells[instance][0]
        if cell.startswith("RM_"):
            return "macro"
        if CLOCK_GATE_CELLS.match(cell):
            return "clock_gate"
        if REGISTER_CELLS.match(cell):
            return "register"
        if cell in TIE_CELLS:
            return "tie"
        return "gate"


def read_library(paths):
    """Pin directions and output functions of every cell, from Liberty."""
    directions = {}
    functions = {}
    for path in paths:
        cell = None
        group = None
        for line in open(path):
            found = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                directions[cell] = {}
                functions[cell] = {}
                continue
            found = re.match(r"\s*(pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
            if found and cell:
                group = found.group(2)
                continue
            found = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if found and cell and group:
                directions[cell].setdefault(group, found.group(1))
                continue
            found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if found and cell and group:
                functions[cell].setdefault(group, found.group(1))
    return directions, functions


def compile_function(text):
    """A Liberty function as a Python expression on bit-parallel words."""
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "(-1)", expression)
    names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression)))
    return names, compile(expression, text, "eval")


class Signatures:
    """Simulated words of every net; leaves take words drawn from their names."""

    def __init__(self, netlist, functions, width, seed):
        self.netlist = netlist
        self.functions = functions
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.words = {}
        self.compiled = {}

    def leaf_word(self, name):
        # The lanes of a word lean by turns to 0 and to 1, down to one bit in 256,
        # so that a compare of a state or of several flags at once is reached too.
        generator = random.Random("%d:%s" % (self.seed, name))
        lanes = 16
        share = self.width // lanes
        word = 0
        for lane in range(lanes):
            bits = generator.getrandbits(share)
            for _ in range(lane // 2):
                if lane % 2:
                    bits |= generator.getrandbits(share)
                else:
                    bits &= generator.getrandbits(share)
            word |= bits << (lane * share)
        return word

    def leaf(self, net):
        netlist = self.netlist
        if net in netlist.inputs:
            return "port:" + net
        driver = netlist.drivers.get(net)
        if driver is None:
            return "undriven:" + net
        instance, pin = driver
        kind = netlist.kind(instance)
        if kind == "register":
            return "register:%s/%s" % (register_name(instance), pin)
        if kind in ("macro", "clock_gate"):
            return "%s:%s/%s" % (kind, instance, pin)
        return None

    def word(self, net):
        if net in self.words:
            return self.words[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.words:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.words[current] = self.leaf_word(leaf) if not leaf.startswith("undriven:") else 0
                stack.pop()
                continue
            instance, pin = self.netlist.drivers[current]
            cell, pins = self.netlist.cells[instance]
            if (cell, pin) not in self.compiled:
                text = self.functions.get(cell, {}).get(pin)
                if text is None:
                    sys.exit("eco netlist: no function for %s/%s" % (cell, pin))
                self.compiled[(cell, pin)] = compile_function(text)
            names, code = self.compiled[(cell, pin)]
            missing = [pins[name] for name in names if name in pins and pins[name] not in self.words]
            if missing:
                stack.extend(missing)
                continue
            values = {name: self.words[pins[name]] if name in pins else 0 for name in names}
            self.words[current] = eval(code, {}, values) & self.mask
            stack.pop()
        return self.words[net]


def endpoints(netlist):
    """Register, macro and clock gate input pins, and output ports."""
    points = {}
    for instance, (cell, pins) in netlist.cells.items():
        kind = netlist.kind(instance)
        if kind not in ("register", "macro", "clock_gate"):
            continue
        name = instance
        if kind == "register":
            name = "register:" + register_name(instance)
        for pin, net in pins.items():
            if netlist.direction(cell, pin) != "output":
                points[(name, pin)] = net
    for port in netlist.outputs:
        points[("port", port)] = port
    return points


SCAN_PINS = {"SCD", "SCE"}
CLOCK_PINS = {"CLK", "A_CLK", "B_CLK", "GATE_CLK"}


class Graph:
    """Loads of each net through gates, and the changed endpoints that each net reaches."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.fanout = {}
        for instance, (cell, pins) in netlist.cells.items():
            if netlist.kind(instance) != "gate":
                continue
            outputs = [n for p, n in pins.items() if netlist.direction(cell, p) == "output"]
            for pin, net in pins.items():
                if netlist.direction(cell, pin) != "output":
                    self.fanout.setdefault(net, []).extend(outputs)

    def cone_after(self, net):
        """Every net that net reaches through gates, net included."""
        seen = {net}
        stack = [net]
        while stack:
            for follower in self.fanout.get(stack.pop(), []):
                if follower not in seen:
                    seen.add(follower)
                    stack.append(follower)
        return seen

    def reach(self, endpoint_nets):
        """For each net, the bit set of the endpoints whose nets it reaches."""
        sets = {}
        for index, net in enumerate(endpoint_nets):
            sets[net] = sets.get(net, 0) | (1 << index)
        drivers = self.netlist.drivers
        order = []
        seen = set()
        for net in sets:
            stack = [(net, False)]
            while stack:
                current, done = stack.pop()
                if done:
                    order.append(current)
                    continue
                if current in seen:
                    continue
                seen.add(current)
                stack.append((current, True))
                driver = drivers.get(current)
                if driver is None or self.netlist.kind(driver[0]) != "gate":
                    continue
                cell, pins = self.netlist.cells[driver[0]]
                for pin, source in pins.items():
                    if pin != driver[1] and source not in seen:
                        stack.append((source, False))
        for net in reversed(order):
            driver = drivers.get(net)
            if driver is None or self.netlist.kind(driver[0]) != "gate":
                continue
            cell, pins = self.netlist.cells[driver[0]]
            for pin, source in pins.items():
                if pin != driver[1]:
                    sets[source] = sets.get(source, 0) | sets.get(net, 0)
        return sets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--new", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed database")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed database, for the places")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--signals", help="signals that the patch changes, with their old and new values")
    parser.add_argument("--rebuild", help="registers whose next state is rebuilt from registers and ports alone")
    parser.add_argument("--width", type=int, default=16384)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions, functions = read_library(args.liberty)
    new = Netlist(args.new, directions)
    layout = Netlist(args.layout, directions)
    places = {}
    component = re.compile(r"^\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(args.def_file) as handle:
        for line in handle:
            found = component.match(line)
            if found:
                places[found.group(1).replace("\\", "")] = (int(found.group(2)), int(found.group(3)))
    new_words = Signatures(new, functions, args.width, args.seed)
    layout_words = Signatures(layout, functions, args.width, args.seed)
    # A second draw of words confirms every net that the new logic takes over.
    new_check = Signatures(new, functions, args.width, args.seed + 1)
    layout_check = Signatures(layout, functions, args.width, args.seed + 1)
    mask = (1 << args.width) - 1

    # Clock pins, and the scan pins and outputs that the layout stitched, are not compared.
    new_points = {point: net for point, net in endpoints(new).items()
                  if point[1] not in CLOCK_PINS and not (point[0] == "port" and point[1].startswith("scan_out"))}
    layout_points = {point: net for point, net in endpoints(layout).items()
                     if point[1] not in CLOCK_PINS and not (point[0].startswith("register:") and point[1] in SCAN_PINS)}
    missing = sorted(set(new_points) - set(layout_points))
    if missing:
        sys.exit("eco netlist: endpoints not in the layout: " + ", ".join("%s/%s" % point for point in missing[:20]))
    points = sorted(new_points)

    def mismatches():
        return [point for point in points
                if new_words.word(new_points[point]) != layout_words.word(layout_points[point])
                or new_check.word(new_points[point]) != layout_check.word(layout_points[point])]

    changed = mismatches()
    first_changed = list(changed)

    # Logic nets of the layout, by word. Clock nets and the outputs of registers that
    # scan or the tree added are left out.
    def layout_logic(net):
        driver = layout.drivers.get(net)
        return driver is not None and layout.kind(driver[0]) == "gate" and not net.startswith("clknet")

    # Logic depth of each layout net from the registers and ports, by which the nets that
    # carry one value are ranked: the new logic takes the earliest, not a copy at the
    # end of a buffer tree across the die.
    depth = {}

    def copy_depth(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in depth:
                stack.pop()
                continue
            driver = layout.drivers.get(current)
            if driver is None or layout.kind(driver[0]) != "gate":
                depth[current] = 0
                stack.pop()
                continue
            cell, pins = layout.cells[driver[0]]
            inputs = [n for p, n in pins.items() if p != driver[1]]
            missing = [n for n in inputs if n not in depth]
            if missing:
                stack.extend(missing)
                continue
            depth[current] = 1 + max([depth[n] for n in inputs] or [0])
            stack.pop()
        return depth[net]

    # Substitutions. A layout net whose loads reach many changed endpoints is driven
    # anew by the net of the new synthesis that reaches the same endpoints and lies
    # nearest to it in value, when that mends endpoints and breaks none. This finds
    # the few signals that the patch changes, such as a start condition that feeds
    # hundreds of registers, where rebuilding each register's cone would copy its logic.
    layout_graph = Graph(layout)
    new_graph = Graph(new)
    substitutions = []
    words_before = {}
    for net in sorted(layout.drivers):
        if layout_logic(net) or layout.kind(layout.drivers[net][0]) in ("tie", "register"):
            words_before.setdefault(layout_words.word(net), []).append(net)
    for net in sorted(layout.inputs):
        words_before.setdefault(layout_words.word(net), []).append(net)
    # Signals named in the patch's signal file are substituted first. Each line gives a
    # name, the old value and the new value, as expressions of register outputs
    # (R("name")), so that a start condition that synthesis spreads over hundreds of
    # register inputs is found in both netlists and changed where it is made.
    hinted = []
    if args.signals:
        for line in open(args.signals):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = [part.strip() for part in line.split("::")]
            if len(fields) not in (3, 4):
                sys.exit("eco netlist: unparsed line in %s: %s" % (args.signals, line))
            label, old_text, new_text = fields[:3]
            written = fields[3] if len(fields) == 4 else None
            words = []
            for draw in (layout_words, layout_check):
                values = {"R": lambda name, draw=draw: draw.leaf_word("register:%s/Q" % name), "M": mask}
                words.append((eval(old_text, {}, values) & mask, eval(new_text, {}, values) & mask))
            (old_word, new_word), (old_second, new_second) = words
            sources = [n for n in new.drivers if new.kind(new.drivers[n][0]) == "gate"
                       and new_words.word(n) == new_word and new_check.word(n) == new_second]
            if not sources:
                sys.exit("eco netlist: signal %s: the synthesis has no net of its new value" % label)
            for invert in (False, True):
                flip = mask if invert else 0
                targets = [n for n in layout.drivers if layout_logic(n) and layout_words.word(n) == old_word ^ flip
                           and layout_check.word(n) == old_second ^ flip]
                hinted.append((label, targets, sorted(sources)[0], invert, written))
            if not any(entry[1] for entry in hinted[-2:]):
                sys.exit("eco netlist: signal %s: the layout has no net of its old value" % label)
    # A signal whose new driver is written out by hand (the fourth field names the
    # script) is substituted at its earliest net only, and the script drives that net.
    written_scripts = []
    for label, targets, source, invert, written in hinted:
        wanted = (~new_words.word(source) & mask) if invert else new_words.word(source)
        for net in sorted(targets, key=lambda name: (copy_depth(name), name)):
            if layout_words.word(net) == wanted or (written and written in written_scripts):
                continue
            for follower in layout_graph.cone_after(net):
                layout_words.words.pop(follower, None)
            layout_words.words[net] = wanted
            for follower in layout_graph.cone_after(net):
                layout_check.words.pop(follower, None)
            checked = new_check.word(source)
            layout_check.words[net] = (~checked & mask) if invert else checked
            after = mismatches()
            if written:
                written_scripts.append(written)
                substitutions.append((net, None, written, len(changed) - len(after)))
            else:
                substitutions.append((net, source, invert, len(changed) - len(after)))
            changed = after

    while changed:
        index = {point: position for position, point in enumerate(changed)}
        layout_reach = layout_graph.reach([layout_points[point] for point in changed])
        new_reach = new_graph.reach([new_points[point] for point in changed])
        layout_nets = {}
        for net, reached in layout_reach.items():
            if layout_logic(net) and bin(reached).count("1") >= 2:
                layout_nets.setdefault(reached, []).append(net)
        new_known = {}
        for net, reached in new_reach.items():
            driver = new.drivers.get(net)
            if driver is not None and new.kind(driver[0]) == "gate":
                new_known.setdefault(reached, []).append(net)
        trials = []
        for reached in sorted(layout_nets, key=lambda bits: -bin(bits).count("1"))[:40]:
            if reached not in new_known:
                continue
            for net in sorted(layout_nets[reached]):
                word = layout_words.word(net)
                for candidate in sorted(new_known[reached]):
                    other = new_words.word(candidate)
                    for invert in (False, True):
                        value = (~other & mask) if invert else other
                        distance = bin(value ^ word).count("1")
                        if distance:
                            trials.append((-bin(reached).count("1"), distance, net, candidate, invert))
        # Signals that feed many endpoints may reach slightly other sets in the two
        # netlists, so large nets are also paired when their sets mostly agree.
        large = max(4, len(changed) // 5)
        layout_large = [(bits, net) for bits, names in layout_nets.items() if bin(bits).count("1") >= large
                        for net in names]
        new_large = [(bits, net) for bits, names in new_known.items() if bin(bits).count("1") >= large
                     for net in names]
        for bits, net in sorted(layout_large, key=lambda entry: (-bin(entry[0]).count("1"), entry[1]))[:300]:
            word = layout_words.word(net)
            for other_bits, candidate in sorted(new_large, key=lambda entry: (-bin(entry[0]).count("1"), entry[1]))[:300]:
                if bin(bits & other_bits).count("1") < 0.8 * bin(bits | other_bits).count("1"):
                    continue
                other = new_words.word(candidate)
                for invert in (False, True):
                    value = (~other & mask) if invert else other
                    distance = bin(value ^ word).count("1")
                    if distance:
                        trials.append((-bin(bits & other_bits).count("1"), distance, net, candidate, invert))
        # The widest signals are tried first, the nearest in value among them.
        accepted = None
        for _, distance, net, candidate, invert in sorted(set(trials))[:80]:
            saved = dict(layout_words.words)
            saved_check = dict(layout_check.words)
            for follower in layout_graph.cone_after(net):
                layout_words.words.pop(follower, None)
                layout_check.words.pop(follower, None)
            value = new_words.word(candidate)
            layout_words.words[net] = (~value & mask) if invert else value
            value = new_check.word(candidate)
            layout_check.words[net] = (~value & mask) if invert else value
            after = mismatches()
            if set(after) < set(changed):
                accepted = (net, candidate, invert, after)
                break
            layout_words.words = saved
            layout_check.words = saved_check
        if accepted is None:
            break
        net, candidate, invert, after = accepted
        substitutions.append((net, candidate, invert, len(changed) - len(after)))
        changed = after

    # Of the nets that carry one value, the new logic takes the one nearest the source,
    # not a copy at the end of a buffer tree across the die.
    by_word = {}
    candidates = [net for net in layout.drivers
                  if layout_logic(net) or layout.kind(layout.drivers[net][0]) in ("tie", "register")]
    for net in sorted(candidates, key=lambda name: (copy_depth(name), name)):
        by_word.setdefault(layout_words.word(net), []).append(net)
    for net in sorted(layout.inputs):
        by_word.setdefault(layout_words.word(net), []).append(net)

    # new gates for every net of the new cones that the layout does not hold
    added = {}
    nets = {}
    built = {}
    order = []

    # A net whose word is constant may only be a rarely set signal (a wide compare), so
    # constant words are taken only from tie cells.
    def usable(name, word):
        if word not in (0, mask):
            return True
        driver = layout.drivers.get(name)
        return driver is not None and layout.kind(driver[0]) == "tie"

    def drop_constants(table):
        for word in (0, mask):
            if word in table:
                kept = [name for name in table[word] if usable(name, word)]
                if kept:
                    table[word] = kept
                else:
                    del table[word]

    drop_constants(by_word)

    # Of the nets that carry a value, the one whose driver lies nearest the logic that
    # needs it is taken, so that the new gates stay beside the endpoints that they feed.
    def nearest(names, target, earliest=False):
        def distance(name):
            driver = layout.drivers.get(name)
            place = places.get(driver[0]) if driver else None
            if place is None or target is None:
                return 0
            return abs(place[0] - target[0]) + abs(place[1] - target[1])
        if earliest:
            return min(names, key=lambda name: (copy_depth(name), distance(name), name))
        return min(names, key=lambda name: (distance(name), copy_depth(name), name))

    def realize(net, table=by_word, nets=nets, target=None, earliest=False, built=built, tag=""):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in nets:
                stack.pop()
                continue
            sources = [name for name in table.get(new_words.word(current), [])
                       if layout_check.word(name) == new_check.word(current)]
            if sources:
                nets[current] = ("layout", nearest(sources, target, earliest))
                stack.pop()
                continue
            if current in built:
                nets[current] = built[current]
                stack.pop()
                continue
            driver = new.drivers.get(current)
            if driver is None or new.kind(driver[0]) != "gate":
                sys.exit("eco netlist: net %s of the new netlist has no counterpart in the layout" % current)
            instance, pin = driver
            cell, pins = new.cells[instance]
            missing = [n for p, n in sorted(pins.items()) if p != pin and n not in nets]
            if missing:
                stack.extend(missing)
                continue
            name = args.prefix + tag + instance.strip("_")
            added[name] = (cell, dict(pins), nets)
            order.append(name)
            nets[current] = ("new", args.prefix + "net_" + tag + current.strip("_").replace("[", "_").replace("]", ""))
            built[current] = nets[current]
            stack.pop()
        return nets[net]

    # Each substituted net keeps its wires to its loads and takes a new driver.
    # The new driver of a substituted net is built from nets outside the cones that the
    # substitutions change, as they stood before, so that no loop is made.
    changing = set()
    for net, candidate, invert, mended in substitutions:
        changing |= layout_graph.cone_after(net)
    written_nets = []
    table_before = {}
    for word, names in words_before.items():
        kept = sorted((name for name in names if name not in changing), key=lambda name: (copy_depth(name), name))
        if kept:
            table_before[word] = kept
    drop_constants(table_before)
    driver_nets = {}
    redriven = []
    for net, candidate, invert, mended in substitutions:
        if candidate is None:
            written_nets.append((net, invert))
            continue
        driver = layout.drivers.get(net)
        # A substituted signal feeds many registers, so its new logic takes the
        # earliest copy of each input, whatever its place.
        kind, source = realize(candidate, table_before, driver_nets, places.get(driver[0]) if driver else None, True)
        if invert:
            name = "%sinv_%d" % (args.prefix, len(redriven))
            added[name] = ("sg13g2_inv_1", {"A": candidate, "Y": None}, driver_nets)
            order.append(name)
            redriven.append((net, name, "Y"))
        else:
            nets[candidate] = ("layout", net)
            redriven.append((net, source, None))

    # Registers that a proof of an earlier ECO netlist found wrong, where equal words
    # hid a difference, take the new cone built from register outputs and ports alone.
    leaves = {}
    for net in sorted(layout.drivers):
        driver = layout.drivers[net]
        if layout.kind(driver[0]) in ("register", "macro", "clock_gate", "tie") and not net.startswith("clknet"):
            leaves.setdefault(layout_words.word(net), []).append(net)
    for net in sorted(layout.inputs):
        leaves.setdefault(layout_words.word(net), []).append(net)
    rebuilt = set()
    if args.rebuild:
        for line in open(args.rebuild):
            name = line.split("#")[0].strip()
            if not name:
                continue
            found = [point for point in points if point[0] == "register:" + name]
            if not found:
                sys.exit("eco netlist: %s names no register: %s" % (args.rebuild, name))
            rebuilt.update(found)
    leaf_nets = {}
    leaf_built = {}

    rewires = []
    layout_register = {register_name(instance): instance for instance in layout.cells
                       if layout.kind(instance) == "register"}
    problems = []
    for name, pin in sorted(set(changed) | rebuilt):
        if name.startswith("register:"):
            target = places.get(layout_register.get(name[len("register:"):]))
        else:
            target = places.get(name)
        if (name, pin) in rebuilt:
            realize(new_points[(name, pin)], leaves, leaf_nets, target, built=leaf_built, tag="r_")
            rewires.append((layout_register[name[len("register:"):]], pin, leaf_nets[new_points[(name, pin)]]))
            continue
        realize(new_points[(name, pin)], target=target)
        if name == "port":
            problems.append("output port %s changes, which this script does not edit" % pin)
            continue
        if name.startswith("register:"):
            instance = layout_register[name[len("register:"):]]
        else:
            instance = name
        rewires.append((instance, pin, nets[new_points[(name, pin)]]))
    if problems:
        sys.exit("eco netlist: " + "; ".join(problems))

    with open(args.tcl, "w") as handle:
        handle.write("# Generated by scripts/eco_netlist.py from %s and %s. Do not edit.\n" % (args.new, args.layout))
        handle.write("set block [ord::get_db_block]\nset db [ord::get_db]\n")
        handle.write("set eco_new_instances {}\nset eco_touched_nets {}\n\n")
        handle.write("# new nets\n")
        for kind, net in sorted(set(nets.values()) | set(driver_nets.values()) | set(leaf_nets.values())):
            if kind == "new":
                handle.write("odb::dbNet_create $block {%s}\nlappend eco_touched_nets {%s}\n" % (net, net))
        handle.write("\n# new gates\n")
        for name in order:
            cell, pins, table = added[name]
            handle.write("set inst [odb::dbInst_create $block [$db findMaster %s] {%s}]\n" % (cell, name))
            handle.write("lappend eco_new_instances {%s}\n" % name)
            for pin, net in sorted(pins.items()):
                if net is None:
                    continue
                kind, target = table[net]
                handle.write("[$inst findITerm %s] connect [eco_net {%s}]\n" % (pin, target))
                handle.write("lappend eco_touched_nets {%s}\n" % target)
        handle.write("\n# substituted nets, driven anew\n")
        for net, script in written_nets:
            handle.write("source {%s}\nlappend eco_touched_nets {%s}\n" % (script, net))
        for net, source, pin in redriven:
            handle.write("eco_redrive {%s} {%s} %s\nlappend eco_touched_nets {%s}\n"
                         % (net, source, pin if pin else "-", net))
        handle.write("\n# rewired endpoints\n")
        for instance, pin, (kind, target) in rewires:
            handle.write("set iterm [[eco_instance {%s}] findITerm %s]\n" % (instance, pin))
            handle.write("lappend eco_touched_nets [[$iterm getNet] getName]\n$iterm disconnect\n")
            handle.write("$iterm connect [eco_net {%s}]\nlappend eco_touched_nets {%s}\n" % (target, target))

    with open(args.report, "w") as handle:
        handle.write("eco netlist: %d endpoints changed, %d mended by %d substituted nets, %d rewired, %d gates added\n"
                     % (len(first_changed), len(first_changed) - len(changed), len(substitutions), len(rewires), len(added)))
        for net, candidate, invert, mended in substitutions:
            if candidate is None:
                handle.write("substituted %s by the gates of %s, %d endpoints\n" % (net, invert, mended))
            else:
                handle.write("substituted %s by %s%s, %d endpoints\n" % (net, "not " if invert else "", candidate, mended))
        for point in changed:
            handle.write("rewired endpoint %s/%s\n" % point)
        for name in order:
            handle.write("added %s %s\n" % (added[name][0], name))
    print(open(args.report).readline().strip())


if __name__ == "__main__":
    main()
