import json
import os
import random
import unittest
from dataclasses import asdict
from pathlib import Path
from unittest import mock

from model import ilm_model as ilm
from model import nexthop_cycles as cycles
from model import table_load

CASES = Path(os.environ.get(
    "ILM_MODEL_CASES",
    Path(__file__).resolve().parent.parent / "tests" / "cases" / "model_directed.json"))


def number(value):
    return int(value, 0) if isinstance(value, str) else value


def numbers(fields):
    return {name: number(value) for name, value in fields.items()}


def load_cases():
    with open(CASES) as handle:
        return json.load(handle)


def descriptor_of(case):
    stack = []
    for item in case["stack"]:
        label, bottom, *rest = [number(value) for value in item]
        traffic_class, ttl = (rest + [0, 0])[:2]
        stack.append(ilm.stack_entry(label, bottom, traffic_class, ttl))
    return ilm.Descriptor(stack=tuple(stack), context=number(case["context"]),
                          tag=number(case["tag"]))


def entry_of(item):
    return ilm.Entry(label=number(item["label"]), context=number(item["context"]),
                     action=number(item["action"]), out_label=number(item["out_label"]),
                     nexthop=number(item["nexthop"]), valid=number(item.get("valid", 1)))


def load_directly(block, case):
    tables = block.engines[case.get("engine", 0)]
    for item in case["entries"]:
        entry = entry_of(item)
        if "stash" in item:
            tables.stash[item["stash"]] = entry.pack()
        else:
            way = item["way"]
            tables.ways[way][ilm.way_hash(way, entry.key)][item["entry"]] = entry.pack()
    for index, word in case.get("nexthop", {}).items():
        block.nexthop[int(index)] = number(word)


def load_through_registers(block, case):
    target = case.get("engine", 0)
    buckets = {}
    for item in case["entries"]:
        entry = entry_of(item)
        if "stash" in item:
            block.register_write(ilm.stash_address(target, item["stash"]), entry.pack())
        else:
            way = item["way"]
            bucket = ilm.way_hash(way, entry.key)
            buckets.setdefault((way, bucket), [0] * ilm.BUCKET_ENTRIES)[item["entry"]] = entry.pack()
    for (way, bucket), words in buckets.items():
        for position, word in enumerate(words):
            block.register_write(ilm.bucket_address(target, way, bucket, position), word)
    for index, word in case.get("nexthop", {}).items():
        block.register_write(ilm.nexthop_address(int(index)), number(word))


# rows of the release 1.2 hash, from the C code of the integration notes
MASK_ROWS = (
    (0x00001, 0x000, (0x03, 0x01, 0x05, 0x11)),
    (0x00010, 0x005, (0xD8, 0x1A, 0x14, 0x86)),
    (0xABCDE, 0x123, (0x3B, 0x17, 0x21, 0x40)),
    (0xFFFFF, 0x3FF, (0xFF, 0xCF, 0xDF, 0xDE)),
)


def matrix(hash_function):
    return [[sum(((hash_function(way, 1 << bit) >> row) & 1) << bit for bit in range(ilm.KEY_BITS))
             for row in range(8)] for way in range(ilm.WAYS)]


