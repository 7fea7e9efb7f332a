#!/usr/bin/env python3
"""Exhaustive proof that chosen registers take the same next state in two netlists.

The logic that drives the data pin (D) of every register that matches the patterns is
cut out of both netlists, back to the register, macro and clock gate outputs and the
input ports that feed it. These leaves pair the two cones' inputs by name: a register
by its name without the mapping suffix of synthesis and its pin, a port by its name,
a macro or clock gate by instance and pin; a tie cell or a constant in the netlist is
a constant, and a net that nothing drives is an input of its own. The two cones are
then run in a compiled program on every one of the 2^n values of their n inputs, 512
values at a time, and every data pin is compared; the threads count the vectors that
they ran, and a pass needs that count to be 2^(n-9). Equal on all values is a proof that
the registers take the same next state from any equal values of the leaves. A scan
flop's scan input is not part of it: the proof holds with the scan enable low. The
script refuses a cone of more than --max-inputs inputs, since the run time doubles
with each, and a cone that holds a loop without a register.

Exit 0: equal on all values. Exit 1: a value on which they differ, printed with each
input. Any other failure (a pattern that matches nothing, a register in one netlist
only, a cell without a Liberty function, a compiler error, a thread that did not
finish) ends with status 2, never with 0 or 1. --flip NAME swaps one NAND2 or NOR2
in the candidate's cone of register NAME, for the proof's bad case.
"""
import argparse
import os
import re
import subprocess
import sys

from eco_edits import Netlist, read_library, register_name

def fail(message):
    """Any failure but a difference ends with status 2."""
    print(message, file=sys.stderr)
    sys.exit(2)


CONSTANT = re.compile(r"^\d+'[bh][0-9a-fA-F]+$")
TIE_VALUES = {"sg13g2_tielo": "1'b0", "sg13g2_tiehi": "1'b1"}
FLIP = {"sg13g2_nand2_1": "sg13g2_nor2_1", "sg13g2_nor2_1": "sg13g2_nand2_1"}


def matches(name, pattern):
    """A name against a pattern whose only wildcard is *."""
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


def targets(netlist, patterns):
    """Data pin net of each matching register, by register name."""
    found = {}
    for instance, (cell, pins) in netlist.cells.items():
        if netlist.kind(instance) != "register":
            continue
        name = register_name(instance)
        if any(matches(name, pattern) for pattern in patterns):
            if "D" not in pins:
                fail("cone_exhaustive: register %s (%s) has no data pin" % (instance, cell))
            found[name] = pins["D"]
    return found


def leaf_name(netlist, net):
    """The shared name of a net at which the cone stops, or None inside the cone."""
    if CONSTANT.match(net):
        return "const:" + net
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


def cone(netlist, starts):
    """Gates of the cone and the leaves at which it stops, with a check for loops."""
    gates = []
    leaves = {}
    state = {}
    for start in starts:
        stack = [(start, False)]
        while stack:
            net, done = stack.pop()
            if done:
                state[net] = "done"
                continue
            if state.get(net) == "done":
                continue
            if state.get(net) == "open":
                fail("cone_exhaustive: a loop without a register runs through net %s" % net)
            leaf = leaf_name(netlist, net)
            if leaf is not None:
                leaves[net] = leaf
                state[net] = "done"
                continue
            instance, pin = netlist.drivers[net]
            state[net] = "open"
            stack.append((net, True))
            gates.append(instance)
            cell, pins = netlist.cells[instance]
            for other_pin, other_net in pins.items():
                if netlist.direction(cell, other_pin) != "output":
                    stack.append((other_net, False))
    return gates, leaves


VECTOR_BITS = 9  # 512 values in one vector of eight 64-bit words


def c_expression(function, pins, names):
    """A Liberty function as a C expression on vectors; names maps pins to C variables."""
    text = function.replace(" ", "")
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!*+^()]|[01]", text)
    if "".join(tokens) != text:
        raise ValueError("unread function %s" % function)
    out = []
    for token in tokens:
        if token == "!":
            out.append("~")
        elif token == "*":
            out.append("&")
        elif token == "+":
            out.append("|")
        elif token in "^()":
            out.append(token)
        elif token == "0":
            out.append("ZERO")
        elif token == "1":
            out.append("ONES")
        else:
            if token not in pins:
                raise ValueError("pin %s of %s is not connected" % (token, function))
            out.append(names[pins[token]])
    return "(" + "".join(out) + ")"


