# =============================================================================
# test_aggregation_extremes.py  Minimum and maximum of aggregation jobs
# =============================================================================

import random

import pytest

from reference import *

REQUEST = 1
UNSIGNED = 2
SIGNED_EXTREMES = REQUEST
UNSIGNED_EXTREMES = REQUEST | UNSIGNED
ORDERS = [SIGNED_EXTREMES, UNSIGNED_EXTREMES]
ALL_WORD2 = [0, REQUEST, UNSIGNED, REQUEST | UNSIGNED]

CORNERS = [INT32_MIN, INT32_MAX, 0, 0xFFFF_FFFF, -1]


# -----------------------------------------------------------------------------
# Expected result block
# -----------------------------------------------------------------------------

class Failure(Exception):
    def __init__(self, code):
        super().__init__(code)
        self.code = code


def as_signed(value):
    value &= 0xFFFF_FFFF
    return value - (1 << 32) if value >= 1 << 31 else value


def toward_zero(total, count):
    if count == 0:
        return 0
    quotient = abs(total) // count
    return -quotient if total < 0 else quotient


def extremes(values, word2):
    if not word2 & REQUEST or not values:
        return [0, 0]
    if word2 & UNSIGNED:
        ordered = sorted(value & 0xFFFF_FFFF for value in values)
    else:
        ordered = sorted(as_signed(value) for value in values)
    return [ordered[0] & 0xFFFF_FFFF, ordered[-1] & 0xFFFF_FFFF]


def expected(groups, word2, values, keys=None):
    """Result block bytes and rows out, or Failure.

    values and keys hold one entry per row slot, None for an invalid slot;
    keys is None when port 1 is not connected."""
    if keys is None:
        keys = [0] * len(values)
    assert len(keys) == len(values)

    # ungrouped
    if groups == 0:
        counted = [value for value, key in zip(values, keys)
                   if value is not None and key is not None]
        total = sum(as_signed(value) for value in counted)
        words = [len(counted), 0, total, total >> 32, toward_zero(total, len(counted)), 0]
        words += extremes(counted, word2)
        return pack(words), len(counted)

    # grouped, row by row
    members = [[] for _ in range(groups)]
    sums = [0] * groups
    for value, key in zip(values, keys):
        if key is None:
            continue
        if key & 0xFFFF_FFFF >= groups:
            raise Failure(GROUP_RANGE)
        if value is None:
            continue
        members[key].append(value)
        sums[key] += as_signed(value)
        if not -(1 << 47) <= sums[key] < 1 << 47:
            raise Failure(OVERFLOW)

    words = []
    for group in range(groups):
        total, count = sums[group], len(members[group])
        words += [count, total, total >> 32, toward_zero(total, count)]
        if word2 & REQUEST:
            words += [0, 0] + extremes(members[group], word2)
    return pack(words), sum(len(group) for group in members)


def block_size(groups, word2):
    if groups == 0:
        return 32
    return (32 if word2 & REQUEST else 16) * groups


# -----------------------------------------------------------------------------
# Jobs
# -----------------------------------------------------------------------------

def config(groups, word2):
    return [groups, word2]


def aggregate(groups, word2, source0=column(0), source1=None):
    if source1 is None:
        source1 = column(1) if groups else NONE
    return (AGGREGATION, source0, source1, config(groups, word2))


def masked(column_number, flags_column):
    """Selection passing a column where the flags column holds 1."""
    return (SELECTION, column(column_number), column(flags_column),
            selection_config(EQ, OPERAND_B, 1))


MARGIN = 64


def finish(specs, rows, columns, block, count, rows_in=None, **arguments):
    """Run a job that must complete and check every byte it may write."""
    outcome = run(encode(specs), rows=rows, columns=columns, output_span=MARGIN,
                  result_span=len(block) + MARGIN, tag=0x0042, **arguments)
    status = outcome.status
    check_status_layout(status)
    assert (status.error, status.rows_in, status.rows_out) == \
        (OK, rows if rows_in is None else rows_in, count)
    assert status.sequence == 0x1234_5678 and status.tag == 0x0042
    memory = outcome.memory
    assert memory.read(RESULT_ADDRESS, len(block)) == block
    assert memory.read(RESULT_ADDRESS + len(block), MARGIN) == bytes([FILL]) * MARGIN
    assert memory.read(OUTPUT_ADDRESS, MARGIN) == bytes([FILL]) * MARGIN
    return outcome


