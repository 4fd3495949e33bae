# =============================================================================
# test_side_by_side.py     Read-outs side by side in the result writer
# =============================================================================

import math
import os
import random

import cocotb

from starboard import jobs, placement
from starboard.jobs import Stage, column_source, stage_source
from tile_bench import (FixedJob, ReleasedRun, CheckFailure, LATENCY, POLL_INTERVAL,
                        read_trace_entries, wait_units_idle, model_shape)
from test_end_service import start, compare_runs, SEED, SHIFT
from test_writer import fetch_of, until, values
from writer_monitor import WriterMonitor, request_wait, OWNER_START, OWNER_END

SEL, MAD, AGG = jobs.KIND_SELECTION, jobs.KIND_MULTIPLY_ADD, jobs.KIND_AGGREGATION
TRACE_REPLIES = 1 | 1 << 4 | 1 << 6

# Group count of the four read-outs; make control-side-by-side-long takes 512
GROUPS = int(os.environ.get("SIDE_BY_SIDE_GROUPS", "256"))
STREAM_ROWS = int(os.environ.get("SIDE_BY_SIDE_ROWS", "6000"))

AREAS = 0x0200_0000
AREA_SIZE = 0x0008_0000
INTERVAL = 16
GROUP_CYCLES = 37


class WideJob(FixedJob):
    """A FixedJob with room for 16,384 rows per column and a 512-group result."""

    OUTPUT_OFFSET = 0x400
    COLUMN_OFFSET = 0x10000
    COLUMN_STRIDE = 0x10000


OUTPUT_BYTES = WideJob.COLUMN_OFFSET - WideJob.OUTPUT_OFFSET


def area(number):
    return AREAS + AREA_SIZE * number


# =============================================================================
# Jobs
# =============================================================================

def grouped_job(name, number, rng, rows, groups, extremes=False):
    ids = [rng.randrange(groups) for _ in range(rows)]
    stages = [Stage(AGG, (column_source(0), column_source(1)),
                    jobs.aggregate_config(groups, extremes))]
    return WideJob(name, 2, stages, area(number), [values(rng, rows), ids], rows,
                   tag=0x500 + number, output_bytes=OUTPUT_BYTES)


def streaming_job(name, number, rng, rows):
    """Selection into a multiply-add, written out: three channels request."""
    stages = [Stage(SEL, column_source(0), jobs.select_config(jobs.GT, jobs.OPERAND_A, -900)),
              Stage(MAD, (stage_source(0), column_source(1)), jobs.multiply_add_config(1, 2, 3, 0))]
    return WideJob(name, 4, stages, area(number), [values(rng, rows), values(rng, rows)], rows,
                   tag=0x500 + number, output_bytes=OUTPUT_BYTES)


def selection_job(name, number, rng, rows):
    stages = [Stage(SEL, column_source(0), jobs.select_config(jobs.GT, constant1=-100))]
    return WideJob(name, 0, stages, area(number), [values(rng, rows)], rows, tag=0x500 + number,
                   output_bytes=OUTPUT_BYTES)


# =============================================================================
# Bench helpers
# =============================================================================

def reporting(test):
    """A case whose time-out or failure also reports the writer faults seen."""
    async def case(dut):
        writers = []
        try:
            await test(dut, writers)
        except CheckFailure as failure:
            faults = [fault for writer in writers for fault in writer.faults]
            if not faults:
                raise
            raise CheckFailure("%s; writer faults before it: %s" % (failure, "; ".join(faults[:4])))
    case.__name__ = test.__name__
    case.__qualname__ = test.__qualname__
    return case


async def started(dut, areas):
    bench, monitor, rings = await start(dut)
    await bench.write_register(POLL_INTERVAL, INTERVAL)
    writer = WriterMonitor(dut.u_dispatcher, dut.request_valid, areas)
    bench.observers.append(writer.sample)
    return bench, monitor, rings, writer


class ChannelLoad:
    """Channels requesting in each enabled cycle, kept as changes."""

    def __init__(self, bench):
        self.vector = bench.dut.request_valid
        self.changes = [(0, 0)]
        bench.observers.append(self.sample)

    def sample(self, index):
        count = bin(int(self.vector.value) & 0xFF).count("1")
        if count != self.changes[-1][1]:
            self.changes.append((index, count))

    def peak(self, first, last):
        """Most channels requesting at once in first <= index <= last."""
        peak = 0
        for number, (index, count) in enumerate(self.changes):
            following = self.changes[number + 1][0] if number + 1 < len(self.changes) else None
            if following is not None and following <= first:
                continue
            if index > last:
                break
            peak = max(peak, count)
        return peak


