# =============================================================================
# tile_bench.py            Memory, register and enable drivers for sb_tile
# =============================================================================

import random
import struct

import cocotb
from cocotb.clock import Clock
from cocotb.triggers import FallingEdge

from starboard import placement
from starboard.memory import Memory
import shapes

LATENCY = 16
ENABLE_LEAD = 3

TILE_CONTROL = 0x1000
TILE_STATUS = 0x1004
POLL_INTERVAL = 0x1008
CYCLE_COUNT = 0x100C
JOBS_DONE = 0x1010
JOBS_FAILED = 0x1014
STATUS_LOST = 0x1018
UNITS_BUSY = 0x101C
TRACE_CONTROL = 0x1020
TRACE_STATUS = 0x1024


def queue_register(queue, offset):
    return 0x1100 + 0x20 * queue + offset


QUEUE_BASE, QUEUE_SIZE, QUEUE_HEAD, QUEUE_SEQ, QUEUE_ENABLE = 0, 4, 8, 12, 16


class CheckFailure(AssertionError):
    pass


class TileBench:
    """Drives sb_tile: stall enable, fixed-latency memory and register port.

    Everything is sampled and driven at the falling edge, so a value driven
    in real cycle n is seen by the tile's flops at the end of cycle n.
    """

    def __init__(self, dut, seed=1, density=1.0):
        self.dut = dut
        self.rng = random.Random(seed)
        self.density = density
        self.memory = Memory()
        self.cycle = 0
        self.enabled = 0
        self.plan = {}
        self.driven = {}
        self.forced = {}
        self.returns = {}
        self.last_request = None
        self.write_beats = None
        self.requests = []
        self.writes = []
        self.toggle = 0
        self.observers = []
        self.reset_pending = False

    # ------------------------------------------------------------------
    # Start and reset
    # ------------------------------------------------------------------
    async def start(self):
        cocotb.start_soon(Clock(self.dut.clock, 20, unit="ns").start())
        cocotb.start_soon(Clock(self.dut.trace_read_clock, 10, unit="ns").start())
        dut = self.dut
        dut.reset.value = 1
        dut.enable_early.value = 0
        dut.mem_rvalid.value = 0
        dut.mem_rdata.value = 0
        dut.reg_request_toggle.value = 0
        dut.reg_write.value = 0
        dut.reg_address.value = 0
        dut.reg_write_data.value = 0
        dut.trace_read_address.value = 0
        for _ in range(4):
            await FallingEdge(dut.clock)
        dut.reset.value = 0
        cocotb.start_soon(self._run())
        await self.cycles(8)

    async def tile_reset(self):
        """Reset the tile alone, as the shell's sequence ends it: no request in flight."""
        await self.wait_memory_idle()
        self.reset_pending = True
        await FallingEdge(self.dut.clock)
        self.dut.reset.value = 1
        await self.cycles(16)
        self.toggle = 0
        self.dut.reg_request_toggle.value = 0
        self.dut.reset.value = 0
        self.reset_pending = False
        self.last_request = None
        await self.cycles(8)

    # ------------------------------------------------------------------
    # Per-cycle model
    # ------------------------------------------------------------------
    def enable_of(self, cycle):
        if cycle not in self.plan:
            if cycle in self.forced:
                self.plan[cycle] = self.forced.pop(cycle)
            else:
                self.plan[cycle] = 1 if self.rng.random() < self.density else 0
        return self.plan[cycle]

    async def _run(self):
        dut = self.dut
        while True:
            await FallingEdge(dut.clock)
            self.cycle += 1
            resetting = int(dut.reset.value) == 1
            early = 0 if (self.reset_pending or resetting) else self.enable_of(self.cycle + ENABLE_LEAD)
            dut.enable_early.value = early
            self.driven[self.cycle + ENABLE_LEAD] = early
            self.plan.pop(self.cycle - 8, None)
            # Three register levels: enable_early of cycle n - 3 gates cycle n
            leaf = int(dut.unit_gates[34].enable.value)
            expected = self.driven.pop(self.cycle, None)
            if expected is not None and not resetting and leaf != expected:
                raise CheckFailure("enable of cycle %d is %d, enable_early three cycles earlier was %d"
                                   % (self.cycle, leaf, expected))
            if resetting:
                self.returns.clear()
                self.write_beats = None
                dut.mem_rvalid.value = 0
                continue
            # The tile sees an enabled cycle when its gate leaf is high
            if not leaf:
                dut.mem_rvalid.value = 0
                continue
            index = self.enabled
            self.enabled += 1
            self._memory_cycle(index)
            for observer in self.observers:
                observer(index)

    def _memory_cycle(self, index):
        dut = self.dut
        if self.write_beats is not None:
            address, beats, masks, first = self.write_beats
            beats.append(int(dut.mem_wdata.value))
            masks.append(int(dut.mem_wmask.value))
            if len(beats) == 4:
                self._perform_write(address, beats, masks, first)
                self.write_beats = None
        if int(dut.mem_req_valid.value):
            write = int(dut.mem_req_write.value)
            address = int(dut.mem_req_address.value)
            # The port rules of the tile, checked as they happen
            if self.last_request is not None and index - self.last_request < 4:
                raise CheckFailure("request at enabled cycle %d, %d after the previous one"
                                   % (index, index - self.last_request))
            if self.write_beats is not None:
                raise CheckFailure("request during write beats at enabled cycle %d" % index)
            self.last_request = index
            self.requests.append((index, write, address))
            if write:
                self.write_beats = (address, [int(dut.mem_wdata.value)],
                                    [int(dut.mem_wmask.value)], index)
            else:
                data = self.memory.read(32 * address, 32)
                for beat in range(4):
                    due = index + LATENCY + beat
                    if due in self.returns:
                        raise CheckFailure("read returns overlap at enabled cycle %d" % due)
                    self.returns[due] = int.from_bytes(data[8 * beat: 8 * beat + 8], "little")
        if index in self.returns:
            dut.mem_rvalid.value = 1
            dut.mem_rdata.value = self.returns.pop(index)
        else:
            dut.mem_rvalid.value = 0

    def _perform_write(self, address, beats, masks, first):
        data = b"".join(beat.to_bytes(8, "little") for beat in beats)
        enables = 0
        for number, mask in enumerate(masks):
            enables |= mask << (8 * number)
        self.memory.write_burst(address, data, enables)
        self.writes.append((first, address, data, enables))

    async def cycles(self, count):
        for _ in range(count):
            await FallingEdge(self.dut.clock)

    async def enabled_cycles(self, count):
        target = self.enabled + count
        while self.enabled < target:
            await FallingEdge(self.dut.clock)

    async def wait_memory_idle(self):
        while self.returns or self.write_beats is not None:
            await FallingEdge(self.dut.clock)

    # ------------------------------------------------------------------
    # Register port
    # ------------------------------------------------------------------
    async def _access(self, address, write, value):
        dut = self.dut
        await FallingEdge(dut.clock)
        dut.reg_write.value = write
        dut.reg_address.value = (address - 0x1000) >> 2
        dut.reg_write_data.value = value & 0xFFFFFFFF
        self.toggle ^= 1
        dut.reg_request_toggle.value = self.toggle
        waited = 0
        while True:
            await FallingEdge(dut.clock)
            if int(dut.reg_ack_toggle.value) == self.toggle:
                return int(dut.reg_read_data.value)
            waited += 1
            if waited > 10000:
                raise CheckFailure("register access to 0x%04x never completed" % address)

    async def write_register(self, address, value):
        await self._access(address, 1, value)

    async def read_register(self, address):
        return await self._access(address, 0, 0)

    async def setup_queue(self, queue, base, size, head=0, sequence=0, enable=True):
        await self.write_register(queue_register(queue, QUEUE_ENABLE), 0)
        await self.write_register(queue_register(queue, QUEUE_BASE), base)
        await self.write_register(queue_register(queue, QUEUE_SIZE), size)
        await self.write_register(queue_register(queue, QUEUE_HEAD), head)
        await self.write_register(queue_register(queue, QUEUE_SEQ), sequence)
        if enable:
            await self.write_register(queue_register(queue, QUEUE_ENABLE), 1)

    # ------------------------------------------------------------------
    # Host side of jobs
    # ------------------------------------------------------------------
    def post(self, queue_base, slot, descriptor):
        self.memory.write(queue_base + 32 * slot, descriptor)

    def status(self, address):
        from starboard.model import StatusWord
        return StatusWord.from_bytes(self.memory.read(address, 32))

    async def wait_status(self, address, limit=200000):
        waited = 0
        while not self.memory.read(address, 1)[0] & 1:
            await FallingEdge(self.dut.clock)
            waited += 1
            if waited > limit:
                raise CheckFailure("no status word at 0x%x" % address)
        return self.status(address)

    def write_index(self, byte_address):
        """Enabled cycle of the last write request that covered the byte."""
        found = None
        for first, address, _, enables in self.writes:
            offset = byte_address - 32 * address
            if 0 <= offset < 32 and enables >> offset & 1:
                found = first
        return found

    async def read_trace(self, index):
        dut = self.dut
        await FallingEdge(dut.trace_read_clock)
        dut.trace_read_address.value = index
        await FallingEdge(dut.trace_read_clock)
        await FallingEdge(dut.trace_read_clock)
        return int(dut.trace_read_data.value)


