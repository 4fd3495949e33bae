# =============================================================================
# test_hostlink.py  Host link frames, board rules and the client
# =============================================================================

import random
import struct
import zlib

import pytest

from starboard import Memory
from starboard import hostlink

BOARD = bytes.fromhex("025342000001")
HOST = bytes.fromhex("025342000002")
ETHERTYPE = b"\x88\xb5"
CONNECT, WRITE_MEMORY, READ_MEMORY, WRITE_REGS, READ_REGS, READ_TRACE = range(1, 7)
DONE, BAD_REQUEST, WRONG_SESSION = 0, 1, 2
MASK = 0xFFFF_FFFF


# -----------------------------------------------------------------------------
# Independent frame and message coding
# -----------------------------------------------------------------------------

def crc32(data):
    value = 0xFFFF_FFFF
    for byte in data:
        value ^= byte
        for _ in range(8):
            value = (value >> 1) ^ (0xEDB8_8320 if value & 1 else 0)
    return value ^ 0xFFFF_FFFF


def frame(payload, destination=BOARD, source=HOST, ethertype=ETHERTYPE):
    body = destination + source + ethertype + payload
    body += bytes(max(0, 60 - len(body)))
    return body + struct.pack("<I", zlib.crc32(body))


def request(opcode, session, sequence, address=0, length=0, data=b"", version=1):
    return struct.pack("<BBHIIHBB", version, opcode, session, sequence & MASK, address,
                       length, 0, 0) + data


class Response:
    def __init__(self, wire):
        assert wire is not None
        assert len(wire) >= 64
        assert struct.unpack("<I", wire[-4:])[0] == zlib.crc32(wire[:-4])
        assert wire[0:6] == HOST and wire[6:12] == BOARD and wire[12:14] == ETHERTYPE
        payload = wire[14:-4]
        (self.version, opcode, self.session, self.sequence, self.address, self.length,
         self.status, self.zero, self.acknowledgement) = struct.unpack("<BBHIIHBBI", payload[:20])
        assert opcode & 0x80
        self.opcode = opcode & 0x7F
        self.payload = payload[20:]

    def data(self, length):
        return self.payload[:length]


class Link:
    """Raw frames to a Board, as the host would send them."""

    def __init__(self, board, session=7, first=100):
        self.board = board
        self.session = session
        self.sequence = first
        reply = self.send(CONNECT, sequence=first)
        assert (reply.opcode, reply.status, reply.session) == (CONNECT, DONE, session)
        self.sequence = first + 1

    def send(self, opcode, address=0, length=0, data=b"", sequence=None, session=None,
             version=1):
        sequence = self.sequence if sequence is None else sequence
        session = self.session if session is None else session
        wire = self.board.handle(frame(request(opcode, session, sequence, address, length,
                                               data, version)))
        return None if wire is None else Response(wire)

    def next(self, *arguments, **keywords):
        reply = self.send(*arguments, **keywords)
        self.sequence = (self.sequence + 1) & MASK
        return reply


class Registers:
    def __init__(self):
        self.values = {}
        self.writes = []

    def read_register(self, address):
        return self.values.get(address, 0)

    def write_register(self, address, value):
        self.writes.append((address, value))
        self.values[address] = value


class CountingMemory(Memory):
    """Logs every outermost write so that a repeated write shows."""

    def __init__(self):
        super().__init__()
        self.log = []
        self.depth = 0

    def write(self, address, data, mask=None):
        if self.depth == 0:
            self.log.append((address, bytes(data)))
        self.depth += 1
        try:
            return super().write(address, data, mask)
        finally:
            self.depth -= 1

    def write_burst(self, burst_address, data, byte_enables=0xFFFF_FFFF):
        if self.depth == 0:
            self.log.append((burst_address * 32, bytes(data)))
        self.depth += 1
        try:
            return super().write_burst(burst_address, data, byte_enables)
        finally:
            self.depth -= 1


