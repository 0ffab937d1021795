"""Reference model of the ILM lookup block at its ports and registers."""

import random
from dataclasses import dataclass

ENGINES = 4
WAYS = 4
BUCKETS = 256
BUCKET_ENTRIES = 4
STASH_DEPTH = 24
STASH_DEPTH_RANGE = (8, 24)
SLOTS = 24
NEXTHOP_ENTRIES = 2048
NEXTHOP_BANKS = 8
MAX_LEVELS = 4

ACTION_POP = 0
ACTION_SWAP = 1
ACTION_FORWARD = 2
ACTION_RESERVED = 3

STATUS_HIT = 0
STATUS_MISS = 1
STATUS_TOO_DEEP = 2

BROADCAST_TARGET = 4
NEXTHOP_BASE = 0x8000
STASH_BASE = 0x9000
CONFIG_ADDRESS = 0xF000
DRAIN_ADDRESS = 0xF001

KEY_BITS = 30
NEXTHOP_RESULT_MASK = (1 << 60) - 1
WORD_MASK = (1 << 64) - 1


def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def place(value, low, width):
    if value < 0 or value >> width:
        raise ValueError(f"{value:#x} does not fit in {width} bits")
    return value << low


# way hashes

def key_of(label, context):
    return (label << 10) | context


# key context of a level. release 2.1 looks up a reserved label (below 16)
# at the bottom of its stack in context 0, and release 2.0 in the level's
# context like any other label
RELEASES = ("2.0", "2.1")
RESERVED_LABELS = 16


def lookup_context(label, bottom, context, release="2.0"):
    if release not in RELEASES:
        raise ValueError(f"release {release} not one of {RELEASES}")
    if release == "2.1" and label < RESERVED_LABELS and bottom:
        return 0
    return context


def lookup_key(label, bottom, context, release="2.0"):
    return key_of(label, lookup_context(label, bottom, context, release))


# release 1.1: the key rotated left by 7w bits and folded into 8 bits
def fold_hash(way, key):
    shift = (7 * way) % KEY_BITS
    mask = (1 << KEY_BITS) - 1
    rotated = ((key << shift) | (key >> (KEY_BITS - shift))) & mask if shift else key
    return (field(rotated, 0, 8) ^ field(rotated, 8, 8)
            ^ field(rotated, 16, 8) ^ field(rotated, 24, 6))


# release 1.2: row bit i of way w is the parity of the key bits in WAY_MASKS[w][i]
WAY_MASKS = (
    (0x110E0410, 0x04102468, 0x0048214A, 0x200C7020,
     0x04C08114, 0x01289880, 0x03021281, 0x080B4050),
    (0x08042470, 0x17210004, 0x0440410B, 0x00A6080C,
     0x11008209, 0x20818840, 0x10101087, 0x021820A8),
    (0x14601440, 0x00990122, 0x004A0C81, 0x044E8008,
     0x08886090, 0x20501220, 0x1200C904, 0x038808A0),
    (0x03840440, 0x00B00B01, 0x01496008, 0x19120180,
     0x04150490, 0x00C28012, 0x08201225, 0x30804920),
)


def mask_hash(way, key):
    row = 0
    for bit, mask in enumerate(WAY_MASKS[way]):
        row |= ((key & mask).bit_count() & 1) << bit
    return row


WAY_HASHES = {"fold": fold_hash, "mask": mask_hash}

# hash of the current release, 1.2 (the frozen 1.1 bench has its own copy)
SELECTED_HASH = "mask"


def way_hash(way, key):
    return WAY_HASHES[SELECTED_HASH](way, key)


def way_buckets(label, context, hash_name=None):
    hash_function = WAY_HASHES[hash_name or SELECTED_HASH]
    key = key_of(label, context)
    return [hash_function(way, key) for way in range(WAYS)]


# entry, descriptor and result layouts

