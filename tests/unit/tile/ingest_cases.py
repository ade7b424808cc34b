#!/usr/bin/env python3
# ===========================================================================
# ingest_cases.py   Ingest unit test cases from the reference model
# ===========================================================================

import os
import random
import sys

root = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(root, "..", "..", "..", "model"))
import ppe_model as pm


def in_data(k, i, q, start, last, probe):
    return ((i & 0xFFFF) | (q & 0xFFFF) << 16 | k << 32
            | start << 44 | last << 45 | probe << 46)


def schedule(symbols, n_size, rng, max_gap, sparse):
    """Items of all symbols with cycle gaps no shorter than the FFT bus allows.

    A sparse bus carries only the probe subcarriers, index 0 and the last
    subcarrier of each symbol, so a jump in the index costs no cycles.
    """
    items = []
    previous = None
    for number, symbol in enumerate(symbols):
        for position, (k, i, q) in enumerate(symbol):
            if previous is None:
                shortest = 1
            elif sparse:
                shortest = 1 if position or k == 0 else 2
            else:
                shortest = k - previous if position else 1 + k
            gap = shortest + rng.randint(0, max_gap)
            start = int(number == 0 and position == 0)
            items.append((gap, in_data(k, i, q, start, int(k == n_size - 1), 1)))
            previous = k
        if previous != n_size - 1:
            gap = (1 if sparse else n_size - 1 - previous) + rng.randint(0, max_gap)
            items.append((gap, in_data(n_size - 1, 0, 0, 0, 1, 0)))
            previous = n_size - 1
    return items


def sample(rng, full_scale):
    if full_scale:
        return rng.choice([-32768, -32767, 32767]), rng.choice([-32768, 32767])
    return rng.randint(-32768, 32767), rng.randint(-32768, 32767)


def case(name, n_size, m, seed, pick, rng, max_gap=2, full_scale=False, sparse=False):
    """pick selects the probe subcarriers, or picks[n] those of symbol n."""
    picks = pick if isinstance(pick, list) else [pick] * m
    symbols = []
    for number in range(m):
        indices = [k for k in range(n_size) if picks[number](k)]
        symbols.append([(k, *sample(rng, full_scale)) for k in indices])
    slots = pm.accumulate(seed, symbols)
    words = pm.words_of([pm.pack_accumulated(*slot) for slot in slots])
    enables = pm.bank_enable_count(n_size, symbols) - 5 * n_size // 2
    return name, seed, schedule(symbols, n_size, rng, max_gap, sparse), words, enables


def band_after_zero(k):
    return k == 0 or 3565 <= k <= 3600


def jumps(k):
    return k in (0, 953, 954, 955, 956, 957, 958, 1022, 1699) or 2908 <= k <= 2928


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    rng = random.Random(7)
    cases = [
        case("full", 4096, 2, 3071, lambda k: True, rng, max_gap=0),
        case("edges", 4096, 3, 1234, lambda k: 148 <= k < 3948 and not 1000 <= k < 1100, rng),
        case("sparse", 2048, 4, 3071, lambda k: rng.random() < 0.3, rng, max_gap=3),
        case("strided", 4096, 3, 77, lambda k: k % 16 in (0, 13, 14, 15), rng, max_gap=0),
        case("corner", 4096, 4, 3071, lambda k: k in (0, 1, 12, 13, 16, 30, 31, 47, 4093), rng,
             max_gap=0),
        case("lone", 4096, 3, 2047, lambda k: k < 4 or k in (9, 24, 4095), rng, max_gap=0),
        case("short", 2048, 5, 4000, lambda k: k in (2, 2047), rng, max_gap=0),
        case("scale", 2048, 16, 3071, lambda k: k % 3 != 1, rng, max_gap=1, full_scale=True),
        case("random", 4096, 6, 555, lambda k: rng.random() < 0.5, rng, max_gap=0),
        case("bursts", 2048, 4, 1, lambda k: (k // 24) % 3 == 0 or rng.random() < 0.1, rng,
             max_gap=0),
        case("zero_band", 4096, 3, 808, [lambda k: 1900 <= k <= 2040, band_after_zero,
                                         band_after_zero], rng, max_gap=0, sparse=True),
        case("jumps", 4096, 3, 3071, jumps, rng, max_gap=0, sparse=True),
        case("sparse_bus", 4096, 3, 99, lambda k: 200 <= k < 400 and rng.random() < 0.75, rng,
             max_gap=1, sparse=True),
    ]
    for name, seed, items, words, enables in cases:
        with open(os.path.join(out, name + ".items"), "w") as f:
            for gap, data in items:
                f.write("%016x\n" % (gap << 48 | data))
            f.write("%016x\n" % (seed << 32 | enables))
        with open(os.path.join(out, name + ".words"), "w") as f:
            for word in words:
                f.write("%032x\n" % word)
    print(" ".join(name for name, *_ in cases))


main()
