"""Tests of the reference model against hand-worked encodings, numpy and the error bound."""

import itertools
import os
import random
import re
import subprocess
import sys
from fractions import Fraction

import numpy as np

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(REPO, "model"))

import rtu_model as model  # noqa: E402
from rtu_model import (  # noqa: E402
    FP16_INF,
    FP32_CANONICAL_NAN,
    RaySlots,
    coordinate,
    coordinate_detail,
    fp16_value,
    fp32_add,
    fp32_mul,
    fp32_value,
    pack_errors,
    pack_matrix,
    pack_ray,
    pack_word,
    split_matrix,
    transform,
    up16,
)

BUILD = os.path.join(REPO, "build", "model")

ONE = 0x3F800000
TWO = 0x40000000
POS_INF = 0x7F800000
NEG_INF = 0xFF800000
NEG_ZERO = 0x80000000
FP32_MAX = 0x7F7FFFFF


def word_of(origin, direction, origin_errors=(0, 0, 0), direction_error=0):
    return pack_word(pack_ray(origin, direction), pack_errors(origin_errors, direction_error))


def fields(value, width, count):
    return [(value >> width * index) & ((1 << width) - 1) for index in range(count)]


# Multiply

def test_mul_hand_cases():
    cases = [
        (ONE, ONE, ONE),
        (0x3FC00000, TWO, 0x40400000),
        # 1.5 + 2^-23 + 2^-24 is a tie, odd below, so it rounds up
        (0x3F800001, 0x3FC00000, 0x3FC00002),
        # 1.5 + 4 * 2^-23 + 2^-24 is a tie, even below, so it rounds down
        (0x3F800003, 0x3FC00000, 0x3FC00004),
        (NEG_ZERO, 0x40A00000, NEG_ZERO),
        (NEG_ZERO, 0xC0A00000, 0x00000000),
        (0x00000000, 0xC0A00000, NEG_ZERO),
        (POS_INF, 0xC0000000, NEG_INF),
        (NEG_INF, NEG_INF, POS_INF),
        (0x00000000, POS_INF, FP32_CANONICAL_NAN),
        (NEG_INF, NEG_ZERO, FP32_CANONICAL_NAN),
        (0xFFC12345, ONE, FP32_CANONICAL_NAN),
        (0x7F800001, 0x00000000, FP32_CANONICAL_NAN),
        (ONE, 0xFFFFFFFF, FP32_CANONICAL_NAN),
        (FP32_MAX, ONE, FP32_MAX),
        (FP32_MAX, TWO, POS_INF),
        (0x5F800000, 0xDF800000, NEG_INF),
        # (2^128 - 2^104)(1 + 2^-23) rounds to 2^128
        (FP32_MAX, 0x3F800001, POS_INF),
        # 2^-100 * 2^-30 is below 2^-126, so it flushes to a signed zero
        (0x0D800000, 0x30800000, 0x00000000),
        (0x8D800000, 0x30800000, NEG_ZERO),
        (0x20000000, 0x20000000, 0x00800000),
        # (1 - 2^-24) * 2^-126 is exactly 0x1.fffffep-127 and is flushed
        (0x3F7FFFFF, 0x00800000, 0x00000000),
        # 2^-126 (1 - 2^-46) rounds up to 2^-126 and is kept
        (0x3F7FFFFE, 0x00800001, 0x00800000),
        # 2^-126 - 2^-151 is the tie between 0x1.fffffep-127 and 2^-126
        (0x3F118E00, 0x00E12000, 0x00800000),
        (0xBF118E00, 0x00E12000, 0x80800000),
        # just below that tie the result rounds down and flushes
        (0x3F118DFF, 0x00E12000, 0x00000000),
        # subnormal inputs are zeros of their own sign
        (0x00000001, 0x7F000000, 0x00000000),
        (0x807FFFFF, 0x7F000000, NEG_ZERO),
        (0x00400000, POS_INF, FP32_CANONICAL_NAN),
        (0x80000001, NEG_INF, FP32_CANONICAL_NAN),
    ]
    for a, b, expected in cases:
        assert fp32_mul(a, b) == expected, f"{a:08x} * {b:08x}"
        assert fp32_mul(b, a) == expected, f"{b:08x} * {a:08x}"


# Add

