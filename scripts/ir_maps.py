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
INK = (0, 0, 0)
COLOURS = [
    (0.00, (20, 20, 90)),
    (0.10, (30, 60, 200)),
    (0.20, (0, 140, 240)),
    (0.30, (0, 200, 200)),
    (0.40, (0, 200, 110)),
    (0.55, (150, 220, 0)),
    (0.70, (250, 210, 0)),
    (0.85, (250, 120, 0)),
    (1.00, (200, 20, 20)),
]
BAR_HEIGHT = 24
MAP_WIDTH = 1100
TEXT_SIZE = 2
MARGIN = 12
GAP = 8
TICK = 5
RING = 10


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

# 5 x 9 glyphs, a hexadecimal pair for each row from the top with bit 4 as the
# left column, and rows 7 and 8 for descenders
FONT = {
    " ": "", "!": "04040404040004", '"': "0a0a", "#": "0a0a1f0a1f0a0a", "$": "040f140e051e04",
    "%": "18190204081303", "&": "0c12140815120d", "'": "0404", "(": "02040808080402",
    ")": "08040202020408", "*": "0004150e150400", "+": "0004041f040400", ",": "00000000000c0408",
    "-": "0000001f000000", ".": "00000000000c0c", "/": "00010204081000", "0": "0e11131519110e",
    "1": "040c040404040e", "2": "0e11010204081f", "3": "1f02040201110e", "4": "02060a121f0202",
    "5": "1f101e0101110e", "6": "0608101e11110e", "7": "1f010204080808", "8": "0e11110e11110e",
    "9": "0e11110f01020c", ":": "000c0c000c0c00", ";": "000c0c000c0408", "<": "02040810080402",
    "=": "00001f001f0000", ">": "08040201020408", "?": "0e110102040004", "@": "0e11010d15150e",
    "A": "0e1111111f1111", "B": "1e11111e11111e", "C": "0e11101010110e", "D": "1c12111111121c",
    "E": "1f10101e10101f", "F": "1f10101e101010", "G": "0e11101711110f", "H": "1111111f111111",
    "I": "0e04040404040e", "J": "0702020202120c", "K": "11121418141211", "L": "1010101010101f",
    "M": "111b1515111111", "N": "11111915131111", "O": "0e11111111110e", "P": "1e11111e101010",
    "Q": "0e11111115120d", "R": "1e11111e141211", "S": "0f10100e01011e", "T": "1f040404040404",
    "U": "1111111111110e", "V": "111111110a0a04", "W": "1111111515150a", "X": "11110a040a1111",
    "Y": "1111110a040404", "Z": "1f01020408101f", "[": "0e08080808080e", "\\": "00100804020100",
    "]": "0e02020202020e", "^": "040a11", "_": "000000000000001f", "`": "0804",
    "a": "00000e010f110f", "b": "1010161911111e", "c": "00000e1010110e", "d": "01010d1311110f",
    "e": "00000e111f100e", "f": "0609081c080808", "g": "00000f1111110f010e", "h": "10101619111111",
    "i": "04000c0404040e", "j": "02000602020202120c", "k": "10101214181412", "l": "0c04040404040e",
    "m": "00001a15151111", "n": "00001619111111", "o": "00000e1111110e", "p": "00001e1111111e1010",
    "q": "00000f1111110f0101", "r": "00001619101010", "s": "00000f100e011e", "t": "08081c08080906",
    "u": "0000111111130d", "v": "00001111110a04", "w": "0000111115150a", "x": "0000110a040a11",
    "y": "0000111111110f010e", "z": "00001f0204081f", "{": "02040408040402", "|": "04040404040404",
    "}": "08040402040408", "~": "00000815020000",
}
GLYPH_ROWS = 9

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


def glyph(character):
    rows = FONT.get(character, FONT["?"])
    bits = [int(rows[index:index + 2], 16) for index in range(0, len(rows), 2)]
    bits += [0] * (GLYPH_ROWS - len(bits))
    return np.array([[(row >> (4 - column)) & 1 for column in range(5)] for row in bits], dtype=bool)


def text_width(text, size):
    return max(0, len(text) * 6 * size - size)


