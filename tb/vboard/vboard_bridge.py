# =============================================================================
# vboard_bridge.py  Bridge between the PHY model and a veth end
# =============================================================================

import errno
import fcntl
import json
import os
import random
import socket
import struct

import cocotb
from cocotb.simtime import get_sim_time
from cocotb.triggers import Timer

from starboard import hostlink

POLL_NS = 1000
LINE_QUEUE_ENTRIES = 1 << 16
POWER_UP_US = int(os.environ.get("TOP_POWER_UP_US", "20"))

# RXC runs with the link reported down for this long before the link comes up
PLUG_IDLE_NS = 16000

# Ethernet and packet socket constants of Linux
PACKET_OUTGOING = 4
SIOCGIFFLAGS = 0x8913
SIOCSIFFLAGS = 0x8914
SIOCGIFMTU = 0x8921
IFF_UP = 0x1
IFF_RUNNING = 0x40

# largest host link payload, a response to READ_MEMORY or READ_TRACE
LARGEST_PAYLOAD = hostlink.RESPONSE_HEADER + hostlink.MAX_MEMORY_BYTES

LOG_ENTRIES = 4000


def now_ns():
    return get_sim_time("ns")


class BridgeError(RuntimeError):
    pass


def describe(body):
    """Host link fields of a frame without FCS, or None for another frame."""
    try:
        message = hostlink.decode_message(body[hostlink.ETHERNET_HEADER:])
    except hostlink.FrameError:
        return None
    return {"opcode": message.opcode, "response": message.response, "session": message.session,
            "sequence": message.sequence, "address": message.address, "length": message.length,
            "status": message.status}


# =============================================================================
# Interface
# =============================================================================

class Interface:
    """Packet socket on the board's end of the veth pair."""

    def __init__(self, name):
        self.name = name
        try:
            self.socket = socket.socket(socket.AF_PACKET, socket.SOCK_RAW, 0)
            self.socket.bind((name, hostlink.ETHERTYPE))
        except OSError as error:
            raise BridgeError(f"cannot open a packet socket on {name}: {error}") from None
        self.socket.setblocking(False)
        self.mtu = self._ifreq(SIOCGIFMTU, "16si", 0)
        if self.mtu < LARGEST_PAYLOAD:
            raise BridgeError(f"MTU of {name} is {self.mtu}, below the largest payload of "
                              f"{LARGEST_PAYLOAD} bytes")
        self.errors = 0

    def _ifreq(self, request, layout, value):
        data = struct.pack(layout, self.name.encode(), value)
        return struct.unpack(layout, fcntl.ioctl(self.socket, request, data))[1]

    def flags(self):
        return self._ifreq(SIOCGIFFLAGS, "16sH", 0)

    def set_up(self, up):
        flags = self.flags()
        self._ifreq(SIOCSIFFLAGS, "16sH", flags | IFF_UP if up else flags & ~IFF_UP)

    def running(self):
        flags = self.flags()
        return bool(flags & IFF_UP and flags & IFF_RUNNING)

    def receive(self):
        """Next frame from the host without FCS, or None."""
        while True:
            try:
                data, address = self.socket.recvfrom(4096)
            except BlockingIOError:
                return None
            except OSError as error:
                # The end's own down and up leave ENETDOWN on the socket once.
                if error.errno != errno.ENETDOWN:
                    raise
                self.errors += 1
                continue
            if address[2] != PACKET_OUTGOING:
                return data

    def send(self, body):
        try:
            self.socket.send(body)
            return True
        except OSError as error:
            if error.errno not in (errno.ENETDOWN, errno.ENOBUFS):
                raise
            self.errors += 1
            return False


# =============================================================================
# Bridge
# =============================================================================

