"""Unit tests of the reference model."""

import contextlib
import ctypes
import fractions
import io
import math
import os
import random
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import make_cases
import vbf_model as model


def point_settings(corr, window=1):
    """Every voxel and element at the origin, so the gather index is CORR - W * 2^F."""
    registers = model.RegisterFile()
    registers.write(model.ADDRESS["WINDOW"], window)
    registers.write(model.ADDRESS["CORR[0]"], corr)
    return registers.settings()


class SquareRoot(unittest.TestCase):

    def test_against_math_isqrt(self):
        generator = random.Random(1)
        for root_bits in (14, 16):
            top = 1 << (2 * root_bits)
            values = [0, 1, 2, 3, 4, top - 1]
            values += [q * q + d for q in (1, 255, 256, 11583, 16383) for d in (-1, 0, 1)]
            values += [generator.randrange(top) for _ in range(20000)]
            for value in values:
                if 0 <= value < top:
                    self.assertEqual(model.isqrt(value, root_bits), math.isqrt(value), value)

    def test_input_range(self):
        with self.assertRaises(ValueError):
            model.isqrt(1 << 28, 14)
        with self.assertRaises(ValueError):
            model.isqrt(-1, 14)

    def test_widest_distance_fits_root(self):
        for frac_bits in (1, 2, 3):
            fmt = model.Format(frac_bits)
            widest = model.distance(-(1 << 17), 1 << 17, fmt)
            self.assertEqual(widest, math.isqrt(2 * fmt.mag_max ** 2))
            self.assertLess(widest, 1 << fmt.root_bits)


class Geometry(unittest.TestCase):

    def test_specification_example(self):
        self.assertEqual(model.receive_distance(0, 400, -120, model.Format(2)), 417)

    def test_example_through_registers(self):
        registers = model.RegisterFile()
        for name, value in (("ORIGIN", -120), ("Z0", 400), ("APERTURE", 0xFFF)):
            registers.write(model.ADDRESS[name], value & 0xFFFF)
        terms = model.channel_terms(registers.settings(), model.Transmit(0), 0)
        self.assertEqual(terms[0].receive, 417)

    def test_voxel_numbering(self):
        registers = model.RegisterFile()
        for name, value in (("X0", -5), ("Y0", 7), ("Z0", 100), ("DX", 1), ("DY", 10), ("DZ", 100)):
            registers.write(model.ADDRESS[name], value & 0xFFFF)
        settings = registers.settings()
        self.assertEqual(model.voxel_coordinates(settings, 0), (-5, 7, 100))
        self.assertEqual(model.voxel_coordinates(settings, 31 + 32 * 2 + 512 * 3), (26, 27, 400))
        self.assertEqual(model.voxel_coordinates(settings, 8191), (26, 157, 1600))

    def test_orientation_swaps_axes(self):
        self.assertEqual(model.receive_axes(model.Source(0, 0, 0, 0), 3, 4), (3, 4))
        self.assertEqual(model.receive_axes(model.Source(0, 0, 0, 1), 3, 4), (4, 3))

    def test_register_widths(self):
        registers = model.RegisterFile()
        registers.write(model.ADDRESS["WINDOW"], 0xFFFF)
        registers.write(model.ADDRESS["ORIGIN"], 0x8000)
        registers.write(model.ADDRESS["ORIENT[15]"], 0xFFFE)
        registers.write(0x12, 0x1234)
        settings = registers.settings()
        self.assertEqual(settings.window, 1023)
        self.assertEqual(settings.origin, -32768)
        self.assertEqual(settings.sources[15].orient, 0)
        self.assertEqual(settings.aperture, 0xFFF)
        self.assertEqual(settings.mask, (1 << 64) - 1)

    def test_zero_window_acts_as_one(self):
        self.assertEqual(model.window_offset(point_settings(0, window=0), model.Format(2)), 4)


