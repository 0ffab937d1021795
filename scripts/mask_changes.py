#!/usr/bin/env python3
"""Write the table of the GDS layers whose flattened geometry differs between two layouts of one cell."""

import argparse
import csv
import io
import os
import re
import sys
import time

import klayout.db as db

PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
TECHNOLOGY = os.path.join(PLATFORM, "KLayout", "asap7.lyt")
PROPERTIES = os.path.join(PLATFORM, "KLayout", "asap7.lyp")
HEADER = ["layer", "datatype", "name", "changed", "xor_area_um2", "shapes_only_old", "shapes_only_new"]


class MaskError(Exception):
    pass


def layer_names(technology, properties):
    # the layer map of the technology's LEF/DEF reader first, the layer
    # properties' names where the map has none
    names = {}
    try:
        text = open(technology).read()
    except OSError as error:
        raise MaskError("cannot read the KLayout technology %s (%s)" % (technology, error.strerror))
    for entry in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", text):
        names.setdefault((int(entry[1]), int(entry[2])), entry[0])
    if not names:
        raise MaskError("no layer map in %s" % technology)
    try:
        text = open(properties).read()
    except OSError:
        return names
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        source = re.search(r"<source>\s*(\d+)/(\d+)@\d+\s*</source>", block)
        name = re.search(r"<name>\s*(?:\d+\s*/\s*\d+\s+)?(.*?)\s*</name>", block)
        if source and name and name.group(1):
            names.setdefault((int(source.group(1)), int(source.group(2))), name.group(1))
    return names


def read_layout(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise MaskError("cannot read %s (%s)" % (path, str(error).splitlines()[0]))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise MaskError("%s has %d top cells (%s)" % (path, len(tops), " ".join(cell.name for cell in tops[:5])))
    return layout


def own_shapes(layout, cell, layer):
    if layer is None:
        return db.Region(), []
    shapes = cell.shapes(layer)
    region = db.Region(shapes)
    region.merged_semantics = False
    texts = sorted(str(shape.text) for shape in shapes.each(db.Shapes.STexts))
    return region, texts


def instances(layout, cell):
    return sorted("%s %s %s %s %d %d" % (layout.cell(inst.cell_index).name, inst.cplx_trans, inst.a, inst.b, inst.na, inst.nb)
                  for inst in cell.each_inst())


def differing_layers(old, new, keys):
    # cells with the same own shapes and instances on both sides give the
    # same flat geometry, so only the layers of a differing cell are compared
    # flat. a cell on one side only, or with other instances, sends every layer
    old_layers = {key: old.find_layer(*key) for key in keys}
    new_layers = {key: new.find_layer(*key) for key in keys}
    names = {cell.name for cell in old.each_cell()} | {cell.name for cell in new.each_cell()}
    differing = set()
    for name in sorted(names):
        old_cell, new_cell = old.cell(name), new.cell(name)
        if old_cell is None or new_cell is None or instances(old, old_cell) != instances(new, new_cell):
            return set(keys)
        for key in keys:
            if key in differing:
                continue
            old_region, old_texts = own_shapes(old, old_cell, old_layers[key])
            new_region, new_texts = own_shapes(new, new_cell, new_layers[key])
            if old_texts != new_texts or old_region.count() != new_region.count() \
                    or not old_region.not_in(new_region).is_empty() or not new_region.not_in(old_region).is_empty():
                differing.add(key)
    return differing


def flat(layout, key):
    layer = layout.find_layer(*key)
    if layer is None:
        return db.Region(), []
    top = layout.top_cell()
    region = db.Region(top.begin_shapes_rec(layer))
    texts = sorted(str(text) for text in db.Texts(top.begin_shapes_rec(layer)).each())
    return region, texts


def compare(old, new, key):
    old_region, old_texts = flat(old, key)
    new_region, new_texts = flat(new, key)
    xor = old_region ^ new_region
    area = xor.area() * old.dbu * old.dbu
    old_region.merged_semantics = False
    new_region.merged_semantics = False
    only_old = old_region.not_in(new_region).count()
    only_new = new_region.not_in(old_region).count()
    old_set, new_set = set(old_texts), set(new_texts)
    only_old += sum(1 for text in old_texts if text not in new_set)
    only_new += sum(1 for text in new_texts if text not in old_set)
    return area, only_old, only_new, not xor.is_empty() or old_texts != new_texts


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--technology", default=TECHNOLOGY, help="KLayout technology whose layer map names the layers")
    parser.add_argument("--properties", default=PROPERTIES, help="KLayout layer properties, for names the map lacks")
    parser.add_argument("--held", nargs="*", default=[], metavar="NAME",
                        help="layer names that must be unchanged, such as M5 V4")
    args = parser.parse_args(argv)

    started = time.time()
    try:
        names = layer_names(args.technology, args.properties)
        old = read_layout(args.old)
        new = read_layout(args.new)
    except MaskError as error:
        print("FAIL %s" % error)
        return 1
    old_top, new_top = old.top_cell().name, new.top_cell().name
    if old_top != new_top:
        print("FAIL the top cells differ: %s in %s, %s in %s" % (old_top, args.old, new_top, args.new))
        return 1
    if abs(old.dbu - new.dbu) > 1e-12:
        print("FAIL the database units differ: %g um in %s, %g um in %s" % (old.dbu, args.old, new.dbu, args.new))
        return 1
    unknown = [name for name in args.held if name not in names.values()]
    if unknown:
        print("FAIL no layer is named %s" % ", ".join(unknown))
        return 1

    keys = sorted({(info.layer, info.datatype) for layout in (old, new) for info in layout.layer_infos()})
    differing = differing_layers(old, new, keys)
    rows = []
    changed = []
    for key in keys:
        name = names.get(key, "")
        if key in differing:
            area, only_old, only_new, differs = compare(old, new, key)
        else:
            area, only_old, only_new, differs = 0.0, 0, 0, False
        if differs:
            changed.append(name or "%d/%d" % key)
        rows.append([key[0], key[1], name, "yes" if differs else "no", "%.4f" % area, only_old, only_new])

    stream = io.StringIO()
    stream.write("# generated by scripts/mask_changes.py from the GDS of %s (%s) and its new GDS (%s)\n" % (
        old_top, args.old, args.new))
    writer = csv.writer(stream, lineterminator="\n")
    writer.writerow(HEADER)
    writer.writerows(rows)
    with open(args.out, "w") as output:
        output.write(stream.getvalue())

    print("%s: %d layers, %d compared flat, %d changed: %s (%.0f s)" % (
        old_top, len(keys), len(differing), len(changed), " ".join(changed) or "none", time.time() - started))
    held = [name for name in args.held if name in changed]
    if held:
        print("FAIL held layers changed: %s" % " ".join(held))
        return 1
    print("PASS mask table of %s in %s" % (old_top, args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
