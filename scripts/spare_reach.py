#!/usr/bin/env python3
"""Hold the logic cells of a final DEF to the reach of the spare clusters."""

import argparse
import csv
import os
import re
import sys

import numpy as np

PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
KIT_LEFS = [os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("L", "R", "SL")]
KIT_LEFS += [os.path.join(PLATFORM, "lef", name + ".lef") for name in ("fakeram_256x128", "fakeram_256x64")]

REACH_UM = 30.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SPARE = re.compile(r"^spare_(c\d+)_([a-z]+)(\d+)$")
KINDS = ("inv", "buf", "nand", "nor", "and", "or", "xor", "ao", "oai", "dff", "tie")
ROTATED = ("E", "W", "FE", "FW")
ORIENTS = ("N", "S", "FN", "FS") + ROTATED


class LayoutError(Exception):
    pass


def read_lefs(paths):
    macros = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise LayoutError("cannot read LEF %s (%s)" % (path, error.strerror))
        found = 0
        for macro in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1\s*$", text, re.S | re.M):
            body = macro.group(2)
            size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            if not size or not kind:
                raise LayoutError("macro %s in %s has no SIZE or CLASS" % (macro.group(1), path))
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", body, re.S | re.M):
                direction = re.search(r"^\s*DIRECTION\s+(\S+)\s*;", pin.group(2), re.M)
                use = re.search(r"^\s*USE\s+(\S+)\s*;", pin.group(2), re.M)
                pins[pin.group(1)] = (direction.group(1) if direction else None, use.group(1) if use else "SIGNAL")
            macros[macro.group(1)] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "block": kind.group(1).split()[0] == "BLOCK",
                "pins": pins,
            }
            found += 1
        if found == 0:
            raise LayoutError("no macro in LEF %s" % path)
    return macros


def section(text, name, path):
    match = re.search(r"^%s (\d+) ;\s*$(.*?)^END %s\s*$" % (name, name), text, re.S | re.M)
    if not match:
        raise LayoutError("no complete %s section in %s" % (name, path))
    statements = [s.strip() for s in match.group(2).split(";")]
    if statements and statements[-1] == "":
        statements.pop()
    for statement in statements:
        if not statement.startswith("- "):
            raise LayoutError("unparsed %s statement in %s: %.60s" % (name, path, statement))
    if len(statements) != int(match.group(1)):
        raise LayoutError("%s in %s declares %s items and holds %d" % (name, path, match.group(1), len(statements)))
    return statements


def read_header(text, path):
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not design or not units:
        raise LayoutError("no DESIGN or UNITS line in %s" % path)
    return design.group(1), int(units.group(1))