class WindowEdges(unittest.TestCase):

    def check_edges(self, frac_bits, edges):
        fmt = model.Format(frac_bits)
        samples = model.transmit_samples(3, 0)
        for gather, expected_active in edges:
            settings = point_settings(gather + fmt.one)
            transmit = model.Transmit(0)
            term = model.channel_terms(settings, transmit, 0, fmt)[0]
            self.assertEqual(term.gather, gather)
            self.assertEqual(term.active, expected_active, gather / fmt.one)

            expected = 0
            if expected_active:
                channel = samples[0]
                expected = (channel[term.index] * (fmt.one - term.weight)
                            + channel[term.index + 1] * term.weight)
            self.assertEqual(model.channel_value(term, samples[0], fmt), expected)

            expected_total = 0
            if expected_active:
                expected_total = sum(channel[term.index] * (fmt.one - term.weight)
                                     + channel[term.index + 1] * term.weight
                                     for channel in samples)
            totals = model.transmit_block_sums(settings, transmit, samples, fmt)
            sums = model.slice_sums(settings, transmit, samples, 0, fmt)
            self.assertEqual(model.block_sum(sums, fmt), expected_total)
            self.assertEqual(totals[0], expected_total)

    def test_quarter_sample(self):
        # indices -0.25, 0, 1022.75, 1023, 1023.25, 1023.75 and 1024
        self.check_edges(2, [(-1, False), (0, True), (4091, True), (4092, True),
                             (4093, True), (4095, True), (4096, False)])

    def test_half_sample(self):
        self.check_edges(1, [(-1, False), (0, True), (2045, True), (2046, True),
                             (2047, True), (2048, False)])

    def test_eighth_sample(self):
        self.check_edges(3, [(-1, False), (0, True), (8183, True), (8184, True),
                             (8191, True), (8192, False)])


class Formats(unittest.TestCase):

    def test_widths(self):
        expected = {
            1: (12, 4095, 13, 7, 13, 17, 19),
            2: (13, 8191, 14, 7, 14, 18, 20),
            3: (14, 16383, 15, 8, 15, 19, 21),
        }
        for frac_bits, widths in expected.items():
            fmt = model.Format(frac_bits)
            self.assertEqual((fmt.mag_bits, fmt.mag_max, fmt.root_bits, fmt.root_stages,
                              fmt.interpolated_bits, fmt.slice_bits, fmt.block_bits), widths)

    def test_phase_offsets(self):
        self.assertEqual([model.phase_offset(p, model.Format(1)) for p in range(4)], [0, 0, 1, 1])
        self.assertEqual([model.phase_offset(p, model.Format(2)) for p in range(4)], [0, 1, 2, 3])
        self.assertEqual([model.phase_offset(p, model.Format(3)) for p in range(4)], [0, 2, 4, 6])

    def test_saturation(self):
        self.assertEqual(model.sat(-5000, model.Format(1)), 4095)
        self.assertEqual(model.sat(-5000, model.Format(2)), 5000)
        self.assertEqual(model.sat(20000, model.Format(3)), 16383)

    def test_example_scales(self):
        self.assertEqual(model.receive_distance(0, 200, -60, model.Format(1)), 208)
        self.assertEqual(model.receive_distance(0, 800, -240, model.Format(3)), 835)

    def test_out_of_range(self):
        for frac_bits in (0, 4):
            with self.assertRaises(ValueError):
                model.Format(frac_bits)


