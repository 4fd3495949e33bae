# =============================================================================
# dispatcher_bench.py      Memory, queues and scripted units for sb_dispatcher
# =============================================================================

import cocotb
from cocotb.clock import Clock
from cocotb.triggers import FallingEdge, Timer

from starboard import jobs, model, placement
from starboard.memory import Memory
from tile_bench import CheckFailure, words

LATENCY = 16
GROUP_CYCLES = 37
ENGINE_NAMES = placement.ENGINES
FIRST_AGGREGATION = 10

QUEUE_BASE, QUEUE_SIZE, QUEUE_HEAD, QUEUE_SEQ = range(4)


def word_list(data):
    return [int.from_bytes(data[8 * k: 8 * k + 8], "little") for k in range(len(data) // 8)]


# =============================================================================
# Scripted aggregation engine
# =============================================================================

class ScriptedAggregation:
    """Offers a job's result words as the engine does, at planned cycles.

    offers[k] is the earliest cycle of word k. On top of the plan a group is
    offered only 37 cycles after the one before began and after its last
    word was taken, and a word only after the one before it was taken.
    """

    def __init__(self, number, result, group_words, start):
        self.number = number
        self.words = word_list(result)
        self.group_words = group_words
        self.start = start
        self.offers = [None] * len(self.words)
        self.next = 0
        self.taken = []
        self.group_starts = []
        self.offered = None
        self.freed = False

    def plan(self, first, spacing=GROUP_CYCLES):
        """Group g from first + spacing x g, its words one after another."""
        for word in range(len(self.words)):
            self.offers[word] = first + spacing * (word // self.group_words)

    def earliest(self, word):
        limits = [self.offers[word]]
        if word % self.group_words == 0 and word:
            group = word // self.group_words
            limits.append(self.group_starts[group - 1] + GROUP_CYCLES)
            limits.append(self.taken[word - 1] + 1)
        elif word:
            limits.append(self.taken[word - 1] + 1)
        if any(limit is None for limit in limits):
            return None
        return max(limits)

    def drive(self, cycle):
        """(valid, data, last) of this cycle."""
        if self.freed or self.next >= len(self.words):
            return 0, 0, 0
        earliest = self.earliest(self.next)
        if earliest is None or cycle < earliest:
            return 0, 0, 0
        if self.offered is None:
            self.offered = cycle
            if self.next % self.group_words == 0:
                self.group_starts.append(cycle)
        return 1, self.words[self.next], int(self.next == len(self.words) - 1)

    def took(self, cycle):
        self.taken.append(cycle)
        self.offered = None
        self.next += 1


class ScriptedChannel:
    """The write channel of a job: finished at a planned cycle, with its rows."""

    def __init__(self, number, rows, start):
        self.number = number
        self.rows = rows
        self.start = start
        self.finish = None
        self.freed = False

    def finished(self, cycle):
        return not self.freed and self.finish is not None and cycle >= self.finish


# =============================================================================
# Jobs in the bench memory
# =============================================================================

class BenchJob:
    """A job at a fixed area, with the model's status and results."""

    def __init__(self, name, queue, stages, area, columns, rows, tag):
        self.name = name
        self.queue = queue
        self.stages = stages
        self.area = area
        self.rows = rows
        self.tag = tag
        self.columns = columns
        self.status = area + 0x200
        self.output = area + 0x400
        self.addresses = [area + 0x2000 + 0x1000 * k for k in range(len(columns))]
        self.result = stages[-1].kind == jobs.KIND_AGGREGATION
        self.block = jobs.build_argument_block(
            stages, row_count=rows, columns=self.addresses,
            output_address=0 if self.result else self.output,
            result_address=self.output if self.result else 0)
        self.expected = None
        self.expected_memory = None
        self.unit = None
        self.start = None
        self.engines = None
        self.on_start = None
        self.posted = None

    @property
    def group_words(self):
        config = self.stages[-1].config
        groups, extremes = config[0], config[1] & 1
        return 4 if extremes or not groups else 2

    @property
    def result_bytes(self):
        config = self.stages[-1].config
        groups, extremes = config[0], config[1] & 1
        if not groups:
            return 32
        return 32 * groups if extremes else 16 * groups

    def load(self, memory):
        memory.write(self.area, self.block)
        memory.write(self.status, bytes(32))
        memory.write(self.output, bytes(0x1000))
        for address, column in zip(self.addresses, self.columns):
            memory.write(address, words(column))

    def predict(self, memory, descriptor):
        self.expected_memory = memory.copy()
        self.expected = model.run_job(self.expected_memory, descriptor, self.queue)
        if self.expected.status is None or self.expected.status.error:
            raise CheckFailure("%s: the model ends it with %s" % (self.name, self.expected.status))

    def result_block(self):
        return self.expected_memory.read(self.output, self.result_bytes)

    def check(self, memory):
        """Status and results against the model; tile cycles are not predicted."""
        status = model.StatusWord.from_bytes(memory.read(self.status, 32))
        faults = []
        if not status.done:
            faults.append("%s: no status word" % self.name)
        elif not status.compare(self.expected.status):
            faults.append("%s: status %s, model %s (fields %s)" % (
                self.name, status, self.expected.status, status.differences(self.expected.status)))
        if self.result:
            written = memory.read(self.output, 0x1000)
            wanted = self.expected_memory.read(self.output, 0x1000)
            if written != wanted:
                first = next(k for k in range(0x1000) if written[k] != wanted[k])
                faults.append("%s: result block differs from the model from byte %d" % (
                    self.name, first))
        return status, faults


# =============================================================================
# Bench
# =============================================================================

class DispatcherBench:
    """sb_dispatcher with the tile memory arbiter, every cycle enabled.

    Inputs of a cycle are driven at its falling edge and everything is
    sampled 1 ns later, so a sample shows the dispatcher's registers and the
    inputs that its next edge takes.
    """

    def __init__(self, dut):
        self.dut = dut
        self.dispatcher = dut.u_dispatcher
        self.memory = Memory()
        self.cycle = 0
        self.returns = {}
        self.write_beats = None
        self.requests = []
        self.writes = []
        self.host_writes = []
        self.observers = []
        self.aggregations = {}
        self.channels = {}
        self.jobs = {}
        self.dispatches = []
        self.starts = []
        self.frees = []
        self.last_request = None
        self.actions = {}
        self.resetting = False

    async def start(self):
        dut = self.dut
        cocotb.start_soon(Clock(dut.clock, 20, unit="ns").start())
        dut.reset.value = 1
        for name in ("hold", "queue_enable", "host_write", "host_queue", "host_field",
                     "host_value", "channel_request", "mem_rvalid", "mem_rdata", "engine_finished",
                     "engine_error", "channel_finished", "channel_rows_written", "result_valid",
                     "result_data", "result_last", "string_count"):
            getattr(dut, name).value = 0
        dut.hold.value = 1
        dut.poll_interval.value = 16
        for _ in range(4):
            await FallingEdge(dut.clock)
        dut.reset.value = 0
        cocotb.start_soon(self._run())
        await self.cycles(4)

    async def restart(self):
        """Reset the dispatcher and arbiter and begin again on an empty memory."""
        dut = self.dut
        self.resetting = True
        dut.reset.value = 1
        dut.hold.value = 1
        dut.queue_enable.value = 0
        dut.channel_request.value = 0
        await self.cycles(4)
        self.memory = Memory()
        self.returns.clear()
        self.write_beats = None
        self.last_request = None
        for records in (self.requests, self.writes, self.host_writes, self.observers,
                        self.dispatches, self.starts, self.frees):
            records.clear()
        self.aggregations.clear()
        self.channels.clear()
        self.jobs.clear()
        self.actions.clear()
        dut.reset.value = 0
        self.resetting = False
        await self.cycles(4)

    def at(self, cycle, action):
        """Run action() when the inputs of that cycle are driven."""
        if cycle <= self.cycle:
            raise CheckFailure("action planned for cycle %d at cycle %d" % (cycle, self.cycle))
        self.actions.setdefault(cycle, []).append(action)

    async def cycles(self, count):
        for _ in range(count):
            await FallingEdge(self.dut.clock)

    async def until(self, test, limit, what):
        for _ in range(limit):
            if test():
                return self.cycle
            await FallingEdge(self.dut.clock)
        raise CheckFailure("%s not seen within %d cycles (cycle %d)" % (what, limit, self.cycle))

    # ------------------------------------------------------------------
    # Cycle loop
    # ------------------------------------------------------------------
    async def _run(self):
        dut = self.dut
        while True:
            await FallingEdge(dut.clock)
            self.cycle += 1
            cycle = self.cycle
            if self.resetting:
                dut.mem_rvalid.value = 0
                dut.result_valid.value = 0
                dut.channel_finished.value = 0
                continue
            for action in self.actions.pop(cycle, []):
                action()
            if cycle in self.returns:
                dut.mem_rvalid.value = 1
                dut.mem_rdata.value = self.returns.pop(cycle)
            else:
                dut.mem_rvalid.value = 0
            if self.host_writes:
                queue, field, value = self.host_writes.pop(0)
                dut.host_write.value = 1
                dut.host_queue.value = queue
                dut.host_field.value = field
                dut.host_value.value = value & 0xFFFFFFFF
            else:
                dut.host_write.value = 0
            self._drive_units(cycle)
            await Timer(1, unit="ns")
            self._memory_cycle(cycle)
            for observer in self.observers:
                observer(cycle)
            self._sample_units(cycle)

    def _memory_cycle(self, cycle):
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
            if self.last_request is not None and cycle - self.last_request < 4:
                raise CheckFailure("memory request at %d, %d cycles after the one before" % (
                    cycle, cycle - self.last_request))
            self.last_request = cycle
            self.requests.append((cycle, write, address))
            if write:
                self.write_beats = (address, [int(dut.mem_wdata.value)],
                                    [int(dut.mem_wmask.value)], cycle)
            else:
                data = self.memory.read(32 * address, 32)
                for beat in range(4):
                    self.returns[cycle + LATENCY + beat] = int.from_bytes(
                        data[8 * beat: 8 * beat + 8], "little")

    def _perform_write(self, address, beats, masks, first):
        data = b"".join(beat.to_bytes(8, "little") for beat in beats)
        enables = 0
        for number, mask in enumerate(masks):
            enables |= mask << (8 * number)
        self.memory.write_burst(address, data, enables)
        self.writes.append((first, address, data, enables))

    # ------------------------------------------------------------------
    # Scripted units
    # ------------------------------------------------------------------
    def _drive_units(self, cycle):
        dut = self.dut
        valid = data = last = 0
        for number, engine in self.aggregations.items():
            offer, word, final = engine.drive(cycle)
            valid |= offer << number
            data |= word << (64 * number)
            last |= final << number
        dut.result_valid.value = valid
        dut.result_data.value = data
        dut.result_last.value = last
        finished = rows = 0
        for number, channel in self.channels.items():
            if channel.finished(cycle):
                finished |= 1 << number
            if not channel.freed:
                rows |= channel.rows << (32 * number)
        dut.channel_finished.value = finished
        dut.channel_rows_written.value = rows

    def _sample_units(self, cycle):
        dispatcher = self.dispatcher
        ready = int(dispatcher.result_ready.value)
        taken = int(self.dut.result_valid.value) & ready
        for number, engine in self.aggregations.items():
            if taken >> number & 1:
                engine.took(cycle)
        free = int(dispatcher.unit_free.value)
        if free:
            self.frees.append((cycle, free))
            for number, engine in self.aggregations.items():
                if free >> (FIRST_AGGREGATION + number) & 1:
                    engine.freed = True
            for number, channel in self.channels.items():
                if free >> (22 + number) & 1:
                    channel.freed = True
        start = int(dispatcher.unit_start.value)
        if start:
            self.starts.append((cycle, start))
        if int(dispatcher.trace_event_valid.value) and int(dispatcher.trace_event_code.value) == 1:
            payload = int(dispatcher.trace_event_payload.value)
            tag = payload >> 3 & 0xFFFF
            engines = [payload >> (19 + 5 * stage) & 31 for stage in range(4)]
            engines = [engine for engine in engines if engine != 31]
            self.dispatches.append((cycle, tag, engines))
            job = self.jobs.get(tag)
            if job is None:
                raise CheckFailure("dispatch of an unknown tag 0x%x at %d" % (tag, cycle))
            if not start:
                raise CheckFailure("%s dispatched at %d without a start" % (job.name, cycle))
            self._started(job, engines, cycle)

    def _started(self, job, engines, cycle):
        job.start = cycle
        job.engines = engines
        final = engines[-1]
        if job.result:
            number = final - FIRST_AGGREGATION
            job.unit = ScriptedAggregation(number, job.result_block(), job.group_words, cycle)
            self.aggregations[number] = job.unit
        else:
            channel = placement.OUTPUT_DESTINATIONS[ENGINE_NAMES[final]][1][0]
            job.unit = ScriptedChannel(channel, job.expected.status.rows_out, cycle)
            self.channels[channel] = job.unit
        if job.on_start is not None:
            job.on_start(job, cycle)

    # ------------------------------------------------------------------
    # Host side
    # ------------------------------------------------------------------
    def setup_queue(self, queue, base, size, head=0, sequence=0):
        self.host_writes += [(queue, QUEUE_BASE, base), (queue, QUEUE_SIZE, size),
                             (queue, QUEUE_HEAD, head), (queue, QUEUE_SEQ, sequence)]

    def post(self, job, ring, on_start=None):
        """Predict a job with the model and write its descriptor into the ring."""
        slot, sequence = ring.take()
        descriptor = jobs.build_descriptor(sequence, job.queue + 1, job.area, job.status, job.tag)
        job.load(self.memory)
        job.predict(self.memory, descriptor)
        job.on_start = on_start
        self.jobs[job.tag] = job
        self.memory.write(ring.base + 32 * slot, descriptor)
        job.posted = self.cycle
        return job

    def write_requests(self, first, last):
        """Write requests to the bursts first to last, as (cycle, burst)."""
        return [(cycle, address) for cycle, write, address in self.requests
                if write and first <= address <= last]