class HashTest(unittest.TestCase):

    def test_fold_rows(self):
        for case in load_cases()["hashes"]:
            with self.subTest(label=case["label"], context=case["context"]):
                expected = [number(bucket) for bucket in case["buckets"]]
                self.assertEqual(ilm.way_buckets(number(case["label"]), number(case["context"]),
                                                 "fold"), expected)

    def test_mask_rows(self):
        for label, context, buckets in MASK_ROWS:
            with self.subTest(label=label, context=context):
                self.assertEqual(ilm.way_buckets(label, context, "mask"), list(buckets))

    def test_mask_matrix(self):
        self.assertEqual(matrix(ilm.mask_hash), [list(masks) for masks in ilm.WAY_MASKS])
        rng = random.Random(3)
        for _ in range(200):
            way = rng.randrange(ilm.WAYS)
            first = rng.getrandbits(ilm.KEY_BITS)
            second = rng.getrandbits(ilm.KEY_BITS)
            self.assertEqual(ilm.mask_hash(way, first ^ second),
                             ilm.mask_hash(way, first) ^ ilm.mask_hash(way, second))

    def test_context_rows(self):
        # contexts 0 to 255 and contexts at a stride of 4 of one label
        for label in (0x00000, 0xABCDE):
            for contexts in (range(256), range(0, 1024, 4)):
                with self.subTest(label=label, stride=contexts.step):
                    rows = [ilm.way_buckets(label, context, "mask") for context in contexts]
                    for way in range(ilm.WAYS):
                        self.assertEqual(len({row[way] for row in rows}), 256)

    def test_fold_groups(self):
        # every fold row bit takes key bits of one parity, the fault that release 1.2 removes
        even = 0x15555555
        for way, masks in enumerate(matrix(ilm.fold_hash)):
            for mask in masks:
                self.assertIn(mask & even, (0, mask), f"way {way} mask {mask:#010x}")

    def test_selection(self):
        self.assertEqual(ilm.SELECTED_HASH, "mask")
        key = ilm.key_of(0xABCDE, 0x123)
        self.assertEqual([ilm.way_hash(way, key) for way in range(ilm.WAYS)],
                         [ilm.mask_hash(way, key) for way in range(ilm.WAYS)])
        with mock.patch.object(ilm, "SELECTED_HASH", "fold"):
            self.assertEqual(ilm.way_buckets(0xABCDE, 0x123),
                             [ilm.fold_hash(way, key) for way in range(ilm.WAYS)])


class LayoutTest(unittest.TestCase):

    def setUp(self):
        self.layouts = load_cases()["layouts"]

    def test_entry(self):
        case = self.layouts["entry"]
        entry = ilm.Entry(**numbers(case["fields"]))
        self.assertEqual(entry.pack(), number(case["word"]))
        self.assertEqual(ilm.Entry.unpack(number(case["word"])), entry)

    def test_stack_entry(self):
        case = self.layouts["stack_entry"]
        self.assertEqual(ilm.stack_entry(**numbers(case["fields"])), number(case["word"]))

    def test_descriptor(self):
        case = self.layouts["descriptor_top_fields"]
        descriptor = ilm.Descriptor(stack=(0, 0, 0, 0), **numbers(case["fields"]))
        self.assertEqual(descriptor.pack(), number(case["word"]))
        self.assertEqual(ilm.Descriptor.unpack(number(case["word"])), descriptor)

    def test_results(self):
        for case in self.layouts["results"]:
            with self.subTest(fields=case["fields"]):
                result = ilm.Result(**numbers(case["fields"]))
                self.assertEqual(result.pack(), number(case["word"]))
                self.assertEqual(ilm.Result.unpack(number(case["word"])), result)

    def test_field_overflow(self):
        with self.assertRaises(ValueError):
            ilm.Result(status=0, popped=8, tag=0).pack()


class LookupTest(unittest.TestCase):

    maxDiff = None

    def check(self, loader, release="2.0"):
        for case in load_cases()["lookups"]:
            with self.subTest(case=case["name"], release=release):
                block = ilm.IlmBlock(release=release)
                loader(block, case)
                descriptor = descriptor_of(case)
                self.assertEqual(ilm.Descriptor.unpack(descriptor.pack()), descriptor)
                expected = ilm.Result(tag=descriptor.tag, **numbers(case["expect"]))
                result = block.lookup(case.get("engine", 0), descriptor)
                self.assertEqual(asdict(result), asdict(expected))
                for pipeline, fields in case.get("lookup_engines", {}).items():
                    other = block.lookup(int(pipeline), descriptor)
                    self.assertEqual((other.status, other.popped),
                                     (fields["status"], fields["popped"]))

    def test_loaded_directly(self):
        for name in ilm.WAY_HASHES:
            with self.subTest(hash=name), mock.patch.object(ilm, "SELECTED_HASH", name):
                self.check(load_directly)

    def test_loaded_through_registers(self):
        for name in ilm.WAY_HASHES:
            with self.subTest(hash=name), mock.patch.object(ilm, "SELECTED_HASH", name):
                self.check(load_through_registers)

    def test_directed_cases_in_release_2_1(self):
        # no directed case has a reserved label at the bottom in a context
        # other than 0, so both key rules give the same results
        self.check(load_through_registers, "2.1")

    def test_stash_lookup_after_reset(self):
        block = ilm.IlmBlock()
        entry = ilm.Entry(label=0, context=0, action=ilm.ACTION_SWAP, out_label=5, nexthop=6)
        block.register_write(ilm.stash_address(0, 0), entry.pack())
        descriptor = ilm.Descriptor(stack=(ilm.stack_entry(0, 1), 0, 0, 0), context=0, tag=1)
        self.assertEqual(block.lookup(0, descriptor).status, ilm.STATUS_HIT)
        block.core_reset()
        self.assertEqual(block.lookup(0, descriptor).status, ilm.STATUS_MISS)


