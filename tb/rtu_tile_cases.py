#!/usr/bin/env python3
"""Directed special-value cases for the tile testbench, in the model's vector format."""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import rtu_model as model  # noqa: E402

ONE = 0x3F800000

# Significands at the edges of rounding, at the bottom and top of the exponent range
BOUNDARY_FP32 = [
    0x00800000, 0x00800001, 0x00FFFFFF, 0x01000000, 0x1F800000, 0x20000000,
    0x3F000001, 0x3F7FFFFF, 0x3F800000, 0x3FFFFFFF, 0x5F800000, 0x5FFFFFFF,
    0x7EFFFFFF, 0x7F000000, 0x7F7FFFFF, 0xBF7FFFFF, 0x80800000, 0xFF000000,
]

# Factors and terms that push the error lane to its limits
LANE_FP32 = [0x47000000, 0x477FE000, 0x477FE001, 0x4B7FFFFF, 0x3F800001, 0x3F7FF000, 0x00800000]
LANE_FP16 = [0x7BFF, 0x7BFE, 0x3C01, 0x0200, 0x0001, 0x0400, 0x03FF]

# Terms at the ends of their binades, so that the error sums carry and overflow
SUM_FP16 = [
    0x0000, 0x0001, 0x0002, 0x03FF, 0x0400, 0x07FF, 0x0800, 0x3BFF,
    0x3C00, 0x3C01, 0x5BFF, 0x77FF, 0x7800, 0x7BFE, 0x7BFF,
]


def pair_case(u, v, index):
    """Specials against each other in products, sums and translations."""
    rows = [
        [u, v, ONE, v],
        [v, u, u, ONE],
        [u, u, v, u],
    ]
    origin = [v, u, ONE]
    direction = [u, v, ONE]
    terms = model.SPECIAL_FP16
    errors = [terms[(index + k) % len(terms)] for k in range(4)]
    return rows, origin, direction, errors


def lone_case(u, v, index):
    """One nonzero product per coordinate, so that its flush and rounding reach T1."""
    rows = [
        [u, 0, 0, 0],
        [0, u, 0, 0x80000000],
        [0, 0, u, 0],
    ]
    origin = [v, v, v]
    direction = [v, v, v]
    errors = [0, 0x0001, 0, 0]
    return rows, origin, direction, errors


def sum_case(first, second, third):
    """Unit factors, so that the error terms reach the error sums unchanged."""
    rows = [
        [ONE, ONE, ONE, 0],
        [ONE, ONE, ONE, 0x3F800000],
        [ONE, ONE, ONE, 0x4B000000],
    ]
    origin = [0x3F800000, 0x00000000, 0x00000000]
    direction = [0x3F800000, 0x3F800000, 0x3F800000]
    errors = [first, second, third, first]
    return rows, origin, direction, errors


def lane_case(m, e, index):
    """One factor and one error term in every position of the error lane."""
    terms = model.SPECIAL_FP16
    rows = [
        [m, ONE, m, 0x3E800000],
        [ONE, m, m, 0xC1200000],
        [m, m, ONE, 0x00000000],
    ]
    origin = [0x40400000, 0xC0A00000, 0x40E00000]
    direction = [0x3F000000, 0x3F800000, 0xBF800000]
    errors = [e, terms[index % len(terms)], e, terms[(index + 3) % len(terms)]]
    return rows, origin, direction, errors


def write_case(out, rows, origin, direction, errors):
    matrix = model.pack_matrix(rows)
    word = model.pack_word(model.pack_ray(origin, direction), model.pack_errors(errors[:3], errors[3]))
    ray, terms = model.transform(matrix, word)
    out.write(f"{matrix:096x} {word:064x} {ray:048x} {terms:016x}\n")


def main(argv):
    if len(argv) != 1:
        print("usage: rtu_tile_cases.py OUT", file=sys.stderr)
        return 2
    path = argv[0]
    directory = os.path.dirname(path)
    if directory:
        os.makedirs(directory, exist_ok=True)

    count = 0
    with open(path, "w") as out:
        for values in (model.SPECIAL_FP32, BOUNDARY_FP32):
            for u in values:
                for v in values:
                    write_case(out, *pair_case(u, v, count))
                    write_case(out, *lone_case(u, v, count))
                    count += 2

        for i, first in enumerate(SUM_FP16):
            for j, second in enumerate(SUM_FP16):
                write_case(out, *sum_case(first, second, SUM_FP16[(i + j) % len(SUM_FP16)]))
                count += 1

        for m in model.SPECIAL_FP32 + LANE_FP32:
            for e in model.SPECIAL_FP16 + LANE_FP16:
                write_case(out, *lane_case(m, e, count))
                count += 1

    print(f"{count} cases in {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
