# =============================================================================
# test_errors.py  Error codes, their check order and dropped jobs
# =============================================================================

import pytest

from reference import *
from starboard import placement

LIMIT = ADDRESS_LIMIT
FILTER = selection_config(GT, constant1=0)
VALUES = [1, 2, 3, 4]


def code(stages, rows=4, columns=(VALUES, VALUES, VALUES, VALUES), **arguments):
    outcome = run(stages, rows=rows, columns=columns, **arguments)
    status = outcome.status
    check_status_layout(status)
    assert status.sequence == 0x1234_5678 and status.tag == 0xBEEF
    if status.error:
        assert (status.rows_in, status.rows_out) == (0, 0)
    assert outcome.returned is not None and outcome.returned.error == status.error
    return status.error


def select(source0=column(0), source1=NONE, config=FILTER):
    return stage(SELECTION, source0, source1, config)


def regex_stage(length=8, clear=0, pattern=PATTERN_ADDRESS, source0=column(0), source1=NONE):
    return stage(REGULAR_EXPRESSION, source0, source1, regex_config(length, clear, pattern))


def oversized_block(positions=33):
    block = bytearray(compiled("a"))
    block[0] = positions
    return bytes(block)


def test_valid_job():
    assert code([select()]) == OK


# -----------------------------------------------------------------------------
# One job per code
# -----------------------------------------------------------------------------

@pytest.mark.parametrize("queue, opcode", [(0, 2), (0, 5), (1, 1), (4, 1), (2, 0), (3, 6),
                                           (0, 255), (4, 4)])
def test_bad_opcode(queue, opcode):
    assert code([select()], queue=queue, opcode=opcode) == BAD_OPCODE


BAD_ARGUMENTS = {
    "stage count 0": dict(stages=[select()], stage_count=0, queue=4),
    "stage count 5": dict(stages=[select()] * 5, stage_count=5, queue=4),
    "stage count 7": dict(stages=[select()] * 7, stage_count=7, queue=4),
    "two stages on queue 0": dict(stages=[select(), select(stage_output(0))], queue=0),
    "kind not the queue's": dict(stages=[stage(MULTIPLY_ADD, column(0))], queue=0),
    "kind 0": dict(stages=[stage(0, column(0))], queue=4),
    "kind 5": dict(stages=[stage(5, column(0))], queue=4),
    "port 0 unconnected": dict(stages=[select(NONE, column(0))]),
    "source 5": dict(stages=[select(5)]),
    "source 7": dict(stages=[select(column(0), 7)]),
    "source 12": dict(stages=[select(), select(12)], queue=4),
    "source 15": dict(stages=[select(), select(stage_output(0), 15)], queue=4),
    "own output": dict(stages=[select(stage_output(0))], queue=4),
    "later output": dict(stages=[select(stage_output(1)), select()], queue=4),
    "output not taken": dict(stages=[select(), select(column(1))], queue=4),
    "output taken twice": dict(stages=[select(), select(stage_output(0)),
                                       select(stage_output(0), stage_output(1))], queue=4),
    "aggregation not last": dict(stages=[stage(AGGREGATION, column(0), NONE, [0]),
                                         select(stage_output(0))], queue=4),
    "matcher on a stage output": dict(stages=[select(), regex_stage(source0=stage_output(0))],
                                      queue=4, pattern=compiled("a")),
    "matcher with port 1": dict(stages=[regex_stage(source1=column(1))], pattern=compiled("a")),
    "operator 8": dict(stages=[select(config=selection_config(8))]),
    "operator 15 in predicate 2": dict(stages=[select(config=selection_config(operator2=15))]),
    "operand B without port 1": dict(stages=[select(config=selection_config(LT, OPERAND_B))]),
    "operand B of predicate 2 without port 1":
        dict(stages=[select(config=selection_config(operator2=LT, operand2=OPERAND_B))]),
    "output B without port 1": dict(stages=[select(config=selection_config(output=OUTPUT_B))]),
    "output code 3": dict(stages=[select(column(0), column(1), selection_config(output=3))]),
    "shift 64": dict(stages=[stage(MULTIPLY_ADD, column(0), NONE, [1, 0, 0, 64])]),
    "shift bit 8": dict(stages=[stage(MULTIPLY_ADD, column(0), NONE, [1, 0, 0, 0x100])]),
    "513 groups": dict(stages=[stage(AGGREGATION, column(0), column(1), [513])]),
    "group bit 10": dict(stages=[stage(AGGREGATION, column(0), column(1), [1024])]),
    "groups without port 1": dict(stages=[stage(AGGREGATION, column(0), NONE, [4])]),
    "argument block not aligned": dict(stages=[select()], argument=ARGUMENT_ADDRESS + 16),
    "column not aligned": dict(stages=[select()], header_words=header(
        1, 4, columns=(COLUMN_ADDRESSES[0] + 4,))),
    "output not aligned": dict(stages=[select()], header_words=header(
        1, 4, output=OUTPUT_ADDRESS + 8)),
    "result not aligned": dict(stages=[stage(AGGREGATION, column(0), NONE, [0])],
                               header_words=header(1, 4, result=RESULT_ADDRESS + 4)),
    "pattern not aligned": dict(stages=[regex_stage(pattern=PATTERN_ADDRESS + 16)]),
}