def emit_cone(lines, prefix, netlist, functions, gates, leaves, outputs, input_index, flip):
    """C statements that compute a cone's nets in order; returns the C names of its outputs."""
    names = {}
    for net, leaf in leaves.items():
        if leaf.startswith("const:"):
            value = int(net.split("'")[1][1:], 16 if "'h" in net else 2) & 1
            names[net] = "ONES" if value else "ZERO"
        else:
            names[net] = "in[%d]" % input_index[leaf]
    order = []
    placed = set()
    drivers = netlist.drivers
    gate_set = set(gates)
    for instance in gates:
        stack = [(instance, False)]
        while stack:
            current, done = stack.pop()
            if current in placed:
                continue
            if done:
                placed.add(current)
                order.append(current)
                continue
            stack.append((current, True))
            cell, pins = netlist.cells[current]
            for pin, net in pins.items():
                if netlist.direction(cell, pin) != "output" and net not in leaves:
                    source = drivers[net][0]
                    if source in gate_set and source not in placed:
                        stack.append((source, False))
    count = 0
    for instance in order:
        cell, pins = netlist.cells[instance]
        if cell in TIE_VALUES:
            for pin, net in pins.items():
                if netlist.direction(cell, pin) == "output":
                    names[net] = "ONES" if TIE_VALUES[cell].endswith("1") else "ZERO"
            continue
        if instance == flip:
            cell = FLIP[cell]
        for pin, net in sorted(pins.items()):
            if netlist.direction(cell, pin) != "output":
                continue
            function = functions.get(cell, {}).get(pin)
            if not function:
                fail("cone_exhaustive: no function for %s/%s" % (cell, pin))
            variable = "%s%d" % (prefix, count)
            count += 1
            try:
                expression = c_expression(function, pins, names)
            except ValueError as error:
                fail("cone_exhaustive: %s at %s" % (error, instance))
            lines.append("    const V %s = %s;" % (variable, expression))
            names[net] = variable
    return {name: names[net] for name, net in outputs.items()}


PROGRAM_HEAD = r"""
#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <pthread.h>
typedef uint64_t V __attribute__((vector_size(64)));
#define INPUTS %(inputs)d
#define OUTER (INPUTS - %(vector_bits)d)
static volatile int found = 0;
static uint64_t found_outer = 0;
static int found_bit = -1;
static int threads_done = 0;
static uint64_t values_done = 0;
static pthread_mutex_t lock = PTHREAD_MUTEX_INITIALIZER;
static uint64_t total;
static int thread_count;

static int first_bit(V d) {
  for (int lane = 0; lane < 8; lane++)
    if (d[lane]) return lane * 64 + __builtin_ctzll(d[lane]);
  return -1;
}

static void *work(void *arg) {
  const long index = (long)arg;
  const V ZERO = {0, 0, 0, 0, 0, 0, 0, 0};
  const V ONES = ~ZERO;
  V in[INPUTS];
  static const uint64_t low[6] = {0xAAAAAAAAAAAAAAAAull, 0xCCCCCCCCCCCCCCCCull, 0xF0F0F0F0F0F0F0F0ull,
                                  0xFF00FF00FF00FF00ull, 0xFFFF0000FFFF0000ull, 0xFFFFFFFF00000000ull};
  for (int i = 0; i < %(vector_bits)d && i < INPUTS; i++)
    for (int lane = 0; lane < 8; lane++)
      in[i][lane] = i < 6 ? low[i] : (((lane >> (i - 6)) & 1) ? ~0ull : 0ull);
  const uint64_t begin = total * index / thread_count, end = total * (index + 1) / thread_count;
  uint64_t done = 0;
  for (uint64_t outer = begin; outer < end && !found; outer++, done++) {
    for (int i = 0; i < OUTER; i++)
      in[%(vector_bits)d + i] = ((outer >> i) & 1) ? ONES : ZERO;
"""

PROGRAM_TAIL = r"""
    if (first_bit(diff) >= 0) {
      pthread_mutex_lock(&lock);
      if (!found) { found = 1; found_outer = outer; found_bit = first_bit(diff); }
      pthread_mutex_unlock(&lock);
    }
  }
  pthread_mutex_lock(&lock);
  threads_done++;
  values_done += done;
  pthread_mutex_unlock(&lock);
  return NULL;
}

int main(int argc, char **argv) {
  thread_count = argc > 1 ? atoi(argv[1]) : 1;
  if (thread_count < 1 || thread_count > 256) return 3;
  total = OUTER > 0 ? (1ull << OUTER) : 1;
  pthread_t handles[256];
  for (long i = 0; i < thread_count; i++)
    if (pthread_create(&handles[i], NULL, work, (void *)i)) return 3;
  for (int i = 0; i < thread_count; i++) pthread_join(handles[i], NULL);
  if (threads_done != thread_count) return 3;
  if (found) {
    printf("differ %llu %d\n", (unsigned long long)found_outer, found_bit);
    return 1;
  }
  printf("equal %llu\n", (unsigned long long)values_done);
  return 0;
}
"""


