# =============================================================================
# test_ordering.py         Dispatcher events and advances meeting host access
# =============================================================================

import random

import cocotb
from cocotb.triggers import FallingEdge

from starboard import jobs
from starboard.jobs import Stage, column_source
from tile_bench import (FixedJob, Ring, CheckFailure, string_area, queue_register, status_requests,
                        wait_units_idle, TILE_CONTROL, QUEUE_HEAD, QUEUE_SEQ, QUEUE_ENABLE)
from test_end_service import (start, area, select_job, released, pair_of_runs, compare_runs,
                              RINGS, PATTERN, SEED)

REX = jobs.KIND_REGULAR_EXPRESSION

# Dispatch and job end events with memory replies
TRACE_EVENTS = 1 | 1 << 4 | 1 << 6


def stamp(entry):
    return entry >> 40 & 0xFFFFFFF


def entries_of(trace, code, tag):
    return [entry for entry in trace if entry >> 68 == code and entry >> 3 & 0xFFFF == tag]


# ----------------------------------------------------------------------------
# A job's status write granted in the cycle of another job's dispatch
# ----------------------------------------------------------------------------
@cocotb.test(timeout_time=3000, timeout_unit="us")
async def job_end_beside_dispatch(dut):
    bench, monitor, rings = await start(dut)
    rng = random.Random(SEED + 20)
    text = string_area(rng, 600)
    values = [rng.randint(-1000, 1000) for _ in range(64)]
    following = select_job("select", 1, 4, values)
    following.load(bench.memory)

    # The matcher takes one byte per cycle, so its end moves a cycle per byte
    def matcher_job(length):
        stages = [Stage(REX, column_source(0), jobs.regex_config(PATTERN, length, True))]
        job = FixedJob("match", 3, stages, area(0), [text[:length - 1] + b"\0"], 0, tag=0x140)
        job.load(bench.memory)
        return job

    def timing(run):
        matcher = run.records["match"]
        status = matcher["status_requests"][0]
        end_event = matcher["end_event"]
        dispatch = run.records["select"]["dispatch"]["index"]
        return status, end_event["index"] if end_event else None, dispatch

    # Offset of the job end event from the status request at the memory port,
    # then the matcher's string area cut until its end event would fall on the
    # selection's dispatch
    length = 64
    offset = None
    sequence = 1000
    faults, notes = [], []
    for attempt in range(10):
        run = await released(bench, monitor, rings, [matcher_job(length), following], sequence,
                             trace=TRACE_EVENTS)
        sequence += 1000
        faults += ["length %d: %s" % (length, fault) for fault in run.status_faults()]
        status, end_event, dispatch = timing(run)
        if offset is None:
            if end_event is None:
                length += 7
                continue
            offset = end_event - status
        gap = dispatch - (status + offset)
        dut._log.info("length %d: status request %d, end event %s, dispatch %d, gap %d",
                      length, status, end_event, dispatch, gap)
        if gap == 0:
            break
        length += gap
        if not 16 <= length <= len(text):
            raise CheckFailure("the matcher's end cannot reach the dispatch: length %d" % length)
    else:
        raise CheckFailure("no string length puts the end event on the dispatch")

    # The meeting itself, one byte earlier and one byte later, each released
    # twice at different phases
    met = 0
    for variant, cut in (("in the cycle of the dispatch", 0), ("a byte shorter", -1),
                         ("a byte longer", 1)):
        job_list = [matcher_job(length + cut), following]
        first, second, shift = await pair_of_runs(bench, monitor, rings, job_list, sequence,
                                                  TRACE_EVENTS)
        sequence += 2000
        faults += ["%s: %s" % (variant, fault) for fault in compare_runs(first, second)]
        for run in (first, second):
            faults += ["%s: %s" % (variant, fault) for fault in run.status_faults()]
            for job in job_list:
                for code, name in ((1, "dispatch"), (2, "job end")):
                    found = len(entries_of(run.trace, code, job.tag))
                    if found != 1:
                        faults.append("%s: %d %s entries of %s in the trace" % (
                            variant, found, name, job.name))
        status, end_event, dispatch = timing(first)
        meeting = status + offset == dispatch
        met += meeting
        if meeting:
            ends = entries_of(first.trace, 2, 0x140)
            starts = entries_of(first.trace, 1, following.tag)
            if ends and starts and stamp(ends[0]) != stamp(starts[0]) + 1:
                faults.append("%s: job end stamped %d, the dispatch %d" % (
                    variant, stamp(ends[0]), stamp(starts[0])))
        notes.append("%s: status request %d, end event %s, dispatch %d, shift %d" % (
            variant, status, end_event, dispatch, shift))
        dut._log.info(notes[-1])
    if not met:
        faults.append("no run put the status grant on the dispatch: %s" % notes)
    assert not faults, "; ".join(faults)


# ----------------------------------------------------------------------------
# QUEUE_ENABLE written to 0 in the cycle of a fetch, HEAD or SEQ right after
# ----------------------------------------------------------------------------
STALL = 6


def stall_before(bench, target, count):
    """Hold the enable low for STALL cycles before each of the enabled cycles
    target to target + count - 1, and high from the decided cycles up to them.
    Returns the first real cycle of each stall."""
    now = bench.cycle
    horizon = now + 8
    for cycle in range(now + 1, horizon):
        bench.enable_of(cycle)
    index = bench.enabled + sum(bench.plan[cycle] for cycle in range(now + 1, horizon))
    if index > target:
        raise CheckFailure("enabled cycle %d is already decided" % target)
    cycle = horizon
    while index < target:
        bench.forced[cycle] = 1
        index += 1
        cycle += 1
    stalls = []
    for _ in range(count):
        stalls.append(cycle)
        for _ in range(STALL):
            bench.forced[cycle] = 0
            cycle += 1
        bench.forced[cycle] = 1
        cycle += 1
    return stalls


