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
        self.discarded = 0
        self.dropped_bursts = []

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
        dut.trace_read_enable.value = 0
        for _ in range(4):
            await FallingEdge(dut.clock)
        dut.reset.value = 0
        cocotb.start_soon(self._run())
        await self.cycles(8)

    async def tile_reset(self, first_read=None):
        """Reset the tile alone as the shell sequences it, jobs running or not.

        The enable is held low after the cycles already decided, reads still
        due are discarded and a write burst cut short is dropped, as the
        bridge keeps a write request until its last beat. With first_read,
        that register is read by a request raised in the first cycle after
        the release, and its value is returned.
        """
        self.reset_pending = True
        await self.cycles(ENABLE_LEAD + 2)
        self.dut.reset.value = 1
        await self.cycles(16)
        self.toggle = 0
        self.dut.reg_request_toggle.value = 0
        self.dut.reset.value = 0
        self.reset_pending = False
        self.last_request = None
        if first_read is not None:
            return await self._access(first_read, 0, 0, at_once=True)
        await self.cycles(8)
        return None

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
                self._reset_cycle()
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

    def _reset_cycle(self):
        dut = self.dut
        if int(dut.mem_req_valid.value):
            raise CheckFailure("memory request presented in reset at cycle %d" % self.cycle)
        if int(dut.reg_ack_toggle.value):
            raise CheckFailure("register acknowledge toggled in reset at cycle %d" % self.cycle)
        self.discarded += len(self.returns)
        self.returns.clear()
        if self.write_beats is not None:
            address, beats, _, first = self.write_beats
            self.dropped_bursts.append((first, address, len(beats)))
            self.write_beats = None
        dut.mem_rvalid.value = 0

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

    # ------------------------------------------------------------------
    # Register port
    # ------------------------------------------------------------------
    async def _access(self, address, write, value, at_once=False):
        dut = self.dut
        if not at_once:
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
        dut.trace_read_enable.value = 1
        await FallingEdge(dut.trace_read_clock)
        dut.trace_read_enable.value = 0
        await FallingEdge(dut.trace_read_clock)
        return int(dut.trace_read_data.value)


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


# =============================================================================
# Unit monitor: status and control lines of the contract, per enabled cycle
# =============================================================================

ENGINES = 22
CHANNEL_UNIT = 22
CHANNEL_MASK = 0xFF << CHANNEL_UNIT
ENGINE_MASK = (1 << ENGINES) - 1


def bits(vector):
    return [number for number in range(vector.bit_length()) if vector >> number & 1]