def test_add_hand_cases():
    cases = [
        (ONE, ONE, TWO),
        # 1 + 2^-24 is a tie with 1 even, so it rounds down
        (ONE, 0x33800000, ONE),
        (0x3F800001, 0x33800000, 0x3F800002),
        (0x3F800001, 0xBF800000, 0x34000000),
        (ONE, 0xBF800000, 0x00000000),
        (0xBF800000, ONE, 0x00000000),
        (NEG_ZERO, NEG_ZERO, NEG_ZERO),
        (NEG_ZERO, 0x00000000, 0x00000000),
        (0x00000000, 0x00000000, 0x00000000),
        (NEG_ZERO, 0x80000001, NEG_ZERO),
        (0x00000001, 0x80000001, 0x00000000),
        (0x807FFFFF, 0x807FFFFF, NEG_ZERO),
        # 0x007fffff is read as +0
        (0x007FFFFF, 0x00800000, 0x00800000),
        (0x40400000, NEG_ZERO, 0x40400000),
        (POS_INF, NEG_INF, FP32_CANONICAL_NAN),
        (POS_INF, 0x40A00000, POS_INF),
        (NEG_INF, NEG_INF, NEG_INF),
        (NEG_INF, FP32_MAX, NEG_INF),
        (0x7FC00001, ONE, FP32_CANONICAL_NAN),
        (0xFF800001, POS_INF, FP32_CANONICAL_NAN),
        (FP32_MAX, FP32_MAX, POS_INF),
        (0xFF7FFFFF, 0xFF7FFFFF, NEG_INF),
        # half a unit of 0x7f7fffff is 2^103, and the tie goes to 2^128
        (FP32_MAX, 0x73000000, POS_INF),
        (FP32_MAX, 0x72FFFFFF, FP32_MAX),
        # 1.5 * 2^-126 - 2^-126 = 2^-127 is flushed with its sign
        (0x00C00000, 0x80800000, 0x00000000),
        (0x00800000, 0x80C00000, NEG_ZERO),
        (0x00800000, 0x00800000, 0x01000000),
    ]
    for a, b, expected in cases:
        assert fp32_add(a, b) == expected, f"{a:08x} + {b:08x}"
        assert fp32_add(b, a) == expected, f"{b:08x} + {a:08x}"


# Cross-check against numpy

def numpy_operands(rng, count):
    specials = [0x00000000, NEG_ZERO, POS_INF, NEG_INF, 0x7FC00000, 0xFFC00001, FP32_MAX, 0x00800000]
    first, second = [], []
    for _ in range(count):
        low, high = rng.choice([(-20, 20), (-126, 127), (60, 127), (-126, -60)])
        a = model.random_normal(rng, low, high)
        if rng.random() < 0.5:
            exponent = min(max(((a >> 23) & 0xFF) - 127 + rng.randint(-26, 26), -126), 127)
            b = model.random_normal(rng, exponent, exponent)
        else:
            b = model.random_normal(rng, low, high)
        if rng.random() < 0.05:
            a = rng.choice(specials)
        if rng.random() < 0.05:
            b = rng.choice(specials)
        first.append(a)
        second.append(b)
    return first, second


def involves_subnormal(a, b, result, operation):
    if any(model.fp32_is_subnormal(value) for value in (a, b, result)):
        return True
    if result & 0x7FFFFFFF == 0x00800000:
        return True
    zero_from_nonzero = model.fp32_is_zero(result) and not (model.fp32_is_zero(a) or model.fp32_is_zero(b))
    return operation == "mul" and zero_from_nonzero


def test_mul_and_add_match_numpy_without_subnormals():
    rng = random.Random(3)
    first, second = numpy_operands(rng, 10000)
    a = np.array(first, dtype=np.uint32).view(np.float32)
    b = np.array(second, dtype=np.uint32).view(np.float32)
    with np.errstate(all="ignore"):
        results = {"mul": (a * b).view(np.uint32), "add": (a + b).view(np.uint32)}
    functions = {"mul": fp32_mul, "add": fp32_add}

    compared = 0
    for operation, numpy_results in results.items():
        for x, y, expected in zip(first, second, numpy_results.tolist()):
            if involves_subnormal(x, y, expected, operation):
                continue
            if model.fp32_is_nan(expected):
                expected = FP32_CANONICAL_NAN
            assert functions[operation](x, y) == expected, f"{operation} {x:08x} {y:08x}"
            compared += 1
    assert compared > 15000