@dataclass(frozen=True)
class Entry:
    label: int
    context: int
    action: int
    out_label: int = 0
    nexthop: int = 0
    valid: int = 1

    def pack(self):
        return (place(self.valid, 63, 1) | place(self.label, 43, 20)
                | place(self.context, 33, 10) | place(self.action, 31, 2)
                | place(self.out_label, 11, 20) | place(self.nexthop, 0, 11))

    @classmethod
    def unpack(cls, word):
        return cls(label=field(word, 43, 20), context=field(word, 33, 10),
                   action=field(word, 31, 2), out_label=field(word, 11, 20),
                   nexthop=field(word, 0, 11), valid=field(word, 63, 1))

    @property
    def key(self):
        return key_of(self.label, self.context)

    @property
    def next_context(self):
        return field(self.out_label, 0, 10)


def stack_entry(label, bottom, traffic_class=0, ttl=0):
    return (place(label, 12, 20) | place(traffic_class, 9, 3)
            | place(bottom, 8, 1) | place(ttl, 0, 8))


@dataclass(frozen=True)
class Descriptor:
    stack: tuple
    context: int
    tag: int

    def pack(self):
        if len(self.stack) != MAX_LEVELS:
            raise ValueError("a descriptor carries four label stack entries")
        word = place(self.context, 128, 10) | place(self.tag, 138, 14)
        for level, entry in enumerate(self.stack):
            word |= place(entry, 32 * level, 32)
        return word

    @classmethod
    def unpack(cls, word):
        stack = tuple(field(word, 32 * level, 32) for level in range(MAX_LEVELS))
        return cls(stack=stack, context=field(word, 128, 10), tag=field(word, 138, 14))

    def label(self, level):
        return field(self.stack[level], 12, 20)

    def bottom(self, level):
        return field(self.stack[level], 8, 1)


@dataclass(frozen=True)
class Result:
    status: int
    popped: int
    tag: int
    action: int = 0
    out_label: int = 0
    nexthop_index: int = 0
    nexthop_entry: int = 0

    def pack(self):
        return (place(self.nexthop_entry, 0, 60) | place(self.nexthop_index, 60, 11)
                | place(self.out_label, 71, 20) | place(self.action, 91, 2)
                | place(self.popped, 93, 3) | place(self.status, 96, 2)
                | place(self.tag, 98, 14))

    @classmethod
    def unpack(cls, word):
        return cls(nexthop_entry=field(word, 0, 60), nexthop_index=field(word, 60, 11),
                   out_label=field(word, 71, 20), action=field(word, 91, 2),
                   popped=field(word, 93, 3), status=field(word, 96, 2),
                   tag=field(word, 98, 14))


# register address encoders

def bucket_address(target, way, bucket, entry):
    return place(target, 12, 3) | place(way, 10, 2) | place(bucket, 2, 8) | place(entry, 0, 2)


def stash_address(target, entry):
    return STASH_BASE | place(target, 8, 3) | place(entry, 0, 5)


def nexthop_address(index):
    return NEXTHOP_BASE | place(index, 0, 11)


# engine tables

class EngineTables:

    def __init__(self, stash_depth=STASH_DEPTH):
        self.stash_depth = stash_depth
        self.clear()

    def clear(self):
        self.ways = [[[0] * BUCKET_ENTRIES for _ in range(BUCKETS)] for _ in range(WAYS)]
        self.stash = [0] * self.stash_depth
        self.staging = [0] * BUCKET_ENTRIES
        self.staging_mask = 0
        self.staging_way = 0
        self.staging_bucket = 0

    def find(self, label, context):
        key = key_of(label, context)
        for way in range(WAYS):
            for word in self.ways[way][way_hash(way, key)]:
                if field(word, 63, 1) and field(word, 33, 30) == key:
                    return Entry.unpack(word)
        for word in self.stash:
            if field(word, 63, 1) and field(word, 33, 30) == key:
                return Entry.unpack(word)
        return None

    def stage(self, way, bucket, entry, word):
        if (way, bucket) != (self.staging_way, self.staging_bucket):
            self.staging_mask = 0
            self.staging_way = way
            self.staging_bucket = bucket
        self.staging[entry] = word
        self.staging_mask |= 1 << entry
        if entry == BUCKET_ENTRIES - 1 and self.staging_mask == (1 << BUCKET_ENTRIES) - 1:
            self.ways[way][bucket] = list(self.staging)
            self.staging_mask = 0

    def entry_count(self):
        count = sum(field(word, 63, 1) for way in self.ways for bucket in way for word in bucket)
        return count + sum(field(word, 63, 1) for word in self.stash)


