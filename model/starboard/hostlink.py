# =============================================================================
# hostlink.py  Host link frames, host client and board reference
# =============================================================================

import dataclasses
import errno
import select
import socket
import struct
import time
import zlib

BOARD_ADDRESS = bytes.fromhex("025342000001")
HOST_ADDRESS = bytes.fromhex("025342000002")
ETHERTYPE = 0x88B5
VERSION = 1

ETHERNET_HEADER = 14
MIN_FRAME = 60
FCS_BYTES = 4
REQUEST_HEADER = 16
RESPONSE_HEADER = 20

MAX_MEMORY_BYTES = 1472
MAX_REGISTERS = 64
MAX_TRACE_ENTRIES = 92
TRACE_ENTRY_BYTES = 16
TRACE_ENTRIES = 6144
WINDOW = 32
ADDRESS_LIMIT = 1 << 26
SEQUENCE_MASK = 0xFFFFFFFF

# opcodes
CONNECT = 1
WRITE_MEMORY = 2
READ_MEMORY = 3
WRITE_REGS = 4
READ_REGS = 5
READ_TRACE = 6
RESPONSE = 0x80

# response status
DONE = 0
BAD_REQUEST = 1
WRONG_SESSION = 2

READS = (READ_MEMORY, READ_REGS, READ_TRACE)


class FrameError(ValueError):
    pass


class LinkError(RuntimeError):
    pass


class LinkTimeout(LinkError):
    pass


class SessionError(LinkError):
    pass


class RequestError(LinkError):
    pass


# =============================================================================
# Ethernet framing
# =============================================================================

def fcs(data):
    """Frame check sequence in wire byte order."""
    return struct.pack("<I", zlib.crc32(data) & 0xFFFFFFFF)


def encode_frame(destination, source, payload, ethertype=ETHERTYPE):
    frame = bytes(destination) + bytes(source) + struct.pack(">H", ethertype) + bytes(payload)
    if len(frame) < MIN_FRAME:
        frame += bytes(MIN_FRAME - len(frame))
    return frame + fcs(frame)


def decode_frame(frame):
    """(destination, source, ethertype, payload); payload keeps any padding."""
    frame = bytes(frame)
    if len(frame) < MIN_FRAME + FCS_BYTES:
        raise FrameError(f"frame of {len(frame)} bytes is shorter than 64")
    if fcs(frame[:-FCS_BYTES]) != frame[-FCS_BYTES:]:
        raise FrameError("bad FCS")
    ethertype = struct.unpack(">H", frame[12:14])[0]
    return frame[0:6], frame[6:12], ethertype, frame[ETHERNET_HEADER:-FCS_BYTES]


# =============================================================================
# Requests and responses
# =============================================================================

@dataclasses.dataclass
class Message:
    opcode: int
    session: int = 0
    sequence: int = 0
    address: int = 0
    length: int = 0
    data: bytes = b""
    response: bool = False
    status: int = DONE
    acknowledgement: int = 0
    version: int = VERSION

    def data_length(self):
        """Bytes of data that follow the header."""
        if not self.response:
            return self.length if self.opcode in (WRITE_MEMORY, WRITE_REGS) else 0
        if self.status != DONE:
            return 0
        if self.opcode in (READ_MEMORY, READ_REGS):
            return self.length
        if self.opcode == READ_TRACE:
            return TRACE_ENTRY_BYTES * self.length
        return 0


def encode_message(message):
    opcode = message.opcode | (RESPONSE if message.response else 0)
    header = struct.pack("<BBHIIHBB", message.version, opcode, message.session & 0xFFFF,
                         message.sequence & SEQUENCE_MASK, message.address & 0xFFFFFFFF,
                         message.length & 0xFFFF, message.status if message.response else 0, 0)
    if message.response:
        header += struct.pack("<I", message.acknowledgement & SEQUENCE_MASK)
    data = bytes(message.data)
    if len(data) != message.data_length():
        raise FrameError(f"opcode {message.opcode} with length {message.length} "
                         f"carries {message.data_length()} data bytes, not {len(data)}")
    return header + data