# Error-lane rounding

def test_up16():
    cases = [
        (Fraction(0), 0x0000),
        (Fraction(1, 2**24), 0x0001),
        (Fraction(1, 2**40), 0x0001),
        (Fraction(3, 2**25), 0x0002),
        (Fraction(1023, 2**24) + Fraction(1, 2**40), 0x0400),
        (Fraction(1, 2**14), 0x0400),
        (Fraction(1, 2**14) + Fraction(1, 2**40), 0x0401),
        (Fraction(1), 0x3C00),
        (Fraction(1) + Fraction(1, 2**30), 0x3C01),
        (Fraction(2047, 1024), 0x3FFF),
        (Fraction(2047, 1024) + Fraction(1, 2**30), 0x4000),
        (Fraction(65504), 0x7BFF),
        (Fraction(65504) + Fraction(1, 2**30), 0x7C00),
        (Fraction(2**200), 0x7C00),
    ]
    for value, expected in cases:
        assert up16(value) == expected, str(value)


def test_bound_term_rounds_the_factor_up_to_11_bits():
    # 1 + 2^-23 becomes 1 + 2^-10 before the product
    assert model.bound_term(0x3F800001, 0x3C00) == 0x3C01
    assert model.bound_term(0xBF800001, 0x3C00) == 0x3C01
    assert model.bound_term(0x3FFFE000, 0x3C00) == 0x3FFF
    assert model.bound_term(0x3FFFE001, 0x3C00) == 0x4000
    assert model.bound_term(ONE, 0x0001) == 0x0001
    assert model.bound_term(0x33800000, 0x0001) == 0x0001
    assert model.bound_term(0x7F7FFFFF, 0x0001) == FP16_INF
    assert model.bound_term(0x47800000, 0x3C00) == FP16_INF
    # the sign bit of a term is ignored
    assert model.bound_term(ONE, 0x8400) == 0x0400


def test_zero_factor_against_infinite_error_is_zero():
    for zero in (0x00000000, NEG_ZERO, 0x00000001, 0x807FFFFF):
        for error in (FP16_INF, 0x7C01, 0x7E00, 0x7FFF):
            assert model.bound_term(zero, error) == 0
    assert model.bound_term(ONE, 0) == 0
    assert model.bound_term(POS_INF, 0) == 0
    assert model.bound_term(POS_INF, 0x0001) == FP16_INF
    assert model.bound_term(ONE, FP16_INF) == FP16_INF
    assert model.bound_term(ONE, 0x7E00) == FP16_INF


# Whole coordinates

def test_arithmetic_example():
    matrix = split_matrix(pack_matrix([[TWO, 0, 0, ONE], [0] * 4, [0] * 4]))
    word = word_of([0x40400000, 0x40A00000, 0x40E00000], [0, 0, 0], [0x1400, 0, 0])
    detail = coordinate_detail(0, matrix, word)

    assert detail.products == (0x40C00000, 0, 0)
    assert detail.s1 == 0x40C00000
    assert detail.s2 == ONE
    assert detail.r == 0x40E00000
    assert detail.t1 == 0x0030
    assert detail.t2 == 0x0007
    assert detail.bounds == (0x1800, 0, 0)
    assert model.up16_sum(model.up16_sum(0x1800, 0), model.up16_sum(0, 0x0001)) == 0x1801
    assert detail.p == 0x1803
    assert detail.e == 0x1804


def test_layout_of_a_whole_transform():
    # identity with translation (10, 20, 30); every term below was worked by hand
    rows = [
        [ONE, 0, 0, 0x41200000],
        [0, ONE, 0, 0x41A00000],
        [0, 0, ONE, 0x41F00000],
    ]
    origin = [ONE, TWO, 0x40400000]
    direction = [0x40800000, 0x40A00000, 0x40C00000]
    word = word_of(origin, direction, [0x0000, 0x0010, 0x3C00], 0x1400)
    ray, errors = transform(pack_matrix(rows), word)

    assert fields(ray, 32, 6) == [0x41300000, 0x41B00000, 0x42040000, 0x40800000, 0x40A00000, 0x40C00000]
    # origin: 11 * 2^-24 + up16(10 * 2^-21) + A, and so on
    assert fields(errors, 16, 4) == [0x005C, 0x00C7, 0x3C03, 0x1405]

    matrix = split_matrix(pack_matrix(rows))
    assert [coordinate(c, matrix, word)[1] for c in range(3, 6)] == [0x1404, 0x1405, 0x1405]