class TableFull(Exception):
    pass


class CuckooBuilder:
    """Places entries into one engine's ways and stash, as software loads them."""

    def __init__(self, tables, max_kicks=200, seed=0):
        self.tables = tables
        self.max_kicks = max_kicks
        self.rng = random.Random(seed)

    def _locate(self, key):
        for way in range(WAYS):
            bucket = way_hash(way, key)
            for slot, word in enumerate(self.tables.ways[way][bucket]):
                if field(word, 63, 1) and field(word, 33, 30) == key:
                    return ("way", way, bucket, slot)
        for slot, word in enumerate(self.tables.stash):
            if field(word, 63, 1) and field(word, 33, 30) == key:
                return ("stash", slot)
        return None

    def _free_entry(self, key, skip_way=None):
        for way in range(WAYS):
            if way == skip_way:
                continue
            bucket = way_hash(way, key)
            for slot, word in enumerate(self.tables.ways[way][bucket]):
                if not field(word, 63, 1):
                    return way, bucket, slot
        return None

    def insert(self, entry):
        if not entry.valid:
            raise ValueError("only valid entries are placed")
        word = entry.pack()
        key = entry.key
        location = self._locate(key)
        if location is not None:
            if location[0] == "way":
                _, way, bucket, slot = location
                self.tables.ways[way][bucket][slot] = word
            else:
                self.tables.stash[location[1]] = word
            return location

        undo = []
        homeless = word
        last_way = None
        for _ in range(self.max_kicks):
            homeless_key = field(homeless, 33, 30)
            free = self._free_entry(homeless_key, skip_way=last_way)
            if free is not None:
                way, bucket, slot = free
                self.tables.ways[way][bucket][slot] = homeless
                return ("way", way, bucket, slot)

            # displace a random entry of another way
            choices = [way for way in range(WAYS) if way != last_way]
            way = self.rng.choice(choices)
            bucket = way_hash(way, homeless_key)
            slot = self.rng.randrange(BUCKET_ENTRIES)
            undo.append((way, bucket, slot, self.tables.ways[way][bucket][slot]))
            homeless, self.tables.ways[way][bucket][slot] = self.tables.ways[way][bucket][slot], homeless
            last_way = way

        for slot, stashed in enumerate(self.tables.stash):
            if not field(stashed, 63, 1):
                self.tables.stash[slot] = homeless
                return ("stash", slot)

        # undo the kicks so that a failed insert changes nothing
        for way, bucket, slot, previous in reversed(undo):
            self.tables.ways[way][bucket][slot] = previous
        raise TableFull(f"no room for key {key:#010x}: ways and stash full")

    def remove(self, label, context):
        location = self._locate(key_of(label, context))
        if location is None:
            return False
        if location[0] == "way":
            _, way, bucket, slot = location
            self.tables.ways[way][bucket][slot] = 0
        else:
            self.tables.stash[location[1]] = 0
        return True


def table_load_writes(tables, target):
    """Register writes that load every bucket and stash entry of one engine."""
    writes = []
    for way in range(WAYS):
        for bucket in range(BUCKETS):
            words = tables.ways[way][bucket]
            if not any(words):
                continue
            for entry, word in enumerate(words):
                writes.append((bucket_address(target, way, bucket, entry), word))
    for entry, word in enumerate(tables.stash):
        if word:
            writes.append((stash_address(target, entry), word))
    return writes


# block

