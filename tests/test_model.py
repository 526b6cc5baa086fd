import cmath
import collections
import math
import random
import shutil
import sys
import tempfile
import unittest
from dataclasses import replace
from pathlib import Path
from unittest import mock

import numpy

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import ulrs_model as ulrs
from tests import gen_cases

CONVERTER_TOLERANCE = 4
DFT_TOLERANCE = 3


# REFERENCES
def converter_error():
    worst = 0.0
    for phase in range(1 << 16):
        angle = 2 * math.pi * phase / 65536
        i, q = ulrs.phase_iq(phase)
        worst = max(worst, abs(i - 32767 * math.cos(angle)), abs(q - 32767 * math.sin(angle)))
    return worst


def dft_error(points, seed):
    rng = random.Random(seed)
    level = ulrs.QPSK_LEVEL
    block = [(rng.choice((-level, level)), rng.choice((-level, level))) for _ in range(points)]
    result = ulrs.dft(block)
    reference = numpy.fft.fft([complex(*s) for s in block]) / 2 ** ulrs.dft_total_shift(points)
    return max(max(abs(i - r.real), abs(q - r.imag)) for (i, q), r in zip(result, reference))


def gold_mismatches():
    rng = random.Random(5)
    count = 0
    for _ in range(20):
        x1, x2 = rng.getrandbits(31), rng.getrandbits(31)
        count += sum(a != b for a, b in zip(ulrs.gold_bits(x1, x2, 1600), lfsr_gold(x1, x2, 1600)))
    return count


def lfsr_gold(x1_state, x2_state, count):
    """Bit-serial Fibonacci registers, bit 0 oldest."""
    out = []
    for _ in range(count):
        out.append((x1_state ^ x2_state) & 1)
        x1_feedback = ((x1_state >> 3) ^ x1_state) & 1
        x2_feedback = ((x2_state >> 3) ^ (x2_state >> 2) ^ (x2_state >> 1) ^ x2_state) & 1
        x1_state = (x1_state >> 1) | (x1_feedback << 30)
        x2_state = (x2_state >> 1) | (x2_feedback << 30)
    return out


# PHASE TO I/Q
class ConverterTest(unittest.TestCase):
    def test_angles_match_formula(self):
        formula = tuple(round(2 ** 20 * math.atan(2.0 ** -i) / (2 * math.pi)) for i in range(15))
        self.assertEqual(ulrs.CORDIC_ANGLES, formula)

    def gain(self):
        return math.prod(math.sqrt(1 + 2.0 ** (-2 * i)) for i in range(15))

    def test_start_value_below_gain(self):
        self.assertEqual(ulrs.CORDIC_X0, 79590)
        self.assertLess(ulrs.CORDIC_X0, 4 * 32767 / self.gain())
        self.assertLess(4 * 32767 / self.gain(), ulrs.CORDIC_X0 + 2)

    def test_against_cos_sin(self):
        self.assertLessEqual(converter_error(), CONVERTER_TOLERANCE)

    def test_wrong_angle_is_caught(self):
        angles = list(ulrs.CORDIC_ANGLES)
        angles[2] += 200
        with mock.patch.object(ulrs, "CORDIC_ANGLES", tuple(angles)):
            self.assertGreater(converter_error(), CONVERTER_TOLERANCE)

    def test_quadrants_and_qpsk_signs(self):
        for (x0, x1), phase in ((0, 0), 8192), ((1, 0), 24576), ((1, 1), 40960), ((0, 1), 57344):
            self.assertEqual(ulrs.qpsk_phase(x0, x1), phase)
            i, q = ulrs.phase_iq(phase)
            self.assertEqual((i < 0, q < 0), (bool(x0), bool(x1)))


# ARITHMETIC
class ArithmeticTest(unittest.TestCase):
    def test_round_half_up(self):
        self.assertEqual([ulrs.rnd(x, 1) for x in (-3, -2, -1, 1, 3)], [-1, -1, 0, 1, 2])
        self.assertEqual(ulrs.rnd(-6, 2), -1)

    def test_saturation(self):
        self.assertEqual(ulrs.cover_amp((-32768, 0), (-32768, 0), 4096), (32767, 0))
        self.assertEqual(ulrs.cover_amp((30000, -30000), (32767, 0), 65535), (32767, -32768))

    def test_twiddles_against_exp(self):
        for size in (2, 3, 4, 5, 6, 8, 12, 15, 16, 24, 32, 36, 45, 48, 60, 64, 96, 192):
            for t in range(size):
                expected = 32767 * cmath.exp(-2j * math.pi * t / size)
                i, q = ulrs.twiddle(t, size)
                self.assertLessEqual(abs(i - expected.real), CONVERTER_TOLERANCE)
                self.assertLessEqual(abs(q - expected.imag), CONVERTER_TOLERANCE)


