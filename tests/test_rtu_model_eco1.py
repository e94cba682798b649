"""Tests of the release 1.3 error lane in the patched model, against release 1.2 and the exact sum."""

import importlib.util
import itertools
import os
import random
from fractions import Fraction

import pytest

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
ECO_MODEL = os.path.join(REPO, "build", "eco1", "src", "model", "rtu_model.py")
RELEASED_MODEL = os.path.join(REPO, "model", "rtu_model.py")

ONE = 0x3F800000
ORDINARY = 0x3FC00000
LARGEST_SUBNORMAL = 0x007FFFFF
SMALLEST_NORMAL = 0x00800000
POWER_127 = 0x7F000000
POWER_100 = 0x71800000
POS_INF = 0x7F800000
FP16_INF = 0x7C00


def load(name, path):
    spec = importlib.util.spec_from_file_location(name, path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


@pytest.fixture(scope="module")
def eco():
    if not os.path.isfile(ECO_MODEL):
        pytest.fail(f"the patched model {os.path.relpath(ECO_MODEL, REPO)} is missing; "
                    "'make eco1-src' applies eco/ to a copy of the sources and writes it")
    return load("rtu_model_eco1", ECO_MODEL)


@pytest.fixture(scope="module")
def released():
    return load("rtu_model_released", RELEASED_MODEL)


def word_of(eco, origin, direction, origin_errors=(0, 0, 0), direction_error=0):
    return eco.pack_word(eco.pack_ray(origin, direction), eco.pack_errors(origin_errors, direction_error))


def single_row(eco, factors, vector, errors=(0, 0, 0), translation=0):
    """Coordinate 0 of a matrix whose first row is factors and translation."""
    matrix_words = list(factors) + [translation] + [0] * 8
    return eco.coordinate(0, matrix_words, word_of(eco, vector, (0, 0, 0), errors))


# Terms B and F

def test_bound_term_of_subnormal_and_zero_factors(eco, released):
    for factor in (LARGEST_SUBNORMAL, 0x80000001, 0x00000001, 0x807FFFFF, SMALLEST_NORMAL):
        assert eco.bound_term(factor, 0x3C00) == 0x0001
        assert eco.bound_term(factor, 0x7BFF) == 0x0001
        assert eco.bound_term(factor, 0x0001) == 0x0001
        assert eco.bound_term(factor, FP16_INF) == FP16_INF
        assert eco.bound_term(factor, 0x7E00) == FP16_INF
        assert eco.bound_term(factor, 0x0000) == 0
        assert eco.bound_term(factor, 0x8000) == 0

    # release 1.2 read the subnormal factor as zero
    assert released.bound_term(LARGEST_SUBNORMAL, FP16_INF) == 0
    assert released.bound_term(SMALLEST_NORMAL, FP16_INF) == FP16_INF

    for zero in (0x00000000, 0x80000000):
        for error in (0x0001, 0x3C00, FP16_INF, 0x7E00):
            assert eco.bound_term(zero, error) == 0


def test_flush_term(eco):
    two = Fraction(2)
    cases = [
        # (factors, vector, F or None)
        ([LARGEST_SUBNORMAL, 0, 0], [POWER_127, 0, 0], two ** 2),
        ([POWER_127, 0, 0], [LARGEST_SUBNORMAL, 0, 0], two ** 2),
        ([0, 0, 0x80000001], [0, 0, 0xFF000000], two ** 2),
        ([LARGEST_SUBNORMAL, 0, 0], [POS_INF, 0, 0], two ** 3),
        ([LARGEST_SUBNORMAL, 0, 0], [ORDINARY, 0, 0], two ** -24),
        ([LARGEST_SUBNORMAL, 0, 0], [POWER_100, 0, 0], two ** -24),
        ([LARGEST_SUBNORMAL, 0, 0], [0x72000000, 0, 0], two ** -24),
        ([LARGEST_SUBNORMAL, 0, 0], [0x72800000, 0, 0], two ** -23),
        ([LARGEST_SUBNORMAL, LARGEST_SUBNORMAL, 0], [POWER_127, 0x72800000, 0], two ** 3),
        ([LARGEST_SUBNORMAL, ONE, LARGEST_SUBNORMAL], [ORDINARY, LARGEST_SUBNORMAL, ORDINARY], two ** -22),
        ([LARGEST_SUBNORMAL] * 3, [POWER_127] * 3, two ** 4),
        # no one-sided product
        ([LARGEST_SUBNORMAL, 0, 0], [0x00000001, 0, 0], None),
        ([LARGEST_SUBNORMAL, 0, 0], [0x80000000, 0, 0], None),
        ([SMALLEST_NORMAL, 0, 0], [POWER_127, 0, 0], None),
        ([POWER_127, ONE, ORDINARY], [SMALLEST_NORMAL, ONE, ORDINARY], None),
    ]
    for factors, vector, expected in cases:
        assert eco.flush_term(factors, vector) == expected, (factors, vector)


def test_flush_examples(eco):
    assert single_row(eco, [LARGEST_SUBNORMAL, 0, 0], [POWER_127, 0, 0]) == (0, 0x4800)
    assert single_row(eco, [POWER_127, 0, 0], [LARGEST_SUBNORMAL, 0, 0]) == (0, 0x4800)
    assert single_row(eco, [LARGEST_SUBNORMAL, 0, 0], [ORDINARY, 0, 0], (FP16_INF, 0, 0)) == (0, FP16_INF)
    assert single_row(eco, [LARGEST_SUBNORMAL, 0, 0], [0, 0, 0], (FP16_INF, 0, 0)) == (0, FP16_INF)
    assert single_row(eco, [0, 0, 0], [POWER_127] * 3, translation=LARGEST_SUBNORMAL) == (0, 0x0001)


# Random operands rich in subnormals

EDGE_SUBNORMALS = [0x007FFFFF, 0x807FFFFF, 0x00000001, 0x80000001, 0x00400000]
EDGE_NORMALS = [0x00800000, 0x80800000, 0x00800001, POWER_127, 0xFF000000, 0x7F7FFFFF, POWER_100, ONE, ORDINARY]
NOT_FINITE = [POS_INF, 0xFF800000, 0x7FC00000, 0x7F800001]


def operand(rng, eco, finite):
    choice = rng.random()
    if choice < 0.3:
        return eco.random_subnormal(rng)
    if choice < 0.4:
        return rng.choice(EDGE_SUBNORMALS)
    if choice < 0.5:
        return rng.choice(EDGE_NORMALS)
    if choice < 0.6:
        return eco.random_normal(rng, 60, 127)
    if choice < 0.7:
        return eco.random_normal(rng, -126, -90)
    if choice < 0.88:
        return eco.random_normal(rng, -16, 16)
    if choice < 0.96 or finite:
        return rng.choice([0x00000000, 0x80000000])
    return rng.choice(NOT_FINITE)


def error_term(rng):
    choice = rng.random()
    if choice < 0.25:
        return 0
    if choice < 0.6:
        return rng.randint(1, 0x0400)
    if choice < 0.9:
        return rng.randint(0x0400, 0x5000)
    if choice < 0.96:
        return rng.randint(0x5000, 0x7BFF)
    return rng.choice([FP16_INF, 0x7E00])


def random_case(rng, eco, finite=False):
    matrix_words = [operand(rng, eco, finite) for _ in range(12)]
    vector = [operand(rng, eco, finite) for _ in range(6)]
    errors = [error_term(rng) for _ in range(4)]
    return matrix_words, word_of(eco, vector[:3], vector[3:], errors[:3], errors[3])


def coordinate_operands(eco, c, matrix_words, word):
    """Factors, vector, translation and error terms of coordinate c, as stored."""
    row = c % 3
    factors = matrix_words[4 * row:4 * row + 3]
    if c < 3:
        vector = [eco.field(word, 32 * j, 32) for j in range(3)]
        translation = matrix_words[4 * row + 3]
        errors = [eco.field(word, 192 + 16 * j, 16) for j in range(3)]
    else:
        vector = [eco.field(word, 96 + 32 * j, 32) for j in range(3)]
        translation = 0
        errors = [eco.field(word, 240, 16)] * 3
    return factors, vector, translation, errors


def test_never_below_release_and_equal_without_subnormals(eco, released):
    rng = random.Random(13)
    equal_checked = 0
    raised = 0
    for _ in range(3000):
        matrix_words, word = random_case(rng, eco)
        for c in range(6):
            r, e = eco.coordinate(c, matrix_words, word)
            old_r, old_e = released.coordinate(c, matrix_words, word)
            assert r == old_r
            assert e >= old_e, f"c={c} words={matrix_words} word={word:064x}"

            factors, vector, translation, _ = coordinate_operands(eco, c, matrix_words, word)
            if not any(eco.fp32_is_subnormal(bits) for bits in factors + vector + [translation]):
                assert e == old_e, f"c={c} words={matrix_words} word={word:064x}"
                equal_checked += 1
            elif e > old_e:
                raised += 1
    assert equal_checked > 500
    assert raised > 2000


def test_bound_holds_against_unflushed_sum(eco):
    rng = random.Random(17)
    checked = 0
    one_sided = 0
    for _ in range(3000):
        matrix_words, word = random_case(rng, eco, finite=True)
        for c in range(6):
            r, e = eco.coordinate(c, matrix_words, word)
            if eco.fp32_is_inf(r) or eco.fp32_is_nan(r):
                assert e == FP16_INF
                continue

            factors, vector, translation, errors = coordinate_operands(eco, c, matrix_words, word)
            values = [eco.fp32_value(bits) for bits in factors]
            radii = [eco.fp16_value(term & 0x7FFF) for term in errors]

            # An infinite term counts only against a zero factor, where it adds nothing
            if any(radius is None and value != 0 for value, radius in zip(values, radii)):
                assert e == FP16_INF
                continue
            if e == FP16_INF:
                continue
            radii = [Fraction(0) if radius is None else radius for radius in radii]

            centers = [eco.fp32_value(bits) for bits in vector]
            offset = eco.fp32_value(translation)
            bound = eco.fp16_value(e)
            result = eco.fp32_value(r)
            for signs in itertools.product((-1, 1), repeat=3):
                points = [center + sign * radius for center, sign, radius in zip(centers, signs, radii)]
                exact = sum(value * point for value, point in zip(values, points)) + offset
                assert abs(result - exact) <= bound, f"c={c} words={matrix_words} word={word:064x}"
            checked += 1
            if eco.flush_term(factors, vector) is not None:
                one_sided += 1
    assert checked > 5000
    assert one_sided > 2000
