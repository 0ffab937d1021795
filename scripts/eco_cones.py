#!/usr/bin/env python3
"""Cones of a functional ECO: the old cells to remove and the new ones to insert."""

import argparse
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF|ICG|DLL|DHL)")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+|[(){},;.\[\]:]")


class Netlist:

    def __init__(self, path):
        self.cells = {}
        self.ports = set()
        self.loads = defaultdict(list)
        self.drivers = {}
        self.path = path
        self._read(path)

    def _read(self, path):
        with open(path) as file:
            text = re.sub(r"//[^\n]*", "", file.read())
        modules = re.findall(r"\bmodule\b.*?\bendmodule\b", text, re.S)
        if len(modules) != 1:
            raise SystemExit(f"FAIL {path}: expected one module, found {len(modules)}")
        body = modules[0]
        header, _, rest = body.partition(";")
        statements = rest.split(";")
        for statement in statements:
            statement = statement.strip()
            if not statement or statement == "endmodule":
                continue
            words = statement.split()
            if words[0] in ("input", "output", "inout"):
                self._declare_port(words)
            elif words[0] in ("wire", "endmodule"):
                continue
            elif words[0] == "assign":
                raise SystemExit(f"FAIL {path}: assign statements are not handled ({statement[:60]})")
            else:
                self._instance(statement)

    def _declare_port(self, words):
        names = " ".join(words[1:])
        match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", names)
        if match:
            high, low, names = int(match.group(1)), int(match.group(2)), match.group(3)
            for name in names.split(","):
                for index in range(min(high, low), max(high, low) + 1):
                    self.ports.add(f"{name.strip()}[{index}]")
        else:
            for name in names.split(","):
                self.ports.add(name.strip())

    def _instance(self, statement):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit(f"FAIL {self.path}: cannot parse '{statement[:80]}'")
        master, name, connections = match.groups()
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
            value = value.strip()
            if not value:
                continue
            if value.startswith("{"):
                bits = [bit.strip() for bit in value.strip("{} ").split(",")]
                width = len(bits)
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{width - 1 - index}]"] = normal(bit)
            else:
                pins[pin] = normal(value)
        self.cells[normal(name)] = (master, pins)


def normal(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def pin_directions(lefs):
    directions = {}
    for path in lefs:
        master = pin = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif words[0] == "PIN" and master:
                    pin = words[1].split("[")[0]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[(master, pin)] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1].split("[")[0] == pin:
                    pin = None
    return directions


def index_netlist(netlist, directions):
    for name, (master, pins) in netlist.cells.items():
        for pin, net in pins.items():
            base = pin.split("[")[0]
            direction = directions.get((master, base))
            if direction is None:
                raise SystemExit(f"FAIL no direction for {master}/{base}")
            if direction == "OUTPUT":
                netlist.drivers[net] = (name, pin)
            else:
                netlist.loads[net].append((name, pin))


def is_boundary(netlist, name):
    master = netlist.cells[name][0]
    return bool(SEQUENTIAL.match(master)) or master.startswith("fakeram")


