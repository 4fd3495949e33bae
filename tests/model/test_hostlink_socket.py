# =============================================================================
# test_hostlink_socket.py  Raw-socket transport around an interface down and up
# =============================================================================

import errno
import select
import socket

import pytest

from starboard import Memory
from starboard import hostlink

HOST = bytes.fromhex("025342000002")


class KernelSocket:
    """Packet socket bound to one interface, as Linux treats it.

    While the interface is down every send fails with ENETDOWN. Taking it
    down also leaves ENETDOWN pending on the socket, which makes it readable
    and is reported once, by the next receive or send, even after the
    interface is up again. Frames sent while it is up reach the board at
    once, and the board's responses wait to be received.
    """

    def __init__(self, board):
        self.board = board
        self.ready, self.signal = socket.socketpair()
        self.ready.setblocking(False)
        self.up = True
        self.pending = False
        self.responses = []
        self.delivered = 0
        self.closed = False

    # socket interface used by the transport
    def bind(self, address):
        self.interface = address[0]

    def getsockname(self):
        return (self.interface, hostlink.ETHERTYPE, 0, 1, HOST)

    def fileno(self):
        return self.ready.fileno()

    def send(self, data, flags=0):
        if not self.up:
            raise OSError(errno.ENETDOWN, "Network is down")
        self._report()
        self.delivered += 1
        wire = self.board.handle(bytes(data) + hostlink.fcs(data))
        if wire is not None:
            self.responses.append(wire[:-hostlink.FCS_BYTES])
        self._update()
        return len(data)

    def recv(self, size, flags=0):
        return self.recvfrom(size, flags)[0]

    def recvfrom(self, size, flags=0):
        self._report()
        if not self.responses:
            if flags & socket.MSG_DONTWAIT:
                raise BlockingIOError(errno.EAGAIN, "Resource temporarily unavailable")
            raise AssertionError("a blocking receive with nothing to receive never returns")
        data = self.responses.pop(0)
        self._update()
        return data, (self.interface, hostlink.ETHERTYPE, 0, 1, hostlink.BOARD_ADDRESS)

    def setblocking(self, flag):
        pass

    def close(self):
        self.closed = True

    # interface events
    def down(self):
        self.up = False
        self.pending = True
        self.responses.clear()
        self._update()

    def up_again(self):
        self.up = True

    def _report(self):
        if self.pending:
            self.pending = False
            self._update()
            raise OSError(errno.ENETDOWN, "Network is down")

    def _update(self):
        try:
            while self.ready.recv(64):
                pass
        except BlockingIOError:
            pass
        if self.pending or self.responses:
            self.signal.send(b"x")


@pytest.fixture
def link(monkeypatch):
    board = hostlink.Board(Memory())
    kernel = KernelSocket(board)
    monkeypatch.setattr(socket, "socket", lambda *arguments: kernel)
    transport = hostlink.RawSocketTransport("vb")
    return board, kernel, transport


def connect_frame(session=1, sequence=0):
    message = hostlink.Message(hostlink.CONNECT, session, sequence)
    return hostlink.encode_frame(hostlink.BOARD_ADDRESS, HOST, hostlink.encode_message(message))


def test_send_while_down_is_a_lost_frame(link):
    board, kernel, transport = link
    kernel.down()
    transport.send(connect_frame())
    transport.send(connect_frame())
    assert kernel.delivered == 0 and board.session is None
    assert transport.network_down >= 2


def test_pending_error_is_no_frame(link):
    _, kernel, transport = link
    kernel.down()
    kernel.up_again()
    assert select.select([kernel], [], [], 0)[0]
    assert transport.receive(0.01) is None
    assert transport.network_down == 1
    transport.send(connect_frame())
    assert kernel.delivered == 1


def test_stale_error_on_the_first_send_after_up(link):
    board, kernel, transport = link
    kernel.down()
    kernel.up_again()
    transport.send(connect_frame(session=4))
    assert kernel.delivered == 1 and board.session == 4
    frame = transport.receive(0.01)
    assert frame is not None and hostlink.decode_frame(frame)[1] == hostlink.BOARD_ADDRESS


class Flapping:
    """Transport wrapper that takes the interface down at one send and up a few sends later."""

    def __init__(self, transport, kernel, down_at, up_after):
        self.transport = transport
        self.kernel = kernel
        self.down_at = down_at
        self.up_after = up_after
        self.sends = 0
        self.address = transport.address

    def send(self, frame):
        self.sends += 1
        if self.sends == self.down_at:
            self.kernel.down()
        if self.sends == self.down_at + self.up_after:
            self.kernel.up_again()
        self.transport.send(frame)

    def receive(self, timeout):
        return self.transport.receive(timeout)


def test_client_rides_through_down_and_up(link):
    board, kernel, transport = link
    flapping = Flapping(transport, kernel, down_at=4, up_after=3)
    client = hostlink.Client(flapping, timeout=0.005, retries=6)
    client.connect()
    data = bytes(range(256)) * 8
    client.write_memory(0x1000, data)
    client.write_register(0x10, 0x1234)
    assert client.read_memory(0x1000, len(data)) == data
    assert client.read_register(0x10) == 0x1234
    assert transport.network_down >= 3 and client.retransmissions > 0


def test_client_reconnects_after_a_long_down(link):
    board, kernel, transport = link
    client = hostlink.Client(transport, timeout=0.005, retries=2)
    client.connect()
    session = client.session
    kernel.down()
    with pytest.raises(hostlink.LinkTimeout):
        client.read_register(0x10)
    kernel.up_again()
    kernel.down()
    kernel.up_again()
    client.reconnect()
    assert board.session == client.session != session
    client.write_register(0x10, 7)
    assert client.read_register(0x10) == 7