def decode_message(payload):
    """Decode a request or response; trailing padding is ignored."""
    if len(payload) < REQUEST_HEADER:
        raise FrameError("payload shorter than the header")
    version, opcode, session, sequence, address, length, status, _ = \
        struct.unpack_from("<BBHIIHBB", payload)
    response = bool(opcode & RESPONSE)
    message = Message(opcode & ~RESPONSE & 0xFF, session, sequence, address, length,
                      response=response, status=status if response else DONE, version=version)
    start = REQUEST_HEADER
    if response:
        if len(payload) < RESPONSE_HEADER:
            raise FrameError("payload shorter than the response header")
        message.acknowledgement = struct.unpack_from("<I", payload, REQUEST_HEADER)[0]
        start = RESPONSE_HEADER
    end = start + message.data_length()
    if len(payload) < end:
        raise FrameError("payload shorter than its length field")
    message.data = bytes(payload[start:end])
    return message


def _before(first, second):
    """True when sequence number first comes before second (modulo 2^32)."""
    return 0 < (second - first) & SEQUENCE_MASK < 1 << 31


def _distance(sequence, expected):
    difference = (sequence - expected) & SEQUENCE_MASK
    return difference - (1 << 32) if difference >= 1 << 31 else difference


# =============================================================================
# Host client
# =============================================================================

class _Request:
    def __init__(self, message):
        self.message = message
        self.done = False
        self.response = None


class Client:
    """Host side of the link: windowed requests, cumulative acks, go-back-N.

    transport needs send(frame) and receive(timeout), which returns a frame
    (FCS included) or None when nothing arrived within timeout seconds.
    """

    def __init__(self, transport, host_address=None, timeout=0.05, retries=10, window=WINDOW):
        if not 1 <= window <= WINDOW:
            raise ValueError(f"window of 1 to {WINDOW} requests")
        self.transport = transport
        self.host_address = host_address or getattr(transport, "address", None) or HOST_ADDRESS
        self.timeout = timeout
        self.retries = retries
        self.window = window
        self.session = None
        self.next_sequence = 0
        self.retransmissions = 0

    # ------------------------------------------------------------------------
    # frames
    # ------------------------------------------------------------------------

    def _send(self, message):
        self.transport.send(encode_frame(BOARD_ADDRESS, self.host_address, encode_message(message)))

    def _receive(self):
        """Next response of this session, False for an unrelated frame, None on timeout."""
        frame = self.transport.receive(self.timeout)
        if frame is None:
            return None
        try:
            destination, source, ethertype, payload = decode_frame(frame)
            if ethertype != ETHERTYPE or destination != self.host_address or source != BOARD_ADDRESS:
                return False
            message = decode_message(payload)
        except FrameError:
            return False
        if not message.response or message.version != VERSION or message.session != self.session:
            return False
        return message

    # ------------------------------------------------------------------------
    # session
    # ------------------------------------------------------------------------

    def connect(self, session=None, sequence=None):
        """Open a session; without a number, the next one after the current."""
        if session is None:
            session = 1 if self.session is None else (self.session + 1) & 0xFFFF
        if sequence is None:
            sequence = self.next_sequence
        self.session = session
        request = Message(CONNECT, session, sequence)
        for _ in range(self.retries + 1):
            self._send(request)
            while True:
                message = self._receive()
                if message is None:
                    break
                if message and message.opcode == CONNECT and message.sequence == sequence:
                    self.next_sequence = (sequence + 1) & SEQUENCE_MASK
                    return session
            self.retransmissions += 1
        raise LinkTimeout("no answer to CONNECT")

    def reconnect(self):
        return self.connect()

    # ------------------------------------------------------------------------
    # windowed transfer
    # ------------------------------------------------------------------------

    def _transact(self, messages):
        if self.session is None:
            raise LinkError("not connected")
        requests = [_Request(m) for m in messages]
        sent = 0
        oldest = 0
        silent = 0
        stray = 0

        while oldest < len(requests):
            while sent < len(requests) and sent - oldest < self.window:
                message = requests[sent].message
                message.session = self.session
                message.sequence = self.next_sequence
                self.next_sequence = (self.next_sequence + 1) & SEQUENCE_MASK
                self._send(message)
                sent += 1

            message = self._receive()
            progress = False
            if message:
                if message.status == WRONG_SESSION:
                    raise SessionError(f"session {self.session} is no longer current")
                for request in requests[oldest:sent]:
                    if request.done:
                        continue
                    own = message.sequence == request.message.sequence \
                        and message.opcode == request.message.opcode
                    if own and (message.status != DONE or request.message.opcode in READS):
                        request.response = message
                        request.done = True
                        progress = True
                    elif request.message.opcode not in READS \
                            and _before(request.message.sequence, message.acknowledgement):
                        request.done = True
                        progress = True
            while oldest < len(requests) and requests[oldest].done:
                oldest += 1

            if progress:
                silent = stray = 0
                continue
            if message is False or message:
                stray += 1
                if stray <= 4 * self.window:
                    continue
            stray = 0
            silent += 1
            if silent > self.retries:
                raise LinkTimeout(f"no progress after {self.retries} retransmissions")

            # go back to the oldest incomplete request
            for request in requests[oldest:sent]:
                if not request.done:
                    self._send(request.message)
                    self.retransmissions += 1

        failed = [r for r in requests if r.response is not None and r.response.status != DONE]
        if failed:
            bad = failed[0].message
            raise RequestError(f"request {bad.opcode} at {bad.address:#x} length {bad.length} "
                               "refused as a bad request")
        return [r.response for r in requests]

    # ------------------------------------------------------------------------
    # operations
    # ------------------------------------------------------------------------

    def write_memory(self, address, data):
        """Write data (a multiple of 32 bytes) at a 32-byte aligned address."""
        data = bytes(data)
        _check_memory(address, len(data))
        messages = [Message(WRITE_MEMORY, address=address + offset,
                            length=min(MAX_MEMORY_BYTES, len(data) - offset),
                            data=data[offset:offset + MAX_MEMORY_BYTES])
                    for offset in range(0, len(data), MAX_MEMORY_BYTES)]
        self._transact(messages)

    def read_memory(self, address, length):
        _check_memory(address, length)
        messages = [Message(READ_MEMORY, address=address + offset,
                            length=min(MAX_MEMORY_BYTES, length - offset))
                    for offset in range(0, length, MAX_MEMORY_BYTES)]
        return b"".join(r.data for r in self._transact(messages))

    def write_registers(self, address, values):
        values = list(values)
        messages = []
        for index in range(0, len(values), MAX_REGISTERS):
            part = values[index:index + MAX_REGISTERS]
            data = struct.pack(f"<{len(part)}I", *(v & 0xFFFFFFFF for v in part))
            messages.append(Message(WRITE_REGS, address=address + 4 * index,
                                    length=len(data), data=data))
        self._transact(messages)

    def read_registers(self, address, count):
        messages = [Message(READ_REGS, address=address + 4 * index,
                            length=4 * min(MAX_REGISTERS, count - index))
                    for index in range(0, count, MAX_REGISTERS)]
        values = []
        for response in self._transact(messages):
            values.extend(struct.unpack(f"<{len(response.data) // 4}I", response.data))
        return values

    def write_register(self, address, value):
        self.write_registers(address, [value])

    def read_register(self, address):
        return self.read_registers(address, 1)[0]

    def read_trace(self, first, count):
        """Trace entries first to first + count - 1 as 72-bit integers."""
        messages = [Message(READ_TRACE, address=first + index,
                            length=min(MAX_TRACE_ENTRIES, count - index))
                    for index in range(0, count, MAX_TRACE_ENTRIES)]
        entries = []
        for response in self._transact(messages):
            data = response.data
            for offset in range(0, len(data), TRACE_ENTRY_BYTES):
                entries.append(int.from_bytes(data[offset:offset + TRACE_ENTRY_BYTES], "little"))
        return entries


