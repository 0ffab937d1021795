#!/usr/bin/env python3
"""Copy a final DEF with pins moved between nets, as a metal-only ECO with spares would leave it."""

import argparse
import re
import sys


def parse_move(text):
    match = re.fullmatch(r"(\S+)/([^/=\s]+)=(\S+)", text)
    if not match:
        raise argparse.ArgumentTypeError("%s is not INSTANCE/PIN=NET" % text)
    return match.groups()


def connections(statement):
    # the net's name and pins on one line, and what follows them
    pairs, plus, options = statement.partition(" + ")
    if not plus:
        pairs, options = statement.rstrip()[:-1], ";\n"
    return re.sub(r"\s*\n\s*", " ", pairs).rstrip(), " " + plus.strip() + " " + options if plus else " " + options


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path")
    parser.add_argument("output")
    parser.add_argument("--move", type=parse_move, action="append", default=[], metavar="INSTANCE/PIN=NET",
                        help="take the pin off its net and put it on NET, which is made when the DEF has none")
    parser.add_argument("--shift", nargs=2, action="append", default=[], metavar=("INSTANCE", "DX"),
                        help="move a cell by DX database units")
    args = parser.parse_args()

    text = open(args.def_path).read()
    match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS$", text, re.S | re.M)
    if not match:
        print("no NETS section in %s" % args.def_path)
        return 1
    statements = re.findall(r"^    - .*?;$\n", match.group(2), re.S | re.M)
    if "".join(statements) != match.group(2) or len(statements) != int(match.group(1)):
        print("the NETS section of %s is not one net statement after another" % args.def_path)
        return 1
    names = [statement.split(None, 2)[1] for statement in statements]
    index = {name: position for position, name in enumerate(names)}

    for instance, pin, net in args.move:
        pair = " ( %s %s )" % (instance, pin)
        holders = [position for position, statement in enumerate(statements)
                   if pair in connections(statement)[0]]
        if len(holders) > 1:
            print("%s/%s is on %d nets" % (instance, pin, len(holders)))
            return 1
        for position in holders:
            pairs, options = connections(statements[position])
            statements[position] = pairs.replace(pair, "") + options
        if net not in index:
            index[net] = len(statements)
            statements.append("    - %s ;\n" % net)
        pairs, options = connections(statements[index[net]])
        statements[index[net]] = pairs + pair + options
        print("moved %s/%s from %s to %s" % (instance, pin, names[holders[0]] if holders else "no net", net))

    nets = "NETS %d ;\n%sEND NETS" % (len(statements), "".join(statements))
    text = text[:match.start()] + nets + text[match.end():]

    for instance, shift in args.shift:
        place = re.compile(r"^(    - %s \S+ \+ (?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \))" % re.escape(instance), re.M)
        text, count = place.subn(lambda found: found.group(1) + str(int(found.group(2)) + int(shift)) + found.group(3), text)
        if count != 1:
            print("no placed cell %s" % instance)
            return 1
        print("moved %s by %s units" % (instance, shift))

    with open(args.output, "w") as copy:
        copy.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
