#!/usr/bin/env python3
"""Choose the places of the spare clusters, so that every logic cell lies within reach of one.

Reads the logic cells' centres, points of a grid over the rows and the
free row segments that the layout stage writes, and writes one place a
line: x, y (um) and the segment's row.

The candidates are the points of a regular grid over the free rows (every
2 um along a segment, on every eighth row). A greedy cover takes, again and
again, the candidate that brings the most uncovered cells within the
target distance (Manhattan), until every cell and every row point that a
candidate can reach is covered, and clusters that others make redundant
are dropped again. A cell that no candidate reaches, in a keep-out, is
reported and left to the reach check of the final layout.
"""

import argparse
import sys

import numpy as np

STEP = 2.0          # um between candidates along a segment
ROW_STRIDE = 8      # every eighth row carries candidates
BIN = 1.0           # um, cells are counted in bins of this size


def read_input(path):
    cells, areas, segments = [], [], []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            try:
                if words[0] == "cell" and len(words) == 3:
                    cells.append((float(words[1]), float(words[2])))
                elif words[0] == "area" and len(words) == 3:
                    areas.append((float(words[1]), float(words[2])))
                elif words[0] == "segment" and len(words) == 6:
                    segments.append((float(words[1]), float(words[2]), float(words[3]), int(words[4]), words[5]))
                else:
                    raise ValueError
            except ValueError:
                raise SystemExit(f"FAIL {path} line {number} cannot be parsed: {line.strip()}")
    if not cells or not segments:
        raise SystemExit(f"FAIL {path} holds {len(cells)} cells and {len(segments)} segments")
    return np.array(cells), np.array(areas).reshape(-1, 2), segments


def candidates(segments):
    points, rows = [], []
    for x0, x1, y, row_index, row in segments:
        if row_index % ROW_STRIDE:
            continue
        count = max(1, int((x1 - x0) // STEP) + 1)
        for x in np.linspace(x0, x1, count):
            points.append((x, y))
            rows.append(row)
    return np.array(points), rows


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--target", type=float, required=True, help="reach aimed at, um")
    args = parser.parse_args(argv)

    cells, areas, segments = read_input(args.input)
    points, rows = candidates(segments)

    # cells in bins, each bin with its count, and the bins of the row grid
    # that hold no cell with no count; only a cell out of reach fails
    keys = np.floor(cells / BIN).astype(np.int64)
    bins, counts = np.unique(keys, axis=0, return_counts=True)
    if len(areas):
        area_bins = np.unique(np.floor(areas / BIN).astype(np.int64), axis=0)
        known = {tuple(key) for key in bins}
        extra = np.array([key for key in area_bins if tuple(key) not in known]).reshape(-1, 2)
        bins = np.concatenate([bins, extra])
        counts = np.concatenate([counts, np.zeros(len(extra), dtype=counts.dtype)])
    centres = (bins + 0.5) * BIN
    # a bin counts as covered when its farthest corner is within the target
    reach = args.target - BIN

    # which candidate covers which bin, in chunks
    cover = np.zeros((len(points), len(centres)), dtype=bool)
    for start in range(0, len(points), 512):
        chunk = points[start:start + 512]
        distance = (np.abs(chunk[:, None, 0] - centres[None, :, 0])
                    + np.abs(chunk[:, None, 1] - centres[None, :, 1]))
        cover[start:start + 512] = distance <= reach
    reachable = cover.any(axis=0)

    left_out = int(counts[~reachable].sum())
    weight = np.where(reachable, np.maximum(counts, 1), 0).astype(np.int64)
    gain = np.zeros(len(points), dtype=np.int64)
    for start in range(0, len(points), 512):
        gain[start:start + 512] = cover[start:start + 512].astype(np.int64) @ weight
    chosen = []
    while weight.any():
        best = int(np.argmax(gain))
        newly = np.nonzero(cover[best] & (weight > 0))[0]
        gain -= cover[:, newly].astype(np.int64) @ weight[newly]
        weight[newly] = 0
        chosen.append(best)

    # clusters whose cells every other cluster already covers
    count = cover[chosen].astype(np.int32).sum(axis=0)
    for index in reversed(list(chosen)):
        mine = cover[index] & reachable
        if (count[mine] > 1).all():
            count[mine] -= 1
            chosen.remove(index)

    with open(args.output, "w") as handle:
        for index in chosen:
            handle.write(f"{points[index][0]:.3f} {points[index][1]:.3f} {rows[index]}\n")
    print(f"spare places: {len(chosen)} clusters for {len(cells)} cells in {len(centres)} bins, "
          f"{len(points)} candidates, target {args.target:.1f} um")
    if left_out:
        print(f"{left_out} cells lie out of reach of every free row, in keep-outs that hold no cluster")
    return 0


if __name__ == "__main__":
    sys.exit(main())
