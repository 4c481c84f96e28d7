#!/usr/bin/env python3
# Compares the block deal with the best assignment found by exhaustive search

import argparse
import itertools
import sys

if __package__:
    from . import attention
else:
    import attention

SLOTS = 2
EXPECTED_SPLITS = {9}
EXPECTED_LOADS_9 = [13, 12, 10, 10]


def item_sets(n):
    """Every way to cut the segment into items: lists of tile costs."""
    pairs = [n + 1] * (n // 2)
    if n % 2 == 0:
        return [pairs]
    middle = (n - 1) // 2 + 1
    return [pairs + [middle], pairs + [(middle + 1) // 2, middle // 2]]


def best_largest_load(n):
    best = None
    for costs in item_sets(n):
        for assignment in itertools.product(range(attention.PARTITIONS), repeat=len(costs)):
            if any(assignment.count(p) > SLOTS for p in range(attention.PARTITIONS)):
                continue
            loads = [0] * attention.PARTITIONS
            for partition, cost in zip(assignment, costs):
                loads[partition] += cost
            if best is None or max(loads) < best:
                best = max(loads)
    return best


def wrong_deal(n):
    return attention.deal(n, allow_split=False)


def check(deal_function, verbose=True):
    problems = []
    splits = set()
    for n in range(1, 17):
        result = deal_function(n)
        best = best_largest_load(n)
        slots = [len(items) for items in result.items]
        if result.split:
            splits.add(n)
        if verbose:
            print(f"n {n:2d} loads {result.loads} largest {max(result.loads):2d} best {best:2d}"
                  f"{'  split' if result.split else ''}")
        if max(result.loads) != best:
            problems.append(f"n = {n}: largest load {max(result.loads)}, search finds {best}")
        if max(slots) > SLOTS:
            problems.append(f"n = {n}: more than {SLOTS} items on a partition")
    if splits != EXPECTED_SPLITS:
        problems.append(f"split for n in {sorted(splits)}, expected {sorted(EXPECTED_SPLITS)}")
    if deal_function(9).loads != EXPECTED_LOADS_9:
        problems.append(f"n = 9 loads {deal_function(9).loads}, expected {EXPECTED_LOADS_9}")
    return problems


def main(argv=None):
    parser = argparse.ArgumentParser(description="check the deal against exhaustive search")
    parser.add_argument("--perturb", action="store_true",
                        help="check a deal that never splits and expect the check to fail")
    args = parser.parse_args(argv)

    if args.perturb:
        problems = check(wrong_deal, verbose=False)
        for problem in problems:
            print(f"expected failure: {problem}")
        if not problems:
            print("perturbed deal passed the check", file=sys.stderr)
            return 1
        return 0

    problems = check(attention.deal)
    for problem in problems:
        print(f"FAIL {problem}", file=sys.stderr)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