class UnitMonitor:
    """Samples the dispatcher's bus and unit lines and the units' end flags.

    Every record holds the enabled cycle index of the bench. Levels are kept
    as lists of changes, pulses and bus writes as lists of events.
    """

    def __init__(self, bench):
        dut = bench.dut
        self.bench = bench
        try:
            self.lines = {
                "start": dut.dispatch_start, "abort": dut.dispatch_abort, "free": dut.dispatch_free,
                "route_write": dut.dispatch_route_write, "config_write": dut.dispatch_config_write,
                "unit": dut.dispatch_config_unit, "index": dut.dispatch_config_index,
                "data": dut.dispatch_config_data,
                "engine_finished": dut.engine_finished, "engine_error": dut.engine_error,
                "channel_finished": dut.channel_finished, "result_valid": dut.result_valid,
                "event_valid": dut.trace_event_valid, "event_code": dut.trace_event_code,
                "event_payload": dut.trace_event_payload,
                "request_valid": dut.request_valid, "request_grant": dut.request_grant,
            }
        except AttributeError as missing:
            raise CheckFailure("sb_tile lacks a net of the unit contract: %s" % missing)
        self.starts, self.frees, self.routes, self.configs = [], [], [], []
        self.dispatches, self.job_ends = [], []
        self.aborts = [(0, 0)]
        self.flags = [(0, 0, 0, 0, 0)]
        self.waiting_at_abort = []
        self.last_abort = 0
        bench.observers.append(self.sample)

    def sample(self, index):
        line = self.lines
        start = int(line["start"].value)
        if start:
            self.starts.append((index, start))
        free = int(line["free"].value)
        if free:
            self.frees.append((index, free))
        abort = int(line["abort"].value)
        if abort != self.aborts[-1][1]:
            self.aborts.append((index, abort))
        if abort & ~self.last_abort:
            # Requests that channels present, ungranted, as the abort is sent
            waiting = int(line["request_valid"].value) & ~int(line["request_grant"].value) & 0xFF
            self.waiting_at_abort.append((index, abort & ~self.last_abort, waiting))
        self.last_abort = abort
        if int(line["route_write"].value):
            self.routes.append((index, int(line["unit"].value), int(line["data"].value) & 0x7F))
        if int(line["config_write"].value):
            self.configs.append((index, int(line["unit"].value), int(line["index"].value),
                                 int(line["data"].value)))
        errors = int(line["engine_error"].value)
        error_mask = 0
        if errors:
            error_mask = sum(1 << e for e in range(ENGINES) if errors >> (8 * e) & 0xFF)
        flags = (int(line["engine_finished"].value), int(line["channel_finished"].value), error_mask,
                 int(line["result_valid"].value))
        if flags != self.flags[-1][1:]:
            self.flags.append((index,) + flags)
        if int(line["event_valid"].value):
            code = int(line["event_code"].value)
            payload = int(line["event_payload"].value)
            record = {"index": index, "queue": payload & 7, "tag": payload >> 3 & 0xFFFF}
            if code == 1:
                record["engines"] = [payload >> (19 + 5 * s) & 31 for s in range(4)]
                self.dispatches.append(record)
            elif code == 2:
                record["error"] = payload >> 19 & 0xFF
                self.job_ends.append(record)

    def clear(self):
        self.starts.clear()
        self.frees.clear()
        self.routes.clear()
        self.configs.clear()
        self.dispatches.clear()
        self.job_ends.clear()
        self.waiting_at_abort.clear()
        self.aborts = [self.aborts[-1]]
        self.flags = [self.flags[-1]]

    # ------------------------------------------------------------------
    # Queries
    # ------------------------------------------------------------------
    def first_flag(self, after, test):
        """First enabled cycle at or after 'after' whose flags pass
        test(finished, channels, errors, results)."""
        for number, (index, *flags) in enumerate(self.flags):
            following = self.flags[number + 1][0] if number + 1 < len(self.flags) else None
            if following is not None and following <= after:
                continue
            if test(*flags):
                return max(index, after)
        return None

    def engine_words(self, engine, before):
        """Configuration words an engine holds at a cycle: the last write to each index."""
        held = {}
        for index, unit, word, data in self.configs:
            if index >= before:
                break
            if unit == engine:
                held[word] = data
        return held

    def route(self, engine, before):
        word = None
        for index, unit, data in self.routes:
            if index >= before:
                break
            if unit == engine:
                word = data
        return word

    def job(self, tag, after=0):
        """What the tile did for the job with this tag, dispatched at or after 'after'."""
        dispatch = next((d for d in self.dispatches if d["tag"] == tag and d["index"] >= after), None)
        if dispatch is None:
            return None
        engines = [e for e in dispatch["engines"] if e != 31]
        engine_bits = sum(1 << e for e in engines)
        # Every unit of a job starts in one cycle, the one nearest its dispatch event
        starts = [(abs(index - dispatch["index"]), index, vector) for index, vector in self.starts
                  if vector & ENGINE_MASK == engine_bits]
        if not starts:
            return {"dispatch": dispatch, "engines": engines, "start": None}
        _, start, vector = min(starts)
        routes = {e: self.route(e, start) for e in engines}
        channels = {c - CHANNEL_UNIT for c in bits(vector & CHANNEL_MASK)}
        pipes, write_channel = set(), None
        for engine, word in routes.items():
            if word is None:
                continue
            used_channels, used_pipes = shapes.route_units(engine, word)
            pipes |= used_pipes
        last = engines[-1]
        last_route = routes[last] or 0
        if last_route & shapes.ROUTE_WRITE_CHANNEL:
            write_channel = placement.OUTPUT_DESTINATIONS[placement.ENGINES[last]][1][0]
        free = next((index for index, vector in self.frees
                     if index > start and vector & engine_bits), None)
        job = {"dispatch": dispatch, "engines": engines, "start": start, "start_vector": vector,
               "routes": routes, "channels": channels, "pipes": pipes,
               "write_channel": write_channel, "free": free}

        # End flag of the job's slot, by the rules: failed, or final unit
        # finished, which for an aggregation is its results ready
        def ended(finished, channel_flags, errors, results):
            if errors & engine_bits:
                return True
            if write_channel is not None:
                return bool(channel_flags >> write_channel & 1)
            ready = results >> (last - 10) & 1 if 10 <= last < 14 else 0
            return bool(finished >> last & 1 or ready)
        job["end"] = self.first_flag(start + 1, ended)
        if job["end"] is not None and free is not None and job["end"] >= free:
            job["end"] = None
        job["abort"] = next((index for index, vector in self.aborts[1:]
                             if start < index and vector & engine_bits), None)
        job["end_event"] = next((e for e in self.job_ends if e["tag"] == tag
                                 and e["index"] >= dispatch["index"]), None)
        return job


