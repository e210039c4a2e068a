# ============================================================================
# test_bw_model.py
# Sanity checks of the reference model
# ============================================================================

import cmath
import math
import random
import sys
import unittest

import bw_model as bw

# DFT error limits in output LSBs, against a 32,768 full scale
RMS_LIMIT   = 12.0
WORST_LIMIT = 64.0


def reference_sample(bins, t):
    total = 0j
    for k, (real, imag) in enumerate(bins):
        if real or imag:
            total += complex(real, imag) * cmath.exp(2j * math.pi * k * t / bw.FFT_POINTS)
    return total


def random_bins(seed, amplitude, occupied):
    generator = random.Random(seed)
    bins = [(0, 0)] * bw.FFT_POINTS
    for prb in occupied:
        for element in range(12):
            bins[bw.prb_bin(prb, element)] = (generator.randint(-amplitude, amplitude),
                                              generator.randint(-amplitude, amplitude))
    return bins


def peak_of(bins):
    return max(max(abs(real), abs(imag)) for real, imag in bins)


class TwiddleTable(unittest.TestCase):

    def test_known_entries(self):
        table = bw.intended_twiddle_table()
        self.assertEqual(table[0], (32767, 0))
        self.assertEqual(table[256], (30274, 12540))
        self.assertEqual(bw.twiddle(table, 512), (23170, 23170))
        self.assertEqual(bw.twiddle(table, 1024), (0, 32767))

    def test_folding_matches_cosine(self):
        table = bw.intended_twiddle_table()
        for k in range(2048):
            cosine, sine = bw.twiddle(table, k)
            angle = 2.0 * math.pi * k / bw.FFT_POINTS
            self.assertLessEqual(abs(cosine - 32768 * math.cos(angle)), 1.0, k)
            self.assertLessEqual(abs(sine - 32768 * math.sin(angle)), 1.0, k)


class Transform(unittest.TestCase):

    # Round-half-up shifts leave a bias that gathers in the first few time
    # samples, so the worst error is bounded separately from the rms error.
    def check_against_dft(self, bins):
        table = bw.intended_twiddle_table()
        samples, exponent = bw.ifft_symbol(bins, table, peak_of(bins))
        worst = 0.0
        power = 0.0
        times = [0, 1, 2] + list(range(5, bw.FFT_POINTS, 97))
        for t in times:
            expected = reference_sample(bins, t) / (1 << exponent)
            error = abs(complex(*samples[t]) - expected)
            worst = max(worst, error)
            power += error * error
        rms = math.sqrt(power / len(times))
        self.assertLess(rms, RMS_LIMIT, "exponent %d" % exponent)
        self.assertLess(worst, WORST_LIMIT, "exponent %d" % exponent)
        return exponent

    def test_random_full_band(self):
        bins = random_bins(1, 20000, range(bw.PRBS))
        self.check_against_dft(bins)

    def test_random_small(self):
        bins = random_bins(2, 300, range(0, bw.PRBS, 3))
        self.check_against_dft(bins)

    def test_single_tone(self):
        bins = [(0, 0)] * bw.FFT_POINTS
        bins[bw.prb_bin(150, 4)] = (30000, -12000)
        self.check_against_dft(bins)

    def test_full_scale_needs_no_saturation(self):
        for value in ((32767, 32767), (-32768, -32768), (32767, -32768)):
            bins = [(0, 0)] * bw.FFT_POINTS
            for prb in range(bw.PRBS):
                for element in range(12):
                    bins[bw.prb_bin(prb, element)] = value
            bw.ifft_symbol(bins, bw.intended_twiddle_table(), 32768)

    def test_diagonal_pairs(self):
        # a = (12,500, -12,500) and b = -a at exponent 512 of pass 0
        bins = [(0, 0)] * bw.FFT_POINTS
        bins[512] = (12500, -12500)
        bins[2560] = (-12500, 12500)
        trace = []
        bw.ifft_symbol(bins, bw.intended_twiddle_table(), 12500, trace=trace)
        self.assertEqual(trace[0][0], 1)

    def test_output_scaling(self):
        self.assertEqual(bw.scale_component(1000, 0x8000, 12, 12), 1000)
        self.assertEqual(bw.scale_component(-3, 0x8000, 1, 0), -1)
        self.assertEqual(bw.scale_component(3, 1, 0, 20), 96)
        self.assertEqual(bw.scale_component(2000, 0x8000, 0, 20), 32767)


class Unpacking(unittest.TestCase):

    def test_bfp_round_trip(self):
        import gen_cases
        generator = random.Random(3)
        for width in range(1, 17):
            values = [generator.randint(-32768, 32767) for _ in range(24)]
            data = gen_cases.bfp_compress(values, width)
            self.assertEqual(len(data), bw.prb_bytes(1, width))
            exponent = data[0] & 0xF
            pairs = bw.unpack_prb(data, 1, width)
            for k, value in enumerate(values):
                self.assertEqual(pairs[k // 2][k % 2], (value >> exponent) << exponent)

    def test_modulation_values(self):
        import gen_cases
        data = gen_cases.pack_codes([-2, 1] * 12, 2)
        pairs = bw.unpack_prb(data, 4, 2, (1, (1 << 11) | 1448))
        self.assertEqual(pairs[0], (-8688, 8688))
        data = gen_cases.pack_codes([-1, 0] * 12, 1)
        pairs = bw.unpack_prb(data, 4, 1, (1, (15 << 11) | 2047))
        self.assertEqual(pairs[0], (-1, 0))

    def test_tags(self):
        self.assertEqual(bw.air_tag(0xFF904C), 71678)
        self.assertEqual(bw.tag_fields(71679), (255, 9, 1, 13))
        self.assertEqual(bw.tag_distance(1, 71679), 2)
        self.assertEqual(bw.prb_bin(0, 0), 2458)
        self.assertEqual(bw.prb_bin(136, 6), 0)


if __name__ == "__main__":
    result = unittest.main(exit=False, verbosity=1).result
    sys.exit(0 if result.wasSuccessful() else 1)