def handed_off(writer, tag_engines):
    return {engine for _, engine, _ in writer.handoffs} >= tag_engines


def argument_reads(job):
    return 1 + len(job.stages)


RECORD_WAIT = 8
SELECTION_FETCH_TO_START = 103


def end_service(channels):
    return 2 * request_wait(channels) + 13


def others_between(writer, first, last):
    """Status writes, argument reads and end services in first <= cycle <= last."""
    statuses = sum(1 for index, owner, _, _ in writer.requests
                   if owner == OWNER_END and first <= index <= last)
    reads = sum(1 for index, owner, _, _ in writer.requests
                if owner == OWNER_START and first <= index <= last)
    services = sum(1 for index, _ in writer.services if first <= index <= last)
    return statuses, reads, services


def fetch_bound(channels, statuses, reads, services):
    """Post to fetch of a job posted during read-outs. With no channel of
    another job requesting this is the specification's bound. With k
    channels each poll read also waits up to 4k cycles more for its own
    grant, a figure derived here from the arbiter's rule."""
    wait = request_wait(channels)
    return (INTERVAL + 5 * (wait + 4 * channels + 4) + LATENCY + 4 + wait * (statuses + reads)
            + services * end_service(channels))


def start_bound(alone, reads, channels, extra_steps=0):
    """Fetch to start beside read-outs. With k channels each argument read
    also waits up to 4k + 3 cycles for its own grant (derived, as above)."""
    per_read = request_wait(0) if channels == 0 else request_wait(channels) + 4 * channels + 3
    return alone + reads * per_read + RECORD_WAIT + extra_steps


def write_channel_bound(alone, readouts, channels, services):
    """Least T' that covers T + 4 r (ceil(T' / 37) + 2) + W_k, with the end
    services its status waits for and the waits of its record writes."""
    bound = alone
    while alone + 4 * readouts * (math.ceil(bound / GROUP_CYCLES) + 2) + request_wait(channels) > bound:
        bound += 1
    return bound + services * end_service(channels) + RECORD_WAIT


def search_steps(job, busy_engines=(), busy_channels=(), busy_pipes=()):
    return placement.search(model_shape(job.stages), busy_engines, busy_channels, busy_pipes)[1]


async def alone_figures(bench, monitor, rings, job, sequence):
    """Fetch to start and tile cycles of a job on an idle tile."""
    run = ReleasedRun(bench, monitor, rings)
    await run.prepare([job], sequence)
    await run.release()
    await run.finish(limit=400000)
    await wait_units_idle(bench)
    record = run.records[job.name]
    fetch = fetch_of(bench, rings[job.queue], 0, run.written)
    return {"fetch_to_start": record["start"] - fetch,
            "cycles": run.statuses[job.name].tile_cycles}


# =============================================================================
# R56: four grouped read-outs beside a streaming job, and jobs posted
# =============================================================================