class ResultTakes:
    """Enabled cycles in which an aggregation engine's result word is taken."""

    def __init__(self, bench):
        try:
            self.valid, self.ready = bench.dut.result_valid, bench.dut.result_ready
        except AttributeError as missing:
            raise CheckFailure("sb_tile lacks a result stream net: %s" % missing)
        self.takes = []
        bench.observers.append(self.sample)

    def sample(self, index):
        taken = int(self.valid.value) & int(self.ready.value)
        for number in range(4):
            if taken >> number & 1:
                self.takes.append((index, 10 + number))

    def of(self, engine, after, before):
        """Takes of one engine (10 to 13) in after < index <= before."""
        return [index for index, taker in self.takes if taker == engine and after < index <= before]


# =============================================================================
# Jobs at fixed addresses, posted again for repeated runs
# =============================================================================

class Ring:
    def __init__(self, queue, base, size=5, sequence=1000):
        self.queue = queue
        self.base = base
        self.size = size
        self.slot = 0
        self.sequence = sequence

    async def enable(self, bench):
        await bench.setup_queue(self.queue, self.base, self.size, head=self.slot,
                                sequence=self.sequence)

    def take(self):
        slot, sequence = self.slot, self.sequence
        self.slot = (self.slot + 1) % (1 << self.size)
        self.sequence += 1
        return slot, sequence


class FixedJob:
    """A job whose argument block, columns and areas stay at one address.

    The area holds the argument block at +0, the status word at +0x200, the
    output or result block at +0x400 and column k at +0x4000 + 0x4000 x k.
    """

    STATUS_OFFSET = 0x200
    OUTPUT_OFFSET = 0x400
    COLUMN_OFFSET = 0x4000
    COLUMN_STRIDE = 0x4000

    def __init__(self, name, queue, stages, area, columns=(), rows=0, tag=0, opcode=None,
                 output_bytes=0x3000):
        from starboard import jobs
        self.name = name
        self.queue = queue
        self.stages = stages
        self.area = area
        self.rows = rows
        self.tag = tag
        self.opcode = queue + 1 if opcode is None else opcode
        self.columns = list(columns)
        self.output_bytes = output_bytes
        self.result = stages[-1].kind == jobs.KIND_AGGREGATION
        self.status = area + self.STATUS_OFFSET
        self.output = area + self.OUTPUT_OFFSET
        self.addresses = [area + self.COLUMN_OFFSET + self.COLUMN_STRIDE * k
                          for k in range(len(self.columns))]
        self.block = jobs.build_argument_block(
            stages, row_count=rows, columns=self.addresses,
            output_address=0 if self.result else self.output,
            result_address=self.output if self.result else 0)
        self.expected = None
        self.expected_memory = None
        self.descriptor = None

    def load(self, memory):
        memory.write(self.area, self.block)
        for address, column in zip(self.addresses, self.columns):
            memory.write(address, column if isinstance(column, bytes) else words(column))

    def post(self, bench, ring):
        """Clear the status and output areas, predict the job and write its slot."""
        from starboard import jobs, model
        bench.memory.write(self.status, bytes(32))
        bench.memory.write(self.output, bytes(self.output_bytes))
        slot, sequence = ring.take()
        self.descriptor = jobs.build_descriptor(sequence, self.opcode, self.area, self.status,
                                                self.tag)
        self.expected_memory = bench.memory.copy()
        self.expected = model.run_job(self.expected_memory, self.descriptor, ring.queue)
        bench.post(ring.base, slot, self.descriptor)
        return self

    async def check(self, bench, limit=200000):
        """Wait for the status word; compare it and every result with the model."""
        expected = self.expected
        status = await bench.wait_status(self.status, limit)
        if status.error and expected.possible_errors:
            if status.error not in expected.possible_errors:
                raise CheckFailure("%s: error %d, model allows %s" % (
                    self.name, status.error, sorted(expected.possible_errors)))
        elif not status.compare(expected.status):
            raise CheckFailure("%s: status %s, model %s (fields %s)" % (
                self.name, status, expected.status, status.differences(expected.status)))
        for address, length in expected.writes[:-1]:
            if bench.memory.read(address, length) != self.expected_memory.read(address, length):
                raise CheckFailure("%s: %d bytes at 0x%x differ from the model" % (
                    self.name, length, address))
        if not status.error:
            spare = self.output_bytes - sum(length for address, length in expected.writes[:-1]
                                            if address == self.output)
            written = sum(length for address, length in expected.writes[:-1] if address == self.output)
            if bench.memory.read(self.output + written, spare) != bytes(spare):
                raise CheckFailure("%s: bytes written beyond the result area" % self.name)
        return status


