# =============================================================================
# test_writer.py  Top-level tests of the result writer
# =============================================================================

import bisect
import math
import struct

import cocotb
from cocotb.triggers import Timer

import top_jobs
from starboard import placement, registers as reg, trace
from starboard.jobs import Opcode
from test_top import (ARM, DISPATCH_EVENTS, HANDSHAKE_EVENTS, MEM_PERIOD_PS, SCALE,
                      TILE_PERIOD_PS, TRACED_JOB_ONLY, RawRequests, Watch, access_at_release,
                      check_fill, check_ports, check_release, check_stays_released, level,
                      line_start, now_ps, read_request, region_part, rows, words,
                      write_request)
from top_bench import BURST, Ring, bench_for

REPLY_EVENTS = 1 << 6
TRACE_ENTRIES = 6144
TRACE_OVERFLOW = 1 << 3

LATENCY = 16
GROUP_CYCLES = 37
MATCHER_READS = 37
WORD_WAIT = 13
COUNT_WAIT = 4
RECORD_WAIT = 8

# Fetch to start on an idle tile in the specification's table, which was
# measured on the tile-level bench. The start bounds use each job's own idle
# figure, measured here from the trace in the same way as beside a read-out,
# and this one is only logged beside it.
IDLE_FETCH_TO_START = {"one-stage selection": 100}

JOB_LIMIT_US = rows(2000, 8000)


# =============================================================================
# Bounds of the dispatcher beside read-outs (specification section 7.7)
# =============================================================================

CHANNELS = 8


def request_wait(channels):
    """W_k, the longest wait of a dispatcher request behind one request.

    Channels of jobs that follow one another in a window are counted once
    each, so the count is cut to the eight the arbiter has.
    """
    channels = min(channels, CHANNELS)
    return 4 * channels + 8 if channels else 9


def grant_wait(channels):
    """Longest wait of a presented dispatcher request for its grant."""
    return 4 * min(channels, CHANNELS) + 3


def service_cycles(channels, held=False, drained=False):
    """Longest end service: a hand-off or a status, a held status, a drain."""
    wait = request_wait(channels)
    if held:
        return 12 * wait + 13
    return 2 * wait + 13 + (LATENCY + 8 if drained else 0)


def chain_bound(alone, readouts, channels):
    """Least T' with T' = T + 4 x r x (ceil(T' / 37) + 2) + W_k, and the wait of the
    job's record writes behind counts and status beats."""
    wait = request_wait(channels)
    bound = alone + wait
    while True:
        following = alone + 4 * readouts * (math.ceil(bound / GROUP_CYCLES) + 2) + wait
        if following == bound:
            return bound + RECORD_WAIT
        bound = following


def fetch_bound(poll_interval):
    return poll_interval + 5 * (request_wait(0) + 4) + LATENCY + 4


def argument_area(plan):
    _, stages = argument_block(plan)
    return set(bursts(plan.argument, BURST * (1 + len(stages))))


