# =============================================================================
# test_selection.py  Selection engine arithmetic against the interface
# =============================================================================

import random

import pytest

from reference import *

EXTREMES = [INT32_MIN, -1, 0, 1, INT32_MAX]
MIN_BITS = 0x8000_0000
ALL_BITS = 0xFFFF_FFFF


def selected(config, values, rows=None):
    rows = len(values) if rows is None else rows
    specs = [(SELECTION, column(0), NONE, config)]
    outcome = check_job(specs, rows=rows, columns=[values])
    return outcome.output(outcome.status.rows_out, signed=True)


# -----------------------------------------------------------------------------
# Operators at the 32-bit extremes
# -----------------------------------------------------------------------------

SIGNED_CASES = [
    (TRUE, 0, 0, EXTREMES),
    (LT, 0, 0, [INT32_MIN, -1]),
    (LE, 0, 0, [INT32_MIN, -1, 0]),
    (GT, 0, 0, [1, INT32_MAX]),
    (GE, 0, 0, [0, 1, INT32_MAX]),
    (EQ, 0, 0, [0]),
    (NE, 0, 0, [INT32_MIN, -1, 1, INT32_MAX]),
    (RANGE, -1, 1, [-1, 0, 1]),
    (RANGE, INT32_MIN, INT32_MAX, EXTREMES),
    (RANGE, 1, -1, []),
    (LT, INT32_MIN, 0, []),
    (GT, INT32_MAX, 0, []),
    (GE, INT32_MIN, 0, EXTREMES),
    (LE, INT32_MAX, 0, EXTREMES),
]


@pytest.mark.parametrize("operator, constant, high, expected", SIGNED_CASES)
def test_signed_operator(operator, constant, high, expected):
    config = selection_config(operator, constant1=constant, high1=high, signed=1)
    assert selected(config, EXTREMES) == expected


# Unsigned view of EXTREMES: 0x80000000, 0xFFFFFFFF, 0, 1, 0x7FFFFFFF
UNSIGNED_CASES = [
    (LT, MIN_BITS, 0, [0, 1, INT32_MAX]),
    (LE, MIN_BITS, 0, [INT32_MIN, 0, 1, INT32_MAX]),
    (GT, MIN_BITS, 0, [-1]),
    (GE, MIN_BITS, 0, [INT32_MIN, -1]),
    (EQ, ALL_BITS, 0, [-1]),
    (NE, MIN_BITS, 0, [-1, 0, 1, INT32_MAX]),
    (RANGE, 1, MIN_BITS, [INT32_MIN, 1, INT32_MAX]),
    (GT, ALL_BITS, 0, []),
    (LT, 0, 0, []),
]


@pytest.mark.parametrize("operator, constant, high, expected", UNSIGNED_CASES)
def test_unsigned_operator(operator, constant, high, expected):
    config = selection_config(operator, constant1=constant, high1=high, signed=0)
    assert selected(config, EXTREMES) == expected


# -----------------------------------------------------------------------------
# Combining, operands and outputs
# -----------------------------------------------------------------------------

def test_and_or():
    values = [-5, 0, 3, 7, 12]
    both = selection_config(GT, constant1=0, operator2=LT, constant2=10, combine=COMBINE_AND)
    either = selection_config(LT, constant1=0, operator2=GT, constant2=10, combine=COMBINE_OR)
    assert selected(both, values) == [3, 7]
    assert selected(either, values) == [-5, 12]


def test_second_predicate_alone_decides():
    values = [1, 2, 3, 4]
    config = selection_config(TRUE, operator2=EQ, constant2=3)
    assert selected(config, values) == [3]
    config = selection_config(TRUE, operator2=EQ, constant2=3, combine=COMBINE_OR)
    assert selected(config, values) == values


def test_operand_b_and_outputs():
    values_a = [10, 20, 30, 40, 50]
    values_b = [5, -5, 6, -6, 7]
    on_b = dict(operator1=LT, operand1=OPERAND_B, constant1=0)
    for output, expected in ((OUTPUT_A, [20, 40]), (OUTPUT_B, [-5, -6]),
                             (OUTPUT_ROW_INDEX, [1, 3])):
        specs = [(SELECTION, column(0), column(1), selection_config(output=output, **on_b))]
        outcome = check_job(specs, rows=5, columns=[values_a, values_b])
        assert outcome.output(outcome.status.rows_out, signed=True) == expected


def test_predicates_on_both_operands():
    values_a = [1, 2, 3, 4, 5, 6]
    values_b = [6, 5, 4, 3, 2, 1]
    config = selection_config(GE, OPERAND_A, 3, 0, LE, OPERAND_B, 3)
    specs = [(SELECTION, column(0), column(1), config)]
    outcome = check_job(specs, rows=6, columns=[values_a, values_b])
    assert outcome.output(2) == [4, 5]


def test_row_index_counts_words_and_slots():
    values = [0, 9, 0, 9, 9, 0, 9]
    config = selection_config(EQ, constant1=9, output=OUTPUT_ROW_INDEX)
    assert selected(config, values) == [1, 3, 4, 6]


def test_b_valid_bits_mask_port_a():
    ids = [100, 101, 102, 103, 104]
    flags = [0, 1, 1, 0, 1]
    specs = [
        (SELECTION, column(1), NONE, selection_config(EQ, constant1=1)),
        (SELECTION, column(0), stage_output(0), selection_config(output=OUTPUT_A)),
    ]
    outcome = check_job(specs, rows=5, columns=[ids, flags])
    assert outcome.output(3) == [101, 102, 104]
    assert outcome.status.rows_in == 5


def test_mask_on_port_b_with_row_index():
    flags = [1, 0, 0, 1, 1, 0]
    values = [7, 7, 7, 7, 7, 7]
    specs = [
        (SELECTION, column(1), NONE, selection_config(EQ, constant1=1)),
        (SELECTION, column(0), stage_output(0), selection_config(output=OUTPUT_ROW_INDEX)),
    ]
    outcome = check_job(specs, rows=6, columns=[values, flags])
    assert outcome.output(3) == [0, 3, 4]


# -----------------------------------------------------------------------------
# Random configurations
# -----------------------------------------------------------------------------

def random_value(generator):
    if generator.random() < 0.3:
        return generator.choice(EXTREMES + [-2, 2])
    return generator.randint(INT32_MIN, INT32_MAX)


def test_random_selection():
    generator = random.Random(11)
    for _ in range(150):
        rows = generator.choice([0, 1, 2, 3, 8, 17, 40])
        values_a = [random_value(generator) for _ in range(rows)]
        values_b = [random_value(generator) for _ in range(rows)]
        pool = values_a + values_b + EXTREMES
        two_columns = generator.random() < 0.6
        operand = (lambda: generator.randint(0, 1)) if two_columns else (lambda: 0)
        config = selection_config(
            generator.randint(0, 7), operand(), generator.choice(pool), generator.choice(pool),
            generator.randint(0, 7), operand(), generator.choice(pool), generator.choice(pool),
            generator.randint(0, 1), generator.randint(0, 1),
            generator.choice([OUTPUT_A, OUTPUT_B, OUTPUT_ROW_INDEX] if two_columns
                             else [OUTPUT_A, OUTPUT_ROW_INDEX]))
        specs = [(SELECTION, column(0), column(1) if two_columns else NONE, config)]
        check_job(specs, rows=rows, columns=[values_a, values_b])