def compiler_flags():
    flags = ["-O2", "-pthread"]
    try:
        info = open("/proc/cpuinfo").read()
    except OSError:
        info = ""
    if re.search(r"\bavx512f\b", info):
        flags.append("-mavx512f")
    elif re.search(r"\bavx2\b", info):
        flags.append("-mavx2")
    return flags


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--golden", required=True)
    parser.add_argument("--candidate", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--registers", nargs="+", required=True, help="patterns of register names (* is a wildcard)")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--max-inputs", type=int, default=42)
    parser.add_argument("--work", required=True, help="folder for the program and its log")
    parser.add_argument("--flip", help="register in whose candidate cone one NAND2 or NOR2 is swapped")
    args = parser.parse_args()

    directions, functions = read_library(args.liberty)
    designs = [Netlist(args.golden, directions), Netlist(args.candidate, directions)]
    found = [targets(netlist, args.registers) for netlist in designs]
    for pattern in args.registers:
        if not any(matches(name, pattern) for name in found[0]):
            fail("cone_exhaustive: pattern %s matches no register of %s" % (pattern, args.golden))
    if set(found[0]) != set(found[1]):
        only = sorted(set(found[0]) ^ set(found[1]))
        fail("cone_exhaustive: registers in one netlist only: %s" % ", ".join(only[:10]))
    cones = [cone(netlist, list(outputs.values())) for netlist, outputs in zip(designs, found)]
    inputs = sorted(name for name in set(cones[0][1].values()) | set(cones[1][1].values())
                    if not name.startswith("const:"))
    if len(inputs) > args.max_inputs:
        fail("cone_exhaustive: %d inputs, more than --max-inputs %d" % (len(inputs), args.max_inputs))
    if len(inputs) < VECTOR_BITS:
        fail("cone_exhaustive: %d inputs, fewer than the %d of one vector" % (len(inputs), VECTOR_BITS))
    input_index = {name: index for index, name in enumerate(inputs)}

    flip = None
    if args.flip:
        start = found[1].get(args.flip)
        if start is None:
            fail("cone_exhaustive: --flip names no chosen register: %s" % args.flip)
        single, _ = cone(designs[1], [start])
        flip = next((instance for instance in single if designs[1].cells[instance][0] in FLIP), None)
        if flip is None:
            fail("cone_exhaustive: no NAND2 or NOR2 in the cone of %s" % args.flip)
        print("cone_exhaustive: %s in the cone of %s is now %s" % (flip, args.flip, FLIP[designs[1].cells[flip][0]]))

    body = []
    golden = emit_cone(body, "g", designs[0], functions, cones[0][0], cones[0][1], found[0], input_index, None)
    candidate = emit_cone(body, "c", designs[1], functions, cones[1][0], cones[1][1], found[1], input_index, flip)
    registers = sorted(found[0])
    body.append("    V diff = ZERO;")
    for name in registers:
        body.append("    diff |= %s ^ %s;" % (golden[name], candidate[name]))

    os.makedirs(args.work, exist_ok=True)
    source = os.path.join(args.work, "cones.c")
    program = os.path.join(args.work, "cones")
    with open(source, "w") as handle:
        handle.write("/* generated by scripts/cone_exhaustive.py */\n")
        handle.write(PROGRAM_HEAD % {"inputs": len(inputs), "vector_bits": VECTOR_BITS})
        handle.write("\n".join(body))
        handle.write(PROGRAM_TAIL)
    with open(os.path.join(args.work, "inputs.txt"), "w") as handle:
        for index, name in enumerate(inputs):
            handle.write("%d %s\n" % (index, name))
    compiled = subprocess.run(["gcc"] + compiler_flags() + ["-o", program, source], capture_output=True, text=True)
    if compiled.returncode != 0:
        fail("cone_exhaustive: the compiler failed:\n" + compiled.stderr[-2000:])
    print("cone_exhaustive: %d registers; %d and %d gates over %d inputs; 2^%d values on %d threads" % (
        len(registers), len(cones[0][0]), len(cones[1][0]), len(inputs), len(inputs), args.threads))
    sys.stdout.flush()
    run = subprocess.run([program, str(args.threads)], capture_output=True, text=True)
    words = run.stdout.split()
    if run.returncode == 0 and words[:1] == ["equal"] and int(words[1]) == 1 << (len(inputs) - VECTOR_BITS):
        print("cone_exhaustive: equal on all %d values" % (1 << len(inputs)))
        return 0
    if run.returncode == 1 and words[:1] == ["differ"]:
        outer, bit = int(words[1]), int(words[2])
        print("cone_exhaustive: the cones differ at this value of the inputs:")
        for index, name in enumerate(inputs):
            value = (bit >> index) & 1 if index < VECTOR_BITS else (outer >> (index - VECTOR_BITS)) & 1
            print("  %s = %d" % (name, value))
        return 1
    fail("cone_exhaustive: the program ended with status %d and output %r" % (run.returncode, run.stdout[:200]))


if __name__ == "__main__":
    sys.exit(main())
