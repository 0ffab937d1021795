#!/usr/bin/env python3

import argparse
import re
import sys

PAIR = re.compile(r"\( (\S+) (\S+) \)")


def connections(statement):
    words = statement.split()
    if "+" in words:
        words = words[:words.index("+")]
    return PAIR.findall(" ".join(words))


def main():
    parser = argparse.ArgumentParser(description="Copy a stitched DEF with one spare flop wired into a scan chain.")
    parser.add_argument("fault", choices=["stitched", "tapped"],
                        help="stitched: the spare sits between two chain flops; tapped: its SI reads a chain flop's QN")
    parser.add_argument("def_file")
    parser.add_argument("output")
    args = parser.parse_args()

    text = open(args.def_file).read()
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    masters = {}
    places = {}
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        masters[words[1]] = words[2]
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED"):
                places[words[1]] = (int(words[index + 2]), int(words[index + 3]))

    def chain_flop(name):
        return masters.get(name, "").startswith("SDFH") and not name.startswith("spare_")

    spares = sorted(n for n, m in masters.items() if m.startswith("SDFH") and n.startswith("spare_"))
    if not spares:
        sys.exit("no spare flop in %s" % args.def_file)
    spare = spares[0]

    nets = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.S | re.M)
    statements = nets.group(2).split(";")
    tie = None
    successors = []
    for index, statement in enumerate(statements):
        pairs = connections(statement)
        if (spare, "SI") in pairs:
            tie = index
        if (spare, "QN") in pairs:
            sys.exit("%s already drives a net from QN" % spare)
        drivers = [inst for inst, pin in pairs if pin == "QN" and chain_flop(inst)]
        readers = [inst for inst, pin in pairs if pin == "SI" and chain_flop(inst)]
        if len(drivers) == 1 and len(readers) == 1:
            successors.append((index, drivers[0], readers[0]))
    if tie is None or not successors:
        sys.exit("%s has no SI net, or no chain flop drives exactly one other" % spare)

    # the chain link nearest the spare
    x, y = places[spare]
    index, before, after = min(successors, key=lambda link: abs(places[link[1]][0] - x) + abs(places[link[1]][1] - y))

    statements[tie] = statements[tie].replace("( %s SI )" % spare, "", 1)
    count = int(nets.group(1))
    if args.fault == "stitched":
        statements[index] = statements[index].replace("( %s SI )" % after, "( %s SI )" % spare, 1)
        statements.insert(-1, "\n    - %s_qn ( %s QN ) ( %s SI ) + USE SIGNAL " % (spare, spare, after))
        count += 1
        print("%s stitched between %s and %s" % (spare, before, after))
    else:
        statements[index] = statements[index].replace("( %s QN )" % before, "( %s QN ) ( %s SI )" % (before, spare), 1)
        print("%s SI on the QN of %s, which still shifts into %s" % (spare, before, after))

    body = "NETS %d ;\n%s" % (count, ";".join(statements))
    with open(args.output, "w") as copy:
        copy.write(text[:nets.start()] + body + text[nets.end(2):])
    return 0


if __name__ == "__main__":
    sys.exit(main())
