#!/usr/bin/env python3
"""Cycle model of the next-hop stage, used to size the slots and egress buffers."""

import argparse
import random
import sys
import time
from collections import deque

PIPELINES = 4
BANKS = 8

# A slot handed off in cycle h passes E0 to E4 in h+1 to h+5 and is
# pending at the allocator in h+6. A grant in cycle a registers the bank
# address, reads the SRAM in a+2 and writes the egress buffer in a+3.
# The built top registers the engine result as it enters the slots, which
# is one more cycle before the allocator (--pending-delay 7).
HANDOFF_TO_PENDING = 6
GRANT_TO_COMPLETION = 3

# The plain wavefront requests every bank with a pending slot. The
# deep-first allocator runs a first wavefront over the banks in which the
# pipeline has two or more pending slots and fills the rest in a second.
# Each pass is (list depth, completions the row already has).
#
# The two-completion allocators let a pipeline with egress room take a
# second bank in a cycle. In two-ahead the second grant comes from a second
# deep pass, which in logic is built one cycle ahead with the first, ahead
# of the late pass. In two-late it comes from a pass after the late one.
ALLOCATOR_PASSES = {
    "wavefront": ((1, 0),),
    "deep-first": ((2, 0), (1, 0)),
    "two-ahead": ((2, 0), (2, 1), (1, 0)),
    "two-late": ((2, 0), (1, 0), (1, 1)),
    "maximum": ((2, 0), (1, 0)),
}

# The maximum allocator follows the deep-first passes with augmenting
# paths, which no single cycle of logic holds, to bound what any allocator
# with one completion a pipeline can give.


def augment(pipeline, owner, pending, visited):
    for bank in range(BANKS):
        if bank in visited or not pending[pipeline][bank]:
            continue
        visited.add(bank)
        if owner[bank] is None or augment(owner[bank], owner, pending, visited):
            owner[bank] = pipeline
            return True
    return False


# a waiting miss takes the pipeline's completion ahead of the wavefront
# once it is this old
FORCE_AGE = 4

TRAFFIC = ("uniform", "shared", "hot", "workload")
MISS = -1

# The sustained workload of the testbench: 32 groups of keys, every fourth
# of 10 and the others of 6, each key with a next hop drawn from a pool of
# 256 indices dealt round the eight banks with a random row. Every lookup
# picks a key of the whole table at random and misses in 5% of the cases.
WORKLOAD_GROUPS = 32
WORKLOAD_NEXT_HOPS = 256
WORKLOAD_MISS_PERCENT = 5


def workload_table(seed):
    rng = random.Random(seed ^ 0x7AB1E)
    pool = [(rng.getrandbits(8) << 3) | (item % BANKS) for item in range(WORKLOAD_NEXT_HOPS)]
    size = sum(10 if group % 4 == 3 else 6 for group in range(WORKLOAD_GROUPS))
    return [pool[rng.randrange(len(pool))] for _ in range(size)]


HOT_BANK = 3
HOT_INDICES = tuple(HOT_BANK | (row << 3) for row in (1, 2, 3, 4))
SHARED_INDEX = 0x2A5


def index_stream(traffic, rng, seed=0):
    if traffic == "workload":
        table = workload_table(seed)

        def pick():
            if rng.randrange(100) < WORKLOAD_MISS_PERCENT:
                return MISS
            return table[rng.randrange(len(table))]
        return pick
    if traffic == "uniform":
        return lambda: rng.getrandbits(11)
    if traffic == "shared":
        return lambda: SHARED_INDEX
    if traffic == "hot":
        return lambda: HOT_INDICES[rng.getrandbits(2)]
    raise ValueError(traffic)


def diagonal_orders():
    # Cell (row, (row + d) mod 8) of diagonal d; one diagonal never repeats a
    # bank. The diagonal start alone favours the last rows in a 4x8 array, so
    # the rows also rotate over the pipelines, once every eight cycles.
    orders = []
    for rotation in range(PIPELINES):
        for start in range(BANKS):
            cells = []
            for step in range(BANKS):
                diagonal = (start + step) % BANKS
                for row in range(PIPELINES):
                    cells.append(((row + rotation) % PIPELINES, (row + diagonal) % BANKS))
            orders.append(tuple(cells))
    return tuple(orders)


DIAGONALS = diagonal_orders()


