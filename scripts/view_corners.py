#!/usr/bin/env python3
"""Hold a level's Liberty views to the order of their corners.

Every clock-to-output and clock-tree arc must be faster at FF than at TT
and at TT than at SS. Exit status 1 on an arc out of order, a view that
is missing or unread, or arcs that differ between the corners.
"""

import argparse
import re
import sys
from pathlib import Path

CORNERS = ("FF", "TT", "SS")
TYPES = ("rising_edge", "falling_edge", "min_clock_tree_path", "max_clock_tree_path")
PIN = re.compile(r'^\s*pin\("?([^")]+)"?\)\s*\{')
TYPE = re.compile(r"^\s*timing_type\s*:\s*(\w+)\s*;")
RELATED = re.compile(r'^\s*related_pin\s*:\s*"?([^";]+)"?\s*;')
TABLE = re.compile(r"^\s*(cell_rise|cell_fall)\s*\(")
VALUES = re.compile(r'values\(\s*"([^"]+)"')


def read_arcs(path):
    arcs = {}
    pin = None
    depth = 0
    pin_depth = None
    timing = None
    table = None
    lines = path.read_text().splitlines()
    for line in lines:
        match = PIN.match(line)
        if match and timing is None:
            pin = match.group(1)
            pin_depth = depth
        if re.match(r"^\s*timing\(\)\s*\{", line) and pin is not None:
            timing = {"type": None, "related": None, "tables": {}}
            timing_depth = depth
        if timing is not None:
            match = TYPE.match(line)
            if match:
                timing["type"] = match.group(1)
            match = RELATED.match(line)
            if match:
                timing["related"] = match.group(1)
            match = TABLE.match(line)
            if match:
                table = match.group(1)
            match = VALUES.search(line)
            if match and table is not None and table not in timing["tables"]:
                timing["tables"][table] = float(match.group(1).split(",")[0])
        depth += line.count("{") - line.count("}")
        if timing is not None and depth <= timing_depth:
            if timing["type"] in TYPES:
                for table_name, value in timing["tables"].items():
                    key = (pin, timing["related"], timing["type"], table_name)
                    arcs.setdefault(key, []).append(value)
            timing = None
            table = None
        if pin is not None and depth <= pin_depth:
            pin = None
    return arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+", type=Path, help="folders holding LEVEL_FF.lib, LEVEL_TT.lib and LEVEL_SS.lib")
    args = parser.parse_args()

    failures = 0
    for folder in args.folders:
        views = {}
        for corner in CORNERS:
            found = sorted(folder.glob(f"*_{corner}.lib"))
            if len(found) != 1:
                print(f"FAIL {folder}: {len(found)} views for corner {corner}")
                failures += 1
                continue
            views[corner] = read_arcs(found[0])
            if not views[corner]:
                print(f"FAIL {found[0]}: no clock-to-output or clock-tree arc read")
                failures += 1
        if len(views) != len(CORNERS) or not all(views.values()):
            continue
        keys = set(views["SS"])
        for corner in ("FF", "TT"):
            if set(views[corner]) != keys:
                print(f"FAIL {folder}: the {corner} view's arcs differ from the SS view's")
                failures += 1
        out_of_order = 0
        ratios = []
        for key in sorted(keys & set(views["FF"]) & set(views["TT"])):
            for index, slow in enumerate(views["SS"][key]):
                try:
                    fast = views["FF"][key][index]
                    typical = views["TT"][key][index]
                except IndexError:
                    print(f"FAIL {folder}: arc {key} has fewer tables at FF or TT")
                    failures += 1
                    continue
                if not fast < typical < slow:
                    if out_of_order < 5:
                        pin, related, kind, table = key
                        print(f"FAIL {folder}: {pin} from {related} ({kind}, {table}) FF {fast} TT {typical} SS {slow}")
                    out_of_order += 1
                else:
                    ratios.append(fast / slow)
        if out_of_order:
            print(f"FAIL {folder}: {out_of_order} arcs not faster at FF than at TT and at TT than at SS")
            failures += 1
        elif ratios:
            print(f"PASS {folder}: {len(ratios)} arcs in corner order, FF at {min(ratios):.2f} to {max(ratios):.2f} of SS")
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