class Bridge:
    def __init__(self, dut, interface, control_path, session_pid):
        self.dut = dut
        self.phy = dut.phy
        self.log = dut._log
        self.interface = Interface(interface)
        self.control = socket.socket(socket.AF_UNIX, socket.SOCK_DGRAM)
        self.control.bind(control_path)
        self.control.setblocking(False)
        self.session_pid = session_pid
        self.ready = False
        self.finished = False

        self.pending = []
        self.taken = 0
        self.pulled = False
        self.board_link = True
        self.plug_time = None
        self.rules = []
        self.loss = {"in": 0.0, "out": 0.0}
        self.random = random.Random(1)
        self.dropped = []
        self.frames = []
        self.counts = {"in": 0, "out": 0, "in_bytes": 0, "out_bytes": 0, "padded": 0,
                       "oversize": 0, "bad_fcs": 0, "lost_in": 0,
                       "lost_out": 0, "random_in": 0, "random_out": 0, "link_downs": 0}

        self.phy.send_with_fcs.value = 1
        self.phy.take_with_fcs.value = 1

    # ------------------------------------------------------------------------
    # board side
    # ------------------------------------------------------------------------

    def line_backlog(self):
        return int(self.phy.queue_tail.value) - int(self.phy.queue_head.value)

    async def push(self, frame):
        self.dut.host_send_data.value = int.from_bytes(frame, "little")
        self.dut.host_send_length.value = len(frame)
        self.dut.host_send_bad.value = 0
        self.dut.host_send_toggle.value = 1 - int(self.dut.host_send_toggle.value)
        await Timer(1, "ps")

    async def take(self):
        """Next frame from the board with its FCS, or None when none is waiting."""
        if int(self.phy.received_count.value) <= self.taken:
            return None
        self.dut.host_take_toggle.value = 1 - int(self.dut.host_take_toggle.value)
        await Timer(1, "ps")
        self.taken += 1
        length = int(self.dut.host_take_length.value)
        text = str(self.dut.host_take_data.value)
        if text.strip("01") or length < hostlink.FCS_BYTES:
            self.counts["bad_fcs"] += 1
            return b""
        return int(text, 2).to_bytes(len(text) // 8, "little")[:length]

    def cut_link(self):
        """RXC stops and the line is lost, as when the cable is pulled."""
        self.phy.clock_stopped.value = 1
        self.phy.link_up.value = 0
        self.phy.queue_head.value = int(self.phy.queue_tail.value)
        self.pending.clear()
        self.board_link = False
        self.plug_time = None
        self.counts["link_downs"] += 1
        self.log.info("vboard: board link down at %.1f us", now_ns() / 1000)

    def restore_link(self):
        if self.plug_time is None:
            self.phy.clock_stopped.value = 0
            self.plug_time = now_ns() + PLUG_IDLE_NS
        elif now_ns() >= self.plug_time:
            self.phy.link_up.value = 1
            self.board_link = True
            self.plug_time = None
            self.log.info("vboard: board link up at %.1f us", now_ns() / 1000)

    # ------------------------------------------------------------------------
    # frames
    # ------------------------------------------------------------------------

    def record(self, direction, body, fate):
        fields = describe(body)
        if fields is None:
            return None
        entry = dict(fields, time_ns=round(now_ns(), 1), direction=direction, fate=fate)
        self.frames.append(entry)
        del self.frames[:-LOG_ENTRIES]
        return entry

    def dropped_by_rule(self, direction, body):
        fields = describe(body)
        if fields is None:
            return False
        for rule in self.rules:
            if rule["direction"] != direction or rule["opcode"] != fields["opcode"]:
                continue
            if rule.get("address") is not None and rule["address"] != fields["address"]:
                continue
            self.rules.remove(rule)
            self.dropped.append(dict(fields, time_ns=round(now_ns(), 1), direction=direction))
            self.log.info("vboard: drops %s frame opcode %d sequence %d at %.1f us", direction,
                          fields["opcode"], fields["sequence"], now_ns() / 1000)
            return True
        if self.random.random() < self.loss[direction]:
            self.counts["random_" + direction] += 1
            return True
        return False

    def host_frames(self):
        while True:
            body = self.interface.receive()
            if body is None:
                return
            if not self.board_link:
                self.counts["lost_in"] += 1
                self.record("in", body, "lost")
                continue
            # A network card pads short frames and appends the FCS.
            if len(body) < hostlink.MIN_FRAME:
                body += bytes(hostlink.MIN_FRAME - len(body))
                self.counts["padded"] += 1
            if self.dropped_by_rule("in", body):
                self.record("in", body, "dropped")
                continue
            self.record("in", body, "passed")
            self.pending.append(body + hostlink.fcs(body))

    async def to_board(self):
        while self.pending and self.line_backlog() + len(self.pending[0]) + 64 <= LINE_QUEUE_ENTRIES:
            frame = self.pending.pop(0)
            self.counts["in"] += 1
            self.counts["in_bytes"] += len(frame)
            await self.push(frame)

    async def to_host(self):
        while True:
            frame = await self.take()
            if frame is None:
                return
            if len(frame) < hostlink.MIN_FRAME + hostlink.FCS_BYTES \
                    or hostlink.fcs(frame[:-hostlink.FCS_BYTES]) != frame[-hostlink.FCS_BYTES:]:
                self.counts["bad_fcs"] += 1
                self.log.error("vboard: frame from the board with a bad FCS or too short")
                continue
            body = frame[:-hostlink.FCS_BYTES]
            if len(body) > self.interface.mtu + hostlink.ETHERNET_HEADER:
                self.counts["oversize"] += 1
                continue
            if not self.board_link:
                self.counts["lost_out"] += 1
                self.record("out", body, "lost")
                continue
            if self.dropped_by_rule("out", body):
                self.record("out", body, "dropped")
                continue
            self.record("out", body, "passed")
            if self.interface.send(body):
                self.counts["out"] += 1
                self.counts["out_bytes"] += len(frame)

    # ------------------------------------------------------------------------
    # control
    # ------------------------------------------------------------------------

    def figures(self):
        return {"time_ns": round(now_ns(), 1), "ready": self.ready, "pulled": self.pulled,
                "board_link": self.board_link, "counts": dict(self.counts),
                "dropped": list(self.dropped), "rules": len(self.rules),
                "interface_errors": self.interface.errors,
                "tx_errors": int(self.phy.tx_errors.value)}

    async def peek(self, address):
        """One SDRAM word read through the model's backdoor, None when a bit is unknown."""
        self.dut.backdoor_address.value = address
        self.dut.backdoor_toggle.value = 1 - int(self.dut.backdoor_toggle.value)
        await Timer(1, "ps")
        text = str(self.dut.backdoor_data.value)
        return None if text.strip("01") else int(text, 2)

    async def answer(self, request):
        command = request.get("command")
        if command == "peek":
            return {"word": await self.peek(int(request["address"]))}
        if command == "status":
            return self.figures()
        if command == "frames":
            since = request.get("since_ns", 0)
            return {"frames": [entry for entry in self.frames if entry["time_ns"] >= since][:500]}
        if command == "drop":
            if request.get("direction") not in ("in", "out") or "opcode" not in request:
                return {"error": "drop needs a direction and an opcode"}
            self.rules.append({key: request.get(key) for key in ("direction", "opcode", "address")})
            return {"rules": len(self.rules)}
        if command == "loss":
            self.loss[request["direction"]] = float(request["rate"])
            self.random.seed(request.get("seed", 1))
            return {"loss": self.loss}
        if command == "pull":
            self.pulled = True
            self.interface.set_up(False)
            return self.figures()
        if command == "plug":
            self.pulled = False
            self.interface.set_up(True)
            return self.figures()
        if command == "finish":
            self.finished = True
            return self.figures()
        return {"error": f"unknown command {command}"}

    async def serve(self):
        while True:
            try:
                data, sender = self.control.recvfrom(65536)
            except BlockingIOError:
                return
            try:
                reply = await self.answer(json.loads(data))
            except (ValueError, KeyError, OSError) as error:
                reply = {"error": str(error)}
            self.control.sendto(json.dumps(reply).encode(), sender)

    def session_alive(self):
        try:
            os.kill(self.session_pid, 0)
        except ProcessLookupError:
            return False
        return True

    # ------------------------------------------------------------------------
    # main loop
    # ------------------------------------------------------------------------

    async def run(self):
        polls = 0
        while not self.finished:
            await self.serve()
            if not self.ready and now_ns() >= (POWER_UP_US + 20) * 1000:
                self.ready = True
                self.log.info("vboard: board ready at %.1f us", now_ns() / 1000)

            link = not self.pulled and self.interface.running()
            if self.board_link and not link:
                self.cut_link()
            elif not self.board_link and link:
                self.restore_link()

            self.host_frames()
            await self.to_board()
            await self.to_host()

            polls += 1
            if polls % 1000 == 0 and not self.session_alive():
                raise BridgeError("the session process ended without finishing the bridge")
            await Timer(POLL_NS, "ns")


@cocotb.test(timeout_time=None)
async def bridge(dut):
    bridge = Bridge(dut, os.environ["VBOARD_INTERFACE"], os.environ["VBOARD_CONTROL"],
                    int(os.environ["VBOARD_SESSION_PID"]))
    await bridge.run()
    figures = bridge.figures()
    with open(os.environ["VBOARD_BRIDGE_FIGURES"], "w") as handle:
        json.dump(figures, handle, indent=1)
    errors = {"bad or short frames from the board": figures["counts"]["bad_fcs"],
              "frames over the MTU": figures["counts"]["oversize"],
              "PHY transmit errors": figures["tx_errors"],
              "SDRAM model errors": int(dut.sdram_errors.value),
              "DQ contention": int(dut.dq_contention.value),
              "unknown control outputs": int(dut.unknown_controls.value)}
    failed = {name: count for name, count in errors.items() if count}
    assert not failed, f"board checks failed: {failed}"