class Output(unittest.TestCase):

    def test_rounding_and_saturation(self):
        cases = [
            (0, 32767, 32767), (0, 32768, 32767), (0, -32768, -32768), (0, -32769, -32768),
            (2, 2, 1), (2, 1, 0), (2, -2, 0), (2, -3, -1),
            (2, 131069, 32767), (2, 131070, 32767), (2, 131069 + 4, 32767),
            (2, -131072, -32768), (2, -131074, -32768), (2, -131075, -32768),
            (15, (1 << 31) - 1, 32767), (15, -(1 << 31), -32768), (15, 16384, 1), (15, 16383, 0),
        ]
        for shift, accumulator, expected in cases:
            self.assertEqual(model.output_word(accumulator, shift), expected, (shift, accumulator))

    def test_rounding_edge_is_exact(self):
        self.assertEqual(model.rounded_shift(131069, 2), 32767)
        self.assertEqual(model.rounded_shift(131070, 2), 32768)
        self.assertEqual(model.rounded_shift(-131074, 2), -32768)
        self.assertEqual(model.rounded_shift(-131075, 2), -32769)

    def test_half_up_is_the_default(self):
        for accumulator in (20, 28, -12, -20, 131070):
            self.assertEqual(model.output_word(accumulator, 3),
                             model.output_word(accumulator, 3, "half_up"))
        self.assertEqual(model.output_word(20, 3), 3)

    def test_half_even_ties(self):
        cases = [
            (3, 20, 2), (3, 28, 4), (3, -12, -2), (3, -20, -2), (3, -4, 0), (3, 4, 0),
            (3, 12, 2), (3, 19, 2), (3, 21, 3), (3, -11, -1), (3, -13, -2),
            (1, 1, 0), (1, 3, 2), (1, -1, 0), (1, -3, -2), (1, 5, 2), (1, -5, -2),
            (15, 16384, 0), (15, 49152, 2), (15, -16384, 0), (15, -49152, -2), (15, 16385, 1),
            (15, -16385, -1),
        ]
        for shift, accumulator, expected in cases:
            self.assertEqual(model.output_word(accumulator, shift, "half_even"), expected,
                             (shift, accumulator))

    def test_shift_zero_only_clamps(self):
        for rounding in model.ROUNDING_RULES:
            for accumulator, expected in ((0, 0), (5, 5), (-7, -7), (32767, 32767), (32768, 32767),
                                          (-32768, -32768), (-32769, -32768), ((1 << 31) - 1, 32767)):
                self.assertEqual(model.output_word(accumulator, 0, rounding), expected,
                                 (rounding, accumulator))

    def test_clamp_edges(self):
        # 32767.5 rounds to 32768 and -32768.5 to -32768 under both rules
        for rounding in model.ROUNDING_RULES:
            for shift in range(1, 16):
                scale = 1 << shift
                half = scale >> 1
                high = 32767 * scale + half
                low = -32768 * scale - half
                self.assertEqual(model.rounded_shift(high - 1, shift, rounding), 32767)
                self.assertEqual(model.rounded_shift(high, shift, rounding), 32768)
                self.assertEqual(model.output_word(high, shift, rounding), 32767)
                self.assertEqual(model.rounded_shift(low, shift, rounding), -32768)
                self.assertEqual(model.rounded_shift(low - 1, shift, rounding), -32769)
                self.assertEqual(model.output_word(low - 1, shift, rounding), -32768)

    def test_rules_against_fractions(self):
        # round() on a Fraction takes ties to the even neighbour
        generator = random.Random(4)
        values = [generator.randrange(-(1 << 31), 1 << 31) for _ in range(3000)]
        values += [generator.randrange(-(1 << 25), 1 << 25) for _ in range(3000)]
        for accumulator in values:
            shift = generator.randrange(16)
            exact = fractions.Fraction(accumulator, 1 << shift)
            for tie in (False, True):
                value = accumulator
                if tie and shift > 0:
                    value = (accumulator >> shift << shift) + (1 << (shift - 1))
                    exact = fractions.Fraction(value, 1 << shift)
                self.assertEqual(model.rounded_shift(value, shift, "half_even"), round(exact), (value, shift))
                self.assertEqual(model.rounded_shift(value, shift, "half_up"),
                                 math.floor(exact + fractions.Fraction(1, 2)), (value, shift))

    def test_rules_differ_on_even_ties_only(self):
        generator = random.Random(5)
        for _ in range(5000):
            shift = generator.randrange(1, 16)
            accumulator = generator.randrange(-(1 << 25), 1 << 25)
            quotient = accumulator >> shift
            even_tie = (accumulator - (quotient << shift) == 1 << (shift - 1)) and quotient % 2 == 0
            difference = (model.rounded_shift(accumulator, shift, "half_up")
                          - model.rounded_shift(accumulator, shift, "half_even"))
            self.assertEqual(difference, 1 if even_tie else 0, (accumulator, shift))

    def test_unknown_rule(self):
        with self.assertRaises(ValueError):
            model.rounded_shift(20, 3, "half_down")


class Samples(unittest.TestCase):

    def test_generator(self):
        def reference(seed, t, n, i):
            h = ctypes.c_uint32(seed * 0x9E3779B1 + t * 0x85EBCA77 + n * 0xC2B2AE3D + i * 0x27D4EB2F).value
            h = ctypes.c_uint32(h ^ (h >> 15)).value
            h = ctypes.c_uint32(h * 0x2C1B3C6D).value
            h = ctypes.c_uint32(h ^ (h >> 12)).value
            return ctypes.c_int16((h >> 20) << 4).value >> 4

        generator = random.Random(2)
        for _ in range(2000):
            point = (generator.randrange(1 << 32), generator.randrange(16),
                     generator.randrange(64), generator.randrange(1025))
            self.assertEqual(model.sample(*point), reference(*point), point)
        self.assertEqual(model.sample(0, 0, 0, 0), 0)


