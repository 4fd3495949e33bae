# =============================================================================
# test_counterexamples.py  Cases from the dispatcher model's counterexamples
# =============================================================================

import os
import random

import cocotb

from starboard import jobs, placement
import shapes
from tile_bench import (FixedJob, ReleasedRun, CheckFailure, LATENCY, model_shape,
                        read_trace_entries, status_requests, wait_units_idle, string_area,
                        POLL_INTERVAL, JOBS_DONE, JOBS_FAILED)
from test_end_service import start, area, PATTERN, SEED

# Dispatch, handshake and memory reply events, every job
TRACE_ALL = 1 | 1 << 4 | 1 << 5 | 1 << 6


def column_areas(job):
    """Burst addresses of a job's columns."""
    bursts = set()
    for address, column in zip(job.addresses, job.columns):
        length = len(column) if isinstance(column, bytes) else 4 * len(column)
        bursts |= set(range(address // 32, (address + length + 31) // 32))
    return bursts


def reads_of(bench, job):
    return [index for index, write, address in bench.requests
            if not write and address in column_areas(job)]


def graph_job(name, number, shape, rows, rng, groups=0, bad_row=None):
    """A job of a graph without matchers on queue 4, group ids in column 1."""
    stages = shapes.plain_stages(shape, groups)
    columns = [[rng.randint(-1000, 1000) for _ in range(rows)]]
    if any(len(sources) > 1 and sources[1] is not None and sources[1][0] == "column"
           for _, sources in shape):
        ids = [rng.randrange(max(groups, 1)) for _ in range(rows)]
        if bad_row is not None:
            ids[bad_row] = groups + 300
        columns.append(ids)
    return FixedJob(name, 4, stages, area(number), columns, rows, tag=0x200 + number)


def one_in_order(run, name):
    record = run.records[name]
    return "%s: start %d, end %d, status %d, free %s" % (
        name, record["start"] - run.anchor, record["end"] - run.anchor,
        record["status"] - run.anchor, record["free"] - run.anchor if record["free"] else None)


async def run_jobs(bench, monitor, rings, job_list, sequence, trace_control=None, posted_later=()):
    """Release job_list; post each of posted_later once the job before it is dispatched."""
    run = ReleasedRun(bench, monitor, rings)
    await run.prepare(job_list, sequence)
    await run.release(trace_control)
    for job in posted_later:
        while not any(d["tag"] == run.jobs[-1].tag for d in monitor.dispatches):
            await bench.cycles(1)
        job.post(bench, rings[job.queue])
        run.jobs.append(job)
    await run.finish()
    await wait_units_idle(bench)
    return run


# ----------------------------------------------------------------------------
# A: a job freed with its end flag in the delay, its slot taken at once
# ----------------------------------------------------------------------------
@cocotb.test(timeout_time=170, timeout_unit="us")
async def end_flag_after_free(dut):
    bench, monitor, rings = await start(dut)
    rng = random.Random(SEED + 10)
    faults, notes = [], []
    variants = [
        ("final write channel", lambda shape: len(shape) == 2 and shape[-1][0] != "agg"
         and all(kind != "rex" for kind, _ in shape)),
        ("final aggregation", lambda shape: len(shape) == 2 and shape[-1][0] == "agg"
         and all(kind != "rex" for kind, _ in shape)),
    ]
    sequence = 1000
    for variant, test in variants:
        shape = shapes.self_blocking_graph(test)
        if shape is None:
            raise CheckFailure("%s: no graph that waits for a copy of itself" % variant)
        first = graph_job("A", 0, shape, 300, rng)
        second = graph_job("B", 1, shape, 200, rng)
        for job in (first, second):
            job.load(bench.memory)
        before = len(bench.requests)
        run = await run_jobs(bench, monitor, rings, [first], sequence, posted_later=[second])
        sequence += 1000
        one, two = run.records["A"], run.records["B"]
        for job in (first, second):
            count = len(status_requests(bench, job, 0)) - len(
                [1 for index, write, address in bench.requests[:before]
                 if write and address == job.status // 32])
            if count != 1:
                faults.append("%s: %d status writes for job %s" % (variant, count, job.name))
        if two["start"] <= one["free"]:
            faults.append("%s: B started at %d, before A was freed at %d" % (
                variant, two["start"], one["free"]))
        if two["status"] <= two["end"]:
            faults.append("%s: B's status requested at %d, before its end at %d" % (
                variant, two["status"], two["end"]))
        notes.append("%s %s: B started %d cycles after A's free; %s; %s" % (
            variant, shape, two["start"] - one["free"], one_in_order(run, "A"),
            one_in_order(run, "B")))
        dut._log.info(notes[-1])
    assert not faults, "; ".join(faults)


# ----------------------------------------------------------------------------
# B: a status request and a poll read at different phases of one job's end
# ----------------------------------------------------------------------------
@cocotb.test(timeout_time=4100, timeout_unit="us")
async def status_behind_poll(dut):
    bench, monitor, rings = await start(dut)
    rng = random.Random(SEED + 11)
    text = string_area(rng, 600)
    shape = (("rex", (("column", 0),)), ("agg", (("stage", 0),)))
    job = FixedJob("counted", 4, shapes.plain_stages(shape, 0, PATTERN, len(text)), area(0),
                   [text], 0, tag=0x2A5)
    job.load(bench.memory)
    control = 1 | 1 << 4 | 1 << 5 | 1 << 6 | 1 << 7 | 1 << 12 | job.tag << 16

    async def once(interval, sequence):
        await bench.write_register(POLL_INTERVAL, interval)
        run = ReleasedRun(bench, monitor, rings)
        await run.prepare([job], sequence)
        await run.release(control)
        await run.finish()
        await wait_units_idle(bench)
        trace_status, entries = await read_trace_entries(bench)
        record = run.records[job.name]
        polls = [index - record["end"] for index, write, address in bench.requests
                 if not write and index > record["start"] and address in ring_slots]
        return run, entries, polls

    ring_slots = {ring.base // 32 for ring in rings.values()}
    reference, reference_trace, _ = await once(65535, 1000)
    record = reference.records[job.name]
    end = record["end"] - reference.anchor
    delay = record["delay"]
    cycles = reference.statuses[job.name].tile_cycles
    dut._log.info("alone: end %d cycles after the first poll, status request %d after the end, "
                  "%d tile cycles", end, delay, cycles)

    # Second poll round from 12 cycles before the end to 24 after it
    step = int(os.environ.get("CONTROL_POLL_STEP", "1"))
    faults, phases = [], []
    sequence = 2000
    for offset in range(-12, 25, step):
        run, entries, polls = await once(end + offset, sequence)
        sequence += 1000
        got = run.records[job.name]
        phases.append(polls[:1])
        faults += run.status_faults()
        if run.statuses[job.name].tile_cycles != cycles:
            faults.append("poll from %s: tile cycles %d, alone %d" % (
                polls[:1], run.statuses[job.name].tile_cycles, cycles))
        if got["delay"] != delay:
            faults.append("poll from %s: status request %d after the end, alone %d" % (
                polls[:1], got["delay"], delay))
        if entries != reference_trace:
            faults.append("poll from %s: trace differs (%d and %d entries)" % (
                polls[:1], len(entries), len(reference_trace)))
    dut._log.info("second poll round due from %d to %d cycles after the end, its first read "
                  "at %s cycles from the end", -12, 24, phases)
    lost = [offset for offset, polls in zip(range(-12, 25, step), phases) if not polls]
    if lost:
        faults.append("no poll read after the job when the round was due %s cycles after the end"
                      % lost)
    assert not faults, "; ".join(faults)


# ----------------------------------------------------------------------------
# C: a stage fails while another channel of its job presents a read
# ----------------------------------------------------------------------------
@cocotb.test(timeout_time=1700, timeout_unit="us")
async def abort_with_request_waiting(dut):
    bench, monitor, rings = await start(dut)
    rng = random.Random(SEED + 12)
    groups = 8
    shape = shapes.self_blocking_graph(
        lambda shape: len(shape) == 2 and shape[0][0] == "sel" and shape[1][0] == "agg"
        and shape[1][1][0] == ("stage", 0) and shape[1][1][1] is not None
        and shape[1][1][1][0] == "column")
    if shape is None:
        raise CheckFailure("no selection and grouped sum graph that waits for a copy of itself")
    rows = 3000
    faults, notes = [], []
    reached = 0
    sequence = 1000
    for bad_row in (81, 240, 603):
        failing = graph_job("failing", 0, shape, rows, rng, groups, bad_row)
        following = graph_job("following", 1, shape, rows // 2, rng, groups)
        for job in (failing, following):
            job.load(bench.memory)
        before = len(bench.requests)
        run = await run_jobs(bench, monitor, rings, [failing], sequence, TRACE_ALL,
                             posted_later=[following])
        sequence += 1000
        if run.statuses["failing"].error != jobs.GROUP_RANGE:
            faults.append("row %d: error %d" % (bad_row, run.statuses["failing"].error))
        one, two = run.records["failing"], run.records["following"]
        faults += ["row %d: %s" % (bad_row, fault) for fault in run.status_faults()]
        if two["channels"] != one["channels"] or two["engines"] != one["engines"]:
            faults.append("row %d: the following job ran on %s %s, not on %s %s" % (
                bad_row, two["engines"], two["channels"], one["engines"], one["channels"]))
        channel_bits = sum(1 << c for c in one["channels"])
        waiting = [w for index, aborted, w in monitor.waiting_at_abort
                   if aborted & one["start_vector"] and w & channel_bits]
        reached += bool(waiting)

        # Every read of the failed job returns before its units are freed
        last_read = max(index for index in reads_of(bench, failing) if index >= before)
        if last_read + LATENCY + 3 >= one["free"]:
            faults.append("row %d: read at %d returns at %d, units freed at %d" % (
                bad_row, last_read, last_read + LATENCY + 3, one["free"]))

        # Replies reach the channels of the job that asked for them
        _, entries = await read_trace_entries(bench)
        mine = {b: "failing" for b in column_areas(failing)}
        mine.update({b: "following" for b in column_areas(following)})
        channels = {"failing": one["channels"], "following": two["channels"]}
        for entry in entries:
            if entry >> 68 != 4:
                continue
            address, requester = entry & 0x1FFFFF, entry >> 21 & 0xF
            owner = mine.get(address)
            if owner is not None and requester not in channels[owner]:
                faults.append("row %d: reply for %s's burst 0x%x went to requester %d" % (
                    bad_row, owner, address, requester))
        notes.append("row %d: abort with requests waiting on channels %s; %s; %s" % (
            bad_row, [bin(w) for w in waiting], one_in_order(run, "failing"),
            one_in_order(run, "following")))
        dut._log.info(notes[-1])
    if not reached:
        faults.append("no abort found a channel of the job presenting a read")
    assert not faults, "; ".join(faults)


# ----------------------------------------------------------------------------
# D: a job that finishes while another one is drained
# ----------------------------------------------------------------------------
@cocotb.test(timeout_time=700, timeout_unit="us")
async def end_during_drain(dut):
    bench, monitor, rings = await start(dut)
    rng = random.Random(SEED + 13)
    groups = 8
    rows = 4000
    faults, notes = [], []
    values = [rng.randint(-1000, 1000) for _ in range(rows)]
    failing_stages = [jobs.Stage(jobs.KIND_AGGREGATION, (1, 2), jobs.aggregate_config(groups))]
    failing_units = placement.place(model_shape(failing_stages)).units()

    # The short job places beside the failing one, and a copy of it waits
    # for its units whether or not the failing job still holds its own.
    def fits(shape):
        if len(shape) != 2 or shape[-1][0] == "agg" or any(kind == "rex" for kind, _ in shape):
            return False
        beside = placement.place(shape, *failing_units)
        if beside is None:
            return False
        both = [a | b for a, b in zip(failing_units, beside.units())]
        return (placement.place(shape, *both) is None
                and placement.place(shape, *beside.units()) is None)
    shape = next((shape for shape in placement.job_graphs() if fits(shape)), None)
    if shape is None:
        raise CheckFailure("no graph places beside the grouped sum and waits for a copy of itself")
    bad_row = 1200
    sequence = 1000
    inside = False
    for attempt in range(6):
        ids = [rng.randrange(groups) for _ in range(rows)]
        ids[bad_row] = groups + 7
        failing = FixedJob("failing", 2, failing_stages, area(0), [values, ids], rows, tag=0x300)
        short = graph_job("short", 1, shape, 400, rng)
        reuse = graph_job("reuse", 2, shape, 100, rng)
        for job in (failing, short, reuse):
            job.load(bench.memory)
        run = await run_jobs(bench, monitor, rings, [failing, short], sequence,
                             posted_later=[reuse])
        sequence += 1000
        one, two, three = (run.records[name] for name in ("failing", "short", "reuse"))
        inside = one["end"] < two["end"] < one["status"]
        notes.append("bad row %d: %s; %s; %s" % (bad_row, one_in_order(run, "failing"),
                                                 one_in_order(run, "short"),
                                                 one_in_order(run, "reuse")))
        dut._log.info(notes[-1])
        if inside:
            break

        # Move the error so that the drain window covers the short job's end
        rate = bad_row / max(one["end"] - one["start"], 1)
        target = two["end"] - (one["status"] - one["end"]) // 2
        bad_row = min(rows - 2, max(2, bad_row + int((target - one["end"]) * rate)))
    if not inside:
        raise CheckFailure("the short job never ended inside the drain: %s" % notes)
    if run.statuses["failing"].error != jobs.GROUP_RANGE:
        faults.append("error %d" % run.statuses["failing"].error)
    faults += run.status_faults()
    between = [index for index, write, address in bench.requests
               if write and one["status"] < index < two["status"]
               and address not in column_areas(short) and address != short.output // 32]
    if two["status"] < one["status"] or between:
        faults.append("short job's status at %d, failing job's at %d, writes between %s" % (
            two["status"], one["status"], between))
    idle = placement.place(model_shape(reuse.stages))
    wanted = [shapes.engine_number(engine) for engine in idle.engines]
    shared = set(three["engines"]) & set(two["engines"]) or three["channels"] & two["channels"]
    if three["start"] <= two["free"] or not shared or three["engines"] != wanted:
        faults.append("the reuse job started at %d on engines %s and channels %s; the short job "
                      "was freed at %d from engines %s and channels %s; idle tile engines %s" % (
                          three["start"], three["engines"], three["channels"], two["free"],
                          two["engines"], two["channels"], wanted))
    counted = (await bench.read_register(JOBS_DONE), await bench.read_register(JOBS_FAILED))
    dut._log.info("JOBS_DONE %d, JOBS_FAILED %d after %d attempts", counted[0], counted[1],
                  len(notes))
    if counted != (2 * len(notes), len(notes)):
        faults.append("JOBS_DONE and JOBS_FAILED read %s after %d attempts" % (counted, len(notes)))
    assert not faults, "; ".join(faults)