# -----------------------------------------------------------------------------
# Frames
# -----------------------------------------------------------------------------

def test_fcs_check_value():
    assert crc32(b"123456789") == 0xCBF4_3926
    assert hostlink.fcs(b"123456789") == struct.pack("<I", 0xCBF4_3926)
    generator = random.Random(1)
    for length in (0, 1, 14, 60, 1514):
        data = bytes(generator.randrange(256) for _ in range(length))
        assert hostlink.fcs(data) == struct.pack("<I", crc32(data))


@pytest.mark.parametrize("length", [0, 1, 46, 47, 1500])
def test_frame_round_trip(length):
    payload = bytes(range(256)) * 6
    payload = payload[:length]
    wire = hostlink.encode_frame(BOARD, HOST, payload)
    assert wire == frame(payload)
    destination, source, ethertype, decoded = hostlink.decode_frame(wire)
    assert (destination, source, ethertype) == (BOARD, HOST, 0x88B5)
    assert decoded[:length] == payload and not any(decoded[length:])


def test_bad_fcs_rejected():
    wire = bytearray(hostlink.encode_frame(BOARD, HOST, b"abc"))
    wire[20] ^= 0x10
    with pytest.raises(ValueError):
        hostlink.decode_frame(bytes(wire))


def test_message_layout():
    message = hostlink.Message(opcode=WRITE_MEMORY, session=0x1234, sequence=0x89AB_CDEF,
                               address=0x40, length=32, data=bytes(range(32)))
    encoded = hostlink.encode_message(message)
    assert encoded == request(WRITE_MEMORY, 0x1234, 0x89AB_CDEF, 0x40, 32, bytes(range(32)))
    decoded = hostlink.decode_message(encoded + bytes(10))
    assert (decoded.opcode, decoded.session, decoded.sequence, decoded.address, decoded.length,
            decoded.data, decoded.response) == (WRITE_MEMORY, 0x1234, 0x89AB_CDEF, 0x40, 32,
                                                bytes(range(32)), False)
    reply = hostlink.Message(opcode=READ_REGS, session=3, sequence=9, address=0x1000, length=8,
                             data=b"\x01\0\0\0\x02\0\0\0", response=True, status=DONE,
                             acknowledgement=10)
    encoded = hostlink.encode_message(reply)
    assert encoded == struct.pack("<BBHIIHBBI", 1, 0x80 | READ_REGS, 3, 9, 0x1000, 8, 0, 0, 10) \
        + b"\x01\0\0\0\x02\0\0\0"
    decoded = hostlink.decode_message(encoded)
    assert (decoded.response, decoded.opcode, decoded.acknowledgement, decoded.data) == \
        (True, READ_REGS, 10, b"\x01\0\0\0\x02\0\0\0")


# -----------------------------------------------------------------------------
# Board rules
# -----------------------------------------------------------------------------

def board(trace=None):
    memory = CountingMemory()
    registers = Registers()
    return hostlink.Board(memory, registers, trace), memory, registers


def test_connect_write_read():
    target, memory, _ = board()
    link = Link(target)
    data = bytes(range(64))
    reply = link.next(WRITE_MEMORY, 0x2000, 64, data)
    assert (reply.opcode, reply.status, reply.sequence, reply.address, reply.length) == \
        (WRITE_MEMORY, DONE, 101, 0x2000, 64)
    assert reply.acknowledgement == 102
    assert memory.read(0x2000, 64) == data
    reply = link.next(READ_MEMORY, 0x2000, 64)
    assert (reply.status, reply.length, reply.data(64)) == (DONE, 64, data)
    assert reply.acknowledgement == 103


