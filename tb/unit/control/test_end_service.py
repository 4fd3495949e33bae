# =============================================================================
# test_end_service.py      Held end flags and fixed-priority end service
# =============================================================================

import os
import random

import cocotb

from starboard import jobs, placement, regex
from starboard.jobs import Stage, column_source, stage_source
import shapes
from tile_bench import (TileBench, UnitMonitor, FixedJob, Ring, ReleasedRun, CheckFailure,
                        model_shape, read_trace_entries, wait_units_idle, string_area,
                        POLL_INTERVAL, JOBS_DONE, JOBS_FAILED)

SEED = int(os.environ.get("CONTROL_SEED", "3"))
DENSITY = float(os.environ.get("CONTROL_DENSITY", "0.85"))

RINGS = 0x0080_0000
PATTERN = 0x00F0_0000
AREAS = 0x0100_0000
AREA_SIZE = 0x0002_0000

SEL, MAD, AGG, REX = (jobs.KIND_SELECTION, jobs.KIND_MULTIPLY_ADD, jobs.KIND_AGGREGATION,
                      jobs.KIND_REGULAR_EXPRESSION)

# Dispatch, handshake and memory reply events of every job
TRACE_ALL = 1 | 1 << 4 | 1 << 5 | 1 << 6

# Without handshakes, which would overflow the trace queue while three matchers run
TRACE_REPLIES = 1 | 1 << 4 | 1 << 6

# Release of the second run, in enabled cycles from the first, modulo 8
SHIFT = 3


async def start(dut):
    bench = TileBench(dut, seed=SEED, density=DENSITY)
    await bench.start()
    monitor = UnitMonitor(bench)
    await bench.write_register(POLL_INTERVAL, 16)
    rings = {queue: Ring(queue, RINGS + 0x1000 * queue) for queue in range(5)}
    bench.memory.write(PATTERN, regex.compile("i[gt]"))
    return bench, monitor, rings


def area(number):
    return AREAS + AREA_SIZE * number


def sum_job(name, number, queue, values, groups=0, ids=None):
    stages = [Stage(AGG, (column_source(0), column_source(1)) if ids else column_source(0),
                    jobs.aggregate_config(groups))]
    columns = [values] + ([ids] if ids else [])
    return FixedJob(name, queue, stages, area(number), columns, len(values), tag=0x100 + number)


def select_job(name, number, queue, values):
    stages = [Stage(SEL, column_source(0), jobs.select_config(jobs.GT, constant1=-100))]
    return FixedJob(name, queue, stages, area(number), [values], len(values), tag=0x100 + number)


def count_job(name, number, text):
    stages = [Stage(REX, column_source(0), jobs.regex_config(PATTERN, len(text), True)),
              Stage(AGG, stage_source(0), jobs.aggregate_config(0))]
    return FixedJob(name, 4, stages, area(number), [text], 0, tag=0x100 + number)


def q6_job(name, number, rng, rows):
    stages = [
        Stage(SEL, (column_source(0), column_source(1)),
              jobs.select_config(jobs.RANGE, jobs.OPERAND_A, 100, 300,
                                 jobs.RANGE, jobs.OPERAND_B, 5, 7)),
        Stage(SEL, (stage_source(0), column_source(2)),
              jobs.select_config(jobs.LT, jobs.OPERAND_B, 24, 0)),
        Stage(MAD, (stage_source(1), column_source(3)), jobs.multiply_add_config(0, 1, 0, 0)),
        Stage(AGG, stage_source(2), jobs.aggregate_config(0)),
    ]
    columns = [[rng.randint(0, 400) for _ in range(rows)], [rng.randint(0, 10) for _ in range(rows)],
               [rng.randint(1, 50) for _ in range(rows)], [rng.randint(100, 10000) for _ in range(rows)]]
    return FixedJob(name, 4, stages, area(number), columns, rows, tag=0x100 + number)


async def released(bench, monitor, rings, job_list, sequence, phase=None, trace=TRACE_ALL):
    run = ReleasedRun(bench, monitor, rings)
    await run.prepare(job_list, sequence)
    await run.release(trace, phase)
    await run.finish()
    await wait_units_idle(bench)
    status, entries = await read_trace_entries(bench)
    if status & 1 << 3:
        raise CheckFailure("trace overflow in the run, TRACE_STATUS 0x%x" % status)
    run.trace = entries
    return run


async def pair_of_runs(bench, monitor, rings, job_list, sequence, trace=TRACE_ALL):
    """The same jobs released twice, the second release shifted by SHIFT mod 8."""
    first = await released(bench, monitor, rings, job_list, sequence, trace=trace)
    latency = first.anchor - first.written
    second = await released(bench, monitor, rings, job_list, sequence + 1000,
                            phase=(first.anchor, latency, SHIFT), trace=trace)
    shift = second.anchor - first.anchor
    if shift % 8 == 0:
        raise CheckFailure("the bench released the second run %d cycles later, a multiple of 8" % shift)
    return first, second, shift


