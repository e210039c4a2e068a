#!/usr/bin/env python3
# ============================================================================
# cross_check.py
# Unit golden against the reference model IFFT
# ============================================================================

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.normpath(os.path.join(HERE, "..", "..", "..", "model")))

import fft_golden  # noqa: E402
import bw_model  # noqa: E402


def main():
    cases = fft_golden.make_cases(int(sys.argv[1]) if len(sys.argv) > 1 else 1)
    rng = random.Random(7)
    for _ in range(4):
        bins = fft_golden.random_bins(rng, rng.choice([500, 12000, 32767]))
        written = [rng.random() < 0.7 for _ in range(fft_golden.PRBS)]
        cases.append(("extra", bins, written, fft_golden.input_peak(bins, written),
                      fft_golden.ideal_table()))

    # Bin placement of the golden against the model's PRB mapping
    failures = 0
    placement = sum(1 for n in range(fft_golden.PRBS) for k in range(12)
                    if fft_golden.prb_of_bin(bw_model.prb_bin(n, k)) != n)
    print("PRB placement mismatches %d" % placement)
    failures += 1 if placement else 0

    for name, bins, written_map, peak_in, table in cases:
        golden, golden_exponent, _ = fft_golden.transform(bins, written_map, peak_in, table)
        zeroed = []
        for b, value in enumerate(bins):
            n = fft_golden.prb_of_bin(b)
            zeroed.append(value if n is not None and written_map[n] else (0, 0))
        samples, exponent = bw_model.ifft_symbol(zeroed, table, peak_in, check=False)
        positions = [None] * fft_golden.POINTS
        for t, sample in enumerate(samples):
            positions[bw_model.bitrev12(t)] = sample
        differing = sum(1 for x, y in zip(golden, positions) if tuple(x) != tuple(y))
        same = differing == 0 and exponent == golden_exponent
        print("%-15s exponent %2d/%2d differing bins %4d %s"
              % (name, golden_exponent, exponent, differing, "agree" if same else "DISAGREE"))
        failures += 0 if same else 1
    print("%d of %d cases disagree" % (failures, len(cases)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
