# ============================================================================
# measure_accuracy.py
# Transform error of the model against a floating-point IDFT
# ============================================================================

import math
import sys

import numpy as np

import bw_model as bw
import test_bw_model as cases


def full_scale_bins(value):
    bins = [(0, 0)] * bw.FFT_POINTS
    for prb in range(bw.PRBS):
        for element in range(12):
            bins[bw.prb_bin(prb, element)] = value
    return bins


def tone_bins():
    bins = [(0, 0)] * bw.FFT_POINTS
    bins[bw.prb_bin(150, 4)] = (30000, -12000)
    return bins


def measure(name, bins):
    table = bw.intended_twiddle_table()
    samples, exponent = bw.ifft_symbol(bins, table, cases.peak_of(bins))
    spectrum = np.array([complex(real, imag) for real, imag in bins])
    reference = np.fft.ifft(spectrum) * bw.FFT_POINTS / (1 << exponent)
    output = np.array([complex(real, imag) for real, imag in samples])
    error = np.abs(output - reference)
    rms = math.sqrt(float((error ** 2).mean()))
    print(f"{name:<24} E {exponent:2d}  rms {rms:6.2f}  worst {error.max():6.2f} at t = {int(error.argmax())}")


def main():
    measure("full band at 20,000", cases.random_bins(1, 20000, range(bw.PRBS)))
    measure("full band at full scale", full_scale_bins((32767, 32767)))
    measure("sparse band", cases.random_bins(2, 300, range(0, bw.PRBS, 3)))
    measure("single tone", tone_bins())
    return 0


if __name__ == "__main__":
    sys.exit(main())
