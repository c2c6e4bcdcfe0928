#!/usr/bin/env python3
# ===========================================================================
# issue_rate.py  Cycle model of the strip window issue rate
# ===========================================================================

import argparse
import random
from collections import deque

# ---------------------------------------------------------------------------
# Sizes
# ---------------------------------------------------------------------------

BANKS = 10
WINDOW = 8
FIFO_DEPTH = 8
POSITIONS = 1920
CYCLES_PER_CROSSING = 24.95 / 7.5


# ---------------------------------------------------------------------------
# Bank mask of one strip cluster
# ---------------------------------------------------------------------------

def bank_mask(position, offset):
    first_column = (position + offset - 7) // 2
    group = first_column // 4
    mask = 0
    for step in range(3):
        mask |= 1 << ((group + step) % BANKS)
    return mask


def random_crossing(rng, clusters, offsets):
    masks = []
    for _ in range(clusters):
        position = rng.randrange(POSITIONS)
        masks.append(bank_mask(position, offsets[position // 240]))
    return masks


# ---------------------------------------------------------------------------
# Issue, removal, compaction and refill in one cycle
# ---------------------------------------------------------------------------

def issue(window, lanes):
    taken = 0
    picked = []
    for index, mask in enumerate(window):
        if len(picked) == lanes:
            break
        if mask & taken == 0:
            picked.append(index)
            taken |= mask
    for index in reversed(picked):
        del window[index]
    return len(picked)


def refill(window, stage, fifo):
    while len(window) < WINDOW:
        if not stage:
            if not fifo:
                return
            stage.extend(fifo.popleft())
        window.append(stage.popleft())


# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

def sustained(lanes, clusters, crossings, seed):
    rng = random.Random(seed)
    offsets = [rng.randint(-7, 7) for _ in range(8)]
    window = []
    stage = deque()
    fifo = deque()
    arrived = 0
    discarded = 0
    lookups = 0
    cycle = 0
    deepest = 0
    next_arrival = 0.0

    while arrived < crossings or fifo or stage or window:
        while arrived < crossings and next_arrival <= cycle:
            if len(fifo) < FIFO_DEPTH:
                fifo.append(random_crossing(rng, clusters, offsets))
            else:
                discarded += 1
            arrived += 1
            next_arrival += CYCLES_PER_CROSSING
        waiting = len(window) + len(stage) + sum(len(masks) for masks in fifo)
        deepest = max(deepest, waiting)
        lookups += issue(window, lanes)
        refill(window, stage, fifo)
        cycle += 1

    return {
        "lookups_per_cycle": lookups / cycle,
        "offered_per_cycle": clusters / CYCLES_PER_CROSSING,
        "deepest_backlog": deepest,
        "discarded": discarded,
    }


def saturated(lanes, cycles, seed):
    rng = random.Random(seed)
    offsets = [rng.randint(-7, 7) for _ in range(8)]
    window = []
    stage = deque()
    fifo = deque()
    lookups = 0
    for _ in range(cycles):
        while len(fifo) < 2:
            fifo.append(random_crossing(rng, 8, offsets))
        lookups += issue(window, lanes)
        refill(window, stage, fifo)
    return lookups / cycles


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Strip window issue rate")
    parser.add_argument("--crossings", type=int, default=20000)
    parser.add_argument("--seeds", type=int, default=5)
    arguments = parser.parse_args()

    print(f"{'lanes':>5}  {'clusters':>8}  {'offered':>8}  {'issued':>8}  "
          f"{'backlog':>8}  {'discarded':>9}  {'saturated':>15}")
    for lanes, clusters in ((3, 6), (2, 4)):
        results = [sustained(lanes, clusters, arguments.crossings, seed)
                   for seed in range(arguments.seeds)]
        rates = [saturated(lanes, arguments.crossings * 3, seed)
                 for seed in range(arguments.seeds)]
        issued = min(result["lookups_per_cycle"] for result in results)
        backlog = max(result["deepest_backlog"] for result in results)
        discarded = sum(result["discarded"] for result in results)
        print(f"{lanes:>5}  {clusters:>8}  "
              f"{results[0]['offered_per_cycle']:>8.3f}  {issued:>8.3f}  "
              f"{backlog:>8}  {discarded:>9}  "
              f"{min(rates):>6.3f} to {max(rates):.3f}")


if __name__ == "__main__":
    main()