def test_frames_not_for_the_board_dropped():
    target, memory, _ = board()
    link = Link(target)
    payload = request(WRITE_MEMORY, 7, 101, 0x100, 32, bytes([1]) * 32)
    assert target.handle(frame(payload, destination=bytes.fromhex("025342000009"))) is None
    assert target.handle(frame(payload, ethertype=b"\x08\x00")) is None
    corrupted = bytearray(frame(payload))
    corrupted[30] ^= 1
    assert target.handle(bytes(corrupted)) is None
    assert memory.log == []
    assert link.next(WRITE_MEMORY, 0x100, 32, bytes([1]) * 32).status == DONE


def test_wrong_session():
    target, memory, _ = board()
    link = Link(target, session=7)
    reply = link.send(WRITE_MEMORY, 0x100, 32, bytes([9]) * 32, session=6)
    assert reply.status == WRONG_SESSION
    assert memory.log == []
    assert link.next(READ_MEMORY, 0x100, 32).data(32) == bytes(32)


def test_retransmitted_write_not_repeated():
    target, memory, _ = board()
    link = Link(target)
    first = link.sequence
    assert link.next(WRITE_MEMORY, 0x300, 32, bytes([1]) * 32).status == DONE
    assert link.next(WRITE_MEMORY, 0x300, 32, bytes([2]) * 32).status == DONE
    reply = link.send(WRITE_MEMORY, 0x300, 32, bytes([1]) * 32, sequence=first)
    assert reply.status == DONE and reply.acknowledgement == first + 2
    assert memory.read(0x300, 32) == bytes([2]) * 32
    assert len(memory.log) == 2


def test_retransmitted_read_sees_current_data():
    target, memory, _ = board()
    link = Link(target)
    memory.write(0x400, bytes([5]) * 32)
    first = link.sequence
    assert link.next(READ_MEMORY, 0x400, 32).data(32) == bytes([5]) * 32
    memory.write(0x400, bytes([6]) * 32)
    reply = link.send(READ_MEMORY, 0x400, 32, sequence=first)
    assert reply.data(32) == bytes([6]) * 32


def test_window_edges():
    target, memory, _ = board()
    link = Link(target)
    first = link.sequence
    for number in range(40):
        assert link.next(WRITE_MEMORY, 0x1000 + 32 * number, 32, bytes([number]) * 32).status \
            == DONE
    expected = link.sequence
    assert link.send(READ_MEMORY, 0x1000, 32, sequence=expected - 32).status == DONE
    assert link.send(READ_MEMORY, 0x1000, 32, sequence=expected - 33) is None
    assert link.send(READ_MEMORY, 0x1000, 32, sequence=expected + 1) is None
    assert link.send(WRITE_MEMORY, 0x1000, 32, bytes(32), sequence=expected + 1) is None
    assert link.send(WRITE_MEMORY, 0x1000, 32, bytes(32), sequence=first) is None
    assert len(memory.log) == 40
    assert link.next(READ_MEMORY, 0x1000, 32).acknowledgement == expected + 1


def test_sequence_wraps():
    target, memory, _ = board()
    link = Link(target, first=0xFFFF_FFFE)
    assert link.sequence == 0xFFFF_FFFF
    assert link.next(WRITE_MEMORY, 0x40, 32, bytes([3]) * 32).acknowledgement == 0
    reply = link.next(WRITE_MEMORY, 0x60, 32, bytes([4]) * 32)
    assert (reply.sequence, reply.acknowledgement) == (0, 1)
    assert link.send(WRITE_MEMORY, 0x40, 32, bytes(32), sequence=0xFFFF_FFFF).status == DONE
    assert memory.read(0x40, 64) == bytes([3]) * 32 + bytes([4]) * 32


