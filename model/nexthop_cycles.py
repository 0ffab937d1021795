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
HANDOFF_TO_PENDING = 6
GRANT_TO_COMPLETION = 3

# The plain wavefront requests every bank with a pending slot. The
# deep-first allocator runs a first wavefront over the banks in which the
# pipeline has two or more pending slots and fills the rest in a second.
ALLOCATOR_PASSES = {"wavefront": (1,), "deep-first": (2, 1)}

TRAFFIC = ("uniform", "shared", "hot")
HOT_BANK = 3
HOT_INDICES = tuple(HOT_BANK | (row << 3) for row in (1, 2, 3, 4))
SHARED_INDEX = 0x2A5


def index_stream(traffic, rng):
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
             allocator="wavefront", warmup=2000, ready=(1.0, 1.0, 1.0, 1.0)):
    passes = ALLOCATOR_PASSES[allocator]
    rng = random.Random(seed)
    next_index = index_stream(traffic, rng)
    ready_rng = random.Random(seed ^ 0x5EED)

    # west column: ingress skid and slots free for hand-off
    skid = [deque() for _ in range(PIPELINES)]
    free = [slots] * PIPELINES
    return_ring_size = return_delay + 2
    returns = [[0] * PIPELINES for _ in range(return_ring_size)]

    # engines and east column
    arrivals = [[None] * PIPELINES for _ in range(HANDOFF_TO_PENDING)]
    pending = [[deque() for _ in range(BANKS)] for _ in range(PIPELINES)]
    completions = [[None] * PIPELINES for _ in range(GRANT_TO_COMPLETION + 1)]
    egress = [deque() for _ in range(PIPELINES)]
    credits_used = [0] * PIPELINES
    head_offered = [None] * PIPELINES

    results = [0] * PIPELINES
    stalls = [0] * PIPELINES
    missed = [0] * PIPELINES
    worst_latency = 0
    latency_sum = 0
    latency_count = 0
    always_ready = [probability >= 1.0 for probability in ready]

    total = warmup + cycles
    for cycle in range(total):
        measuring = cycle >= warmup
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
                continue
            if head_offered[pipeline] is None:
                head_offered[pipeline] = cycle
            if always_ready[pipeline] or ready_rng.random() < ready[pipeline]:
                _, accepted = buffer.popleft()
                popped[pipeline] = 1
                if measuring:
                    results[pipeline] += 1
                    latency = head_offered[pipeline] - accepted
                    latency_sum += latency
                    latency_count += 1
                    if latency > worst_latency:
                        worst_latency = latency
                head_offered[pipeline] = None

        # egress writes free their slots
        writing = completions[cycle % len(completions)]
        for pipeline in range(PIPELINES):
            accepted = writing[pipeline]
            if accepted is not None:
                egress[pipeline].append((cycle, accepted))
                returns[(cycle + 1 + return_delay) % return_ring_size][pipeline] += 1
                writing[pipeline] = None

        # engine results join the per-bank order of their pipeline
        landing = arrivals[cycle % HANDOFF_TO_PENDING]
        for pipeline in range(PIPELINES):
            entry = landing[pipeline]
            if entry is not None:
                index, accepted = entry
                pending[pipeline][index & 7].append((index, accepted))
                landing[pipeline] = None

        # four-by-eight wavefront with rotating priority
        requesting = [credits_used[pipeline] < egress_depth for pipeline in range(PIPELINES)]
        bank_taken = [False] * BANKS
        reads = []
        order = DIAGONALS[cycle % len(DIAGONALS)]
        for threshold in passes:
            for pipeline, bank in order:
                if granted[pipeline] or bank_taken[bank] or not requesting[pipeline]:
                    continue
                queue = pending[pipeline][bank]
                if len(queue) >= threshold:
                    index, accepted = queue.popleft()
                    bank_taken[bank] = True
                    granted[pipeline] = 1
                    completions[(cycle + GRANT_TO_COMPLETION) % len(completions)][pipeline] = accepted
                    reads.append((bank, index))

        # shared reads complete unmatched pipelines waiting on the same index
        for bank, index in reads:
            for pipeline in range(PIPELINES):
                if granted[pipeline] or not requesting[pipeline]:
                    continue
                queue = pending[pipeline][bank]
                if queue and queue[0][0] == index:
                    _, accepted = queue.popleft()
                    granted[pipeline] = 1
                    completions[(cycle + GRANT_TO_COMPLETION) % len(completions)][pipeline] = accepted

        # completions lost with slots pending and egress room
        if measuring:
            for pipeline in range(PIPELINES):
                if requesting[pipeline] and not granted[pipeline] and any(pending[pipeline]):
                    missed[pipeline] += 1

        # hand-off to the engines, then the descriptor ports
        leaving = arrivals[cycle % HANDOFF_TO_PENDING]
        for pipeline in range(PIPELINES):
            queue = skid[pipeline]
            port_ready = len(queue) < 2
            if queue and free[pipeline]:
                free[pipeline] -= 1
                leaving[pipeline] = (next_index(), queue.popleft())
            if port_ready:
                queue.append(cycle)
            elif measuring:
                stalls[pipeline] += 1

        for pipeline in range(PIPELINES):
            credits_used[pipeline] += granted[pipeline] - popped[pipeline]

    return {
        "lowest_per_kcycle": min(results) * 1000.0 / cycles,
        "results": results,
        "stalls": sum(stalls),
        "missed": sum(missed),
        "worst_latency": worst_latency,
        "mean_latency": latency_sum / latency_count if latency_count else 0.0,
    }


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


def parse_list(text):
    return [int(item) for item in text.split(",") if item]


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--slots", type=parse_list, default=[16, 20, 24, 28, 32])
    parser.add_argument("--egress", type=parse_list, default=[4, 6, 8])
    parser.add_argument("--return-delay", type=int, default=2)
    parser.add_argument("--traffic", choices=TRAFFIC, default="uniform")
    parser.add_argument("--allocator", choices=tuple(ALLOCATOR_PASSES), default="wavefront")
    parser.add_argument("--seeds", type=parse_list, default=[1, 2, 3])
    parser.add_argument("--cycles", type=int, default=200_000)
    parser.add_argument("--ready", type=float, nargs=PIPELINES, default=[1.0] * PIPELINES,
                        metavar="P", help="probability of resN_ready in each cycle, per pipeline")
    arguments = parser.parse_args(argv)

    started = time.monotonic()
    rows = run_sweep(arguments.slots, arguments.egress, arguments.return_delay,
                     arguments.traffic, arguments.seeds, arguments.cycles,
                     arguments.allocator, arguments.ready)
    ready_text = " ".join(f"{probability:g}" for probability in arguments.ready)
    title = (f"{arguments.allocator}, traffic {arguments.traffic}, slot return {arguments.return_delay} cycles, "
             f"ready {ready_text}, seeds {','.join(map(str, arguments.seeds))}, "
             f"{arguments.cycles} cycles each")
    print_table(title, rows)
    print(f"\n{time.monotonic() - started:.1f} s", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
