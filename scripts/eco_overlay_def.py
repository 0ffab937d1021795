#!/usr/bin/env python3
"""Write a DEF that keeps only the cells and nets of an ECO, for the overlay of the layout picture."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--changes", required=True, help="the ECO's change description")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    spares = set(re.findall(r"^(spare_c\d+_[a-z]+\d)\s", open(arguments.changes).read(), re.M))
    if not spares:
        print("FAIL no spare in %s" % arguments.changes)
        return 1

    # the cells on the new nets, the context registers among them, are kept too
    text = open(arguments.def_file).read()
    nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
    cells = set(spares)
    for block in re.findall(r"^\s+- (eco_\S+)(.*?);\s*$", nets, re.S | re.M):
        connections = block[1].split(" + ")[0]
        cells.update(name.replace("\\", "") for name in re.findall(r"\( (\S+) \S+ \)", connections) if name != "PIN")

    output = []
    section = None
    keep = False
    kept_cells = 0
    kept_nets = 0
    for line in open(arguments.def_file):
        words = line.split()
        if words and words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS") and section is None:
            section = words[0]
            output.append(None)
            header = len(output) - 1
            continue
        if section and words[:2] == ["END", section]:
            count = kept_cells if section == "COMPONENTS" else kept_nets if section == "NETS" else 0
            output[header] = "%s %d ;\n" % (section, count)
            output.append(line)
            section = None
            continue
        if section is None:
            output.append(line)
            continue
        if line.lstrip().startswith("- "):
            name = words[1]
            keep = (section == "COMPONENTS" and name.replace("\\", "") in cells) or (section == "NETS" and name.startswith("eco_"))
            if keep:
                kept_cells += section == "COMPONENTS"
                kept_nets += section == "NETS"
        if keep:
            output.append(line)
    if kept_cells != len(cells) or kept_nets == 0:
        print("FAIL %d of %d cells and %d new nets found" % (kept_cells, len(cells), kept_nets))
        return 1
    open(arguments.out, "w").writelines(output)
    print("overlay: %d cells, %d of them spares, and %d new nets" % (kept_cells, len(spares), kept_nets))
    return 0


if __name__ == "__main__":
    sys.exit(main())