@cocotb.test(timeout_time=60000, timeout_unit="us")
@reporting
async def four_readouts_beside_streaming_job(dut, writers):
    rng = random.Random(SEED + 90)
    readouts = [grouped_job("grouped %d" % number, number, rng, 300, GROUPS, extremes=True)
                for number in range(4)]
    streaming = streaming_job("streaming", 4, rng, STREAM_ROWS)
    during = selection_job("posted beside the channels", 5, rng, 60)
    after = selection_job("posted after the channels", 6, rng, 60)
    areas = {job.tag: job.output for job in readouts}
    bench, monitor, rings, writer = await started(dut, areas)
    writers.append(writer)
    load = ChannelLoad(bench)
    faults = []
    for job in readouts + [streaming, during, after]:
        job.load(bench.memory)

    # Alone on an idle tile
    alone = {}
    sequence = 1000
    for job in (streaming, during):
        alone[job.name] = await alone_figures(bench, monitor, rings, job, sequence)
        sequence += 1000
    alone[after.name] = alone[during.name]
    dut._log.info("alone: %s", alone)
    if alone[during.name]["fetch_to_start"] != SELECTION_FETCH_TO_START:
        faults.append("one-stage selection alone: %d cycles from fetch to start, the table gives "
                      "%d with five queues enabled" % (alone[during.name]["fetch_to_start"],
                                                       SELECTION_FETCH_TO_START))
    writer.check("jobs alone")

    # Four read-outs, the streaming job on the units they free
    run = ReleasedRun(bench, monitor, rings)
    await run.prepare(readouts, sequence)
    await run.release()
    await until(bench, lambda: len(writer.handoffs) >= 4, 200000, "four hand-offs")
    streaming.post(bench, rings[streaming.queue])
    run.jobs.append(streaming)
    await until(bench, lambda: any(d["tag"] == streaming.tag for d in monitor.dispatches), 20000,
                "start of the streaming job")
    await bench.enabled_cycles(200)

    # A job posted while the streaming job's channels request
    posts = {}
    slot = rings[during.queue].slot
    during.post(bench, rings[during.queue])
    posts[during.name] = (slot, bench.enabled)
    run.jobs.append(during)
    await during.check(bench, limit=200000)

    # A job posted after the streaming job, while the read-outs go on
    await streaming.check(bench, limit=400000)
    await bench.enabled_cycles(100)
    open_entries = writer.entries_open()
    if not open_entries:
        raise CheckFailure("the read-outs ended before the streaming job; more groups are needed")
    slot = rings[after.queue].slot
    after.post(bench, rings[after.queue])
    posts[after.name] = (slot, bench.enabled)
    run.jobs.append(after)
    await run.finish(limit=400000)
    await wait_units_idle(bench)
    writer.finish("four read-outs")

    # Several entries held a full burst when the requester freed
    if writer.queued_peak < 2:
        faults.append("at most %d full bursts were waiting at a burst's presentation" %
                      writer.queued_peak)
    last_take = max(index for index, _, _ in writer.takes)

    # Fetch and start of the posted jobs
    for job in (during, after):
        slot, written = posts[job.name]
        record = run.records[job.name]
        fetch = fetch_of(bench, rings[job.queue], slot, written)
        channels = load.peak(written, record["start"])
        busy = [] if job is after else [placement.ENGINES[e] for e in run.records[streaming.name]["engines"]]
        extra = 0
        if job is during:
            stream = run.records[streaming.name]
            busy_channels = sorted(stream["channels"] | ({stream["write_channel"]} - {None}))
            extra = max(0, search_steps(job, busy, busy_channels, stream["pipes"]) - search_steps(job))
        others = others_between(writer, written, record["start"] if fetch is None else fetch)
        latest_fetch = written + fetch_bound(channels, *others)
        if fetch is None or fetch > latest_fetch:
            faults.append("%s: posted at %d, fetched at %s, bound %d (%d channels requesting)" % (
                job.name, written, fetch, latest_fetch, channels))
        else:
            latest_start = fetch + start_bound(alone[job.name]["fetch_to_start"],
                                               argument_reads(job), channels, extra)
            if record["start"] > latest_start:
                faults.append("%s: fetched at %d, started at %d, bound %d (%d channels "
                              "requesting)" % (job.name, fetch, record["start"], latest_start,
                                               channels))
        if record["start"] > last_take:
            faults.append("%s: started at %d, after the read-outs ended at %d" % (
                job.name, record["start"], last_take))
        dut._log.info("%s: posted %d, fetched %s (bound %d), started %d, %d channels requesting, "
                      "status writes, argument reads and end services before the fetch %s",
                      job.name, written, fetch, latest_fetch, record["start"], channels, others)

    # The streaming job's tile cycles beside the read-outs
    stream = run.records[streaming.name]
    channels = load.peak(stream["start"], stream["status"])
    cycles = run.statuses[streaming.name].tile_cycles
    services = sum(1 for index, _ in writer.services if stream["end"] < index < stream["status"])
    bound = write_channel_bound(alone[streaming.name]["cycles"], 4, channels, services)
    if cycles > bound:
        faults.append("streaming job: %d tile cycles beside four read-outs, %d alone, bound %d" % (
            cycles, alone[streaming.name]["cycles"], bound))
    dut._log.info("streaming job: %d tile cycles, %d alone, bound %d, %d channels at most; "
                  "full bursts waiting at most %d; %d result bursts, read-outs ended at %d", cycles,
                  alone[streaming.name]["cycles"], bound, channels, writer.queued_peak,
                  len(writer.bursts), last_take)
    faults += run.status_faults()
    assert not faults, "; ".join(faults[:12])


# =============================================================================
# R57: mix M twice without a tile reset
# =============================================================================

def group_offer(writer, engine, word):
    """Enabled cycle in which an engine first offered its word number 'word'."""
    offers = [first for first, _, number in writer.words_offered if number == engine]
    return offers[word] if len(offers) > word else None


