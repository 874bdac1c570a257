# ----------------------------------------------------------------------
# test_model.py: unit tests of the reference model
# ----------------------------------------------------------------------
"""Run with ``python3 -m unittest discover -s model`` from the repository root."""

import cmath
import json
import math
import os
import random
import tempfile
import unittest

import ddce_model as model
import gen_vectors

# Largest complex error of the transform against DFT/8. Rounding at five stages and
# the 32767 twiddle cap give about 4 at full scale.
FFT_TOLERANCE = 6.0


def dft_over_8(x):
    return [sum(complex(*x[k]) * cmath.exp(-2j * cmath.pi * d * k / 64) for k in range(64)) / 8
            for d in range(64)]


def tone(doppler, amplitude, phase=0.0):
    samples = []
    for k in range(64):
        angle = 2.0 * math.pi * doppler * k / 64 + phase
        samples.append((round(amplitude * math.cos(angle)), round(amplitude * math.sin(angle))))
    return samples


def full_scale_tone():
    return [model.full_scale_tone_sample(k) for k in range(64)]


def fields(record):
    return {
        "antenna": record >> 63,
        "row":     (record >> 58) & 31,
        "doppler": (record >> 48) & 1023,
        "gain_i":  model.signed(record >> 32, 16),
        "gain_q":  model.signed(record >> 16, 16),
        "power":   record & 0xFFFF,
    }


# ----------------------------------------------------------------------
# Transform
# ----------------------------------------------------------------------

class TransformTest(unittest.TestCase):

    def assert_matches_dft(self, x):
        stream = model.fft64(x)
        reference = dft_over_8(x)
        for d in range(64):
            error = abs(complex(*stream[model.bitrev6(d)]) - reference[d])
            self.assertLess(error, FFT_TOLERANCE, f"bin {d}")

    def test_random_inputs(self):
        rng = random.Random(11)
        for amplitude in (1, 100, 4000, 32767):
            for _ in range(8):
                x = [(rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude))
                     for _ in range(64)]
                self.assert_matches_dft(x)

    def test_edge_inputs(self):
        vectors = [
            [(0, 0)] * 64,
            [(32767, 32767)] * 64,
            [(-32767, -32767)] * 64,
            [(32767, -32767)] * 64,
            [(32767, 0)] + [(0, 0)] * 63,
            [(0, 0)] * 63 + [(-32767, 32767)],
            [((-1) ** k * 32767, (-1) ** (k + 1) * 32767) for k in range(64)],
            [(-32768, -32768)] * 64,
        ]
        for x in vectors:
            self.assert_matches_dft(x)

    def test_bit_reversed_order(self):
        for d in range(64):
            stream = model.fft64(tone(d, 20000))
            magnitudes = [abs(complex(*value)) for value in stream]
            self.assertEqual(magnitudes.index(max(magnitudes)), model.bitrev6(d))

    def test_bitrev6(self):
        self.assertEqual([model.bitrev6(m) for m in range(8)], [0, 32, 16, 48, 8, 40, 24, 56])
        self.assertEqual(model.bitrev6(63), 63)
        self.assertEqual(sorted(model.bitrev6(m) for m in range(64)), list(range(64)))

    def test_twiddles(self):
        self.assertEqual(model.twiddle(8), (23170, 23170))
        self.assertEqual(model.twiddle(16), (0, 32767))
        self.assertEqual(model.twiddle(32), (-32768, 0))
        self.assertEqual(model.twiddle(1), (32610, 3212))
        for e in range(64):
            c, s = model.twiddle(e)
            self.assertTrue(model.fits(c, 16) and model.fits(s, 16))

    def test_stages(self):
        x = tone(3, 10000)
        stages = model.fft64_stages(x)
        self.assertEqual(len(stages), 5)
        self.assertEqual(stages[-1], model.fft64(x))

    def test_full_scale_clipped_tone(self):
        # Peaks of 92,677 after multiplier 1 and 333,495 at bin 1 need 18 and 20 bits.
        stages = model.fft64_stages(full_scale_tone())
        peaks = [max(max(abs(re), abs(im)) for re, im in stage) for stage in stages]
        self.assertEqual(peaks[1], 92677)
        self.assertEqual(peaks[4], 333495)

        stream = stages[-1]
        magnitudes = [abs(complex(*value)) for value in stream]
        self.assertEqual(model.bitrev6(magnitudes.index(max(magnitudes))), 1)
        self.assertEqual(stream[model.bitrev6(1)], (333495, 0))
        self.assertLess(model.cell_power(*stream[model.bitrev6(1)]), 1 << 32)

    def test_narrow_width_fires(self):
        with self.assertRaises(model.WidthError):
            model.fft64(full_scale_tone(), widths=(17, 17, 19, 19, 20))
        with self.assertRaises(model.WidthError):
            model.fft64(full_scale_tone(), widths=(17, 18, 19, 19, 19))

    def test_wide_input_fires(self):
        with self.assertRaises(model.WidthError):
            model.fft64([(32768, 0)] * 64)


