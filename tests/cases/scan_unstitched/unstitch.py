#!/usr/bin/env python3
"""Bad case for the scan check with spare cells: a copy of a placed DEF in which one
working register of chain 6 is taken off its chain. Its successor's scan input joins
the register's own scan input net, and the register's scan input is left open, so
the chain stays whole and the register is on no chain."""
import re
import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = open(source).read()
    head, rest = text.split("\nNETS ", 1)
    nets_text, tail = rest.split("\nEND NETS", 1)
    count_line, body = nets_text.split("\n", 1)
    nets = body.split(";")

    def terms(net):
        return re.findall(r"\( (\S+) (\S+) \)", net.split("+")[0])

    scan_in = next(index for index, net in enumerate(nets) if "( PIN scan_in[6] )" in net)
    # follow the chain from the port through its buffer: each net's scan-input load, then
    # that flop's output net
    def driven_by(inst, pin):
        return next(i for i, net in enumerate(nets) if ("( %s %s )" % (inst, pin)) in net)

    index = scan_in
    for _ in range(20):
        loads = terms(nets[index])
        flops = [inst for inst, pin in loads if pin == "SCD"]
        if not flops:
            buffer = next(inst for inst, pin in loads if pin == "A")
            index = driven_by(buffer, "X")
            continue
        flop = flops[0]
        index = driven_by(flop, "Q")
    victim_input = next(i for i, net in enumerate(nets) if re.search(r"\( %s SCD \)" % re.escape(flop), net))
    successor = next(inst for inst, pin in terms(nets[index]) if pin == "SCD")
    if flop.startswith("spare_") or successor.startswith("spare_"):
        sys.exit("unstitch: reached a spare cell")
    nets[index] = nets[index].replace("( %s SCD )" % successor, "", 1)
    nets[victim_input] = nets[victim_input].replace("( %s SCD )" % flop, "( %s SCD )" % successor, 1)
    open(target, "w").write(head + "\nNETS " + count_line + "\n" + ";".join(nets) + "\nEND NETS" + tail)
    print("unstitch: %s taken off chain 6" % flop.replace("\\", ""))


if __name__ == "__main__":
    main()
