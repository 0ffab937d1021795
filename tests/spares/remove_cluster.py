#!/usr/bin/env python3
"""Copy a final DEF without the cells of one spare cluster and their connections."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path")
    parser.add_argument("cluster")
    parser.add_argument("output")
    args = parser.parse_args()

    text = open(args.def_path).read()
    match = re.search(r"^COMPONENTS (\d+) ;\s*$(.*?)^END COMPONENTS\s*$", text, re.S | re.M)
    if not match:
        print("no COMPONENTS section in %s" % args.def_path)
        return 1
    cell = re.compile(r"^\s*- spare_%s_[a-z]+\d+ .*?;\s*$\n?" % re.escape(args.cluster), re.S | re.M)
    body, removed = cell.subn("", match.group(2))
    if removed == 0:
        print("no cell of cluster %s in %s" % (args.cluster, args.def_path))
        return 1
    components = "COMPONENTS %d ;\n%sEND COMPONENTS\n" % (int(match.group(1)) - removed, body.lstrip("\n"))
    text = text[:match.start()] + components + text[match.end():].lstrip("\n")
    text = re.sub(r" \( spare_%s_[a-z]+\d+ \S+ \)" % re.escape(args.cluster), "", text)
    with open(args.output, "w") as copy:
        copy.write(text)
    print("removed the %d cells of cluster %s" % (removed, args.cluster))
    return 0


if __name__ == "__main__":
    sys.exit(main())