def fail(specs, rows, columns, code, span, **arguments):
    """Run a job that must end with code, leaving the result area alone."""
    outcome = run(encode(specs), rows=rows, columns=columns, output_span=MARGIN,
                  result_span=span + MARGIN, **arguments)
    status = outcome.status
    check_status_layout(status)
    assert (status.error, status.rows_in, status.rows_out) == (code, 0, 0)
    assert status.sequence == 0x1234_5678 and status.tag == 0xBEEF
    memory = outcome.memory
    assert memory.read(RESULT_ADDRESS, span + MARGIN) == bytes([FILL]) * (span + MARGIN)
    assert memory.read(OUTPUT_ADDRESS, MARGIN) == bytes([FILL]) * MARGIN
    return outcome


def ungrouped(values, word2):
    block, count = expected(0, word2, values)
    outcome = finish([aggregate(0, word2)], len(values), [values], block, count)
    return unpack(outcome.memory.read(RESULT_ADDRESS, 32)), outcome


def grouped(groups, word2, values, ids):
    block, count = expected(groups, word2, values, ids)
    outcome = finish([aggregate(groups, word2)], len(values), [values, ids], block, count)
    return unpack(outcome.memory.read(RESULT_ADDRESS, block_size(groups, word2))), outcome


# -----------------------------------------------------------------------------
# Corner values, ungrouped
# -----------------------------------------------------------------------------

def test_corners_signed():
    words, _ = ungrouped(CORNERS, SIGNED_EXTREMES)
    assert words[6:] == [0x8000_0000, 0x7FFF_FFFF]


def test_corners_unsigned():
    words, _ = ungrouped(CORNERS, UNSIGNED_EXTREMES)
    assert words[6:] == [0, 0xFFFF_FFFF]


VALUE_SETS = {
    "minimum alone": [INT32_MIN],
    "maximum alone": [INT32_MAX],
    "zero alone": [0],
    "all ones alone": [0xFFFF_FFFF],
    "minus one and zero": [-1, 0],
    "both signed ends": [INT32_MAX, INT32_MIN],
    "zero and all ones": [0xFFFF_FFFF, 0],
    "signed ends and zero": [0, INT32_MIN, INT32_MAX],
    "unsigned middle": [0x7FFF_FFFF, 0x8000_0000, 0x8000_0001, 0x7FFF_FFFE],
    "minus one and one": [1, -1],
    "all corners twice": CORNERS + CORNERS[::-1],
}

# hand results (signed minimum, signed maximum, unsigned minimum, unsigned maximum)
HAND = {
    "minimum alone": (0x8000_0000, 0x8000_0000, 0x8000_0000, 0x8000_0000),
    "maximum alone": (0x7FFF_FFFF, 0x7FFF_FFFF, 0x7FFF_FFFF, 0x7FFF_FFFF),
    "zero alone": (0, 0, 0, 0),
    "all ones alone": (0xFFFF_FFFF, 0xFFFF_FFFF, 0xFFFF_FFFF, 0xFFFF_FFFF),
    "minus one and zero": (0xFFFF_FFFF, 0, 0, 0xFFFF_FFFF),
    "both signed ends": (0x8000_0000, 0x7FFF_FFFF, 0x7FFF_FFFF, 0x8000_0000),
    "zero and all ones": (0xFFFF_FFFF, 0, 0, 0xFFFF_FFFF),
    "signed ends and zero": (0x8000_0000, 0x7FFF_FFFF, 0, 0x8000_0000),
    "unsigned middle": (0x8000_0000, 0x7FFF_FFFF, 0x7FFF_FFFE, 0x8000_0001),
    "minus one and one": (0xFFFF_FFFF, 1, 1, 0xFFFF_FFFF),
    "all corners twice": (0x8000_0000, 0x7FFF_FFFF, 0, 0xFFFF_FFFF),
}


@pytest.mark.parametrize("name", VALUE_SETS)
@pytest.mark.parametrize("word2", ORDERS)
def test_value_sets_ungrouped(name, word2):
    words, _ = ungrouped(VALUE_SETS[name], word2)
    hand = HAND[name][2:] if word2 & UNSIGNED else HAND[name][:2]
    assert tuple(words[6:]) == hand


