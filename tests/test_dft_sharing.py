import itertools
import random
import sys
import unittest
from pathlib import Path
from unittest import mock

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import ulrs_model as ulrs

STAGE_SIZES = (2, 4, 8, 12, 16, 24, 32, 36, 48, 60, 64, 72, 96, 108, 120, 144, 180, 192)
RADIX2_SPANS = (1, 2, 4, 8, 16, 32)
FLAGGED_PAIRS = {1: 0, 2: 0, 4: 0, 8: 0, 16: 4, 32: 10}
ZERO_TWIDDLE = (32766, 1)
RADIX2_SHIFT = 15 + ulrs.DFT_SHIFTS[2]
RANDOM_PAIRS = 3000
SEED = 11


# OPERANDS
def sign_pairs():
    values = (-32768, -1, 0, 1, 32767)
    return [((a, b), (c, d)) for a, b, c, d in itertools.product(values, repeat=4)]


def operand_pairs():
    pairs = sign_pairs()
    rng = random.Random(SEED)
    level = ulrs.QPSK_LEVEL
    for _ in range(RANDOM_PAIRS // 2):
        pairs.append(tuple((rng.randint(-32768, 32767), rng.randint(-32768, 32767))
                           for _ in range(2)))
    for _ in range(RANDOM_PAIRS // 2):
        pairs.append(tuple((rng.choice((-level, level)) >> rng.randint(0, 7),
                            rng.choice((-level, level)) >> rng.randint(0, 7))
                           for _ in range(2)))
    return pairs


def stage_sizes():
    sizes = set()
    for nprb in ulrs.F3_PRBS:
        span = 1
        for radix in ulrs.dft_factors(12 * nprb):
            span *= radix
            sizes.add(span)
    return tuple(sorted(sizes))


# CONVERTER STEPS
def split_phase(phase):
    quadrant = ((phase + 8192) >> 14) % 4
    return quadrant, ulrs.to_signed(phase - 16384 * quadrant, 16)


def rotation(residual):
    x, y, z = ulrs.CORDIC_X0, 0, 16 * residual
    for i, angle in enumerate(ulrs.CORDIC_ANGLES):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
    return x, y


def table_flags(residual):
    x, y = rotation(residual)
    return int(x % 4 == 2), int(y % 4 == 2)


def correction(k, size):
    quadrant, residual = split_phase(ulrs.twiddle_phase(k, size))
    flag_i, flag_q = table_flags(residual)
    if quadrant in (1, 3):
        return flag_q, flag_i
    return flag_i, flag_q


# SHARED BUTTERFLY
def times(a, b):
    return a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0]


def zero_term(x0):
    i, q = x0
    return (i << 15) - (i << 1) - q, (q << 15) - (q << 1) + i


def output(value):
    return tuple(ulrs.sat16(ulrs.rnd(part, RADIX2_SHIFT)) for part in value)


def shared_butterfly(x0, x1, k, span, corrected=True):
    base = zero_term(x0)
    product = times(x1, ulrs.twiddle(k, 2 * span))
    fix = times(x1, correction(k, 2 * span)) if corrected else (0, 0)
    z0 = output((base[0] + product[0], base[1] + product[1]))
    z1 = output((base[0] - product[0] + fix[0], base[1] - product[1] + fix[1]))
    return z0, z1


# The stage runs on one block that holds every operand pair at every k, so the model's own
# indexing places x0, x1, z0 and z1.
def stage_outputs(pairs, span):
    half = span * len(pairs)
    block = [None] * (2 * half)
    for group, (x0, x1) in enumerate(pairs):
        for k in range(span):
            block[group * span + k] = x0
            block[half + group * span + k] = x1
    result = ulrs.dft_stage(block, 2, span)
    return {(group, k): (result[2 * span * group + k], result[2 * span * group + k + span])
            for group in range(len(pairs)) for k in range(span)}


def sharing_mismatches(pairs, spans=RADIX2_SPANS, corrected=True):
    misses = []
    for span in spans:
        expected = stage_outputs(pairs, span)
        for group, (x0, x1) in enumerate(pairs):
            for k in range(span):
                shared = shared_butterfly(x0, x1, k, span, corrected)
                if shared != expected[group, k]:
                    misses.append((span, k, x0, x1, shared, expected[group, k]))
    return misses


def shared_dft(samples):
    span = 1
    for radix in ulrs.dft_factors(len(samples)):
        if radix == 2:
            half = len(samples) // 2
            out = [None] * len(samples)
            for j in range(half):
                k = j % span
                base = (j // span) * 2 * span + k
                out[base], out[base + span] = shared_butterfly(samples[j], samples[j + half],
                                                               k, span)
            samples = out
        else:
            samples = ulrs.dft_stage(samples, radix, span)
        span *= radix
    return samples


# ZERO PHASE
class ZeroTermTest(unittest.TestCase):
    def test_stage_sizes(self):
        self.assertEqual(stage_sizes(), STAGE_SIZES)

    def test_zero_twiddle(self):
        for size in STAGE_SIZES:
            with self.subTest(size=size):
                self.assertEqual(ulrs.twiddle(0, size), ZERO_TWIDDLE)

    def test_shifts_and_adds(self):
        for x0, x1 in operand_pairs():
            for sample in (x0, x1):
                self.assertEqual(zero_term(sample), times(sample, ZERO_TWIDDLE))

    def test_real_scale_is_caught(self):
        exact = ulrs.twiddle
        rng = random.Random(SEED)
        level = ulrs.QPSK_LEVEL
        for scale in (32766, 32767):
            def real_zero(t, size):
                return (scale, 0) if t == 0 else exact(t, size)

            for nprb in ulrs.F3_PRBS:
                block = [(rng.choice((-level, level)), rng.choice((-level, level)))
                         for _ in range(12 * nprb)]
                with mock.patch.object(ulrs, "twiddle", real_zero):
                    scaled = ulrs.dft(block)
                self.assertNotEqual(scaled, ulrs.dft(block), f"{scale}, {12 * nprb} points")


# RADIX-2 TWIDDLE PAIRS
class TwiddlePairTest(unittest.TestCase):
    def test_rotation_matches_converter(self):
        for size in STAGE_SIZES:
            for t in range(size):
                quadrant, residual = split_phase(ulrs.twiddle_phase(t, size))
                x, y = rotation(residual)
                self.assertEqual((ulrs.rnd(x, 2), ulrs.rnd(y, 2)), ulrs.phase_iq(residual))

    def test_half_turn(self):
        for span in RADIX2_SPANS:
            self.assertEqual(ulrs.twiddle_step(2 * span) * span, 1 << 23)
            for k in range(span):
                first = split_phase(ulrs.twiddle_phase(k, 2 * span))
                second = split_phase(ulrs.twiddle_phase(k + span, 2 * span))
                self.assertEqual(second, ((first[0] + 2) % 4, first[1]))

    def test_negation_plus_flags(self):
        for span in RADIX2_SPANS:
            for k in range(span):
                with self.subTest(span=span, k=k):
                    first = ulrs.twiddle(k, 2 * span)
                    flags = correction(k, 2 * span)
                    expected = (-first[0] + flags[0], -first[1] + flags[1])
                    self.assertEqual(ulrs.twiddle(k + span, 2 * span), expected)

    def test_flagged_pair_count(self):
        for span in RADIX2_SPANS:
            count = sum(correction(k, 2 * span) != (0, 0) for k in range(span))
            self.assertEqual(count, FLAGGED_PAIRS[span], f"span {span}")
        self.assertEqual(sum(RADIX2_SPANS), 63)
        self.assertEqual(sum(FLAGGED_PAIRS.values()), 14)


# SHARED PRODUCT
class SharedProductTest(unittest.TestCase):
    def test_against_stage(self):
        misses = sharing_mismatches(operand_pairs())
        self.assertEqual(len(misses), 0, misses[:4])

    def test_saturation_reached(self):
        outputs = stage_outputs(sign_pairs(), 32).values()
        limits = {-32768, 32767}
        self.assertTrue(any(part in limits for z0, z1 in outputs for part in z0 + z1))

    def test_whole_transforms(self):
        rng = random.Random(SEED)
        level = ulrs.QPSK_LEVEL
        for nprb in ulrs.F3_PRBS:
            for _ in range(10):
                block = [(rng.choice((-level, level)), rng.choice((-level, level)))
                         for _ in range(12 * nprb)]
                self.assertEqual(shared_dft(block), ulrs.dft(block), f"{12 * nprb} points")

    def test_correction_left_out_is_caught(self):
        x0, x1 = (0, 0), (1013, 1013)
        self.assertEqual(ulrs.twiddle(3, 32), (27244, -18204))
        self.assertEqual(ulrs.twiddle(19, 32), (-27244, 18205))
        self.assertEqual(stage_outputs([(x0, x1)], 16)[0, 3][1], (-703, -140))
        self.assertEqual(shared_butterfly(x0, x1, 3, 16)[1], (-703, -140))
        self.assertEqual(shared_butterfly(x0, x1, 3, 16, corrected=False)[1], (-702, -140))
        self.assertGreater(len(sharing_mismatches(operand_pairs()[::8], (16, 32), False)), 0)

    def test_unswapped_flags_are_caught(self):
        def unswapped(k, size):
            return table_flags(split_phase(ulrs.twiddle_phase(k, size))[1])

        with mock.patch(f"{__name__}.correction", unswapped):
            self.assertGreater(len(sharing_mismatches(operand_pairs()[::8], (16, 32))), 0)


# SCHEDULE STEPS
RELEASE_1_1_STEPS = {108: 378, 120: 450, 144: 432, 180: 810, 192: 480}


def short_products(steps_of):
    """Sizes and lane counts whose steps cannot hold every product of the stage sums."""
    short = []
    for nprb in ulrs.F3_PRBS:
        points = 12 * nprb
        for lanes in (2, 3, 4):
            steps = steps_of(points, lanes)
            for radix in (2, 3, 5):
                stages = ulrs.dft_factors(points).count(radix)
                products = stages * (points // 2 if radix == 2 else (radix - 1) * points)
                if steps[radix] * lanes < products:
                    short.append((points, lanes, radix))
    return short


def floor_steps(points, lanes):
    steps = {2: 0, 3: 0, 5: 0}
    for radix in ulrs.dft_factors(points):
        items = points // 2 if radix == 2 else points
        passes = 1 if radix == 2 else radix - 1
        steps[radix] += passes * (items // 8) * (8 // lanes)
    return steps


class ScheduleStepsTest(unittest.TestCase):
    def test_two_lanes_as_released(self):
        for points, total in RELEASE_1_1_STEPS.items():
            self.assertEqual(sum(ulrs.dft_steps(points, 2).values()), total, points)

    def test_every_product_has_a_lane(self):
        self.assertEqual(short_products(ulrs.dft_steps), [])

    def test_more_lanes_take_fewer_steps(self):
        for nprb in ulrs.F3_PRBS:
            totals = [sum(ulrs.dft_steps(12 * nprb, lanes).values()) for lanes in (2, 3, 4)]
            self.assertEqual(totals, sorted(totals, reverse=True), 12 * nprb)
            self.assertLess(totals[1], totals[0], 12 * nprb)

    def test_dropped_items_are_caught(self):
        self.assertGreater(len(short_products(floor_steps)), 0)


if __name__ == "__main__":
    unittest.main()
