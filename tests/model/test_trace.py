# =============================================================================
# test_trace.py  Trace entry decoding
# =============================================================================

import pytest

from starboard import trace

NO_STAGE = 31


def entry(event, cycle, payload):
    return event << 68 | cycle << 40 | payload


def engines_field(numbers):
    return sum(number << (19 + 5 * stage) for stage, number in enumerate(numbers))


DISPATCH = entry(1, 0x0AB_CDEF, 4 | 0xBEEF << 3 | engines_field([2, 9, 13, NO_STAGE]))
REGEX_DISPATCH = entry(1, 0, 3 | 1 << 3 | engines_field([21, NO_STAGE, NO_STAGE, NO_STAGE]))
JOB_END = entry(2, (1 << 28) - 1, 3 | 0x1234 << 3 | 8 << 19)
HANDSHAKES = entry(3, 17, 0x8001 | 0x0100 << 16)
MEMORY_REPLY = entry(4, 5, 0x1F_FFFF | 8 << 21 | 1 << 25)
CHANNEL_READ = entry(4, 6, 0x00_0040 | 3 << 21)
OVERFLOW = entry(15, 99, 0xFFFF)

CASES = [
    (DISPATCH, trace.Dispatch(0x0AB_CDEF, 4, 0xBEEF, (("sel", 2), ("mad", 5), ("agg", 3), None))),
    (REGEX_DISPATCH, trace.Dispatch(0, 3, 1, (("rex", 7), None, None, None))),
    (JOB_END, trace.JobEnd((1 << 28) - 1, 3, 0x1234, 8)),
    (HANDSHAKES, trace.Handshakes(17, 0x8001, 0x0100)),
    (MEMORY_REPLY, trace.MemoryReply(5, 0x1F_FFFF, 8, 1)),
    (CHANNEL_READ, trace.MemoryReply(6, 0x40, 3, 0)),
    (OVERFLOW, trace.Overflow(99, 0xFFFF)),
]


@pytest.mark.parametrize("value, record", CASES)
def test_decode(value, record):
    assert trace.decode(value) == record
    assert trace.encode(record) == value


@pytest.mark.parametrize("value, record", CASES)
def test_decode_response_bytes(value, record):
    data = value.to_bytes(9, "little") + bytes(7)
    assert trace.decode_bytes(data) == record


def test_engine_numbers():
    expected = ([("sel", index) for index in range(4)] + [("mad", index) for index in range(6)]
                + [("agg", index) for index in range(4)] + [("rex", index) for index in range(8)])
    for number, engine in enumerate(expected):
        assert trace.engine_name(number) == engine
        assert trace.engine_number(engine) == number
    assert trace.engine_name(NO_STAGE) is None


def test_decode_all():
    values = [value for value, _ in CASES]
    assert list(trace.decode_all(values)) == [record for _, record in CASES]


@pytest.mark.parametrize("value", [
    entry(0, 1, 0), entry(5, 1, 0), entry(14, 1, 0),
    entry(1, 1, engines_field([22, NO_STAGE, NO_STAGE, NO_STAGE])),
    entry(1, 1, engines_field([0, 30, NO_STAGE, NO_STAGE])),
])
def test_malformed_entries(value):
    with pytest.raises(trace.TraceError):
        trace.decode(value)
