#!/usr/bin/env python3
"""Write the table of the spare clusters of a final DEF, with the clock of every spare flop."""

import argparse
import csv
import io
import os
import re
import sys

from spare_reach import (KINDS, KIT_LEFS, LayoutError, clusters_of, judge_spares, read_changes, read_connectivity, read_def,
                         read_lefs, spare_use)

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CLOCK_BUFFER = re.compile(r"^(BUF|HB)")
CLOCK_INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")


def read_contents(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise LayoutError("cannot read the spare contents in %s (%s)" % (path, error.strerror))
    match = re.search(r"^set spare_contents \{\n(.*?)^\}", text, re.S | re.M)
    if not match:
        raise LayoutError("no spare_contents in %s" % path)
    contents = {}
    for line in match.group(1).splitlines():
        words = line.split()
        if not words:
            continue
        if len(words) != 3 or words[0] not in KINDS or not words[2].isdigit():
            raise LayoutError("unparsed spare_contents line in %s: %s" % (path, line.strip()))
        contents[words[0]] = int(words[2])
    return contents


class Tracer:
    def __init__(self, components, macros, ports, nets, pin_net):
        self.components = components
        self.macros = macros
        self.ports = ports
        self.nets = nets
        self.pin_net = pin_net

    def direction(self, instance, pin):
        if instance == "PIN":
            if pin not in self.ports:
                raise LayoutError("a net names port %s, which PINS does not hold" % pin)
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(self.ports[pin], self.ports[pin])
        if instance not in self.components:
            raise LayoutError("a net names %s, which COMPONENTS does not hold" % instance)
        master = self.components[instance]["master"]
        if pin not in self.macros[master]["pins"]:
            raise LayoutError("%s (%s) has no pin %s in its LEF" % (instance, master, pin))
        return self.macros[master]["pins"][pin][0]

    def driver(self, net):
        drivers = []
        for instance, pin in self.nets[net]:
            direction = self.direction(instance, pin)
            if direction not in ("INPUT", "OUTPUT"):
                raise LayoutError("net %s has pin %s/%s of direction %s" % (net, instance, pin, direction))
            if direction == "OUTPUT":
                drivers.append((instance, pin))
        if len(drivers) > 1:
            raise LayoutError("net %s has %d drivers" % (net, len(drivers)))
        return drivers[0] if drivers else None

    def input_pin(self, instance):
        master = self.macros[self.components[instance]["master"]]
        inputs = [pin for pin, (direction, use) in master["pins"].items()
                  if direction == "INPUT" and use not in ("POWER", "GROUND")]
        if len(inputs) != 1:
            raise LayoutError("clock buffer %s has %d inputs" % (instance, len(inputs)))
        return inputs[0]

    def trace(self, instance, pin):
        gates = []
        inversions = 0
        net = self.pin_net.get((instance, pin))
        if net is None:
            raise LayoutError("%s/%s is on no net" % (instance, pin))
        first = net
        seen = set()
        while True:
            if net in seen:
                raise LayoutError("the clock of %s/%s loops at net %s" % (instance, pin, net))
            seen.add(net)
            driver = self.driver(net)
            if driver is None:
                raise LayoutError("the clock of %s/%s reaches no port: net %s has no driver" % (instance, pin, net))
            source, output = driver
            if source == "PIN":
                return first, output, gates, inversions
            master = self.components[source]["master"]
            if CLOCK_GATE.match(master) and output == "GCLK":
                gates.append(source)
                source_pin = "CLK"
            elif CLOCK_BUFFER.match(master) or CLOCK_INVERTER.match(master):
                inversions += 1 if CLOCK_INVERTER.match(master) else 0
                source_pin = self.input_pin(source)
            else:
                raise LayoutError("the clock of %s/%s reaches %s/%s (%s), not a port, clock buffer or clock gate" % (
                    instance, pin, source, output, master))
            net = self.pin_net.get((source, source_pin))
            if net is None:
                raise LayoutError("the clock of %s/%s stops at %s/%s, which is on no net" % (
                    instance, pin, source, source_pin))


def table(design, macros, contents, clock, listed=None):
    components = design["components"]
    clusters = clusters_of(components)
    if not clusters:
        raise LayoutError("%s has no spare cluster" % design["design"])
    ports, nets, pin_net = read_connectivity(design["text"], design["path"])
    tracer = Tracer(components, macros, ports, nets, pin_net)
    spares = spare_use({name: component["master"] for name, component in components.items() if name.startswith("spare_")},
                       lambda master: {pin: value[0] for pin, value in macros[master]["pins"].items()}, nets)
    failures = judge_spares(spares, listed or {})
    flops = contents.get("dff", 0)
    header = ["cluster", "x_um", "y_um"] + list(contents)
    for index in range(flops):
        header += ["dff%d_clock_net" % index, "dff%d_clock" % index, "dff%d_gated" % index]
    if listed is not None:
        header += ["used", "used_drives"]
    rows = []
    for name, cluster in clusters.items():
        counts = {kind: 0 for kind in KINDS}
        flop_names = {}
        for cell, (kind, index) in cluster["cells"].items():
            counts[kind] += 1
            if kind == "dff":
                flop_names[index] = cell
        found = {kind: count for kind, count in counts.items() if count}
        if found != contents:
            failures.append("cluster %s holds %s, not %s" % (name, found, contents))
            continue
        if sorted(flop_names) != list(range(flops)):
            failures.append("cluster %s numbers its flops %s" % (name, sorted(flop_names)))
            continue
        row = [name, "%.3f" % cluster["centre"][0], "%.3f" % cluster["centre"][1]] + [counts[kind] for kind in contents]
        for index in range(flops):
            flop = flop_names[index]
            try:
                net, port, gates, inversions = tracer.trace(flop, "CLK")
            except LayoutError as error:
                failures.append(str(error))
                continue
            if port != clock:
                failures.append("%s is clocked from port %s, not %s" % (flop, port, clock))
            if gates:
                failures.append("%s is clocked through the clock gate %s" % (flop, ", ".join(gates)))
            if inversions % 2:
                failures.append("%s gets %s inverted" % (flop, port))
            row += [net, port, "yes" if gates else "no"]
        if listed is not None:
            # each used spare as kind and index, with the net that its output drives
            used = [cell for cell in sorted(cluster["cells"], key=lambda cell: cluster["cells"][cell])
                    if spares[cell]["used"]]
            row += [len(used), " ".join("%s%d:%s" % (*cluster["cells"][cell], "+".join(
                sorted(set(spares[cell]["drives"].values()))) or "-") for cell in used)]
        rows.append(row)
    return header, rows, failures


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", action="append", default=[], help="another LEF, such as a block's abstract")
    parser.add_argument("--contents", default=os.path.join(REPOSITORY, "flow", "spares.tcl"),
                        help="the layout script that sets the cluster contents")
    parser.add_argument("--clock", default="core_clk", help="the ungated clock port of the spare flops")
    parser.add_argument("--changes", help="the change list of an ECO, whose used spares the table marks")
    args = parser.parse_args(argv)

    try:
        contents = read_contents(args.contents)
        macros = read_lefs(KIT_LEFS + args.lef)
        design = read_def(args.def_path, macros)
        listed = read_changes(args.changes, design["design"]) if args.changes else None
        header, rows, failures = table(design, macros, contents, args.clock, listed)
    except LayoutError as error:
        print("FAIL %s" % error)
        return 1
    for failure in failures:
        print("FAIL %s" % failure)
    if failures:
        print("FAIL no table written for %s" % args.def_path)
        return 1

    stream = io.StringIO()
    stream.write("# generated by scripts/spare_table.py%s from the final DEF of %s (%s)\n" % (
        " and the change list %s" % args.changes if args.changes else "", design["design"], args.def_path))
    writer = csv.writer(stream, lineterminator="\n")
    writer.writerow(header)
    writer.writerows(rows)
    with open(args.out, "w") as output:
        output.write(stream.getvalue())
    flops = len(rows) * contents.get("dff", 0)
    if listed is not None:
        print("%s: %d spares used in %d clusters, as the change list names" % (
            design["design"], sum(row[-2] for row in rows), sum(1 for row in rows if row[-2])))
    print("PASS %s: %d spare clusters, %d spare flops on ungated %s leaves, table in %s" % (
        design["design"], len(rows), flops, args.clock, args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
