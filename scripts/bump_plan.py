#!/usr/bin/env python3
"""Write the bump plan of the top from the M9 landing shapes of its final DEF.

Exit status 0 when the bumps alternate VDD and VSS at the pitch over the
whole outline, 1 when they do not or the DEF cannot be read.
"""

import argparse
import os
import sys

PITCH_UM = 50.0
TOLERANCE_UM = 0.01
LANDING_LAYER = "M9"
STRIP_GAP_UM = 4.0
NETS = ("VDD", "VSS")

# orientation of a pin: (x, y) -> transformed offset
ORIENT = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
}


def read_pins(path):
    units = None
    die = None
    landings = {net: [] for net in NETS}
    statement = []
    in_pins = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                die = [int(words[i]) for i in (2, 3, 6, 7)]
            elif words[0] == "PINS":
                in_pins = True
            elif in_pins and words[:2] == ["END", "PINS"]:
                break
            elif in_pins:
                statement.extend(words)
                if words[-1] == ";":
                    pin_shapes(statement, landings)
                    statement = []
    if units is None or die is None or not in_pins:
        raise ValueError("%s has no UNITS, DIEAREA or PINS section" % path)
    die = [value / units for value in die]
    for net in NETS:
        landings[net] = [[value / units for value in box] for box in landings[net]]
    return die, landings


def pin_shapes(words, landings):
    if words[0] != "-" or "NET" not in words:
        return
    net = words[words.index("NET") + 1]
    if net not in landings:
        return
    shapes = []
    index = 0
    while index < len(words):
        word = words[index]
        if word == "LAYER":
            box = [int(words[index + k]) for k in (3, 4, 7, 8)]
            shapes.append((words[index + 1], box))
            index += 9
            continue
        if word in ("PLACED", "FIXED", "COVER"):
            x, y = int(words[index + 2]), int(words[index + 3])
            orient = words[index + 5]
            if orient not in ORIENT:
                raise ValueError("pin %s has orientation %s" % (words[1], orient))
            for layer, (x0, y0, x1, y1) in shapes:
                if layer != LANDING_LAYER:
                    continue
                ax, ay = ORIENT[orient](x0, y0)
                bx, by = ORIENT[orient](x1, y1)
                landings[net].append([x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)])
            shapes = []
            index += 6
            continue
        index += 1


def merge_strips(boxes, gap):
    """Join the M9 strips under one bump into a single landing box."""
    merged = []
    for box in sorted(boxes, key=lambda item: (item[1], item[0])):
        for landing in merged:
            same_rows = box[1] < landing[3] and landing[1] < box[3]
            if same_rows and box[0] - landing[2] <= gap and landing[0] - box[2] <= gap:
                landing[0] = min(landing[0], box[0])
                landing[1] = min(landing[1], box[1])
                landing[2] = max(landing[2], box[2])
                landing[3] = max(landing[3], box[3])
                break
        else:
            merged.append(list(box))
    return merged