def read_components(text, path, units, macros):
    components = {}
    placement = re.compile(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
    for statement in section(text, "COMPONENTS", path):
        words = statement.split(None, 3)
        if len(words) < 3:
            raise LayoutError("unparsed component in %s: %.60s" % (path, statement))
        name, master = words[1], words[2]
        if master not in macros:
            raise LayoutError("no LEF for %s (%s)" % (name, master))
        found = placement.search(statement)
        if not found or found.group(4) not in ORIENTS:
            raise LayoutError("%s (%s) is not placed" % (name, master))
        width, height = macros[master]["width"], macros[master]["height"]
        if found.group(4) in ROTATED:
            width, height = height, width
        x = int(found.group(2)) / units
        y = int(found.group(3)) / units
        components[name] = {
            "master": master,
            "centre": (x + width / 2, y + height / 2),
            "block": macros[master]["block"],
        }
    return components


def read_def(path, macros):
    try:
        text = open(path).read()
    except OSError as error:
        raise LayoutError("cannot read DEF %s (%s)" % (path, error.strerror))
    design, units = read_header(text, path)
    return {"path": path, "text": text, "design": design, "components": read_components(text, path, units, macros),
            "blockages": read_blockages(text, path, units)}


def read_blockages(text, path, units):
    match = re.search(r"^BLOCKAGES (\d+) ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if not match:
        return []
    rectangles = []
    for statement in match.group(2).split(";"):
        if not statement.strip():
            continue
        found = re.fullmatch(r"\s*-\s+PLACEMENT\s+(\+\s+SOFT\s+)?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*",
                             statement)
        if not found:
            raise LayoutError("a blockage of %s cannot be parsed: %s" % (path, " ".join(statement.split())))
        rectangles.append(tuple(int(value) / units for value in found.groups()[1:]))
    if len(rectangles) != int(match.group(1)):
        raise LayoutError("%s declares %s blockages and holds %d" % (path, match.group(1), len(rectangles)))
    return rectangles


CONNECTIONS = re.compile(r"-\s+(\S+)((?:\s+\(\s*\S+\s+\S+(?:\s+\+\s+SYNTHESIZED)?\s*\))*)\s*(\+.*)?", re.S)
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)")
CHANGES_HEADER = ["item", "net", "instance", "master", "cluster", "pin", "change"]
CHANGES_TITLE = re.compile(r"^# generated by scripts/eco_changes\.py from the start DEF of (\S+) \((.*)\) and its final DEF \((.*)\)$")


def read_connectivity(text, path):
    ports = {}
    for statement in section(text, "PINS", path):
        words = statement.split()
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
        ports[words[1]] = direction
    nets = {}
    pin_net = {}
    for statement in section(text, "NETS", path):
        match = CONNECTIONS.fullmatch(statement)
        if not match:
            raise LayoutError("unparsed net in %s: %.60s" % (path, statement))
        connections = CONNECTION.findall(match.group(2))
        nets[match.group(1)] = connections
        for connection in connections:
            pin_net[connection] = match.group(1)
    return ports, nets, pin_net


def read_changes(path, design=None):
    """The spares that a change list names as used, by instance, with master and cluster."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise LayoutError("cannot read the change list %s (%s)" % (path, error.strerror))
    title = CHANGES_TITLE.match(lines[0]) if lines else None
    if not title:
        raise LayoutError("%s does not begin with the change list's title line" % path)
    if design is not None and title.group(1) != design:
        raise LayoutError("the change list %s is for %s, not %s" % (path, title.group(1), design))
    rows = list(csv.reader(lines[1:]))
    if not rows or rows[0] != CHANGES_HEADER:
        raise LayoutError("the change list %s has no header %s" % (path, ",".join(CHANGES_HEADER)))
    used = {}
    for number, row in enumerate(rows[1:], start=3):
        if len(row) != len(CHANGES_HEADER):
            raise LayoutError("line %d of %s has %d fields, not %d" % (number, path, len(row), len(CHANGES_HEADER)))
        item, net, instance, master, cluster, pin, change = row
        if item not in ("spare", "new net", "changed net", "removed net"):
            raise LayoutError("line %d of %s has the item %r" % (number, path, item))
        if item != "spare":
            continue
        match = SPARE.match(instance)
        if not match or match.group(1) != cluster:
            raise LayoutError("line %d of %s names %s of cluster %s, not a spare of that cluster" % (
                number, path, instance, cluster))
        if used.setdefault(instance, (master, cluster)) != (master, cluster):
            raise LayoutError("%s names %s with two masters or clusters" % (path, instance))
    return used


def spare_use(masters, directions, nets):
    """Each spare's pins, and whether it is used: an input off its cluster's tie net or an output on a net."""
    pin_net = {}
    for net, pairs in nets.items():
        for instance, pin in pairs:
            if instance in masters:
                pin_net[(instance, pin)] = net
    spares = {}
    for name, master in sorted(masters.items()):
        match = SPARE.match(name)
        if not match or match.group(2) not in KINDS:
            raise LayoutError("spare %s does not follow spare_<cluster>_<kind><index>" % name)
        cluster, kind = match.group(1), match.group(2)
        pins = directions(master)
        # a spare flop's clock stays on the clock tree, its other inputs on the tie net
        inputs = [pin for pin, direction in pins.items() if direction == "INPUT" and not (kind == "dff" and pin == "CLK")]
        outputs = [pin for pin, direction in pins.items() if direction == "OUTPUT"]
        spares[name] = {
            "kind": kind, "cluster": cluster, "master": master,
            "inputs": {pin: pin_net.get((name, pin)) for pin in inputs},
            "outputs": {pin: pin_net.get((name, pin)) for pin in outputs},
        }
    for name, spare in spares.items():
        tie_net = "spare_%s_low" % spare["cluster"]
        spare["tie_net"] = tie_net
        if spare["kind"] == "tie":
            # a tie cell is used when its net holds a pin of anything but its own cluster's spares
            own = [(other, pin) for other, pin in nets.get(tie_net, [])
                   if other in spares and spares[other]["cluster"] == spare["cluster"]]
            spare["off"] = {pin: net for pin, net in spare["outputs"].items() if net != tie_net}
            spare["loads"] = [pair for pair in nets.get(tie_net, []) if pair not in own]
            spare["drives"] = {pin: tie_net for pin in spare["outputs"]} if spare["loads"] else {}
        else:
            spare["off"] = {pin: net for pin, net in spare["inputs"].items() if net != tie_net}
            spare["drives"] = {pin: net for pin, net in spare["outputs"].items() if net is not None}
        spare["used"] = bool(spare["off"] or spare["drives"])
    return spares


def judge_spares(spares, listed, kinds=KINDS):
    """Failures of the spares of the given kinds against the change list's used spares."""
    failures = []
    for name, (master, cluster) in sorted(listed.items()):
        spare = spares.get(name)
        if spare is None:
            failures.append("the change list names %s, which the DEF does not hold" % name)
        elif spare["master"] != master:
            failures.append("the change list names %s as %s, but it is %s" % (name, master, spare["master"]))
    for name, spare in spares.items():
        if spare["kind"] not in kinds:
            continue
        off = ", ".join("%s on %s" % (pin, net or "no net") for pin, net in sorted(spare["off"].items()))
        drives = ", ".join("%s drives %s" % item for item in sorted(spare["drives"].items()))
        if name not in listed:
            if spare["used"]:
                failures.append("spare %s is not in the change list, but has %s" % (
                    name, "; ".join(text for text in (off and off + " (its tie net is %s)" % spare["tie_net"], drives) if text)))
            continue
        if not spare["used"]:
            failures.append("spare %s is listed as used, but its inputs are on %s and its output drives nothing" % (
                name, spare["tie_net"]))
        floating = sorted(pin for pin, net in list(spare["inputs"].items()) + list(spare["off"].items()) if net is None)
        if floating:
            failures.append("used spare %s has %s on no net" % (name, ", ".join(sorted(set(floating)))))
    return failures


def clusters_of(components):
    clusters = {}
    for name, component in components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE.match(name)
        if not match or match.group(2) not in KINDS:
            raise LayoutError("spare %s does not follow spare_<cluster>_<kind><index>" % name)
        cluster = clusters.setdefault(match.group(1), {"cells": {}, "centre": None})
        cluster["cells"][name] = (match.group(2), int(match.group(3)))
    for cluster in clusters.values():
        centres = np.array([components[name]["centre"] for name in cluster["cells"]])
        cluster["centre"] = tuple(centres.mean(axis=0))
    return dict(sorted(clusters.items()))


def logic_cells(components):
    return sorted(name for name, component in components.items()
                  if not component["block"] and not PHYSICAL.match(component["master"]) and not name.startswith("spare_"))


def distances(components, cells, clusters):
    points = np.array([components[name]["centre"] for name in cells])
    centres = np.array([cluster["centre"] for cluster in clusters.values()])
    return np.abs(points[:, None, :] - centres[None, :, :]).sum(axis=2)


def weakest(matrix, names):
    if len(names) < 2:
        return names[0], float("inf")
    nearest = matrix.argmin(axis=1)
    ordered = np.partition(matrix, 1, axis=1)
    worst = {}
    for index, name in enumerate(names):
        losing = nearest == index
        worst[name] = float(ordered[losing, 1].max()) if losing.any() else float(ordered[:, 0].max())
    name = max(worst, key=worst.get)
    return name, worst[name]


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[], help="another LEF, such as a block's abstract")
    parser.add_argument("--reach", type=float, default=REACH_UM, help="the plan's reach (um, Manhattan)")
    parser.add_argument("--weakest", action="store_true",
                        help="print the cluster whose removal leaves a logic cell farthest, and that distance")
    parser.add_argument("--changes", help="the change list of an ECO, whose used spares the DEF may hold")
    parser.add_argument("--all-clusters", action="store_true",
                        help="with --changes, judge the reach from every cluster, used ones included")
    args = parser.parse_args(argv)

    try:
        macros = read_lefs(KIT_LEFS + args.lef)
        design = read_def(args.def_path, macros)
        clusters = clusters_of(design["components"])
        listed = read_changes(args.changes, design["design"]) if args.changes else {}
        ports, nets, pin_net = read_connectivity(design["text"], design["path"])
        spares = spare_use({name: component["master"] for name, component in design["components"].items()
                            if name.startswith("spare_")},
                           lambda master: {pin: value[0] for pin, value in macros[master]["pins"].items()}, nets)
    except LayoutError as error:
        print("FAIL %s" % error)
        return 1
    failures = judge_spares(spares, listed)
    for failure in failures:
        print("FAIL %s" % failure)
    if failures:
        return 1
    components = design["components"]
    cells = logic_cells(components)

    # a used spare no longer serves a later ECO, so a cluster with one is no
    # longer whole and the reach is judged from the whole clusters alone.
    # --all-clusters keeps the placement's rule, which an ECO that moves no
    # cell cannot change
    used = sorted(name for name, spare in spares.items() if spare["used"])
    if args.changes:
        spent = sorted({spares[name]["cluster"] for name in used})
        for cluster in spent if not args.weakest else []:
            print("cluster %s: used %s" % (cluster, ", ".join(
                "%s (%s)" % (name, ", ".join(sorted(set(spares[name]["drives"].values()))) or "drives no net")
                for name in used if spares[name]["cluster"] == cluster)))
        if not args.weakest:
            print("%d spares used in %d clusters (%s), %d of %d clusters whole: %s" % (
                len(used), len(spent), " ".join(spent), len(clusters) - len(spent), len(clusters),
                " ".join(name for name in clusters if name not in spent)))
        if not args.all_clusters:
            clusters = {name: cluster for name, cluster in clusters.items() if name not in spent}

    # cells in a placement blockage, such as the repeaters that legalization
    # puts into the top's channel between the engine columns, where the
    # plan allows no cluster, are reported apart and judged by no bound
    def blocked(name):
        x, y = components[name]["centre"]
        return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in design["blockages"])
    held = [name for name in cells if blocked(name)]
    cells = [name for name in cells if not blocked(name)]
    if not clusters or not cells:
        print("FAIL %s has no %s" % (args.def_path, "spare cluster" if not clusters else "logic cell"))
        return 1

    names = list(clusters)
    matrix = distances(components, cells, clusters)
    nearest = matrix.min(axis=1)

    # the weakest cluster, as its name and the worst reach without it
    if args.weakest:
        name, distance = weakest(matrix, names)
        if distance <= max(args.reach, nearest.max()):
            print("FAIL no cluster leaves a logic cell beyond %.1f um and farther than now when removed" % args.reach)
            return 1
        print("%s %.2f" % (name, distance))
        return 0

    print("%s: %d %sspare clusters, %d spare cells, %d logic cells" % (
        design["design"], len(clusters), "whole " if args.changes and not args.all_clusters else "",
        sum(len(c["cells"]) for c in clusters.values()), len(cells)))

    if held:
        held_nearest = distances(components, held, clusters).min(axis=1)
        print("%d logic cells lie in placement blockages, which hold no cluster, up to %.2f um from one "
              "(not judged)" % (len(held), held_nearest.max()))
    worst = int(nearest.argmax())
    cluster = names[int(matrix[worst].argmin())]
    cell = cells[worst]
    print("worst reach %.2f um: %s (%s) at (%.2f, %.2f) to cluster %s at (%.2f, %.2f)" % (
        nearest[worst], cell, components[cell]["master"], *components[cell]["centre"], cluster, *clusters[cluster]["centre"]))
    beyond = int((nearest > args.reach).sum())
    if beyond:
        print("FAIL %d of %d logic cells lie beyond %.1f um of every %sspare cluster, the farthest %.2f um" % (
            beyond, len(cells), args.reach, "whole " if args.changes and not args.all_clusters else "", nearest[worst]))
        return 1
    print("PASS every logic cell lies within %.1f um of a %sspare cluster (worst %.2f um)" % (
        args.reach, "whole " if args.changes and not args.all_clusters else "", nearest[worst]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
