#!/usr/bin/env python3
"""Tabulate the sustained-rate figures of the workload run over many seeds.

Exit status 1 when a log is missing, did not pass or lacks a figure.
"""
import argparse
import csv
import re
import sys
from pathlib import Path

FIGURE = re.compile(r"^FIGURE (levels_per_kcycle|start_levels_per_kcycle) (\S+)\s*$")


def read_log(path):
    figures = {}
    passed = False
    failed = False
    for line in path.read_text(errors="replace").splitlines():
        match = FIGURE.match(line)
        if match:
            figures[match.group(1)] = float(match.group(2))
        if line.startswith("BENCH PASS"):
            passed = True
        if line.startswith("BENCH FAIL"):
            failed = True
    problems = []
    if failed or not passed:
        problems.append("the run did not pass")
    for name in ("levels_per_kcycle", "start_levels_per_kcycle"):
        if name not in figures:
            problems.append(f"no figure {name}")
    return figures, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", nargs=2, action="append", metavar=("NAME", "FOLDER"), required=True)
    parser.add_argument("--seeds", required=True, help="seeds, separated by spaces or commas")
    parser.add_argument("--goal", type=float, default=1000.0)
    parser.add_argument("--out", type=Path)
    args = parser.parse_args()

    seeds = [int(seed) for seed in re.split(r"[\s,]+", args.seeds.strip()) if seed]
    if not seeds:
        sys.exit("FAIL no seeds given")

    rows = []
    errors = 0
    for name, folder in args.config:
        for seed in seeds:
            path = Path(folder) / f"seed{seed}.log"
            if not path.is_file():
                print(f"FAIL {name} seed {seed}: {path} is missing")
                errors += 1
                continue
            figures, problems = read_log(path)
            for problem in problems:
                print(f"FAIL {name} seed {seed}: {problem} ({path})")
            errors += len(problems)
            if not problems:
                rows.append((name, seed, figures["levels_per_kcycle"], figures["start_levels_per_kcycle"]))

    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        with args.out.open("w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["config", "seed", "levels_per_kcycle", "start_levels_per_kcycle"])
            writer.writerows(rows)

    print(f"{'config':<14} {'seeds':>5} {'at goal':>7} {'below':>5} {'lowest':>7} {'mean':>8} {'start mean':>10}  seeds below the goal")
    for name, _ in args.config:
        own = [row for row in rows if row[0] == name]
        if not own:
            continue
        below = [row for row in own if row[2] < args.goal]
        mean = sum(row[2] for row in own) / len(own)
        start = sum(row[3] for row in own) / len(own)
        lowest = min(row[2] for row in own)
        listed = " ".join(f"{row[1]}:{row[2]:.1f}" for row in below)
        print(f"{name:<14} {len(own):>5} {len(own) - len(below):>7} {len(below):>5} {lowest:>7.1f} {mean:>8.2f} {start:>10.2f}  {listed}")

    if errors:
        sys.exit(f"FAIL {errors} problems in the logs")
    print(f"PASS {len(rows)} runs read")


if __name__ == "__main__":
    main()