BAD_FORMS = [
    dict(opcode=WRITE_MEMORY, address=0x100, length=32, data=bytes(32), version=2),
    dict(opcode=WRITE_MEMORY, address=0x100, length=0),
    dict(opcode=WRITE_MEMORY, address=0x100, length=48, data=bytes(48)),
    dict(opcode=WRITE_MEMORY, address=0x110, length=32, data=bytes(32)),
    dict(opcode=READ_MEMORY, address=0x100, length=1504),
    dict(opcode=READ_MEMORY, address=0x104, length=32),
    dict(opcode=READ_REGS, address=0x1000, length=0),
    dict(opcode=READ_REGS, address=0x1000, length=65 * 4),
    dict(opcode=WRITE_REGS, address=0x10, length=0),
    dict(opcode=READ_TRACE, address=6144, length=1),
    dict(opcode=READ_TRACE, address=6100, length=45),
    dict(opcode=READ_TRACE, address=0, length=93),
    dict(opcode=READ_TRACE, address=0, length=0),
    dict(opcode=READ_MEMORY, address=(1 << 26) - 32, length=64),
    dict(opcode=WRITE_MEMORY, address=1 << 26, length=32, data=bytes(32)),
]


@pytest.mark.parametrize("form", BAD_FORMS)
def test_bad_form_counts_as_performed(form):
    target, memory, registers = board(trace=[0] * 6144)
    link = Link(target)
    form = dict(form)
    reply = link.next(form.pop("opcode"), **form)
    assert reply.status == BAD_REQUEST
    assert reply.payload == bytes(len(reply.payload))
    assert (reply.address, reply.length) == (form["address"], form["length"])
    assert reply.acknowledgement == link.sequence
    assert memory.log == [] and registers.writes == []
    assert link.next(READ_MEMORY, 0, 32).status == DONE


def test_largest_requests():
    target, memory, registers = board(trace=list(range(6144)))
    link = Link(target)
    data = bytes(random.Random(4).randrange(256) for _ in range(1472))
    assert link.next(WRITE_MEMORY, 0x8000, 1472, data).status == DONE
    assert link.next(READ_MEMORY, 0x8000, 1472).data(1472) == data
    values = list(range(1, 65))
    reply = link.next(WRITE_REGS, 0x1100, 256, struct.pack("<64I", *values))
    assert reply.status == DONE
    assert registers.writes == [(0x1100 + 4 * number, values[number]) for number in range(64)]
    assert struct.unpack("<64I", link.next(READ_REGS, 0x1100, 256).data(256)) == tuple(values)
    reply = link.next(READ_TRACE, 6052, 92)
    assert reply.status == DONE
    entries = [int.from_bytes(reply.payload[16 * number:16 * number + 16], "little")
               for number in range(92)]
    assert entries == list(range(6052, 6144))


def test_trace_entry_bytes():
    entry = (0xA << 68) | (0x123_4567 << 40) | 0xFF_EEDD_CCBB
    target, _, _ = board(trace=[0, entry] + [0] * 6142)
    link = Link(target)
    reply = link.next(READ_TRACE, 1, 1)
    assert reply.payload[:16] == entry.to_bytes(9, "little") + bytes(7)


def test_retransmitted_register_write_not_repeated():
    target, _, registers = board()
    link = Link(target)
    first = link.sequence
    assert link.next(WRITE_REGS, 0x10, 4, struct.pack("<I", 0xCAFE)).status == DONE
    assert link.send(WRITE_REGS, 0x10, 4, struct.pack("<I", 0xCAFE), sequence=first).status \
        == DONE
    assert registers.writes == [(0x10, 0xCAFE)]


def test_reconnect_makes_old_session_wrong():
    target, memory, _ = board()
    link = Link(target, session=7)
    assert link.next(WRITE_MEMORY, 0x100, 32, bytes([1]) * 32).status == DONE
    old_sequence = link.sequence
    fresh = Link(target, session=8, first=5000)
    reply = link.send(WRITE_MEMORY, 0x100, 32, bytes([2]) * 32, sequence=old_sequence)
    assert reply.status == WRONG_SESSION
    assert fresh.next(READ_MEMORY, 0x100, 32).data(32) == bytes([1]) * 32
    assert len(memory.log) == 1