def simulate(slots, egress_depth, return_delay, traffic, seed, cycles,
             allocator="wavefront", warmup=2000, ready=(1.0, 1.0, 1.0, 1.0),
             pending_delay=HANDOFF_TO_PENDING, credit_delay=0, windows=None):
    passes = ALLOCATOR_PASSES[allocator]
    rng = random.Random(seed)
    next_index = index_stream(traffic, rng, seed)
    ready_rng = random.Random(seed ^ 0x5EED)

    # west column: ingress skid and slots free for hand-off
    skid = [deque() for _ in range(PIPELINES)]
    free = [slots] * PIPELINES
    return_ring_size = return_delay + 2
    returns = [[0] * PIPELINES for _ in range(return_ring_size)]

    # engines and east column
    arrivals = [[None] * PIPELINES for _ in range(pending_delay)]
    pending = [[deque() for _ in range(BANKS)] for _ in range(PIPELINES)]
    misses = [deque() for _ in range(PIPELINES)]
    completions = [[[] for _ in range(PIPELINES)] for _ in range(GRANT_TO_COMPLETION + 1)]
    egress = [deque() for _ in range(PIPELINES)]
    credits_used = [0] * PIPELINES
    credit_ring = [[0] * PIPELINES for _ in range(credit_delay + 1)]
    head_offered = [None] * PIPELINES
    first_result = [None] * PIPELINES

    # figures over the measured cycles, or over each window
    windowed = windows is not None
    if not windowed:
        windows = ((warmup, warmup + cycles),)
        total = warmup + cycles
    else:
        total = max(end for _, end in windows)
    figures = [{"results": [0] * PIPELINES, "stalls": [0] * PIPELINES,
                "missed": [0] * PIPELINES, "idle": [0] * PIPELINES,
                "worst_latency": 0, "latency_sum": 0, "latency_count": 0,
                "egress_peak": 0, "length": end - start}
               for start, end in windows]
    always_ready = [probability >= 1.0 for probability in ready]
    grant_ring = len(completions)

    for cycle in range(total):
        active = [window for window, (start, end) in zip(figures, windows) if start <= cycle < end]
        popped = [0] * PIPELINES
        granted = [0] * PIPELINES

        # slot returns reach the west ingress
        arriving = returns[cycle % return_ring_size]
        for pipeline in range(PIPELINES):
            if arriving[pipeline]:
                free[pipeline] += arriving[pipeline]
                arriving[pipeline] = 0

        # result ports
        for pipeline in range(PIPELINES):
            buffer = egress[pipeline]
            if not buffer or buffer[0][0] >= cycle:
                # an idle port is counted only where results are taken at once
                if always_ready[pipeline] and first_result[pipeline] is not None:
                    for window in active:
                        window["idle"][pipeline] += 1
                continue
            if head_offered[pipeline] is None:
                head_offered[pipeline] = cycle
            if always_ready[pipeline] or ready_rng.random() < ready[pipeline]:
                _, accepted = buffer.popleft()
                popped[pipeline] = 1
                if first_result[pipeline] is None:
                    first_result[pipeline] = cycle
                latency = head_offered[pipeline] - accepted
                for window in active:
                    window["results"][pipeline] += 1
                    window["latency_sum"] += latency
                    window["latency_count"] += 1
                    if latency > window["worst_latency"]:
                        window["worst_latency"] = latency
                head_offered[pipeline] = None

        # egress writes free their slots
        writing = completions[cycle % grant_ring]
        for pipeline in range(PIPELINES):
            for accepted in writing[pipeline]:
                egress[pipeline].append((cycle, accepted))
                returns[(cycle + 1 + return_delay) % return_ring_size][pipeline] += 1
            writing[pipeline] = []

        # engine results join the per-bank order of their pipeline
        landing = arrivals[cycle % pending_delay]
        for pipeline in range(PIPELINES):
            entry = landing[pipeline]
            if entry is not None:
                index, accepted = entry
                if index == MISS:
                    misses[pipeline].append((cycle, accepted))
                else:
                    pending[pipeline][index & 7].append((index, accepted))
                landing[pipeline] = None

        room = [egress_depth - credits_used[pipeline] for pipeline in range(PIPELINES)]
        completing = completions[(cycle + GRANT_TO_COMPLETION) % grant_ring]

        # an old miss goes first
        for pipeline in range(PIPELINES):
            queue = misses[pipeline]
            if queue and room[pipeline] > 0 and cycle - queue[0][0] >= FORCE_AGE:
                _, accepted = queue.popleft()
                granted[pipeline] = 1
                completing[pipeline].append(accepted)

        # four-by-eight wavefront passes with rotating priority
        owner = [None] * BANKS
        order = DIAGONALS[cycle % len(DIAGONALS)]
        for threshold, already in passes:
            for pipeline, bank in order:
                if granted[pipeline] != already or owner[bank] is not None or room[pipeline] <= already:
                    continue
                if len(pending[pipeline][bank]) >= threshold:
                    owner[bank] = pipeline
                    granted[pipeline] += 1

        # augmenting paths turn the maximal matching into a maximum one
        if allocator == "maximum":
            for pipeline in range(PIPELINES):
                if not granted[pipeline] and room[pipeline] > 0 and any(pending[pipeline]):
                    if augment(pipeline, owner, pending, set()):
                        granted[pipeline] = 1

        reads = []
        for bank in range(BANKS):
            pipeline = owner[bank]
            if pipeline is not None:
                index, accepted = pending[pipeline][bank].popleft()
                completing[pipeline].append(accepted)
                reads.append((bank, index))

        # shared reads complete unmatched pipelines waiting on the same index
        for bank, index in reads:
            for pipeline in range(PIPELINES):
                if granted[pipeline] or room[pipeline] <= 0:
                    continue
                queue = pending[pipeline][bank]
                if queue and queue[0][0] == index:
                    _, accepted = queue.popleft()
                    granted[pipeline] = 1
                    completing[pipeline].append(accepted)

        # a miss takes a completion that no read used
        for pipeline in range(PIPELINES):
            queue = misses[pipeline]
            if queue and not granted[pipeline] and room[pipeline] > 0:
                _, accepted = queue.popleft()
                granted[pipeline] = 1
                completing[pipeline].append(accepted)

        # completions lost with slots pending and egress room
        for pipeline in range(PIPELINES):
            if room[pipeline] > 0 and not granted[pipeline] and (any(pending[pipeline]) or misses[pipeline]):
                for window in active:
                    window["missed"][pipeline] += 1

        # hand-off to the engines, then the descriptor ports
        leaving = arrivals[cycle % pending_delay]
        for pipeline in range(PIPELINES):
            queue = skid[pipeline]
            port_ready = len(queue) < 2
            if queue and free[pipeline]:
                free[pipeline] -= 1
                leaving[pipeline] = (next_index(), queue.popleft())
            if port_ready:
                queue.append(cycle)
            else:
                for window in active:
                    window["stalls"][pipeline] += 1

        # credits, with the freed pulse delayed as in the built egress
        credit_ring[cycle % len(credit_ring)] = popped
        returned = credit_ring[(cycle + 1) % len(credit_ring)]
        for pipeline in range(PIPELINES):
            credits_used[pipeline] += granted[pipeline] - returned[pipeline]
            for window in active:
                if credits_used[pipeline] > window["egress_peak"]:
                    window["egress_peak"] = credits_used[pipeline]

    summaries = []
    for window in figures:
        count = window["latency_count"]
        summaries.append({
            "lowest_per_kcycle": min(window["results"]) * 1000.0 / window["length"],
            "results": window["results"],
            "stalls": sum(window["stalls"]),
            "missed": sum(window["missed"]),
            "idle": sum(window["idle"]),
            "idle_per_pipeline": window["idle"],
            "worst_latency": window["worst_latency"],
            "mean_latency": window["latency_sum"] / count if count else 0.0,
            "egress_peak": window["egress_peak"],
        })
    return summaries if windowed else summaries[0]


