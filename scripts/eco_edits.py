#!/usr/bin/env python3
"""Check of a functional ECO's netlist edits against a synthesis of the patched RTL.

The edits are a Tcl script of four commands, which the ECO stage runs on the routed
database and this check applies to the database's netlist:

  eco_gate NAME MASTER {PIN NET ...}   a new gate; a net that does not exist is new
  eco_connect INSTANCE PIN NET         an input pin of a gate or register moves to NET
  eco_split NET NEW                    the driver of NET moves to the new net NEW
  eco_undrive NET                      the driver of NET leaves it
  eco_drive INSTANCE PIN NET           an output pin of a spare cell drives NET, which
                                       nothing else drives

With --metal-only only eco_connect and eco_drive are allowed, and no gate may be left
without loads, since a metal-only change keeps every cell. A register map names the
spare flop that carries each new register of the synthesis.

Comments and blank lines are allowed; any other line stops the check. Every net of
the edited netlist and of the new synthesis gets a signature by a bit-parallel
simulation of its logic, in which every register output, macro output, clock gate
output and input port takes the same random words in both netlists. Each register,
macro and clock gate input and each output port must carry the same words in both,
in two draws. Equal words are no proof: the equivalence check proves the netlist that
the ECO stage writes. The gates that the edits leave without loads are listed, as the
layout step removes them.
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
        self.index()

    def index(self):
        """Driver and loads of each net, from the cells."""
        self.drivers = {}
        self.loads = {}
        for instance, (cell, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.direction(cell, pin) == "output":
                    if net in self.drivers:
                        sys.exit("eco edits: net %s has two drivers, %s and %s" % (net, self.drivers[net][0], instance))
                    self.drivers[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))

    def direction(self, cell, pin):
        base = re.sub(r"\[\d+\]$", "", pin)
        try:
            return self.directions[cell][base]
        except KeyError:
            sys.exit("eco edits: no direction for %s/%s" % (cell, pin))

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
                    sys.exit("eco edits: no function for %s/%s" % (cell, pin))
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
COMMAND = re.compile(r"^(eco_gate|eco_connect|eco_split|eco_undrive|eco_drive)\s+(.*)$")
METAL_ONLY_COMMANDS = {"eco_connect", "eco_drive"}


def words_of(text):
    """The words of a Tcl command with braced groups, one level deep."""
    result = []
    position = 0
    while position < len(text):
        if text[position].isspace():
            position += 1
        elif text[position] == "{":
            end = text.find("}", position)
            if end < 0:
                return None
            result.append(text[position + 1:end].split())
            position = end + 1
        else:
            end = position
            while end < len(text) and not text[end].isspace():
                end += 1
            result.append(text[position:end])
            position = end
    return result


def apply_edits(netlist, path, libraries, metal_only=False):
    """Applies the edit script to the netlist; returns the new gates."""
    added = []
    dangling = 0
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        found = COMMAND.match(text)
        words = words_of(found.group(2)) if found else None
        where = "%s:%d" % (path, number)
        if words is None:
            sys.exit("eco edits: unparsed line %s: %s" % (where, text))
        command = found.group(1)
        if metal_only and command not in METAL_ONLY_COMMANDS:
            sys.exit("eco edits: %s: %s changes cells, and the change is metal-only" % (where, command))
        if command != "eco_gate":
            # a braced name, such as a register's with its '$', is one word
            words = [word[0] if isinstance(word, list) and len(word) == 1 else word for word in words]
        netlist.index()
        if command == "eco_gate":
            if len(words) != 3 or not isinstance(words[2], list) or len(words[2]) % 2:
                sys.exit("eco edits: %s: eco_gate NAME MASTER {PIN NET ...}" % where)
            name, master, pairs = words
            if master not in libraries:
                sys.exit("eco edits: %s: no cell %s in the libraries" % (where, master))
            if name in netlist.cells:
                sys.exit("eco edits: %s: instance %s exists" % (where, name))
            pins = dict(zip(pairs[0::2], pairs[1::2]))
            for pin in pins:
                if re.sub(r"\[\d+\]$", "", pin) not in libraries[master]:
                    sys.exit("eco edits: %s: %s has no pin %s" % (where, master, pin))
            netlist.cells[name] = (master, pins)
            added.append(name)
        elif command == "eco_connect":
            if len(words) != 3 or any(isinstance(word, list) for word in words):
                sys.exit("eco edits: %s: eco_connect INSTANCE PIN NET" % where)
            instance, pin, net = words
            if instance not in netlist.cells or pin not in netlist.cells[instance][1]:
                sys.exit("eco edits: %s: no pin %s/%s" % (where, instance, pin))
            cell = netlist.cells[instance][0]
            if netlist.direction(cell, pin) == "output":
                sys.exit("eco edits: %s: %s/%s is an output" % (where, instance, pin))
            netlist.cells[instance][1][pin] = net
        elif command == "eco_drive":
            if len(words) != 3 or any(isinstance(word, list) for word in words):
                sys.exit("eco edits: %s: eco_drive INSTANCE PIN NET" % where)
            instance, pin, net = words
            if not instance.startswith("spare_"):
                sys.exit("eco edits: %s: %s is not a spare cell" % (where, instance))
            if instance not in netlist.cells:
                sys.exit("eco edits: %s: no instance %s" % (where, instance))
            cell, pins = netlist.cells[instance]
            if pin not in libraries[cell] or netlist.direction(cell, pin) != "output":
                sys.exit("eco edits: %s: %s has no output pin %s" % (where, instance, pin))
            if pin in pins or net in netlist.drivers or net in netlist.inputs:
                sys.exit("eco edits: %s: %s/%s or net %s is driven already" % (where, instance, pin, net))
            pins[pin] = net
        else:
            if (command == "eco_split" and len(words) != 2 or command == "eco_undrive" and len(words) != 1
                    or any(isinstance(word, list) for word in words)):
                sys.exit("eco edits: %s: %s takes %s" % (where, command, "NET NEW" if command == "eco_split" else "NET"))
            driver = netlist.drivers.get(words[0])
            if driver is None:
                sys.exit("eco edits: %s: net %s has no driver" % (where, words[0]))
            if command == "eco_split":
                if words[1] in netlist.drivers or words[1] in netlist.loads:
                    sys.exit("eco edits: %s: net %s exists" % (where, words[1]))
                target = words[1]
            else:
                dangling += 1
                target = "eco_edits_dangling_%d" % dangling
            netlist.cells[driver[0]][1][driver[1]] = target
    netlist.index()
    for instance, (cell, pins) in netlist.cells.items():
        for pin, net in pins.items():
            if netlist.direction(cell, pin) != "output" and net not in netlist.drivers and net not in netlist.inputs:
                sys.exit("eco edits: input %s/%s is on net %s, which nothing drives" % (instance, pin, net))
    return added


def dead_gates(netlist):
    """Gates whose outputs reach no load, directly or through other such gates."""
    loads = {net: len(entries) for net, entries in netlist.loads.items()}
    dead = []
    stack = [instance for instance in netlist.cells if netlist.kind(instance) in ("gate", "tie")]
    seen = set()
    while stack:
        instance = stack.pop()
        if instance in seen:
            continue
        cell, pins = netlist.cells[instance]
        outputs = [net for pin, net in pins.items() if netlist.direction(cell, pin) == "output"]
        if any(loads.get(net, 0) or net in netlist.outputs for net in outputs):
            continue
        seen.add(instance)
        dead.append(instance)
        for pin, net in pins.items():
            if netlist.direction(cell, pin) != "output":
                loads[net] -= 1
                driver = netlist.drivers.get(net)
                if driver and loads[net] == 0:
                    stack.append(driver[0])
    return dead


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--new", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed database")
    parser.add_argument("--edits", help="edit script; without it the netlist is compared as it is")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=16384)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--report", required=True)
    parser.add_argument("--metal-only", action="store_true", help="allow only eco_connect and eco_drive")
    parser.add_argument("--register-map", help="file of lines 'SYNTHESIZED_REGISTER LAYOUT_INSTANCE'")
    args = parser.parse_args()

    directions, functions = read_library(args.liberty)
    new = Netlist(args.new, directions)
    layout = Netlist(args.layout, directions)
    dead_before = set(dead_gates(layout))
    added = apply_edits(layout, args.edits, directions, args.metal_only) if args.edits else []
    removed = [name for name in dead_gates(layout) if name not in dead_before]
    if args.register_map:
        for number, line in enumerate(open(args.register_map), 1):
            if not line.strip() or line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 2:
                sys.exit("eco edits: unparsed line %s:%d" % (args.register_map, number))
            register, instance = words
            if instance not in layout.cells or layout.kind(instance) != "register":
                sys.exit("eco edits: %s is no register of the layout" % instance)
            if not any(register_name(name) == register for name in new.cells):
                sys.exit("eco edits: %s is no register of the synthesis" % register)
            layout.cells[register + "$spare"] = layout.cells.pop(instance)
        layout.index()
    if args.metal_only and removed:
        sys.exit("eco edits: the edits leave gates without loads: " + ", ".join(sorted(removed)[:10]))

    # Clock pins, and the scan pins and outputs that the layout stitched, are not compared,
    # nor the clock gates' test enables, which the layout joins to test_mode.
    def test_pin(netlist, point):
        return point[1] == "SCE" and point[0] in netlist.cells and netlist.kind(point[0]) == "clock_gate"
    new_points = {point: net for point, net in endpoints(new).items()
                  if point[1] not in CLOCK_PINS and not (point[0] == "port" and point[1].startswith("scan_out"))
                  and not test_pin(new, point)}
    layout_points = {point: net for point, net in endpoints(layout).items()
                     if point[1] not in CLOCK_PINS and not (point[0].startswith("register:") and point[1] in SCAN_PINS)
                     and not test_pin(layout, point)}
    missing = sorted(set(new_points) - set(layout_points))
    if missing:
        sys.exit("eco edits: endpoints not in the layout: " + ", ".join("%s/%s" % point for point in missing[:20]))
    differing = []
    for seed in (args.seed, args.seed + 1):
        new_words = Signatures(new, functions, args.width, seed)
        layout_words = Signatures(layout, functions, args.width, seed)
        for point in sorted(new_points):
            if point not in differing and new_words.word(new_points[point]) != layout_words.word(layout_points[point]):
                differing.append(point)

    with open(args.report, "w") as handle:
        handle.write("eco edits: %d endpoints compared, %d differ; %d gates added, %d left without loads\n"
                     % (len(new_points), len(differing), len(added), len(removed)))
        for point in differing:
            handle.write("differs %s/%s\n" % point)
        for name in added:
            handle.write("added %s %s\n" % (layout.cells[name][0], name))
        for name in removed:
            handle.write("without loads %s %s\n" % (layout.cells[name][0], name))
    print(open(args.report).readline().strip())
    for point in differing[:20]:
        print("eco edits: differs %s/%s" % point)
    return 1 if differing else 0


if __name__ == "__main__":
    sys.exit(main())
