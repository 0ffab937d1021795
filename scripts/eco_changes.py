#!/usr/bin/env python3
"""Write the change list of a metal-only ECO from its start and final DEF: the spares used and the nets changed."""

import argparse
import csv
import io
import re
import sys

from spare_reach import (CHANGES_HEADER, KIT_LEFS, SPARE, LayoutError, read_connectivity, read_header, read_lefs,
                         section, spare_use)

PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
UNPLACED = re.compile(r"\+\s+UNPLACED\b")


def read_layout(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise LayoutError("cannot read DEF %s (%s)" % (path, error.strerror))
    design, units = read_header(text, path)
    components = {}
    for statement in section(text, "COMPONENTS", path):
        words = statement.split()
        if len(words) < 3:
            raise LayoutError("unparsed component in %s: %.60s" % (path, statement))
        found = PLACEMENT.search(statement)
        if not found and not UNPLACED.search(statement):
            raise LayoutError("unparsed placement of %s in %s" % (words[1], path))
        if words[1] in components:
            raise LayoutError("%s holds %s twice" % (path, words[1]))
        components[words[1]] = {
            "master": words[2],
            "location": (int(found.group(2)), int(found.group(3))) if found else None,
            "orient": found.group(4) if found else None,
        }
    ports, nets, pin_net = read_connectivity(text, path)
    return {"design": design, "units": units, "components": components, "ports": ports, "nets": nets}


def cell_changes(start, final):
    failures = []
    old, new = start["components"], final["components"]
    units = start["units"]
    for name in sorted(set(new) - set(old)):
        failures.append("cell %s (%s) was added" % (name, new[name]["master"]))
    for name in sorted(set(old) - set(new)):
        failures.append("cell %s (%s) was removed" % (name, old[name]["master"]))
    for name in sorted(set(old) & set(new)):
        before, after = old[name], new[name]
        if before["master"] != after["master"]:
            failures.append("cell %s changed master from %s to %s" % (name, before["master"], after["master"]))
        if before["location"] != after["location"]:
            failures.append("cell %s moved from %s to %s" % (name, *(
                "(%.3f, %.3f)" % (location[0] / units, location[1] / units) if location else "no place"
                for location in (before["location"], after["location"]))))
        if before["orient"] != after["orient"]:
            failures.append("cell %s was turned from %s to %s" % (name, before["orient"], after["orient"]))
    for name in sorted(set(start["ports"]) ^ set(final["ports"])):
        failures.append("port %s was %s" % (name, "added" if name in final["ports"] else "removed"))
    for name in sorted(set(start["ports"]) & set(final["ports"])):
        if start["ports"][name] != final["ports"][name]:
            failures.append("port %s changed direction from %s to %s" % (name, start["ports"][name], final["ports"][name]))
    return failures


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="the DEF that the ECO starts from")
    parser.add_argument("--final", required=True, help="the ECO's final DEF")
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", action="append", default=[], help="another LEF, such as a block's abstract")
    args = parser.parse_args(argv)

    try:
        macros = read_lefs(KIT_LEFS + args.lef)
        start = read_layout(args.start)
        final = read_layout(args.final)
        for layout, path in ((start, args.start), (final, args.final)):
            unknown = sorted({c["master"] for c in layout["components"].values()} - set(macros))
            if unknown:
                raise LayoutError("no LEF for %s in %s" % (", ".join(unknown[:3]), path))
    except LayoutError as error:
        print("FAIL %s" % error)
        return 1
    if start["design"] != final["design"]:
        print("FAIL the start DEF holds %s and the final DEF %s" % (start["design"], final["design"]))
        return 1
    failures = cell_changes(start, final)

    def directions(master):
        return {pin: value[0] for pin, value in macros[master]["pins"].items()}

    spares = spare_use({name: component["master"] for name, component in final["components"].items()
                        if name.startswith("spare_")}, directions, final["nets"])
    started = spare_use({name: component["master"] for name, component in start["components"].items()
                         if name.startswith("spare_")}, directions, start["nets"])
    used = [name for name, spare in spares.items() if spare["used"]]
    for name in used:
        floating = sorted(pin for pin, net in spares[name]["inputs"].items() if net is None)
        if floating:
            failures.append("used spare %s has %s on no net" % (name, ", ".join(floating)))

    # nets by their pins, and input pins that the ECO left on no net
    old_pins = {net: set(pairs) for net, pairs in start["nets"].items()}
    new_pins = {net: set(pairs) for net, pairs in final["nets"].items()}
    connected = {pair for pairs in new_pins.values() for pair in pairs}
    for net, pairs in sorted(old_pins.items()):
        for instance, pin in sorted(pairs - new_pins.get(net, set()) - connected):
            master = final["components"].get(instance, {}).get("master")
            if master and directions(master).get(pin) == "INPUT":
                failures.append("input %s/%s left net %s and is on no net" % (instance, pin, net))
    for failure in failures:
        print("FAIL %s" % failure)
    if failures:
        print("FAIL no change list written for %s" % args.final)
        return 1

    rows = []
    for name in used:
        spare = spares[name]
        before = started.get(name, {}).get("inputs", {})
        for pin, net in spare["inputs"].items():
            if net == spare["tie_net"]:
                change = "input tied"
            elif before.get(pin) == net:
                change = "input kept"
            else:
                change = "input moved"
            rows.append(["spare", net, name, spare["master"], spare["cluster"], pin, change])
        for pin, net in spare["outputs"].items():
            rows.append(["spare", spare["drives"].get(pin) or "", name, spare["master"], spare["cluster"], pin,
                         "output" if spare["drives"].get(pin) else "output free"])

    def pin_row(item, net, instance, pin, change):
        master = final["components"].get(instance, start["components"].get(instance, {})).get("master", "")
        match = SPARE.match(instance)
        return [item, net, instance, master, match.group(1) if match else "", pin, change]

    counts = {"new net": 0, "changed net": 0, "removed net": 0}
    for net in sorted(set(old_pins) | set(new_pins)):
        before, after = old_pins.get(net), new_pins.get(net)
        if before == after:
            continue
        item = "new net" if before is None else "removed net" if after is None else "changed net"
        counts[item] += 1
        for instance, pin in sorted((before or set()) - (after or set())):
            rows.append(pin_row(item, net, instance, pin, "removed"))
        for instance, pin in sorted((after or set()) - (before or set())):
            rows.append(pin_row(item, net, instance, pin, "added"))

    stream = io.StringIO()
    stream.write("# generated by scripts/eco_changes.py from the start DEF of %s (%s) and its final DEF (%s)\n" % (
        final["design"], args.start, args.final))
    writer = csv.writer(stream, lineterminator="\n")
    writer.writerow(CHANGES_HEADER)
    writer.writerows(rows)
    with open(args.out, "w") as output:
        output.write(stream.getvalue())
    clusters = sorted({spares[name]["cluster"] for name in used})
    print("%s: %d cells, none added, removed, moved, turned or changed in master" % (
        final["design"], len(final["components"])))
    print("%s: %d spares used in %d clusters (%s), %d new, %d changed and %d removed nets" % (
        final["design"], len(used), len(clusters), " ".join(clusters) or "none",
        counts["new net"], counts["changed net"], counts["removed net"]))
    print("PASS change list of %s in %s" % (final["design"], args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
