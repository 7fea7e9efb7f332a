#!/usr/bin/env python3
"""Bad case for check_spares.py: a copy of a DEF with one spare input on a working net,
one working load moved onto a spare output, one cluster's multiplexer taken out of its
mix, and one whole cluster removed."""
import re
import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = open(source).read()
    head, rest = text.split("\nNETS ", 1)
    nets_text, tail = rest.split("\nEND NETS", 1)
    count_line, body = nets_text.split("\n", 1)
    nets = body.split(";")

    # cluster 30 goes whole
    head = re.sub(r"\n\s*- spare_30_\S+ [^;]*;", "", head)
    nets = [re.sub(r"\( spare_30_\S+ \S+ \)", "", net) for net in nets]

    # cluster 9's multiplexer gets another role
    head = head.replace("- spare_9_mux2 ", "- spare_9_mux3 ")
    nets = [net.replace("( spare_9_mux2 ", "( spare_9_mux3 ") for net in nets]

    # spare_5_nand2/A leaves its tie for the first working net with a driver
    working = next(index for index, net in enumerate(nets)
                   if re.search(r"- _\d+_ ", net) and "spare_" not in net and "ROUTED" not in net.split("+")[0])
    for index, net in enumerate(nets):
        if "( spare_5_nand2 A )" in net:
            nets[index] = net.replace("( spare_5_nand2 A )", "")
    nets[working] = nets[working].replace(" (", " ( spare_5_nand2 A ) (", 1)

    # the last load of another working net moves onto spare_7_nor2's output
    other = next(index for index, net in enumerate(nets)
                 if index > working and re.search(r"- _\d+_ ", net) and "spare_" not in net)
    loads = re.findall(r"\( (?!PIN)(\S+) (\S+) \)", nets[other].split("+")[0])
    inst, pin = loads[-1]
    nets[other] = nets[other].replace("( %s %s )" % (inst, pin), "", 1)
    nets.insert(other + 1, "\n- spare_broken_net ( spare_7_nor2 Y ) ( %s %s ) + USE SIGNAL " % (inst, pin))

    count = int(count_line.strip().split()[0]) + 1
    open(target, "w").write(head + "\nNETS %d ;\n" % count + ";".join(nets) + "\nEND NETS" + tail)


if __name__ == "__main__":
    main()
