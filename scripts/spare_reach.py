#!/usr/bin/env python3
"""Hold the logic cells of a final DEF to the reach of the spare clusters."""

import argparse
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
    args = parser.parse_args(argv)

    try:
        macros = read_lefs(KIT_LEFS + args.lef)
        design = read_def(args.def_path, macros)
        clusters = clusters_of(design["components"])
    except LayoutError as error:
        print("FAIL %s" % error)
        return 1
    components = design["components"]
    cells = logic_cells(components)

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

    print("%s: %d spare clusters, %d spare cells, %d logic cells" % (
        design["design"], len(clusters), sum(len(c["cells"]) for c in clusters.values()), len(cells)))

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
        print("FAIL %d of %d logic cells lie beyond %.1f um of every spare cluster, the farthest %.2f um" % (
            beyond, len(cells), args.reach, nearest[worst]))
        return 1
    print("PASS every logic cell lies within %.1f um of a spare cluster (worst %.2f um)" % (args.reach, nearest[worst]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