# ----------------------------------------------------------------------
# Capture
# ----------------------------------------------------------------------

class CaptureTest(unittest.TestCase):

    def test_clip(self):
        self.assertEqual(model.clip16(-32768), -32767)
        self.assertEqual(model.clip16(-32767), -32767)
        self.assertEqual(model.clip16(32767), 32767)
        self.assertEqual(model.unpack_sample(0x80008000), (-32767, -32767))
        self.assertEqual(model.unpack_sample(0x7FFF8001), (-32767, 32767))
        self.assertEqual(model.unpack_sample(0xFFFE0003), (3, -2))

    def test_window_rows(self):
        words = [model.pack_sample(n % 128, n // 128) for n in range(model.FRAME_SAMPLES)]
        rows = model.window_rows(words, 40)
        self.assertEqual(rows[0][0], (40, 0))
        self.assertEqual(rows[31][63], (71, 63))
        self.assertEqual(model.window_rows(words, 127)[0][5], (96, 5))

    def test_window_rows_clip(self):
        words = [0x80008000] * model.FRAME_SAMPLES
        rows = model.window_rows(words, 0)
        self.assertEqual(rows[7][9], (-32767, -32767))

    def test_buffer_word(self):
        rows = [[(j, k) for k in range(64)] for j in range(32)]
        word = model.buffer_word(rows, 5, 2)
        self.assertEqual(word & 0xFFFFFFFF, model.pack_sample(8, 5))
        self.assertEqual(word >> 96, model.pack_sample(11, 5))


# ----------------------------------------------------------------------
# Path search
# ----------------------------------------------------------------------

class SearchTest(unittest.TestCase):

    def test_cell_power(self):
        self.assertEqual(model.cell_power(8, 0), 1)
        self.assertEqual(model.cell_power(7, 3), 0)
        self.assertEqual(model.cell_power(-370727, 0), (370727 ** 2) >> 6)
        with self.assertRaises(model.WidthError):
            model.cell_power(524287, 524287)

    def test_noise_mean(self):
        self.assertEqual(model.noise_mean([2047] + [0] * 2047), 0)
        self.assertEqual(model.noise_mean([2048] + [0] * 2047), 1)
        self.assertEqual(model.noise_mean([(1 << 32) - 1] * 2048), (1 << 32) - 1)
        with self.assertRaises(ValueError):
            model.noise_mean([0] * 2047)

    def test_local_max_ties(self):
        flat = [5] * 64
        self.assertEqual([d for d in range(64) if model.is_local_max(flat, d)], [0])

        row = [0] * 64
        row[10] = row[11] = 9
        self.assertTrue(model.is_local_max(row, 10))
        self.assertFalse(model.is_local_max(row, 11))

        row = [0] * 64
        row[63] = row[0] = 9
        self.assertTrue(model.is_local_max(row, 0))
        self.assertFalse(model.is_local_max(row, 63))

        row = [0] * 64
        row[62] = row[63] = 9
        row[0] = 1
        self.assertTrue(model.is_local_max(row, 62))
        self.assertFalse(model.is_local_max(row, 63))

    def test_top_four_order(self):
        powers = [[0] * 64 for _ in range(32)]
        powers[3][20] = 100
        powers[1][40] = 100
        powers[1][10] = 100
        powers[0][5] = 50
        powers[30][60] = 200
        powers[2][2] = 100
        self.assertEqual(model.top_four(powers),
                         [(200, 30, 60), (100, 1, 10), (100, 1, 40), (100, 2, 2)])

    def test_top_four_short_list(self):
        powers = [[0] * 64 for _ in range(32)]
        powers[4][4] = 7
        entries = model.top_four(powers)
        self.assertEqual(entries[0], (7, 4, 4))
        self.assertEqual(len(entries), 4)

        # Zero rows still give one local maximum each, at bin 0
        self.assertEqual(entries[1:], [(0, 0, 0), (0, 1, 0), (0, 2, 0)])

    def test_threshold_boundary(self):
        self.assertFalse(model.threshold_keep(400, 100, 64))
        self.assertTrue(model.threshold_keep(401, 100, 64))
        self.assertFalse(model.threshold_keep(0, 0, 0))
        self.assertTrue(model.threshold_keep(1, 0, 255))
        self.assertFalse(model.threshold_keep(15, 1, 255))
        self.assertTrue(model.threshold_keep(16, 1, 255))


# ----------------------------------------------------------------------
# Refinement
# ----------------------------------------------------------------------

class RefinementTest(unittest.TestCase):

    def test_phasor_table(self):
        table = model.phasor_table()
        self.assertEqual(len(table), 257)
        self.assertEqual(table[0], 0)
        self.assertEqual(table[128], 5792)
        self.assertEqual(table[256], 8191)
        self.assertTrue(all(a <= b for a, b in zip(table, table[1:])))

    def test_phasor_symmetry(self):
        for phi in range(1024):
            c, s = model.phasor(phi)
            self.assertTrue(model.fits(c, 14) and model.fits(s, 14))
            self.assertEqual(model.phasor(phi + 256), (-s, c))
            self.assertEqual(model.phasor(-phi), (c, -s))
            self.assertEqual(model.phasor(512 - phi), (-c, s))
            self.assertLess(abs(math.hypot(c, s) - 8191), 1.0)
        self.assertEqual(model.phasor(0), (8191, 0))
        self.assertEqual(model.phasor(256), (0, 8191))
        self.assertEqual(model.phasor(512), (-8191, 0))
        self.assertEqual(model.phasor(768), (0, -8191))

    def test_fractional_doppler(self):
        samples = tone(5.25, 3000, 0.3)
        stream = model.fft64(samples)
        powers = [model.cell_power(*stream[model.bitrev6(d)]) for d in range(64)]
        self.assertEqual(powers.index(max(powers)), 5)

        sums, best = model.refine_path(samples, 5)
        self.assertEqual(len(sums), 16)
        self.assertEqual(best - 8, 4)

        # A tone on the grid gives a gain of about 64 * 8191 / 16 per unit amplitude
        a_re, a_im = sums[best]
        expected = 3000 * 64 * 8191 / 16
        self.assertAlmostEqual(math.hypot(a_re, a_im) / expected, 1.0, places=3)
        self.assertAlmostEqual(math.atan2(a_im, a_re), 0.3, places=2)

    def test_negative_fraction_wraps(self):
        sums, best = model.refine_path(tone(-0.4375, 2000), 0)
        self.assertEqual(best - 8, -7)
        sums, best = model.refine_path(tone(63.5, 2000), 0)
        self.assertEqual(best - 8, -8)

    def test_refine_tie_to_lower_offset(self):
        sums, best = model.refine_path([(0, 0)] * 64, 17)
        self.assertEqual(best, 0)
        self.assertEqual(sums, [(0, 0)] * 16)

    def test_full_scale_accumulators(self):
        sums, best = model.refine_path(full_scale_tone(), 1)
        for a_re, a_im in sums:
            self.assertTrue(model.fits(a_re, 32) and model.fits(a_im, 32))

    def test_gain_rounding(self):
        self.assertEqual(model.gain(5, 0), 5)
        self.assertEqual(model.gain(3, 1), 2)
        self.assertEqual(model.gain(-3, 1), -1)
        self.assertEqual(model.gain(-5, 1), -2)
        self.assertEqual(model.gain(95, 6), 1)
        self.assertEqual(model.gain(96, 6), 2)
        self.assertEqual(model.gain(-96, 6), -1)
        self.assertEqual(model.gain(-97, 6), -2)
        self.assertEqual(model.gain((1 << 31) - 1, 31), 1)

    def test_gain_saturation(self):
        self.assertEqual(model.gain(32767, 0), 32767)
        self.assertEqual(model.gain(32768, 0), 32767)
        self.assertEqual(model.gain(-32768, 0), -32768)
        self.assertEqual(model.gain(-32769, 0), -32768)
        self.assertEqual(model.gain(1 << 30, 6), 32767)
        self.assertEqual(model.gain(-(1 << 30), 6), -32768)
        self.assertEqual(model.gain(65533 * 32, 6), 32767)
        with self.assertRaises(ValueError):
            model.gain(1, 32)

    def test_power_float(self):
        self.assertEqual(model.power_float(0), 0)
        self.assertEqual(model.power_float(1), 1)
        self.assertEqual(model.power_float(2047), 2047)
        self.assertEqual(model.power_float(2048), (1 << 11) | 1024)
        self.assertEqual(model.power_float(4095), (1 << 11) | 2047)
        self.assertEqual(model.power_float(4096), (2 << 11) | 1024)
        self.assertEqual(model.power_float(0x12345678), (18 << 11) | (0x12345678 >> 18))
        self.assertEqual(model.power_float((1 << 32) - 1), (21 << 11) | 2047)
        with self.assertRaises(ValueError):
            model.power_float(1 << 32)


# ----------------------------------------------------------------------
# Frames
# ----------------------------------------------------------------------

class FrameTest(unittest.TestCase):

    PATHS = [
        {"antenna": 0, "row": 45, "doppler": 5.25,   "amplitude": 3000, "phase": 0.3},
        {"antenna": 0, "row": 50, "doppler": 20.0,   "amplitude": 2500, "phase": -1.0},
        {"antenna": 0, "row": 61, "doppler": 40.5,   "amplitude": 2000, "phase": 2.0},
        {"antenna": 0, "row": 33, "doppler": 63.875, "amplitude": 1500, "phase": 0.0},
        {"antenna": 1, "row": 40, "doppler": 10.125, "amplitude": 2800, "phase": 1.5},
        {"antenna": 1, "row": 60, "doppler": 31.0,   "amplitude": 1200, "phase": -2.5},
    ]

    FRAME = {"seed": 7, "noise": 64, "paths": PATHS, "fill": 2000, "window_start": 32,
             "threshold": 64, "pilot_scale": 15}

    def test_end_to_end(self):
        words0, words1 = model.synthesize_frame(self.FRAME)
        records, means = model.process_frame(words0, words1, 32, 64, 15)
        self.assertEqual(len(records), 8)
        self.assertTrue(all(0 <= record < (1 << 64) for record in records))

        # The half-bin path loses about 4 dB at its peak cell, so it comes last, and it
        # is found from bin 40 at the largest offset, +7/16.
        expected = [
            (0, 13, 84, 3000), (0, 18, 320, 2500), (0, 1, 1022, 1500), (0, 29, 647, 2000),
            (1, 8, 162, 2800), (1, 28, 496, 1200),
        ]
        planted = [fields(records[slot]) for slot in (0, 1, 2, 3, 4, 5)]
        for found, (antenna, row, doppler, amplitude) in zip(planted, expected):
            self.assertEqual((found["antenna"], found["row"], found["doppler"]),
                             (antenna, row, doppler))
            self.assertLess(abs(math.hypot(found["gain_i"], found["gain_q"]) - amplitude),
                            0.02 * amplitude)

        self.assertEqual(records[6], model.null_record(1))
        self.assertEqual(records[7], model.null_record(1))
        self.assertGreater(means[0], 0)
        self.assertGreater(means[1], 0)

    def test_threshold_per_frame(self):
        # Antenna 1's last two entries are noise peaks with 16 P / mean of 5.65 and 5.10
        words0, words1 = model.synthesize_frame(self.FRAME)
        records, _ = model.process_frame(words0, words1, 32, 5, 15)
        self.assertEqual(fields(records[6])["power"], model.power_float(1627))
        self.assertEqual(fields(records[7])["power"], model.power_float(1470))

        records, _ = model.process_frame(words0, words1, 32, 6, 15)
        self.assertEqual(records[6], model.null_record(1))
        self.assertEqual(records[7], model.null_record(1))
        self.assertNotEqual(records[5], model.null_record(1))

    def test_window_start_above_96(self):
        frame = dict(self.FRAME, window_start=96,
                     paths=[{"antenna": 1, "row": 127, "doppler": 2.0, "amplitude": 5000,
                             "phase": 0.0}])
        words0, words1 = model.synthesize_frame(frame)
        self.assertEqual(model.process_frame(words0, words1, 96, 64, 15),
                         model.process_frame(words0, words1, 120, 64, 15))
        records, _ = model.process_frame(words0, words1, 127, 64, 15)
        self.assertEqual(fields(records[4])["row"], 31)
        self.assertEqual(fields(records[4])["doppler"], 32)

    def test_full_scale_frame(self):
        frame = {"seed": 3, "fill": 32767, "window_start": 0, "full_scale_tone": True}
        words0, words1 = model.synthesize_frame(frame)
        self.assertEqual(model.unpack_sample(words0[0]), (32767, 32767))
        self.assertEqual(model.unpack_sample(words1[128 * 40 + 5]), (-32767, -32767))
        records, means = model.process_frame(words0, words1, 0, 64, 15)
        for antenna in (0, 1):
            first = fields(records[4 * antenna])
            self.assertEqual(first["row"], 0)
            self.assertEqual((first["doppler"] + 8) >> 4, 1)

    def test_synthesis_deterministic_and_saturated(self):
        frame = {"seed": 5, "noise": 100, "fill": 2000, "window_start": 10,
                 "paths": [{"antenna": 0, "row": 12, "doppler": 1.0, "amplitude": 40000,
                            "phase": 0.0}]}
        first = model.synthesize_frame(frame)
        self.assertEqual(first, model.synthesize_frame(frame))
        self.assertNotEqual(first, model.synthesize_frame(dict(frame, seed=6)))
        self.assertIn(0x8000, [word & 0xFFFF for word in first[0]])
        self.assertEqual(model.unpack_sample(first[0][128 * 32 + 12])[0], -32767)

    def test_fill_saturated(self):
        words0, words1 = model.synthesize_frame({"seed": 2, "fill": 40000, "window_start": 96})
        values = [model.signed(word, 16) for word in words0 + words1]
        self.assertEqual((min(values), max(values)), (-32768, 32767))

    def test_search_slots(self):
        powers = [[0] * 64 for _ in range(32)]
        powers[4][4] = 3000
        powers[9][9] = 200
        slots, mean = model.search_antenna(powers, 0x40)
        self.assertEqual(mean, 1)
        self.assertEqual(slots[0], (3000, 4, 4, True))
        self.assertEqual(slots[1], (200, 9, 9, True))
        self.assertEqual(slots[2], (0, 0, 0, False))

    def test_unknown_key_rejected(self):
        with self.assertRaises(ValueError):
            model.synthesize_frame({"seed": 1, "treshold": 64})
        with self.assertRaises(ValueError):
            model.synthesize_frame({"paths": [{"antenna": 0, "row": 3, "doppler": 1.0}]})


# ----------------------------------------------------------------------
# Vector generator
# ----------------------------------------------------------------------

class GeneratorTest(unittest.TestCase):

    def run_generator(self, case):
        folder = tempfile.TemporaryDirectory()
        self.addCleanup(folder.cleanup)
        case_path = os.path.join(folder.name, "case.json")
        with open(case_path, "w") as handle:
            json.dump(case, handle)
        output = os.path.join(folder.name, "vectors")
        status = gen_vectors.main(["gen_vectors.py", case_path, output])
        return status, output

    def test_two_frames(self):
        frames = [dict(FrameTest.FRAME), dict(FrameTest.FRAME, seed=8, threshold=6)]
        status, output = self.run_generator({"frames": frames})
        self.assertEqual(status, 0)

        with open(os.path.join(output, "frames.hex")) as handle:
            words = [int(line, 16) for line in handle.read().split("\n") if line]
        with open(os.path.join(output, "records.hex")) as handle:
            lines = handle.read().splitlines()
        self.assertEqual(len(words), 2 * 16384)
        self.assertEqual(len(lines), 16)
        self.assertTrue(all(len(line) == 16 for line in lines))

        words0, words1 = model.synthesize_frame(frames[1])
        self.assertEqual(words[16384:], words0 + words1)
        records, _ = model.process_frame(words0, words1, 32, 6, 15)
        self.assertEqual([int(line, 16) for line in lines[8:]], records)

        with open(os.path.join(output, "README.txt")) as handle:
            readme = handle.read()
        self.assertIn("Frames:     2", readme)

    def test_empty_case_fails(self):
        status, _ = self.run_generator({"frames": []})
        self.assertNotEqual(status, 0)


if __name__ == "__main__":
    unittest.main()