def compare_runs(first, second):
    faults = []
    for job in first.jobs:
        one, two = first.statuses[job.name], second.statuses[job.name]
        if one.tile_cycles != two.tile_cycles:
            faults.append("%s: tile cycles %d and %d" % (job.name, one.tile_cycles, two.tile_cycles))
        if first.records[job.name]["delay"] != second.records[job.name]["delay"]:
            faults.append("%s: end to status request %d and %d cycles" % (
                job.name, first.records[job.name]["delay"], second.records[job.name]["delay"]))
    timeline_one, timeline_two = first.timeline(), second.timeline()
    for name in timeline_one:
        if timeline_one[name] != timeline_two[name]:
            faults.append("%s: start, end, status and free at %s and %s from the release" % (
                name, timeline_one[name], timeline_two[name]))
    # Idle polls go on after the jobs, so the traces are compared up to the last job end
    ends = [entry >> 40 & 0xFFFFFFF for entry in first.trace if entry >> 68 == 2]
    if len(ends) != len(first.jobs):
        faults.append("%d job end entries in the trace of %d jobs" % (len(ends), len(first.jobs)))
    last = max(ends, default=0) + 16
    one = [entry for entry in first.trace if entry >> 40 & 0xFFFFFFF <= last]
    two = [entry for entry in second.trace if entry >> 40 & 0xFFFFFFF <= last]
    if one != two:
        index = next((k for k, (a, b) in enumerate(zip(one, two)) if a != b), min(len(one), len(two)))
        faults.append("traces differ from entry %d (%d and %d entries up to stamp %d)" % (
            index, len(one), len(two), last))
    return faults


def describe(run):
    ends = {job.name: run.relative(job.name, "end") for job in run.jobs}
    delays = {job.name: run.records[job.name]["delay"] for job in run.jobs}
    return "ends %s, delays %s" % (sorted(ends.items(), key=lambda item: item[1]), delays)


async def final_job_places_as_on_idle_tile(bench, monitor, rings, rng, number):
    job = q6_job("q6 after", number, rng, 60)
    job.load(bench.memory)
    run = ReleasedRun(bench, monitor, rings)
    await run.prepare([job], 90000)
    await run.release()
    await run.finish()
    record = run.records[job.name]
    result = placement.place(model_shape(job.stages))
    wanted = [shapes.engine_number(engine) for engine in result.engines]
    if record["engines"] != wanted or record["routes"] != shapes.route_words(result):
        raise CheckFailure("after the runs the Q6 job took engines %s and routes %s, on an idle "
                           "tile engines %s and routes %s" % (record["engines"], record["routes"],
                                                             wanted, shapes.route_words(result)))


# ----------------------------------------------------------------------------
# Equal single-stage jobs, then row counts one word apart
# ----------------------------------------------------------------------------
@cocotb.test(timeout_time=550, timeout_unit="us")
async def equal_jobs_released_together(dut):
    bench, monitor, rings = await start(dut)
    rng = random.Random(SEED + 1)
    rows = int(os.environ.get("CONTROL_END_ROWS", "240"))
    faults, notes = [], []
    done = failed = 0
    variants = [("equal", [0] * 6), ("one word apart", [0, 2, 4, 6, 2, 4])]
    sequence = 1000
    for variant, extra in variants:
        job_list = []
        for number in range(4):
            values = [rng.randint(-1000, 1000) for _ in range(rows + extra[number])]
            job_list.append(sum_job("sum %d" % number, number, 2 if number % 2 else 4, values))
        for number in (4, 5):
            values = [rng.randint(-1000, 1000) for _ in range(rows + extra[number])]
            job_list.append(select_job("select %d" % number, number, 0 if number == 4 else 4, values))
        for job in job_list:
            job.load(bench.memory)
        first, second, shift = await pair_of_runs(bench, monitor, rings, job_list, sequence)
        sequence += 2000
        for run in (first, second):
            codes = [run.statuses[job.name].error for job in job_list]
            done += codes.count(0)
            failed += len(codes) - codes.count(0)
        faults += ["%s: %s" % (variant, fault) for fault in compare_runs(first, second)]
        faults += ["%s: %s" % (variant, fault) for fault in first.order_faults()]
        faults += ["%s: %s" % (variant, fault) for fault in first.status_faults() + second.status_faults()]
        notes.append("%s: %s, same cycle %s, adjacent %s, shift %d" % (
            variant, describe(first), list(first.end_groups().values()), first.adjacent_pairs(),
            shift))
        dut._log.info(notes[-1])
    counted = (await bench.read_register(JOBS_DONE), await bench.read_register(JOBS_FAILED))
    if counted != (done, failed):
        faults.append("JOBS_DONE and JOBS_FAILED read %s, %s expected" % (counted, (done, failed)))
    await final_job_places_as_on_idle_tile(bench, monitor, rings, rng, 7)
    assert not faults, "; ".join(faults)