def test_direction_ignores_translation():
    rows = [[NEG_ZERO, NEG_ZERO, NEG_ZERO, 0xFFC00001], [0] * 4, [0] * 4]
    word = word_of([ONE] * 3, [ONE] * 3)
    ray, errors = transform(pack_matrix(rows), word)
    ray_words = fields(ray, 32, 6)
    error_words = fields(errors, 16, 4)

    assert ray_words[0] == FP32_CANONICAL_NAN
    assert error_words[0] == FP16_INF
    # s2 = add(-0, +0) is +0 for a direction
    assert ray_words[3] == 0x00000000
    assert error_words[3] == 0x0001


def test_infinite_and_nan_results_give_infinite_error():
    rows = [[0x7F000000, 0, 0, 0], [0x7F000000, 0xFF000000, 0, 0], [0, 0, ONE, 0]]
    word = word_of([0x7F000000, 0x7F000000, 0x40400000], [0xFFC00000, 0, 0])
    ray, errors = transform(pack_matrix(rows), word)
    ray_words = fields(ray, 32, 6)
    error_words = fields(errors, 16, 4)

    assert ray_words[0] == POS_INF
    assert ray_words[1] == FP32_CANONICAL_NAN
    assert ray_words[2] == 0x40400000
    assert error_words[0] == FP16_INF
    assert error_words[1] == FP16_INF
    assert error_words[2] not in (FP16_INF, 0)
    assert ray_words[3:] == [FP32_CANONICAL_NAN] * 3
    assert error_words[3] == FP16_INF


def test_infinite_error_with_zero_matrix_elements():
    # only column 0 is nonzero, so only the x terms can reach the bound
    rows = [[TWO, 0, NEG_ZERO, 0], [ONE, 0x00000001, 0, 0], [0, 0, 0x80400000, 0]]
    word = word_of([ONE, ONE, ONE], [ONE, ONE, ONE], [0x0400, FP16_INF, 0x7E00], FP16_INF)
    ray, errors = transform(pack_matrix(rows), word)
    error_words = fields(errors, 16, 4)

    assert error_words[0] != FP16_INF
    assert error_words[1] != FP16_INF
    assert error_words[2] != FP16_INF
    assert fp16_value(error_words[0]) >= 2 * fp16_value(0x0400)
    assert error_words[3] == FP16_INF

    only_zero = [[0, NEG_ZERO, 0x00000001, 0], [0] * 4, [0] * 4]
    ray, errors = transform(pack_matrix(only_zero), word)
    assert fields(errors, 16, 4) == [0x0001, 0x0001, 0x0001, 0x0001]


def test_error_lane_overflow_with_finite_result():
    # 2^100 - 2^100 + 1 = 1, but T1 = 2^79 does not fit in binary16
    rows = [[0x71800000, 0xF1800000, 0, ONE], [0] * 4, [0] * 4]
    word = word_of([ONE, ONE, ONE], [0, 0, 0])
    ray, errors = transform(pack_matrix(rows), word)
    assert fields(ray, 32, 6)[0] == ONE
    assert fields(errors, 16, 4)[0] == FP16_INF


def test_flushed_intermediate_sum():
    # p0 + p1 = 2^-127 is flushed, so r is the translation alone
    rows = [[0x00C00000, 0x80800000, 0, 0x3F800000], [0] * 4, [0] * 4]
    word = word_of([ONE, ONE, ONE], [0, 0, 0])
    detail = coordinate_detail(0, split_matrix(pack_matrix(rows)), word)
    assert detail.s1 == 0x00000000
    assert detail.r == ONE


def test_negative_zero_sums():
    rows = [[NEG_ZERO, NEG_ZERO, NEG_ZERO, NEG_ZERO], [0] * 4, [0] * 4]
    word = word_of([ONE, ONE, ONE], [ONE, ONE, ONE])
    detail = coordinate_detail(0, split_matrix(pack_matrix(rows)), word)
    assert detail.r == NEG_ZERO
    assert detail.e == 0x0001
    assert coordinate_detail(3, split_matrix(pack_matrix(rows)), word).r == 0x00000000


