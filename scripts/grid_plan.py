#!/usr/bin/env python3
"""Tabulate the supply grid of a level from its final DEF."""

import argparse
import os
import re
import sys
import time
from collections import Counter, defaultdict, deque

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# sections that hold nothing of the grid
SKIPPED_SECTIONS = {
    "COMPONENTS", "NETS", "BLOCKAGES", "REGIONS", "GROUPS", "FILLS", "NONDEFAULTRULES", "STYLES",
    "PROPERTYDEFINITIONS", "PINPROPERTIES", "SCANCHAINS", "SLOTS", "COMPONENTMASKSHIFT",
}

ORIENTS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FE": lambda x, y: (-y, -x),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
}

SHAPES = {
    "RING", "PADRING", "BLOCKRING", "STRIPE", "FOLLOWPIN", "IOWIRE", "COREWIRE", "BLOCKWIRE",
    "BLOCKAGEWIRE", "FILLWIRE", "FILLWIREOPC", "DRCFILL",
}

# net attributes that take one value and say nothing about the shapes
PLAIN_ATTRIBUTES = {"USE", "SOURCE", "PATTERN", "ORIGINAL", "WEIGHT", "VOLTAGE", "ESTCAP"}

# distinct values written out in one cell, the rest only counted
LISTED_VALUES = 6


class DefError(Exception):
    pass


class Reader:
    """Lines of a DEF, or the words of a section with their line numbers."""

    def __init__(self, stream):
        self.stream = stream
        self.line = 0
        self.words = deque()
        self.section = None

    def next_line(self):
        text = self.stream.readline()
        if not text:
            return None
        self.line += 1
        return text

    def fill(self, count):
        while len(self.words) < count:
            text = self.next_line()
            if text is None:
                raise DefError("the DEF ends inside %s (line %d)" % (self.section, self.line))
            for word in text.split():
                if word.startswith("#"):
                    break
                self.words.append((word, self.line))

    def peek(self, ahead=0):
        self.fill(ahead + 1)
        return self.words[ahead][0]

    def take(self):
        self.fill(1)
        return self.words.popleft()[0]

    def where(self):
        self.fill(1)
        return self.words[0][1]

    def expect(self, word):
        line = self.where()
        found = self.take()
        if found != word:
            raise DefError("line %d: expected '%s' in %s, found '%s'" % (line, word, self.section, found))

    def number(self, what):
        line = self.where()
        word = self.take()
        try:
            return int(word)
        except ValueError:
            raise DefError("line %d: expected %s in %s, found '%s'" % (line, what, self.section, word)) from None

    def point(self, previous=None):
        line = self.where()
        self.expect("(")
        values = []
        while self.peek() != ")":
            word = self.take()
            if word == "*" and previous is not None and len(values) < 2:
                values.append(previous[len(values)])
                continue
            try:
                values.append(int(word))
            except ValueError:
                raise DefError("line %d: expected a coordinate in %s, found '%s'" % (line, self.section, word)) from None
        self.take()
        if len(values) not in (2, 3):
            raise DefError("line %d: a point in %s has %d values" % (line, self.section, len(values)))
        return tuple(values)

    def statement(self):
        """Words up to the next semicolon, for the small sections."""
        words = []
        while True:
            word = self.take()
            if word == ";":
                return words
            words.append(word)

    def section_header(self, name):
        self.section = name
        count = self.number("the count of " + name)
        self.expect(";")
        return count


def layer_key(name):
    match = re.match(r"(\D*)(\d*)", name)
    return (match.group(1), int(match.group(2)) if match.group(2) else -1, name)


def gaps_of(values):
    ordered = sorted(set(values))
    return Counter(b - a for a, b in zip(ordered, ordered[1:]))


class Via:
    def __init__(self, name):
        self.name = name
        self.metals = ()
        self.cut_sizes = Counter()
        self.rows = 1
        self.columns = 1
        self.pitch_x = Counter()
        self.pitch_y = Counter()
        self.spacing_x = Counter()
        self.spacing_y = Counter()
        self.pattern = None

    def other_metal(self, metal, line):
        if metal not in self.metals:
            raise DefError("line %d: via %s (%s) is placed on %s" % (line, self.name, "-".join(self.metals), metal))
        return self.metals[1] if metal == self.metals[0] else self.metals[0]