@pytest.mark.parametrize("name", VALUE_SETS)
@pytest.mark.parametrize("word2", ORDERS)
def test_value_sets_grouped(name, word2):
    # every value in group 1 of 3, so groups 0 and 2 stay empty
    values = VALUE_SETS[name]
    words, _ = grouped(3, word2, values, [1] * len(values))
    hand = HAND[name][2:] if word2 & UNSIGNED else HAND[name][:2]
    assert tuple(words[14:16]) == hand
    assert words[:8] == [0] * 8 and words[16:] == [0] * 8


def test_sum_and_average_unchanged_by_request():
    values = CORNERS + [12345, -678]
    plain, _ = ungrouped(values, 0)
    for word2 in ORDERS:
        words, _ = ungrouped(values, word2)
        assert words[:6] == plain[:6]
    assert plain[6:] == [0, 0]


# -----------------------------------------------------------------------------
# Order bit without the request
# -----------------------------------------------------------------------------

def test_order_bit_alone_ungrouped():
    values = [5, -9, INT32_MAX]
    first, plain = ungrouped(values, 0)
    second, alone = ungrouped(values, UNSIGNED)
    assert first == second == [3, 0, INT32_MAX - 4, 0, (INT32_MAX - 4) // 3, 0, 0, 0]
    assert plain.status.words == alone.status.words


def test_order_bit_alone_grouped():
    values = [5, -9, INT32_MAX, 0xFFFF_FFFF]
    ids = [0, 2, 2, 0]
    first, plain = grouped(3, 0, values, ids)
    second, alone = grouped(3, UNSIGNED, values, ids)
    assert first == second
    assert len(first) == 12
    assert plain.status.words == alone.status.words


# -----------------------------------------------------------------------------
# Equal rows, one row, no counted row
# -----------------------------------------------------------------------------

@pytest.mark.parametrize("value", CORNERS + [7])
@pytest.mark.parametrize("word2", ORDERS)
def test_all_rows_equal(value, word2):
    words, _ = ungrouped([value] * 9, word2)
    assert words[6:] == [value & WORD_MASK] * 2
    words, _ = grouped(2, word2, [value] * 9, [1] * 9)
    total = 9 * as_signed(value)
    assert words[8:] == [9, total & WORD_MASK, total >> 32 & WORD_MASK, value & WORD_MASK,
                         0, 0, value & WORD_MASK, value & WORD_MASK]


@pytest.mark.parametrize("value", CORNERS)
@pytest.mark.parametrize("word2", ORDERS)
def test_one_row(value, word2):
    words, outcome = ungrouped([value], word2)
    assert words[0] == 1 and words[6:] == [value & WORD_MASK] * 2
    assert outcome.status.rows_out == 1
    words, outcome = grouped(4, word2, [value], [2])
    assert words[16:24] == [1, value & WORD_MASK, WORD_MASK if as_signed(value) < 0 else 0,
                            value & WORD_MASK, 0, 0, value & WORD_MASK, value & WORD_MASK]
    assert words[:16] == [0] * 16 and words[24:] == [0] * 8


@pytest.mark.parametrize("word2", ORDERS)
def test_no_row_ungrouped(word2):
    words, outcome = ungrouped([], word2)
    assert words == [0] * 8
    assert (outcome.status.rows_in, outcome.status.rows_out) == (0, 0)


@pytest.mark.parametrize("word2", ORDERS)
def test_every_row_masked_ungrouped(word2):
    values = [INT32_MIN, -1, INT32_MAX, 3]
    flags = [0, 0, 0, 0]
    specs = [masked(1, 2), aggregate(0, word2, column(0), stage_output(0))]
    block, count = expected(0, word2, values, [None] * 4)
    assert count == 0 and unpack(block) == [0] * 8
    finish(specs, 4, [values, flags, flags], block, count)


@pytest.mark.parametrize("word2", ORDERS)
def test_empty_groups(word2):
    values = [-4, 0xFFFF_FFFF, 8, INT32_MIN]
    ids = [3, 3, 1, 3]
    words, outcome = grouped(5, word2, values, ids)
    for group in (0, 2, 4):
        assert words[8 * group:8 * group + 8] == [0] * 8
    assert outcome.status.rows_out == 4


@pytest.mark.parametrize("word2", ORDERS)
def test_grouped_no_counted_row(word2):
    # every group slot invalid, so every group is empty and no id is checked
    values = [INT32_MIN, INT32_MAX, -1]
    ids = [0, 1, 600]
    flags = [0, 0, 0]
    specs = [masked(1, 2), aggregate(2, word2, column(0), stage_output(0))]
    block, count = expected(2, word2, values, [None] * 3)
    assert unpack(block) == [0] * 16
    finish(specs, 3, [values, ids, flags], block, count)


# -----------------------------------------------------------------------------
# Row masks and invalid slots
# -----------------------------------------------------------------------------

@pytest.mark.parametrize("word2", ALL_WORD2)
def test_ungrouped_port_1_mask(word2):
    # the masked rows hold the extremes of both orders
    values = [INT32_MIN, 10, 0xFFFF_FFFF, -20, INT32_MAX, 0, 30]
    flags = [0, 1, 0, 1, 0, 0, 1]
    keys = [flag if flag else None for flag in flags]
    block, count = expected(0, word2, values, keys)
    specs = [masked(1, 1), aggregate(0, word2, column(0), stage_output(0))]
    outcome = finish(specs, 7, [values, flags], block, count)
    words = unpack(outcome.memory.read(RESULT_ADDRESS, 32))
    assert words[0] == 3 and outcome.status.rows_out == 3
    if word2 == SIGNED_EXTREMES:
        assert words[6:] == [(-20) & WORD_MASK, 30]
    if word2 == UNSIGNED_EXTREMES:
        assert words[6:] == [10, (-20) & WORD_MASK]


@pytest.mark.parametrize("word2", ORDERS)
def test_value_slot_invalid_group_valid(word2):
    values = [INT32_MIN, 4, INT32_MAX, -4, 0, 9]
    ids = [0, 0, 1, 1, 1, 0]
    flags = [0, 1, 0, 1, 1, 1]
    slots = [value if flag else None for value, flag in zip(values, flags)]
    block, count = expected(2, word2, slots, ids)
    specs = [masked(0, 2), aggregate(2, word2, stage_output(0), column(1))]
    outcome = finish(specs, 6, [values, ids, flags], block, count)
    words = unpack(outcome.memory.read(RESULT_ADDRESS, 64))
    assert outcome.status.rows_out == 4
    if word2 == SIGNED_EXTREMES:
        assert words[6:8] == [4, 9] and words[14:16] == [(-4) & WORD_MASK, 0]
    else:
        assert words[6:8] == [4, 9] and words[14:16] == [0, (-4) & WORD_MASK]


@pytest.mark.parametrize("word2", ORDERS)
def test_group_slot_invalid_value_valid(word2):
    # the invalid group slots hold ids 7 and 600, which are not checked
    values = [INT32_MIN, 4, INT32_MAX, -4, 0, 9]
    ids = [7, 0, 600, 1, 1, 0]
    flags = [0, 1, 0, 1, 1, 1]
    keys = [key if flag else None for key, flag in zip(ids, flags)]
    block, count = expected(2, word2, values, keys)
    specs = [masked(1, 2), aggregate(2, word2, column(0), stage_output(0))]
    outcome = finish(specs, 6, [values, ids, flags], block, count)
    assert outcome.status.rows_out == 4
    assert unpack(outcome.memory.read(RESULT_ADDRESS, 8)) == [2, 13]


# -----------------------------------------------------------------------------
# GROUP_RANGE, OVERFLOW and STREAM_MISMATCH
# -----------------------------------------------------------------------------

@pytest.mark.parametrize("word2", ORDERS)
@pytest.mark.parametrize("bad", [4, 512, 0xFFFF_FFFF])
def test_group_range_after_partial_update(word2, bad):
    values = [INT32_MIN, INT32_MAX, 3, -1, 9, 10]
    ids = [0, 1, 2, 3, bad, 0]
    with pytest.raises(Failure) as found:
        expected(4, word2, values, ids)
    assert found.value.code == GROUP_RANGE
    fail([aggregate(4, word2)], 6, [values, ids], GROUP_RANGE, 32 * 4)


@pytest.mark.parametrize("word2", ORDERS)
def test_group_range_with_value_slot_invalid(word2):
    values = [5, 6, 7, 8]
    ids = [1, 0, 9, 1]
    flags = [1, 1, 0, 1]
    slots = [value if flag else None for value, flag in zip(values, flags)]
    with pytest.raises(Failure) as found:
        expected(2, word2, slots, ids)
    assert found.value.code == GROUP_RANGE
    specs = [masked(0, 2), aggregate(2, word2, stage_output(0), column(1))]
    fail(specs, 4, [values, ids, flags], GROUP_RANGE, 64)


EDGE = 1 << 16


def overflow_rows(last):
    # group 1 is updated first, then 2^16 (2^31 - 1) + last lands in group 0
    values = [-3, 100, INT32_MIN] + [INT32_MAX] * EDGE + [last]
    ids = [1, 1, 1] + [0] * EDGE + [0]
    return values, ids


@pytest.mark.parametrize("word2", ORDERS)
def test_overflow_after_partial_update(word2):
    values, ids = overflow_rows(EDGE)
    with pytest.raises(Failure) as found:
        expected(2, word2, values, ids)
    assert found.value.code == OVERFLOW
    fail([aggregate(2, word2)], len(values), [values, ids], OVERFLOW, 64)


@pytest.mark.parametrize("word2", ORDERS)
def test_overflow_edge_completes(word2):
    # 2^16 (2^31 - 1) + 2^16 - 1 is 2^47 - 1, the largest 48-bit sum
    values, ids = overflow_rows(EDGE - 1)
    words, outcome = grouped(2, word2, values, ids)
    assert words[:4] == [EDGE + 1, WORD_MASK, (1 << 15) - 1, (((1 << 47) - 1) // (EDGE + 1))]
    assert words[6:8] == [EDGE - 1, INT32_MAX]
    assert outcome.status.rows_out == EDGE + 4


@pytest.mark.parametrize("word2", ORDERS)
def test_ungrouped_does_not_overflow(word2):
    values, _ = overflow_rows(EDGE)
    words, outcome = ungrouped(values, word2)
    assert words[0] == EDGE + 4
    if word2 == SIGNED_EXTREMES:
        assert words[6:] == [0x8000_0000, INT32_MAX]
    else:
        assert words[6:] == [100, (-3) & WORD_MASK]


def matcher_then_aggregate(strings, groups, word2, keys):
    area = string_area(strings)
    source1 = NONE if keys is None else column(1)
    specs = [(REGULAR_EXPRESSION, column(0), NONE, regex_config(len(area))),
             (AGGREGATION, stage_output(0), source1, config(groups, word2))]
    return specs, area


@pytest.mark.parametrize("word2", ORDERS)
def test_matcher_results_both_orders(word2):
    # match results carry the flag in bit 31, so the two orders disagree
    strings = [b"a", b"b", b"ba", b"", b"xxa"]
    results = [0x8000_0001, 0, 0x8000_0002, 0, 0x8000_0003]
    specs, area = matcher_then_aggregate(strings, 0, word2, None)
    block, count = expected(0, word2, results)
    outcome = finish(specs, 0, [], block, count, rows_in=5, strings=area,
                     pattern=compiled("a"))
    words = unpack(outcome.memory.read(RESULT_ADDRESS, 32))
    if word2 == SIGNED_EXTREMES:
        assert words[6:] == [0x8000_0001, 0]
    else:
        assert words[6:] == [0, 0x8000_0003]


@pytest.mark.parametrize("word2", ORDERS)
def test_stream_mismatch_grouped(word2):
    # five strings take three words, four ids two, and words 0 and 1 count
    specs, area = matcher_then_aggregate([b"a", b"b", b"ab", b"c", b"a"], 2, word2, True)
    fail(specs, 4, [None, [0, 1, 0, 1]], STREAM_MISMATCH, 64, strings=area,
         pattern=compiled("a"))


@pytest.mark.parametrize("word2", ORDERS)
def test_stream_mismatch_ungrouped_mask(word2):
    # three strings take two words, a mask of six rows three
    specs, area = matcher_then_aggregate([b"a", b"b", b"ab"], 0, word2, True)
    fail(specs, 6, [None, [1] * 6], STREAM_MISMATCH, 32, strings=area,
         pattern=compiled("a"))


@pytest.mark.parametrize("word2", ORDERS)
def test_stream_mismatch_wins_over_group_range(word2):
    specs, area = matcher_then_aggregate([b"a", b"b", b"ab"], 2, word2, True)
    fail(specs, 2, [None, [5, 0]], STREAM_MISMATCH, 64, strings=area,
         pattern=compiled("a"))


# -----------------------------------------------------------------------------
# Result block layout
# -----------------------------------------------------------------------------

def test_ungrouped_block_bytes():
    # count 3, sum 2^31 - 6, average 715827880, minimum -8, maximum 2^31 - 1
    _, outcome = ungrouped([3, -8, INT32_MAX], SIGNED_EXTREMES)
    assert outcome.memory.read(RESULT_ADDRESS, 32 + MARGIN) == bytes.fromhex(
        "03000000" "00000000" "faffff7f" "00000000"
        "a8aaaa2a" "00000000" "f8ffffff" "ffffff7f") + bytes([FILL]) * MARGIN


def test_ungrouped_negative_sum_bytes():
    # count 2, sum -2^32 + 1, average -2^31 + 1 after truncation, unsigned order
    _, outcome = ungrouped([INT32_MIN, INT32_MIN + 1], UNSIGNED_EXTREMES)
    assert outcome.memory.read(RESULT_ADDRESS, 32) == bytes.fromhex(
        "02000000" "00000000" "01000000" "ffffffff"
        "01000080" "00000000" "00000080" "01000080")


def test_grouped_block_bytes():
    # group 0: 4; group 1: -5 and -9, sum -14 and average -7; group 2 empty
    _, outcome = grouped(3, SIGNED_EXTREMES, [-5, 4, -9], [1, 0, 1])
    assert outcome.memory.read(RESULT_ADDRESS, 96 + MARGIN) == bytes.fromhex(
        "01000000" "04000000" "00000000" "04000000"
        "00000000" "00000000" "04000000" "04000000"
        "02000000" "f2ffffff" "ffffffff" "f9ffffff"
        "00000000" "00000000" "f7ffffff" "fbffffff"
        "00000000" "00000000" "00000000" "00000000"
        "00000000" "00000000" "00000000" "00000000") + bytes([FILL]) * MARGIN


@pytest.mark.parametrize("groups", [1, 2, 7])
@pytest.mark.parametrize("word2", ORDERS)
def test_grouped_block_size_and_zero_words(groups, word2):
    generator = random.Random(groups)
    values = [generator.choice(CORNERS + [generator.randint(INT32_MIN, INT32_MAX)])
              for _ in range(40)]
    ids = [generator.randrange(groups) for _ in range(40)]
    memory = Memory()
    memory.write(RESULT_ADDRESS - MARGIN, bytes([FILL]) * MARGIN)
    block, count = expected(groups, word2, values, ids)
    assert len(block) == 32 * groups
    outcome = finish([aggregate(groups, word2)], 40, [values, ids], block, count,
                     memory=memory)
    words = unpack(outcome.memory.read(RESULT_ADDRESS, 32 * groups))
    for group in range(groups):
        assert words[8 * group + 4:8 * group + 6] == [0, 0]
    assert outcome.memory.read(RESULT_ADDRESS - MARGIN, MARGIN) == bytes([FILL]) * MARGIN


# -----------------------------------------------------------------------------
# ADDRESS_RANGE on the result area
# -----------------------------------------------------------------------------

def placed_result(groups, word2, result, rows=3):
    values = [INT32_MIN, 2, INT32_MAX][:rows]
    ids = [groups - 1, 0, groups - 1][:rows]
    memory = Memory()
    span = min(32 * groups + MARGIN, ADDRESS_LIMIT - result) if result < ADDRESS_LIMIT else 0
    if span > 0:
        memory.write(result, bytes([FILL]) * span)
    source1 = column(1) if groups else NONE
    specs = [(AGGREGATION, column(0), source1, config(groups, word2))]
    outcome = run(encode(specs), rows=rows, columns=[values, ids], memory=memory,
                  header_words=header(1, rows, result=result))
    return outcome, values, ids, span


@pytest.mark.parametrize("groups", [1, 3, 512])
@pytest.mark.parametrize("word2", ORDERS)
def test_result_area_fits_at_limit(groups, word2):
    result = ADDRESS_LIMIT - 32 * groups
    outcome, values, ids, span = placed_result(groups, word2, result)
    block, count = expected(groups, word2, values, ids)
    check_status_layout(outcome.status)
    assert (outcome.status.error, outcome.status.rows_out) == (OK, count)
    assert outcome.memory.read(result, span) == block


@pytest.mark.parametrize("groups", [1, 3, 512])
@pytest.mark.parametrize("word2", ORDERS)
def test_result_area_one_burst_beyond(groups, word2):
    result = ADDRESS_LIMIT - 32 * groups + 32
    outcome, _, _, span = placed_result(groups, word2, result)
    check_status_layout(outcome.status)
    assert (outcome.status.error, outcome.status.rows_in, outcome.status.rows_out) == \
        (ADDRESS_RANGE, 0, 0)
    assert outcome.memory.read(result, span) == bytes([FILL]) * span


@pytest.mark.parametrize("groups", [2, 512])
def test_result_area_counts_32_bytes_per_group(groups):
    # 16 G bytes fit below the limit here and 32 G bytes do not
    result = ADDRESS_LIMIT - 16 * groups
    for word2, code in [(0, OK), (UNSIGNED, OK), (SIGNED_EXTREMES, ADDRESS_RANGE),
                        (UNSIGNED_EXTREMES, ADDRESS_RANGE)]:
        outcome, values, ids, span = placed_result(groups, word2, result)
        assert outcome.status.error == code
        if code == OK:
            block, _ = expected(groups, word2, values, ids)
            assert outcome.memory.read(result, span) == block


def test_result_byte_past_aligned_limit():
    # one byte later is no longer a burst address, which alignment reports first
    outcome, _, _, _ = placed_result(4, SIGNED_EXTREMES, ADDRESS_LIMIT - 128 + 1)
    assert outcome.status.error == BAD_ARGUMENT


@pytest.mark.parametrize("word2", ORDERS)
def test_ungrouped_result_area_is_one_burst(word2):
    outcome, _, _, _ = placed_result(0, word2, ADDRESS_LIMIT - 32)
    assert outcome.status.error == OK
    outcome, _, _, _ = placed_result(0, word2, ADDRESS_LIMIT)
    assert outcome.status.error == ADDRESS_RANGE


# -----------------------------------------------------------------------------
# Release 1.0 jobs
# -----------------------------------------------------------------------------

def release_block(groups, values, ids=None):
    """Result block by the rules before minimum and maximum."""
    if groups == 0:
        total = sum(as_signed(value) for value in values)
        return pack([len(values), 0, total, total >> 32, toward_zero(total, len(values)),
                     0, 0, 0])
    words = []
    for group in range(groups):
        members = [as_signed(value) for value, key in zip(values, ids) if key == group]
        total = sum(members)
        words += [len(members), total, total >> 32, toward_zero(total, len(members))]
    return pack(words)


def test_release_job_ungrouped():
    values = CORNERS + [77, -300]
    block = release_block(0, values)
    assert unpack(block)[5:] == [0, 0, 0]
    finish([aggregate(0, 0)], len(values), [values], block, len(values))


@pytest.mark.parametrize("groups", [1, 3, 512])
def test_release_job_grouped(groups):
    generator = random.Random(100 + groups)
    values = [generator.choice(CORNERS + [generator.randint(-5000, 5000)]) for _ in range(90)]
    ids = [generator.randrange(groups) for _ in range(90)]
    block = release_block(groups, values, ids)
    assert len(block) == 16 * groups
    finish([aggregate(groups, 0)], 90, [values, ids], block, 90)


# -----------------------------------------------------------------------------
# Pipeline
# -----------------------------------------------------------------------------

def multiply_add_row(a, b, c, shift, x, y):
    total = as_signed(a) * as_signed(x) + as_signed(b) * as_signed(y) + as_signed(c)
    return max(INT32_MIN, min(INT32_MAX, total >> shift)) & WORD_MASK


@pytest.mark.parametrize("groups", [0, 4])
@pytest.mark.parametrize("word2", ORDERS)
def test_selection_multiply_add_aggregation(groups, word2):
    # x at either end saturates the result at that end
    generator = random.Random(7 + groups + word2)
    rows = 61
    x = [generator.choice([INT32_MIN, INT32_MAX, -1, 0, generator.randint(-99, 99)])
         for _ in range(rows)]
    y = [generator.randint(INT32_MIN, INT32_MAX) for _ in range(rows)]
    flags = [generator.randint(-3, 3) for _ in range(rows)]
    ids = [generator.randrange(4) for _ in range(rows)]
    a, b, c, shift = 0x0001_0000, 3, -17, 2
    specs = [
        (SELECTION, column(0), column(2), selection_config(GT, OPERAND_B, 0)),
        (MULTIPLY_ADD, stage_output(0), column(1), multiply_add_config(a, b, c, shift)),
        (AGGREGATION, stage_output(1), column(3) if groups else NONE, config(groups, word2)),
    ]
    slots = [multiply_add_row(a, b, c, shift, x[row], y[row]) if flags[row] > 0 else None
             for row in range(rows)]
    block, count = expected(groups, word2, slots, ids if groups else None)
    assert INT32_MAX in slots and INT32_MIN & WORD_MASK in slots
    finish(specs, rows, [x, y, flags, ids], block, count)


# -----------------------------------------------------------------------------
# 512 groups
# -----------------------------------------------------------------------------

@pytest.mark.parametrize("word2", ORDERS)
def test_512_groups(word2):
    generator = random.Random(512 + word2)
    rows = 1201
    values = [generator.choice(CORNERS + [generator.randint(INT32_MIN, INT32_MAX)])
              for _ in range(rows)]
    ids = [generator.randrange(0, 512, 2) for _ in range(rows)]
    ids[-1] = 511
    words, outcome = grouped(512, word2, values, ids)
    assert len(words) == 8 * 512
    assert words[8 * 1:8 * 2] == [0] * 8
    assert words[8 * 511] == 1 and words[8 * 511 + 6:] == [values[-1] & WORD_MASK] * 2
    assert outcome.status.rows_out == rows


# -----------------------------------------------------------------------------
# Rows out
# -----------------------------------------------------------------------------

@pytest.mark.parametrize("word2", ALL_WORD2)
def test_rows_out(word2):
    values = [1, 2, 3, 4, 5, 6, 7]
    ids = [0, 1, 0, 1, 0, 1, 0]
    value_flags = [1, 1, 0, 1, 1, 0, 1]
    group_flags = [1, 0, 1, 1, 1, 1, 1]
    specs = [masked(0, 2), masked(1, 3),
             aggregate(2, word2, stage_output(0), stage_output(1))]
    slots = [value if flag else None for value, flag in zip(values, value_flags)]
    keys = [key if flag else None for key, flag in zip(ids, group_flags)]
    block, count = expected(2, word2, slots, keys)
    assert count == 4
    outcome = finish(specs, 7, [values, ids, value_flags, group_flags], block, count)
    assert (outcome.status.rows_in, outcome.status.rows_out) == (7, 4)


# -----------------------------------------------------------------------------
# Random jobs
# -----------------------------------------------------------------------------

def test_random_extremes():
    generator = random.Random(97)
    for _ in range(80):
        rows = generator.choice([0, 1, 2, 3, 8, 33, 100])
        groups = generator.choice([0, 0, 1, 2, 5, 512])
        word2 = generator.choice(ALL_WORD2)
        shape = generator.choice(["plain", "value mask", "key mask"])
        values = [generator.choice(CORNERS + [1, generator.randint(INT32_MIN, INT32_MAX)])
                  for _ in range(rows)]
        ids = [generator.randrange(max(groups, 1)) for _ in range(rows)]
        flags = [generator.randint(0, 1) for _ in range(rows)]
        value_slots = list(values)
        keys = list(ids) if groups else None
        if shape == "plain":
            specs = [aggregate(groups, word2)]
        elif shape == "value mask":
            specs = [masked(0, 2), aggregate(groups, word2, stage_output(0),
                                             column(1) if groups else NONE)]
            value_slots = [value if flag else None for value, flag in zip(values, flags)]
        else:
            specs = [masked(1, 2), aggregate(groups, word2, column(0), stage_output(0))]
            keys = [key if flag else None for key, flag in zip(ids, flags)]
        block, count = expected(groups, word2, value_slots, keys)
        finish(specs, rows, [values, ids, flags], block, count)
