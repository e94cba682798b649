"""Cases of the review of the release 1.3 error rule (the design review, E1 to E6), on the patched model."""

import importlib.util
import os
from fractions import Fraction

import pytest

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
ECO_MODEL = os.path.join(REPO, "build", "eco1", "src", "model", "rtu_model.py")
RELEASED_MODEL = os.path.join(REPO, "model", "rtu_model.py")
ONE = 0x3F800000


def load(name, path):
    spec = importlib.util.spec_from_file_location(name, path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


@pytest.fixture(scope="module")
def models():
    if not os.path.isfile(ECO_MODEL):
        pytest.fail("the patched model is missing; 'make eco1-src' writes it")
    return load("rtu_model_eco1_review", ECO_MODEL), load("rtu_model_released_review", RELEASED_MODEL)


def origin_x(model, row, origin, errors=(0, 0, 0)):
    """(r, E) of coordinate 0 with the given first row and origin."""
    word = model.pack_word(model.pack_ray(origin, (0, 0, 0)), model.pack_errors(errors, 0))
    return model.coordinate(0, list(row) + [0] * 8, word)


def test_review_step(models):
    eco, released = models
    case = ((0x00000001, 0, ONE, 0), (ONE, 0, ONE), (0, 0, 0x3C00))
    assert origin_x(eco, *case) == origin_x(released, *case) == (ONE, 0x3C03)


def test_review_looseness(models):
    eco, _ = models
    r, bound = origin_x(eco, (0x00000001, 0, 0, 0), (0x7F7FFFFF, 0, 0))
    assert (r, bound) == (0, 0x4800)
    exact = eco.fp32_value(0x00000001) * eco.fp32_value(0x7F7FFFFF)
    assert exact < Fraction(1, 2**21)


def test_review_subnormal_factor(models):
    eco, released = models
    row = (0x00400000, 0, 0, 0)
    assert origin_x(eco, row, (0, 0, 0), (0x0001, 0, 0)) == (0, 0x0002)
    assert origin_x(released, row, (0, 0, 0), (0x0001, 0, 0)) == (0, 0x0001)
    assert eco.bound_term(0x007FFFFF, 0x7C00) == 0x7C00
    assert eco.bound_term(0x007FFFFF, 0x7E00) == 0x7C00
    assert eco.bound_term(0x80000000, 0x7C00) == 0


def test_review_half_subnormal(models):
    eco, released = models
    case = ((ONE, 0, 0, 0), (ONE, 0, 0), (0x0001, 0, 0))
    assert origin_x(eco, *case) == origin_x(released, *case) == (ONE, 0x000B)


def test_review_statements(models):
    eco, _ = models
    # mh of the largest subnormal is exactly 2^-125
    assert eco.round_up_11(eco.MIN_NORMAL + abs(eco.fp32_value(0x007FFFFF))) == Fraction(1, 2**125)
    # the largest F with a finite r is 2^4: three one-sided products at g = 254
    row = (0x00000001, 0x00000001, 0x00000001, 0)
    r, bound = origin_x(eco, row, (0x7F000000, 0x7F000000, 0x7F000000))
    assert r == 0 and bound == 0x5000