def draw_text(image, left, top, text, size, colour=INK):
    for index, character in enumerate(text):
        mask = np.kron(glyph(character), np.ones((size, size), dtype=bool))
        x = left + index * 6 * size
        x0, y0 = max(x, 0), max(top, 0)
        x1, y1 = min(x + mask.shape[1], image.shape[1]), min(top + mask.shape[0], image.shape[0])
        if x0 < x1 and y0 < y1:
            region = image[y0:y1, x0:x1]
            region[mask[y0 - top:y1 - top, x0 - x:x1 - x]] = colour


def wrap(text, width, size):
    lines = [""]
    for word in text.split(" "):
        trial = (lines[-1] + " " + word).strip()
        if lines[-1] and text_width(trial, size) > width:
            lines.append(word)
        else:
            lines[-1] = trial
    return lines


def tick_step(span, count):
    raw = span / count
    magnitude = 10 ** math.floor(math.log10(raw))
    for factor in (1, 2, 2.5, 5, 10):
        if factor * magnitude >= raw * (1 - 1e-9):
            return factor * magnitude


def ticks(low, high, step):
    first = math.ceil(low / step - 1e-9)
    last = math.floor(high / step + 1e-9)
    return [round(index * step, 9) for index in range(first, last + 1)]


def label(value):
    return "%g" % value


def scale_end(limit, worst):
    # a round end a little beyond the limit, so that the limit mark stands inside the bar
    span = max(limit, worst) * 1.05
    step = tick_step(span, 8)
    return math.ceil(span / step - 1e-9) * step


def draw_field(die, pixel, x, y, drop, high):
    columns = int(math.ceil((die[2] - die[0]) / pixel))
    rows = int(math.ceil((die[3] - die[1]) / pixel))
    grid = np.full((rows, columns), -1.0)
    column = np.clip(((x - die[0]) / pixel).astype(int), 0, columns - 1)
    row = np.clip(((die[3] - y) / pixel).astype(int), 0, rows - 1)

    # the worst pin of each pixel: written in rising order, the last write wins
    order = np.argsort(drop, kind="stable")
    grid[row[order], column[order]] = drop[order]

    levels = np.clip(np.round(grid / high * 255), 0, 255).astype(int)
    image = colour_table()[levels]
    image[grid < 0] = NO_DATA
    return image