def takeable_offer(writer, engine, word):
    """First enabled cycle in which the word was offered and its entry could take it."""
    offers = [first for first, _, number in writer.offers if number == engine]
    return offers[word] if len(offers) > word else None


@cocotb.test(timeout_time=30000, timeout_unit="us")
@reporting
async def mix_m_twice_without_reset(dut, writers):
    faults = []

    def mix(rows_two):
        one = grouped_job("J1", 0, random.Random(SEED + 92), 400, 64)
        two = grouped_job("J2", 1, random.Random(SEED + 93), rows_two, 8)
        return one, two

    one, two = mix(300)
    areas = {one.tag: one.output, two.tag: two.output}
    bench, monitor, rings, writer = await started(dut, areas)
    writers.append(writer)
    sequence = 1000

    async def run_mix(pair, phase=None, trace=TRACE_REPLIES):
        nonlocal sequence
        for job in pair:
            job.load(bench.memory)
        run = ReleasedRun(bench, monitor, rings)
        await run.prepare(list(pair), sequence)
        sequence += 1000
        writer.clear_records()
        await run.release(trace, phase)
        await run.finish(limit=200000)
        await wait_units_idle(bench)
        status, entries = await read_trace_entries(bench)
        if status & 1 << 3:
            raise CheckFailure("trace overflow in the run, TRACE_STATUS 0x%x" % status)
        run.trace = entries
        return run

    # J2's rows moved until its first word meets J1's group 1
    rows_two = 300
    best = None
    tried = {}
    for attempt in range(14):
        one, two = mix(rows_two)
        run = await run_mix((one, two))
        engines = [run.records[job.name]["engines"][-1] for job in (one, two)]
        if engines != [10, 11]:
            raise CheckFailure("mix M on engines %s, it needs 10 and 11" % engines)
        # J2's first word waits from its end flag for the hand-off, so the
        # two meet at the take ready when its entry can first take it
        group_one = group_offer(writer, 10, 2)
        first = takeable_offer(writer, 11, 0)
        gap = first - group_one
        tried[rows_two] = gap
        dut._log.info("J2 with %d rows: first word offered %d and takeable %d cycles from J1's "
                      "group 1", rows_two, group_offer(writer, 11, 0) - group_one, gap)
        if best is None or abs(gap) < abs(best[1]):
            best = (rows_two, gap)
        if gap == 0:
            break
        step = max(1, abs(gap) // 3) * (1 if gap > 0 else -1)
        rows_two -= step
        if rows_two in tried or not 10 <= rows_two <= 3000:
            rows_two = best[0] + (1 if best[1] < 0 else -1)
            if rows_two in tried:
                break
    rows_two, gap = best
    dut._log.info("closest meeting: J2 with %d rows, first word takeable %d cycles from J1's "
                  "group 1", rows_two, gap)
    writer.check("alignment runs")

    # After a tile reset, then again without one
    one, two = mix(rows_two)
    await bench.tile_reset()
    writer.reset()
    await bench.write_register(POLL_INTERVAL, 16)
    for ring in rings.values():
        ring.slot = 0
    first = await run_mix((one, two))
    meeting = takeable_offer(writer, 11, 0) - group_offer(writer, 10, 2)
    order = [(index - first.anchor, engine) for index, engine, _ in writer.takes
             if index >= group_offer(writer, 10, 2)][:2]
    takes_first = [(index - first.anchor, engine) for index, engine, _ in writer.takes]
    latency = first.anchor - first.written
    second = await run_mix((one, two), (first.anchor, latency, SHIFT))
    takes_second = [(index - second.anchor, engine) for index, engine, _ in writer.takes]
    writer.finish("mix M")
    faults += compare_runs(first, second)
    if takes_first != takes_second:
        index = next(k for k, (a, b) in enumerate(zip(takes_first, takes_second)) if a != b)
        faults.append("result words taken differently from entry %d: %s and %s" % (
            index, takes_first[index:index + 3], takes_second[index:index + 3]))
    for run in (first, second):
        faults += run.status_faults()
    dut._log.info("mix M after a reset and again: J2's first word takeable %d cycles from J1's "
                  "group 1, taken at %s from the release, tile cycles %s and %s", meeting, order,
                  {n: s.tile_cycles for n, s in first.statuses.items()},
                  {n: s.tile_cycles for n, s in second.statuses.items()})
    assert not faults, "; ".join(faults[:12])
