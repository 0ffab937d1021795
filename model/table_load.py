#!/usr/bin/env python3
"""Load that one engine's ways and stash reach before the first insertion fails."""

import argparse
import hashlib
import random
import sys
from contextlib import nullcontext
from dataclasses import dataclass
from statistics import mean
from unittest import mock

from model import ilm_model as ilm

BUCKET_CAPACITY = ilm.WAYS * ilm.BUCKETS * ilm.BUCKET_ENTRIES


def uniform_hash(way, key):
    digest = hashlib.blake2b(key.to_bytes(4, "little"), digest_size=1, key=bytes([way + 1]))
    return digest.digest()[0]


def zero_hash(way, key):
    return 0


HASHES = {"engine": None, "uniform": uniform_hash, "zero": zero_hash}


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
    seed: int
    keys: int
    bucket_entries: int
    stash_entries: int
    first_stash_key: int
    kicks: int
    longest_walk: int

    @property
    def load(self):
        return self.bucket_entries / BUCKET_CAPACITY


def random_entries(rng):
    seen = set()
    while True:
        key = rng.getrandbits(ilm.KEY_BITS)
        if key in seen:
            continue
        seen.add(key)
        yield ilm.Entry(label=key >> 10, context=key & 0x3FF, action=ilm.ACTION_SWAP,
                        out_label=rng.getrandbits(20), nexthop=rng.getrandbits(11))


def fill(seed, max_kicks=200, stash_depth=ilm.STASH_DEPTH, hash_name="engine"):
    tables = ilm.EngineTables(stash_depth)
    builder = ilm.CuckooBuilder(tables, max_kicks=max_kicks, seed=seed)
    builder.rng = CountingRandom(seed)
    rng = random.Random(seed)
    keys = 0
    first_stash_key = None
    kicks = 0
    longest_walk = 0

    # the builder and the tables call the module's way_hash
    hash_function = HASHES[hash_name]
    patch = mock.patch.object(ilm, "way_hash", hash_function) if hash_function else nullcontext()
    with patch:
        for entry in random_entries(rng):
            before = builder.rng.kicks
            try:
                location = builder.insert(entry)
            except ilm.TableFull:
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
    return FillResult(seed=seed, keys=keys, bucket_entries=tables.entry_count() - stash_entries,
                      stash_entries=stash_entries, first_stash_key=first_stash_key,
                      kicks=kicks, longest_walk=longest_walk)


def load_problems(results, low, high):
    problems = []
    for result in results:
        if result.keys != result.bucket_entries + result.stash_entries:
            problems.append(f"seed {result.seed}: {result.keys} keys placed but "
                            f"{result.bucket_entries + result.stash_entries} entries in use")
        if not low <= result.load <= high:
            problems.append(f"seed {result.seed}: load {result.load:.4f} outside {low} to {high}")
    return problems


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--seeds", type=int, default=16)
    parser.add_argument("--first-seed", type=int, default=1)
    parser.add_argument("--max-kicks", type=int, default=200)
    parser.add_argument("--stash-depth", type=int, default=ilm.STASH_DEPTH)
    parser.add_argument("--hash", choices=tuple(HASHES), default="engine")
    parser.add_argument("--low", type=float, default=0.90,
                        help="lowest acceptable load of the bucket entries")
    parser.add_argument("--high", type=float, default=1.0)
    args = parser.parse_args(argv)

    print(f"hash {args.hash}, {ilm.WAYS} ways of {ilm.BUCKETS} buckets of "
          f"{ilm.BUCKET_ENTRIES} entries ({BUCKET_CAPACITY}), stash {args.stash_depth}, "
          f"max kicks {args.max_kicks}")
    print(f"{'seed':>4} {'keys':>5} {'bucket':>6} {'load':>7} {'stash':>5} {'first stash':>11} "
          f"{'kicks':>6} {'longest':>7}")
    results = []
    for seed in range(args.first_seed, args.first_seed + args.seeds):
        result = fill(seed, args.max_kicks, args.stash_depth, args.hash)
        results.append(result)
        first_stash = "-" if result.first_stash_key is None else result.first_stash_key
        print(f"{seed:>4} {result.keys:>5} {result.bucket_entries:>6} {result.load:>7.4f} "
              f"{result.stash_entries:>5} {first_stash:>11} {result.kicks:>6} {result.longest_walk:>7}")

    # summary
    loads = [result.load for result in results]
    keys = [result.keys for result in results]
    print(f"load  mean {mean(loads):.4f}  worst {min(loads):.4f}  best {max(loads):.4f}")
    print(f"keys  mean {mean(keys):.1f}  worst {min(keys)}  best {max(keys)}")

    problems = load_problems(results, args.low, args.high)
    for problem in problems:
        print(f"FAIL {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