def install(block, entry, way=None, stash=None, target=ilm.BROADCAST_TARGET):
    if stash is not None:
        block.register_write(ilm.stash_address(target, stash), entry.pack())
        return
    bucket = ilm.way_hash(way, entry.key)
    words = list(block.engines[target % ilm.ENGINES].ways[way][bucket])
    free = words.index(0)
    words[free] = entry.pack()
    for position, word in enumerate(words):
        block.register_write(ilm.bucket_address(target, way, bucket, position), word)


class KeyRuleTest(unittest.TestCase):

    def lookup(self, block, labels, context, pipeline=1):
        stack = [ilm.stack_entry(label, int(level == len(labels) - 1))
                 for level, label in enumerate(labels)]
        stack += [0] * (ilm.MAX_LEVELS - len(stack))
        descriptor = ilm.Descriptor(stack=tuple(stack), context=context, tag=0x155)
        result = block.lookup(pipeline, descriptor)
        return result.status, result.popped, result.out_label, result.nexthop_index

    def blocks(self):
        return {release: ilm.IlmBlock(release=release) for release in ilm.RELEASES}

    def test_default_is_release_2_0(self):
        self.assertEqual(ilm.IlmBlock().release, "2.0")
        self.assertEqual(ilm.lookup_context(2, 1, 9), 9)
        with self.assertRaises(ValueError):
            ilm.IlmBlock(release="2.2")
        with self.assertRaises(ValueError):
            ilm.lookup_context(2, 1, 9, "2.2")

    def test_lookup_context(self):
        cases = (
            (0, 1, 9, {"2.0": 9, "2.1": 0}),
            (15, 1, 0x3FF, {"2.0": 0x3FF, "2.1": 0}),
            (16, 1, 9, {"2.0": 9, "2.1": 9}),
            (1, 0, 9, {"2.0": 9, "2.1": 9}),
            (0x10000, 1, 9, {"2.0": 9, "2.1": 9}),
            (3, 1, 0, {"2.0": 0, "2.1": 0}),
        )
        for label, bottom, context, expected in cases:
            for release, key_context in expected.items():
                with self.subTest(label=label, bottom=bottom, release=release):
                    self.assertEqual(ilm.lookup_context(label, bottom, context, release), key_context)
                    self.assertEqual(ilm.lookup_key(label, bottom, context, release),
                                     ilm.key_of(label, key_context))

    def test_bottom_reserved_label_in_context_0(self):
        # ordinary pops reach each level in context 9, 33 or 700, and the
        # explicit null (label 0) at the bottom has its entry in context 0 only
        for level in range(ilm.MAX_LEVELS):
            for place in ("way", "stash"):
                with self.subTest(level=level, place=place):
                    blocks = self.blocks()
                    contexts = (9, 33, 700, 700)
                    labels = [100 + depth for depth in range(level)] + [0]
                    for block in blocks.values():
                        for depth in range(level):
                            install(block, ilm.Entry(label=100 + depth, context=contexts[depth],
                                                     action=ilm.ACTION_POP,
                                                     out_label=contexts[depth + 1]),
                                    way=depth)
                        reserved = ilm.Entry(label=0, context=0, action=ilm.ACTION_POP, nexthop=77)
                        if place == "way":
                            install(block, reserved, way=3)
                        else:
                            install(block, reserved, stash=5)
                    self.assertEqual(self.lookup(blocks["2.1"], labels, contexts[0]),
                                     (ilm.STATUS_HIT, level + 1, 0, 77))
                    self.assertEqual(self.lookup(blocks["2.0"], labels, contexts[0]),
                                     (ilm.STATUS_MISS, level, 0, 0))

    def test_reserved_label_above_the_bottom_keeps_its_context(self):
        # router alert (label 1) above the bottom: the entry of context 9
        # pops into context 9, the one of context 0 would pop into context 5
        blocks = self.blocks()
        for block in blocks.values():
            install(block, ilm.Entry(1, 9, ilm.ACTION_POP, out_label=9), way=0)
            install(block, ilm.Entry(1, 0, ilm.ACTION_POP, out_label=5), way=1)
            install(block, ilm.Entry(100, 9, ilm.ACTION_SWAP, out_label=200, nexthop=20), way=2)
            install(block, ilm.Entry(100, 5, ilm.ACTION_SWAP, out_label=300, nexthop=30), stash=0)
        for release, block in blocks.items():
            with self.subTest(release=release):
                self.assertEqual(self.lookup(block, [1, 100], 9), (ilm.STATUS_HIT, 1, 200, 20))
                self.assertEqual(self.lookup(block, [1, 100], 0), (ilm.STATUS_HIT, 1, 300, 30))

        # only the entry of context 0: context 9 misses at level 0 in both releases
        blocks = self.blocks()
        for block in blocks.values():
            install(block, ilm.Entry(1, 0, ilm.ACTION_POP, out_label=5), way=1)
            install(block, ilm.Entry(100, 5, ilm.ACTION_SWAP, out_label=300), way=2)
        for release, block in blocks.items():
            with self.subTest(release=release, entries="context 0 only"):
                self.assertEqual(self.lookup(block, [1, 100], 9), (ilm.STATUS_MISS, 0, 0, 0))

    def test_label_15_against_16(self):
        blocks = self.blocks()
        for block in blocks.values():
            for label in (15, 16):
                install(block, ilm.Entry(label, 0, ilm.ACTION_FORWARD, nexthop=label), way=label % ilm.WAYS)
                install(block, ilm.Entry(label, 9, ilm.ACTION_FORWARD, nexthop=100 + label),
                        way=(label + 1) % ilm.WAYS)
        expected = {"2.0": {15: 115, 16: 116}, "2.1": {15: 15, 16: 116}}
        for release, block in blocks.items():
            for label, nexthop in expected[release].items():
                with self.subTest(release=release, label=label):
                    self.assertEqual(self.lookup(block, [label], 9), (ilm.STATUS_HIT, 0, label, nexthop))

        # entries in context 0 only
        blocks = self.blocks()
        for block in blocks.values():
            for label in (15, 16):
                install(block, ilm.Entry(label, 0, ilm.ACTION_FORWARD, nexthop=label), way=label % ilm.WAYS)
        expected = {"2.0": {15: ilm.STATUS_MISS, 16: ilm.STATUS_MISS},
                    "2.1": {15: ilm.STATUS_HIT, 16: ilm.STATUS_MISS}}
        for release, block in blocks.items():
            for label, status in expected[release].items():
                with self.subTest(release=release, label=label, entries="context 0 only"):
                    self.assertEqual(self.lookup(block, [label], 9)[0], status)

    def test_bottom_reserved_label_in_its_own_context_only(self):
        blocks = self.blocks()
        for block in blocks.values():
            install(block, ilm.Entry(label=2, context=9, action=ilm.ACTION_POP, nexthop=12), way=2)
            install(block, ilm.Entry(label=13, context=9, action=ilm.ACTION_POP, nexthop=13), stash=3)
        expected = {"2.0": ((ilm.STATUS_HIT, 1, 0, 12), (ilm.STATUS_HIT, 1, 0, 13)),
                    "2.1": ((ilm.STATUS_MISS, 0, 0, 0), (ilm.STATUS_MISS, 0, 0, 0))}
        for release, block in blocks.items():
            with self.subTest(release=release):
                self.assertEqual((self.lookup(block, [2], 9), self.lookup(block, [13], 9)),
                                 expected[release])

    def test_register_access_keeps_its_address(self):
        # the key rule applies to lookups only
        for release, block in self.blocks().items():
            with self.subTest(release=release):
                entry = ilm.Entry(label=2, context=9, action=ilm.ACTION_POP)
                install(block, entry, way=1, target=2)
                bucket = ilm.way_hash(1, entry.key)
                self.assertEqual(block.register_read(ilm.bucket_address(2, 1, bucket, 0)), entry.pack())
                install(block, entry, stash=7, target=2)
                self.assertEqual(block.register_read(ilm.stash_address(2, 7)), entry.pack())