@pytest.mark.parametrize("case", BAD_ARGUMENTS)
def test_bad_argument(case):
    arguments = dict(BAD_ARGUMENTS[case])
    stages = arguments.pop("stages")
    assert code(stages, **arguments) == BAD_ARGUMENT


IGNORED_FIELDS = {
    "unused column not aligned": dict(stages=[select()], header_words=header(
        1, 4, columns=COLUMN_ADDRESSES[:3] + (0x0040_0004,))),
    "output not aligned for aggregation": dict(
        stages=[stage(AGGREGATION, column(0), NONE, [0])],
        header_words=header(1, 4, output=OUTPUT_ADDRESS + 8)),
    "result not aligned for selection": dict(stages=[select()], header_words=header(
        1, 4, result=RESULT_ADDRESS + 4)),
    "unused areas beyond the limit": dict(stages=[select()], header_words=header(
        1, 4, columns=COLUMN_ADDRESSES[:1] + (LIMIT, LIMIT + 64, 0xFFFF_FFE0),
        result=0xFFFF_FFE0)),
    "aggregation words 2 to 7": dict(
        stages=[stage(AGGREGATION, column(0), NONE, [0, 1, 2, 3, 4, 5, 6])]),
    "selection control bits above 21": dict(
        stages=[select(config=[FILTER[0] | 0xFF00_0000] + FILTER[1:])]),
}


@pytest.mark.parametrize("case", IGNORED_FIELDS)
def test_fields_not_checked(case):
    arguments = dict(IGNORED_FIELDS[case])
    stages = arguments.pop("stages")
    assert code(stages, **arguments) == OK


def test_descriptor_reserved_words_ignored():
    memory = Memory()
    memory.write(COLUMN_ADDRESSES[0], pack(VALUES))
    memory.write(ARGUMENT_ADDRESS, header(1, 4) + select())
    job = bytearray(descriptor(7, SELECTION))
    job[16:32] = b"\xff" * 16
    job[4:8] = pack([SELECTION | 0xFF00 | 0x1234 << 16])
    returned = execute(memory, bytes(job), 0)
    status = Status(memory.read(STATUS_ADDRESS, 32))
    assert (returned.error, status.error, status.tag) == (OK, OK, 0x1234)


def in_range_header(rows=4, columns=COLUMN_ADDRESSES, output=OUTPUT_ADDRESS,
                    result=RESULT_ADDRESS):
    return header(1, rows, columns, output, result)


RANGE_CASES = [
    # name, stages, header, pattern, expected
    ("column fits exactly", [select()], in_range_header(8, (LIMIT - 32,)), OK),
    ("column one row beyond", [select()], in_range_header(9, (LIMIT - 32,)), ADDRESS_RANGE),
    ("column far beyond", [select()], in_range_header(4, (0xFFFF_FFE0,)), ADDRESS_RANGE),
    ("second column beyond", [select(column(0), column(1), selection_config())],
     in_range_header(4, (COLUMN_ADDRESSES[0], LIMIT)), ADDRESS_RANGE),
    ("output fits exactly", [select()], in_range_header(8, output=LIMIT - 32), OK),
    ("output counts 4 R", [select(config=selection_config(EQ, constant1=99))],
     in_range_header(9, output=LIMIT - 32), ADDRESS_RANGE),
    ("ungrouped result fits", [stage(AGGREGATION, column(0), NONE, [0])],
     in_range_header(result=LIMIT - 32), OK),
    ("ungrouped result beyond", [stage(AGGREGATION, column(0), NONE, [0])],
     in_range_header(result=LIMIT), ADDRESS_RANGE),
    ("grouped result fits", [stage(AGGREGATION, column(0), column(1), [4])],
     in_range_header(result=LIMIT - 64), OK),
    ("grouped result beyond", [stage(AGGREGATION, column(0), column(1), [3])],
     in_range_header(result=LIMIT - 32), ADDRESS_RANGE),
]


@pytest.mark.parametrize("name, stages, header_words, expected", RANGE_CASES,
                         ids=[case[0] for case in RANGE_CASES])
