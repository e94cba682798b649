#!/usr/bin/env python3
"""Bit-exact reference model of the Aldeyjarfoss-RTU transform and its slots."""

import argparse
import os
import random
import sys
from dataclasses import dataclass
from fractions import Fraction

FP32_CANONICAL_NAN = 0x7FC00000
FP32_SIGN = 0x80000000
FP32_INF = 0x7F800000
FP16_INF = 0x7C00
FP16_MAX = Fraction(65504)

MIN_NORMAL = Fraction(1, 2**126)
OVERFLOW = Fraction(2**128)
UNIT = Fraction(1, 2**24)

SLOTS = 256
LEVELS = 4
MASK32 = (1 << 32) - 1
MASK16 = (1 << 16) - 1


# Exact helpers

def floor_log2(value):
    """Exponent e with 2^e <= value < 2^(e+1), for a positive Fraction."""
    numerator, denominator = value.numerator, value.denominator
    exponent = numerator.bit_length() - denominator.bit_length()
    if exponent >= 0:
        below = numerator < denominator << exponent
    else:
        below = numerator << -exponent < denominator
    return exponent - 1 if below else exponent


def scale(value, shift):
    """value * 2^shift, exactly."""
    if shift >= 0:
        return value * (1 << shift)
    return value / (1 << -shift)


def round_nearest_even(value, precision):
    """Round a positive Fraction to precision significant bits, ties to even, no exponent limit."""
    shift = precision - 1 - floor_log2(value)
    scaled = scale(value, shift)
    quotient, remainder = divmod(scaled.numerator, scaled.denominator)
    twice = 2 * remainder
    if twice > scaled.denominator or (twice == scaled.denominator and quotient & 1):
        quotient += 1
    return scale(Fraction(quotient), -shift)