# -----------------------------------------------------------------------------
# CONNECT rules
# -----------------------------------------------------------------------------

SESSION = 0x1234
SCRATCH = 0x0010


def open_with_four_requests():
    """Session 0x1234 from 100, requests 101 to 104 performed, 105 expected."""
    target, memory, registers = board()
    link = Link(target, session=SESSION, first=100)
    assert link.next(WRITE_MEMORY, 0x500, 32, bytes([1]) * 32).acknowledgement == 102
    assert link.next(READ_MEMORY, 0x500, 32).data(32) == bytes([1]) * 32
    assert link.next(WRITE_REGS, 0x1100, 4, struct.pack("<I", 0x11)).acknowledgement == 104
    assert link.next(READ_REGS, 0x1100, 4).data(4) == struct.pack("<I", 0x11)
    assert (target.session, target.expected, link.sequence) == (SESSION, 105, 105)
    return target, memory, registers, link


@pytest.mark.parametrize("sequence", [5, 72, 100, 104, 105, 106, 0x8000_0069, 0xFFFF_FFFF])
def test_connect_of_the_session_is_a_retransmission(sequence):
    target, memory, registers, link = open_with_four_requests()
    writes = list(registers.writes)

    reply = link.send(CONNECT, sequence=sequence)
    assert (reply.opcode, reply.status, reply.session, reply.sequence) == \
        (CONNECT, DONE, SESSION, sequence)
    assert reply.acknowledgement == 105
    assert (target.session, target.expected) == (SESSION, 105)
    assert registers.writes == writes and len(memory.log) == 1

    reply = link.next(WRITE_REGS, SCRATCH, 4, struct.pack("<I", 0xCAFE_F00D))
    assert (reply.status, reply.sequence, reply.acknowledgement) == (DONE, 105, 106)
    assert registers.writes == writes + [(SCRATCH, 0xCAFE_F00D)]

    # the write at 101 behind the CONNECT is not performed again
    reply = link.send(WRITE_MEMORY, 0x500, 32, bytes([9]) * 32, sequence=101)
    assert (reply.status, reply.acknowledgement) == (DONE, 106)
    assert memory.read(0x500, 32) == bytes([1]) * 32 and len(memory.log) == 1


def test_first_connect_repeated_after_a_late_one():
    target, _, registers, link = open_with_four_requests()
    assert link.send(CONNECT, sequence=5).acknowledgement == 105
    assert link.next(WRITE_REGS, SCRATCH, 4, struct.pack("<I", 1)).acknowledgement == 106
    assert link.send(CONNECT, sequence=100).acknowledgement == 106
    assert link.next(READ_REGS, SCRATCH, 4).data(4) == struct.pack("<I", 1)
    assert target.expected == 107


@pytest.mark.parametrize("version", [0, 2, 0xFF])
@pytest.mark.parametrize("offset", [9, 0])
def test_connect_of_another_version_is_a_bad_form(version, offset):
    target, memory, registers, link = open_with_four_requests()
    writes = list(registers.writes)
    other = (SESSION + offset) & 0xFFFF

    reply = link.send(CONNECT, session=other, sequence=7, version=version)
    assert (reply.opcode, reply.status, reply.sequence) == (CONNECT, BAD_REQUEST, 7)
    assert reply.acknowledgement == 105
    assert reply.payload == bytes(len(reply.payload))
    assert (target.session, target.expected) == (SESSION, 105)

    if offset:
        reply = link.send(READ_REGS, SCRATCH, 4, session=other, sequence=8)
        assert reply.status == WRONG_SESSION
    reply = link.next(WRITE_REGS, SCRATCH, 4, struct.pack("<I", 0x5A5A))
    assert (reply.status, reply.acknowledgement) == (DONE, 106)
    assert registers.writes == writes + [(SCRATCH, 0x5A5A)] and len(memory.log) == 1