def test_address_range(name, stages, header_words, expected):
    columns = [[0, 1, 2, 3, 0, 1, 2, 3, 0]] * 2
    memory = Memory()
    for address in unpack(header_words)[4:6]:
        if address + 36 <= LIMIT:
            memory.write(address, pack(columns[0]))
    assert code(stages, columns=(), header_words=header_words, memory=memory) == expected


def test_argument_block_beyond_limit():
    assert code([select()], argument=LIMIT) == ADDRESS_RANGE
    assert code([select()], argument=0xFFFF_FFE0) == ADDRESS_RANGE


def test_stage_burst_beyond_limit():
    assert code([select()], argument=LIMIT - 32) == ADDRESS_RANGE
    assert code([select()], argument=LIMIT - 64, memory=None) == OK


def regex_job(area_address, length, output=OUTPUT_ADDRESS, pattern_address=PATTERN_ADDRESS,
              block=None):
    memory = Memory()
    if area_address + length <= LIMIT:
        memory.write(area_address, b"ab\0cd\0" + bytes(length - 6))
    if pattern_address + 1184 <= LIMIT:
        memory.write(pattern_address, block if block is not None else compiled("b"))
    header_words = header(1, 0, (area_address,), output=output)
    return code([regex_stage(length, pattern=pattern_address)], header_words=header_words,
                memory=memory, columns=())


def test_pattern_and_string_areas():
    assert regex_job(COLUMN_ADDRESSES[0], 8, pattern_address=LIMIT - 1184) == OK
    assert regex_job(COLUMN_ADDRESSES[0], 8, pattern_address=LIMIT - 1152) == ADDRESS_RANGE
    assert regex_job(LIMIT - 32, 32) == OK
    assert regex_job(LIMIT - 32, 33) == ADDRESS_RANGE


def test_matcher_output_counts_4_times_area_length():
    # two strings in 16 bytes: the output area counts 64 bytes, not 8
    assert regex_job(COLUMN_ADDRESSES[0], 8, output=LIMIT - 32) == OK
    assert regex_job(COLUMN_ADDRESSES[0], 16, output=LIMIT - 32) == ADDRESS_RANGE
    assert regex_job(COLUMN_ADDRESSES[0], 16, output=LIMIT - 64) == OK


def test_pattern_too_large():
    assert regex_job(COLUMN_ADDRESSES[0], 8, block=oversized_block(33)) == PATTERN_TOO_LARGE
    assert regex_job(COLUMN_ADDRESSES[0], 8, block=oversized_block(255)) == PATTERN_TOO_LARGE
    assert regex_job(COLUMN_ADDRESSES[0], 8, block=compiled("a" * 32)) == OK


def test_group_range_and_overflow():
    stages = [stage(AGGREGATION, column(0), column(1), [2])]
    assert code(stages, columns=[[1, 1, 1, 1], [0, 1, 2, 0]]) == GROUP_RANGE
    rows = (1 << 16) + 1
    assert code(stages, rows=rows, columns=[[INT32_MAX] * rows, [1] * rows]) == OVERFLOW


SELECTION_JOIN = [select(), select(column(1)), select(stage_output(0), stage_output(1),
                                                       selection_config())]


@pytest.fixture
def selection_join_unplaceable(monkeypatch):
    """Connection table without port 1 pipes on the selection engines."""
    for index in range(4):
        port = ("sel", index, 1)
        monkeypatch.setitem(placement.PORT_SOURCES, port, (placement.PORT_SOURCES[port][0], ()))


def test_selection_join_places():
    assert code(SELECTION_JOIN, queue=4) == OK


def test_no_placement(selection_join_unplaceable):
    assert code(SELECTION_JOIN, queue=4) == NO_PLACEMENT


def mismatch_job(strings, rows, ids_on_port=0):
    area = string_area(strings)
    ids = list(range(rows))
    join = (select(column(1), stage_output(0), selection_config()) if ids_on_port == 0
            else select(stage_output(0), column(1), selection_config()))
    return code([regex_stage(len(area)), join], rows=rows, columns=[None, ids], strings=area,
                pattern=compiled("a"), queue=4)


def test_stream_mismatch():
    assert mismatch_job([b"a"] * 5, 4) == STREAM_MISMATCH
    assert mismatch_job([b"a"] * 5, 4, ids_on_port=1) == STREAM_MISMATCH
    assert mismatch_job([b"a"] * 3, 6) == STREAM_MISMATCH
    # five strings and six rows both take three words
    assert mismatch_job([b"a"] * 5, 6) == OK
    assert mismatch_job([], 0) == OK


def grouped_after_matcher(strings, ids, groups=2):
    area = string_area(strings)
    return code([regex_stage(len(area)),
                 stage(AGGREGATION, stage_output(0), column(1), [groups])],
                rows=len(ids), columns=[None, ids], strings=area, pattern=compiled("a"), queue=4)


