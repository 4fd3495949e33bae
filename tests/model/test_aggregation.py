# =============================================================================
# test_aggregation.py  Count, sum and average, ungrouped and grouped
# =============================================================================

import random

import pytest

from reference import *


def ungrouped(values, rows=None):
    rows = len(values) if rows is None else rows
    specs = [(AGGREGATION, column(0), NONE, aggregation_config(0))]
    outcome = check_job(specs, rows=rows, columns=[values])
    return unpack(outcome.memory.read(RESULT_ADDRESS, 32)), outcome.status


def failed(specs, rows, columns, code, result_span=64, **arguments):
    outcome = run(encode(specs), rows=rows, columns=columns, result_span=result_span,
                  output_span=64, **arguments)
    status = outcome.status
    check_status_layout(status)
    assert (status.error, status.rows_in, status.rows_out) == (code, 0, 0)
    assert outcome.memory.read(RESULT_ADDRESS, result_span) == bytes([FILL]) * result_span
    return outcome


# -----------------------------------------------------------------------------
# Ungrouped
# -----------------------------------------------------------------------------

def test_ungrouped_small():
    words, status = ungrouped([5, -7, 10])
    assert words == [3, 0, 8, 0, 2, 0, 0, 0]
    assert status.rows_out == 3


def test_average_truncates_toward_zero():
    words, _ = ungrouped([-7, 2])
    assert words[2:5] == [(-5) & WORD_MASK, WORD_MASK, (-2) & WORD_MASK]
    words, _ = ungrouped([7, -2])
    assert words[4] == 2
    words, _ = ungrouped([-1, -1, 1])
    assert words[4] == 0


def test_empty_column_gives_zero_count():
    words, status = ungrouped([], rows=0)
    assert words == [0] * 8
    assert (status.rows_in, status.rows_out) == (0, 0)


def test_sum_uses_64_bits():
    words, _ = ungrouped([INT32_MAX] * 4)
    assert words[:5] == [4, 0, 0xFFFF_FFFC, 1, INT32_MAX]
    words, _ = ungrouped([INT32_MIN] * 3)
    total = (-3 << 31) & ((1 << 64) - 1)
    assert words[:5] == [3, 0, total & WORD_MASK, total >> 32, INT32_MIN & WORD_MASK]


def test_odd_rows_skip_last_slot():
    words, status = ungrouped([1, 2, 3, 4, 5, 6, 7])
    assert words[:5] == [7, 0, 28, 0, 4]
    assert status.rows_in == 7


def test_port_1_masks_rows():
    values = [10, 20, 30, 40, 50]
    flags = [1, 0, 0, 1, 1]
    specs = [
        (SELECTION, column(1), NONE, selection_config(EQ, constant1=1)),
        (AGGREGATION, column(0), stage_output(0), aggregation_config(0)),
    ]
    outcome = check_job(specs, rows=5, columns=[values, flags])
    assert unpack(outcome.memory.read(RESULT_ADDRESS, 32))[:5] == [3, 0, 100, 0, 33]


# -----------------------------------------------------------------------------
# Grouped
# -----------------------------------------------------------------------------

def grouped(groups, values, ids):
    specs = [(AGGREGATION, column(0), column(1), aggregation_config(groups))]
    outcome = check_job(specs, rows=len(values), columns=[values, ids])
    return unpack(outcome.memory.read(RESULT_ADDRESS, 16 * groups), signed=True), outcome


def test_one_group():
    words, outcome = grouped(1, [4, -9, 2], [0, 0, 0])
    assert words == [3, -3, -1, -1]
    assert outcome.status.rows_out == 3


def test_three_groups_block_is_exactly_48_bytes():
    words, outcome = grouped(3, [1, 2, 3, -4, 5], [2, 0, 2, 2, 0])
    assert words == [2, 7, 0, 3, 0, 0, 0, 0, 3, 0, 0, 0]
    memory = outcome.memory
    assert memory.read(RESULT_ADDRESS + 48, 16) == bytes([FILL]) * 16


def test_group_sum_high_half_sign_extended():
    words, _ = grouped(2, [INT32_MIN, INT32_MIN, INT32_MAX, INT32_MAX], [1, 1, 0, 0])
    # group 0: 2^32 - 2, group 1: -2^32
    assert words == [2, -2, 0, INT32_MAX, 2, 0, -1, INT32_MIN]


def test_512_groups():
    generator = random.Random(5)
    rows = 1500
    values = [generator.randint(INT32_MIN, INT32_MAX) for _ in range(rows)]
    ids = [generator.randrange(512) for _ in range(rows)]
    ids[-1] = 511
    words, outcome = grouped(512, values, ids)
    assert outcome.status.rows_out == rows
    assert words[4 * 511] == ids.count(511)


def test_512_groups_masked_values():
    generator = random.Random(6)
    rows = 301
    flags = [generator.randint(0, 1) for _ in range(rows)]
    values = [generator.randint(-1000, 1000) for _ in range(rows)]
    ids = [generator.randrange(512) for _ in range(rows)]
    specs = [
        (SELECTION, column(2), NONE, selection_config(EQ, constant1=1, output=OUTPUT_A)),
        (MULTIPLY_ADD, column(0), stage_output(0), multiply_add_config(1, 0, 0, 0)),
        (AGGREGATION, stage_output(1), column(1), aggregation_config(512)),
    ]
    outcome = check_job(specs, rows=rows, columns=[values, ids, flags])
    assert outcome.status.rows_out == sum(flags)