def round_delays(port, others, first, last):
    """What other jobs add to the fetch bound between two cycles: W_0 for each status
    write and argument read, and the end services that hold a poll round back (one
    for each status and one for each hand-off)."""
    statuses = [other for other in others
                if any(first <= cycle <= last for cycle in port.cycles(1, [other.status // BURST]))]
    reads = sum(1 for other in others for cycle in port.cycles(0, argument_area(other))
                if first <= cycle <= last)
    handoffs = [other for other in others if is_aggregation(other)
                and any(first - service_cycles(0) <= cycle <= last
                        for cycle in port.cycles(0, read_areas(other))[-1:])]
    return (request_wait(0) * (len(statuses) + reads)
            + sum(service_cycles(0, held=is_aggregation(other)) for other in statuses)
            + service_cycles(0) * len(handoffs))


def argument_block(plan):
    """Header words and stage words of a plan's argument block."""
    block = plan.loads[-1][1]
    header = struct.unpack("<8I", block[:BURST])
    stages = [struct.unpack("<8I", block[BURST * (k + 1):BURST * (k + 2)])
              for k in range(header[0] & 7)]
    return header, stages


def argument_reads(plan):
    _, stages = argument_block(plan)
    matchers = sum(1 for stage in stages if stage[0] & 0xF == 4)
    return 1 + len(stages) + MATCHER_READS * matchers


def columns_of(plan):
    """Column areas of a plan, as (address, length)."""
    header, _ = argument_block(plan)
    addresses = set(header[4:8])
    return [(address, len(data)) for address, data in plan.loads if address in addresses]


def bursts(address, length):
    return range(address // BURST, (address + length + BURST - 1) // BURST)


def result_area(plan):
    """Burst addresses of the result block of an aggregation plan."""
    address, length = plan.clears[0]
    return bursts(address, length - BURST)


# =============================================================================
# Tile memory port
# =============================================================================

def port_watch(dut, **more):
    top = dut.dut
    return Watch(top.tile_clk, enable=top.u_shell.tile_enable, valid=top.mem_req_valid,
                 write=top.mem_req_write, address=top.mem_req_address, **more)


class Port:
    """Requests of a watched tile memory port, numbered in enabled tile cycles."""

    def __init__(self, samples):
        self.times = []
        self.requests = []
        for row in samples:
            if row["enable"] != 1:
                continue
            if row["valid"] == 1:
                self.requests.append((len(self.times), row["write"], row["address"]))
            self.times.append(row["time"])

    def cycle_at(self, time):
        """Enabled cycle in progress at a simulation time."""
        return bisect.bisect_right(self.times, time) - 1

    def cycles(self, write, addresses):
        addresses = set(addresses)
        return [cycle for cycle, kind, address in self.requests
                if kind == write and address in addresses]


def read_areas(plan):
    return {burst for address, length in columns_of(plan) for burst in bursts(address, length)}



def is_aggregation(plan):
    return plan.outcome.placement.output_channel is None


def channels_of(plan):
    return len(plan.outcome.placement.units()[1])


def groups_of(plan):
    """Group count of the final stage, from word 1 of its stage burst."""
    _, stages = argument_block(plan)
    return stages[-1][1] & 0x3FF if is_aggregation(plan) else 0


def output_area(plan):
    """Burst addresses of the result block or output column, without the guard burst."""
    address, length = plan.clears[0]
    return set(bursts(address, length - BURST))


class Seen:
    """Requests of one plan on the tile memory port, in enabled cycles of the watch.

    The port shows a request two cycles after its grant, so every difference
    of two figures here is one of grants.
    """

    def __init__(self, port, plan, status=True):
        self.plan = plan
        self.reads = port.cycles(0, read_areas(plan))
        self.writes = port.cycles(1, output_area(plan))
        statuses = port.cycles(1, [plan.status // BURST])
        assert self.reads, f"{plan.name}: no column read on the tile memory port"
        if status:
            assert len(statuses) == 1, f"{plan.name}: {len(statuses)} status writes"
        self.status = statuses[0] if statuses else None

    @property
    def first_read(self):
        return self.reads[0]

    @property
    def last_read(self):
        return self.reads[-1]

    @property
    def end_to_status(self):
        return self.status - self.last_read

    def active(self, first, last):
        """Whether a channel of the plan requests between two cycles."""
        requests = self.reads if is_aggregation(self.plan) else self.reads + self.writes
        return any(first <= cycle <= last for cycle in requests)


def readout_bound(seen, alone, others):
    """End-to-status bound of an aggregation job beside other jobs (spec 7.7).

    Its end is taken at its last column read, which comes a fixed number of
    cycles before its end flag when both its ports read channels, and its
    figure alone is measured the same way. Four cycles are allowed for the
    wait of its count for the store's write port. The grant of its status request is
    added once, because the port shows grants. A burst becomes full only
    after the one before it was sent, so each burst's wait takes W_k from the
    channels requesting since the previous result write. The end services
    counted are the hand-off of every other aggregation job whose last read
    falls from one service before this job's last read to its status, and
    every other status in that time.
    """
    first, last = seen.last_read, seen.status

    def requesting(low, high):
        return min(CHANNELS, sum(channels_of(other.plan) for other in others
                                 if other.active(low, high)))

    channels = requesting(first, last)
    service = service_cycles(channels)
    statuses = [other for other in others if first <= other.status <= last]
    handoffs = [other for other in others if is_aggregation(other.plan)
                and first - service <= other.last_read <= last]
    sent = [first] + seen.writes
    burst_waits = sum(9 * request_wait(requesting(low, high)) + 1
                      for low, high in zip(sent, sent[1:]))
    terms = (WORD_WAIT * max(1, groups_of(seen.plan)) + COUNT_WAIT
             + burst_waits
             + request_wait(channels) * len(statuses)
             + service * len(handoffs)
             + sum(service_cycles(channels, held=is_aggregation(other.plan),
                                  drained=bool(other.plan.outcome.status.error))
                   for other in statuses)
             + grant_wait(channels))
    return alone + terms, channels


async def written_at(bench, address, value, limit_us=200):
    """Last time at which the SDRAM still held another word than value at address."""
    before = now_ps()
    deadline = before + limit_us * 1000000
    while before < deadline:
        text = await bench.backdoor_word(address)
        if not text.strip("01") and int(text, 2) == value:
            return before
        before = now_ps()
        await Timer(MEM_PERIOD_PS, "ps")
    raise AssertionError(f"word {address:#x} not written within {limit_us} us")


async def post_timed(bench, ring, plan):
    """Post a plan and return the time of its sequence word write."""
    slot, sequence = ring.slot(), ring.sequence
    watcher = cocotb.start_soon(written_at(bench, slot, sequence))
    await bench.post(ring, plan)
    return slot, await watcher


def fetch_cycle(port, slot):
    """Enabled cycle of the fetch: the second beat of the last poll read of the slot."""
    polls = port.cycles(0, [slot // BURST])
    return polls[-1] + LATENCY + 1 if polls else None


# =============================================================================
# Jobs, rings and trace
# =============================================================================

def rings_for(space, plans, sequence):
    return {queue: Ring(queue, space.take(32 * 16), 4, sequence=sequence + 0x10 * queue)
            for queue in sorted({plan.queue for plan in plans})}


async def post_all(bench, rings, plans, trace_control=ARM | DISPATCH_EVENTS | REPLY_EVENTS):
    for ring in rings.values():
        await bench.enable_ring(ring)
    for plan in plans:
        await bench.load(plan)
        await bench.post(rings[plan.queue], plan)
    await bench.write_register(reg.TRACE_CONTROL, trace_control)


async def disable_when_fetched(bench, rings, queues):
    """Disable each queue once its ring's HEAD has reached the ring's own."""
    for queue in queues:
        ring = rings[queue]
        address = reg.queue_register(queue, reg.QUEUE_HEAD)
        for _ in range(200):
            if await bench.read_register(address) == ring.head:
                break
            await Timer(1, "us")
        else:
            raise AssertionError(f"queue {queue} did not fetch its jobs")
        await bench.write_register(reg.queue_register(queue, reg.QUEUE_ENABLE), 0)


async def finish(bench, plans, faults, fill=True):
    """Wait for every plan and compare it with the model; returns the status words."""
    statuses = []
    for plan in plans:
        status = await bench.wait_done(plan, JOB_LIMIT_US)
        statuses.append(status)
        try:
            await bench.check(plan, status)
            if fill and not plan.outcome.status.error:
                await check_fill(bench, plan)
        except AssertionError as failure:
            faults.append(str(failure))
    return statuses


async def read_trace(bench):
    status, entries, records = await bench.read_all_trace()
    assert entries, f"no trace entries, TRACE_STATUS {status:#x}"
    assert not status & TRACE_OVERFLOW and len(entries) < TRACE_ENTRIES, \
        f"trace overflowed or filled, TRACE_STATUS {status:#x}"
    return records


def dispatch_of(records, plan):
    found = [r for r in records if isinstance(r, trace.Dispatch) and r.job_tag == plan.tag]
    assert len(found) == 1, f"{plan.name}: {len(found)} dispatch events"
    return found[0]


def end_of(records, plan):
    found = [r for r in records if isinstance(r, trace.JobEnd) and r.job_tag == plan.tag]
    assert len(found) == 1, f"{plan.name}: {len(found)} job end events"
    return found[0]


def last_channel_reply(records, plan):
    """Cycle of the last reply to a read of the plan's columns."""
    areas = read_areas(plan)
    cycles = [r.cycle for r in records if isinstance(r, trace.MemoryReply)
              and r.requester != trace.DISPATCHER and r.burst_address in areas]
    assert cycles, f"{plan.name}: no column reply in the trace"
    return max(cycles)


def fetch_to_start(records, plan, slot):
    """Enabled cycles from the fetch (second beat of the poll reply) to the dispatch."""
    start = dispatch_of(records, plan).cycle
    replies = [r.cycle for r in records if isinstance(r, trace.MemoryReply)
               and r.requester == trace.DISPATCHER and r.burst_address == slot // BURST
               and r.cycle < start]
    assert replies, f"{plan.name}: no poll reply of its slot in the trace"
    return start - replies[-1] - 1


def held_units(*placements):
    engines, channels, pipes = set(), set(), set()
    for placed in placements:
        held = placed.units()
        engines |= set(held[0])
        channels |= set(held[1])
        pipes |= set(held[2])
    return engines, channels, pipes


def aggregation_engines(*placements):
    return {engine for placed in placements for engine in placed.engines if engine[0] == "agg"}


def place_beside(plan, holding=(), in_writer=()):
    """The model's placement of plan beside every unit of the holding placements and the
    aggregation engines of the placements in the writer, or None."""
    engines, channels, pipes = held_units(*holding)
    engines |= aggregation_engines(*in_writer)
    return placement.place(plan.outcome.placement.stages, engines, channels, pipes)


def waits_for(plan, other):
    """Whether plan, on an idle tile beside other, cannot be placed until other's hand-off."""
    placed = other.outcome.placement
    return place_beside(plan, [placed]) is None and place_beside(plan, in_writer=[placed])


def during_readout(records, grouped, plan, faults, replies=True):
    """The plan was dispatched after grouped read its last rows and ended before its status.

    Without replies, where the trace may have dropped some, the last rows are
    taken as read before the plan could be placed.
    """
    dispatched = dispatch_of(records, plan).cycle
    ended = end_of(records, plan).cycle
    rows_read = last_channel_reply(records, grouped) if replies else -1
    grouped_end = end_of(records, grouped).cycle
    if not rows_read < dispatched < ended < grouped_end:
        faults.append(f"{plan.name} dispatched at {dispatched} and ended at {ended}, not within "
                      f"the read-out of {grouped.name} (rows read by {rows_read}, status at "
                      f"{grouped_end})")
    return dispatched - rows_read, grouped_end - ended


# =============================================================================
# 1 Chain placed and ending during a read-out
# =============================================================================

async def run_beside(bench, space, plans, poll_interval, faults):
    """Plans posted under hold from a tile reset; queues disabled once they have fetched.

    Returns the status words, the trace and the tile memory port.
    """
    await bench.tile_reset(poll_interval)
    rings = rings_for(space, plans, 0x6100)
    await post_all(bench, rings, plans)
    watch = port_watch(bench.dut)
    await bench.hold(False)
    await disable_when_fetched(bench, rings, rings)
    statuses = await finish(bench, plans, faults)
    watch.stop()
    return statuses, await read_trace(bench), Port(watch.rows())


def quiet_run(records, plan, faults):
    """No dispatcher read between the plan's dispatch and its end."""
    start, end = dispatch_of(records, plan).cycle, end_of(records, plan).cycle
    polls = [r for r in records if isinstance(r, trace.MemoryReply)
             and r.requester == trace.DISPATCHER and start <= r.cycle <= end]
    if polls:
        faults.append(f"{plan.name}: {len(polls)} dispatcher reads while it ran")


@cocotb.test(timeout_time=20 * SCALE, timeout_unit="ms")
async def chain_beside_readout(dut):
    bench = await bench_for(dut)
    space = region_part(5, 1, 2)

    # The interval is longer than a chain's fetch and run, and the queues
    # are disabled once they have fetched, so no poll read falls in a chain.
    poll_interval = 1003
    chain_rows = rows(90, 120)
    grouped_rows = rows(1500, 6000)
    faults = []
    figures = {}

    # The write chain is held to T' beside one read-out, and the chain ending
    # in aggregation to the end-to-status bound from its own figure alone.
    for kind, build in (("chain", top_jobs.write_chain), ("extremes", top_jobs.extremes_chain)):
        alone = build(space, chain_rows, f"{kind}_alone", seed=110)
        (status,), records, port = await run_beside(bench, space, [alone], poll_interval,
                                                    faults)
        quiet_run(records, alone, faults)
        engines = dispatch_of(records, alone).engines
        alone_end = Seen(port, alone).end_to_status
        figures[kind] = {"alone": status.tile_cycles, "end to status alone": alone_end}

        for groups in (16, 512):
            grouped = top_jobs.grouped_after_selection(space, grouped_rows, groups,
                                                       f"grouped_{groups}_beside_{kind}")
            chain = build(space, chain_rows, f"{kind}_beside_{groups}", seed=110)
            statuses, records, port = await run_beside(bench, space, [grouped, chain],
                                                       poll_interval, faults)
            if not waits_for(chain, grouped):
                faults.append(f"{chain.name} does not wait for the units of {grouped.name}")
            if dispatch_of(records, chain).engines != engines:
                faults.append(f"{chain.name} ran on {dispatch_of(records, chain).engines}, "
                              f"alone on {engines}")
            during_readout(records, grouped, chain, faults)
            quiet_run(records, chain, faults)
            figures[kind][groups] = statuses[1].tile_cycles
            figures[kind][f"grouped_{groups}"] = statuses[0].tile_cycles

            beside, other = Seen(port, chain), Seen(port, grouped)
            channels = channels_of(grouped) if other.active(beside.first_read, beside.status) \
                else 0
            if kind == "chain":
                held = other.status < beside.status
                bound = chain_bound(status.tile_cycles, 1, channels) \
                    + (service_cycles(channels, held=True) if held else 0)
                measured = statuses[1].tile_cycles
            else:
                bound, channels = readout_bound(beside, alone_end, [other])
                measured = beside.end_to_status
                figures[kind][f"end to status {groups}"] = measured
            figures[kind][f"bound {groups}"] = bound
            if measured > bound:
                faults.append(f"{chain.name}: {measured} cycles, bound {bound} from "
                              f"{figures[kind]['alone']} tile cycles and {alone_end} from the "
                              f"last read to the status alone, {channels} channels requesting")

    dut._log.info("writer: chain %s; extremes chain %s", figures["chain"], figures["extremes"])
    if figures["chain"][16] != figures["chain"][512]:
        faults.append(f"chain: {figures['chain'][16]} tile cycles beside 16 groups, "
                      f"{figures['chain'][512]} beside 512")
    assert not faults, "; ".join(faults)
    bench.check_board()


# =============================================================================
# 2 Job posted during a 512-group read-out
# =============================================================================

async def idle_fetch_to_start(bench, space, plan):
    """Fetch to start of a plan on an idle tile, from the trace.

    A short job ahead of it on its queue starts the capture, because a trace
    begins at a dispatch. The plan is fetched by the next round, after that
    job has ended.
    """
    await bench.tile_reset(1003)
    trigger = top_jobs.selection(space, 8, seed=190, name=f"trigger_before_{plan.name}")
    if plan.queue != trigger.queue:
        trigger.queue, trigger.opcode = plan.queue, Opcode.PIPELINE
    ring = Ring(plan.queue, space.take(32 * 16), 4, sequence=0x6200)
    await bench.enable_ring(ring)
    await bench.load(trigger)
    await bench.post(ring, trigger)
    await bench.load(plan)
    slot = ring.slot()
    await bench.post(ring, plan)
    await bench.write_register(reg.TRACE_CONTROL, ARM | DISPATCH_EVENTS | REPLY_EVENTS)
    await bench.hold(False)
    await bench.check(trigger)
    await bench.check(plan)
    records = await read_trace(bench)
    figure = fetch_to_start(records, plan, slot)
    if not end_of(records, trigger).cycle < dispatch_of(records, plan).cycle - figure:
        raise AssertionError(f"{trigger.name} ended after the fetch of {plan.name}")
    return figure


async def alone_cycles(bench, space, plan, poll_interval):
    """Tile cycles of a plan alone from a tile reset."""
    await bench.tile_reset(poll_interval)
    ring = Ring(plan.queue, space.take(32 * 16), 4, sequence=0x6280)
    await bench.enable_ring(ring)
    await bench.load(plan)
    await bench.post(ring, plan)
    await bench.hold(False)
    status = await bench.check(plan)
    await check_fill(bench, plan)
    return status.tile_cycles


async def wait_for_requests(watch, write, addresses, count, what):
    """Wait until the port has seen count requests of one kind to the burst addresses."""
    enable, valid, kind, address = (watch.names.index(name)
                                    for name in ("enable", "valid", "write", "address"))
    seen = position = 0
    for _ in range(JOB_LIMIT_US):
        samples = watch.samples[position:]
        position += len(samples)
        seen += sum(1 for sample in samples if sample[enable] == 1 and sample[valid] == 1
                    and sample[kind] == write and sample[address] in addresses)
        if seen >= count:
            return
        await Timer(1, "us")
    raise AssertionError(f"{what} not seen on the tile memory port")


def check_posted(port, records, plan, slot, written, poll_interval, idle, others, faults):
    """Fetch and start of a plan posted beside a read-out, against spec 7.7's bounds.

    The bounds hold while no channel of another job requests, so every column
    read of the other plans must come before the sequence word.
    """
    write_cycle = port.cycle_at(written)
    fetched = fetch_cycle(port, slot)
    started = fetch_to_start(records, plan, slot)
    reads = argument_reads(plan)
    figures = {"write to fetch": fetched - write_cycle,
               "fetch bound": fetch_bound(poll_interval)
               + round_delays(port, others, write_cycle, fetched),
               "fetch to start": started,
               "start bound": idle + request_wait(0) * reads + RECORD_WAIT,
               "idle fetch to start": idle}
    for other in others:
        late = [cycle for cycle in port.cycles(0, read_areas(other)) if cycle >= write_cycle]
        if late:
            faults.append(f"{other.name} read its columns {late[-1] - write_cycle} cycles after "
                          f"the sequence word of {plan.name}")
    if figures["write to fetch"] > figures["fetch bound"]:
        faults.append(f"{plan.name} fetched {figures['write to fetch']} cycles after its "
                      f"sequence word, bound {figures['fetch bound']}")
    if started > figures["start bound"]:
        faults.append(f"{plan.name} started {started} cycles after its fetch, bound "
                      f"{figures['start bound']} ({idle} idle and {reads} argument reads)")
    return figures, write_cycle


@cocotb.test(timeout_time=10 * SCALE, timeout_unit="ms")
async def posted_during_readout(dut):
    bench = await bench_for(dut)
    space = region_part(6, 1, 2)
    poll_interval = 64
    faults = []

    idle_plan = top_jobs.selection(space, rows(80, 400), seed=120, name="selection_idle")
    idle = await idle_fetch_to_start(bench, space, idle_plan)

    # The grouped job's queue is disabled once it has fetched, so that only
    # the selection's queue is polled during the read-out.
    await bench.tile_reset(poll_interval)
    grouped = top_jobs.grouped_runs(space, rows(1500, 6000), 512, "readout_512",
                                    extremes=False, seed=121)
    posted = top_jobs.selection(space, rows(80, 400), seed=120, name="selection_posted")
    rings = rings_for(space, [grouped, posted], 0x6300)
    await bench.load(posted)
    await post_all(bench, {grouped.queue: rings[grouped.queue]}, [grouped])
    await bench.enable_ring(rings[posted.queue])
    watch = port_watch(dut)
    await bench.hold(False)
    await disable_when_fetched(bench, rings, [grouped.queue])

    results = set(result_area(grouped))
    await wait_for_requests(watch, 1, results, 16, "the sixteenth result burst")
    slot, written = await post_timed(bench, rings[posted.queue], posted)
    await finish(bench, [posted, grouped], faults)
    watch.stop()
    port = Port(watch.rows())
    records = await read_trace(bench)

    figures, write_cycle = check_posted(port, records, posted, slot, written, poll_interval,
                                        idle, [grouped], faults)
    result_writes = port.cycles(1, results)
    if not result_writes[0] < write_cycle < result_writes[-1]:
        faults.append(f"sequence word written in cycle {write_cycle}, outside the read-out "
                      f"from {result_writes[0]} to {result_writes[-1]}")
    if not end_of(records, posted).cycle < end_of(records, grouped).cycle:
        faults.append("the posted selection ended after the read-out")
    dut._log.info("writer: posted during a 512-group read-out, %s; %d result bursts from "
                  "cycle %d to %d, sequence word in cycle %d; idle fetch to start %d in the "
                  "specification's table", figures, len(result_writes), result_writes[0],
                  result_writes[-1], write_cycle, IDLE_FETCH_TO_START["one-stage selection"])
    assert not faults, "; ".join(faults)
    bench.check_board()


# =============================================================================
# 3 Job placed on the units freed by a hand-off
# =============================================================================

@cocotb.test(timeout_time=6 * SCALE, timeout_unit="ms")
async def handoff_units_reused(dut):
    bench = await bench_for(dut)
    space = region_part(7, 1, 2)
    await bench.tile_reset()
    faults = []

    # The chain is fetched once the four-stage job is placed and waits for its
    # selection, channels and pipe.
    grouped = top_jobs.four_stage_grouped(space, rows(300, 3000), 64, "four_stage_grouped")
    chain = top_jobs.write_chain(space, rows(90, 150), "chain_on_freed_units", seed=130)
    rings = rings_for(space, [grouped, chain], 0x6400)
    await post_all(bench, rings, [grouped, chain])
    await bench.hold(False)
    await finish(bench, [grouped, chain], faults)
    records = await read_trace(bench)

    if not waits_for(chain, grouped):
        faults.append(f"{chain.name} does not wait for the units of {grouped.name}")
    shared = set(dispatch_of(records, chain).engines) & set(dispatch_of(records, grouped).engines)
    shared.discard(None)
    if not shared:
        faults.append(f"{chain.name} ran on no engine of {grouped.name}")
    after_rows, before_status = during_readout(records, grouped, chain, faults)
    done, failed = await bench.read_registers(reg.JOBS_DONE, 2)
    if (done, failed) != (2, 0):
        faults.append(f"JOBS_DONE {done} and JOBS_FAILED {failed}")
    dut._log.info("writer: chain on %s of the four-stage job, dispatched %d cycles after its "
                  "last rows were read, ended %d cycles before its status", sorted(shared),
                  after_rows, before_status)
    assert not faults, "; ".join(faults)
    bench.check_board()


# =============================================================================
# 4 Two aggregation jobs ending close together beside a posted chain
# =============================================================================

@cocotb.test(timeout_time=10 * SCALE, timeout_unit="ms")
async def aggregations_ending_close(dut):
    bench = await bench_for(dut)
    space = region_part(9, 1, 2)
    poll_interval = 64
    faults = []

    # Chain alone: its tile cycles, and its fetch to start on an idle tile
    alone = top_jobs.write_chain(space, rows(90, 120), "chain_alone", seed=140)
    alone_cycles_figure = await alone_cycles(bench, space, alone, poll_interval)
    idle_plan = top_jobs.write_chain(space, rows(90, 120), "chain_idle", seed=140)
    idle = await idle_fetch_to_start(bench, space, idle_plan)

    # The sum takes the units the chain places on, and ends about 500 cycles
    # after the grouped job, while that job's results are read out.
    await bench.tile_reset(poll_interval)
    grouped = top_jobs.grouped_runs(space, rows(1500, 6000), 512, "grouped_512_first",
                                    extremes=False, seed=141)
    total = top_jobs.selected_sum(space, rows(1900, 6400), "sum_after", seed=142)
    chain = top_jobs.write_chain(space, rows(90, 120), "chain_posted", seed=140)
    rings = rings_for(space, [grouped, total], 0x6500)
    await bench.load(chain)
    await post_all(bench, rings, [grouped, total])
    watch = port_watch(dut)
    await bench.hold(False)
    await disable_when_fetched(bench, rings, [grouped.queue])

    sum_reads = read_areas(total)
    await wait_for_requests(watch, 0, sum_reads, len(sum_reads),
                            "the last column read of the sum")
    await Timer(4, "us")
    slot, written = await post_timed(bench, rings[chain.queue], chain)
    statuses = await finish(bench, [chain, grouped, total], faults)
    watch.stop()
    port = Port(watch.rows())
    records = await read_trace(bench)

    # ends of the two aggregation jobs, from their last column reads
    grouped_last = port.cycles(0, read_areas(grouped))[-1]
    sum_last = port.cycles(0, sum_reads)[-1]
    gap = sum_last - grouped_last
    if not 0 < gap < 1500:
        faults.append(f"the sum read its last rows {gap} cycles after the grouped job")
    # The sum is placed beside the grouped job, and the chain only on its units
    grouped_placed = grouped.outcome.placement
    total_placed = place_beside(total, [grouped_placed])
    if total_placed is None or \
            tuple(total_placed.engines) != dispatch_of(records, total).engines[:3]:
        faults.append(f"{total.name} ran on {dispatch_of(records, total).engines}, the model "
                      f"places it on {total_placed and total_placed.engines}")
    elif place_beside(chain, [total_placed], [grouped_placed]) is not None or \
            place_beside(chain, in_writer=[grouped_placed, total_placed]) is None:
        faults.append(f"{chain.name} does not wait for the units of {total.name}")

    # The chain runs on the sum's units during the grouped read-out. The sum's
    # read-out is one burst, so its status comes before the grouped job's.
    figures, write_cycle = check_posted(port, records, chain, slot, written, poll_interval,
                                        idle, [grouped, total], faults)
    if not write_cycle > sum_last:
        faults.append("the chain was posted before the sum read its last rows")
    chain_engines = set(dispatch_of(records, chain).engines) - {None}
    if not chain_engines <= set(dispatch_of(records, total).engines):
        faults.append(f"{chain.name} ran on {sorted(chain_engines)}, not on the sum's engines")
    grouped_end, sum_end = end_of(records, grouped).cycle, end_of(records, total).cycle
    if not (end_of(records, chain).cycle < grouped_end and sum_end < grouped_end):
        faults.append(f"job ends at {end_of(records, chain).cycle} (chain), {grouped_end} "
                      f"(grouped) and {sum_end} (sum)")
    running = Seen(port, chain)
    others = [Seen(port, plan) for plan in (grouped, total)]
    readouts = [other for other in others
                if other.last_read < running.status and other.status > running.first_read]
    channels = sum(channels_of(other.plan) for other in others
                   if other.active(running.first_read, running.status))
    bound = chain_bound(alone_cycles_figure, len(readouts), channels) + sum(
        service_cycles(channels, held=True) for other in others
        if running.first_read <= other.status <= running.status)
    if statuses[0].tile_cycles > bound:
        faults.append(f"{chain.name}: {statuses[0].tile_cycles} tile cycles, bound {bound} "
                      f"from {alone_cycles_figure} alone")
    dut._log.info("writer: sum read its last rows %d cycles after the grouped job; chain %s, "
                  "%d tile cycles, %d alone, bound %d", gap, figures, statuses[0].tile_cycles,
                  alone_cycles_figure, bound)
    assert not faults, "; ".join(faults)
    bench.check_board()


# =============================================================================
# 5 Failing job on the units freed by a hand-off
# =============================================================================

@cocotb.test(timeout_time=10 * SCALE, timeout_unit="ms")
async def failing_beside_readout(dut):
    bench = await bench_for(dut)
    space = region_part(10, 1, 2)
    await bench.tile_reset()
    faults = []

    # The join is fetched once the grouped job is placed, waits for its
    # multiply-add and fails there with STREAM_MISMATCH during the read-out.
    grouped = top_jobs.selected_grouped(space, rows(1500, 6000), rows(64, 512),
                                        "selected_grouped")
    failing = top_jobs.mismatched_join(space, rows(40, 300), rows(70, 500), "mismatch_on_freed")
    rings = rings_for(space, [grouped, failing], 0x6600)
    await post_all(bench, rings, [grouped, failing])
    assert failing.outcome.status.error == 8 and grouped.outcome.status.error == 0
    await bench.hold(False)
    await finish(bench, [grouped, failing], faults)
    records = await read_trace(bench)

    if not waits_for(failing, grouped):
        faults.append(f"{failing.name} does not wait for the units of {grouped.name}")
    shared = set(dispatch_of(records, failing).engines) & set(dispatch_of(records, grouped).engines)
    shared.discard(None)
    if not shared:
        faults.append(f"{failing.name} ran on no engine of {grouped.name}")
    during_readout(records, grouped, failing, faults)
    errors = {plan.name: end_of(records, plan).error for plan in (grouped, failing)}
    if errors != {grouped.name: 0, failing.name: 8}:
        faults.append(f"job end events carry error codes {errors}")
    done, failed = await bench.read_registers(reg.JOBS_DONE, 2)
    if (done, failed) != (1, 1):
        faults.append(f"JOBS_DONE {done} and JOBS_FAILED {failed}")
    dut._log.info("writer: %s failed on %s of %s during its read-out", failing.name,
                  sorted(shared), grouped.name)
    assert not faults, "; ".join(faults)
    bench.check_board()


# =============================================================================
# 6 Read-outs of both slots under way at once
# =============================================================================

@cocotb.test(timeout_time=8 * SCALE, timeout_unit="ms")
async def back_to_back_readouts(dut):
    bench = await bench_for(dut)
    space = region_part(11, 1, 2)
    await bench.tile_reset()
    faults = []

    # The longer job takes slot 0. The shorter one is fetched once it is
    # placed, takes slot 1 and ends first. The longer one ends during that
    # read-out and its 16 groups are read out beside it, so its status comes
    # first.
    longer = top_jobs.grouped_runs(space, rows(600, 6000), 16, "longer_16", extremes=False,
                                   seed=160)
    shorter = top_jobs.grouped_runs(space, rows(200, 2000), rows(64, 256), "shorter_first",
                                    extremes=False, seed=161)
    rings = rings_for(space, [longer, shorter], 0x6700)
    await post_all(bench, rings, [longer, shorter])
    await bench.hold(False)
    statuses = await finish(bench, [longer, shorter], faults)
    records = await read_trace(bench)

    counts = [status.rows_out for status in statuses]
    if counts[0] == counts[1]:
        faults.append(f"both jobs count {counts[0]} rows")
    shorter_end, longer_end = end_of(records, shorter).cycle, end_of(records, longer).cycle
    longer_rows = last_channel_reply(records, longer)
    if not last_channel_reply(records, shorter) < longer_rows < longer_end < shorter_end:
        faults.append(f"rows read by {last_channel_reply(records, shorter)} and {longer_rows}, "
                      f"status words at {shorter_end} and {longer_end}: the longer job was not "
                      f"read out within the shorter one's read-out")
    dut._log.info("writer: rows out %s, longer job's rows read %d cycles before the shorter "
                  "one's status, its status %d cycles before it", counts,
                  shorter_end - longer_rows, shorter_end - longer_end)
    assert not faults, "; ".join(faults)
    bench.check_board()


# =============================================================================
# 7 Tile reset in the middle of a read-out
# =============================================================================

@cocotb.test(timeout_time=10 * SCALE, timeout_unit="ms")
async def tile_reset_mid_readout(dut):
    bench = await bench_for(dut)
    top = dut.dut
    space = region_part(13, 1, 2)
    await bench.tile_reset()

    # grouped job read out when the reset comes, the next job in a ring no
    # queue polls yet
    interrupted = top_jobs.grouped_runs(space, rows(1500, 6000), 512, "cut_in_readout",
                                        extremes=False, seed=170)
    running = Ring(interrupted.queue, space.take(32 * 16), 4, sequence=0x6810)
    await post_all(bench, {interrupted.queue: running}, [interrupted])
    waiting = Ring(interrupted.queue, space.take(32 * 4), 2, sequence=0x6840)
    ring_registers = waiting.registers()
    follow = top_jobs.grouped(space, rows(300, 3000), 16)
    follow.name = "first_after_readout_reset"
    await bench.load(follow)
    await bench.post(waiting, follow)

    watch = port_watch(dut, reset=top.tile_reset_global, request=top.reg_request_toggle,
                       ack=top.reg_ack_toggle, register=top.reg_address,
                       push=top.u_shell.u_bridge.request_push)
    await bench.hold(False)
    results = set(result_area(interrupted))
    await wait_for_requests(watch, 1, results, len(results) // 2, "half of the result bursts")

    link = RawRequests(bench)

    async def start():
        idle, first_entry = line_start(dut)
        await link.send(read_request(reg.TILE_CONTROL, 4))
        await link.send(read_request(reg.queue_register(interrupted.queue, reg.QUEUE_BASE), 5))
        await link.send(write_request(reg.queue_register(interrupted.queue, reg.QUEUE_BASE),
                                      ring_registers))
        await link.send(write_request(reg.TILE_CONTROL, [0]))
        return idle, first_entry

    def started(context):
        idle, first_entry = context
        return idle and level(dut.phy.queue_head) > first_entry

    release_task = cocotb.start_soon(access_at_release(top.tile_reset_global, top.tile_clk,
                                                       start, started))
    await link.send(write_request(reg.TILE_RESET, [1]))
    release = await release_task
    check_release(release, TILE_PERIOD_PS, "tile reset")
    answers = await link.answers()
    check_stays_released(watch.rows(), "reset", release.released, "tile reset")
    await bench.check(follow, await bench.wait_done(follow, JOB_LIMIT_US))
    await check_fill(bench, follow)
    watch.stop()
    faults = []

    control, status, interval, _ = words(answers[1].data)
    queue = words(answers[2].data)
    if (control, status, interval) != (reg.HOLD, 0, 256) or queue != [0] * 5:
        faults.append(f"after the reset TILE_CONTROL {control:#x}, TILE_STATUS {status:#x}, "
                      f"POLL_INTERVAL {interval}, queue registers {queue}")

    # reset length, the ports in reset, and the read-out cut by it
    samples = watch.rows()
    check_ports(samples, "reset", ("enable", "push"), "tile ports")
    first = next(k for k, row in enumerate(samples) if row["reset"] == 1)
    out = next(k for k in range(first, len(samples)) if samples[k]["reset"] == 0)
    if out - first != 16:
        faults.append(f"tile reset asserted for {out - first} tile cycles")
    before, after = Port(samples[:first]), Port(samples[out:])
    written = len(before.cycles(1, results))
    if not 0 < written < len(results):
        faults.append(f"{written} of {len(results)} result bursts requested before the reset")
    if after.cycles(1, results):
        faults.append(f"{len(after.cycles(1, results))} result bursts of the interrupted job "
                      f"requested after the reset")

    # First request after the reset: the poll of the waiting ring, after the
    # fifteenth access (the TILE_CONTROL write) has cleared HOLD
    accesses = [k for k in range(out + 1, len(samples))
                if samples[k]["ack"] != samples[k - 1]["ack"]]
    requests = [k for k in range(out, len(samples))
                if samples[k]["enable"] == 1 and samples[k]["valid"] == 1]
    first_request = (samples[requests[0]]["write"], samples[requests[0]]["address"]) \
        if requests else None
    if first_request != (0, waiting.base // BURST):
        faults.append(f"first tile request after the reset {first_request}, not a poll of burst "
                      f"{waiting.base // BURST}")
    elif len(accesses) < 15 or requests[0] + 1 <= accesses[14]:
        faults.append("the tile requested memory before HOLD was cleared")

    # the interrupted job has no status word and wrote nothing past its result block
    if await bench.read_memory(interrupted.status, 32) != bytes(32):
        faults.append("the interrupted job wrote a status word")
    address, length = interrupted.clears[0]
    tail = await bench.read_memory(address + length - BURST, BURST)
    if tail != bytes([0xEE]) * BURST:
        faults.append("the interrupted job wrote past its result block")
    done, failed = await bench.read_registers(reg.JOBS_DONE, 2)
    if (done, failed) != (1, 0):
        faults.append(f"JOBS_DONE {done} and JOBS_FAILED {failed} after the reset")
    dut._log.info("writer: tile reset after %d of %d result bursts, first request %d tile "
                  "cycles after the release", written, len(results),
                  requests[0] - out if requests else -1)
    assert not faults, "; ".join(faults)
    bench.check_board()


# =============================================================================
# 8 Identical traces of an overlapped mix
# =============================================================================

def mix_plans(space):
    """A grouped read-out, a chain placed on its units and a failing job during it.

    The chain is posted with the others and waits for the grouped job's units,
    so it is placed during the read-out in the same cycle on every run. The
    failing job is fetched once the chain is placed.
    """
    total = rows(240, 1200)
    failing = top_jobs.select_then_group(space, total, 16, bad_row=total // 3, seed=182)
    failing.name = "mix_failing"
    return [
        top_jobs.grouped_after_selection(space, rows(200, 1000), 64, "mix_grouped", seed=180),
        top_jobs.write_chain(space, rows(90, 120), "mix_chain", seed=181),
        failing,
    ]


async def traced_mix(bench, plans, ring, delay_ns, traffic_area, faults):
    """The plans posted under hold on one ring and traced from the first dispatch."""
    await bench.tile_reset()
    for plan in plans:
        await bench.load(plan)
    ring.head, ring.sequence = 0, 0x6900
    await bench.enable_ring(ring)
    for number, plan in enumerate(plans):
        await bench.post(ring, plan, tag=0x690 + number)
    await bench.write_register(reg.TRACE_CONTROL, ARM | DISPATCH_EVENTS | HANDSHAKE_EVENTS
                               | REPLY_EVENTS | TRACED_JOB_ONLY)
    if delay_ns:
        await Timer(delay_ns, "ns")
    await bench.hold(False)
    if traffic_area is not None:
        await bench.write_memory(traffic_area, bytes(range(256)) * 16)
        await bench.read_memory(traffic_area, 2048)
    statuses = await finish(bench, plans, faults)

    # Handshake events can fill the trace queue, and the overflow marks are
    # compared like every other entry.
    status, entries, _ = await bench.read_all_trace()
    assert entries and len(entries) < TRACE_ENTRIES, \
        f"{len(entries)} trace entries, TRACE_STATUS {status:#x}"
    return [status.tile_cycles for status in statuses], entries


@cocotb.test(timeout_time=8 * SCALE, timeout_unit="ms")
async def readout_determinism(dut):
    bench = await bench_for(dut)
    space = region_part(14, 1, 2)
    plans = mix_plans(space)
    ring = Ring(top_jobs.PIPELINE_QUEUE, space.take(32 * 8), 3)
    traffic = space.take(4096)

    # results that differ from the model are reported after the traces
    faults = []
    cycles_first, entries_first = await traced_mix(bench, plans, ring, 0, None, faults)
    await Timer(3100, "ns")
    cycles_second, entries_second = await traced_mix(bench, plans, ring, 64 * 20 * 5 // 8,
                                                     traffic, faults)

    records = trace.decode_all(entries_first)
    grouped, chain, failing = plans
    if not waits_for(chain, grouped):
        faults.append(f"{chain.name} does not wait for the units of {grouped.name}")
    expected = tuple(place_beside(chain, in_writer=[grouped.outcome.placement]).engines)
    if dispatch_of(records, chain).engines[:len(expected)] != expected:
        faults.append(f"{chain.name} ran on {dispatch_of(records, chain).engines}, not on "
                      f"{expected}")
    during_readout(records, grouped, chain, faults, replies=False)
    if not end_of(records, failing).cycle < end_of(records, grouped).cycle:
        faults.append(f"{failing.name} ended after the read-out of {grouped.name}")
    if end_of(records, failing).error != failing.outcome.status.error:
        faults.append(f"{failing.name} ended with error {end_of(records, failing).error}")
    dut._log.info("writer: mix traced in %d and %d entries, tile cycles %s", len(entries_first),
                  len(entries_second), cycles_first)
    faults = list(dict.fromkeys(faults))
    if cycles_first != cycles_second:
        faults.append(f"tile cycles {cycles_first} and {cycles_second}")
    for index, (one, two) in enumerate(zip(entries_first, entries_second)):
        if one != two:
            faults.append(f"trace entry {index} differs: {trace.decode(one)} and "
                          f"{trace.decode(two)}")
            break
    if len(entries_first) != len(entries_second):
        faults.append(f"{len(entries_first)} and {len(entries_second)} trace entries")
    assert not faults, "; ".join(faults)
    bench.check_board()