def clusters(values, gap):
    order = sorted(set(round(value, 4) for value in values))
    groups = [[order[0]]]
    for value in order[1:]:
        if value - groups[-1][-1] > gap:
            groups.append([])
        groups[-1].append(value)
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", default="build/ilm_top/final.def")
    parser.add_argument("--out", default="doc/bump_plan.csv")
    parser.add_argument("--pitch", type=float, default=PITCH_UM)
    args = parser.parse_args()

    if not os.path.isfile(args.def_path):
        print("FAIL %s does not exist" % args.def_path)
        return 1
    try:
        die, landings = read_pins(args.def_path)
    except (ValueError, IndexError) as error:
        print("FAIL %s" % error)
        return 1
    failures = []
    for net in NETS:
        landings[net] = merge_strips(landings[net], STRIP_GAP_UM)
        if not landings[net]:
            failures.append("%s has no landing shapes on %s" % (net, LANDING_LAYER))
    if failures:
        for failure in failures:
            print("FAIL " + failure)
        return 1

    # bump rows and columns
    # a bump lands on its own net's strap, beside the column centre, so the
    # column centre is the mean of the VDD and VSS landings in that column
    boxes = [(net, box) for net in NETS for box in landings[net]]
    centre_x = [(box[0] + box[2]) / 2 for _, box in boxes]
    centre_y = [(box[1] + box[3]) / 2 for _, box in boxes]
    column_groups = clusters(centre_x, args.pitch / 2)
    row_groups = clusters(centre_y, args.pitch / 2)

    def group_of(value, groups):
        for index, group in enumerate(groups):
            if group[0] - TOLERANCE_UM <= value <= group[-1] + TOLERANCE_UM:
                return index
        raise ValueError(value)

    columns = []
    for group_index in range(len(column_groups)):
        members = [(net, x) for (net, _), x in zip(boxes, centre_x) if group_of(x, column_groups) == group_index]
        means = {}
        for net in NETS:
            values = [x for member_net, x in members if member_net == net]
            if values:
                means[net] = sum(values) / len(values)
        if len(means) != 2:
            failures.append("bump column %d has landings of one net only" % group_index)
            means = {NETS[0]: members[0][1], NETS[1]: members[0][1]}
        columns.append((means["VDD"] + means["VSS"]) / 2)
    rows = [sum(group) / len(group) for group in row_groups]

    bumps = {}
    for (net, box), x, y in zip(boxes, centre_x, centre_y):
        key = (group_of(y, row_groups), group_of(x, column_groups))
        if key in bumps:
            failures.append("two landings at row %d, column %d" % key)
        bumps[key] = (net, columns[key[1]], rows[key[0]], box)

    # pitch, alternation and coverage
    for name, centres in (("column", columns), ("row", rows)):
        for index in range(1, len(centres)):
            step = centres[index] - centres[index - 1]
            if abs(step - args.pitch) > TOLERANCE_UM:
                failures.append("%s %d is %.3f um from the one before, not %.1f um" % (name, index, step, args.pitch))
    for row in range(len(rows)):
        for column in range(len(columns)):
            if (row, column) not in bumps:
                failures.append("no bump at row %d, column %d (%.2f, %.2f)" % (row, column, columns[column], rows[row]))
                continue
            net = bumps[(row, column)][0]
            for neighbour in ((row + 1, column), (row, column + 1)):
                if neighbour in bumps and bumps[neighbour][0] == net:
                    failures.append("bumps at row %d, column %d and row %d, column %d are both %s"
                                    % (row, column, neighbour[0], neighbour[1], net))
    margins = {
        "west": columns[0] - die[0],
        "east": die[2] - columns[-1],
        "south": rows[0] - die[1],
        "north": die[3] - rows[-1],
    }
    for edge, margin in margins.items():
        if margin < 0 or margin >= args.pitch:
            failures.append("the %s edge is %.2f um from the nearest bump, so the array does not cover the outline"
                            % (edge, margin))
    for net, x, y, box in bumps.values():
        if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
            failures.append("%s landing at (%.2f, %.2f) lies outside the die" % (net, x, y))

    # plan
    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    with open(args.out, "w") as stream:
        stream.write("# generated by scripts/bump_plan.py from the top's final DEF (%s)\n" % args.def_path)
        stream.write("net,x_um,y_um,layer,landing_x0_um,landing_y0_um,landing_x1_um,landing_y1_um\n")
        for key in sorted(bumps):
            net, x, y, box = bumps[key]
            stream.write("%s,%.3f,%.3f,%s,%.3f,%.3f,%.3f,%.3f\n" % ((net, x, y, LANDING_LAYER) + tuple(box)))

    counts = {net: sum(1 for bump in bumps.values() if bump[0] == net) for net in NETS}
    column_pitch = (columns[-1] - columns[0]) / (len(columns) - 1) if len(columns) > 1 else 0.0
    row_pitch = (rows[-1] - rows[0]) / (len(rows) - 1) if len(rows) > 1 else 0.0
    print("die %.2f x %.2f um" % (die[2] - die[0], die[3] - die[1]))
    print("bumps %d (VDD %d, VSS %d), %d columns x %d rows" % (len(bumps), counts["VDD"], counts["VSS"],
                                                                len(columns), len(rows)))
    print("pitch %.3f um across, %.3f um up; first bump at (%.2f, %.2f)" % (column_pitch, row_pitch, columns[0], rows[0]))
    print("edge margins: " + ", ".join("%s %.2f um" % item for item in margins.items()))

    # room for a further column or row, with every landing inside the die
    reach_x = max(max(abs(box[0] - x), abs(box[2] - x)) for _, x, _, box in bumps.values())
    reach_y = max(max(abs(box[1] - y), abs(box[3] - y)) for _, _, y, box in bumps.values())
    spare_x = margins["west"] + margins["east"] - args.pitch
    spare_y = margins["south"] + margins["north"] - args.pitch
    if spare_x >= 2 * reach_x:
        print("note: one more column would fit, at edge margins of %.2f um" % (spare_x / 2))
    if spare_y >= 2 * reach_y:
        print("note: one more row would fit, at edge margins of %.2f um" % (spare_y / 2))
    print("wrote %s" % args.out)
    for failure in failures:
        print("FAIL " + failure)
    if failures:
        return 1
    print("PASS bumps alternate VDD and VSS at %.0f um over the outline" % args.pitch)
    return 0


if __name__ == "__main__":
    sys.exit(main())
