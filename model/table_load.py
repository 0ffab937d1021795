#!/usr/bin/env python3
"""Load that one engine's ways and stash reach before the first insertion fails."""

import argparse
import hashlib
import random
import sys
from dataclasses import dataclass
from multiprocessing import Pool
from statistics import mean
from unittest import mock

from model import ilm_model as ilm

BUCKET_CAPACITY = ilm.WAYS * ilm.BUCKETS * ilm.BUCKET_ENTRIES
LABELS = 1 << 20

GOAL_RANDOM_MEAN = 0.995
GOAL_RANDOM_WORST = 0.990
GOAL_STRUCTURED = 0.990

CONTEXT_COUNT = 16
CONTEXT_BLOCK = 256
SHARED_LABELS = 16
SHARED_CONTEXTS = 256
STRUCTURED_SETS = ("sequence", "contexts", "stride-2", "stride-16", "stride-256",
                   "shared-labels")


def uniform_hash(way, key):
    digest = hashlib.blake2b(key.to_bytes(4, "little"), digest_size=1, key=bytes([way + 1]))
    return digest.digest()[0]


def zero_hash(way, key):
    return 0


HASHES = {"fold": ilm.fold_hash, "mask": ilm.mask_hash,
          "uniform": uniform_hash, "zero": zero_hash}


class CountingRandom(random.Random):

    # the builder draws one way for every kick, so counting the draws counts the kicks
    def __init__(self, seed):
        super().__init__(seed)
        self.kicks = 0

    def choice(self, sequence):
        self.kicks += 1
        return super().choice(sequence)


@dataclass
class FillResult:
    key_set: str
    seed: int
    keys: int
    bucket_entries: int
    stash_entries: int
    first_stash_key: int
    kicks: int
    longest_walk: int
    exhausted: bool

    @property
    def load(self):
        return self.bucket_entries / BUCKET_CAPACITY


def random_keys(rng):
    seen = set()
    while True:
        key = rng.getrandbits(ilm.KEY_BITS)
        if key in seen:
            continue
        seen.add(key)
        yield key


def structured_keys(name):
    if name == "sequence":
        return (ilm.key_of(label, 0) for label in range(LABELS))
    if name == "contexts":
        return (ilm.key_of(label, context)
                for context in range(CONTEXT_COUNT) for label in range(CONTEXT_BLOCK))
    if name == "shared-labels":
        return (ilm.key_of(label, context)
                for context in range(SHARED_CONTEXTS) for label in range(SHARED_LABELS))
    if name.startswith("stride-"):
        stride = int(name[len("stride-"):])
        return (ilm.key_of(label, 0) for label in range(0, LABELS, stride))
    raise ValueError(f"unknown key set {name}")


def fill(seed, max_kicks=200, stash_depth=ilm.STASH_DEPTH, hash_name=None, key_set="random"):
    tables = ilm.EngineTables(stash_depth)
    builder = ilm.CuckooBuilder(tables, max_kicks=max_kicks, seed=seed)
    builder.rng = CountingRandom(seed)
    rng = random.Random(seed)
    keys = 0
    first_stash_key = None
    kicks = 0
    longest_walk = 0
    exhausted = True
    source = random_keys(rng) if key_set == "random" else structured_keys(key_set)

    # the builder and the tables call the module's way_hash
    with mock.patch.object(ilm, "way_hash", HASHES[hash_name or ilm.SELECTED_HASH]):
        for key in source:
            entry = ilm.Entry(label=key >> 10, context=key & 0x3FF, action=ilm.ACTION_SWAP,
                              out_label=rng.getrandbits(20), nexthop=rng.getrandbits(11))
            before = builder.rng.kicks
            try:
                location = builder.insert(entry)
            except ilm.TableFull:
                exhausted = False
                break
            keys += 1

            # a walk that ends in the stash always runs to the kick limit
            if location[0] == "stash":
                if first_stash_key is None:
                    first_stash_key = keys
            else:
                walk = builder.rng.kicks - before
                kicks += walk
                longest_walk = max(longest_walk, walk)

    stash_entries = sum(ilm.field(word, 63, 1) for word in tables.stash)
    return FillResult(key_set=key_set, seed=seed, keys=keys,
                      bucket_entries=tables.entry_count() - stash_entries,
                      stash_entries=stash_entries, first_stash_key=first_stash_key,
                      kicks=kicks, longest_walk=longest_walk, exhausted=exhausted)


def count_problems(results):
    problems = []
    for result in results:
        if result.keys != result.bucket_entries + result.stash_entries:
            problems.append(f"{result.key_set} seed {result.seed}: {result.keys} keys placed "
                            f"but {result.bucket_entries + result.stash_entries} entries in use")
    return problems


def verdict(passed):
    return "PASS" if passed else "FAIL"