def _check_memory(address, length):
    if address % 32 or length % 32:
        raise ValueError("memory transfers are whole 32-byte bursts at aligned addresses")
    if address < 0 or address + length > ADDRESS_LIMIT:
        raise ValueError("memory transfer beyond 2^26")


# =============================================================================
# Board reference
# =============================================================================

class _RegisterFile:
    def __init__(self):
        self.values = {}

    def read_register(self, address):
        return self.values.get(address, 0)

    def write_register(self, address, value):
        self.values[address] = value & 0xFFFFFFFF


class Board:
    """Board side of the link rules, performed at once, for checking the RTL.

    registers needs read_register(address) and write_register(address, value);
    trace is a list of 72-bit entries.
    """

    def __init__(self, memory, registers=None, trace=None):
        self.memory = memory
        self.registers = registers or _RegisterFile()
        self.trace = trace if trace is not None else []
        self.session = None
        self.expected = 0
        self.performed_writes = 0

    def handle(self, frame):
        """Response frame for a request frame, or None when it is dropped."""
        try:
            destination, source, ethertype, payload = decode_frame(frame)
            if destination != BOARD_ADDRESS or ethertype != ETHERTYPE:
                return None
            request = decode_message(payload)
        except FrameError:
            return None
        if request.response:
            return None
        response = self._answer(request)
        if response is None:
            return None
        return encode_frame(source, BOARD_ADDRESS, encode_message(response))

    def _answer(self, request):
        reply = Message(request.opcode, request.session, request.sequence, request.address,
                        request.length, response=True)

        if request.opcode == CONNECT:
            if request.version != VERSION:
                reply.status = BAD_REQUEST
            # A CONNECT of the current session is a retransmission: opening the
            # session again would roll the expected number back and repeat writes.
            elif request.session != self.session:
                self.session = request.session
                self.expected = (request.sequence + 1) & SEQUENCE_MASK
            reply.acknowledgement = self.expected
            return reply
        if request.session != self.session:
            reply.status = WRONG_SESSION
            reply.acknowledgement = self.expected
            return reply

        distance = _distance(request.sequence, self.expected)
        if distance == 0:
            self.expected = (self.expected + 1) & SEQUENCE_MASK
        elif not -WINDOW <= distance < 0:
            return None
        reply.acknowledgement = self.expected

        if not self._well_formed(request):
            reply.status = BAD_REQUEST
            return reply
        if request.opcode in (WRITE_MEMORY, WRITE_REGS):
            if distance == 0:
                self._perform_write(request)
            return reply
        reply.data = self._perform_read(request)
        return reply

    @staticmethod
    def _well_formed(request):
        if request.version != VERSION:
            return False
        opcode, address, length = request.opcode, request.address, request.length
        if opcode in (WRITE_MEMORY, READ_MEMORY):
            return (length % 32 == 0 and 32 <= length <= MAX_MEMORY_BYTES and address % 32 == 0
                    and address + length <= ADDRESS_LIMIT)
        if opcode in (WRITE_REGS, READ_REGS):
            return length % 4 == 0 and 4 <= length <= 4 * MAX_REGISTERS and address % 4 == 0
        if opcode == READ_TRACE:
            return 1 <= length <= MAX_TRACE_ENTRIES and address + length <= TRACE_ENTRIES
        return False

    def _perform_write(self, request):
        if request.opcode == WRITE_MEMORY:
            self.memory.write(request.address, request.data)
            self.performed_writes += 1
            return
        for index in range(request.length // 4):
            value = struct.unpack_from("<I", request.data, 4 * index)[0]
            self.registers.write_register(request.address + 4 * index, value)

    def _perform_read(self, request):
        if request.opcode == READ_MEMORY:
            return self.memory.read(request.address, request.length)
        if request.opcode == READ_REGS:
            return b"".join(struct.pack("<I", self.registers.read_register(request.address + 4 * i))
                            for i in range(request.length // 4))
        entries = []
        for index in range(request.address, request.address + request.length):
            entry = self.trace[index] if index < len(self.trace) else 0
            entries.append(entry.to_bytes(TRACE_ENTRY_BYTES, "little"))
        return b"".join(entries)


# =============================================================================
# Transports
# =============================================================================

class RawSocketTransport:
    """Raw Ethernet on a Linux interface (AF_PACKET, needs CAP_NET_RAW).

    The network card appends and strips the FCS, so it is removed before
    sending and recomputed on receipt to keep the Transport frame format.
    """

    def __init__(self, interface):
        self.socket = socket.socket(socket.AF_PACKET, socket.SOCK_RAW, socket.htons(ETHERTYPE))
        self.socket.bind((interface, 0))
        self.address = self.socket.getsockname()[4]
        self.network_down = 0

    # An interface that goes down fails every send with ENETDOWN and leaves
    # the error pending on the socket, where the next receive or send reports
    # it once, also after the interface is up again. A failed send is tried
    # once more, because its error may be that stale one, and is then taken
    # as a lost frame, so the client retries as it does for any loss.
    def send(self, frame):
        for _ in range(2):
            try:
                self.socket.send(frame[:-FCS_BYTES])
                return
            except OSError as error:
                if error.errno != errno.ENETDOWN:
                    raise
                self.network_down += 1

    def receive(self, timeout):
        deadline = time.monotonic() + timeout
        while True:
            readable, _, _ = select.select([self.socket], [], [],
                                           max(0.0, deadline - time.monotonic()))
            if not readable:
                return None
            try:
                data = self.socket.recv(2048, socket.MSG_DONTWAIT)
                break
            except BlockingIOError:
                continue
            except OSError as error:
                if error.errno != errno.ENETDOWN:
                    raise
                self.network_down += 1
        if len(data) < MIN_FRAME:
            data += bytes(MIN_FRAME - len(data))
        return data + fcs(data)

    def close(self):
        self.socket.close()