# DFT
class DftTest(unittest.TestCase):
    def test_factor_order(self):
        self.assertEqual(ulrs.dft_factors(180), [2, 2, 3, 3, 5])
        self.assertEqual(ulrs.dft_total_shift(192), 8)

    def test_against_numpy(self):
        for nprb in ulrs.F3_PRBS:
            with self.subTest(points=12 * nprb):
                self.assertLessEqual(dft_error(12 * nprb, nprb), DFT_TOLERANCE)

    def test_conjugate_twiddle_is_caught(self):
        def conjugate(t, size):
            i, q = ulrs.phase_iq(-ulrs.twiddle_phase(t, size))
            return i, q

        with mock.patch.object(ulrs, "twiddle", conjugate):
            self.assertGreater(dft_error(60, 1), DFT_TOLERANCE)


# SEQUENCES
class SequenceTest(unittest.TestCase):
    def test_gold_against_lfsr(self):
        self.assertEqual(gold_mismatches(), 0)

    def test_gold_words_and_advance(self):
        x1, x2 = 1, 0x5A5A5A5
        bits = lfsr_gold(x1, x2, 256)
        words = ulrs.gold_words(x1, x2, 4)
        self.assertEqual([(words[n // 64] >> (n % 64)) & 1 for n in range(256)], bits)
        self.assertEqual(ulrs.gold_bits(*ulrs.gold_advance(x1, x2, 64), 192), bits[64:])

    def test_wrong_gold_tap_is_caught(self):
        def missing_tap(x1_state, x2_state, count):
            x2 = [(x2_state >> i) & 1 for i in range(31)]
            for n in range(count):
                x2.append(x2[n + 3] ^ x2[n + 1] ^ x2[n])
            x1 = lfsr_gold(x1_state, 0, count)
            return [a ^ b for a, b in zip(x1, x2)]

        with mock.patch.object(ulrs, "gold_bits", missing_tap):
            self.assertGreater(gold_mismatches(), 0)

    def test_zc_recursion_against_closed_form(self):
        cases = [(1, 31, 4), (30, 31, 2), (7, 31, 1), (25, 139, 4), (100, 1193, 2),
                 (2, 3, 4), (5, 12, 4), (3277, 3271, 1)]
        for root, prime, per_word in cases:
            root %= prime
            words = ulrs.zc_recursion(root, prime, per_word, 3 * prime // per_word + 5)
            for k, word in enumerate(words):
                for i, r in enumerate(word):
                    self.assertEqual(r, ulrs.zc_index(root, prime, per_word * k + i))

    def test_zc_phase_scale(self):
        for prime in (3, 31, 139, 1193, 3271):
            for r in range(0, prime, max(1, prime // 50)):
                exact = 65536 * r / prime
                self.assertLessEqual(abs(ulrs.zc_phase(r, prime) - exact), 1)

    def test_f4_covers_are_exact(self):
        symbols = [(100, -7)] * 6
        spread = ulrs.f4_spread(symbols, 1, 1)
        self.assertEqual(spread[3:6], [(-7, -100)] * 3)
        self.assertEqual(spread[9:12], [(7, 100)] * 3)


# DESCRIPTORS AND CHECKS
class DescriptorTest(unittest.TestCase):
    def test_fields_fill_128_bits(self):
        bits = 0
        for _, low, width in ulrs.DESCRIPTOR_FIELDS:
            mask = ((1 << width) - 1) << low
            self.assertFalse(bits & mask)
            bits |= mask
        self.assertEqual(bits, (1 << 128) - 1)

    def test_round_trip(self):
        rng = random.Random(3)
        for _ in range(50):
            word = rng.getrandbits(128)
            self.assertEqual(ulrs.Descriptor.decode(word).encode(), word)

    def test_refusals(self):
        good = ulrs.Descriptor(kind=ulrs.KIND_ZC, start=0, nprb=3, zc_prime=31, zc_root=1)
        self.assertIsNone(ulrs.field_fault(good))
        for change in ({"nprb": 0}, {"zc_prime": 37}, {"zc_root": 31}, {"comb": 3},
                       {"start": 271}, {"kind": 8}, {"comb": 1, "comb_offset": 2},
                       {"hop": 1, "hop_start": 272}):
            with self.subTest(change=change):
                self.assertIsNotNone(ulrs.field_fault(replace(good, **change)))

    def test_uci_beats_start_per_job(self):
        f2 = ulrs.Descriptor(kind=ulrs.KIND_F2, nprb=5, last_job=1)
        queue = collections.deque([1, 2, 3, 4])
        port_symbol = ulrs.PortSymbol()
        port_symbol.decode(replace(f2, last_job=0), queue)
        port_symbol.decode(f2, queue)
        self.assertEqual([job.uci for job in port_symbol.jobs], [[1, 2], [3, 4]])


# REFUSED BEATS
class RefusedBeatsTest(unittest.TestCase):
    def test_stream_beats_use_low_five_bits(self):
        f2 = ulrs.Descriptor(kind=ulrs.KIND_F2)
        f3 = ulrs.Descriptor(kind=ulrs.KIND_F3)
        cases = [(replace(f2, nprb=31), 8), (replace(f2, nprb=33), 1), (replace(f2, nprb=32), 0),
                 (replace(f3, nprb=31), 12), (replace(f3, nprb=31, bpsk=1), 6), (replace(f3, nprb=7), 3),
                 (ulrs.Descriptor(kind=ulrs.KIND_F4, nprb=2), 1),
                 (ulrs.Descriptor(kind=ulrs.KIND_ZC, nprb=20), 0),
                 (ulrs.Descriptor(kind=9, nprb=20), 0), (ulrs.Descriptor(kind=ulrs.KIND_EMPTY, nprb=20), 0)]
        for desc, beats in cases:
            with self.subTest(desc=desc):
                self.assertEqual(desc.stream_beats(), beats)

    def test_accepted_jobs_take_the_same_beats(self):
        for nprb in range(1, 17):
            for desc in (ulrs.Descriptor(kind=ulrs.KIND_F2, nprb=nprb),
                         ulrs.Descriptor(kind=ulrs.KIND_F3, nprb=nprb),
                         ulrs.Descriptor(kind=ulrs.KIND_F3, nprb=nprb, bpsk=1)):
                self.assertEqual(desc.stream_beats(), desc.uci_beat_count())

    def test_lane_counts(self):
        for lanes in ulrs.SUPPORTED_LANES:
            self.assertEqual(ulrs.Registers(lanes).read(ulrs.ADDRESS_PARAMS), 0x1080 | lanes)
        for lanes in (1, 5):
            with self.assertRaisesRegex(ValueError, "supports"):
                ulrs.Registers(lanes)

    def test_output_does_not_depend_on_lanes(self):
        directory = ROOT / "tests" / "cases" / "sustained_rotation"
        setup = ulrs.read_setup(directory / "setup.txt")
        stim = ulrs.read_stim(directory / "stim.txt")
        expect = ulrs.run_case(setup, stim)
        for lanes in ulrs.SUPPORTED_LANES:
            with self.subTest(lanes=lanes):
                self.assertEqual(ulrs.run_case(setup, stim, lanes=lanes), expect)

    def test_control_register(self):
        registers = ulrs.Registers()
        self.assertEqual(registers.read(ulrs.ADDRESS_CONTROL), 0)
        registers.write(ulrs.ADDRESS_CONTROL, 0xFFFFFFFF)
        self.assertEqual(registers.read(ulrs.ADDRESS_CONTROL), 1)
        registers.write(ulrs.ADDRESS_CONTROL, 2)
        self.assertEqual(registers.read(ulrs.ADDRESS_CONTROL), 0)
        registers.write(ulrs.ADDRESS_CONTROL, 1)
        registers.reset()
        self.assertEqual(registers.read(ulrs.ADDRESS_CONTROL), 0)

    def decode(self, refused_beats):
        jobs = [ulrs.Descriptor(kind=ulrs.KIND_F2, nprb=16), ulrs.Descriptor(kind=ulrs.KIND_F2, nprb=20),
                ulrs.Descriptor(kind=ulrs.KIND_F2, nprb=16), ulrs.Descriptor(kind=ulrs.KIND_F4, nprb=1),
                ulrs.Descriptor(kind=ulrs.KIND_F3, nprb=2, last_job=1)]
        queue = collections.deque(range(20))
        port_symbol = ulrs.PortSymbol()
        for desc in jobs:
            port_symbol.decode(desc, queue, refused_beats)
        return port_symbol, queue

    def test_refused_job_takes_no_beats_at_0(self):
        port_symbol, queue = self.decode(False)
        self.assertEqual([job.uci for job in port_symbol.jobs], [[0, 1, 2, 3], [4, 5, 6, 7]])
        self.assertEqual(port_symbol.dropped, [])
        self.assertEqual(len(queue), 12)

    def test_refused_jobs_drop_their_beats_at_1(self):
        port_symbol, queue = self.decode(True)
        # Five beats of the bad field, then one each past the beat limit
        self.assertEqual([job.uci for job in port_symbol.jobs], [[0, 1, 2, 3], [9, 10, 11, 12]])
        self.assertEqual(port_symbol.dropped, [4, 5, 6, 7, 8, 13, 14])
        self.assertEqual([reason for _, _, reason in port_symbol.refused],
                         ["format 2 size", "UCI beats above 8", "UCI beats above 8"])
        self.assertEqual(len(queue), 5)

    def test_ninth_job_drops_its_beats(self):
        jobs = [ulrs.Descriptor(kind=ulrs.KIND_GOLD, start=n, nprb=1, comb=0) for n in range(8)]
        jobs.append(ulrs.Descriptor(kind=ulrs.KIND_F3, start=20, nprb=5, last_job=1))
        queue = collections.deque(range(3))
        port_symbol = ulrs.PortSymbol()
        for desc in jobs:
            port_symbol.decode(desc, queue, True)
        self.assertEqual(port_symbol.status, ulrs.STATUS_SLOTS)
        self.assertEqual(port_symbol.dropped, [0, 1])

    def stim(self, control_at):
        f2 = ulrs.Descriptor(kind=ulrs.KIND_F2, start=0, nprb=4, amplitude=4000)
        refused = replace(f2, start=10, nprb=20)
        last = replace(f2, start=40, last_job=1, last_port=1)
        items = [("D", f2.encode()), ("U", 1), ("D", refused.encode())]
        items += [("U", 2 + n) for n in range(5)] + [("D", last.encode()), ("U", 7), ("S",)]
        items += [("D", replace(refused, symbol=1).encode()), ("D", replace(last, symbol=1).encode()),
                  ("U", 8), ("S",), ("E",)]
        items.insert(control_at, ("C", ulrs.ADDRESS_CONTROL, 0))
        return items

    def test_control_change_needs_an_aligned_stream(self):
        setup = [(ulrs.ADDRESS_CONTROL, 1)]
        # Between the symbols the change is clean, and the second refusal takes no beats.
        self.assertEqual(len(ulrs.run_case(setup, self.stim(11))), 2 * ulrs.WORDS + 1)
        with self.assertRaisesRegex(ValueError, "not aligned"):
            ulrs.run_case(setup, self.stim(3))

    def test_cut_drop_needs_a_reset(self):
        f2 = ulrs.Descriptor(kind=ulrs.KIND_F2, start=0, nprb=4, amplitude=4000)
        refused = replace(f2, start=10, nprb=20, last_job=1, last_port=1)
        stim = [("D", f2.encode()), ("U", 1), ("D", refused.encode()), ("U", 2), ("S",)]
        setup = [(ulrs.ADDRESS_CONTROL, 1)]
        with self.assertRaisesRegex(ValueError, "short of UCI beats"):
            ulrs.run_case(setup, stim + [("E",)])
        lines = ulrs.run_case(setup, stim + [("R",), ("D", refused.encode())] + [("U", n) for n in range(5)]
                              + [("S",), ("E",)])
        self.assertEqual(lines.count("B"), 1)

    def test_bit_0_cases_unchanged(self):
        with mock.patch("builtins.print"):
            for name in ("errors", "resets", "kinds"):
                directory = ROOT / "tests" / "cases" / name
                setup = ulrs.read_setup(f"{directory}/setup.txt")
                stim = ulrs.read_stim(f"{directory}/stim.txt")
                status_points = "symbol" if name == "errors" else "end"
                expect = (directory / "expect.txt").read_text().splitlines()
                self.assertEqual(ulrs.run_case(setup + [(ulrs.ADDRESS_CONTROL, 0)], stim, status_points), expect)


# GENERATED CASES
class CaseTest(unittest.TestCase):
    def test_cases_match_model(self):
        for directory in sorted((ROOT / "tests" / "cases").iterdir()):
            if directory.is_dir():
                with self.subTest(case=directory.name), mock.patch("builtins.print"):
                    self.assertEqual(ulrs.check_case(str(directory)), 0)

    def test_changed_beat_is_caught(self):
        with tempfile.TemporaryDirectory() as scratch:
            copy = Path(scratch) / "latency"
            shutil.copytree(ROOT / "tests" / "cases" / "latency", copy)
            lines = (copy / "expect.txt").read_text().splitlines()
            lines[3] = lines[3][:-1] + ("0" if lines[3][-1] != "0" else "1")
            (copy / "expect.txt").write_text("\n".join(lines) + "\n")
            with mock.patch("builtins.print"):
                self.assertEqual(ulrs.check_case(str(copy)), 1)

    def test_generator_is_up_to_date(self):
        with tempfile.TemporaryDirectory() as scratch:
            with mock.patch.object(gen_cases, "CASES", Path(scratch)), \
                    mock.patch("builtins.print"):
                gen_cases.main()
            for path in sorted(Path(scratch).rglob("*.txt")):
                committed = ROOT / "tests" / "cases" / path.relative_to(scratch)
                with self.subTest(file=str(committed.relative_to(ROOT))):
                    self.assertEqual(path.read_bytes(), committed.read_bytes())


if __name__ == "__main__":
    unittest.main()