def test_connect_of_another_version_opens_no_session():
    target, _, registers = board()
    connect = frame(request(CONNECT, SESSION, 100, version=2))
    reply = Response(target.handle(connect))
    assert (reply.status, reply.acknowledgement) == (BAD_REQUEST, 0)
    assert target.session is None
    write = frame(request(WRITE_REGS, SESSION, 101, SCRATCH, 4, struct.pack("<I", 3)))
    assert Response(target.handle(write)).status == WRONG_SESSION
    assert registers.writes == []


# -----------------------------------------------------------------------------
# Client against the board
# -----------------------------------------------------------------------------

class LossyTransport:
    """In-memory link that drops, duplicates and reorders frames both ways.

    drop_response, when given, decides from a decoded response whether to
    lose it, which places a single loss exactly."""

    def __init__(self, target, seed, loss=0.0, duplicate=0.0, reorder=0.0, drop_response=None):
        self.target = target
        self.random = random.Random(seed)
        self.loss, self.duplicate, self.reorder = loss, duplicate, reorder
        self.drop_response = drop_response
        self.requests = []
        self.responses = []
        self.sent = {}
        self.events = {"lost": 0, "duplicated": 0, "reordered": 0}

    def send(self, wire):
        opcode = wire[15]
        self.sent[opcode] = self.sent.get(opcode, 0) + 1
        self.enqueue(self.requests, wire)

    def enqueue(self, queue, wire):
        if self.random.random() < self.loss:
            self.events["lost"] += 1
            return
        copies = 2 if self.random.random() < self.duplicate else 1
        self.events["duplicated"] += copies - 1
        for _ in range(copies):
            if queue and self.random.random() < self.reorder:
                self.events["reordered"] += 1
                queue.insert(self.random.randrange(len(queue)), wire)
            else:
                queue.append(wire)

    def receive(self, timeout):
        while self.requests:
            wire = self.target.handle(self.requests.pop(0))
            if wire is None:
                continue
            if self.drop_response is not None and self.drop_response(Response(wire)):
                continue
            self.enqueue(self.responses, wire)
        if self.responses:
            return self.responses.pop(0)
        return None


def client(transport, retries=10):
    return hostlink.Client(transport, timeout=0.0, retries=retries)


def test_client_on_a_clean_link():
    target, memory, registers = board(trace=[number * 0x1_0000_0001 for number in range(6144)])
    transport = LossyTransport(target, 0)
    host = client(transport)
    host.connect()
    data = bytes(random.Random(2).randrange(256) for _ in range(4096))
    host.write_memory(0x10000, data)
    assert host.read_memory(0x10000, 4096) == data
    host.write_register(0x10, 0x55AA)
    assert host.read_register(0x10) == 0x55AA
    host.write_registers(0x1100, [1, 2, 3])
    assert host.read_registers(0x1100, 3) == [1, 2, 3]
    values = list(range(0x2000, 0x2000 + 130))
    host.write_registers(0x2000, values)
    assert host.read_registers(0x2000, 130) == values
    assert host.read_trace(5950, 194) == [number * 0x1_0000_0001 for number in range(5950, 6144)]
    assert sum(len(data) for _, data in memory.log) == 4096


@pytest.mark.parametrize("seed", [1, 2, 3, 4])
def test_client_on_a_lossy_link(seed):
    target, memory, registers = board()
    transport = LossyTransport(target, seed, loss=0.15, duplicate=0.1, reorder=0.2)
    host = client(transport, retries=60)
    host.connect()
    generator = random.Random(seed)
    expected = bytearray(64 * 1024)
    requested = 0
    for step in range(60):
        address = 32 * generator.randrange(1024)
        length = 32 * generator.randint(1, 70)
        data = bytes(generator.randrange(256) for _ in range(length))
        host.write_memory(address, data)
        expected[address:address + length] = data
        requested += length
        if step % 5 == 4:
            start = 32 * generator.randrange(512)
            assert host.read_memory(start, 2048) == bytes(expected[start:start + 2048])
        if step % 7 == 6:
            host.write_register(0x10, step)
            assert host.read_register(0x10) == step
    assert host.read_memory(0, len(expected)) == bytes(expected)
    assert min(transport.events.values()) > 20
    assert sum(len(data) for _, data in memory.log) == requested
    assert [value for _, value in registers.writes] == [step for step in range(60) if step % 7 == 6]


