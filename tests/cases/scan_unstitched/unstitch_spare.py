#!/usr/bin/env python3
"""Bad case for the scan check after a metal-only ECO: a copy of the final DEF in which a
spare flop that the ECO uses is taken off its chain. The flop after it takes its scan
input from the flop before it again, and the spare flop's scan input is left open.

    unstitch_spare.py SOURCE.def TARGET.def SPARE_FLOP
"""
import re
import sys


def main():
    source, target, spare = sys.argv[1:4]
    text = open(source).read()
    head, rest = text.split("\nNETS ", 1)
    nets_text, tail = rest.split("\nEND NETS", 1)
    count_line, body = nets_text.split("\n", 1)
    nets = body.split(";")

    def terms(net):
        return re.findall(r"\( (\S+) (\S+) \)", net.split("+")[0])

    spare_in = [i for i, net in enumerate(nets) if (spare, "SCD") in terms(net)]
    spare_out = [i for i, net in enumerate(nets) if (spare, "Q") in terms(net)]
    if len(spare_in) != 1 or len(spare_out) != 1:
        sys.exit("unstitch_spare: %s has no scan input or output net" % spare)
    successors = [inst for inst, pin in terms(nets[spare_out[0]]) if pin == "SCD"]
    if len(successors) != 1:
        sys.exit("unstitch_spare: %s starts %d scan inputs" % (spare, len(successors)))
    successor = successors[0]

    def edit(index, remove=None, add=None):
        connections, plus, routing = nets[index].partition("+")
        if remove:
            connections = connections.replace("( %s %s )" % remove, "", 1)
        if add:
            connections = connections.rstrip() + " ( %s %s )\n" % add
        nets[index] = connections + plus + routing

    edit(spare_out[0], remove=(successor, "SCD"))
    edit(spare_in[0], remove=(spare, "SCD"), add=(successor, "SCD"))
    with open(target, "w") as handle:
        handle.write(head + "\nNETS " + count_line + "\n" + ";".join(nets) + "\nEND NETS" + tail)
    print("unstitch_spare: %s taken off its chain, %s follows its predecessor" % (spare, successor))


if __name__ == "__main__":
    main()