def round_up(value, precision):
    """Least value with precision significant bits that is not below a positive Fraction."""
    shift = precision - 1 - floor_log2(value)
    scaled = scale(value, shift)
    quotient = -(-scaled.numerator // scaled.denominator)
    return scale(Fraction(quotient), -shift)


# Binary32

def fp32_is_nan(bits):
    return (bits & 0x7F800000) == 0x7F800000 and (bits & 0x7FFFFF) != 0


def fp32_is_inf(bits):
    return (bits & 0x7FFFFFFF) == FP32_INF


def fp32_is_zero(bits):
    return (bits & 0x7FFFFFFF) == 0


def fp32_is_subnormal(bits):
    return (bits & 0x7F800000) == 0 and (bits & 0x7FFFFF) != 0


def fp32_sign(bits):
    return bits >> 31


def fp32_value(bits):
    """Exact value of a finite binary32 encoding (subnormals kept)."""
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0xFF:
        raise ValueError(f"not finite: 0x{bits:08x}")
    if exponent == 0:
        magnitude = Fraction(fraction, 2**149)
    else:
        magnitude = scale(Fraction(fraction | 1 << 23), exponent - 150)
    return -magnitude if bits >> 31 else magnitude


def flush_input(bits):
    """A subnormal operand is read as a zero of the same sign."""
    if fp32_is_subnormal(bits):
        return bits & FP32_SIGN
    return bits


def fp32_from_exact(value, zero_sign=0):
    """Round an exact value to binary32: nearest even, then overflow and flush on the rounded value."""
    if value == 0:
        return zero_sign << 31
    sign = 1 if value < 0 else 0
    rounded = round_nearest_even(abs(value), 24)
    if rounded >= OVERFLOW:
        return sign << 31 | FP32_INF
    if rounded < MIN_NORMAL:
        return sign << 31
    exponent = floor_log2(rounded)
    fraction = int(scale(rounded, 23 - exponent)) - (1 << 23)
    return sign << 31 | (exponent + 127) << 23 | fraction


def fp32_mul(a, b):
    a = flush_input(a)
    b = flush_input(b)
    sign = fp32_sign(a) ^ fp32_sign(b)

    if fp32_is_nan(a) or fp32_is_nan(b):
        return FP32_CANONICAL_NAN
    if fp32_is_inf(a) or fp32_is_inf(b):
        if fp32_is_zero(a) or fp32_is_zero(b):
            return FP32_CANONICAL_NAN
        return sign << 31 | FP32_INF

    return fp32_from_exact(fp32_value(a) * fp32_value(b), zero_sign=sign)


def fp32_add(a, b):
    a = flush_input(a)
    b = flush_input(b)

    if fp32_is_nan(a) or fp32_is_nan(b):
        return FP32_CANONICAL_NAN
    if fp32_is_inf(a) and fp32_is_inf(b):
        return a if a == b else FP32_CANONICAL_NAN
    if fp32_is_inf(a):
        return a
    if fp32_is_inf(b):
        return b

    both_negative_zero = a == FP32_SIGN and b == FP32_SIGN
    return fp32_from_exact(fp32_value(a) + fp32_value(b), zero_sign=1 if both_negative_zero else 0)


# Binary16 error terms

def up16(value):
    """Least binary16 value (subnormals and +Inf included) not below value, for value >= 0."""
    if value > FP16_MAX:
        return FP16_INF
    if value == 0:
        return 0
    if value < Fraction(1, 2**14):
        return -(-value.numerator * 2**24 // value.denominator)
    rounded = round_up(value, 11)
    exponent = floor_log2(rounded)
    fraction = int(scale(rounded, 10 - exponent)) - (1 << 10)
    return (exponent + 15) << 10 | fraction


def fp16_value(bits):
    """Magnitude of a binary16 error term, or None for +Inf. NaN encodings read as +Inf."""
    exponent = (bits >> 10) & 0x1F
    fraction = bits & 0x3FF
    if exponent == 0x1F:
        return None
    if exponent == 0:
        return Fraction(fraction, 2**24)
    return scale(Fraction(fraction | 1 << 10), exponent - 25)


def up16_sum(a, b):
    """a (+) b for two binary16 error terms."""
    if a == FP16_INF or b == FP16_INF:
        return FP16_INF
    return up16(fp16_value(a) + fp16_value(b))


def round_up_11(magnitude):
    """mh: a binary32 magnitude rounded up to 11 significant bits."""
    return round_up(magnitude, 11)


def bound_term(m_bits, e_bits):
    """B_j = up16(mh_j * e_j), +0 for a zero factor even against +Inf."""
    m_bits = flush_input(m_bits)

    # The unit never writes a negative term, so the sign bit is ignored rather than given a meaning
    error = fp16_value(e_bits & 0x7FFF)
    if fp32_is_zero(m_bits) or error == 0:
        return 0
    if fp32_is_inf(m_bits) or fp32_is_nan(m_bits) or error is None:
        return FP16_INF
    return up16(round_up_11(abs(fp32_value(m_bits))) * error)


# One coordinate

@dataclass
class Coordinate:
    products: tuple
    s1: int
    s2: int
    r: int
    t1: int
    t2: int
    bounds: tuple
    p: int
    e: int


def fp32_magnitude(bits):
    return abs(fp32_value(bits))


def coordinate_detail(c, matrix_words, word):
    """Every intermediate of coordinate c (0 to 5) from 12 matrix words and a 256-bit bank word."""
    row = c % 3
    factors = [matrix_words[4 * row + j] for j in range(3)]
    if c < 3:
        vector = [field(word, 32 * j, 32) for j in range(3)]
        translation = matrix_words[4 * row + 3]
        errors = [field(word, 192 + 16 * j, 16) for j in range(3)]
    else:
        vector = [field(word, 96 + 32 * j, 32) for j in range(3)]
        translation = 0
        errors = [field(word, 240, 16)] * 3

    # Coordinate value
    products = tuple(fp32_mul(m, x) for m, x in zip(factors, vector))
    s1 = fp32_add(products[0], products[1])
    s2 = fp32_add(products[2], translation)
    r = fp32_add(s1, s2)

    # Error lane
    bounds = tuple(bound_term(m, e) for m, e in zip(factors, errors))
    if fp32_is_inf(r) or fp32_is_nan(r):
        return Coordinate(products, s1, s2, r, None, None, bounds, None, FP16_INF)

    largest = max(fp32_magnitude(flush_input(value)) for value in products + (translation,))
    t1 = up16(largest / 2**21)
    t2 = up16(fp32_magnitude(r) * UNIT)
    left = up16_sum(bounds[0], bounds[1])
    right = up16_sum(bounds[2], up16(UNIT))
    p = up16_sum(up16_sum(left, right), t1)
    e = up16_sum(p, t2)
    return Coordinate(products, s1, s2, r, t1, t2, bounds, p, e)


def coordinate(c, matrix_words, word):
    """(r_bits, e_bits) of coordinate c, from 12 matrix words and a 256-bit bank word."""
    detail = coordinate_detail(c, matrix_words, word)
    return detail.r, detail.e


# Whole transform

def field(value, offset, width):
    return (value >> offset) & ((1 << width) - 1)


def split_matrix(matrix):
    """12 binary32 words, element (i, j) at index 4i+j."""
    return [field(matrix, 32 * index, 32) for index in range(12)]


def pack_matrix(rows):
    """384-bit hand-off matrix from three rows of four binary32 words."""
    matrix = 0
    for i, row in enumerate(rows):
        for j, bits in enumerate(row):
            matrix |= (bits & MASK32) << 32 * (4 * i + j)
    return matrix


def pack_ray(origin, direction):
    """192-bit ray from three origin and three direction binary32 words."""
    ray = 0
    for index, bits in enumerate(list(origin) + list(direction)):
        ray |= (bits & MASK32) << 32 * index
    return ray


def pack_errors(origin_errors, direction_error):
    """64 bits of error terms: origin x, y, z, then the direction term."""
    errors = 0
    for index, bits in enumerate(list(origin_errors) + [direction_error]):
        errors |= (bits & MASK16) << 16 * index
    return errors


def pack_word(ray, errors=0):
    """256-bit bank word: ray in bits 0 to 191, error terms above."""
    return ray | errors << 192


def transform(matrix, word):
    """(192-bit ray, 64-bit error terms) from a 384-bit matrix and a 256-bit bank word."""
    matrix_words = split_matrix(matrix)
    results = [coordinate(c, matrix_words, word) for c in range(6)]
    ray = pack_ray([r for r, _ in results[:3]], [r for r, _ in results[3:]])

    # Error terms are never NaN, so integer order is value order
    direction_error = max(e for _, e in results[3:])
    errors = pack_errors([e for _, e in results[:3]], direction_error)
    return ray, errors


# Slot state

class RaySlots:
    """The rays in flight, one bank word per slot, in the order requests were accepted."""

    def __init__(self):
        self.words = {}

    def reset(self):
        """A core reset leaves every slot undefined until its next dispatch."""
        self.words.clear()

    def dispatch(self, slot, ray):
        check_range("slot", slot, SLOTS)
        self.words[slot] = pack_word(ray & ((1 << 192) - 1))

    def handoff(self, slot, level, matrix):
        check_range("slot", slot, SLOTS)
        check_range("level", level, LEVELS)
        if slot not in self.words:
            raise LookupError(f"hand-off to slot {slot}, which no dispatch has written")
        ray, errors = transform(matrix, self.words[slot])
        if level != 0:
            self.words[slot] = pack_word(ray, errors)
        return ray, errors

    def cycle(self, handoff=None, dispatch=None):
        """Requests accepted in one cycle: the hand-off (slot, level, matrix) reads before the dispatch (slot, ray) writes."""
        result = None
        if handoff is not None:
            result = self.handoff(*handoff)
        if dispatch is not None:
            self.dispatch(*dispatch)
        return result


def check_range(name, value, limit):
    if not 0 <= value < limit:
        raise ValueError(f"{name} {value} outside 0 to {limit - 1}")


# Test vectors

SPECIAL_FP32 = [
    0x00000000, 0x80000000, 0x7F800000, 0xFF800000,
    0x7FC00000, 0xFFC00000, 0x7F800001, 0x7FBFFFFF, 0xFFFFFFFF,
    0x00000001, 0x80000001, 0x007FFFFF, 0x807FFFFF, 0x00400000,
    0x00800000, 0x80800000, 0x00800001, 0x7F7FFFFF, 0xFF7FFFFF,
    0x3F800000, 0xBF800000, 0x3F800001, 0x3F7FFFFF, 0x33800000,
]

SPECIAL_FP16 = [0x0000, 0x0001, 0x03FF, 0x0400, 0x3C00, 0x7BFF, 0x7C00, 0x7C01, 0x7E00, 0x7FFF]


def random_normal(rng, low=-12, high=12):
    exponent = rng.randint(low, high)
    return rng.getrandbits(1) << 31 | (exponent + 127) << 23 | rng.getrandbits(23)


def random_subnormal(rng):
    return rng.getrandbits(1) << 31 | rng.randint(1, 0x7FFFFF)


def random_extreme(rng):
    if rng.getrandbits(1):
        return random_normal(rng, 60, 127)
    return random_normal(rng, -126, -60)


def random_special(rng):
    return rng.choice(SPECIAL_FP32)


def random_error(rng):
    choice = rng.random()
    if choice < 0.25:
        return 0
    if choice < 0.65:
        return rng.randint(1, 0x2000)
    if choice < 0.85:
        return rng.randint(0x2000, 0x3C00)
    if choice < 0.95:
        return rng.randint(0x3C00, 0x7BFF)
    return rng.choice(SPECIAL_FP16)


def random_case(rng):
    """One matrix and bank word, from a mix of the ways the arithmetic can go wrong."""
    kind = rng.choice(["random", "random", "cancel", "special", "extreme", "subnormal", "inf_error", "tie"])
    matrix_words = [random_normal(rng) for _ in range(12)]
    vector = [random_normal(rng) for _ in range(6)]
    errors = [random_error(rng) for _ in range(4)]

    if kind == "cancel":
        for row in range(3):
            base = 4 * row
            matrix_words[base + 1] = matrix_words[base] ^ FP32_SIGN ^ rng.getrandbits(3)
            matrix_words[base + 3] = rng.choice([matrix_words[base + 2] ^ FP32_SIGN, random_normal(rng)])
        vector[1] = vector[0] ^ rng.getrandbits(2)
        vector[4] = vector[3] ^ rng.getrandbits(2)
        vector[2] = 0x3F800000

    elif kind == "special":
        for _ in range(rng.randint(1, 3)):
            if rng.getrandbits(1):
                matrix_words[rng.randrange(12)] = random_special(rng)
            else:
                vector[rng.randrange(6)] = random_special(rng)

    elif kind == "extreme":
        for index in range(12):
            if rng.random() < 0.6:
                matrix_words[index] = random_extreme(rng)
        for index in range(6):
            if rng.random() < 0.6:
                vector[index] = random_extreme(rng)

    elif kind == "subnormal":
        for index in range(12):
            if rng.random() < 0.3:
                matrix_words[index] = random_subnormal(rng)
        for index in range(6):
            if rng.random() < 0.3:
                vector[index] = random_subnormal(rng)

    elif kind == "inf_error":
        errors = [rng.choice([FP16_INF, 0x7C01, 0x7E00, 0x7FFF, random_error(rng)]) for _ in range(4)]
        zero_choices = [0x00000000, 0x80000000, random_subnormal(rng)]
        for index in range(12):
            if index % 4 != 3 and rng.random() < 0.6:
                matrix_words[index] = rng.choice(zero_choices)

    elif kind == "tie":
        for row in range(3):
            base = 4 * row
            exponent = (matrix_words[base] >> 23) & 0xFF
            half_unit = max(exponent - 24, 1) << 23
            matrix_words[base + 1] = rng.getrandbits(1) << 31 | half_unit
        vector[0] = vector[1] = 0x3F800000
        vector[3] = vector[4] = 0x3F800000

    ray = pack_ray(vector[:3], vector[3:])
    word = pack_word(ray, pack_errors(errors[:3], errors[3]))
    rows = [matrix_words[4 * i:4 * i + 4] for i in range(3)]
    return pack_matrix(rows), word


def write_vectors(count, seed, path, zero_errors=False):
    """Write count cases to path, one per line, for the testbench.

    Each line holds four lowercase hexadecimal fields, most significant digit
    first, zero-padded to full width and separated by one space, with no prefix
    and no other text:

    =========  ======  ==========================================
    field      digits  contents
    =========  ======  ==========================================
    matrix     96      ``lh_matrix``, element (i, j) at bit 32(4i+j)
    word       64      bank word read for the slot (ray and error terms)
    ray        48      expected ``bt_ray``
    err        16      expected ``bt_err``
    =========  ======  ==========================================

    A SystemVerilog reader can take a line with
    ``$fscanf(fd, "%h %h %h %h\\n", matrix, word, ray, err)``. The same count,
    seed and options give the same file.

    The word may carry any error terms, NaN encodings included, which suits a
    bench that drives a tile directly. At the top level a dispatch always writes
    zero terms, so zero_errors clears them for a bench that loads each case with
    one dispatch and one level-0 hand-off.
    """
    rng = random.Random(seed)
    directory = os.path.dirname(path)
    if directory:
        os.makedirs(directory, exist_ok=True)
    with open(path, "w") as out:
        for _ in range(count):
            matrix, word = random_case(rng)
            if zero_errors:
                word &= (1 << 192) - 1
            ray, errors = transform(matrix, word)
            out.write(f"{matrix:096x} {word:064x} {ray:048x} {errors:016x}\n")


def main(argv):
    parser = argparse.ArgumentParser(prog="rtu_model.py")
    commands = parser.add_subparsers(dest="command", required=True)
    vectors = commands.add_parser("vectors", help="write random cases for the testbench")
    vectors.add_argument("count", type=int)
    vectors.add_argument("seed", type=int)
    vectors.add_argument("out")
    vectors.add_argument("--zero-errors", action="store_true", help="clear the error terms of every bank word")
    arguments = parser.parse_args(argv)

    if arguments.command == "vectors":
        write_vectors(arguments.count, arguments.seed, arguments.out, arguments.zero_errors)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
