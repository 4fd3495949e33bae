# =============================================================================
# test_multiply_add.py  Multiply-add arithmetic, shift and saturation
# =============================================================================

import random

import pytest

from reference import *


def single(a, b, c, shift, x, y=None):
    """Result of one row; y None leaves port 1 unconnected."""
    columns = [[x], [0 if y is None else y]]
    specs = [(MULTIPLY_ADD, column(0), NONE if y is None else column(1),
              multiply_add_config(a, b, c, shift))]
    outcome = check_job(specs, rows=1, columns=columns)
    return outcome.output(1, signed=True)[0]


# -----------------------------------------------------------------------------
# Hand-computed corners
# -----------------------------------------------------------------------------

CASES = [
    # a, b, c, shift, x, y, result
    (INT32_MIN, INT32_MIN, 0, 0, INT32_MIN, INT32_MIN, INT32_MAX),
    (INT32_MIN, INT32_MIN, -1, 0, INT32_MIN, INT32_MIN, INT32_MAX),
    (INT32_MIN, INT32_MIN, 0, 63, INT32_MIN, INT32_MIN, 1),
    (INT32_MIN, INT32_MIN, 0, 62, INT32_MIN, INT32_MIN, 2),
    (INT32_MAX, 0, 0, 0, INT32_MIN, 0, INT32_MIN),
    (INT32_MAX, INT32_MAX, INT32_MIN, 0, INT32_MIN, INT32_MIN, INT32_MIN),
    (INT32_MAX, INT32_MAX, INT32_MIN, 63, INT32_MIN, INT32_MIN, -1),
    (1, 0, 0, 0, INT32_MAX, 0, INT32_MAX),
    (1, 1, 0, 0, INT32_MAX, 1, INT32_MAX),
    (1, 1, 0, 1, INT32_MAX, 1, 1 << 30),
    (1, 0, 0, 0, INT32_MIN, 0, INT32_MIN),
    (1, 0, -1, 0, INT32_MIN, 0, INT32_MIN),
    (1, 0, -1, 1, INT32_MIN, 0, -(1 << 30) - 1),
    (3, 2, 5, 0, 4, -7, 3),
    (1, 0, 0, 1, -7, 0, -4),
    (1, 0, 0, 1, 7, 0, 3),
    (1, 0, 0, 2, -1, 0, -1),
    (1, 0, 0, 63, -1, 0, -1),
    (1, 0, 0, 63, INT32_MAX, 0, 0),
    (-1, 0, 0, 0, INT32_MIN, 0, INT32_MAX),
    (0, 0, -5, 0, 9, 9, -5),
    (0, 0, INT32_MIN, 0, 0, 0, INT32_MIN),
]


@pytest.mark.parametrize("a, b, c, shift, x, y, expected", CASES)
def test_corner(a, b, c, shift, x, y, expected):
    assert single(a, b, c, shift, x, y) == expected


def test_r12_sum_of_two_minimum_products_saturates_high():
    # (-2^31)(-2^31) + (-2^31)(-2^31) = 2^63, which a 64-bit sum would wrap
    assert single(INT32_MIN, INT32_MIN, 0, 0, INT32_MIN, INT32_MIN) == INT32_MAX


def test_wide_sum_shifted_back_into_range():
    # 2^63 + 2^31 - 1 >> 32 = 2^31 + 0, which still saturates
    assert single(INT32_MIN, INT32_MIN, INT32_MAX, 32, INT32_MIN, INT32_MIN) == INT32_MAX
    # 2^63 >> 33 = 2^30
    assert single(INT32_MIN, INT32_MIN, 0, 33, INT32_MIN, INT32_MIN) == 1 << 30
    # -(2^62 - 2^31) - (2^62 - 2^31) = -2^63 + 2^32, shifted by 33 gives -2^30 + 0.5, floored
    assert single(INT32_MAX, INT32_MAX, 0, 33, INT32_MIN, INT32_MIN) == -(1 << 30)


def test_y_absent_ignores_b():
    assert single(2, 1000, 1, 0, 5) == 11
    assert single(2, INT32_MIN, 0, 0, -3) == -6


def test_negative_rounding_toward_minus_infinity():
    results = [single(1, 0, 0, 2, x) for x in (-1, -2, -3, -4, -5, 5)]
    assert results == [-1, -1, -1, -1, -2, 1]


def test_output_valid_needs_both_slots():
    flags = [1, 0, 1, 1, 0]
    values = [10, 20, 30, 40, 50]
    specs = [
        (SELECTION, column(1), NONE, selection_config(EQ, constant1=1)),
        (MULTIPLY_ADD, column(0), stage_output(0), multiply_add_config(1, 100, 0, 0)),
    ]
    outcome = check_job(specs, rows=5, columns=[values, flags])
    assert outcome.output(3, signed=True) == [110, 130, 140]
    specs = [
        (SELECTION, column(1), NONE, selection_config(EQ, constant1=1)),
        (MULTIPLY_ADD, stage_output(0), column(0), multiply_add_config(1, 2, 0, 0)),
    ]
    outcome = check_job(specs, rows=5, columns=[values, flags])
    assert outcome.output(3, signed=True) == [21, 61, 81]


# -----------------------------------------------------------------------------
# Random configurations
# -----------------------------------------------------------------------------

def test_random_multiply_add():
    generator = random.Random(23)
    special = [INT32_MIN, INT32_MIN + 1, -1, 0, 1, INT32_MAX]

    def value():
        if generator.random() < 0.35:
            return generator.choice(special)
        return generator.randint(INT32_MIN, INT32_MAX)

    for _ in range(150):
        rows = generator.choice([1, 2, 5, 16, 33])
        with_y = generator.random() < 0.7
        shift = generator.choice([0, 1, 31, 32, 33, 62, 63, generator.randint(0, 63)])
        config = multiply_add_config(value(), value(), value(), shift)
        columns = [[value() for _ in range(rows)], [value() for _ in range(rows)]]
        specs = [(MULTIPLY_ADD, column(0), column(1) if with_y else NONE, config)]
        check_job(specs, rows=rows, columns=columns)
