# =============================================================================
# test_regex_jobs.py  Matcher stages on string columns
# =============================================================================

import random

from reference import *

MATCH = 1 << 31

# "\0IT\0GB\0" ends three strings in the second 8-byte word, and the fourth
# word ends three more
FRUIT = [b"applepie", b"IT", b"GB", b"kiwi", b"fig", b"", b"lime", b"", b"kiwi2"]
FRUIT_RESULTS = [MATCH | 7, 0, 0, MATCH | 2, MATCH | 2, 0, MATCH | 2, 0, MATCH | 2]


def matcher(area, clear=0):
    return (REGULAR_EXPRESSION, column(0), NONE, regex_config(len(area), clear))


def test_results_in_string_order():
    area = string_area(FRUIT)
    assert area[8:15] == b"\0IT\0GB\0" and area[24:32].count(b"\0") == 3
    outcome = check_job([matcher(area)], area=area, pattern="i")
    assert outcome.output(9) == FRUIT_RESULTS
    assert (outcome.status.rows_in, outcome.status.rows_out) == (9, 9)


def test_many_strings_end_in_one_word():
    strings = [b"a", b"b", b"a", b"", b"a", b"", b"", b"ba", b"", b"", b"", b"", b"", b"", b"a"]
    area = string_area(strings)
    assert area[:8].count(b"\0") == 4 and area[8:16].count(b"\0") == 6
    outcome = check_job([matcher(area)], area=area, pattern="a")
    expected = [MATCH | 1 if text == b"a" else MATCH | 2 if text == b"ba" else 0
                for text in strings]
    assert outcome.output(len(strings)) == expected


def test_empty_strings():
    area = b"\0\0\0"
    outcome = check_job([matcher(area)], area=area, pattern="z*")
    assert outcome.output(3) == [MATCH] * 3
    outcome = check_job([matcher(area)], area=area, pattern="z")
    assert outcome.output(3) == [0] * 3
    outcome = check_job([matcher(area, clear=1)], area=area, pattern="z")
    assert (outcome.status.rows_in, outcome.status.rows_out) == (3, 0)


def test_nullable_pattern_at_end_matches_every_string():
    strings = [b"", b"b", b"ab", b"ba", b"aa", b"xyz", b"a", b"bb", b"bab"]
    area = string_area(strings)
    expected = [MATCH | len(text) for text in strings]
    outcome = check_job([matcher(area)], area=area, pattern="[a]*$")
    assert outcome.output(9) == expected
    outcome = check_job([matcher(area, clear=1)], area=area, pattern="[a]*$")
    assert outcome.output(9) == expected
    assert (outcome.status.rows_in, outcome.status.rows_out) == (9, 9)

    # with both anchors only "", "aa" and "a" match
    outcome = check_job([matcher(area, clear=1)], area=area, pattern="^[a]*$")
    assert outcome.output(3) == [MATCH | 0, MATCH | 2, MATCH | 1]
    assert (outcome.status.rows_in, outcome.status.rows_out) == (9, 3)


def test_bytes_after_last_nul_ignored():
    area = b"ab\0cd\0efg"
    outcome = check_job([matcher(area)], area=area, pattern="g|b")
    assert outcome.output(2) == [MATCH | 2, 0]
    assert outcome.status.rows_in == 2


def test_area_without_strings():
    area = b"xyz"
    outcome = check_job([matcher(area)], area=area, pattern="x")
    assert (outcome.status.rows_in, outcome.status.rows_out) == (0, 0)


def test_clear_drops_non_matching_strings():
    area = string_area(FRUIT)
    outcome = check_job([matcher(area, clear=1)], area=area, pattern="i")
    assert outcome.output(5) == [MATCH | 7] + [MATCH | 2] * 4
    assert (outcome.status.rows_in, outcome.status.rows_out) == (9, 5)


# -----------------------------------------------------------------------------
# Matcher feeding later stages
# -----------------------------------------------------------------------------

def test_count_of_matches():
    area = string_area(FRUIT)
    specs = [matcher(area, clear=1), (AGGREGATION, stage_output(0), NONE, aggregation_config(0))]
    outcome = check_job(specs, area=area, pattern="i")
    words = unpack(outcome.memory.read(RESULT_ADDRESS, 32))
    # results are summed as signed values, so each match adds end - 2^31
    total = 7 - (1 << 31) + 4 * (2 - (1 << 31))
    assert words[0] == 5
    assert words[2:4] == [total & WORD_MASK, total >> 32 & WORD_MASK]
    assert (outcome.status.rows_in, outcome.status.rows_out) == (9, 5)


def test_count_without_clear_counts_strings():
    area = string_area(FRUIT)
    specs = [matcher(area), (AGGREGATION, stage_output(0), NONE, aggregation_config(0))]
    outcome = check_job(specs, area=area, pattern="i")
    assert unpack(outcome.memory.read(RESULT_ADDRESS, 4)) == [9]


def test_join_with_id_column():
    area = string_area(FRUIT)
    ids = [100 + number for number in range(len(FRUIT))]
    specs = [
        matcher(area, clear=1),
        (SELECTION, column(1), stage_output(0), selection_config(output=OUTPUT_A)),
    ]
    outcome = check_job(specs, rows=len(FRUIT), columns=[None, ids], area=area, pattern="i")
    assert outcome.output(5) == [100, 103, 104, 106, 108]
    assert (outcome.status.rows_in, outcome.status.rows_out) == (9, 5)


def test_join_keeps_end_positions():
    area = string_area([b"xab", b"ab", b"b", b"zzab"])
    ids = [7, 8, 9, 10]
    specs = [
        matcher(area, clear=1),
        (SELECTION, column(1), stage_output(0),
         selection_config(GE, OPERAND_B, MATCH | 3, signed=0, output=OUTPUT_A)),
    ]
    outcome = check_job(specs, rows=4, columns=[None, ids], area=area, pattern="ab")
    assert outcome.output(2) == [7, 10]


def test_random_string_columns():
    generator = random.Random(3)
    patterns = ["a", "ab*c", "^b", "c$", "(a|b)+c", "[^a]\\d", "x*", ".a", "\\w\\s"]
    alphabet = b"abc 1x"
    for _ in range(40):
        strings = [bytes(generator.choice(alphabet) for _ in range(generator.randint(0, 6)))
                   for _ in range(generator.randint(0, 20))]
        area = string_area(strings) + bytes(generator.choice(alphabet)
                                            for _ in range(generator.randint(0, 3)))
        pattern = generator.choice(patterns)
        clear = generator.randint(0, 1)
        specs = [matcher(area, clear)]
        if generator.random() < 0.5:
            ids = [generator.randint(0, 99) for _ in strings]
            specs.append((SELECTION, column(1), stage_output(0), selection_config(output=OUTPUT_A)))
            check_job(specs, rows=len(strings), columns=[None, ids], area=area, pattern=pattern)
        else:
            specs.append((AGGREGATION, stage_output(0), NONE, aggregation_config(0)))
            check_job(specs, area=area, pattern=pattern)