class AddressTest(unittest.TestCase):

    def test_encoders(self):
        self.assertEqual(ilm.bucket_address(2, 1, 0, 0), 0x2400)
        self.assertEqual(ilm.bucket_address(4, 3, 0xFF, 3), 0x4FFF)
        self.assertEqual(ilm.stash_address(3, 23), 0x9317)
        self.assertEqual(ilm.stash_address(4, 0), 0x9400)
        self.assertEqual(ilm.nexthop_address(2047), 0x87FF)
        with self.assertRaises(ValueError):
            ilm.nexthop_address(2048)


class RegisterTest(unittest.TestCase):

    def test_sequences(self):
        for sequence in load_cases()["registers"]:
            with self.subTest(sequence=sequence["name"]):
                block = ilm.IlmBlock()
                for step, (operation, address, data) in enumerate(sequence["accesses"]):
                    if operation == "write":
                        block.register_write(number(address), number(data))
                    else:
                        self.assertEqual(block.register_read(number(address)), number(data),
                                         f"access {step}, read of {address}")


class CuckooTest(unittest.TestCase):

    def test_fill_until_full(self):
        rng = random.Random(7)
        tables = ilm.EngineTables()
        builder = ilm.CuckooBuilder(tables, seed=11)
        placed = {}
        keys = rng.sample(range(1 << ilm.KEY_BITS), 5000)
        failed_key = None
        for key in keys:
            entry = ilm.Entry(label=key >> 10, context=key & 0x3FF, action=ilm.ACTION_SWAP,
                              out_label=rng.getrandbits(20), nexthop=rng.getrandbits(11))
            snapshot = ([[list(bucket) for bucket in way] for way in tables.ways], list(tables.stash))
            try:
                builder.insert(entry)
            except ilm.TableFull:
                failed_key = key
                self.assertEqual(([[list(bucket) for bucket in way] for way in tables.ways],
                                  list(tables.stash)), snapshot)
                break
            placed[key] = entry

        self.assertIsNotNone(failed_key)
        self.assertTrue(all(tables.stash))
        self.assertLessEqual(len(placed), ilm.WAYS * ilm.BUCKETS * ilm.BUCKET_ENTRIES + ilm.STASH_DEPTH)
        self.assertGreater(len(placed), 0.9 * ilm.WAYS * ilm.BUCKETS * ilm.BUCKET_ENTRIES)
        self.assertEqual(tables.entry_count(), len(placed))
        for key, entry in placed.items():
            self.assertEqual(tables.find(entry.label, entry.context), entry)
        self.assertIsNone(tables.find(failed_key >> 10, failed_key & 0x3FF))

        # the same tables loaded through the register port
        block = ilm.IlmBlock()
        for address, word in ilm.table_load_writes(tables, 2):
            block.register_write(address, word)
        for key, entry in list(placed.items())[:500]:
            descriptor = ilm.Descriptor(stack=(ilm.stack_entry(entry.label, 1), 0, 0, 0),
                                        context=entry.context, tag=0)
            result = block.lookup(2, descriptor)
            self.assertEqual((result.status, result.out_label, result.nexthop_index),
                             (ilm.STATUS_HIT, entry.out_label, entry.nexthop))

    def test_update_and_remove(self):
        tables = ilm.EngineTables()
        builder = ilm.CuckooBuilder(tables)
        builder.insert(ilm.Entry(label=9, context=1, action=ilm.ACTION_SWAP, out_label=1))
        builder.insert(ilm.Entry(label=9, context=1, action=ilm.ACTION_SWAP, out_label=2))
        self.assertEqual(tables.entry_count(), 1)
        self.assertEqual(tables.find(9, 1).out_label, 2)
        self.assertTrue(builder.remove(9, 1))
        self.assertIsNone(tables.find(9, 1))
        self.assertFalse(builder.remove(9, 1))


