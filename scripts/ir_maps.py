#!/usr/bin/env python3
"""Static IR drop from bump to cell pin across the top and its engines, with maps.

Exit status 0 when the worst drop at the scaled load is within the limit on
every rail, 1 when it is not or when an input is missing, empty or unreadable.
"""

import argparse
import json
import math
import os
import struct
import sys
import zlib

import numpy as np

HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"
NETS = ("VDD", "VSS")
GROUND = {"VDD": False, "VSS": True}
LIMIT_PCT = 3.0
SCALE = 1.25
SHARE_PCT = {"top": 1.8, "engine": 0.6}
REPORT_TOLERANCE_MV = 0.01
PHYSICAL = ("FILLER", "TAP", "DECAP", "PHY_")
LOCATION_TOLERANCE_UM = 0.01
NEIGHBOURHOOD_UM = 12.0

# DEF orientations, with the usual rotation names as aliases
ORIENT = {"N": "N", "R0": "N", "S": "S", "R180": "S", "FN": "FN", "MY": "FN", "FS": "FS", "MX": "FS"}

NO_DATA = (72, 72, 72)
OUTLINE = (255, 255, 255)
COLOURS = [
    (0.00, (20, 20, 120)),
    (0.25, (0, 110, 230)),
    (0.50, (0, 190, 140)),
    (0.75, (250, 210, 0)),
    (1.00, (200, 20, 20)),
]
BAR_GAP = 4
BAR_HEIGHT = 12


class InputError(Exception):
    pass


# inputs

def read_voltages(path):
    if not os.path.isfile(path):
        raise InputError("%s does not exist" % path)
    names = []
    values = []
    with open(path) as stream:
        header = stream.readline().rstrip("\r\n")
        if header != HEADER:
            raise InputError("%s: line 1 is not the header %r" % (path, HEADER))
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\r\n").rsplit(",", 5)
            try:
                if len(fields) != 6 or not fields[0] or not fields[1] or not fields[2]:
                    raise ValueError
                x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
                if not (math.isfinite(x) and math.isfinite(y) and math.isfinite(volts)):
                    raise ValueError
            except ValueError:
                raise InputError("%s: line %d cannot be parsed: %r" % (path, number, line[:120]))
            names.append(fields[0])
            values.append((x, y, volts))
    if not names:
        raise InputError("%s holds no pins" % path)
    table = np.array(values)
    return np.array(names, dtype=object), table[:, 0], table[:, 1], table[:, 2]


