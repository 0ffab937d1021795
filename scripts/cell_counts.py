#!/usr/bin/env python3
"""Count the synthesized and placed cells of each level and of the block, spares apart."""

import argparse
import re
import sys

from spare_reach import KINDS, SPARE, LayoutError, read_changes

ENGINES = 4
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO = re.compile(r"^(fakeram_|ilm_engine$)")

# the specification's estimates, and release 1.2's placed cells of the block
ESTIMATE = {"ilm_engine": 22000, "ilm_top": 16000, "block": 104000}
REFERENCE = 91159
TOLERANCE = 3.0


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


def placed_cells(path, changes=None):
    text = open(path).read()
    match = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        raise ValueError("no COMPONENTS in %s" % path)
    used = {}
    if changes:
        design = re.search(r"^DESIGN (\S+) ;", text, re.M)
        try:
            used = read_changes(changes, design.group(1) if design else None)
        except LayoutError as error:
            raise ValueError(str(error))
    cells = 0
    spares = {kind: 0 for kind in KINDS}
    counted = set()
    statements = [s.split() for s in match.group(2).split(";") if s.strip()]
    if len(statements) != int(match.group(1)):
        raise ValueError("COMPONENTS in %s declares %s cells and holds %d" % (path, match.group(1), len(statements)))
    for words in statements:
        if len(words) < 3 or words[0] != "-":
            raise ValueError("unparsed component in %s: %s" % (path, " ".join(words)[:60]))
        if words[1].startswith("spare_"):
            spare = SPARE.match(words[1])
            if not spare or spare.group(2) not in spares:
                raise ValueError("spare %s in %s does not follow spare_<cluster>_<kind><index>" % (words[1], path))
            # a spare that the change list names as used is logic now
            if words[1] in used:
                cells += 1
                counted.add(words[1])
            else:
                spares[spare.group(2)] += 1
        elif not MACRO.match(words[2]) and not PHYSICAL.match(words[2]):
            cells += 1
    missing = sorted(set(used) - counted)
    if missing:
        raise ValueError("the change list %s names %s, which %s does not hold" % (changes, ", ".join(missing[:3]), path))
    return cells, spares, len(used)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--engine-synth", required=True)
    parser.add_argument("--engine-def", required=True)
    parser.add_argument("--top-synth", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--plan", type=int, nargs=3, metavar=("ENGINE", "TOP", "BLOCK"),
                        help="the plan's corrected sizes")
    parser.add_argument("--reference", type=int, default=REFERENCE,
                        help="release 1.2's placed logic cells of the block")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE,
                        help="the bound on the block's placed logic cells, in percent of the reference")
    parser.add_argument("--engine-changes", help="the engine ECO's change list, whose used spares count as logic")
    parser.add_argument("--top-changes", help="the top ECO's change list, whose used spares count as logic")
    args = parser.parse_args(argv)

    try:
        engine_cells, engine_spares, engine_used = placed_cells(args.engine_def, args.engine_changes)
        top_cells, top_spares, top_used = placed_cells(args.top_def, args.top_changes)
        counts = {
            "ilm_engine": (netlist_cells(args.engine_synth, "ilm_engine"), engine_cells),
            "ilm_top": (netlist_cells(args.top_synth, "ilm_top"), top_cells),
        }
    except (OSError, ValueError) as error:
        print("FAIL %s" % error)
        return 1
    for level, (synthesized, placed) in counts.items():
        if synthesized == 0 or placed == 0:
            print("FAIL no cells counted for %s" % level)
            return 1
    counts["block"] = tuple(ENGINES * counts["ilm_engine"][i] + counts["ilm_top"][i] for i in range(2))
    spares = {
        "ilm_engine": engine_spares,
        "ilm_top": top_spares,
        "block": {kind: ENGINES * engine_spares[kind] + top_spares[kind] for kind in KINDS},
    }

    plan = dict(zip(("ilm_engine", "ilm_top", "block"), args.plan)) if args.plan else {}
    names = {"ilm_engine": "Engine (one)", "ilm_top": "Top level", "block": "Block (four engines and the top)"}
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Level")
    print("     - Synthesized")
    changes = args.engine_changes or args.top_changes
    print("     - Placed logic, without taps, fill, decap and %sspares" % ("unused " if changes else ""))
    print("     - Specification's estimate")
    if plan:
        print("     - Plan")
    print("     - %s" % ("Unused spare cells" if changes else "Spare cells"))
    for level in ("ilm_engine", "ilm_top", "block"):
        synthesized, placed = counts[level]
        print("   * - %s" % names[level])
        print("     - {:,}".format(synthesized))
        print("     - {:,}".format(placed))
        print("     - about {:,}".format(ESTIMATE[level]))
        if plan:
            print("     - {:,}".format(plan[level]))
        print("     - {:,}".format(sum(spares[level].values())))
    print()

    # spares by kind
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Spare kind")
    for level in ("ilm_engine", "ilm_top", "block"):
        print("     - %s" % names[level])
    for kind in KINDS + ("all",):
        print("   * - %s" % kind)
        for level in ("ilm_engine", "ilm_top", "block"):
            print("     - {:,}".format(sum(spares[level].values()) if kind == "all" else spares[level][kind]))
    print()

    placed = counts["block"][1]
    print("block: {:,} placed logic cells, {:+.1f}% against the specification's estimate of about {:,}".format(
        placed, 100.0 * (placed - ESTIMATE["block"]) / ESTIMATE["block"], ESTIMATE["block"]))
    print("block: {:,} {}spare cells, {:,} in each engine and {:,} in the top".format(
        sum(spares["block"].values()), "unused " if changes else "", sum(engine_spares.values()), sum(top_spares.values())))
    if changes:
        print("block: {:,} used spares counted as logic, {:,} in each engine and {:,} in the top".format(
            ENGINES * engine_used + top_used, engine_used, top_used))
    change = 100.0 * (placed - args.reference) / args.reference
    verdict = "PASS" if abs(change) <= args.tolerance else "FAIL"
    print("{} block placed logic cells {:,} are {:+.2f}% from release 1.2's {:,} (bound {:.1f}%)".format(
        verdict, placed, change, args.reference, args.tolerance))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
