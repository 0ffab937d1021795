#!/usr/bin/env python3
"""Copy a GDS with one box added on one layer of its top cell, one shape taken off another, or the top cell renamed."""

import argparse
import sys

import klayout.db as db


def layer_of(text):
    layer, datatype = text.split("/")
    return int(layer), int(datatype)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("output")
    parser.add_argument("--add", type=layer_of, metavar="LAYER/DATATYPE", help="add a 1 x 0.1 um box at the top cell's origin")
    parser.add_argument("--remove", type=layer_of, metavar="LAYER/DATATYPE", help="take the top cell's first shape off")
    parser.add_argument("--rename", metavar="NAME", help="give the top cell another name")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    if args.add:
        box = db.DBox(0.5, 0.5, 1.5, 0.6)
        top.shapes(layout.layer(*args.add)).insert(box)
        print("added %s on %d/%d of %s" % (box, *args.add, top.name))
    if args.remove:
        shapes = top.shapes(layout.layer(*args.remove))
        shape = next(iter(shapes.each()), None)
        if shape is None:
            print("%s has no shape on %d/%d" % (top.name, *args.remove))
            return 1
        print("removed %s from %d/%d of %s" % (shape, *args.remove, top.name))
        shapes.erase(shape)
    if args.rename:
        top.name = args.rename
    layout.write(args.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
