#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time
from collections import defaultdict

PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
LEF_FILES = [
    PLATFORM + "/lef/asap7_tech_1x_201209.lef",
    PLATFORM + "/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    PLATFORM + "/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    PLATFORM + "/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    PLATFORM + "/lef/fakeram_256x128.lef",
]

NEW_LAYERS = {"M2", "M3", "M4"}
NEW_CUTS = {"V1", "V2", "V3"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PATH_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
GRID = 2000


class DefError(Exception):
    pass


# technology and cell views

class Library:
    def __init__(self, paths, units):
        self.units = units
        self.layers = {}
        self.order = []
        self.vias = {}
        self.macros = {}
        for path in paths:
            self.read(path)

    def dbu(self, value):
        return int(round(float(value) * self.units))

    def read(self, path):
        with open(path) as handle:
            lines = handle.read().splitlines()
        index = 0
        while index < len(lines):
            words = lines[index].split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                index = self.read_layer(lines, index, words[1])
            elif words[:1] == ["VIA"] and len(words) >= 2:
                index = self.read_via(lines, index, words[1])
            elif words[:1] == ["MACRO"] and len(words) == 2:
                index = self.read_macro(lines, index, words[1])
            else:
                index += 1

    def read_layer(self, lines, index, name):
        layer = {"type": None, "width": None}
        index += 1
        while not lines[index].split()[:2] == ["END", name]:
            words = lines[index].replace(";", " ; ").split()
            if words[:1] == ["TYPE"]:
                layer["type"] = words[1]
            elif words[:1] == ["WIDTH"] and layer["width"] is None and len(words) >= 3 and words[2] == ";":
                layer["width"] = self.dbu(words[1])
            index += 1
        self.layers[name] = layer
        self.order.append(name)
        return index + 1

    def read_rects(self, lines, index, name, polygons_allowed):
        # the LAYER and RECT statements of a via or a pin, up to its END
        shapes = []
        layer = None
        index += 1
        while not lines[index].split()[:2] == ["END", name]:
            words = lines[index].replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                box = [self.dbu(value) for value in words[1:5]]
                shapes.append((layer, normal(box)))
            elif words[:1] == ["POLYGON"] and not polygons_allowed:
                raise DefError("pin %s has a polygon, which is not handled" % name)
            index += 1
        return shapes, index + 1

    def read_via(self, lines, index, name):
        self.vias[name], index = self.read_rects(lines, index, name, True)
        return index

    def read_macro(self, lines, index, name):
        macro = {"size": (0, 0), "origin": (0, 0), "pins": {}}
        index += 1
        while not lines[index].split()[:2] == ["END", name]:
            words = lines[index].replace(";", " ").split()
            if words[:1] == ["SIZE"]:
                macro["size"] = (self.dbu(words[1]), self.dbu(words[3]))
            elif words[:1] == ["ORIGIN"]:
                macro["origin"] = (self.dbu(words[1]), self.dbu(words[2]))
            elif words[:1] == ["PIN"]:
                index = self.read_pin(lines, index, words[1], macro)
                continue
            elif words[:1] == ["OBS"]:
                while lines[index].split()[:1] != ["END"]:
                    index += 1
            index += 1
        self.macros[name] = macro
        return index + 1

    def read_pin(self, lines, index, name, macro):
        macro["pins"][name], index = self.read_rects(lines, index, name, False)
        return index

    def is_metal(self, layer):
        return self.layers.get(layer, {}).get("type") == "ROUTING"

    def is_cut(self, layer):
        return self.layers.get(layer, {}).get("type") == "CUT"


def normal(box):
    x0, y0, x1, y1 = box
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def touch(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def place_box(box, orient, size, location):
    width, height = size
    x0, y0, x1, y1 = box
    matrix = {
        "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
        "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0),
    }[orient]

    def turn(x, y):
        return (matrix[0] * x + matrix[1] * y, matrix[2] * x + matrix[3] * y)

    outline = [turn(0, 0), turn(width, height)]
    shift_x = location[0] - min(point[0] for point in outline)
    shift_y = location[1] - min(point[1] for point in outline)
    a = turn(x0, y0)
    b = turn(x1, y1)
    return normal((a[0] + shift_x, a[1] + shift_y, b[0] + shift_x, b[1] + shift_y))


# design

class Element:
    def __init__(self, kind, layer, shapes, text, length=0):
        self.kind = kind
        self.layer = layer
        self.shapes = shapes
        self.text = text
        self.length = length
        self.ends = []


class Net:
    def __init__(self, name, start, end):
        self.name = name
        self.start = start
        self.end = end
        self.pins = []
        self.elements = []
        self.rule = None
        self.wiring_span = None


class Design:
    def __init__(self, path, lef_files=LEF_FILES):
        self.path = path
        with open(path) as handle:
            self.lines = handle.read().split("\n")
        self.units = 1000
        for line in self.lines[:50]:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                self.units = int(match.group(1))
        self.library = Library(lef_files, self.units)
        self.sections = self.find_sections()
        self.components = {}
        self.io_pins = {}
        self.def_vias = {}
        self.rules = {}
        self.nets = {}
        self.net_order = []
        self.read_vias()
        self.read_rules()
        self.read_components()
        self.read_io_pins()
        self.read_nets()

    def find_sections(self):
        sections = {}
        open_name = None
        for number, line in enumerate(self.lines):
            words = line.split()
            if not words:
                continue
            if open_name is None and words[0] in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "NONDEFAULTRULES"):
                open_name = words[0]
                sections[open_name] = [number, None]
            elif open_name is not None and words[:2] == ["END", open_name]:
                sections[open_name][1] = number
                open_name = None
        for name in ("COMPONENTS", "PINS", "NETS"):
            if name not in sections or sections[name][1] is None:
                raise DefError("%s: section %s not found" % (self.path, name))
        return sections

    def statements(self, section):
        if section not in self.sections:
            return
        first, last = self.sections[section]
        number = first + 1
        while number < last:
            if not self.lines[number].lstrip().startswith("-"):
                number += 1
                continue
            start = number
            while not self.lines[number].rstrip().endswith(";"):
                number += 1
                if number >= last:
                    raise DefError("%s: statement at line %d does not end" % (self.path, start + 1))
            yield start, number, " ".join(self.lines[start:number + 1])
            number += 1

    def read_vias(self):
        for _, _, text in self.statements("VIAS"):
            words = text.replace(";", " ").split()
            name = words[1]
            shapes = []
            if "VIARULE" in words:
                self.def_vias[name] = None
                continue
            for index, word in enumerate(words):
                if word == "RECT":
                    layer = words[index + 1]
                    box = (int(words[index + 3]), int(words[index + 4]), int(words[index + 7]), int(words[index + 8]))
                    shapes.append((layer, normal(box)))
            self.def_vias[name] = shapes

    def read_rules(self):
        for _, _, text in self.statements("NONDEFAULTRULES"):
            words = text.replace(";", " ").split()
            widths = {}
            for index, word in enumerate(words):
                if word == "LAYER" and index + 3 < len(words) and words[index + 2] == "WIDTH":
                    widths[words[index + 1]] = int(words[index + 3])
            self.rules[words[1]] = widths

    def via_shapes(self, name):
        if name in self.def_vias:
            shapes = self.def_vias[name]
            if shapes is None:
                raise DefError("via %s is a generated via, whose shapes are not computed" % name)
            return shapes
        if name in self.library.vias:
            return self.library.vias[name]
        raise DefError("via %s is not defined" % name)

    def via_metals(self, name):
        metals = [layer for layer, _ in self.via_shapes(name) if self.library.is_metal(layer)]
        return sorted(set(metals), key=self.library.order.index)

    def read_components(self):
        for _, _, text in self.statements("COMPONENTS"):
            words = text.split()
            name, master = words[1], words[2]
            location = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                    location = (int(words[index + 2]), int(words[index + 3]))
                    orient = words[index + 5]
            if location is not None:
                self.components[name] = (master, location, orient)

    def read_io_pins(self):
        for _, _, text in self.statements("PINS"):
            words = text.split()
            name = words[1]
            net = words[words.index("NET") + 1] if "NET" in words else name
            shapes = []
            pending = []
            index = 0
            while index < len(words):
                word = words[index]
                if word == "PORT":
                    pending = []
                elif word == "LAYER":
                    layer = words[index + 1]
                    box = (int(words[index + 3]), int(words[index + 4]), int(words[index + 7]), int(words[index + 8]))
                    pending.append((layer, normal(box)))
                    index += 9
                    continue
                elif word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                    x, y = int(words[index + 2]), int(words[index + 3])
                    orient = words[index + 5]
                    for layer, box in pending:
                        shapes.append((layer, place_box(box, orient, (0, 0), (0, 0))))
                        box = shapes[-1][1]
                        shapes[-1] = (layer, (box[0] + x, box[1] + y, box[2] + x, box[3] + y))
                    pending = []
                index += 1
            self.io_pins[name] = (net, shapes)

    def pin_shapes(self, pin):
        instance, term = pin
        if instance == "PIN":
            return self.io_pins[term][1]
        master, location, orient = self.components[instance]
        macro = self.library.macros[master]
        shapes = []
        for layer, box in macro["pins"].get(term, []):
            box = (box[0] + macro["origin"][0], box[1] + macro["origin"][1],
                   box[2] + macro["origin"][0], box[3] + macro["origin"][1])
            shapes.append((layer, place_box(box, orient, macro["size"], location)))
        return shapes

    def read_nets(self):
        for start, end, text in self.statements("NETS"):
            net = self.parse_net(start, end, text)
            self.nets[net.name] = net
            self.net_order.append(net.name)

    def parse_net(self, start, end, text):
        tokens = [(match.group(0), match.start()) for match in re.finditer(r"\S+", text)]
        words = [token for token, _ in tokens]
        net = Net(words[1], start, end)
        index = 2
        while index < len(words) and words[index] == "(":
            close = words.index(")", index)
            net.pins.append((words[index + 1], words[index + 2]))
            index = close + 1
        paths = []
        first_path = None
        while index < len(words):
            word = words[index]
            if word == "+" and index + 1 < len(words) and words[index + 1] in PATH_STARTS:
                if first_path is None:
                    first_path = tokens[index][1]
                index += 2
                begin = index
                while index < len(words) and words[index] not in ("+", ";"):
                    index += 1
                paths.extend(split_paths(words[begin:index]))
                last_path = tokens[index - 1][1] + len(words[index - 1])
            elif word == "+" and index + 1 < len(words) and words[index + 1] == "NONDEFAULTRULE":
                net.rule = words[index + 2]
                index += 3
            else:
                index += 1
        if first_path is not None:
            net.wiring_span = (first_path, last_path)
        for path in paths:
            net.elements.extend(self.path_elements(net, path))
        return net

    def width(self, net, layer):
        if net.rule and layer in self.rules.get(net.rule, {}):
            return self.rules[net.rule][layer]
        width = self.library.layers.get(layer, {}).get("width")
        if width is None:
            raise DefError("layer %s has no width" % layer)
        return width

    def path_elements(self, net, path):
        layer = path[0]
        width = self.width(net, layer)
        elements = []
        point = None
        virtual = False
        index = 1
        made = []
        while index < len(path):
            word = path[index]
            if word in ("TAPER",):
                width = self.library.layers[layer]["width"]
                index += 1
            elif word in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
            elif word == "VIRTUAL":
                virtual = True
                index += 1
            elif word == "(":
                close = path.index(")", index)
                values = path[index + 1:close]
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else None
                new_point = (x, y, extension)
                if point is not None and not virtual:
                    made.append(self.wire(layer, width, point, new_point))
                point = new_point
                virtual = False
                index = close + 1
            elif word == "RECT":
                values = [int(value) for value in path[index + 2:index + 6]]
                box = normal((point[0] + values[0], point[1] + values[1], point[0] + values[2], point[1] + values[3]))
                made.append(Element("patch", layer, [(layer, box)], None))
                index += 7
            else:
                shapes = [(shape_layer, (box[0] + point[0], box[1] + point[1], box[2] + point[0], box[3] + point[1]))
                          for shape_layer, box in self.via_shapes(word)]
                via = Element("via", layer, shapes, None)
                via.name = word
                via.point = point
                made.append(via)
                metals = self.via_metals(word)
                layer = metals[1] if layer == metals[0] else metals[0]
                width = self.width(net, layer)
                index += 1
                if index < len(path) and path[index] in ORIENTS:
                    index += 1
        if len(made) == 1:
            made[0].text = " ".join(path)
        else:
            for element in made:
                element.text = element_text(element)
        elements.extend(made)
        return elements

    def wire(self, layer, width, a, b):
        half = width // 2
        ext_a = half if a[2] is None else a[2]
        ext_b = half if b[2] is None else b[2]
        if a[1] == b[1]:
            low, high = (a, b) if a[0] <= b[0] else (b, a)
            ext_low, ext_high = (ext_a, ext_b) if a[0] <= b[0] else (ext_b, ext_a)
            box = (low[0] - ext_low, a[1] - half, high[0] + ext_high, a[1] + width - half)
            ends = [(box[0], box[1], box[0], box[3]), (box[2], box[1], box[2], box[3])]
        elif a[0] == b[0]:
            low, high = (a, b) if a[1] <= b[1] else (b, a)
            ext_low, ext_high = (ext_a, ext_b) if a[1] <= b[1] else (ext_b, ext_a)
            box = (a[0] - half, low[1] - ext_low, a[0] + width - half, high[1] + ext_high)
            ends = [(box[0], box[1], box[2], box[1]), (box[0], box[3], box[2], box[3])]
        else:
            raise DefError("diagonal wire on %s at %s" % (layer, a))
        element = Element("wire", layer, [(layer, box)], None, abs(b[0] - a[0]) + abs(b[1] - a[1]))
        element.points = (a, b)
        element.width = width
        element.ends = ends
        return element

    def pin_net(self):
        owner = {}
        for name in self.net_order:
            for pin in self.nets[name].pins:
                owner[pin] = name
        return owner


def split_paths(words):
    paths = []
    current = []
    for word in words:
        if word == "NEW":
            if current:
                paths.append(current)
            current = []
        else:
            current.append(word)
    if current:
        paths.append(current)
    return paths


def point_text(point):
    if point[2] is None:
        return "( %d %d )" % (point[0], point[1])
    return "( %d %d %d )" % point


def element_text(element):
    if element.kind == "wire":
        return "%s %s %s" % (element.layer, point_text(element.points[0]), point_text(element.points[1]))
    box = element.shapes[0][1]
    if element.kind == "patch":
        return "%s ( %d %d ) RECT ( 0 0 %d %d )" % (element.layer, box[0], box[1], box[2] - box[0], box[3] - box[1])
    raise DefError("a via in a longer path needs its point")


# connectivity within one net

class Graph:
    """Elements and pins of one net, with an edge wherever metal touches on one layer."""

    def __init__(self, design, elements, pins):
        self.design = design
        self.elements = list(elements)
        self.pins = list(pins)
        self.pin_shapes = [[shape for shape in design.pin_shapes(pin) if design.library.is_metal(shape[0])]
                           for pin in self.pins]
        self.nodes = [("element", index) for index in range(len(self.elements))] + \
                     [("pin", index) for index in range(len(self.pins))]
        buckets = defaultdict(list)
        for node, shapes in enumerate(self.node_shapes()):
            for layer, box in shapes:
                for key in grid_keys(layer, box):
                    buckets[key].append((node, layer, box))
        self.buckets = buckets
        self.edges = [set() for _ in self.nodes]
        for entries in buckets.values():
            for first in range(len(entries)):
                for second in range(first + 1, len(entries)):
                    a, b = entries[first], entries[second]
                    if a[0] != b[0] and a[1] == b[1] and touch(a[2], b[2]):
                        self.edges[a[0]].add(b[0])
                        self.edges[b[0]].add(a[0])

    def node_shapes(self):
        for element in self.elements:
            yield [shape for shape in element.shapes if self.design.library.is_metal(shape[0])]
        for shapes in self.pin_shapes:
            yield shapes

    def pin_node(self, index):
        return len(self.elements) + index

    def touching(self, layer, box, alive):
        found = set()
        for key in grid_keys(layer, box):
            for node, other_layer, other_box in self.buckets.get(key, []):
                if alive[node] and other_layer == layer and touch(box, other_box):
                    found.add(node)
        return found

    def groups(self, alive):
        seen = {}
        for start in range(len(self.nodes)):
            if not alive[start] or start in seen:
                continue
            seen[start] = start
            stack = [start]
            while stack:
                node = stack.pop()
                for other in self.edges[node]:
                    if alive[other] and other not in seen:
                        seen[other] = start
                        stack.append(other)
        return seen

    def pin_partition(self, alive):
        seen = self.groups(alive)
        return [seen.get(self.pin_node(index)) for index in range(len(self.pins))]


def grid_keys(layer, box):
    for gx in range(box[0] // GRID, box[2] // GRID + 1):
        for gy in range(box[1] // GRID, box[3] // GRID + 1):
            yield (layer, gx, gy)


def same_partition(a, b):
    mapping = {}
    for x, y in zip(a, b):
        if (x is None) != (y is None):
            return False
        if x is None:
            continue
        if mapping.setdefault(x, y) != y:
            return False
    return len(set(mapping.values())) == len(mapping)


def free_end(graph, index, alive):
    element = graph.elements[index]
    library = graph.design.library
    if element.kind == "wire":
        regions = [(element.layer, end) for end in element.ends]
    else:
        regions = [shape for shape in element.shapes if library.is_metal(shape[0])]
    for layer, box in regions:
        others = graph.touching(layer, box, alive) - {index}
        real = set()
        for other in others:
            if other < len(graph.elements) and graph.elements[other].kind == "patch":
                if any(alive[node] and node != index for node in graph.edges[other]):
                    real.add(other)
            else:
                real.add(other)
        if not real:
            return True
    return False


def cut_net(design, net, lost, gained):
    kept_pins = [pin for pin in net.pins if pin not in gained]
    graph = Graph(design, net.elements, kept_pins + list(lost))
    alive = [True] * len(graph.nodes)
    for index in range(len(kept_pins), len(kept_pins) + len(lost)):
        alive[graph.pin_node(index)] = False
    removed = {}

    # wiring on lost pins
    for index, element in enumerate(graph.elements):
        for layer, box in element.shapes:
            if not design.library.is_metal(layer):
                continue
            for offset, shapes in enumerate(graph.pin_shapes[len(kept_pins):]):
                if any(pin_layer == layer and touch(box, pin_box) for pin_layer, pin_box in shapes):
                    removed[index] = "pin %s/%s" % lost[offset]
        if index in removed:
            alive[index] = False

    # dangling wiring, as long as no kept pin is split from another
    baseline = graph.pin_partition(alive)[:len(kept_pins)]
    changed = True
    while changed:
        changed = False
        for index, element in enumerate(graph.elements):
            if not alive[index] or element.kind == "patch" or not free_end(graph, index, alive):
                continue
            alive[index] = False
            if same_partition(baseline, graph.pin_partition(alive)[:len(kept_pins)]):
                removed[index] = "dangling"
                changed = True
            else:
                alive[index] = True
    for index, element in enumerate(graph.elements):
        if alive[index] and element.kind == "patch" and not any(alive[node] for node in graph.edges[index]):
            alive[index] = False
            removed[index] = "patch left alone"

    kept = [element for index, element in enumerate(graph.elements) if alive[index]]
    partition = graph.pin_partition(alive)[:len(kept_pins)]
    wired = [pin for pin, group in zip(kept_pins, partition) if group is not None]
    split = len(set(group for group in partition if group is not None)) > 1
    return kept, [(graph.elements[index], why) for index, why in sorted(removed.items())], wired, split


def read_changes(path):
    changes = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = tcl_words(line)
            if not words:
                continue
            if len(words) % 2 != 1:
                raise DefError("%s:%d: a net and pairs of gained or lost pins expected" % (path, number))
            entry = changes.setdefault(words[0], {"gained": [], "lost": []})
            for kind, pin in zip(words[1::2], words[2::2]):
                if kind not in entry or "/" not in pin:
                    raise DefError("%s:%d: cannot read '%s %s'" % (path, number, kind, pin))
                instance, term = pin.rsplit("/", 1)
                entry[kind].append((instance, term))
    return changes


def tcl_words(line):
    words = []
    index = 0
    line = line.strip()
    while index < len(line):
        if line[index].isspace():
            index += 1
        elif line[index] == "{":
            close = line.index("}", index)
            words.append(line[index + 1:close])
            index = close + 1
        else:
            match = re.match(r"\S+", line[index:])
            words.append(match.group(0))
            index += len(match.group(0))
    return words


def length_by_layer(elements):
    lengths = defaultdict(int)
    vias = defaultdict(int)
    for element in elements:
        if element.kind == "wire":
            lengths[element.layer] += element.length
        elif element.kind == "via":
            vias[element.name] += 1
    return lengths, vias


def net_text(design, net, elements):
    """The net's statement with its wiring replaced by the given elements, one path a line."""
    text = " ".join(design.lines[net.start:net.end + 1])
    head_lines = []
    for line in design.lines[net.start:net.end + 1]:
        stripped = line.strip()
        if stripped.startswith("+ ROUTED") or stripped.startswith("NEW") or \
                any(stripped.startswith("+ " + word) for word in PATH_STARTS):
            break
        head_lines.append(line)
    if net.wiring_span is None:
        raise DefError("net %s has no wiring to rewrite" % net.name)
    tail = text[net.wiring_span[1]:].strip()
    if len(head_lines) == net.end - net.start + 1:
        raise DefError("net %s: wiring does not start on a line of its own" % net.name)
    lines = list(head_lines)
    for number, element in enumerate(elements):
        lines.append("      %s %s" % ("+ ROUTED" if number == 0 else "NEW", element.text))
    if tail != ";":
        lines.append("      " + tail)
    else:
        lines[-1] += " ;"
    return lines


def pin_index(design, skip_nets=()):
    owner = design.pin_net()
    buckets = defaultdict(list)
    for instance, (master, _, _) in design.components.items():
        macro = design.library.macros.get(master)
        if macro is None:
            raise DefError("no LEF view of %s" % master)
        for term in macro["pins"]:
            net = owner.get((instance, term))
            if net is None and term in ("VDD", "VSS"):
                net = term
            for layer, box in design.pin_shapes((instance, term)):
                if design.library.is_metal(layer):
                    for key in grid_keys(layer, box):
                        buckets[key].append((box, net, "%s/%s" % (instance, term)))
    for name, (net, shapes) in design.io_pins.items():
        for layer, box in shapes:
            for key in grid_keys(layer, box):
                buckets[key].append((box, net, "PIN " + name))
    return buckets


def foreign_pins(design, buckets, net_name, elements):
    faults = []
    for element in elements:
        for layer, box in element.shapes:
            if not design.library.is_metal(layer):
                continue
            for key in grid_keys(layer, box):
                for pin_box, owner, label in buckets.get(key, []):
                    if owner != net_name and touch(box, pin_box):
                        faults.append("%s %s on %s (net %s)" % (element.text, layer, label, owner))
    return sorted(set(faults))


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def microns(value, units):
    return value / float(units)


def command_cut(arguments):
    started = time.time()
    design = Design(arguments.def_file)
    changes = read_changes(arguments.changes)
    replaced = {}
    failures = 0
    report = []
    for name, change in changes.items():
        if not change["lost"]:
            continue
        if name not in design.nets:
            raise DefError("net %s of the change list is not in the DEF" % name)
        net = design.nets[name]
        for pin in change["lost"]:
            if pin in net.pins:
                raise DefError("net %s still holds its lost pin %s/%s" % ((name,) + pin))
        kept, removed, wired, split = cut_net(design, net, change["lost"], set(change["gained"]))
        lengths, vias = length_by_layer([element for element, _ in removed])
        report.append("net %s: %d of %d wiring elements removed, %d kept" %
                      (name, len(removed), len(net.elements), len(kept)))
        for layer in sorted(lengths, key=design.library.order.index):
            report.append("  removed wire %s %.3f um" % (layer, microns(lengths[layer], design.units)))
        for via in sorted(vias):
            report.append("  removed via %s x %d" % (via, vias[via]))
        if arguments.verbose:
            for element, why in removed:
                report.append("    - %s (%s)" % (element.text, why))
        if split:
            report.append("  FAIL: the kept pins are no longer joined by the kept wiring")
            failures += 1
        if net.elements and not kept:
            report.append("  note: no wiring left")
        if kept:
            replaced[name] = net_text(design, net, kept)
        elif net.wiring_span is not None:
            replaced[name] = net_text_bare(design, net)
        net.kept = kept

    output = []
    number = 0
    starts = {design.nets[name].start: name for name in replaced}
    while number < len(design.lines):
        if number in starts:
            net = design.nets[starts[number]]
            output.extend(replaced[net.name])
            number = net.end + 1
        else:
            output.append(design.lines[number])
            number += 1
    write_lines(arguments.output, output)

    # kept wiring against pins of other nets
    cut = Design(arguments.output)
    buckets = pin_index(cut)
    for name in replaced:
        faults = foreign_pins(cut, buckets, name, cut.nets[name].elements)
        for fault in faults:
            report.append("FAIL: net %s wire %s" % (name, fault))
        failures += len(faults)
    report.append("cut: %d nets changed, %d faults, %.1f s" % (len(replaced), failures, time.time() - started))
    print("\n".join(report))
    return 1 if failures else 0


def net_text_bare(design, net):
    text = " ".join(design.lines[net.start:net.end + 1])
    head = text[:net.wiring_span[0]].rstrip()
    if head.endswith("+"):
        head = head[:-1].rstrip()
    return [head + " ;"]


# scratch design for the router

def special_path(element):
    """One element of regular wiring as a special path with its ends drawn out."""
    if element.kind == "via":
        x, y = element.point[0], element.point[1]
        return "%s 0 ( %d %d ) %s" % (element.layer, x, y, element.name)
    x0, y0, x1, y1 = element.shapes[0][1]
    if element.kind == "wire":
        horizontal = element.points[0][1] == element.points[1][1] and \
            (element.points[0][0] != element.points[1][0] or x1 - x0 >= y1 - y0)
    else:
        horizontal = x1 - x0 >= y1 - y0
    # a shape whose centre line falls between grid points is drawn the other way
    if horizontal and (y0 + y1) % 2:
        horizontal = False
    elif not horizontal and (x0 + x1) % 2:
        horizontal = True
    if horizontal and (y0 + y1) % 2 == 0:
        return "%s %d ( %d %d ) ( %d %d )" % (element.layer, y1 - y0, x0, (y0 + y1) // 2, x1, (y0 + y1) // 2)
    if not horizontal and (x0 + x1) % 2 == 0:
        return "%s %d ( %d %d ) ( %d %d )" % (element.layer, x1 - x0, (x0 + x1) // 2, y0, (x0 + x1) // 2, y1)
    raise DefError("shape %s has no centre line on the grid" % element.text)


def pin_text(pin):
    return "( %s %s )" % pin


def special_net(name, pins, use, elements):
    lines = ["    - %s %s + USE %s" % (name, " ".join(pin_text(pin) for pin in pins), use)]
    for number, element in enumerate(elements):
        lines.append("      %s %s" % ("+ ROUTED" if number == 0 else "NEW", special_path(element)))
    lines[-1] += " ;"
    return lines


def net_use(design, net):
    text = " ".join(design.lines[net.start:net.end + 1]).split()
    for index, word in enumerate(text[:-1]):
        if word == "USE":
            return text[index + 1]
    return "SIGNAL"


def pin_centre(design, pin):
    boxes = [box for layer, box in design.pin_shapes(pin) if design.library.is_metal(layer)]
    if not boxes:
        raise DefError("pin %s/%s has no metal shape" % pin)
    return (sum(box[0] + box[2] for box in boxes) / (2.0 * len(boxes)),
            sum(box[1] + box[3] for box in boxes) / (2.0 * len(boxes)))


def routing_targets(design, changes):
    """Pins that the router joins for each net: all pins of a new net, else the new pins and an anchor."""
    targets = {}
    for name, change in changes.items():
        if not change["gained"]:
            continue
        net = design.nets.get(name)
        if net is None:
            raise DefError("net %s of the change list is not in the DEF" % name)
        gained = [pin for pin in net.pins if pin in change["gained"]]
        if len(gained) != len(change["gained"]):
            raise DefError("net %s lacks some of its new pins" % name)
        old = [pin for pin in net.pins if pin not in change["gained"]]
        if not old:
            targets[name] = (gained, None)
            continue
        centres = [pin_centre(design, pin) for pin in gained]
        anchor = wire_anchor(design, net, centres)
        if anchor is None:
            def distance(pin):
                x, y = pin_centre(design, pin)
                return min(abs(x - cx) + abs(y - cy) for cx, cy in centres)
            anchor = min(old, key=distance)
        targets[name] = (gained, anchor)
    return targets


def wire_anchor(design, net, centres):
    """A square at an end of the net's old wire on M2 to M4, nearest to the new pins, or None."""
    best = None
    for element in net.elements:
        if element.kind != "wire" or element.layer not in NEW_LAYERS:
            continue
        # ends of segments only, since the layout tool's wiring check takes a
        # branch that starts inside a segment for an open
        for x, y, _ in element.points:
            for cx, cy in centres:
                distance = abs(x - cx) + abs(y - cy)
                if best is None or distance < best[0]:
                    best = (distance, element, x, y)
    if best is None:
        return None
    _, element, x, y = best
    half = element.width // 2
    return ("wire", element.layer, x, y, (-half, -half, element.width - half, element.width - half))


def anchor_pin(pin_name, net_name, use, anchor):
    _, layer, x, y, box = anchor
    return ["    - %s + NET %s + DIRECTION INOUT + USE %s" % (pin_name, net_name, use),
            "      + PORT",
            "        + LAYER %s ( %d %d ) ( %d %d )" % ((layer,) + box),
            "        + FIXED ( %d %d ) N ;" % (x, y)]


def command_scratch(arguments):
    started = time.time()
    design = Design(arguments.def_file)
    changes = read_changes(arguments.changes)
    targets = routing_targets(design, changes)
    first, last = design.sections["SPECIALNETS"]
    power = [design.lines[number] for number in range(first + 1, last)]
    power_count = int(design.lines[first].split()[1])

    held = []
    held_count = 0
    routed = []
    anchors = []
    for name in design.net_order:
        net = design.nets[name]
        use = net_use(design, net)
        if name in targets:
            gained, anchor = targets[name]
            old_pins = [pin for pin in net.pins if pin not in gained]
            if net.elements:
                held.extend(special_net(name, old_pins, use, net.elements))
                held_count += 1
            if anchor is None:
                pins = gained
            elif anchor[0] == "wire":
                pin_name = "eco_anchor_%d" % len(anchors)
                anchors.append(anchor_pin(pin_name, name, use, anchor))
                pins = [("PIN", pin_name)] + gained
            else:
                pins = [anchor] + gained
            routed.append("    - %s %s + USE %s ;" % (name, " ".join(pin_text(pin) for pin in pins), use))
        else:
            if net.elements:
                held.extend(special_net(name, net.pins, use, net.elements))
            else:
                held.append("    - %s %s + USE %s ;" % (name, " ".join(pin_text(pin) for pin in net.pins), use))
            held_count += 1

    # the anchors on old wires join the pins
    pins_first, pins_last = design.sections["PINS"]
    pin_count = int(design.lines[pins_first].split()[1])
    output = design.lines[:pins_first]
    output.append("PINS %d ;" % (pin_count + len(anchors)))
    output.extend(design.lines[pins_first + 1:pins_last])
    for lines in anchors:
        output.extend(lines)
    output.extend(design.lines[pins_last:first])
    output.append("SPECIALNETS %d ;" % (power_count + held_count))
    output.extend(power)
    output.extend(held)
    output.append("END SPECIALNETS")
    output.append("NETS %d ;" % len(routed))
    output.extend(routed)
    output.append("END NETS")
    output.extend(design.lines[design.sections["NETS"][1] + 1:])
    write_lines(arguments.output, output)
    with open(arguments.nets, "w") as handle:
        for name in targets:
            handle.write("%s\n" % name)

    for name, (gained, anchor) in targets.items():
        if anchor is None:
            kind = "new net"
        elif anchor[0] == "wire":
            kind = "anchor on its %s wire at ( %d %d )" % anchor[1:4]
        else:
            kind = "anchor pin %s/%s" % anchor
        print("route %s: %d new pins, %s" % (name, len(gained), kind))
    print("scratch: %d nets to route, %d held as special wiring, %.1f s" %
          (len(routed), held_count, time.time() - started))
    return 0


# new wiring into the cut design

def wiring_lines(design, net):
    lines = design.lines[net.start:net.end + 1]
    for number, line in enumerate(lines):
        if line.strip().startswith("+ ROUTED"):
            return lines[number:]
    return []


def covered(wire, old):
    # a new wire that lies on an old wire of its net, on one layer and one
    # axis, adds no metal, and the layout tool takes it for an overlap
    if old.kind != "wire" or old.layer != wire.layer:
        return False
    (x1, y1, _), (x2, y2, _) = wire.points
    (u1, v1, _), (u2, v2, _) = old.points
    if y1 == y2 == v1 == v2:
        return min(u1, u2) <= min(x1, x2) and max(x1, x2) <= max(u1, u2)
    if x1 == x2 == u1 == u2:
        return min(v1, v2) <= min(y1, y2) and max(y1, y2) <= max(v1, v2)
    return False


def drop_covered(branch, elements, old_elements):
    if len(branch) != len(elements):
        raise DefError("the routed wiring has %d lines for %d elements" % (len(branch), len(elements)))
    kept = []
    for line, element in zip(branch, elements):
        if element.kind == "wire" and any(covered(element, old) for old in old_elements):
            continue
        kept.append(line.rstrip().rstrip(";").rstrip())
    if not kept:
        raise DefError("the routed wiring adds nothing")
    if not kept[0].lstrip().startswith("+ ROUTED"):
        kept[0] = kept[0].replace("NEW", "+ ROUTED", 1)
    kept[-1] += " ;"
    return kept


def command_splice(arguments):
    started = time.time()
    cut = Design(arguments.cut_def)
    routed = Design(arguments.routed_def)
    names = read_names(arguments.nets)
    replaced = {}
    for name in names:
        if name not in cut.nets or name not in routed.nets:
            raise DefError("net %s is missing from the cut or the routed design" % name)
        branch = wiring_lines(routed, routed.nets[name])
        if not branch:
            raise DefError("net %s was not routed" % name)
        for element in routed.nets[name].elements:
            if element.kind == "via" and element.name not in cut.def_vias and element.name not in cut.library.vias:
                raise DefError("net %s uses via %s, which the cut design does not define" % (name, element.name))
        net = cut.nets[name]
        branch = drop_covered(branch, routed.nets[name].elements, net.elements)
        lines = list(cut.lines[net.start:net.end + 1])
        if not lines[-1].rstrip().endswith(";"):
            raise DefError("net %s does not end its last line" % name)
        lines[-1] = lines[-1].rstrip()[:-1].rstrip()
        if net.elements:
            branch = [branch[0].replace("+ ROUTED", "NEW", 1)] + branch[1:]
        lines.extend(branch)
        replaced[net.start] = (net.end, lines)

    output = []
    number = 0
    while number < len(cut.lines):
        if number in replaced:
            end, lines = replaced[number]
            output.extend(lines)
            number = end + 1
        else:
            output.append(cut.lines[number])
            number += 1
    write_lines(arguments.output, output)
    print("splice: %d nets given new wiring, %.1f s" % (len(replaced), time.time() - started))
    arguments.def_file = arguments.output
    arguments.against = arguments.cut_def
    return command_verify(arguments)


def read_names(path):
    with open(path) as handle:
        names = [line.strip() for line in handle if line.strip()]
    if not names:
        raise DefError("%s lists no nets" % path)
    return names


# checks of a spliced design

def compare_lines(cut, spliced, names):
    """Faults where the spliced design differs from the cut one other than by new wiring of the named nets."""
    faults = []
    starts = {cut.nets[name].start: name for name in names}
    index = 0
    number = 0
    while number < len(cut.lines):
        if number in starts:
            name = starts[number]
            old = cut.nets[name]
            new = spliced.nets.get(name)
            if new is None or new.start != index:
                faults.append("net %s is not in its place" % name)
                return faults
            old_lines = cut.lines[old.start:old.end + 1]
            new_lines = spliced.lines[new.start:new.end + 1]
            last = old_lines[-1].rstrip()[:-1].rstrip()
            if new_lines[:len(old_lines) - 1] != old_lines[:-1] or new_lines[len(old_lines) - 1].rstrip(" ;") != last:
                faults.append("net %s: old lines changed" % name)
            if any(not line.strip().startswith("NEW") and not line.strip().startswith("+ ROUTED")
                   for line in new_lines[len(old_lines):]):
                faults.append("net %s: added lines other than wiring" % name)
            index = new.end + 1
            number = old.end + 1
            continue
        if index >= len(spliced.lines) or spliced.lines[index] != cut.lines[number]:
            faults.append("line %d of the cut design differs (spliced line %d)" % (number + 1, index + 1))
            return faults
        index += 1
        number += 1
    if index != len(spliced.lines):
        faults.append("the spliced design has lines after the end of the cut one")
    return faults


def wire_index(design):
    buckets = defaultdict(list)
    for name in design.net_order:
        for element in design.nets[name].elements:
            for layer, box in element.shapes:
                if design.library.is_metal(layer):
                    for key in grid_keys(layer, box):
                        buckets[key].append((box, name))
    return buckets


def command_verify(arguments):
    started = time.time()
    spliced = Design(arguments.def_file)
    cut = Design(arguments.against)
    names = read_names(arguments.nets)
    faults = compare_lines(cut, spliced, names)

    lengths = defaultdict(int)
    vias = defaultdict(int)
    wires = wire_index(spliced)
    pins = pin_index(spliced)
    for name in names:
        net = spliced.nets[name]
        old_count = len(cut.nets[name].elements)
        if net.elements[:old_count] and \
                [element.text for element in net.elements[:old_count]] != [element.text for element in cut.nets[name].elements]:
            faults.append("net %s: old wiring changed" % name)
        added = net.elements[old_count:]

        # layers of the new wiring
        for element in added:
            layers = [layer for layer, _ in element.shapes]
            if element.kind == "via":
                cuts = [layer for layer in layers if spliced.library.is_cut(layer)]
                if not set(cuts) <= NEW_CUTS:
                    faults.append("net %s: via %s on %s" % (name, element.name, ",".join(cuts)))
                vias[element.name] += 1
            elif element.layer not in NEW_LAYERS:
                faults.append("net %s: new %s on %s" % (name, element.kind, element.layer))
            if element.kind == "wire":
                lengths[element.layer] += element.length

        # shorts of the new wiring to other nets
        for fault in foreign_pins(spliced, pins, name, added):
            faults.append("net %s: new wire %s" % (name, fault))
        for element in added:
            for layer, box in element.shapes:
                if not spliced.library.is_metal(layer):
                    continue
                for key in grid_keys(layer, box):
                    for other_box, owner in wires.get(key, []):
                        if owner != name and touch(box, other_box):
                            faults.append("net %s: new %s touches the wiring of net %s" % (name, element.text, owner))

        # every pin joined, and no new piece left loose
        graph = Graph(spliced, net.elements, net.pins)
        alive = [True] * len(graph.nodes)
        groups = graph.groups(alive)
        pin_groups = set(groups.get(graph.pin_node(index)) for index in range(len(net.pins)))
        if len(pin_groups) != 1:
            faults.append("net %s: its %d pins fall into %d groups" % (name, len(net.pins), len(pin_groups)))
        loose = [element for index, element in enumerate(graph.elements) if groups.get(index) not in pin_groups]
        if loose:
            faults.append("net %s: %d wiring elements joined to no pin" % (name, len(loose)))

    for fault in sorted(set(faults)):
        print("FAIL: %s" % fault)
    print("new wiring:")
    for layer in sorted(lengths, key=spliced.library.order.index):
        print("  %s %.3f um" % (layer, microns(lengths[layer], spliced.units)))
    for via in sorted(vias):
        print("  %s x %d" % (via, vias[via]))
    print("verify: %d nets checked, %d faults, %.1f s" % (len(names), len(set(faults)), time.time() - started))
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    cut = commands.add_parser("cut")
    cut.add_argument("def_file")
    cut.add_argument("changes")
    cut.add_argument("-o", "--output", required=True)
    cut.add_argument("-v", "--verbose", action="store_true")
    cut.set_defaults(run=command_cut)

    scratch = commands.add_parser("scratch")
    scratch.add_argument("def_file")
    scratch.add_argument("changes")
    scratch.add_argument("-o", "--output", required=True)
    scratch.add_argument("--nets", required=True)
    scratch.set_defaults(run=command_scratch)

    splice = commands.add_parser("splice")
    splice.add_argument("cut_def")
    splice.add_argument("routed_def")
    splice.add_argument("--nets", required=True)
    splice.add_argument("-o", "--output", required=True)
    splice.set_defaults(run=command_splice)

    verify = commands.add_parser("verify")
    verify.add_argument("def_file")
    verify.add_argument("--against", required=True)
    verify.add_argument("--nets", required=True)
    verify.set_defaults(run=command_verify)

    arguments = parser.parse_args()
    try:
        return arguments.run(arguments)
    except (DefError, OSError) as error:
        print("error: %s" % error, file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