def test_mismatch_and_row_error_order():
    # the id column ends in word 0, which also holds a bad group id
    assert grouped_after_matcher([b"a"] * 3, [5, 0]) == STREAM_MISMATCH
    # the bad group id is in word 0, the mismatch in word 1
    assert grouped_after_matcher([b"a"] * 5, [5, 0, 0, 0]) == GROUP_RANGE
    assert grouped_after_matcher([b"a"] * 5, [0, 0, 5, 0]) == STREAM_MISMATCH


# -----------------------------------------------------------------------------
# Check order of the loaded arguments
# -----------------------------------------------------------------------------

def test_opcode_checked_first():
    assert code([select()], opcode=2, argument=ARGUMENT_ADDRESS + 4) == BAD_OPCODE
    assert code([select()], opcode=9, argument=LIMIT) == BAD_OPCODE


def test_argument_alignment_before_range():
    assert code([select()], argument=LIMIT + 16) == BAD_ARGUMENT
    assert code([select()], argument=LIMIT + 32) == ADDRESS_RANGE


def test_stage_count_before_stage_range():
    assert code([], stage_count=0, argument=LIMIT - 32, queue=4) == BAD_ARGUMENT
    assert code([select()], stage_count=2, argument=LIMIT - 32, queue=0) == BAD_ARGUMENT
    assert code([select()], stage_count=1, argument=LIMIT - 32, queue=4) == ADDRESS_RANGE


def test_stage_range_before_field_rules():
    bad_field = select(config=selection_config(9))
    assert code([bad_field, select(stage_output(0))], argument=LIMIT - 64, queue=4) \
        == ADDRESS_RANGE


def test_field_rules_before_areas():
    header_words = header(1, 4, (LIMIT,))
    assert code([select(config=selection_config(9))], header_words=header_words) == BAD_ARGUMENT
    header_words = header(1, 4, (COLUMN_ADDRESSES[0] + 4,))
    assert code([select(config=selection_config(output=OUTPUT_B))],
                header_words=header_words) == BAD_ARGUMENT


def test_areas_before_pattern_and_pattern_before_placement(selection_join_unplaceable):
    assert regex_job(COLUMN_ADDRESSES[0], 16, output=LIMIT - 32,
                     block=oversized_block()) == ADDRESS_RANGE
    memory = Memory()
    memory.write(PATTERN_ADDRESS, oversized_block())
    memory.write(COLUMN_ADDRESSES[0], b"ab\0")
    not_placeable = [select(), regex_stage(3),
                     select(stage_output(0), stage_output(1), selection_config())]
    assert code(not_placeable, memory=memory, columns=(None, None), queue=4) == PATTERN_TOO_LARGE
    memory.write(PATTERN_ADDRESS, compiled("a"))
    assert code(not_placeable, memory=memory, columns=(None, None), queue=4) == NO_PLACEMENT


# -----------------------------------------------------------------------------
# Dropped descriptors and the status word
# -----------------------------------------------------------------------------

@pytest.mark.parametrize("status", [STATUS_ADDRESS + 16, STATUS_ADDRESS + 4, LIMIT,
                                    LIMIT - 16, 0xFFFF_FFE0])
def test_bad_status_address_drops_job(status):
    outcome = run([select()], rows=4, columns=[VALUES], status=status, output_span=64)
    assert outcome.returned is None
    memory = outcome.memory
    assert memory.read(OUTPUT_ADDRESS, 64) == bytes([FILL]) * 64
    if status + 32 <= LIMIT:
        assert memory.read(status, 32) == bytes([FILL]) * 32


def test_bad_status_address_wins_over_bad_opcode():
    outcome = run([select()], rows=4, columns=[VALUES], status=STATUS_ADDRESS + 8, opcode=7)
    assert outcome.returned is None


def test_status_word_at_top_of_memory():
    outcome = run([select()], rows=4, columns=[VALUES], status=LIMIT - 32)
    check_status_layout(outcome.status)
    assert (outcome.status.error, outcome.status.rows_out) == (OK, 4)


def test_status_word_layout_and_model_encoding():
    outcome = run([select()], rows=4, columns=[VALUES], sequence=0xFEDC_BA98, tag=0xA5A5)
    status = outcome.status
    check_status_layout(status)
    assert status.words[:4] == [1, 0xFEDC_BA98, 4, 4]
    assert status.words[5] == 0xA5A5
    returned = outcome.returned
    assert (returned.done, returned.error, returned.sequence, returned.rows_in,
            returned.rows_out, returned.job_tag) == (1, 0, 0xFEDC_BA98, 4, 4, 0xA5A5)
    failed = run([select(config=selection_config(12))], rows=4, columns=[VALUES], tag=3)
    assert failed.status.words[0] == 1 | BAD_ARGUMENT << 8
    assert failed.status.words[5] == 3