class Compound(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.case = make_cases.workload()
        cls.settings = cls.case.settings()

    def test_fast_pass_matches_formulas(self):
        generator = random.Random(3)
        voxels = [0, 31, 511, 8191] + [generator.randrange(model.VOXELS) for _ in range(60)]
        for frac_bits in (1, 2, 3):
            fmt = model.Format(frac_bits)
            for t, transmit in enumerate(self.case.transmits):
                samples = model.transmit_samples(self.case.seed, t)
                totals = model.transmit_block_sums(self.settings, transmit, samples, fmt)
                for voxel in voxels:
                    sums = model.slice_sums(self.settings, transmit, samples, voxel, fmt)
                    self.assertEqual(totals[voxel], model.block_sum(sums, fmt), (frac_bits, t, voxel))

    def test_single_transmit_sends_its_sums(self):
        writes = [write for write in self.case.writes if write[0] != model.ADDRESS["COMPOUND"]]
        case = model.Case(self.case.seed, writes, self.case.transmits[:1])
        samples = model.transmit_samples(case.seed, 0)
        totals = model.transmit_block_sums(case.settings(), case.transmits[0], samples)
        words = model.compound(case.settings(), case.transmits, case.seed)
        self.assertEqual(words, [model.output_word(total, case.settings().out_shift) for total in totals])

    def test_length_must_match(self):
        with self.assertRaises(ValueError):
            model.compound(self.settings, self.case.transmits[:1], self.case.seed)

    def test_setup_round_trip(self):
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "case_setup.hex")
            model.write_hex(path, model.setup_words(self.case))
            loaded = model.read_setup(path)
        self.assertEqual(loaded.seed, self.case.seed)
        self.assertEqual(loaded.writes, self.case.writes)
        self.assertEqual(loaded.transmits, self.case.transmits)

    def test_case_files_are_current(self):
        with tempfile.TemporaryDirectory() as folder:
            with contextlib.redirect_stdout(io.StringIO()):
                make_cases.main(["--out", folder])
            for name in sorted(make_cases.CASES):
                for kind in ("setup", "expect"):
                    fresh = model.read_hex(os.path.join(folder, f"{name}_{kind}.hex"))
                    stored = model.read_hex(os.path.join(make_cases.CASES_DIR, f"{name}_{kind}.hex"))
                    self.assertEqual(stored, fresh, f"{name}_{kind}.hex is stale, rerun make_cases.py")

    def test_half_even_cases(self):
        # Only ties with an even quotient change, each by one, and the
        # workload has such ties of both signs.
        with tempfile.TemporaryDirectory() as folder:
            with contextlib.redirect_stdout(io.StringIO()):
                make_cases.main(["--out", folder, "--rounding", "half_even"])
                setup = os.path.join(make_cases.CASES_DIR, "workload_setup.hex")
                expect = os.path.join(folder, "command_expect.hex")
                model.main(["--rounding", "half_even", "expect", setup, expect])
            fresh_setup = model.read_hex(os.path.join(folder, "workload_setup.hex"))
            fresh = model.read_hex(os.path.join(folder, "workload_expect.hex"))
            command = model.read_hex(expect)
        stored_setup = model.read_hex(os.path.join(make_cases.CASES_DIR, "workload_setup.hex"))
        stored = model.read_hex(os.path.join(make_cases.CASES_DIR, "workload_expect.hex"))
        self.assertEqual(fresh_setup, stored_setup)
        self.assertEqual(command, fresh)

        shift = self.settings.out_shift
        accumulators = model.compound_accumulators(self.settings, self.case.transmits, self.case.seed)
        signs = set()
        for voxel, accumulator in enumerate(accumulators):
            quotient = accumulator >> shift
            even_tie = accumulator - (quotient << shift) == 1 << (shift - 1) and quotient % 2 == 0
            visible = even_tie and model.OUT_MIN <= quotient < model.OUT_MAX
            expected = (stored[voxel] - 1) & 0xFFFF if visible else stored[voxel]
            self.assertEqual(fresh[voxel], expected, (voxel, accumulator))
            if visible:
                signs.add(accumulator > 0)
        self.assertEqual(signs, {False, True})

    def test_overflow_is_caught(self):
        with self.assertRaises(OverflowError):
            model.check_signed(1 << 17, model.DELAY_BITS, "B")
        with self.assertRaises(OverflowError):
            model.check_signed(-(1 << 19) - 1, model.Format(2).block_bits, "T")


if __name__ == "__main__":
    unittest.main()