def read_via(words, line):
    if len(words) < 2 or words[0] != "-":
        raise DefError("line %d: a via definition must start with '- name'" % line)
    via = Via(words[1])
    rects = defaultdict(list)
    rule = {}
    index = 2
    try:
        while index < len(words):
            if words[index] != "+":
                raise DefError("line %d: unexpected '%s' in via %s" % (line, words[index], via.name))
            keyword = words[index + 1]
            index += 2
            if keyword in ("VIARULE", "PATTERN"):
                rule[keyword] = words[index]
                index += 1
            elif keyword in ("CUTSIZE", "CUTSPACING", "ROWCOL", "ORIGIN"):
                rule[keyword] = (int(words[index]), int(words[index + 1]))
                index += 2
            elif keyword in ("ENCLOSURE", "OFFSET"):
                rule[keyword] = tuple(int(word) for word in words[index:index + 4])
                index += 4
            elif keyword == "LAYERS":
                rule[keyword] = tuple(words[index:index + 3])
                index += 3
            elif keyword in ("RECT", "POLYGON"):
                layer = words[index]
                index += 1
                if words[index:index + 2] == ["+", "MASK"]:
                    index += 3
                points = []
                while index < len(words) and words[index] == "(":
                    points.append((int(words[index + 1]), int(words[index + 2])))
                    if words[index + 3] != ")":
                        raise DefError("line %d: malformed point in via %s" % (line, via.name))
                    index += 4
                xs = [x for x, _ in points]
                ys = [y for _, y in points]
                rects[layer].append((min(xs), min(ys), max(xs), max(ys)))
            else:
                raise DefError("line %d: via %s has '+ %s', which is not read" % (line, via.name, keyword))
    except (IndexError, ValueError):
        raise DefError("line %d: via %s cannot be parsed" % (line, via.name)) from None

    if "CUTSIZE" in rule:
        if "LAYERS" not in rule:
            raise DefError("line %d: via %s has a cut size but no layers" % (line, via.name))
        bottom, _, top = rule["LAYERS"]
        via.metals = tuple(sorted((bottom, top), key=layer_key))
        width, height = rule["CUTSIZE"]
        via.cut_sizes[(width, height)] = 1
        via.rows, via.columns = rule.get("ROWCOL", (1, 1))
        spacing_x, spacing_y = rule.get("CUTSPACING", (0, 0))
        if via.columns > 1:
            via.pitch_x[width + spacing_x] = via.columns - 1
            via.spacing_x[spacing_x] = via.columns - 1
        if via.rows > 1:
            via.pitch_y[height + spacing_y] = via.rows - 1
            via.spacing_y[spacing_y] = via.rows - 1
        via.pattern = rule.get("PATTERN")
        return via

    if len(rects) != 3:
        raise DefError("line %d: via %s has shapes on %d layers, not 3" % (line, via.name, len(rects)))

    # the cut layer is the one whose every shape lies inside both metals
    def inside(box, layer):
        return any(o[0] <= box[0] and o[1] <= box[1] and box[2] <= o[2] and box[3] <= o[3] for o in rects[layer])

    cuts = [layer for layer in rects
            if all(inside(box, other) for other in rects if other != layer for box in rects[layer])]
    if len(cuts) != 1:
        raise DefError("line %d: the cut layer of via %s cannot be told from its shapes" % (line, via.name))
    boxes = rects[cuts[0]]
    via.metals = tuple(sorted((layer for layer in rects if layer != cuts[0]), key=layer_key))
    via.cut_sizes = Counter((box[2] - box[0], box[3] - box[1]) for box in boxes)
    centres_x = sorted(set(box[0] + box[2] for box in boxes))
    centres_y = sorted(set(box[1] + box[3] for box in boxes))
    via.columns = len(centres_x)
    via.rows = len(centres_y)
    # centres are kept doubled to stay in whole database units
    for a, b in zip(centres_x, centres_x[1:]):
        via.pitch_x[(b - a) // 2] += 1
    for a, b in zip(centres_y, centres_y[1:]):
        via.pitch_y[(b - a) // 2] += 1
    if len(via.cut_sizes) == 1:
        width, height = next(iter(via.cut_sizes))
        via.spacing_x = Counter({pitch - width: count for pitch, count in via.pitch_x.items()})
        via.spacing_y = Counter({pitch - height: count for pitch, count in via.pitch_y.items()})
    return via


class Net:
    def __init__(self, name, line):
        self.name = name
        self.line = line
        self.use = None
        # (layer, shape, direction) -> [(width, centre, low, high)]
        self.wires = defaultdict(list)
        # via name -> count
        self.vias = Counter()
        # (layer, shape) -> [box]
        self.rects = defaultdict(list)

    def empty(self):
        return not self.wires and not self.vias and not self.rects


def place_via(reader, net, via_name, vias, line):
    if via_name not in vias:
        raise DefError("line %d: net %s has '%s', which is neither a point nor a via of the VIAS section"
                       % (line, net.name, via_name))
    count = 1
    if reader.peek() in ORIENTS:
        reader.take()
    if reader.peek() == "DO":
        reader.take()
        columns = reader.number("a via array's column count")
        reader.expect("BY")
        rows = reader.number("a via array's row count")
        reader.expect("STEP")
        reader.number("a via array's step")
        reader.number("a via array's step")
        count = columns * rows
    net.vias[via_name] += count
    return vias[via_name]


def read_routing(reader, net, vias, shape):
    """One wiring statement: a layer, a width and its points, with any NEW parts."""
    while True:
        line = reader.where()
        layer = reader.take()
        width = reader.number("a wire width")
        while reader.peek() == "+" and reader.peek(1) in ("SHAPE", "STYLE", "MASK"):
            reader.take()
            keyword = reader.take()
            value = reader.take()
            if keyword == "SHAPE":
                if value not in SHAPES:
                    raise DefError("line %d: net %s has an unknown shape '%s'" % (line, net.name, value))
                shape = value
        if shape is None:
            shape = "UNSHAPED"
        previous = reader.point()
        while True:
            word = reader.peek()
            if word in (";", "+", "NEW"):
                break
            line = reader.where()
            if word == "(":
                point = reader.point(previous)
                add_wire(net, layer, shape, width, previous, point, line)
                previous = point
            elif word == "MASK":
                reader.take()
                reader.number("a mask number")
            else:
                reader.take()
                via = place_via(reader, net, word, vias, line)
                layer = via.other_metal(layer, line)
        if reader.peek() != "NEW":
            return
        reader.take()
        shape = None


def add_wire(net, layer, shape, width, start, end, line):
    low_extension = start[2] if len(start) > 2 else 0
    high_extension = end[2] if len(end) > 2 else 0
    if start[0] == end[0] and start[1] != end[1]:
        direction = "vertical"
        centre, along = start[0], 1
    elif start[1] == end[1]:
        direction = "horizontal"
        centre, along = start[1], 0
    else:
        raise DefError("line %d: net %s has a diagonal wire on %s" % (line, net.name, layer))
    if start[along] > end[along]:
        start, end = end, start
        low_extension, high_extension = high_extension, low_extension
    net.wires[(layer, shape, direction)].append(
        (width, centre, start[along] - low_extension, end[along] + high_extension))


def read_special_net(reader, vias):
    line = reader.where()
    name = reader.take()
    net = Net(name, line)

    # connections
    while reader.peek() == "(":
        reader.take()
        reader.take()
        reader.take()
        if reader.peek() == "+" and reader.peek(1) == "SYNTHESIZED":
            reader.take()
            reader.take()
        reader.expect(")")

    shape = None
    while True:
        line = reader.where()
        word = reader.take()
        if word == ";":
            return net
        if word != "+":
            raise DefError("line %d: net %s has '%s' where an attribute or ';' must stand" % (line, name, word))
        keyword = reader.take()
        if keyword in ("ROUTED", "FIXED", "COVER", "SHIELD"):
            if keyword == "SHIELD":
                reader.take()
            shape = None
            if reader.peek() != "+":
                read_routing(reader, net, vias, shape)
        elif keyword == "SHAPE":
            shape = reader.take()
            if shape not in SHAPES:
                raise DefError("line %d: net %s has an unknown shape '%s'" % (line, name, shape))
        elif keyword == "MASK":
            reader.number("a mask number")
        elif keyword in ("RECT", "POLYGON"):
            layer = reader.take()
            if reader.peek() == "+" and reader.peek(1) == "MASK":
                reader.take()
                reader.take()
                reader.number("a mask number")
            points = [reader.point()]
            while reader.peek() == "(":
                points.append(reader.point(points[-1]))
            if len(points) < (2 if keyword == "RECT" else 3):
                raise DefError("line %d: net %s has a %s with %d points" % (line, name, keyword, len(points)))
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            net.rects[(layer, shape or keyword)].append((min(xs), min(ys), max(xs), max(ys)))
        elif keyword == "VIA":
            via_name = reader.take()
            place_via(reader, net, via_name, vias, line)
            reader.point()
            while reader.peek() == "(":
                reader.point()
                net.vias[via_name] += 1
        elif keyword in PLAIN_ATTRIBUTES:
            value = reader.take()
            if keyword == "USE":
                net.use = value
        elif keyword == "FIXEDBUMP":
            pass
        else:
            raise DefError("line %d: net %s has '+ %s', which is not read" % (line, name, keyword))


def read_supply_pin(words, line, pins):
    """Shapes of a power or ground pin: (net, layer) -> [box] in database units."""
    net = words[words.index("NET") + 1] if "NET" in words else words[1]
    shapes = []
    placed = 0
    index = 2
    try:
        while index < len(words):
            word = words[index]
            if word == "LAYER":
                layer = words[index + 1]
                index += 2
                while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                if words[index] != "(" or words[index + 3] != ")" or words[index + 4] != "(" or words[index + 7] != ")":
                    raise DefError("line %d: pin %s has a malformed shape" % (line, words[1]))
                box = [int(words[index + k]) for k in (1, 2, 5, 6)]
                shapes.append((layer, box))
                index += 8
            elif word in ("POLYGON", "VIA"):
                raise DefError("line %d: pin %s has a %s shape, which is not read" % (line, words[1], word))
            elif word in ("PLACED", "FIXED", "COVER"):
                x, y = int(words[index + 2]), int(words[index + 3])
                orient = words[index + 5]
                if words[index + 1] != "(" or words[index + 4] != ")" or orient not in ORIENTS:
                    raise DefError("line %d: pin %s has a malformed placement" % (line, words[1]))
                for layer, (x0, y0, x1, y1) in shapes:
                    ax, ay = ORIENTS[orient](x0, y0)
                    bx, by = ORIENTS[orient](x1, y1)
                    pins[(net, layer)].append((x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))
                placed += len(shapes)
                shapes = []
                index += 6
            else:
                index += 1
    except (IndexError, ValueError):
        raise DefError("line %d: pin %s cannot be parsed" % (line, words[1])) from None
    if shapes:
        raise DefError("line %d: pin %s has shapes without a placement" % (line, words[1]))
    if not placed:
        raise DefError("line %d: supply pin %s has no shapes" % (line, words[1]))


class Layout:
    def __init__(self):
        self.design = None
        self.units = None
        self.die = None
        self.vias = {}
        self.nets = []
        self.declared_nets = None
        self.pins = defaultdict(list)
        self.seen = set()


def read_def(path):
    layout = Layout()
    with open(path) as stream:
        reader = Reader(stream)
        while True:
            text = reader.next_line()
            if text is None:
                break
            words = text.split()
            if not words:
                continue
            keyword = words[0]

            if keyword == "DESIGN" and len(words) > 1:
                layout.design = words[1]
            elif keyword == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                layout.units = int(words[3])
            elif keyword == "DIEAREA":
                numbers = [int(word) for word in words[1:] if word.lstrip("-").isdigit()]
                if len(numbers) < 4 or len(numbers) % 2:
                    raise DefError("line %d: DIEAREA cannot be parsed" % reader.line)
                xs, ys = numbers[0::2], numbers[1::2]
                layout.die = (min(xs), min(ys), max(xs), max(ys))

            elif keyword in SKIPPED_SECTIONS and len(words) > 1:
                while True:
                    text = reader.next_line()
                    if text is None:
                        raise DefError("the DEF ends inside %s" % keyword)
                    if text.lstrip().startswith("END ") and text.split()[:2] == ["END", keyword]:
                        break

            elif keyword in ("VIAS", "PINS", "SPECIALNETS"):
                if keyword in layout.seen:
                    raise DefError("line %d: a second %s section" % (reader.line, keyword))
                layout.seen.add(keyword)
                reader.words.extend((word, reader.line) for word in words[1:])
                count = reader.section_header(keyword)
                if keyword == "SPECIALNETS":
                    layout.declared_nets = count
                while True:
                    line = reader.where()
                    if reader.peek() == "END":
                        reader.take()
                        reader.expect(keyword)
                        break
                    if keyword == "SPECIALNETS":
                        reader.expect("-")
                        layout.nets.append(read_special_net(reader, layout.vias))
                        continue
                    words = reader.statement()
                    if keyword == "VIAS":
                        via = read_via(words, line)
                        layout.vias[via.name] = via
                    elif "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND"):
                        read_supply_pin(words, line, layout.pins)
                reader.words.clear()
                reader.section = None
                if {"PINS", "SPECIALNETS"} <= layout.seen:
                    break

    if "SPECIALNETS" not in layout.seen:
        raise DefError("no SPECIALNETS section")
    if layout.units is None or layout.die is None:
        raise DefError("no UNITS or DIEAREA")
    if layout.declared_nets != len(layout.nets):
        raise DefError("SPECIALNETS declares %d nets and holds %d" % (layout.declared_nets, len(layout.nets)))
    for net in layout.nets:
        if net.empty():
            raise DefError("line %d: special net %s has no wiring" % (net.line, net.name))
    return layout


class Table:
    def __init__(self, layout):
        self.units = layout.units

    def um(self, value):
        return "%.3f" % (value / self.units)

    def values(self, counter, limit=LISTED_VALUES):
        """One value alone, else each with its count, most common first."""
        if not counter:
            return ""
        if len(counter) == 1:
            return self.um(next(iter(counter)))
        ordered = sorted(counter.items(), key=lambda item: (-item[1], item[0]))
        text = " ".join("%s (%d)" % (self.um(value), count) for value, count in ordered[:limit])
        if len(ordered) > limit:
            text += " and %d more" % (len(ordered) - limit)
        return text

    def pair(self, x, y):
        return "%s x %s" % (self.values(x) or "-", self.values(y) or "-")


def stripe_rows(layout, table):
    power = [net.name for net in layout.nets if net.use == "POWER"]
    ground = [net.name for net in layout.nets if net.use == "GROUND"]
    groups = {}
    for net in layout.nets:
        for (layer, shape, direction), wires in net.wires.items():
            across, along = (layout.die[0], layout.die[1]) if direction == "vertical" else (layout.die[1], layout.die[0])
            centres = sorted(set(centre - across for _, centre, _, _ in wires))
            groups[(net.name, layer, shape, direction)] = {
                "widths": Counter(width for width, _, _, _ in wires),
                "centres": centres,
                "segments": len(wires),
                "first": centres[0],
                "last": centres[-1],
                "gaps": gaps_of(centres),
                "low": min(low for _, _, low, _ in wires) - along,
                "high": max(high for _, _, _, high in wires) - along,
                "lengths": Counter(high - low for _, _, low, high in wires),
            }

    rows = []
    for key in sorted(groups, key=lambda key: (key[0], layer_key(key[1]), key[2], key[3])):
        name, layer, shape, direction = key
        group = groups[key]
        offset = ""
        if len(power) == 1 and name in ground and (power[0], layer, shape, direction) in groups:
            reference = groups[(power[0], layer, shape, direction)]
            distance = group["first"] - reference["first"]
            if len(group["gaps"]) == 1 and set(group["gaps"]) == set(reference["gaps"]):
                distance %= next(iter(group["gaps"]))
            offset = table.um(distance)
        rows.append([
            "stripe", name, layer, shape.lower(), direction, table.values(group["widths"]),
            str(len(group["centres"])), str(group["segments"]), table.um(group["first"]), table.um(group["last"]),
            table.values(group["gaps"]), offset, table.um(group["low"]), table.um(group["high"]),
            table.values(group["lengths"]),
        ])
    return rows


def via_rows(layout, table):
    rows = []
    entries = [(net.name, layout.vias[name], count) for net in layout.nets for name, count in net.vias.items()]
    for name, via, count in sorted(entries, key=lambda entry: (entry[0], [layer_key(m) for m in entry[1].metals],
                                                               entry[1].name)):
        sizes = " ".join("%s x %s" % (table.um(w), table.um(h)) for w, h in sorted(via.cut_sizes))
        cuts = "%d x %d" % (via.rows, via.columns)
        if via.pattern:
            cuts += " pattern %s" % via.pattern
        rows.append([
            "via", name, "-".join(via.metals), via.name, sizes, cuts,
            table.pair(via.pitch_x, via.pitch_y), table.pair(via.spacing_x, via.spacing_y), str(count),
        ])
    return rows


def rect_rows(layout, table):
    rows = []
    for net in layout.nets:
        for layer, shape in sorted(net.rects, key=lambda key: (layer_key(key[0]), key[1])):
            boxes = net.rects[(layer, shape)]
            sizes = Counter("%s x %s" % (table.um(box[2] - box[0]), table.um(box[3] - box[1])) for box in boxes)
            ordered = sorted(sizes.items(), key=lambda item: (-item[1], item[0]))
            rows.append([
                "rect", net.name, layer, shape.lower(), str(len(boxes)),
                " ".join("%s (%d)" % item for item in ordered[:LISTED_VALUES])
                + (" and %d more" % (len(ordered) - LISTED_VALUES) if len(ordered) > LISTED_VALUES else ""),
                table.um(min(box[0] for box in boxes) - layout.die[0]),
                table.um(min(box[1] for box in boxes) - layout.die[1]),
                table.um(max(box[2] for box in boxes) - layout.die[0]),
                table.um(max(box[3] for box in boxes) - layout.die[1]),
            ])
    return rows


def pin_rows(layout, table):
    rows = []
    for net, layer in sorted(layout.pins, key=lambda key: (key[0], layer_key(key[1]))):
        sizes = defaultdict(list)
        for box in layout.pins[(net, layer)]:
            sizes[(box[2] - box[0], box[3] - box[1])].append(box)
        for (width, height), boxes in sorted(sizes.items()):
            # centres are kept doubled to stay in whole database units
            xs = sorted(set(box[0] + box[2] - 2 * layout.die[0] for box in boxes))
            ys = sorted(set(box[1] + box[3] - 2 * layout.die[1] for box in boxes))
            rows.append([
                "pin", net, layer, str(len(boxes)), "%s x %s" % (table.um(width), table.um(height)),
                table.um(xs[0] / 2), str(len(xs)), table.values(Counter({k / 2: v for k, v in gaps_of(xs).items()})),
                table.um(ys[0] / 2), str(len(ys)), table.values(Counter({k / 2: v for k, v in gaps_of(ys).items()})),
            ])
    return rows


def shown_path(path):
    relative = os.path.relpath(os.path.abspath(path), REPOSITORY)
    return path if relative.startswith("..") else relative


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start = time.time()
    if not os.path.isfile(args.def_path):
        print("FAIL %s does not exist" % args.def_path)
        return 1
    try:
        layout = read_def(args.def_path)
    except DefError as error:
        print("FAIL %s: %s" % (args.def_path, error))
        return 1
    except (ValueError, IndexError) as error:
        print("FAIL %s cannot be parsed: %s" % (args.def_path, error))
        return 1

    table = Table(layout)
    sections = [
        (["record", "design", "die_x0_um", "die_y0_um", "die_x1_um", "die_y1_um", "units_per_um"],
         [["die", layout.design or "", table.um(layout.die[0]), table.um(layout.die[1]), table.um(layout.die[2]),
           table.um(layout.die[3]), str(layout.units)]]),
        (["record", "net", "layer", "shape", "direction", "width_um", "stripes", "segments", "first_um", "last_um",
          "pitch_um", "offset_um", "span_low_um", "span_high_um", "lengths_um"],
         stripe_rows(layout, table)),
        (["record", "net", "layer", "shape", "rects", "sizes_um", "x_low_um", "y_low_um", "x_high_um", "y_high_um"],
         rect_rows(layout, table)),
        (["record", "net", "layers", "via", "cut_um", "cuts", "cut_pitch_um", "cut_spacing_um", "vias"],
         via_rows(layout, table)),
        (["record", "net", "layer", "shapes", "size_um", "x_first_um", "x_count", "x_pitch_um",
          "y_first_um", "y_count", "y_pitch_um"],
         pin_rows(layout, table)),
    ]

    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    with open(args.out, "w") as stream:
        stream.write("# generated by scripts/grid_plan.py from the final DEF of %s (%s)\n"
                     % (layout.design or "the level", shown_path(args.def_path)))
        for header, rows in sections:
            if not rows:
                continue
            stream.write(",".join(header) + "\n")
            for row in rows:
                stream.write(",".join(row) + "\n")

    wires = sum(len(wires) for net in layout.nets for wires in net.wires.values())
    vias = sum(sum(net.vias.values()) for net in layout.nets)
    shapes = sum(len(boxes) for boxes in layout.pins.values())
    print("%s: %d special nets, %d wires, %d vias, %d supply pin shapes, read in %.1f s"
          % (layout.design, len(layout.nets), wires, vias, shapes, time.time() - start))
    print("wrote %s" % args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
