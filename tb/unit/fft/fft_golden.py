#!/usr/bin/env python3
# ============================================================================
# fft_golden.py
# IFFT engine golden and test vector generator
# ============================================================================

import argparse
import math
import os
import random

POINTS = 4096
PASSES = 12
PRBS = 273
BIN_OFFSET = 1638
DIAGONAL = 23170
PEAK_SHIFT0 = 11585
PEAK_SHIFT1 = 23170


def sat16(x):
    return max(-32768, min(32767, x))


def round_shift(x, sh):
    if sh == 0:
        return x
    return (x + (1 << (sh - 1))) >> sh


def peak_shift(peak):
    if peak > PEAK_SHIFT1:
        return 2
    if peak > PEAK_SHIFT0:
        return 1
    return 0


def ideal_table():
    table = []
    for k in range(512):
        c = min(32767, round(32768 * math.cos(2 * math.pi * k / POINTS)))
        s = round(32768 * math.sin(2 * math.pi * k / POINTS))
        table.append((c, s))
    return table


def twiddle(k, table):
    if k <= 511:
        return table[k]
    if k == 512:
        return (DIAGONAL, DIAGONAL)
    if k <= 1024:
        c, s = table[1024 - k]
        return (s, c)
    if k <= 1535:
        c, s = table[k - 1024]
        return (-s, c)
    if k == 1536:
        return (-DIAGONAL, DIAGONAL)
    c, s = table[2048 - k]
    return (-c, s)


def prb_of_bin(b):
    n = ((b + BIN_OFFSET) % POINTS) // 12
    return n if n < PRBS else None


def transform(bins, written_map, peak_in, table):
    """bins: list of 4096 (I, Q). Returns (bins after 12 passes, exponent, saturations)."""
    data = []
    for b, value in enumerate(bins):
        n = prb_of_bin(b)
        data.append(value if n is not None and written_map[n] else (0, 0))
    shift = peak_shift(peak_in)
    exponent = shift
    saturations = 0
    for p in range(PASSES):
        span = 2048 >> p
        peak = 0
        for group in range(0, POINTS, 2 * span):
            for i in range(span):
                a = data[group + i]
                b = data[group + i + span]
                ai, aq = (round_shift(v, shift) for v in a)
                bi, bq = (round_shift(v, shift) for v in b)
                raw = (ai + bi, aq + bq)
                di, dq = ai - bi, aq - bq
                c, s = twiddle(i << p, table)
                prod = ((di * c - dq * s + (1 << 14)) >> 15,
                        (di * s + dq * c + (1 << 14)) >> 15)
                out_a = tuple(sat16(v) for v in raw)
                out_b = tuple(sat16(v) for v in prod)
                saturations += sum(1 for x, y in zip(raw + prod, out_a + out_b) if x != y)
                data[group + i] = out_a
                data[group + i + span] = out_b
                peak = max(peak, *(abs(v) for v in out_a + out_b))
        if p < PASSES - 1:
            shift = peak_shift(peak)
            exponent += shift
    return data, exponent, saturations


def pack_word(samples):
    text = ""
    for i, q in reversed(samples):
        text += "%04x%04x" % (i & 0xFFFF, q & 0xFFFF)
    return text


def input_peak(bins, written_map):
    peak = 0
    for b, (i, q) in enumerate(bins):
        n = prb_of_bin(b)
        if n is not None and written_map[n]:
            peak = max(peak, abs(i), abs(q))
    return peak


def random_bins(rng, limit):
    return [(rng.randint(-limit - 1, limit), rng.randint(-limit - 1, limit)) for _ in range(POINTS)]