def read_report(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        return None
    try:
        with open(path) as stream:
            return json.load(stream).get("figures", {})
    except (ValueError, AttributeError) as error:
        raise InputError("%s cannot be read: %s" % (path, error))


def report_volts(figures):
    if not figures:
        return None
    millivolts = figures.get("ir_drop_mv")
    percent = figures.get("ir_drop_pct")
    if not millivolts or not percent:
        return None
    return round(millivolts / percent * 100 / 1000, 4)


def read_placements(path, macro):
    if not os.path.isfile(path):
        raise InputError("%s does not exist" % path)
    units = None
    die = None
    placements = {}
    statement = None
    in_components = False
    with open(path) as stream:
        for line in stream:
            if not in_components:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    die = [int(words[i]) for i in (2, 3, 6, 7)]
                elif words[0] == "COMPONENTS":
                    in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            stripped = line.lstrip()
            if stripped.startswith("- "):
                words = stripped.split()
                statement = words if len(words) > 2 and words[2] == macro else None
            elif statement is not None:
                statement.extend(stripped.split())
            if statement is not None and statement[-1] == ";":
                for index, word in enumerate(statement):
                    if word in ("PLACED", "FIXED", "COVER"):
                        x, y = int(statement[index + 2]), int(statement[index + 3])
                        placements[statement[1]] = (x, y, statement[index + 5])
                        break
                else:
                    raise InputError("%s: %s is not placed" % (path, statement[1]))
                statement = None
    if units is None or die is None or not in_components:
        raise InputError("%s has no UNITS, DIEAREA or COMPONENTS section" % path)
    if not placements:
        raise InputError("%s places no instance of %s" % (path, macro))
    result = {}
    for name, (x, y, orient) in placements.items():
        if orient not in ORIENT:
            raise InputError("%s is placed in %s, which the maps do not handle" % (name, orient))
        result[name] = (x / units, y / units, ORIENT[orient])
    return [value / units for value in die], result


# geometry

def flip(orient, x, y, width, height):
    if orient == "N":
        return x, y
    if orient == "S":
        return width - x, height - y
    if orient == "FN":
        return width - x, y
    return x, height - y


def nearest(points_x, points_y, nodes_x, nodes_y):
    result = np.empty(len(points_x), dtype=np.int64)
    chunk = max(1, 4000000 // len(nodes_x))
    for start in range(0, len(points_x), chunk):
        dx = points_x[start:start + chunk, None] - nodes_x[None, :]
        dy = points_y[start:start + chunk, None] - nodes_y[None, :]
        result[start:start + chunk] = np.argmin(dx * dx + dy * dy, axis=1)
    return result


# pictures

def colour_table():
    table = np.zeros((256, 3), dtype=np.uint8)
    for level in range(256):
        fraction = level / 255
        for (low, low_colour), (high, high_colour) in zip(COLOURS, COLOURS[1:]):
            if fraction <= high:
                weight = (fraction - low) / (high - low)
                table[level] = [round(a + (b - a) * weight) for a, b in zip(low_colour, high_colour)]
                break
    return table


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def render(die, pixel, x, y, drop, high, outlines):
    columns = int(math.ceil((die[2] - die[0]) / pixel))
    rows = int(math.ceil((die[3] - die[1]) / pixel))
    grid = np.full((rows, columns), -1.0)
    column = np.clip(((x - die[0]) / pixel).astype(int), 0, columns - 1)
    row = np.clip(((die[3] - y) / pixel).astype(int), 0, rows - 1)

    # the worst pin of each pixel: written in rising order, the last write wins
    order = np.argsort(drop, kind="stable")
    grid[row[order], column[order]] = drop[order]

    table = colour_table()
    levels = np.clip(np.round(grid / high * 255), 0, 255).astype(int) if high > 0 else np.zeros_like(grid, dtype=int)
    image = table[levels]
    image[grid < 0] = NO_DATA
    for x0, y0, x1, y1 in outlines:
        left = int(np.clip((x0 - die[0]) / pixel, 0, columns - 1))
        right = int(np.clip((x1 - die[0]) / pixel, 0, columns - 1))
        top = int(np.clip((die[3] - y1) / pixel, 0, rows - 1))
        bottom = int(np.clip((die[3] - y0) / pixel, 0, rows - 1))
        image[top, left:right + 1] = OUTLINE
        image[bottom, left:right + 1] = OUTLINE
        image[top:bottom + 1, left] = OUTLINE
        image[top:bottom + 1, right] = OUTLINE

    bar = np.zeros((BAR_GAP + BAR_HEIGHT, columns, 3), dtype=np.uint8)
    bar[:BAR_GAP] = 255
    bar[BAR_GAP:] = table[np.round(np.linspace(0, 255, columns)).astype(int)][None, :, :]
    return np.concatenate([image, bar]).astype(np.uint8)


# analysis

def worst(drop, names, x, y):
    # pins that share the worst node are told apart by name, so that a cell
    # that draws current is named ahead of a filler or tap beside it
    ties = np.flatnonzero(drop >= drop.max() - 1e-9)
    active = [i for i in ties if not str(names[i]).split("/")[-1].startswith(PHYSICAL)]
    index = int(active[0] if active else ties[0])
    return {"drop": float(drop[index]), "name": str(names[index]), "x": float(x[index]), "y": float(y[index])}


def analyse(net, volts, top, engine, placements, size):
    top_names, top_x, top_y, top_volts = top
    engine_names, engine_x, engine_y, engine_volts = engine
    width, height = size
    top_drop = top_volts if GROUND[net] else volts - top_volts
    engine_drop = engine_volts if GROUND[net] else volts - engine_volts
    for level, drop, names in (("top", top_drop, top_names), ("engine", engine_drop, engine_names)):
        below = drop < -1e-4
        if below.any():
            index = int(np.argmax(below))
            raise InputError("%s %s: %s sits %.2f mV beyond the supply" % (net, level, names[index], -drop[index] * 1e3))

    outside = (engine_x < -LOCATION_TOLERANCE_UM) | (engine_x > width + LOCATION_TOLERANCE_UM) | \
        (engine_y < -LOCATION_TOLERANCE_UM) | (engine_y > height + LOCATION_TOLERANCE_UM)
    if outside.any():
        index = int(np.argmax(outside))
        raise InputError("%s engine: %s at (%.3f, %.3f) lies outside the engine's %.2f x %.2f um"
                         % (net, engine_names[index], engine_x[index], engine_y[index], width, height))

    # composite drop of every engine cell, through its nearest supply pin node
    parts_x, parts_y, parts_drop, parts_names = [], [], [], []
    engine_pins = np.zeros(len(top_names), dtype=bool)
    nodes = {}
    for instance, (origin_x, origin_y, orient) in sorted(placements.items()):
        own = top_names == instance
        if not own.any():
            raise InputError("%s top: the voltage file has no supply pin node of %s" % (net, instance))
        engine_pins |= own
        nodes[instance] = int(own.sum())
        node_x, node_y = flip(orient, top_x[own] - origin_x, top_y[own] - origin_y, width, height)
        if (node_x < -LOCATION_TOLERANCE_UM).any() or (node_x > width + LOCATION_TOLERANCE_UM).any() or \
                (node_y < -LOCATION_TOLERANCE_UM).any() or (node_y > height + LOCATION_TOLERANCE_UM).any():
            raise InputError("%s top: supply pin nodes of %s lie outside its placed outline" % (net, instance))
        index = nearest(engine_x, engine_y, node_x, node_y)
        die_x, die_y = flip(orient, engine_x, engine_y, width, height)
        parts_x.append(die_x + origin_x)
        parts_y.append(die_y + origin_y)
        parts_drop.append(top_drop[own][index] + engine_drop)
        parts_names.append(np.array([instance + "/"], dtype=object) + engine_names)
    engine_cells = tuple(np.concatenate(part) for part in (parts_names, parts_x, parts_y, parts_drop))

    # a check on the terminal nodes: the worst of the top's own pins beside
    # each engine, taken as the feed of every cell in it
    beside = 0.0
    for origin_x, origin_y, _ in placements.values():
        near = ~engine_pins & (top_x > origin_x - NEIGHBOURHOOD_UM) & (top_x < origin_x + width + NEIGHBOURHOOD_UM) & \
            (top_y > origin_y - NEIGHBOURHOOD_UM) & (top_y < origin_y + height + NEIGHBOURHOOD_UM)
        if near.any():
            beside = max(beside, float(top_drop[near].max()))

    cells = ~engine_pins
    parts_x.append(top_x[cells])
    parts_y.append(top_y[cells])
    parts_drop.append(top_drop[cells])
    parts_names.append(top_names[cells])
    composite = tuple(np.concatenate(part) for part in (parts_names, parts_x, parts_y, parts_drop))
    return {
        "top": worst(top_drop, top_names, top_x, top_y),
        "engine": worst(engine_drop, engine_names, engine_x, engine_y),
        "engine cells": worst(engine_cells[3], engine_cells[0], engine_cells[1], engine_cells[2]),
        "top cells": worst(top_drop[cells], top_names[cells], top_x[cells], top_y[cells]),
        "composite": worst(composite[3], composite[0], composite[1], composite[2]),
        "nodes": nodes,
        "beside": beside + float(engine_drop.max()),
        "map": composite,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True, help="sign-off output folder of the top")
    parser.add_argument("--engine", required=True, help="sign-off output folder of the engine")
    parser.add_argument("--def", dest="def_path", default="build/ilm_top/final.def")
    parser.add_argument("--macro", default="ilm_engine")
    parser.add_argument("--out", required=True)
    parser.add_argument("--volts", type=float, help="supply, where report.json does not give it")
    parser.add_argument("--pixel", type=float, default=1.0, help="um per pixel, at least 1")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="percent of the supply at the scaled load")
    parser.add_argument("--scale", type=float, default=SCALE, help="load over the workload's peak")
    args = parser.parse_args()

    try:
        if args.pixel < 1.0:
            raise InputError("--pixel must be 1 um or coarser")
        reports = {"top": read_report(args.top), "engine": read_report(args.engine)}
        volts = None
        source = None
        for level, figures in reports.items():
            value = report_volts(figures)
            if value is None:
                continue
            if volts is not None and abs(value - volts) > 1e-3:
                raise InputError("the top's run was at %.4f V and the engine's at %.4f V" % (volts, value))
            volts, source = value, "report.json"
        if args.volts is not None:
            if volts is not None and abs(args.volts - volts) > 1e-3:
                raise InputError("--volts %.4f differs from the runs' %.4f V" % (args.volts, volts))
            volts, source = args.volts, source or "--volts"
        if volts is None:
            raise InputError("no report.json gives the supply, and --volts is not set")

        die, placements = read_placements(args.def_path, args.macro)
        engine_figures = reports["engine"] or {}
        if "die_width_um" not in engine_figures or "die_height_um" not in engine_figures:
            raise InputError("%s/report.json does not give the engine's die size" % args.engine)
        size = (float(engine_figures["die_width_um"]), float(engine_figures["die_height_um"]))

        results = {}
        for net in NETS:
            top = read_voltages(os.path.join(args.top, "ir", net + ".voltage.csv"))
            engine = read_voltages(os.path.join(args.engine, "ir", net + ".voltage.csv"))
            results[net] = analyse(net, volts, top, engine, placements, size)
            results[net]["pins"] = (len(top[0]), len(engine[0]))

        # the voltage files against each run's own worst drop
        for level in ("top", "engine"):
            figures = reports[level]
            if figures and "ir_drop_mv" in figures:
                ours = max(results[net][level]["drop"] for net in NETS) * 1e3
                if abs(ours - figures["ir_drop_mv"]) > REPORT_TOLERANCE_MV:
                    raise InputError("the %s's voltage files give %.3f mV, its report.json %.3f mV"
                                     % (level, ours, figures["ir_drop_mv"]))
        for net in NETS:
            for other in NETS:
                if results[net]["pins"] != results[other]["pins"]:
                    raise InputError("VDD and VSS voltage files list different numbers of pins")
    except InputError as error:
        print("FAIL %s" % error)
        return 1

    # table
    def percent(drop):
        return drop / volts * 100

    limit = args.limit / 100 * volts
    lines = []
    lines.append("supply %.3f V (%s); top %s, engine %s" % (volts, source, args.top, args.engine))
    lines.append("static drop is linear in the load currents with the bump voltages held, "
                 "so every drop at %.2f times peak is %.2f times the drop at peak" % (args.scale, args.scale))
    lines.append("%-4s %-12s %9s %8s %9s %8s %8s  %s" % ("rail", "path", "peak mV", "peak %", "x%.2f mV" % args.scale,
                                                        "x%.2f %%" % args.scale, "limit %", "worst pin (um)"))
    failures = []
    notes = []
    for net in NETS:
        for level in ("top", "engine", "engine cells", "top cells", "composite"):
            item = results[net][level]
            scaled = item["drop"] * args.scale
            bound = SHARE_PCT[level] * args.scale if level in SHARE_PCT else args.limit
            lines.append("%-4s %-12s %9.3f %8.3f %9.3f %8.3f %8.2f  %s (%.2f, %.2f)"
                         % (net, level, item["drop"] * 1e3, percent(item["drop"]), scaled * 1e3, percent(scaled),
                            bound, item["name"], item["x"], item["y"]))
            if level == "composite" and scaled > limit:
                failures.append("%s composite drop %.3f mV (%.3f%%) at %.2f times peak is over %.2f%%"
                                % (net, scaled * 1e3, percent(scaled), args.scale, args.limit))
            elif level in SHARE_PCT and percent(scaled) > bound:
                notes.append("note: %s %s drop is over its share of %.2f%% at %.2f times peak (%.2f%% at peak)"
                             % (net, level, bound, args.scale, SHARE_PCT[level]))
        if max(results[net]["nodes"].values()) == 1:
            notes.append("note: the top's %s file gives one node for each engine's supply terminal, so every cell "
                         "of an engine takes the top's drop at that node" % net)
        beside = results[net]["beside"] * args.scale
        notes.append("note: with every engine fed at the worst top pin within %.0f um of an engine, instead of at "
                     "its terminal node, the worst %s engine cell would be %.3f mV (%.3f%%) at %.2f times peak"
                     % (NEIGHBOURHOOD_UM, net, beside * 1e3, percent(beside), args.scale))
    lines.extend(notes)
    lines.append("paths: top is bump to the engine terminals and the top's own cell pins, engine is the engine's "
                 "supply pins to its cell pins, engine cells and top cells are bump to cell pin, composite is both")
    lines.append("the top and engine limits are the levels' shares, the composite limit is the block's")
    lines.append("engine pins are placed in the engine's own coordinates, all others in the die's")

    # maps
    os.makedirs(args.out, exist_ok=True)
    width, height = size
    outlines = []
    for origin_x, origin_y, _ in placements.values():
        outlines.append((origin_x, origin_y, origin_x + width, origin_y + height))
    for net in NETS:
        names, x, y, drop = results[net]["map"]
        high = results[net]["composite"]["drop"] * args.scale
        for load, factor in (("peak", 1.0), ("x%.2f" % args.scale, args.scale)):
            stem = os.path.join(args.out, "%s_%s" % (net, "peak" if factor == 1.0 else "scaled"))
            write_png(stem + ".png", render(die, args.pixel, x, y, drop * factor, high, outlines))
            worst_drop = results[net]["composite"]["drop"] * factor
            notes = [
                "%s composite static drop, bump to cell pin, at %s load" % (net, "peak" if factor == 1.0 else
                                                                          "%.2f times peak" % args.scale),
                "supply %.3f V, die %.2f x %.2f um, %.1f um per pixel, north up" % (volts, die[2] - die[0],
                                                                                    die[3] - die[1], args.pixel),
                "colour bar below the map, left end 0.000 mV (0.000%%), right end %.3f mV (%.3f%%)"
                % (high * 1e3, percent(high)),
                "every pixel shows its worst pin, grey pixels hold no cell pin, white lines are the engine outlines",
                "worst %.3f mV (%.3f%%) at %s (%.2f, %.2f)" % (worst_drop * 1e3, percent(worst_drop),
                                                                results[net]["composite"]["name"],
                                                                results[net]["composite"]["x"],
                                                                results[net]["composite"]["y"]),
                "from %s and %s" % (args.top, args.engine),
            ]
            with open(stem + ".txt", "w") as stream:
                stream.write("\n".join(notes) + "\n")
            lines.append("map %s.png: %s, scale 0.000 to %.3f mV (0.000 to %.3f%%)"
                         % (stem, load, high * 1e3, percent(high)))

    verdict = ["FAIL " + item for item in failures] or [
        "PASS composite drop within %.2f%% of the supply at %.2f times peak on every rail" % (args.limit, args.scale)]
    with open(os.path.join(args.out, "summary.txt"), "w") as stream:
        stream.write("\n".join(lines + verdict) + "\n")
    print("\n".join(lines + verdict))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