# Bound property

def bound_operand(rng, kind):
    if kind == "moderate":
        return model.random_normal(rng, -20, 16)
    if kind == "tiny":
        return model.random_normal(rng, -70, -56)
    if kind == "large":
        return model.random_normal(rng, 5, 17)
    if kind == "subnormal":
        return model.random_subnormal(rng) if rng.random() < 0.4 else model.random_normal(rng, -60, 20)
    return rng.choice([0x00000000, NEG_ZERO, ONE, 0xBF800000, 0x3F800001, 0x3F7FFFFF])


def bound_error(rng):
    choice = rng.random()
    if choice < 0.2:
        return 0
    if choice < 0.6:
        return rng.randint(1, 0x0400)
    if choice < 0.9:
        return rng.randint(0x0400, 0x3C00)
    if choice < 0.95:
        return rng.randint(0x3C00, 0x7BFF)
    return rng.choice([FP16_INF, 0x7E00])


def bound_case(rng):
    kind = rng.choice(["moderate", "moderate", "tiny", "large", "subnormal", "simple"])
    matrix_words = [bound_operand(rng, kind) for _ in range(12)]
    vector = [bound_operand(rng, kind) for _ in range(6)]
    errors = [bound_error(rng) for _ in range(4)]

    if rng.random() < 0.3:
        for row in range(3):
            base = 4 * row
            matrix_words[base + 1] = matrix_words[base] ^ 0x80000000 ^ rng.getrandbits(4)
            matrix_words[base + 3] = matrix_words[base + 2] ^ 0x80000000 ^ rng.getrandbits(2)
        vector[1] = vector[0] ^ rng.getrandbits(3)
        vector[2] = ONE

    for index in range(12):
        if rng.random() < 0.1:
            matrix_words[index] = rng.choice([0x00000000, NEG_ZERO])

    rows = [matrix_words[4 * i:4 * i + 4] for i in range(3)]
    return pack_matrix(rows), word_of(vector[:3], vector[3:], errors[:3], errors[3])


def true_points(rng, centers, radii):
    """Corners of the box around the stored coordinates, and a few points inside it."""
    for signs in itertools.product((-1, 1), repeat=3):
        yield [center + sign * radius for center, sign, radius in zip(centers, signs, radii)]
    for _ in range(3):
        yield [center + Fraction(rng.randint(-1000, 1000), 1000) * radius for center, radius in zip(centers, radii)]


def test_error_bound_holds_on_random_inputs():
    rng = random.Random(11)
    checked = 0
    for _ in range(2000):
        matrix, word = bound_case(rng)
        matrix_words = split_matrix(matrix)
        ray, errors = transform(matrix, word)
        direction_error = fields(errors, 16, 4)[3]

        for c in range(6):
            r, e = coordinate(c, matrix_words, word)
            if c >= 3:
                assert e <= direction_error
            if model.fp32_is_inf(r) or model.fp32_is_nan(r):
                assert e == FP16_INF
                continue
            if e == FP16_INF:
                continue

            row = c % 3
            factors = [fp32_value(model.flush_input(matrix_words[4 * row + j])) for j in range(3)]
            if c < 3:
                raw = [(word >> 32 * j) & 0xFFFFFFFF for j in range(3)]
                translation = fp32_value(matrix_words[4 * row + 3])
                radii = [fp16_value((word >> 192 + 16 * j) & 0xFFFF) for j in range(3)]
            else:
                raw = [(word >> 96 + 32 * j) & 0xFFFFFFFF for j in range(3)]
                translation = Fraction(0)
                radii = [fp16_value(word >> 240)] * 3

            # a factor of zero may face an infinite error, and 0 times any real is 0
            radii = [Fraction(2**300) if radius is None else radius for radius in radii]

            # subnormal ray inputs are covered only while every |m_j| <= 2^100
            if all(abs(factor) <= 2**100 for factor in factors):
                centers = [fp32_value(bits) for bits in raw]
            else:
                centers = [fp32_value(model.flush_input(bits)) for bits in raw]

            bound = fp16_value(e)
            result = fp32_value(r)
            for points in true_points(rng, centers, radii):
                exact = sum(factor * point for factor, point in zip(factors, points)) + translation
                assert abs(result - exact) <= bound, f"c={c} matrix={matrix:096x} word={word:064x}"
            checked += 1
    assert checked > 8000