class IlmBlock:

    def __init__(self, stash_depth=STASH_DEPTH, slots=SLOTS, release="2.0"):
        if not STASH_DEPTH_RANGE[0] <= stash_depth <= STASH_DEPTH_RANGE[1]:
            raise ValueError(f"stash depth {stash_depth} outside {STASH_DEPTH_RANGE}")
        if release not in RELEASES:
            raise ValueError(f"release {release} not one of {RELEASES}")
        self.release = release
        self.stash_depth = stash_depth
        self.slots = slots
        self.engines = [EngineTables(stash_depth) for _ in range(ENGINES)]
        self.nexthop = [0] * NEXTHOP_ENTRIES

    def core_reset(self):
        for engine in self.engines:
            engine.clear()
        self.nexthop = [0] * NEXTHOP_ENTRIES

    # lookup

    def lookup(self, pipeline, descriptor):
        tables = self.engines[pipeline]
        context = descriptor.context
        for level in range(MAX_LEVELS):
            label = descriptor.label(level)
            key_context = lookup_context(label, descriptor.bottom(level), context, self.release)
            entry = tables.find(label, key_context)
            if entry is None:
                return Result(status=STATUS_MISS, popped=level, tag=descriptor.tag)

            if entry.action == ACTION_POP:
                if descriptor.bottom(level):
                    return self._hit(descriptor, entry, level + 1, 0)
                context = entry.next_context
                continue

            if entry.action == ACTION_SWAP:
                return self._hit(descriptor, entry, level, entry.out_label)
            return self._hit(descriptor, entry, level, label)

        return Result(status=STATUS_TOO_DEEP, popped=MAX_LEVELS, tag=descriptor.tag)

    def _hit(self, descriptor, entry, popped, out_label):
        return Result(status=STATUS_HIT, popped=popped, tag=descriptor.tag,
                      action=entry.action, out_label=out_label,
                      nexthop_index=entry.nexthop,
                      nexthop_entry=self.nexthop[entry.nexthop] & NEXTHOP_RESULT_MASK)

    # register port

    def register_write(self, address, data):
        data &= WORD_MASK
        if address < NEXTHOP_BASE:
            target = field(address, 12, 3)
            way = field(address, 10, 2)
            bucket = field(address, 2, 8)
            entry = field(address, 0, 2)
            for engine in self._write_targets(target):
                engine.stage(way, bucket, entry, data)
        elif address < NEXTHOP_BASE + NEXTHOP_ENTRIES:
            self.nexthop[field(address, 0, 11)] = data
        elif self._is_stash(address):
            target = field(address, 8, 3)
            entry = field(address, 0, 5)
            if entry < self.stash_depth:
                for engine in self._write_targets(target):
                    engine.stash[entry] = data

    def register_read(self, address):
        if address < NEXTHOP_BASE:
            engine = self._read_target(field(address, 12, 3))
            if engine is None:
                return 0
            way = field(address, 10, 2)
            bucket = field(address, 2, 8)
            return engine.ways[way][bucket][field(address, 0, 2)]
        if address < NEXTHOP_BASE + NEXTHOP_ENTRIES:
            return self.nexthop[field(address, 0, 11)]
        if self._is_stash(address):
            engine = self._read_target(field(address, 8, 3))
            entry = field(address, 0, 5)
            if engine is None or entry >= self.stash_depth:
                return 0
            return engine.stash[entry]
        if address == CONFIG_ADDRESS:
            return place(self.stash_depth, 0, 5) | place(self.slots, 8, 6)
        if address == DRAIN_ADDRESS:
            # the model has no lookups in flight, so every mark has left
            return 1
        return 0

    @staticmethod
    def _is_stash(address):
        return (STASH_BASE <= address <= STASH_BASE + 0x4FF) and field(address, 5, 3) == 0

    def _write_targets(self, target):
        if target < ENGINES:
            return [self.engines[target]]
        if target == BROADCAST_TARGET:
            return self.engines
        return []

    def _read_target(self, target):
        if target < ENGINES:
            return self.engines[target]
        if target == BROADCAST_TARGET:
            return self.engines[0]
        return None
