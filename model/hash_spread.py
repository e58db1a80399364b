#!/usr/bin/env python3
# =============================================================================
# hash_spread.py : slice index spread and hash row rank
# =============================================================================

import argparse
import sys

import numpy as np

import khe_model

SLICE_COUNTS = (6, 7, 8)
HASH_VALUES = 1 << khe_model.SLICE_HASH_BITS

# The exact spread of (s * N) >> 12 is ceil(4096 / N) / (4096 / N).
EXACT_LIMIT = 1.002


def exact_loads(num_slices):
    values = np.arange(HASH_VALUES)
    return np.bincount((values * num_slices) >> khe_model.SLICE_HASH_BITS, minlength=num_slices)


def modulo_loads(num_slices):
    # rejected scheme: a 3-bit hash taken modulo N
    return np.bincount(np.arange(8) % num_slices, minlength=num_slices)


def sampled_loads(identifiers, num_slices):
    values = khe_model.xor_hash_array(identifiers, khe_model.SLICE_HASH_ROWS)
    return np.bincount((values * num_slices) >> khe_model.SLICE_HASH_BITS, minlength=num_slices)


def spread(loads):
    return float(loads.max() / loads.mean())


def query_spread(generator, num_slices, queries):
    # max over mean slice load of one query's new IDs at 70% fill
    count = round(0.7 * khe_model.SET_CAPACITY * num_slices)
    ratios = []
    for _ in range(queries):
        identifiers = generator.integers(0, np.iinfo(np.uint64).max, size=count, dtype=np.uint64, endpoint=True)
        ratios.append(spread(sampled_loads(identifiers, num_slices)))
    return count, float(np.mean(ratios)), float(np.max(ratios))


def main():
    parser = argparse.ArgumentParser(description="Spread of the slice index and rank of the hash rows")
    parser.add_argument("--samples", type=int, default=1 << 20)
    parser.add_argument("--queries", type=int, default=200)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    generator = np.random.default_rng(arguments.seed)
    failures = []

    # rank
    groups = (
        ("slice hash", khe_model.SLICE_HASH_ROWS),
        ("h1", khe_model.H1_ROWS),
        ("h2", khe_model.H2_ROWS),
        ("all", khe_model.HASH_ROWS),
    )
    print("| rows | count | GF(2) rank |")
    print("|---|---|---|")
    for name, rows in groups:
        rank = khe_model.gf2_rank(rows)
        print(f"| {name} | {len(rows)} | {rank} |")
        if rank != len(rows):
            failures.append(f"{name} rows have rank {rank} of {len(rows)}")

    # spread
    identifiers = generator.integers(0, np.iinfo(np.uint64).max, size=arguments.samples,
                                     dtype=np.uint64, endpoint=True)
    print()
    print(f"| NUM_SLICES | exact max/mean | {arguments.samples:,} uniform IDs max/mean "
          f"| one query at 70% fill, mean and worst of {arguments.queries} | 3-bit modulo max/mean |")
    print("|---|---|---|---|---|")
    for num_slices in SLICE_COUNTS:
        exact = spread(exact_loads(num_slices))
        sampled = spread(sampled_loads(identifiers, num_slices))
        count, query_mean, query_worst = query_spread(generator, num_slices, arguments.queries)
        modulo = spread(modulo_loads(num_slices))
        print(f"| {num_slices} | {exact:.4f} | {sampled:.4f} | {query_mean:.3f}, {query_worst:.3f} ({count} IDs) "
              f"| {modulo:.3f} |")
        if exact > EXACT_LIMIT:
            failures.append(f"exact spread {exact:.4f} at {num_slices} slices")

    for text in failures:
        print(f"FAIL {text}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