async def inside(bench, stall):
    """Wait until a falling edge in the middle of a stall."""
    while bench.cycle < stall + 1:
        await FallingEdge(bench.dut.clock)
    if bench.cycle > stall + STALL - 3:
        raise CheckFailure("missed the stall at cycle %d, now %d" % (stall, bench.cycle))


def raise_access(bench, address, write, value=0):
    dut = bench.dut
    dut.reg_write.value = write
    dut.reg_address.value = (address - 0x1000) >> 2
    dut.reg_write_data.value = value & 0xFFFFFFFF
    bench.toggle ^= 1
    dut.reg_request_toggle.value = bench.toggle


def acknowledged(bench):
    return int(bench.dut.reg_ack_toggle.value) == bench.toggle


async def wait_acknowledge(bench, limit=200):
    for _ in range(limit):
        if acknowledged(bench):
            return int(bench.dut.reg_read_data.value)
        await FallingEdge(bench.dut.clock)
    raise CheckFailure("register access never completed")


@cocotb.test(timeout_time=3000, timeout_unit="us")
async def fetch_beside_queue_disable(dut):
    bench, monitor, rings = await start(dut)
    rng = random.Random(SEED + 21)
    queue = 0
    ring = Ring(queue, RINGS, size=5)
    job = select_job("select", 2, queue, [rng.randint(-1000, 1000) for _ in range(40)])
    job.load(bench.memory)
    slot_burst = RINGS // 32
    head_written, sequence_step = 9, 7
    await bench.write_register(TILE_CONTROL, 0)

    faults, notes = [], []
    sequence = 5000
    for variant in ("write HEAD", "write SEQ", "read HEAD"):
        outcomes = []
        for offset in range(13, 25):
            sequence += 16
            ring.slot, ring.sequence = 0, sequence
            await bench.setup_queue(queue, ring.base, ring.size, 0, sequence, enable=False)
            job.post(bench, ring)
            mark = len(bench.requests)
            dispatches = len(monitor.dispatches)
            await bench.write_register(queue_register(queue, QUEUE_ENABLE), 1)

            # The poll read of the posted slot at the memory port
            poll = None
            for _ in range(400):
                poll = next((index for index, write, address in bench.requests[mark:]
                             if not write and address == slot_burst), None)
                if poll is not None:
                    break
                await FallingEdge(dut.clock)
            if poll is None:
                raise CheckFailure("no poll of the posted slot")

            # ENABLE 0 in enabled cycle poll + offset, the counter access in
            # the next enabled cycle, a stall before each
            target = poll + offset
            stalls = stall_before(bench, target, 3)
            await inside(bench, stalls[0])
            raise_access(bench, queue_register(queue, QUEUE_ENABLE), 1, 0)
            await inside(bench, stalls[1])
            if not acknowledged(bench) or bench.enabled != target + 1:
                raise CheckFailure("ENABLE write not performed in enabled cycle %d" % target)
            if variant == "write HEAD":
                raise_access(bench, queue_register(queue, QUEUE_HEAD), 1, head_written)
            elif variant == "write SEQ":
                raise_access(bench, queue_register(queue, QUEUE_SEQ), 1, sequence + sequence_step)
            else:
                raise_access(bench, queue_register(queue, QUEUE_HEAD), 0)
            await inside(bench, stalls[2])
            read_back = await wait_acknowledge(bench)

            # A fetched job is dispatched within a few hundred cycles
            await bench.cycles(600)
            fetched = len(monitor.dispatches) > dispatches
            if fetched:
                await job.check(bench)
                if len(status_requests(bench, job, bench.requests[mark][0])) != 1:
                    faults.append("%s, offset %d: status requests %s" % (
                        variant, offset, status_requests(bench, job, bench.requests[mark][0])))
            head = await bench.read_register(queue_register(queue, QUEUE_HEAD))
            expected_sequence = sequence + fetched
            read_sequence = await bench.read_register(queue_register(queue, QUEUE_SEQ))
            wanted = {"write HEAD": (head_written, expected_sequence),
                      "write SEQ": (fetched, sequence + sequence_step),
                      "read HEAD": (fetched, expected_sequence)}[variant]
            if (head, read_sequence) != wanted:
                faults.append("%s, offset %d, fetched %d: HEAD %d SEQ %d, expected %d and %d" % (
                    variant, offset, fetched, head, read_sequence, wanted[0], wanted[1]))
            if variant == "read HEAD" and read_back != fetched:
                faults.append("read HEAD, offset %d: read %d in the enabled cycle after the "
                              "disable, the job %s" % (offset, read_back,
                                                       "fetched" if fetched else "not fetched"))
            outcomes.append(fetched)
            await wait_units_idle(bench)
        notes.append("%s: fetched at offsets %s" % (
            variant, [offset for offset, fetched in zip(range(13, 25), outcomes) if fetched]))
        dut._log.info(notes[-1])
        if all(outcomes) or not any(outcomes):
            faults.append("%s: the offsets did not cross the fetch cycle" % variant)
    assert not faults, "; ".join(faults)