def test_lost_read_response_is_read_again():
    target, memory, _ = board()
    lost = []

    def drop(response):
        if response.opcode == READ_MEMORY and not lost:
            lost.append(response.sequence)
            return True
        return False

    transport = LossyTransport(target, 0, drop_response=drop)
    host = client(transport)
    host.connect()
    host.write_memory(0x200, bytes([7]) * 64)
    assert host.read_memory(0x200, 64) == bytes([7]) * 64
    assert len(lost) == 1 and transport.sent[READ_MEMORY] >= 2


def test_lost_register_write_acknowledgement():
    target, _, registers = board()
    lost = []

    def drop(response):
        if response.opcode == WRITE_REGS and not lost:
            lost.append(response.sequence)
            return True
        return False

    transport = LossyTransport(target, 0, drop_response=drop)
    host = client(transport)
    host.connect()
    host.write_register(0x10, 0x1234)
    host.write_register(0x14, 0x5678)
    assert len(lost) == 1 and transport.sent[WRITE_REGS] >= 3
    assert registers.writes == [(0x10, 0x1234), (0x14, 0x5678)]
    assert host.read_register(0x10) == 0x1234


def test_client_reconnects_with_a_new_session():
    target, memory, registers = board()
    transport = LossyTransport(target, 5)
    host = client(transport)
    host.connect()
    host.write_memory(0x100, bytes([1]) * 32)
    old_session = target.session
    # frames in flight are lost when the link drops
    transport.requests.clear()
    transport.responses.clear()
    host.reconnect()
    assert target.session != old_session
    assert host.read_memory(0x100, 32) == bytes([1]) * 32
    host.write_memory(0x100, bytes([2]) * 32)
    stale = frame(request(WRITE_MEMORY, old_session, target.expected, 0x100, 32, bytes(32)))
    assert Response(target.handle(stale)).status == WRONG_SESSION
    assert memory.read(0x100, 32) == bytes([2]) * 32


def test_client_gives_up_on_a_dead_link():
    target, _, _ = board()
    transport = LossyTransport(target, 0, loss=1.0)
    host = client(transport, retries=3)
    with pytest.raises(hostlink.LinkError):
        host.connect()


def test_retransmitted_connect_changes_nothing():
    # Murphi host link model, duplicate CONNECT: reopening the session would
    # roll the expected number back and perform a register write twice.
    target, _, registers = board()
    connect = frame(request(CONNECT, 7, 100, 0, 0, b""))
    assert Response(target.handle(connect)).acknowledgement == 101
    write = frame(request(WRITE_REGS, 7, 101, 0x0010, 4, (5).to_bytes(4, "little")))
    assert Response(target.handle(write)).acknowledgement == 102
    again = Response(target.handle(connect))
    assert again.acknowledgement == 102
    assert target.expected == 102


def test_status_two_acknowledgement_is_not_taken():
    # Murphi host link model, status 2: its acknowledgement belongs to another
    # session, so the client must not count anything as performed from it.
    target, _, _ = board()
    transport = LossyTransport(target, 0)
    host = client(transport)
    host.connect()
    host.write_memory(0x200, bytes([3]) * 32)
    other = frame(request(CONNECT, (host.session + 1) & 0xFFFF, 5000, 0, 0, b""))
    target.handle(other)
    with pytest.raises(hostlink.SessionError):
        host.write_memory(0x200, bytes([4]) * 32)