# -----------------------------------------------------------------------------
# GROUP_RANGE and OVERFLOW
# -----------------------------------------------------------------------------

@pytest.mark.parametrize("groups, bad", [(1, 1), (512, 512), (4, 0xFFFF_FFFF), (3, 1000)])
def test_group_range(groups, bad):
    specs = [(AGGREGATION, column(0), column(1), aggregation_config(groups))]
    failed(specs, 3, [[1, 2, 3], [0, bad, 0]], GROUP_RANGE, result_span=16 * groups + 32)


def test_group_checked_when_value_slot_invalid():
    flags = [1, 0, 1]
    values = [1, 2, 3]
    ids = [0, 7, 1]
    specs = [
        (SELECTION, column(0), column(2), selection_config(EQ, OPERAND_B, 1)),
        (AGGREGATION, stage_output(0), column(1), aggregation_config(2)),
    ]
    failed(specs, 3, [values, ids, flags], GROUP_RANGE)


def test_invalid_group_slot_not_checked():
    flags = [1, 0, 1]
    values = [1, 2, 3]
    ids = [0, 7, 1]
    specs = [
        (SELECTION, column(1), column(2), selection_config(EQ, OPERAND_B, 1)),
        (AGGREGATION, column(0), stage_output(0), aggregation_config(2)),
    ]
    outcome = check_job(specs, rows=3, columns=[values, ids, flags])
    assert unpack(outcome.memory.read(RESULT_ADDRESS, 32)) == [1, 1, 0, 1, 1, 3, 0, 3]


EDGE_ROWS = 1 << 16


def edge_job(values, groups=1):
    ids = [0] * len(values)
    return [(AGGREGATION, column(0), column(1), aggregation_config(groups))], [values, ids]


def test_overflow_positive_edge():
    # 2^16 (2^31 - 1) = 2^47 - 2^16, so 2^16 - 1 more reaches 2^47 - 1 exactly
    specs, columns = edge_job([INT32_MAX] * EDGE_ROWS + [EDGE_ROWS - 1])
    outcome = check_job(specs, rows=EDGE_ROWS + 1, columns=columns)
    words = unpack(outcome.memory.read(RESULT_ADDRESS, 16), signed=True)
    assert words[:3] == [EDGE_ROWS + 1, -1, (1 << 15) - 1]

    specs, columns = edge_job([INT32_MAX] * EDGE_ROWS + [EDGE_ROWS])
    failed(specs, EDGE_ROWS + 1, columns, OVERFLOW)


def test_overflow_negative_edge():
    # 2^16 (-2^31) = -2^47 exactly
    specs, columns = edge_job([INT32_MIN] * EDGE_ROWS)
    outcome = check_job(specs, rows=EDGE_ROWS, columns=columns)
    words = unpack(outcome.memory.read(RESULT_ADDRESS, 16), signed=True)
    assert words == [EDGE_ROWS, 0, -(1 << 15), INT32_MIN]

    specs, columns = edge_job([INT32_MIN] * EDGE_ROWS + [-1])
    failed(specs, EDGE_ROWS + 1, columns, OVERFLOW)


def test_overflow_after_any_addition():
    specs, columns = edge_job([INT32_MAX] * EDGE_ROWS + [EDGE_ROWS, -(1 << 20)])
    failed(specs, EDGE_ROWS + 2, columns, OVERFLOW)


def test_overflow_in_one_group_only():
    values = [INT32_MAX] * EDGE_ROWS + [EDGE_ROWS]
    ids = [1] * (EDGE_ROWS // 2) + [0] * (EDGE_ROWS // 2) + [1]
    specs = [(AGGREGATION, column(0), column(1), aggregation_config(2))]
    check_job(specs, rows=len(values), columns=[values, ids])


def test_ungrouped_sum_does_not_overflow_at_48_bits():
    words, _ = ungrouped([INT32_MAX] * EDGE_ROWS + [EDGE_ROWS])
    assert words[:4] == [EDGE_ROWS + 1, 0, 0, 1 << 15]


# -----------------------------------------------------------------------------
# Random grouped and ungrouped jobs
# -----------------------------------------------------------------------------

def test_random_aggregation():
    generator = random.Random(31)
    for _ in range(60):
        rows = generator.choice([0, 1, 2, 7, 64, 255])
        groups = generator.choice([0, 0, 1, 2, 5, 512])
        values = [generator.choice([INT32_MIN, INT32_MAX, -1, 0, 1,
                                    generator.randint(INT32_MIN, INT32_MAX)])
                  for _ in range(rows)]
        ids = [generator.randrange(max(groups, 1)) for _ in range(rows)]
        if groups:
            specs = [(AGGREGATION, column(0), column(1), aggregation_config(groups))]
        else:
            specs = [(AGGREGATION, column(0), NONE, aggregation_config(0))]
        check_job(specs, rows=rows, columns=[values, ids])
