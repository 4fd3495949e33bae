# =============================================================================
# test_streams.py  Row slots, column packing and chained stages
# =============================================================================

import random

import pytest

from reference import *

PASS_ALL = selection_config(TRUE)


# -----------------------------------------------------------------------------
# Column rules
# -----------------------------------------------------------------------------

@pytest.mark.parametrize("rows", [0, 1, 2, 3, 7, 8, 9, 15, 16, 17])
def test_output_column_holds_exactly_the_rows(rows):
    values = [1000 + row for row in range(rows)]
    specs = [(SELECTION, column(0), NONE, PASS_ALL)]
    outcome = check_job(specs, rows=rows, columns=[values + [5555] * 8])
    assert outcome.output(rows) == values


def test_zero_rows_write_nothing():
    specs = [(SELECTION, column(0), NONE, selection_config(output=OUTPUT_ROW_INDEX))]
    outcome = check_job(specs, rows=0, columns=[[1, 2, 3]])
    assert outcome.status.rows_out == 0
    assert outcome.memory.read(OUTPUT_ADDRESS, 64) == bytes([FILL]) * 64


def test_odd_rows_row_index_stops_at_last_row():
    specs = [(SELECTION, column(0), NONE, selection_config(output=OUTPUT_ROW_INDEX))]
    outcome = check_job(specs, rows=5, columns=[[9] * 6])
    assert outcome.output(5) == [0, 1, 2, 3, 4]


def test_values_beyond_row_count_ignored():
    specs = [(AGGREGATION, column(0), NONE, aggregation_config(0))]
    outcome = check_job(specs, rows=3, columns=[[1, 2, 3, 100, 100]])
    assert unpack(outcome.memory.read(RESULT_ADDRESS, 20)) == [3, 0, 6, 0, 2]


@pytest.mark.parametrize("rows, keep", [(9, [0, 8]), (10, [1, 2, 3, 9]), (33, list(range(0, 33, 3)))])
def test_packing_of_scattered_rows(rows, keep):
    values = [row if row in keep else -row - 1 for row in range(rows)]
    specs = [(SELECTION, column(0), NONE, selection_config(GE, constant1=0))]
    outcome = check_job(specs, rows=rows, columns=[values])
    assert outcome.output(len(keep)) == keep


def test_one_column_on_both_ports():
    values = [3, -1, 4, -1, 5]
    config = selection_config(GT, OPERAND_B, 0, output=OUTPUT_B)
    outcome = check_job([(SELECTION, column(0), column(0), config)], rows=5, columns=[values])
    assert outcome.output(3) == [3, 4, 5]


def test_single_stage_on_pipeline_queue():
    specs = [(MULTIPLY_ADD, column(0), NONE, multiply_add_config(2, 0, 1, 0))]
    outcome = run(encode(specs), rows=3, columns=[[1, 2, 3]], queue=4, output_span=64)
    assert outcome.status.error == OK
    assert outcome.output(3) == [3, 5, 7]


# -----------------------------------------------------------------------------
# Chained stages
# -----------------------------------------------------------------------------

def test_q6_shape():
    dates = [5, 12, 20, 15, 30, 11, 14, 13]
    discounts = [5, 6, 7, 1, 6, 9, 5, 6]
    quantities = [10, 30, 10, 10, 10, 10, 23, 24]
    prices = [100, 200, 300, 400, 500, 600, 700, 800]
    specs = [
        (SELECTION, column(0), column(1),
         selection_config(RANGE, OPERAND_A, 10, 19, RANGE, OPERAND_B, 5, 7, output=OUTPUT_B)),
        (SELECTION, column(2), stage_output(0), selection_config(LT, constant1=24, output=OUTPUT_B)),
        (MULTIPLY_ADD, stage_output(1), column(3), multiply_add_config(1000, 1, 0, 0)),
        (AGGREGATION, stage_output(2), NONE, aggregation_config(0)),
    ]
    outcome = check_job(specs, rows=8, columns=[dates, discounts, quantities, prices])
    # only row 6 passes the date, discount and quantity filters
    words = unpack(outcome.memory.read(RESULT_ADDRESS, 32))
    assert words[:5] == [1, 0, 5700, 0, 5700]


def random_config(generator, kind, pool):
    if kind == SELECTION:
        return selection_config(
            generator.randint(0, 7), generator.randint(0, 1), generator.choice(pool),
            generator.choice(pool), generator.randint(0, 7), generator.randint(0, 1),
            generator.choice(pool), generator.choice(pool), generator.randint(0, 1),
            generator.randint(0, 1), generator.randint(0, 2))
    if kind == MULTIPLY_ADD:
        return multiply_add_config(generator.randint(-3, 3), generator.randint(-3, 3),
                                   generator.choice(pool), generator.randint(0, 3))
    return aggregation_config(generator.choice([0, 0, 1, 4]))


def random_chain(generator):
    """A chain of 1 to 4 stages of the shapes placement promises."""
    length = generator.randint(1, 4)
    specs = []
    for number in range(length):
        last = number == length - 1
        kinds = [SELECTION, MULTIPLY_ADD] + ([AGGREGATION] if last else [])
        kind = generator.choice(kinds)
        column0, column1 = generator.sample(range(4), 2)
        if number == 0:
            sources = (column(column0), generator.choice([NONE, column(column1)]))
        elif generator.random() < 0.6:
            sources = (stage_output(number - 1), generator.choice([NONE, column(column0)]))
        else:
            sources = (column(column0), stage_output(number - 1))
        specs.append([kind, sources[0], sources[1], None])
    return specs


def test_random_chains():
    generator = random.Random(47)
    for _ in range(120):
        rows = generator.choice([0, 1, 6, 13, 40])
        columns = [[generator.randint(-50, 50) for _ in range(rows)] for _ in range(4)]
        pool = [value for values in columns for value in values] + [-1, 0, 1]
        specs = []
        for kind, source0, source1, _ in random_chain(generator):
            config = random_config(generator, kind, pool)
            if kind == SELECTION and source1 == NONE:
                config[0] &= ~(1 << 4 | 1 << 12 | 3 << 20)
                config[0] |= generator.choice([OUTPUT_A, OUTPUT_ROW_INDEX]) << 20
            if kind == AGGREGATION and not 1 <= source1 <= 4:
                config = aggregation_config(0)
            if kind == AGGREGATION and config[0]:
                # group ids must stay below the group count
                ids = columns[source1 - 1]
                columns[source1 - 1] = [value % config[0] for value in ids]
            specs.append((kind, source0, source1, config))
        check_job(specs, rows=rows, columns=columns)
