#!/usr/bin/env python3
"""Count the synthesized and placed cells of each level and of the whole block.

Prints a reStructuredText table. Exit status 1 when a file is missing or
holds no cell.
"""

import argparse
import re
import sys

ENGINES = 4
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO = re.compile(r"^(fakeram_|ilm_engine$)")

# the specification's estimates and the plan's corrected sizes
ESTIMATE = {"ilm_engine": 22000, "ilm_top": 16000, "block": 104000}


def netlist_cells(path, module):
    text = open(path).read()
    match = re.search(r"^module %s\b.*?^endmodule" % module, text, re.S | re.M)
    if not match:
        raise ValueError("module %s not found in %s" % (module, path))
    cells = 0
    for master in re.findall(r"^\s+([A-Za-z_][A-Za-z0-9_]*)\s+\S+\s*\(", match.group(0), re.M):
        if master in ("input", "output", "wire", "assign", "inout", "module"):
            continue
        if not MACRO.match(master) and not PHYSICAL.match(master):
            cells += 1
    return cells


def placed_cells(path):
    text = open(path).read()
    match = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        raise ValueError("no COMPONENTS in %s" % path)
    cells = 0
    for statement in match.group(1).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        if not MACRO.match(words[2]) and not PHYSICAL.match(words[2]):
            cells += 1
    return cells


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--engine-synth", required=True)
    parser.add_argument("--engine-def", required=True)
    parser.add_argument("--top-synth", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--plan", type=int, nargs=3, metavar=("ENGINE", "TOP", "BLOCK"),
                        help="the plan's corrected sizes")
    args = parser.parse_args(argv)

    counts = {
        "ilm_engine": (netlist_cells(args.engine_synth, "ilm_engine"), placed_cells(args.engine_def)),
        "ilm_top": (netlist_cells(args.top_synth, "ilm_top"), placed_cells(args.top_def)),
    }
    for level, (synthesized, placed) in counts.items():
        if synthesized == 0 or placed == 0:
            print("FAIL no cells counted for %s" % level)
            return 1
    counts["block"] = tuple(ENGINES * counts["ilm_engine"][i] + counts["ilm_top"][i] for i in range(2))

    plan = dict(zip(("ilm_engine", "ilm_top", "block"), args.plan)) if args.plan else {}
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Level")
    print("     - Synthesized")
    print("     - Placed, without taps and fill")
    print("     - Specification's estimate")
    if plan:
        print("     - Plan")
    names = {"ilm_engine": "Engine (one)", "ilm_top": "Top level", "block": "Block (four engines and the top)"}
    for level in ("ilm_engine", "ilm_top", "block"):
        synthesized, placed = counts[level]
        print("   * - %s" % names[level])
        print("     - {:,}".format(synthesized))
        print("     - {:,}".format(placed))
        print("     - about {:,}".format(ESTIMATE[level]))
        if plan:
            print("     - {:,}".format(plan[level]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