# ----------------------------------------------------------------------------
# Matcher counts calibrated to end in one cycle, and one cycle apart
# ----------------------------------------------------------------------------
@cocotb.test(timeout_time=2500, timeout_unit="us")
async def jobs_ending_in_one_cycle(dut):
    bench, monitor, rings = await start(dut)
    rng = random.Random(SEED + 2)
    count = 3
    longest = int(os.environ.get("CONTROL_END_BYTES", "2400"))
    texts = [string_area(rng, longest) for _ in range(count)]
    lengths = [longest] * count
    sequence = 1000
    faults, notes = [], []

    def jobs_for(lengths):
        job_list = []
        for number, length in enumerate(lengths):
            job = count_job("count %d" % number, number, texts[number][:length - 1] + b"\0")
            job.load(bench.memory)
            job_list.append(job)
        return job_list

    # A matcher takes one byte per cycle, so a job ends about one cycle
    # earlier per byte taken off its string area. Later jobs start later and
    # are cut by the distance to the first job's end, at the slope measured
    # between attempts.
    run = None
    slopes = [1.0] * count
    previous = None
    for attempt in range(8):
        run = await released(bench, monitor, rings, jobs_for(lengths), sequence, trace=TRACE_REPLIES)
        sequence += 1000
        faults += ["calibration %d: %s" % (attempt, fault) for fault in run.status_faults()]
        ends = [run.records["count %d" % n]["end"] for n in range(count)]
        dut._log.info("calibration %d: lengths %s, ends %s", attempt, lengths,
                      [end - ends[0] for end in ends])
        if len(set(ends)) == 1:
            break
        if previous is not None:
            for n in range(1, count):
                moved = previous[0][n] - lengths[n]
                if moved:
                    slopes[n] = max(0.5, min(2.0, (previous[1][n] - previous[1][0]
                                                   - (ends[n] - ends[0])) / moved))
        previous = (list(lengths), list(ends))
        lengths = [lengths[0]] + [lengths[n] - round((ends[n] - ends[0]) / slopes[n])
                                  for n in range(1, count)]
        if min(lengths) < 64:
            raise CheckFailure("the jobs start too far apart for %d-byte string areas" % longest)
    together = run.end_groups()
    if not together or max(len(names) for names in together.values()) < count:
        faults.append("calibration did not bring the %d ends into one cycle: %s" % (
            count, describe(run)))

    # The same lengths twice with shifted releases, then one byte longer and shorter
    variants = [("one cycle", lengths), ("middle job one byte longer", [lengths[0], lengths[1] + 1,
                                                                        lengths[2]]),
                ("last job one byte shorter", [lengths[0], lengths[1], lengths[2] - 1])]
    seen_together = seen_adjacent = 0
    for variant, variant_lengths in variants:
        first, second, shift = await pair_of_runs(bench, monitor, rings, jobs_for(variant_lengths),
                                                  sequence, TRACE_REPLIES)
        sequence += 2000
        faults += ["%s: %s" % (variant, fault) for fault in compare_runs(first, second)]
        faults += ["%s: %s" % (variant, fault) for fault in first.order_faults()]
        faults += ["%s: %s" % (variant, fault) for fault in first.status_faults() + second.status_faults()]
        seen_together += bool(first.end_groups())
        seen_adjacent += bool(first.adjacent_pairs())
        notes.append("%s: %s, slots %s, same cycle %s, adjacent %s, shift %d" % (
            variant, describe(first), first.slots(), list(first.end_groups().values()),
            first.adjacent_pairs(), shift))
        dut._log.info(notes[-1])
    if not seen_together or not seen_adjacent:
        faults.append("runs with ends in one cycle %d, in adjacent cycles %d" % (
            seen_together, seen_adjacent))
    counted = (await bench.read_register(JOBS_DONE), await bench.read_register(JOBS_FAILED))
    if counted != (count * (attempt + 1 + 2 * len(variants)), 0):
        faults.append("JOBS_DONE and JOBS_FAILED read %s after %d jobs" % (
            counted, count * (attempt + 1 + 2 * len(variants))))
    await final_job_places_as_on_idle_tile(bench, monitor, rings, rng, 7)
    assert not faults, "; ".join(faults)