def render(field, die, pixel, outlines, worst, high, volts, limit, title, legend):
    rows, columns, _ = field.shape
    zoom = max(1, int(round(MAP_WIDTH / columns)))
    size = TEXT_SIZE
    line = (GLYPH_ROWS + 2) * size
    map_width, map_height = columns * zoom, rows * zoom

    def to_column(um):
        return left + int(round((um - die[0]) / pixel * zoom))

    def to_row(um):
        return map_top + int(round((die[3] - um) / pixel * zoom))

    # axes in um
    step = tick_step(max(die[2] - die[0], die[3] - die[1]), 6)
    x_ticks = ticks(die[0], die[2], step)
    y_ticks = ticks(die[1], die[3], step)
    margin_labels = [label(value) for value in y_ticks] + ["mV  "]
    left = MARGIN + max(text_width(text, size) for text in margin_labels) + TICK + 4
    width = left + map_width + MARGIN
    title_lines = wrap(title, width - 2 * MARGIN, size)
    legend_lines = [part for text in legend for part in wrap(text, width - 2 * MARGIN, size)]

    map_top = MARGIN + len(title_lines) * line + GAP
    bar_top = map_top + map_height + TICK + 2 + line + 2 * GAP + 2 * line + TICK
    legend_top = bar_top + BAR_HEIGHT + TICK + 2 + line + GAP
    height = legend_top + len(legend_lines) * line + MARGIN
    image = np.full((height, width, 3), 255, dtype=np.uint8)

    # title
    for index, text in enumerate(title_lines):
        draw_text(image, MARGIN, MARGIN + index * line, text, size)

    # map, engine outlines one pixel wide and a frame
    image[map_top:map_top + map_height, left:left + map_width] = \
        np.repeat(np.repeat(field, zoom, axis=0), zoom, axis=1)
    for x0, y0, x1, y1 in outlines:
        column0, column1 = np.clip([to_column(x0), to_column(x1) - 1], left, left + map_width - 1)
        row0, row1 = np.clip([to_row(y1), to_row(y0) - 1], map_top, map_top + map_height - 1)
        image[row0, column0:column1 + 1] = OUTLINE
        image[row1, column0:column1 + 1] = OUTLINE
        image[row0:row1 + 1, column0] = OUTLINE
        image[row0:row1 + 1, column1] = OUTLINE
    image[map_top - 1, left - 1:left + map_width + 1] = INK
    image[map_top + map_height, left - 1:left + map_width + 1] = INK
    image[map_top - 1:map_top + map_height + 1, left - 1] = INK
    image[map_top - 1:map_top + map_height + 1, left + map_width] = INK
    for value in x_ticks:
        column = min(to_column(value), left + map_width - 1)
        image[map_top + map_height:map_top + map_height + TICK, column] = INK
        text = label(value)
        start = min(max(column - text_width(text, size) // 2, left - 1), left + map_width - text_width(text, size))
        draw_text(image, start, map_top + map_height + TICK + 2, text, size)
    for value in y_ticks:
        row = max(to_row(value) - 1, map_top)
        image[row, left - 1 - TICK:left - 1] = INK
        text = label(value)
        top = min(max(row - GLYPH_ROWS * size // 2, map_top - 1), map_top + map_height - 7 * size)
        draw_text(image, left - TICK - 4 - text_width(text, size), top, text, size)

    # worst pin: a black ring in a white halo, and its label beside it
    centre_x = left + ((worst[0] - die[0]) / pixel + 0.5) * zoom
    centre_y = map_top + ((die[3] - worst[1]) / pixel + 0.5) * zoom
    rows_index, columns_index = np.mgrid[0:height, 0:width]
    distance = np.hypot(columns_index + 0.5 - centre_x, rows_index + 0.5 - centre_y)
    inside = (rows_index >= map_top) & (rows_index < map_top + map_height) & \
        (columns_index >= left) & (columns_index < left + map_width)
    image[inside & (distance >= RING - 4) & (distance <= RING + 2)] = OUTLINE
    image[inside & (distance >= RING - 2) & (distance <= RING)] = INK
    text = "worst"
    text_left = int(centre_x + RING + 6)
    if text_left + text_width(text, size) + 2 > left + map_width:
        text_left = int(centre_x - RING - 6) - text_width(text, size)
    text_top = int(min(max(centre_y - 7 * size / 2, map_top + 2), map_top + map_height - 7 * size - 2))
    image[text_top - 2:text_top + 7 * size + 2, text_left - 2:text_left + text_width(text, size) + 2] = OUTLINE
    draw_text(image, text_left, text_top, text, size)

    # colour bar, mV above and percent below, with the limit drawn through it
    table = colour_table()
    image[bar_top:bar_top + BAR_HEIGHT, left:left + map_width] = \
        table[np.round(np.linspace(0, 255, map_width)).astype(int)][None, :, :]
    image[bar_top - 1, left - 1:left + map_width + 1] = INK
    image[bar_top + BAR_HEIGHT, left - 1:left + map_width + 1] = INK
    image[bar_top - 1:bar_top + BAR_HEIGHT + 1, left - 1] = INK
    image[bar_top - 1:bar_top + BAR_HEIGHT + 1, left + map_width] = INK

    def to_bar(millivolts):
        return left + int(round(millivolts / (high * 1e3) * (map_width - 1)))

    limit_column = to_bar(limit * 1e3)
    limit_text = "%g%% limit, %.1f mV" % (round(limit / volts * 100, 3), limit * 1e3)
    limit_left = min(max(limit_column - text_width(limit_text, size) // 2, left - 1),
                     left + map_width - text_width(limit_text, size))
    label_top = bar_top - TICK - 2 * line
    draw_text(image, limit_left, label_top, limit_text, size)
    image[label_top + GLYPH_ROWS * size + 2:bar_top + BAR_HEIGHT + TICK, limit_column - 1:limit_column + 2] = INK

    for value in ticks(0, high * 1e3, tick_step(high * 1e3, 8)):
        column = to_bar(value)
        image[bar_top - 1 - TICK:bar_top - 1, column] = INK
        text = label(value)
        start = column - text_width(text, size) // 2
        if start - 4 <= limit_column <= start + text_width(text, size) + 4:
            continue
        draw_text(image, start, bar_top - TICK - line + 2, text, size)
    draw_text(image, MARGIN, bar_top - TICK - line + 2, "mV", size)

    high_percent = high / volts * 100
    for value in ticks(0, high_percent, tick_step(high_percent, 8)):
        column = left + int(round(value / high_percent * (map_width - 1)))
        image[bar_top + BAR_HEIGHT + 1:bar_top + BAR_HEIGHT + 1 + TICK, column] = INK
        text = label(value)
        draw_text(image, column - text_width(text, size) // 2, bar_top + BAR_HEIGHT + TICK + 2, text, size)
    draw_text(image, MARGIN, bar_top + BAR_HEIGHT + TICK + 2, "%", size)

    # legend
    for index, text in enumerate(legend_lines):
        draw_text(image, MARGIN, legend_top + index * line, text, size)
    return image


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
    parser.add_argument("--run", help="the run that made the sign-off folders, printed on every map")
    args = parser.parse_args()

    try:
        if args.pixel < 1.0:
            raise InputError("--pixel must be 1 um or coarser")
        if args.limit <= 0 or args.scale <= 0:
            raise InputError("--limit and --scale must be above 0")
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
    run = "run: " + args.run.strip() if args.run and args.run.strip() else "run not named"
    lines.append("supply %.3f V (%s); top %s, engine %s; %s" % (volts, source, args.top, args.engine, run))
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
        worst_pin = results[net]["composite"]
        high = scale_end(limit, worst_pin["drop"] * args.scale)
        for factor in (1.0, args.scale):
            stem = os.path.join(args.out, "%s_%s" % (net, "peak" if factor == 1.0 else "scaled"))
            worst_drop = worst_pin["drop"] * factor
            load = "the workload's peak power" if factor == 1.0 else "%g times the workload's peak power" % factor
            title = "%s static drop from bump to cell pin at %s, worst %.2f mV (%.2f%%) at (%.2f, %.2f) um, %s" \
                % (net, load, worst_drop * 1e3, percent(worst_drop), worst_pin["x"], worst_pin["y"], run)
            legend = ["Scale 0 to %g mV (0 to %.2f%% of the %.3f V supply), the same at peak and at %g times peak."
                      % (high * 1e3, percent(high), volts, args.scale)]
            if factor == 1.0:
                legend.append("The %g%% limit holds at %g times peak, so at peak it is %.2f%% (%.1f mV)."
                              % (args.limit, args.scale, args.limit / args.scale, limit / args.scale * 1e3))
            legend.append("Each map pixel is %g um and shows its worst pin, north up. Grey: no cell pin. "
                          "White lines: engine outlines. Ring: worst pin %s." % (args.pixel, worst_pin["name"]))
            field = draw_field(die, args.pixel, x, y, drop * factor, high)
            write_png(stem + ".png", render(field, die, args.pixel, outlines, (worst_pin["x"], worst_pin["y"]),
                                            high, volts, limit, title, legend))
            notes = [
                title,
                "supply %.3f V, die %.2f x %.2f um, %.1f um per map pixel, north up" % (volts, die[2] - die[0],
                                                                                        die[3] - die[1], args.pixel),
                "colour bar below the map from 0 to %.3f mV (0 to %.3f%%), %.2f%% limit marked at %.3f mV"
                % (high * 1e3, percent(high), args.limit, limit * 1e3),
                "every pixel shows its worst pin, grey pixels hold no cell pin, white lines are the engine outlines",
                "ring on the worst pin, %s, %.3f mV (%.3f%%) at (%.2f, %.2f) um"
                % (worst_pin["name"], worst_drop * 1e3, percent(worst_drop), worst_pin["x"], worst_pin["y"]),
                "from %s and %s" % (args.top, args.engine),
            ]
            with open(stem + ".txt", "w") as stream:
                stream.write("\n".join(notes) + "\n")
            lines.append("map %s.png: %s, scale 0 to %.3f mV (0 to %.3f%%)"
                         % (stem, "peak" if factor == 1.0 else "x%.2f" % factor, high * 1e3, percent(high)))

    verdict = ["FAIL " + item for item in failures] or [
        "PASS composite drop within %.2f%% of the supply at %.2f times peak on every rail" % (args.limit, args.scale)]
    with open(os.path.join(args.out, "summary.txt"), "w") as stream:
        stream.write("\n".join(lines + verdict) + "\n")
    print("\n".join(lines + verdict))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