class DispatchMonitor:
    """Dispatch events and crossbar writes seen at the dispatcher's outputs."""

    def __init__(self, bench):
        self.bench = bench
        self.dispatches = []
        self.config_writes = []
        bench.observers.append(self.sample)

    def sample(self, index):
        dispatcher = self.bench.dut.u_dispatcher
        if int(dispatcher.trace_event_valid.value) and int(dispatcher.trace_event_code.value) == 1:
            payload = int(dispatcher.trace_event_payload.value)
            engines = [(payload >> (19 + 5 * s)) & 31 for s in range(4)]
            self.dispatches.append({"index": index, "queue": payload & 7,
                                    "tag": (payload >> 3) & 0xFFFF, "engines": engines,
                                    "writes_from": len(self.config_writes)})
        if int(dispatcher.config_write.value):
            self.config_writes.append((int(dispatcher.config_index.value),
                                       int(dispatcher.config_value.value)))


def expected_crossbar_writes(stages, result):
    """Crossbar selects that the placement of stages must write."""
    fields = shapes.expected_fields(stages, result)
    writes = {}
    for number, engine in enumerate(fields["engines"]):
        for port in range(2):
            code, unit, pipe_code = fields["ports"][2 * number + port]
            if code == 0:
                continue
            index = engine + 14 if engine >= 14 else 2 * engine + port
            writes[index] = code
            if pipe_code:
                writes[36 + unit] = pipe_code
    if fields["write"] is not None:
        channel, code = fields["write"]
        writes[44 + channel] = code
    return fields["engines"], writes


def model_shape(stage_list):
    """placement.place input for a list of jobs.Stage objects."""
    shape = []
    for stage in stage_list:
        kind = shapes.KIND_NAME[stage.kind]
        ports = placement.PORT_COUNT[kind]
        sources = []
        for source in stage.sources[:ports]:
            if source == 0:
                sources.append(None)
            elif 1 <= source <= 4:
                sources.append(("column", source - 1))
            else:
                sources.append(("stage", source - 8))
        shape.append((kind, sources))
    return shape


def words(values):
    return struct.pack("<%dI" % len(values), *[v & 0xFFFFFFFF for v in values])
