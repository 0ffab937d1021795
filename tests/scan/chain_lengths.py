#!/usr/bin/env python3
"""Print the expected scan chain lengths of a level as simulator plusargs."""

import argparse
import sys


def read_chains(path):
    lengths = {}
    with open(path) as table:
        for line in table:
            fields = line.split()
            if fields:
                lengths[int(fields[0])] = int(fields[2])
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--engine", required=True, help="chain table of the engine")
    parser.add_argument("--top", help="chain table of the top, whose chains 0 to 7 pass through the engines")
    args = parser.parse_args()

    engine = read_chains(args.engine)
    if args.top:
        # the top's table counts its own flops, and engine e carries top
        # chains 2e and 2e+1 on its own chains 0 and 1 as well
        lengths = read_chains(args.top)
        missing = sorted(set(range(13)) - set(lengths))
        if missing:
            sys.exit("%s lists no chain %s" % (args.top, ", ".join(map(str, missing))))
        for index in range(8):
            lengths[index] += engine[index % 2]
    else:
        lengths = engine
    print(" ".join("+length%d=%d" % (index, lengths[index]) for index in sorted(lengths)))


if __name__ == "__main__":
    main()