def diagonal_bins(rng):
    # Opposite full-scale pairs wherever passes 0 to 2 use exponent 512
    bins = [(0, 0)] * POINTS
    for p in range(3):
        span = 2048 >> p
        i = 512 >> p
        for group in range(0, POINTS, 2 * span):
            low, high = group + i, group + i + span
            if prb_of_bin(low) is None or prb_of_bin(high) is None:
                continue
            value = rng.choice([(32767, -32768), (-32768, 32767), (32767, -32767)])
            bins[low] = value
            bins[high] = (-value[0] if value[0] != -32768 else 32767,
                          -value[1] if value[1] != -32768 else 32767)
    return bins


def make_cases(seed):
    rng = random.Random(seed)
    ideal = ideal_table()
    everything = [True] * PRBS
    cases = []

    bins = random_bins(rng, 32767)
    cases.append(("random_full", bins, everything, input_peak(bins, everything), ideal))

    bins = diagonal_bins(rng)
    cases.append(("diagonal_pairs", bins, everything, input_peak(bins, everything), ideal))

    bins = diagonal_bins(rng)
    for b in range(0, POINTS, 7):
        if bins[b] == (0, 0):
            bins[b] = (rng.randint(-32768, 32767), rng.randint(-32768, 32767))
    cases.append(("diagonal_mixed", bins, everything, input_peak(bins, everything), ideal))

    bins = [(0, 0)] * POINTS
    cases.append(("all_zero", bins, everything, 0, ideal))

    bins = random_bins(rng, 32767)
    nothing = [False] * PRBS
    cases.append(("unwritten", bins, nothing, 0, ideal))

    bins = random_bins(rng, 32767)
    sparse = [rng.random() < 0.3 for _ in range(PRBS)]
    sparse[0] = sparse[136] = sparse[137] = sparse[272] = True
    cases.append(("sparse_map", bins, sparse, input_peak(bins, sparse), ideal))

    bins = random_bins(rng, 2000)
    cases.append(("small", bins, everything, input_peak(bins, everything), ideal))

    bins = random_bins(rng, 32767)
    table = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(512)]
    table[0] = (-32768, -32768)
    table[1] = (32767, -32768)
    cases.append(("random_table", bins, everything, input_peak(bins, everything), table))

    bins = random_bins(rng, 32767)
    cases.append(("low_peak", bins, everything, 100, ideal))
    return cases


def write_case(directory, bins, written_map, peak_in, table):
    os.makedirs(directory, exist_ok=True)
    result, exponent, saturations = transform(bins, written_map, peak_in, table)
    with open(os.path.join(directory, "data.hex"), "w") as f:
        for w in range(POINTS // 4):
            f.write(pack_word(bins[4 * w:4 * w + 4]) + "\n")
    with open(os.path.join(directory, "expect.hex"), "w") as f:
        for w in range(POINTS // 4):
            f.write(pack_word(result[4 * w:4 * w + 4]) + "\n")
    with open(os.path.join(directory, "table.hex"), "w") as f:
        for c, s in table:
            f.write("%04x%04x\n" % (c & 0xFFFF, s & 0xFFFF))
    mask = sum(1 << n for n in range(PRBS) if written_map[n])
    with open(os.path.join(directory, "map.hex"), "w") as f:
        f.write("%069x\n" % mask)
    with open(os.path.join(directory, "meta.hex"), "w") as f:
        f.write("%04x\n%04x\n" % (peak_in, exponent))
    return exponent, saturations


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    cases = make_cases(args.seed)
    with open(os.path.join(args.out, "cases.txt"), "w") as listing:
        for index, (name, bins, written_map, peak_in, table) in enumerate(cases):
            directory = os.path.join(args.out, "case%d" % index)
            exponent, saturations = write_case(directory, bins, written_map, peak_in, table)
            listing.write("%d %s\n" % (index, name))
            print("case%d %-15s peak_in %5d exponent %2d saturations %d"
                  % (index, name, peak_in, exponent, saturations))
    with open(os.path.join(args.out, "count.hex"), "w") as f:
        f.write("%x\n" % len(cases))


if __name__ == "__main__":
    main()
