# =============================================================================
# top_bench.py  Host side of the top-level testbench
# =============================================================================

import dataclasses
import os

from cocotb.simtime import get_sim_time
from cocotb.task import bridge, resume
from cocotb.triggers import Timer

from starboard import hostlink, memory, registers as reg, trace
from starboard.jobs import build_descriptor
from starboard.model import StatusWord, run_job

# Simulated seconds, because the transport waits in simulation time
LINK_TIMEOUT = 60e-6
LINK_RETRIES = 12

LINE_QUEUE_ENTRIES = 1 << 16
RECEIVE_POLL_NS = 200
STATUS_BYTES = 32
BURST = 32

POWER_UP_US = int(os.environ.get("TOP_POWER_UP_US", "100"))
SIZE = os.environ.get("TOP_SIZE", "small")


def now_ns():
    return get_sim_time("ns")


def align_down(value):
    return value - value % BURST


def align_up(value):
    return value + (-value) % BURST


def _binary_bytes(handle, length):
    """Bytes of a packed byte vector, or None when a bit is unknown."""
    text = str(handle.value)
    if text.strip("01"):
        return None
    return int(text, 2).to_bytes(len(text) // 8, "little")[:length]


# =============================================================================
# Transport over the PHY model
# =============================================================================

class PhyTransport:
    """hostlink Transport on the PHY model's send and receive memories.

    send and receive are called from the client's bridge thread. Drop rules
    are one-shot predicates on decoded response messages; a matching frame is
    discarded as if lost on the wire.
    """

    def __init__(self, dut, log):
        self.dut = dut
        self.phy = dut.phy
        self.log = log
        self.address = hostlink.HOST_ADDRESS
        self.taken = 0
        self.drop_rules = []
        self.dropped = []
        self.unknown_frames = 0
        self.bad_frames = 0

    # blocking side, for the client
    def send(self, frame):
        resume(self.send_frame)(frame)

    def receive(self, timeout):
        return resume(self.receive_frame)(timeout)

    # simulation side
    def line_backlog(self):
        return int(self.phy.queue_tail.value) - int(self.phy.queue_head.value)

    async def send_frame(self, frame, bad_fcs=False):
        body = bytes(frame[:-hostlink.FCS_BYTES])
        while self.line_backlog() + len(body) + 64 > LINE_QUEUE_ENTRIES:
            await Timer(1, "us")
        self.dut.host_send_data.value = int.from_bytes(body, "little")
        self.dut.host_send_length.value = len(body)
        self.dut.host_send_bad.value = int(bad_fcs)
        self.dut.host_send_toggle.value = 1 - int(self.dut.host_send_toggle.value)
        await Timer(1, "ps")

    async def take_frame(self):
        """Next frame from the board with its FCS, or None when it is lost."""
        self.dut.host_take_toggle.value = 1 - int(self.dut.host_take_toggle.value)
        await Timer(1, "ps")
        length = int(self.dut.host_take_length.value)
        if length < 0:
            return None
        self.taken += 1
        body = _binary_bytes(self.dut.host_take_data, length)
        if body is None:
            self.unknown_frames += 1
            self.log.error("frame from the board carries unknown bits")
            return None
        if not int(self.dut.host_take_good.value):
            self.bad_frames += 1
            return None
        frame = body + hostlink.fcs(body)
        if self.drop_rules:
            try:
                message = hostlink.decode_message(hostlink.decode_frame(frame)[3])
            except hostlink.FrameError:
                message = None
            for rule in self.drop_rules:
                if message is not None and rule(message):
                    self.drop_rules.remove(rule)
                    self.dropped.append((now_ns(), message))
                    self.log.info("transport drops response %d seq %d at %.0f ns",
                                  message.opcode, message.sequence, now_ns())
                    return None
        return frame

    async def receive_frame(self, timeout):
        deadline = now_ns() + timeout * 1e9
        while True:
            if int(self.phy.received_count.value) > self.taken:
                frame = await self.take_frame()
                if frame is not None:
                    return frame
                continue
            remaining = deadline - now_ns()
            if remaining <= 0:
                return None
            await Timer(max(1, min(RECEIVE_POLL_NS, int(remaining))), "ns")


# =============================================================================
# Rings and jobs
# =============================================================================

class Ring:
    def __init__(self, queue, base, size_log2, head=0, sequence=1):
        self.queue = queue
        self.base = base
        self.size_log2 = size_log2
        self.head = head
        self.sequence = sequence

    def slot(self):
        return self.base + BURST * (self.head % (1 << self.size_log2))

    def registers(self):
        """BASE, SIZE, HEAD, SEQ and ENABLE, in register order."""
        return [self.base, self.size_log2, self.head, self.sequence, 1]


@dataclasses.dataclass
class Plan:
    """Everything the host loads for one job, and what the model expects."""
    name: str
    queue: int
    opcode: int
    argument: int
    status: int
    loads: list
    clears: list = dataclasses.field(default_factory=list)
    tag: int = 0
    sequence: int = None
    descriptor: bytes = None
    outcome: object = None


class Space:
    """Bump allocator of 32-byte aligned areas."""

    def __init__(self, base, size):
        self.next = base
        self.end = base + size

    def take(self, length, align=BURST):
        address = self.next + (-self.next) % align
        self.next = address + align_up(max(length, 1))
        if self.next > self.end:
            raise MemoryError("test memory space exhausted")
        return address


# =============================================================================
# Bench
# =============================================================================

class Bench:
    def __init__(self, dut):
        self.dut = dut
        self.log = dut._log
        self.transport = PhyTransport(dut, self.log)
        self.client = hostlink.Client(self.transport, timeout=LINK_TIMEOUT, retries=LINK_RETRIES)
        self.expected = memory.Memory()
        self.started = False
        self.next_tag = 1

    # ------------------------------------------------------------------------
    # link operations
    # ------------------------------------------------------------------------

    async def call(self, function, *arguments):
        return await bridge(function)(*arguments)

    async def connect(self):
        return await self.call(self.client.connect)

    async def read_register(self, address):
        return await self.call(self.client.read_register, address)

    async def read_registers(self, address, count):
        return await self.call(self.client.read_registers, address, count)

    async def write_register(self, address, value):
        await self.call(self.client.write_register, address, value)

    async def write_registers(self, address, values):
        await self.call(self.client.write_registers, address, values)

    async def write_memory(self, address, data):
        data = bytes(data)
        await self.call(self.client.write_memory, address, data)
        self.expected.write(address, data)

    async def read_memory(self, address, length):
        return await self.call(self.client.read_memory, address, length)

    async def read_trace(self, first, count):
        return await self.call(self.client.read_trace, first, count)

    # ------------------------------------------------------------------------
    # power-up and per-test start
    # ------------------------------------------------------------------------

    async def start(self):
        """Power-up once per simulation, then a new session for every test."""
        if not self.started:
            await Timer(POWER_UP_US + 20, "us")
            self.started = True
        session = await self.connect()
        self.log.info("session %d", session)
        identity = await self.read_register(reg.ID)
        assert identity == reg.ID_VALUE, f"ID reads {identity:#x}"
        for _ in range(200):
            shell = await self.read_register(reg.SHELL_STATUS)
            if shell & 0b11 == 0b11:
                break
            await Timer(5, "us")
        else:
            raise AssertionError(f"SDRAM or link not ready, SHELL_STATUS {shell:#x}")

    async def board_reset(self, low_us=2):
        """Reset pin low, then power-up and a new session as at the start."""
        self.dut.reset_n.value = 0
        await Timer(low_us, "us")
        self.dut.reset_n.value = 1
        self.started = False
        await self.start()

    async def tile_reset(self, poll_interval=64):
        """Tile reset sequence, then the first tile register access at once."""
        await self.write_register(reg.TILE_RESET, 1)
        for _ in range(1000):
            shell = await self.read_register(reg.SHELL_STATUS)
            if not shell & 0b1100:
                break
        else:
            raise AssertionError("tile reset sequence does not end")
        control = await self.read_register(reg.TILE_CONTROL)
        assert control == reg.HOLD, f"TILE_CONTROL after reset reads {control:#x}"
        if poll_interval is not None:
            await self.write_register(reg.POLL_INTERVAL, poll_interval)

    async def enable_ring(self, ring):
        await self.write_registers(reg.queue_register(ring.queue, reg.QUEUE_BASE), ring.registers())
        enabled = await self.read_register(reg.queue_register(ring.queue, reg.QUEUE_ENABLE))
        assert enabled == 1, f"queue {ring.queue} does not enable"

    async def hold(self, value):
        await self.write_register(reg.TILE_CONTROL, reg.HOLD if value else 0)

    # ------------------------------------------------------------------------
    # jobs
    # ------------------------------------------------------------------------

    async def load(self, plan):
        """Write a plan's inputs, clear its outputs and its status word."""
        for address, data in plan.loads:
            await self.write_memory(address, data + bytes(-len(data) % BURST))
        for address, length in plan.clears:
            await self.write_memory(address, bytes([0xEE]) * length)
        await self.write_memory(plan.status, bytes(STATUS_BYTES))

    async def post(self, ring, plan, tag=None):
        """Write the descriptor into the ring's head slot and model the job."""
        plan.tag = self.next_tag if tag is None else tag
        self.next_tag += 1
        plan.sequence = ring.sequence
        plan.descriptor = build_descriptor(ring.sequence, plan.opcode, plan.argument,
                                           plan.status, plan.tag)
        slot = ring.slot()
        await self.write_memory(slot, plan.descriptor)
        ring.head = (ring.head + 1) % (1 << ring.size_log2)
        ring.sequence = (ring.sequence + 1) & 0xFFFFFFFF
        plan.outcome = run_job(self.expected, plan.descriptor, ring.queue)
        return plan

    async def wait_done(self, plan, timeout_us=500 if SIZE == "small" else 5000):
        start = now_ns()
        while now_ns() - start < timeout_us * 1000:
            data = await self.read_memory(plan.status, STATUS_BYTES)
            if data[0] & 1:
                return StatusWord.from_bytes(data)
            await Timer(2, "us")
        await self.log_registers()
        raise AssertionError(f"{plan.name}: no status word after {timeout_us} us")

    async def log_registers(self):
        names = ["TILE_CONTROL", "TILE_STATUS", "POLL_INTERVAL", "CYCLE_COUNT", "JOBS_DONE",
                 "JOBS_FAILED", "STATUS_LOST", "UNITS_BUSY", "TRACE_CONTROL", "TRACE_STATUS"]
        values = await self.read_registers(reg.TILE_CONTROL, len(names))
        shell = await self.read_registers(reg.SHELL_STATUS, 10)
        self.log.info("tile registers: %s", ", ".join(
            f"{name} {value:#x}" for name, value in zip(names, values)))
        self.log.info("shell registers from SHELL_STATUS: %s", " ".join(f"{v:#x}" for v in shell))
        for queue in range(reg.QUEUES):
            values = await self.read_registers(reg.queue_register(queue, 0), 5)
            self.log.info("queue %d: %s", queue, " ".join(f"{v:#x}" for v in values))

    async def check(self, plan, status=None):
        """Compare the status word and every byte the model wrote."""
        if status is None:
            status = await self.wait_done(plan)
        expected = plan.outcome.status
        differences = status.differences(expected)
        if "error" in differences and status.error in plan.outcome.possible_errors:
            differences.remove("error")
        assert not differences, (f"{plan.name}: status {status} differs from the model's "
                                 f"{expected} in {differences}")
        await self.check_known(plan.status, STATUS_BYTES)

        for address, length in plan.outcome.writes[:-1]:
            if any(start <= address < start + size for start, size in plan.outcome.unspecified):
                continue
            first = align_down(address)
            count = align_up(address + length) - first
            actual = await self.read_memory(first, count)
            wanted = self.expected.read(first, count)
            if actual != wanted:
                offset = next(i for i in range(count) if actual[i] != wanted[i])
                raise AssertionError(
                    f"{plan.name}: byte {first + offset:#x} reads {actual[offset]:#04x}, "
                    f"model {wanted[offset]:#04x} ({length} bytes from {address:#x})")
        self.log.info("%s: %s, %d rows in, %d out, %d tile cycles", plan.name,
                      "ok" if not status.error else f"error {status.error}",
                      status.rows_in, status.rows_out, status.tile_cycles)
        return status

    # ------------------------------------------------------------------------
    # board checks
    # ------------------------------------------------------------------------

    async def backdoor_word(self, address):
        self.dut.backdoor_address.value = address
        self.dut.backdoor_toggle.value = 1 - int(self.dut.backdoor_toggle.value)
        await Timer(1, "ps")
        return str(self.dut.backdoor_data.value)

    async def check_known(self, address, length):
        """No unknown bit in the SDRAM words of an area."""
        for offset in range(0, length, 4):
            text = await self.backdoor_word(address + offset)
            assert not text.strip("01"), f"word {address + offset:#x} holds {text}"

    def check_board(self):
        errors = {
            "SDRAM model errors": int(self.dut.sdram_errors.value),
            "DQ contention": int(self.dut.dq_contention.value),
            "unknown control outputs": int(self.dut.unknown_controls.value),
            "PHY transmit errors": int(self.dut.phy.tx_errors.value),
            "frames with unknown bits": self.transport.unknown_frames,
        }
        failed = {name: count for name, count in errors.items() if count}
        assert not failed, f"board checks failed: {failed}"

    async def read_all_trace(self):
        status = await self.read_register(reg.TRACE_STATUS)
        count = status >> 16 & 0x1FFF
        entries = await self.read_trace(0, count) if count else []
        return status, entries, trace.decode_all(entries)


_bench = None


async def bench_for(dut):
    """The one bench of this simulation, started and connected anew."""
    global _bench
    if _bench is None:
        _bench = Bench(dut)
    _bench.transport.drop_rules.clear()
    await _bench.start()
    return _bench