def cone(netlist, roots, directions):
    cells = set()
    boundary = set()
    stack = list(roots)
    while stack:
        net = stack.pop()
        driver = netlist.drivers.get(net)
        if driver is None:
            if net in netlist.ports:
                boundary.add(net)
                continue
            raise SystemExit(f"FAIL net {net} of the cone has no driver")
        name, pin = driver
        if is_boundary(netlist, name):
            boundary.add(net)
            continue
        if name in cells:
            continue
        cells.add(name)
        master, pins = netlist.cells[name]
        for other_pin, other_net in pins.items():
            if directions[(master, other_pin.split("[")[0])] != "OUTPUT":
                stack.append(other_net)
    return cells, boundary


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--pins", required=True, help="macro input pins whose fan-in cones change, as a regex on INSTANCE/PIN")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--out", required=True, help="Tcl data for the ECO stage")
    args = parser.parse_args(argv)

    directions = pin_directions(args.lef)
    old = Netlist(args.old)
    new = Netlist(args.new)
    index_netlist(old, directions)
    index_netlist(new, directions)
    pattern = re.compile(args.pins)

    def root_pins(netlist):
        found = []
        for name, (master, pins) in netlist.cells.items():
            for pin, net in pins.items():
                if pattern.fullmatch(f"{name}/{pin}"):
                    found.append((name, pin, net))
        return sorted(found)

    old_roots = root_pins(old)
    new_roots = root_pins(new)
    if not old_roots or [r[:2] for r in old_roots] != [r[:2] for r in new_roots]:
        raise SystemExit(f"FAIL the root pins differ: {len(old_roots)} old, {len(new_roots)} new")

    # old cells that feed nothing but the cones once the roots are cut
    old_cells, _ = cone(old, [r[2] for r in old_roots], directions)
    removed = set(old_cells)
    root_set = {(name, pin) for name, pin, _ in old_roots}
    changed = True
    while changed:
        changed = False
        for name in sorted(removed):
            master, pins = old.cells[name]
            for pin, net in pins.items():
                if directions[(master, pin.split("[")[0])] != "OUTPUT":
                    continue
                outside = [load for load in old.loads[net] if load[0] not in removed and load not in root_set]
                if outside or net in old.ports:
                    removed.discard(name)
                    changed = True
                    break
    kept = old_cells - removed

    # new cells, joined to the database at the registers' and ports' nets
    new_cells, boundary = cone(new, [r[2] for r in new_roots], directions)
    joins = {}
    for net in sorted(boundary):
        if net in new.ports:
            joins[net] = ("port", net)
            continue
        name, pin = new.drivers[net]
        if name not in old.cells:
            raise SystemExit(f"FAIL boundary cell {name} of the new cone is not in the database")
        old_net = old.cells[name][1].get(pin)
        if old_net is None:
            raise SystemExit(f"FAIL boundary pin {name}/{pin} is not connected in the database")
        joins[net] = ("net", old_net)

    # internal nets of the new cone get new names
    net_names = {}
    for name in sorted(new_cells):
        master, pins = new.cells[name]
        for pin, net in pins.items():
            if net in joins or net in net_names:
                continue
            net_names[net] = f"{args.prefix}net{len(net_names)}"

    def target(net):
        if net in joins:
            kind, value = joins[net]
            return value
        return net_names[net]

    with open(args.out, "w") as out:
        out.write(f"# generated by scripts/eco_cones.py from {args.old} and {args.new}\n")
        out.write(f"set eco_removed {{{' '.join(tcl(n) for n in sorted(removed))}}}\n")
        out.write(f"set eco_new_nets {{{' '.join(sorted(net_names.values()))}}}\n")
        out.write("set eco_cells {\n")
        for name in sorted(new_cells):
            master, pins = new.cells[name]
            connections = " ".join(f"{pin} {tcl(target(net))}" for pin, net in sorted(pins.items()))
            out.write(f"  {{{tcl(args.prefix + clean(name))} {master} {{{connections}}}}}\n")
        out.write("}\n")
        out.write("set eco_roots {\n")
        for name, pin, net in new_roots:
            out.write(f"  {{{tcl(name)} {pin} {tcl(target(net))}}}\n")
        out.write("}\n")

    print(f"roots {len(new_roots)}")
    print(f"old cone {len(old_cells)} cells, removed {len(removed)}, kept for other loads {len(kept)}")
    print(f"new cone {len(new_cells)} cells, {len(net_names)} new nets, joined at {len(joins)} nets "
          f"({sum(1 for kind, _ in joins.values() if kind == 'port')} ports)")
    return 0


def clean(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name).strip("_")


def tcl(name):
    return "{" + name + "}"


if __name__ == "__main__":
    sys.exit(main())
