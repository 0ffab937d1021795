#!/usr/bin/env python3
"""Copy a stitched netlist with one scan flop cut out of its chain.

The flop after it takes its scan input from the flop before it, so that
chain is one flop short and shifts with the other polarity. The shift
simulation must fail on the copy.
"""

import argparse
import re
import sys

FLOP = re.compile(r"(SDFHx\d_ASAP7_75t_\w+)\s+(\S+)\s*\((.*?)\);", re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    text = open(args.netlist).read()
    flops = []
    for match in FLOP.finditer(text):
        # spare flops are in no chain
        if match.group(2).lstrip("\\").startswith("spare_"):
            continue
        pins = {name: net.strip() for name, net in PIN.findall(match.group(3))}
        flops.append((match, pins))
    outputs = {pins["QN"]: match.group(2) for match, pins in flops if "QN" in pins}
    readers = {}
    for match, pins in flops:
        readers.setdefault(pins.get("SI"), []).append(match)

    # the first flop fed by another flop and read by exactly one further flop
    for match, pins in flops:
        source = pins.get("SI")
        if source not in outputs or source == pins.get("QN"):
            continue
        following = readers.get(pins.get("QN"), [])
        if len(following) != 1:
            continue
        target = following[0]
        old = target.group(0)
        new = re.sub(r"\.SI\([^()]*\)", ".SI(%s)" % source, old)
        with open(args.output, "w") as copy:
            copy.write(text[:target.start()] + new + text[target.end():])
        print("cut %s out of its chain: %s now reads %s" % (match.group(2), target.group(2), source))
        return 0
    print("no stitched scan flop found")
    return 1


if __name__ == "__main__":
    sys.exit(main())