# Slot state

def test_slots_write_back_only_for_nested_levels():
    slots = RaySlots()
    ray = pack_ray([ONE, TWO, 0x40400000], [ONE, 0, 0])
    scale_by_two = pack_matrix([[TWO, 0, 0, 0], [0, TWO, 0, 0], [0, 0, TWO, 0]])
    slots.dispatch(7, ray)

    first = slots.handoff(7, 0, scale_by_two)
    assert first == transform(scale_by_two, pack_word(ray))
    assert slots.handoff(7, 0, scale_by_two) == first

    nested = slots.handoff(7, 2, scale_by_two)
    assert nested == first
    assert slots.words[7] == pack_word(*first)
    second = slots.handoff(7, 1, scale_by_two)
    assert fields(second[0], 32, 6)[:3] == [0x40800000, 0x41000000, 0x41400000]
    assert second == transform(scale_by_two, pack_word(*first))

    slots.dispatch(7, ray)
    assert slots.words[7] == pack_word(ray)
    slots.dispatch(7, pack_ray([TWO] * 3, [TWO] * 3))
    slots.dispatch(7, ray)
    assert slots.words[7] == pack_word(ray)

    slots.reset()
    try:
        slots.handoff(7, 0, scale_by_two)
    except LookupError:
        return
    raise AssertionError("hand-off read a slot that the reset left undefined")


def test_slots_hand_off_counts_before_dispatch():
    slots = RaySlots()
    old = pack_ray([ONE] * 3, [ONE] * 3)
    new = pack_ray([TWO] * 3, [TWO] * 3)
    identity = pack_matrix([[ONE, 0, 0, 0], [0, ONE, 0, 0], [0, 0, ONE, 0]])
    slots.dispatch(3, old)

    ray, _ = slots.cycle(handoff=(3, 1, identity), dispatch=(3, new))
    assert ray == old
    assert slots.words[3] == pack_word(new)
    assert slots.handoff(3, 0, identity)[0] == new


def test_slots_reject_bad_requests():
    slots = RaySlots()
    for request in (lambda: slots.handoff(5, 0, 0), lambda: slots.dispatch(256, 0), lambda: slots.handoff(0, 4, 0)):
        try:
            request()
        except (LookupError, ValueError):
            continue
        raise AssertionError("request accepted")


# Vector file

def test_vector_file():
    path = os.path.join(BUILD, "test_vectors.hex")
    script = os.path.join(REPO, "model", "rtu_model.py")
    subprocess.run([sys.executable, script, "vectors", "300", "42", path], check=True)
    with open(path) as source:
        lines = source.read().splitlines()

    assert len(lines) == 300
    pattern = re.compile(r"^[0-9a-f]{96} [0-9a-f]{64} [0-9a-f]{48} [0-9a-f]{16}$")
    nan_results = infinite_errors = zero_against_infinity = 0
    for line in lines:
        assert pattern.match(line), line
        matrix, word, ray, errors = (int(text, 16) for text in line.split())
        assert transform(matrix, word) == (ray, errors)
        nan_results += FP32_CANONICAL_NAN in fields(ray, 32, 6)
        error_words = fields(errors, 16, 4)
        infinite_errors += FP16_INF in error_words
        incoming = fields(word >> 192, 16, 4)
        zero_against_infinity += any(
            incoming[j] >= FP16_INF and error_words[j] != FP16_INF for j in range(3)
        )
    assert nan_results and infinite_errors and zero_against_infinity

    again = os.path.join(BUILD, "test_vectors_again.hex")
    model.write_vectors(300, 42, again)
    with open(again) as source:
        assert source.read().splitlines() == lines


def test_vector_file_for_dispatched_rays():
    path = os.path.join(BUILD, "test_vectors_dispatch.hex")
    script = os.path.join(REPO, "model", "rtu_model.py")
    subprocess.run([sys.executable, script, "vectors", "50", "42", path, "--zero-errors"], check=True)
    with open(path) as source:
        lines = source.read().splitlines()

    assert len(lines) == 50
    for line in lines:
        matrix, word, ray, errors = (int(text, 16) for text in line.split())
        assert word >> 192 == 0
        assert transform(matrix, word) == (ray, errors)