def run_sweep(slot_counts, egress_depths, return_delay, traffic, seeds, cycles, allocator, ready):
    rows = []
    for slots in slot_counts:
        for depth in egress_depths:
            per_pipeline = [None] * PIPELINES
            stalls = 0
            missed = 0
            worst = 0
            for seed in seeds:
                figures = simulate(slots, depth, return_delay, traffic, seed, cycles,
                                   allocator=allocator, ready=ready)
                for pipeline, count in enumerate(figures["results"]):
                    rate = count * 1000.0 / cycles
                    if per_pipeline[pipeline] is None or rate < per_pipeline[pipeline]:
                        per_pipeline[pipeline] = rate
                stalls += figures["stalls"]
                missed += figures["missed"]
                worst = max(worst, figures["worst_latency"])
            rows.append((slots, depth, per_pipeline, missed, stalls, worst))
    return rows


def print_table(title, rows):
    print()
    print(title)
    print()
    header = ("slots", "egress", "lowest per kcycle", "each pipeline per kcycle",
              "missed", "ingress stalls", "worst latency")
    widths = (5, 6, 17, 27, 6, 14, 13)
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(name.ljust(width) for name, width in zip(header, widths)).rstrip())
    print(rule)
    for slots, depth, per_pipeline, missed, stalls, worst in rows:
        cells = (str(slots), str(depth), f"{min(per_pipeline):.1f}",
                 " ".join(f"{rate:.1f}" for rate in per_pipeline),
                 str(missed), str(stalls), str(worst))
        print("  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip())
    print(rule)


def run_windows(slots, egress_depths, return_delay, traffic, seeds, allocators, windows,
                pending_delay, credit_delay):
    rows = []
    for allocator in allocators:
        for depth in egress_depths:
            totals = [{"per_pipeline": [None] * PIPELINES, "missed": 0, "idle": 0, "lossy": 0,
                       "stalls": 0, "worst": 0, "peak": 0} for _ in windows]
            for seed in seeds:
                summaries = simulate(slots, depth, return_delay, traffic, seed, 0,
                                     allocator=allocator, pending_delay=pending_delay,
                                     credit_delay=credit_delay, windows=windows)
                for total, summary, (start, end) in zip(totals, summaries, windows):
                    for pipeline, count in enumerate(summary["results"]):
                        rate = count * 1000.0 / (end - start)
                        if total["per_pipeline"][pipeline] is None or rate < total["per_pipeline"][pipeline]:
                            total["per_pipeline"][pipeline] = rate
                    total["missed"] += summary["missed"]
                    total["idle"] += summary["idle"]
                    total["lossy"] += summary["idle"] > 0
                    total["stalls"] += summary["stalls"]
                    total["worst"] = max(total["worst"], summary["worst_latency"])
                    total["peak"] = max(total["peak"], summary["egress_peak"])
            for total, (start, end) in zip(totals, windows):
                rows.append((allocator, depth, f"{start}-{end}", total))
    return rows


def print_window_table(title, rows, seed_count):
    print()
    print(title)
    print()
    header = ("allocator", "egress", "cycles", "each pipeline per kcycle", "missed",
              "port idle", "lossy seeds", "egress peak", "stalls", "worst latency")
    widths = (10, 6, 11, 31, 6, 9, 11, 11, 6, 13)
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(name.ljust(width) for name, width in zip(header, widths)).rstrip())
    print(rule)
    for allocator, depth, span, total in rows:
        cells = (allocator, str(depth), span,
                 " ".join(f"{rate:.2f}" for rate in total["per_pipeline"]),
                 str(total["missed"]), str(total["idle"]), f"{total['lossy']} of {seed_count}",
                 str(total["peak"]), str(total["stalls"]), str(total["worst"]))
        print("  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip())
    print(rule)


def parse_list(text):
    return [int(item) for item in text.split(",") if item]


def parse_windows(text):
    spans = []
    for item in text.split(","):
        start, end = item.split(":")
        spans.append((int(start), int(end)))
    return tuple(spans)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--slots", type=parse_list, default=[16, 20, 24, 28, 32])
    parser.add_argument("--egress", type=parse_list, default=[4, 6, 8])
    parser.add_argument("--return-delay", type=int, default=2)
    parser.add_argument("--pending-delay", type=int, default=HANDOFF_TO_PENDING,
                        help="cycles from the hand-off to the allocator")
    parser.add_argument("--credit-delay", type=int, default=0,
                        help="cycles from a result leaving to its credit")
    parser.add_argument("--traffic", choices=TRAFFIC, default="uniform")
    parser.add_argument("--allocator", choices=tuple(ALLOCATOR_PASSES), nargs="+", default=["wavefront"])
    parser.add_argument("--seeds", type=parse_list, default=[1, 2, 3])
    parser.add_argument("--cycles", type=int, default=200_000)
    parser.add_argument("--windows", type=parse_windows, default=None, metavar="START:END,...",
                        help="count from the first cycle of traffic in each window, without warm-up")
    parser.add_argument("--ready", type=float, nargs=PIPELINES, default=[1.0] * PIPELINES,
                        metavar="P", help="probability of resN_ready in each cycle, per pipeline")
    arguments = parser.parse_args(argv)

    started = time.monotonic()
    seeds_text = ",".join(map(str, arguments.seeds))
    if arguments.windows is not None:
        for slots in arguments.slots:
            rows = run_windows(slots, arguments.egress, arguments.return_delay, arguments.traffic,
                               arguments.seeds, arguments.allocator, arguments.windows,
                               arguments.pending_delay, arguments.credit_delay)
            title = (f"traffic {arguments.traffic}, {slots} slots, slot return {arguments.return_delay} cycles, "
                     f"pending after {arguments.pending_delay} cycles, credit delay {arguments.credit_delay}, "
                     f"seeds {seeds_text}")
            print_window_table(title, rows, len(arguments.seeds))
        print(f"\n{time.monotonic() - started:.1f} s", file=sys.stderr)
        return 0

    ready_text = " ".join(f"{probability:g}" for probability in arguments.ready)
    for allocator in arguments.allocator:
        rows = run_sweep(arguments.slots, arguments.egress, arguments.return_delay,
                         arguments.traffic, arguments.seeds, arguments.cycles,
                         allocator, arguments.ready)
        title = (f"{allocator}, traffic {arguments.traffic}, slot return {arguments.return_delay} cycles, "
                 f"ready {ready_text}, seeds {seeds_text}, "
                 f"{arguments.cycles} cycles each")
        print_table(title, rows)
    print(f"\n{time.monotonic() - started:.1f} s", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