def fill_job(job):
    return fill(*job)


def print_fill(result, name):
    first_stash = "-" if result.first_stash_key is None else result.first_stash_key
    print(f"{name:>13} {result.keys:>6} {result.bucket_entries:>6} {result.load:>7.4f} "
          f"{result.stash_entries:>5} {first_stash:>11} {result.kicks:>6} {result.longest_walk:>7}")


def run_hash(hash_name, args, pool):
    print(f"hash {hash_name}, {ilm.WAYS} ways of {ilm.BUCKETS} buckets of "
          f"{ilm.BUCKET_ENTRIES} entries ({BUCKET_CAPACITY}), stash {args.stash_depth}, "
          f"max kicks {args.max_kicks}")
    heading = (f"{'keys':>6} {'bucket':>6} {'load':>7} {'stash':>5} {'first stash':>11} "
               f"{'kicks':>6} {'longest':>7}")
    summary = {}
    verdicts = []

    # random keys
    seeds = range(args.first_seed, args.first_seed + args.seeds)
    jobs = [(seed, args.max_kicks, args.stash_depth, hash_name) for seed in seeds]
    results = pool.map(fill_job, jobs) if pool else [fill_job(job) for job in jobs]
    if results:
        print(f"{'seed':>13} {heading}")
        for result in results:
            print_fill(result, str(result.seed))
        loads = [result.load for result in results]
        keys = [result.keys for result in results]
        passed = mean(loads) >= GOAL_RANDOM_MEAN and min(loads) >= GOAL_RANDOM_WORST
        summary["random"] = (mean(loads), min(loads), max(loads))
        verdicts.append(passed)
        print(f"keys  mean {mean(keys):.1f}  worst {min(keys)}  best {max(keys)}")
        print(f"{verdict(passed)} {hash_name} random, {len(results)} seeds: load mean "
              f"{mean(loads):.4f} worst {min(loads):.4f} best {max(loads):.4f} "
              f"(goal mean {GOAL_RANDOM_MEAN:.3f} worst {GOAL_RANDOM_WORST:.3f})")

    # structured sets, each in its fixed order
    jobs = [(args.first_seed, args.max_kicks, args.stash_depth, hash_name, name)
            for name in args.sets]
    structured = pool.map(fill_job, jobs) if pool else [fill_job(job) for job in jobs]
    if structured:
        print(f"{'set':>13} {heading}")
        for result in structured:
            print_fill(result, result.key_set)
        for result in structured:
            passed = result.load >= GOAL_STRUCTURED
            summary[result.key_set] = (result.load,)
            verdicts.append(passed)
            ending = ("keys ran out, every key placed" if result.exhausted
                      else "first failed insertion")
            print(f"{verdict(passed)} {hash_name} {result.key_set}: load {result.load:.4f}, "
                  f"{result.keys} keys, {result.stash_entries} in the stash, {ending} "
                  f"(goal {GOAL_STRUCTURED:.3f})")

    problems = count_problems(results + structured)
    for problem in problems:
        print(f"FAIL {hash_name} {problem}")
    print()
    return summary, all(verdicts) and not problems


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--hash", nargs="+", choices=tuple(HASHES), default=[ilm.SELECTED_HASH])
    parser.add_argument("--seeds", type=int, default=16)
    parser.add_argument("--first-seed", type=int, default=1)
    parser.add_argument("--sets", nargs="*", choices=STRUCTURED_SETS,
                        default=list(STRUCTURED_SETS))
    parser.add_argument("--max-kicks", type=int, default=200)
    parser.add_argument("--stash-depth", type=int, default=ilm.STASH_DEPTH)
    parser.add_argument("--jobs", type=int, choices=range(1, 5), default=1,
                        help="worker processes, at most 4")
    args = parser.parse_args(argv)

    pool = Pool(args.jobs) if args.jobs > 1 else None
    try:
        outcomes = {name: run_hash(name, args, pool) for name in args.hash}
    finally:
        if pool:
            pool.close()
            pool.join()

    # side by side
    order = [row for row in ("random",) + STRUCTURED_SETS
             if any(row in summary for summary, _ in outcomes.values())]
    print(f"{'load':>13} " + " ".join(f"{name:>22}" for name in outcomes))
    for row in order:
        cells = []
        for summary, _ in outcomes.values():
            figures = summary.get(row)
            if figures is None:
                cells.append(f"{'-':>22}")
            elif len(figures) == 3:
                cells.append(f"{figures[0]:.4f} {figures[1]:.4f} {figures[2]:.4f}".rjust(22))
            else:
                cells.append(f"{figures[0]:.4f}".rjust(22))
        print(f"{row:>13} " + " ".join(cells))

    return 0 if all(passed for _, passed in outcomes.values()) else 1


if __name__ == "__main__":
    sys.exit(main())