class TableLoadTest(unittest.TestCase):

    def check_random(self, hash_name, low):
        results = [table_load.fill(seed, hash_name=hash_name) for seed in range(1, 5)]
        self.assertEqual(table_load.count_problems(results), [])
        for result in results:
            self.assertGreaterEqual(result.load, low)
            self.assertFalse(result.exhausted)
            self.assertEqual(result.stash_entries, ilm.STASH_DEPTH)
            self.assertLessEqual(result.longest_walk, 200)

    def test_fold_hash_load(self):
        self.check_random("fold", 0.90)

    def test_mask_hash_load(self):
        self.check_random("mask", table_load.GOAL_RANDOM_WORST)

    def test_structured_sets(self):
        for name in table_load.STRUCTURED_SETS:
            with self.subTest(key_set=name):
                result = table_load.fill(1, hash_name="mask", key_set=name)
                self.assertEqual(table_load.count_problems([result]), [])
                self.assertGreaterEqual(result.load, table_load.GOAL_STRUCTURED)

        # the fold hash gives labels in sequence only 64 rows of way 2
        result = table_load.fill(1, hash_name="fold", key_set="sequence")
        self.assertLess(result.load, 0.9)
        self.assertFalse(result.exhausted)

    def test_set_sizes(self):
        expected = {"contexts": 4096, "stride-256": 4096, "stride-16": 65536,
                    "shared-labels": 4096}
        for name, size in expected.items():
            with self.subTest(key_set=name):
                keys = list(table_load.structured_keys(name))
                self.assertEqual(len(keys), size)
                self.assertEqual(len(set(keys)), size)

    def test_broken_hash_collapses(self):
        results = [table_load.fill(seed, hash_name="zero") for seed in range(1, 3)]
        for result in results:
            self.assertEqual(result.keys, ilm.WAYS * ilm.BUCKET_ENTRIES + ilm.STASH_DEPTH)
            self.assertLess(result.load, table_load.GOAL_RANDOM_WORST)


