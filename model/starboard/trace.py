# =============================================================================
# trace.py  Decoding of 72-bit trace entries
# =============================================================================

from collections import namedtuple

from . import placement

ENTRY_BITS = 72
ENTRY_BYTES = 16
CYCLE_MASK = (1 << 28) - 1
NO_STAGE = 31

DISPATCH = 1
JOB_END = 2
HANDSHAKES = 3
MEMORY_REPLY = 4
OVERFLOW_MARK = 15

DISPATCHER = 8

Dispatch = namedtuple("Dispatch", "cycle queue job_tag engines")
JobEnd = namedtuple("JobEnd", "cycle queue job_tag error")
Handshakes = namedtuple("Handshakes", "cycle passed holding")
MemoryReply = namedtuple("MemoryReply", "cycle burst_address requester write")
Overflow = namedtuple("Overflow", "cycle dropped")

# engine numbering: selection 0-3, multiply-add 4-9, aggregation 10-13, matchers 14-21
ENGINES = list(placement.ENGINES)
ENGINE_NUMBER = {engine: number for number, engine in enumerate(ENGINES)}


class TraceError(ValueError):
    pass


def engine_name(number):
    """(type, index) of an engine number, or None for no stage."""
    if number == NO_STAGE:
        return None
    if number >= len(ENGINES):
        raise TraceError(f"engine number {number} is not assigned")
    return ENGINES[number]


def engine_number(engine):
    return NO_STAGE if engine is None else ENGINE_NUMBER[tuple(engine)]


def _field(value, low, width):
    return value >> low & ((1 << width) - 1)


def _require_clear(payload, used_bits, event):
    if payload >> used_bits:
        raise TraceError(f"unused payload bits set in a {event} entry: {payload:#012x}")


def decode(entry):
    """Named tuple for one 72-bit entry; TraceError for anything malformed."""
    if entry < 0 or entry >> ENTRY_BITS:
        raise TraceError(f"entry wider than {ENTRY_BITS} bits: {entry:#x}")
    event = entry >> 68
    cycle = _field(entry, 40, 28)
    payload = entry & ((1 << 40) - 1)

    if event == DISPATCH:
        _require_clear(payload, 39, "dispatch")
        engines = tuple(engine_name(_field(payload, 19 + 5 * k, 5)) for k in range(4))
        return Dispatch(cycle, _field(payload, 0, 3), _field(payload, 3, 16), engines)
    if event == JOB_END:
        _require_clear(payload, 27, "job end")
        return JobEnd(cycle, _field(payload, 0, 3), _field(payload, 3, 16), _field(payload, 19, 8))
    if event == HANDSHAKES:
        _require_clear(payload, 32, "handshake")
        return Handshakes(cycle, _field(payload, 0, 16), _field(payload, 16, 16))
    if event == MEMORY_REPLY:
        _require_clear(payload, 26, "memory reply")
        requester = _field(payload, 21, 4)
        if requester > DISPATCHER:
            raise TraceError(f"requester {requester} is not assigned")
        return MemoryReply(cycle, _field(payload, 0, 21), requester, _field(payload, 25, 1))
    if event == OVERFLOW_MARK:
        _require_clear(payload, 16, "overflow")
        return Overflow(cycle, _field(payload, 0, 16))
    raise TraceError(f"unknown event {event}")


def decode_bytes(data):
    """Decode one 16-byte entry of a READ_TRACE response."""
    if len(data) != ENTRY_BYTES:
        raise TraceError("a trace record is 16 bytes")
    value = int.from_bytes(data, "little")
    if value >> ENTRY_BITS:
        raise TraceError("bits above 71 set in a trace record")
    return decode(value)


def encode(record):
    """72-bit entry for a named tuple; the inverse of decode."""
    cycle = (record.cycle & CYCLE_MASK) << 40
    if isinstance(record, Dispatch):
        engines = list(record.engines) + [None] * (4 - len(record.engines))
        payload = record.queue & 7 | (record.job_tag & 0xFFFF) << 3
        for k, engine in enumerate(engines):
            payload |= engine_number(engine) << (19 + 5 * k)
        return DISPATCH << 68 | cycle | payload
    if isinstance(record, JobEnd):
        payload = record.queue & 7 | (record.job_tag & 0xFFFF) << 3 | (record.error & 0xFF) << 19
        return JOB_END << 68 | cycle | payload
    if isinstance(record, Handshakes):
        return HANDSHAKES << 68 | cycle | (record.passed & 0xFFFF) | (record.holding & 0xFFFF) << 16
    if isinstance(record, MemoryReply):
        payload = (record.burst_address & 0x1FFFFF) | (record.requester & 0xF) << 21 \
            | (record.write & 1) << 25
        return MEMORY_REPLY << 68 | cycle | payload
    if isinstance(record, Overflow):
        return OVERFLOW_MARK << 68 | cycle | min(record.dropped, 0xFFFF)
    raise TypeError("not a trace record")


def decode_all(entries):
    return [decode(entry) for entry in entries]