def status_requests(bench, job, after=0):
    """Enabled cycles of the write requests to a job's status word."""
    return [index for index, write, address in bench.requests
            if write and address == job.status // 32 and index >= after]


async def read_trace_entries(bench):
    """TRACE_STATUS and every entry written since the arm."""
    status = await bench.read_register(TRACE_STATUS)
    count = status >> 16 & 0x1FFF
    return status, [await bench.read_trace(index) for index in range(count)]


async def wait_units_idle(bench, limit=20):
    """UNITS_BUSY and TILE_STATUS read zero, or CheckFailure with both values."""
    for _ in range(limit):
        units = await bench.read_register(UNITS_BUSY) & 0xFFFF
        engines = await bench.read_register(TILE_STATUS) & ENGINE_MASK
        if not units and not engines:
            return
        await bench.cycles(50)
    raise CheckFailure("units still busy: engines 0x%x, channels and pipes 0x%x" % (engines, units))


# =============================================================================
# Runs released with HOLD, compared between two release phases
# =============================================================================

def string_area(rng, length, letters=b"abcxyzgit"):
    """NUL-terminated strings of up to six letters, exactly 'length' bytes."""
    area = bytearray()
    while len(area) < length:
        area += bytes(rng.choice(letters) for _ in range(rng.randint(0, 6))) + b"\0"
    area = area[:length]
    if area:
        area[-1] = 0
    return bytes(area)


class ReleasedRun:
    """One set of jobs released together, with what the tile did for each."""

    def __init__(self, bench, monitor, rings):
        self.bench = bench
        self.monitor = monitor
        self.rings = rings
        self.anchor = None
        self.jobs = []
        self.records = {}
        self.statuses = {}
        self.trace = None

    async def prepare(self, jobs, sequence):
        """HOLD, rings back to slot 0 at fresh sequence numbers, jobs posted."""
        bench = self.bench
        await bench.write_register(TILE_CONTROL, 1)
        for ring in self.rings.values():
            ring.slot = 0
            ring.sequence = sequence + 64 * ring.queue
            await ring.enable(bench)
        for job in jobs:
            job.post(bench, self.rings[job.queue])
        self.jobs = list(jobs)

    async def release(self, trace_control=None, phase=None):
        """Clear HOLD; with phase, in the enabled cycle that puts the first
        request at phase (mod 8) from the given reference (reference, latency)."""
        bench = self.bench
        if trace_control is not None:
            await bench.write_register(TRACE_CONTROL, trace_control)
        if phase is not None:
            reference, latency, residue = phase
            while (bench.enabled + latency - reference) % 8 != residue:
                await bench.cycles(1)
        self.written = bench.enabled
        self.first_request = len(bench.requests)
        self.monitor.clear()
        await bench.write_register(TILE_CONTROL, 0)

    async def finish(self, limit=100000):
        bench = self.bench
        for job in self.jobs:
            try:
                self.statuses[job.name] = await job.check(bench, limit)
            except CheckFailure as failure:
                raise CheckFailure("%s; %s" % (failure, self.diagnosis()))
        while len(bench.requests) <= self.first_request:
            await bench.cycles(1)
        self.anchor = bench.requests[self.first_request][0]
        await bench.cycles(100)
        for job in self.jobs:
            record = self.monitor.job(job.tag, self.anchor - 64)
            if record is None or record.get("start") is None:
                raise CheckFailure("%s: no dispatch or start seen; %s" % (job.name, self.diagnosis()))
            record["status_requests"] = status_requests(bench, job, record["start"])
            record["status"] = record["status_requests"][0]
            if record["end"] is None:
                raise CheckFailure("%s: no end flag before the free; %s" % (job.name, self.diagnosis()))
            record["delay"] = record["status"] - record["end"]
            self.records[job.name] = record

    def status_faults(self):
        return ["%s: status write requests at %s" % (name, record["status_requests"])
                for name, record in self.records.items() if len(record["status_requests"]) != 1]

    def diagnosis(self):
        """What the monitor saw of each job, for a failure message."""
        lines = []
        for job in self.jobs:
            record = self.monitor.job(job.tag)
            if record is None:
                lines.append("%s not dispatched" % job.name)
                continue
            lines.append("%s: dispatch %d engines %s start %s end %s abort %s free %s status %s" % (
                job.name, record["dispatch"]["index"], record["engines"], record["start"],
                record.get("end"), record.get("abort"), record.get("free"),
                status_requests(self.bench, job)))
        lines.append("flags now %s, enabled cycle %d, last requests %s" % (
            self.monitor.flags[-1], self.bench.enabled, self.bench.requests[-4:]))
        return "; ".join(lines)

    def relative(self, name, field):
        return self.records[name][field] - self.anchor

    def timeline(self):
        """Per job: dispatch, start, end, status request and free from the anchor."""
        return {job.name: tuple(self.relative(job.name, field) if self.records[job.name][field]
                                is not None else None
                                for field in ("start", "end", "status", "free"))
                for job in self.jobs}

    def slots(self):
        """Job slot of each job: lowest free at its start, freed at its status request."""
        events = []
        for job in self.jobs:
            record = self.records[job.name]
            events.append((record["start"], 1, job.name))
            events.append((record["status"], 0, job.name))
        taken, slot_of = {}, {}
        for _, kind, name in sorted(events):
            if kind:
                slot = min(set(range(8)) - set(taken.values()))
                taken[name] = slot
                slot_of[name] = slot
            else:
                taken.pop(name, None)
        return slot_of

    def end_groups(self):
        """Names of jobs that ended in each cycle shared by two or more."""
        by_end = {}
        for job in self.jobs:
            by_end.setdefault(self.records[job.name]["end"], []).append(job.name)
        return {end: names for end, names in by_end.items() if len(names) > 1}

    def adjacent_pairs(self):
        ends = sorted((self.records[job.name]["end"], job.name) for job in self.jobs)
        return [(first, second) for (a, first), (b, second) in zip(ends, ends[1:]) if b - a == 1]

    def order_faults(self):
        """Jobs that ended in one cycle but were not served in slot order."""
        faults = []
        slots = self.slots()
        for end, names in self.end_groups().items():
            by_slot = sorted(names, key=lambda name: slots[name])
            by_status = sorted(names, key=lambda name: self.records[name]["status"])
            if by_slot != by_status:
                faults.append("ended together at %d: slots %s, status requests in order %s" % (
                    end - self.anchor, [(n, slots[n]) for n in by_slot], by_status))
            ends = [e for e in self.monitor.job_ends if e["tag"] in
                    {job.tag for job in self.jobs if job.name in names}]
            tags = {job.tag: job.name for job in self.jobs}
            by_event = [tags[e["tag"]] for e in sorted(ends, key=lambda e: e["index"])]
            if by_event != by_slot:
                faults.append("ended together at %d: job end events in order %s, slots %s" % (
                    end - self.anchor, by_event, by_slot))
        return faults