class CycleModelTest(unittest.TestCase):

    def test_augmenting_path(self):
        # pipeline 0 holds bank 0 and can move to bank 1, which frees bank 0
        # for pipeline 1
        from collections import deque
        pending = [[deque() for _ in range(cycles.BANKS)] for _ in range(cycles.PIPELINES)]
        pending[0][0].append((0, 0))
        pending[0][1].append((1, 0))
        pending[1][0].append((8, 0))
        owner = [None] * cycles.BANKS
        owner[0] = 0
        self.assertTrue(cycles.augment(1, owner, pending, set()))
        self.assertEqual(owner[:2], [1, 0])
        self.assertFalse(cycles.augment(2, owner, pending, set()))

    def test_workload_table(self):
        table = cycles.workload_table(12)
        self.assertEqual(len(table), 224)
        self.assertTrue(all(0 <= index < 2048 for index in table))
        self.assertEqual(len({index & 7 for index in table}), cycles.BANKS)

    def test_two_completions_within_egress(self):
        for allocator in ("two-ahead", "two-late"):
            with self.subTest(allocator=allocator):
                settled, = cycles.simulate(24, 8, 2, "workload", 3, 0, allocator=allocator,
                                           pending_delay=7, credit_delay=1, windows=((1000, 4000),))
                self.assertLessEqual(settled["egress_peak"], 8)
                self.assertLessEqual(max(settled["results"]), 3000)
                self.assertGreater(min(settled["results"]), 2990)
                shared = cycles.simulate(24, 8, 2, "shared", 3, 3000, allocator=allocator)
                self.assertEqual(shared["results"], [3000] * cycles.PIPELINES)


if __name__ == "__main__":
    unittest.main()
