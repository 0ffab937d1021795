import json
import os
import random
import unittest
from dataclasses import asdict
from pathlib import Path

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


class HashTest(unittest.TestCase):

    def test_way_buckets(self):
        for case in load_cases()["hashes"]:
            with self.subTest(label=case["label"], context=case["context"]):
                expected = [number(bucket) for bucket in case["buckets"]]
                self.assertEqual(ilm.way_buckets(number(case["label"]), number(case["context"])),
                                 expected)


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

    def check(self, loader):
        for case in load_cases()["lookups"]:
            with self.subTest(case=case["name"]):
                block = ilm.IlmBlock()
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
        self.check(load_directly)

    def test_loaded_through_registers(self):
        self.check(load_through_registers)

    def test_stash_lookup_after_reset(self):
        block = ilm.IlmBlock()
        entry = ilm.Entry(label=0, context=0, action=ilm.ACTION_SWAP, out_label=5, nexthop=6)
        block.register_write(ilm.stash_address(0, 0), entry.pack())
        descriptor = ilm.Descriptor(stack=(ilm.stack_entry(0, 1), 0, 0, 0), context=0, tag=1)
        self.assertEqual(block.lookup(0, descriptor).status, ilm.STATUS_HIT)
        block.core_reset()
        self.assertEqual(block.lookup(0, descriptor).status, ilm.STATUS_MISS)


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

    def test_engine_hash_load(self):
        results = [table_load.fill(seed) for seed in range(1, 5)]
        self.assertEqual(table_load.load_problems(results, 0.90, 1.0), [])
        for result in results:
            self.assertEqual(result.stash_entries, ilm.STASH_DEPTH)
            self.assertLessEqual(result.longest_walk, 200)

    def test_broken_hash_collapses(self):
        results = [table_load.fill(seed, hash_name="zero") for seed in range(1, 3)]
        for result in results:
            self.assertEqual(result.keys, ilm.WAYS * ilm.BUCKET_ENTRIES + ilm.STASH_DEPTH)
        self.assertEqual(len(table_load.load_problems(results, 0.90, 1.0)), len(results))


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
