import os
import sys
import unittest
from unittest import mock

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import lumbini_model as model

LENGTHS = (32, 64, 128)
LENGTH = 32
SPACING = LENGTH // 2 + 1


def bit_reversed(length):
    bits = model.log2_length(length)
    return [model.bit_reverse(i, bits) for i in range(length)]


def forward_error(length, real, imag, order):
    out_real, out_imag = model.fft_forward(real, imag)
    bits = model.log2_length(length)
    expected = np.fft.fft(real + 1j * imag, axis=1)[:, order] / 2 ** (bits - 3)
    return np.max(np.abs(np.concatenate(((out_real - expected.real).ravel(), (out_imag - expected.imag).ravel()))))


def inverse_error(length, real, imag, order):
    out_real, out_imag = model.fft_inverse(real, imag)
    spectrum = np.zeros(real.shape, dtype=complex)
    spectrum[:, order] = real + 1j * imag
    expected = np.fft.ifft(spectrum, axis=1) * length
    return np.max(np.abs(np.concatenate(((out_real - expected.real).ravel(), (out_imag - expected.imag).ravel()))))


def peak(branch, index, metric, fraction=0):
    return model.Peak(branch, index, index, (index * 256 + fraction) % (1 << 24), metric, index + 1, fraction, 1)


class Transforms(unittest.TestCase):
    def test_twiddles(self):
        self.assertEqual(model.twiddle(8, 1), (11585, -11585))
        self.assertEqual(model.twiddle(4, 1), (0, -16384))
        for span in (8, 16, 32, 64, 128):
            for k in range(3 * span // 4):
                value = 16384 * np.cos(2 * np.pi * k / span)
                self.assertNotAlmostEqual(abs(value) % 1, 0.5, places=6)

    def test_forward_against_numpy(self):
        rng = np.random.default_rng(1)
        for length in LENGTHS:
            real = rng.integers(-128, 128, (40, length))
            imag = rng.integers(-128, 128, (40, length))
            self.assertLess(forward_error(length, real, imag, bit_reversed(length)), 2.0)

    def test_inverse_against_numpy(self):
        rng = np.random.default_rng(2)
        for length in LENGTHS:
            real = rng.integers(-250, 251, (40, length))
            imag = rng.integers(-250, 251, (40, length))
            self.assertLess(inverse_error(length, real, imag, bit_reversed(length)), 8.0)

    def test_comparison_fails_on_natural_order(self):
        rng = np.random.default_rng(3)
        for length in LENGTHS:
            real = rng.integers(-128, 128, (4, length))
            imag = rng.integers(-128, 128, (4, length))
            self.assertGreater(forward_error(length, real, imag, list(range(length))), 100.0)
            real = rng.integers(-250, 251, (4, length))
            imag = rng.integers(-250, 251, (4, length))
            self.assertGreater(inverse_error(length, real, imag, list(range(length))), 100.0)

    def test_lone_bin_one(self):
        for length in LENGTHS:
            real = np.zeros(length, dtype=np.int64)
            imag = np.zeros(length, dtype=np.int64)
            real[bit_reversed(length).index(1)] = 1000
            out_real, out_imag = model.fft_inverse(real, imag)
            n = np.arange(length)
            expected = 1000 * np.exp(2j * np.pi * n / length)
            self.assertLess(np.max(np.abs(out_real[0] + 1j * out_imag[0] - expected)), 4.0)

    def test_inverse_saturates(self):
        real = np.full(64, 2047)
        imag = np.zeros(64, dtype=np.int64)
        out_real, out_imag = model.fft_inverse(real, imag)
        self.assertEqual(out_real[0, 0], 8191)
        self.assertEqual(np.count_nonzero(out_real[0, 1:]), 0)

    def test_out_of_range_input_fails(self):
        real = np.zeros((1, 64), dtype=np.int64)
        real[0, 5] = 128
        with self.assertRaises(AssertionError):
            model.fft_forward(real, np.zeros((1, 64), dtype=np.int64))
        with self.assertRaises(AssertionError):
            model.fft_inverse(np.full((1, 64), 2048), np.zeros((1, 64), dtype=np.int64))
        with self.assertRaises(AssertionError):
            model.round_input(np.array([2048]))


class Table(unittest.TestCase):
    def test_words(self):
        for length in LENGTHS:
            words = model.table_words(length)
            up_real, up_imag = model.table_entries(words, 0, length)
            largest = max(np.max(np.abs(up_real)), np.max(np.abs(up_imag)))
            self.assertEqual(largest, 30000)
            self.assertEqual(words[length:128], [0] * (128 - length))
            self.assertEqual(words[128 + length:], [0] * (128 - length))
            reference = np.zeros(length, dtype=complex)
            reference[:length // 2 + 1] = model.up_chirp(length)
            spectrum = np.fft.fft(reference)[bit_reversed(length)]
            correlation = np.abs(np.vdot(spectrum, up_real + 1j * up_imag))
            self.assertGreater(correlation / (np.linalg.norm(spectrum) * np.linalg.norm(up_real + 1j * up_imag)),
                               0.9999)


class Datapath(unittest.TestCase):
    def test_rounding(self):
        self.assertEqual(model.round_input(np.array([2047, -2048, 7, 8, -8, -9])).tolist(), [127, -128, 0, 1, 0, -1])

    def clean_preamble(self, config, length=LENGTH, delay=0.0):
        size = model.chirp_length(length)
        start = 301
        n = np.arange(size) - delay
        up = np.exp(-1j * np.pi * n * (n + 1) / size)
        signal = np.zeros(900, dtype=complex)
        signal[start:start + size] = 100 * up
        signal[start + size:start + 2 * size] = 100 * np.conj(up)
        i12 = np.rint(16 * signal.real).astype(np.int64)
        q12 = np.rint(16 * signal.imag).astype(np.int64)
        return start, size, model.run(i12, q12, config, length)

    def test_clean_preamble(self):
        start, size, result = self.clean_preamble(model.Config())
        self.assertEqual(len(result.estimates), 1)
        estimate = result.estimates[0]
        self.assertEqual(estimate.timing, (start + size - 1) * 256 + size * 128)
        self.assertEqual(estimate.cfo, 0)
        self.assertEqual((result.unpaired_up, result.unpaired_down), (0, 0))
        self.assertEqual(result.notes, [])

    def test_reset_values(self):
        self.assertEqual(model.reset_config(32), model.Config())
        derivative = model.reset_config(64)
        self.assertEqual((derivative.threshold, derivative.spacing), (0x0300, 33))

    def test_clean_preamble_at_64(self):
        start, size, result = self.clean_preamble(model.reset_config(64), 64)
        self.assertEqual(len(result.estimates), 1)
        estimate = result.estimates[0]
        self.assertEqual(estimate.timing, (start + size - 1) * 256 + size * 128)
        self.assertEqual(estimate.cfo, 0)
        self.assertEqual(result.notes, [])

    # a preamble half a sample off an output is found at the reset THRESHOLD at N = 64 only
    def test_half_sample_at_reset(self):
        _, _, base = self.clean_preamble(model.reset_config(32), 32, 0.5)
        _, _, derivative = self.clean_preamble(model.reset_config(64), 64, 0.5)
        self.assertEqual(len(base.estimates), 0)
        self.assertEqual(len(derivative.estimates), 1)

    def test_short_window_is_eight(self):
        _, _, eight = self.clean_preamble(model.Config(window=8))
        _, _, short = self.clean_preamble(model.Config(window=3))
        self.assertEqual([(p.branch, p.position, p.close_index) for p in short.peaks],
                         [(p.branch, p.position, p.close_index) for p in eight.peaks])

    # a full-scale window holds (N/2 + 1)·2^15, above 2^21 at N = 128, where a 21-bit sum would wrap
    def test_full_scale_window(self):
        for length, largest in ((32, 557056), (64, 1081344), (128, 2129920)):
            full = np.full(3 * model.chirp_length(length), -128, dtype=np.int64)
            energy = model.window_energy(full, full, length)
            self.assertEqual(int(np.max(energy)), largest)
            self.assertLess(largest, 1 << model.ENERGY_WIDTH[length])
        self.assertEqual(model.ENERGY_WIDTH[128], 22)
        config = model.Config(threshold=0x0040, min_energy=1916928)
        crossing = model.crosses(np.array([2080, 2081, 2081]), np.array([2129920, 2129920, 2129920 % (1 << 21)]),
                                 config)
        self.assertEqual(crossing.tolist(), [False, True, False])
        narrow = dict(model.ENERGY_WIDTH)
        narrow[128] = 21
        with mock.patch.object(model, "ENERGY_WIDTH", narrow):
            with self.assertRaises(AssertionError):
                model.window_energy(full, full, 128)

    def test_shift_below_spacing(self):
        model.Config(spacing=SPACING, shift_max=SPACING - 1).check()
        with self.assertRaises(AssertionError):
            model.Config(spacing=SPACING, shift_max=SPACING).check()

    def test_pairing_rules(self):
        config = model.Config()
        self.assertEqual(config.spacing, SPACING)
        positions = np.arange(400)
        peaks = [peak("up", 10, 500), peak("up", 20, 400), peak("down", 10 + SPACING, 600), peak("up", 100, 300),
                 peak("up", 110, 900), peak("down", 160, 700), peak("up", 200, 100)]
        estimates, up, down, events, stored, notes = model.pair_peaks(peaks, positions, config)
        self.assertEqual([(e.up.position, e.down.position) for e in estimates], [(10, 10 + SPACING)])
        self.assertEqual([event[0] for event in events],
                         ["store", "drop", "pair", "store", "replace", "unpaired_down", "expire", "store", "expire"])
        self.assertEqual(events[-1][1], 200 + SPACING + 8 + 32)
        self.assertEqual((up, down), (4, 1))

        tie = [peak("up", 50, 100), peak("up", 50 + SPACING, 200), peak("down", 50 + SPACING, 200)]
        tie[2].close_index = tie[1].close_index
        estimates, up, down, events, stored, notes = model.pair_peaks(tie, positions[:120], config)
        self.assertEqual([(e.up.position, e.down.position) for e in estimates], [(50, 50 + SPACING)])
        self.assertEqual(stored.position, 50 + SPACING)

    def test_fraction_limits(self):
        self.assertEqual(model.interpolate(100, 200, 200), (128, 100))
        self.assertEqual(model.interpolate(200, 200, 100), (-128, 100))
        self.assertEqual(model.interpolate(0, 200, 199), (126, 201))
        self.assertEqual(model.interpolate(300, 200, 100), (0, 0))
        self.assertEqual(model.interpolate(100, 200, 350), (0, -50))

    def test_pairing_range_edges(self):
        config = model.Config()
        low = config.spacing - config.shift_max
        high = config.spacing + config.shift_max
        self.assertTrue(model.in_range(low, config))
        self.assertTrue(model.in_range(high, config))
        self.assertFalse(model.in_range(low - 1, config))
        self.assertFalse(model.in_range(high + 1, config))
        self.assertFalse(model.in_range(high + 32, config))
        self.assertTrue(model.in_range(low - 65536, config))

    def test_wrapped_estimate(self):
        config = model.Config()
        up = peak("up", 65520, 800, 40)
        down = peak("down", (65520 + SPACING) % 65536, 700, -20)
        estimate = model.make_estimate(up, down, 17, config)
        self.assertEqual(estimate.timing, (65520 * 256 + 40 + (SPACING * 256 - 60) // 2) % (1 << 24))
        self.assertEqual(estimate.cfo, -30)
        self.assertEqual(estimate.metric, 700)
        self.assertEqual(estimate.tag, 1)


if __name__ == "__main__":
    unittest.main()
