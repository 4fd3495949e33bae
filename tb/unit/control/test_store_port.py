# =============================================================================
# test_store_port.py       Counts, status beats and record writes on store B
# =============================================================================

import random

import cocotb

from starboard import jobs
from starboard.jobs import Stage, column_source
from dispatcher_bench import DispatcherBench, BenchJob
from tile_bench import CheckFailure, Ring
from writer_monitor import WriterMonitor

SEL, MAD, AGG = jobs.KIND_SELECTION, jobs.KIND_MULTIPLY_ADD, jobs.KIND_AGGREGATION

RINGS = 0x0080_0000
AREAS = 0x0100_0000
AREA_SIZE = 0x0001_0000
S_PLACE = 8
SEED = 11

# Longest waits on the store's write port
COUNT_WAIT = 4
RECORD_WAIT = 8

# Groups of each read-out; the last one holds two words, the last of the job
GROUPS = 3
FIRST_OFFER = 30
RUN_AFTER_START = 600


# =============================================================================
# Jobs
# =============================================================================

def grouped_job(number, rng, rows=30):
    values = [rng.randint(-500, 500) for _ in range(rows)]
    ids = [rng.randrange(GROUPS) for _ in range(rows)]
    stages = [Stage(AGG, (column_source(0), column_source(1)), jobs.aggregate_config(GROUPS))]
    return BenchJob("grouped %d" % number, 2, stages, AREAS + AREA_SIZE * number, [values, ids],
                    rows, 0x300 + number)


def status_job(rng, rows=40):
    stages = [Stage(SEL, column_source(0), jobs.select_config(jobs.GT, constant1=-100))]
    values = [rng.randint(-500, 500) for _ in range(rows)]
    return BenchJob("selection", 0, stages, AREAS + AREA_SIZE * 4, [values], rows, 0x310)


def placed_job(rng, rows=40):
    stages = [Stage(MAD, column_source(0), jobs.multiply_add_config(3, 0, 1, 0))]
    values = [rng.randint(-500, 500) for _ in range(rows)]
    return BenchJob("placed", 1, stages, AREAS + AREA_SIZE * 5, [values], rows, 0x311)


# =============================================================================
# One run: four read-outs, a status and a job being placed, aimed at cycle c
# =============================================================================

class Plan:
    """Offsets from c of the events that meet on the store port.

    last: the offer of the aligned last words; finish: the status job's
    write channel finished; release: HOLD cleared for the placed job;
    aligned: the read-outs whose last words are aimed at c, the others
    coming 150 cycles later; status: whether the status job's beats are
    aimed at c or come 300 cycles later.
    """

    def __init__(self, last, finish, release, aligned=4, status=True):
        self.last = last
        self.finish = finish
        self.release = release
        self.aligned = aligned
        self.status = status


class Run:
    pass


async def scenario(bench, plan, label):
    await bench.restart()
    dut = bench.dut
    dispatcher = bench.dispatcher
    rng = random.Random(SEED)
    readouts = [grouped_job(number, rng) for number in range(4)]
    selection = status_job(rng)
    placed = placed_job(rng)
    areas = {job.tag: job.output for job in readouts}
    monitor = WriterMonitor(dispatcher, dut.request_valid, areas)
    bench.observers.append(monitor.sample)
    rings = {queue: Ring(queue, RINGS + 0x1000 * queue) for queue in range(3)}
    for ring in rings.values():
        bench.setup_queue(ring.queue, ring.base, ring.size, ring.slot, ring.sequence)
    await bench.cycles(16)
    dut.queue_enable.value = 0b111
    dut.hold.value = 0

    # Read-outs: groups 0 and 1 early, the last group planned once c is known
    def plan_early(job, cycle):
        engine = job.unit
        for word in range(2 * (GROUPS - 1)):
            engine.offers[word] = cycle + FIRST_OFFER + 37 * (word // 2)
    for job in readouts:
        bench.post(job, rings[2], plan_early)
    await bench.until(lambda: len(monitor.handoffs) == 4, 6000, "%s: four hand-offs" % label)

    # The status job and the placed job, held before its placement
    def finish_late(job, cycle):
        job.unit.finish = cycle + RUN_AFTER_START
    bench.post(selection, rings[0])
    bench.post(placed, rings[1], finish_late)
    await bench.until(lambda: selection.start is not None, 3000, "%s: start of the status job" % label)
    dut.hold.value = 1
    await bench.until(lambda: int(dispatcher.start_state.value) == S_PLACE, 3000,
                      "%s: placed job waiting before placement" % label)
    c = bench.cycle + 100

    # Events aimed at c
    for number, job in enumerate(readouts):
        offset = 0 if number < plan.aligned else 150
        job.unit.offers[2 * GROUPS - 2] = c - 14 + offset
        job.unit.offers[2 * GROUPS - 1] = c + plan.last + offset
    selection.unit.finish = c + plan.finish + (0 if plan.status else 300)
    release = c + plan.release

    def clear_hold():
        dut.hold.value = 0
    bench.at(release, clear_hold)

    # Every job to its status
    everyone = readouts + [selection, placed]
    try:
        await bench.until(lambda: all(bench.memory.read(job.status, 1)[0] & 1 for job in everyone),
                          8000, "%s: every status word" % label)
    except CheckFailure as failure:
        raise CheckFailure("%s; c %d, done %s, starts %s, words taken %s, faults %s" % (
            failure, c, [job.name for job in everyone if bench.memory.read(job.status, 1)[0] & 1],
            [(job.name, job.start) for job in everyone],
            [(job.name, job.engines, len(job.unit.taken), job.unit.freed, job.unit.offers)
             for job in readouts], monitor.faults[:3]))
    await bench.cycles(40)
    monitor.finish(label)

    run = Run()
    run.c = c
    run.release = release
    run.monitor = monitor
    run.faults = []
    run.statuses = {}
    for job in everyone:
        status, faults = job.check(bench.memory)
        run.statuses[job.name] = status
        run.faults += ["%s: %s" % (label, fault) for fault in faults]
    run.placed = placed
    run.selection = selection
    run.readouts = readouts
    run.last_words = sorted(index for index, _ in monitor.last_words()
                            if index < c + 100)
    run.beats = monitor.status_beats
    run.counts = monitor.count_writes
    run.records = record_writes(monitor, placed, bench)
    run.start = placed.start
    run.cycles = run.statuses[placed.name].tile_cycles
    run.label = label
    return run


def record_writes(monitor, job, bench):
    """Cycles of the four record writes of the placed job, from its slot's addresses."""
    writes = [(index, address) for index, address in monitor.record_writes
              if index <= job.start]
    if len(writes) < 4:
        raise CheckFailure("%s: %d record writes before its start" % (job.name, len(writes)))
    writes = writes[-4:]
    slots = {address >> 2 for _, address in writes}
    steps = [address & 3 for _, address in writes]
    if len(slots) != 1 or steps != [0, 1, 2, 3]:
        raise CheckFailure("%s: record writes %s" % (job.name, writes))
    return [index for index, _ in writes]


def port_model(run, wanted):
    """Record writes by the rule: each in the first cycle from its want in
    which no status beat or count takes the port."""
    taken = set(run.beats) | {index for index, _ in run.counts}
    written = []
    for _ in range(4):
        while wanted in taken:
            wanted += 1
        written.append(wanted)
        wanted += 1
    return written


def wait_causes(run, wanted):
    """Per record step, the cycles it waited and what took the port."""
    beats = set(run.beats)
    counts = {index for index, _ in run.counts}
    causes = []
    for step, index in enumerate(run.records):
        cycles = list(range(wanted, index))
        causes.append({"step": step + 1, "wait": len(cycles),
                       "beats": sum(1 for cycle in cycles if cycle in beats),
                       "counts": sum(1 for cycle in cycles if cycle in counts)})
        wanted = index + 1
    return causes


# =============================================================================
# Checks of one run against the calibration
# =============================================================================

def record_faults(run, base):
    faults = list(run.faults)
    wanted = run.release + base.delta
    predicted = port_model(run, wanted)
    if run.records != predicted:
        faults.append("%s: record writes at %s from c, the rule gives %s" % (
            run.label, [index - run.c for index in run.records],
            [index - run.c for index in predicted]))
    waited = run.records[3] - wanted - 3
    if waited > RECORD_WAIT:
        faults.append("%s: record writes waited %d cycles in all" % (run.label, waited))
    if run.start - run.records[3] != base.start_after:
        faults.append("%s: started %d cycles after its last record write, %d without waits" % (
            run.label, run.start - run.records[3], base.start_after))

    # The field counts from the second record write
    expected = base.cycles + (run.records[3] - run.records[1] - 2)
    if run.cycles != expected:
        faults.append("%s: tile cycles %d, %d without waits and %d of waits on steps 3 and 4" % (
            run.label, run.cycles, base.cycles, run.records[3] - run.records[1] - 2))

    # Counts wait four cycles at most
    lasts = run.last_words
    for (index, slot), last in zip(sorted(run.counts), lasts):
        if index - last - 1 > COUNT_WAIT:
            faults.append("%s: count of slot %d written %d cycles after its last word" % (
                run.label, slot, index - last))
    return faults


class Calibration:
    pass


async def calibrate(bench, aligned, status, label):
    """Offsets that put the aligned last words from c - 1, the status beat 0
    in c, and the placed job's record writes on a free port."""
    guess = Plan(last=-1, finish=-8, release=-40, aligned=aligned, status=status)
    first = await scenario(bench, guess, label + " calibration")
    lasts = [index - first.c for index in first.last_words][:aligned]
    beat = next((index for index in first.beats if index >= first.selection.unit.finish), None)
    base = Calibration()
    base.last = guess.last + (-1 - lasts[0])
    base.finish = guess.finish + (first.c - beat) if status else guess.finish
    base.delta = first.records[0] - first.release
    base.cycles = first.cycles
    base.start_after = first.start - first.records[3]
    gaps = [b - a for a, b in zip(first.records, first.records[1:])]
    if gaps != [1, 1, 1] or first.faults:
        raise CheckFailure("%s: record writes %s with the port free, faults %s" % (
            label, gaps, first.faults[:4]))
    return base


def arrangement(run, aligned, status):
    """How close the run came to the aimed meeting, as text and a flag."""
    lasts = [index - run.c for index in run.last_words][:aligned]
    beats = [index - run.c for index in run.beats if abs(index - run.c) < 12]
    wanted = list(range(-1, aligned - 1))
    met = lasts == wanted and (not status or beats[:4] == [0, 2, 3, 4])
    return met, "last words %s, status beats %s from c" % (lasts, beats[:4])


# =============================================================================
# R58: four last words beside a status beat 0 and a record write
# =============================================================================

@cocotb.test(timeout_time=20000, timeout_unit="us")
async def four_counts_beside_status_and_record(dut):
    bench = DispatcherBench(dut)
    await bench.start()
    base = await calibrate(bench, 4, True, "four counts")
    dut._log.info("calibration: last word offer at c%+d, finish at c%+d, hold to record write %d, "
                  "tile cycles %d", base.last, base.finish, base.delta, base.cycles)
    faults, notes = [], []
    for shift in range(-4, 9):
        label = "record write wanted at c%+d" % shift
        plan = Plan(base.last, base.finish, shift - base.delta)
        run = await scenario(bench, plan, label)
        met, text = arrangement(run, 4, True)
        if not met:
            raise CheckFailure("%s: the meeting was not arranged: %s" % (label, text))
        faults += record_faults(run, base)
        counts = [index - run.c for index, _ in run.counts][:4]
        records = [index - run.c for index in run.records]
        causes = wait_causes(run, run.release + base.delta)
        notes.append((shift, counts, records, run.cycles))
        dut._log.info("%s: %s, counts %s, record writes %s, tile cycles %d, waits %s", label, text,
                      counts, records, run.cycles, [(c["step"], c["wait"]) for c in causes])

        # The figures of the review's case
        if shift == 0:
            if counts != [1, 5, 6, 7]:
                faults.append("%s: counts written at %s from c, the rule gives [1, 5, 6, 7]" % (
                    label, counts))
            flags = [index - run.c for index, slot in run.monitor.flag_rises
                     if slot in {s for _, s in run.counts} and index > run.c][:4]
            if flags != [2, 6, 7, 8]:
                faults.append("%s: results-written end flags formed at %s from c, counts at %s" % (
                    label, flags, counts))
            if records != [8, 9, 10, 11]:
                faults.append("%s: record writes at %s from c, the rule gives 8 to 11" % (
                    label, records))
            if run.cycles != base.cycles:
                faults.append("%s: tile cycles %d, %d without the wait of its first record "
                              "write" % (label, run.cycles, base.cycles))
    assert not faults, "; ".join(faults[:12])


# =============================================================================
# W28: a record write that waits for a count on each record step
# =============================================================================

@cocotb.test(timeout_time=20000, timeout_unit="us")
async def record_step_waits_for_count(dut):
    bench = DispatcherBench(dut)
    await bench.start()
    base = await calibrate(bench, 1, False, "one count")
    faults = []
    covered = set()
    for step in range(1, 5):
        # Step k is wanted in the cycle after the last word, with the count
        label = "count beside record step %d" % step
        plan = Plan(base.last, base.finish, -(step - 1) - base.delta, aligned=1, status=False)
        run = await scenario(bench, plan, label)
        met, text = arrangement(run, 1, False)
        if not met:
            raise CheckFailure("%s: the meeting was not arranged: %s" % (label, text))
        faults += record_faults(run, base)
        causes = wait_causes(run, run.release + base.delta)
        waited = [cause for cause in causes if cause["wait"]]
        if [cause["step"] for cause in waited] != [step] or waited[0]["counts"] != 1:
            faults.append("%s: waits %s" % (label, causes))
        else:
            covered.add(step)
        extra = run.cycles - base.cycles
        if extra != (1 if step >= 3 else 0):
            faults.append("%s: tile cycles %d, %d without the wait" % (label, run.cycles,
                                                                        base.cycles))
        dut._log.info("%s: %s, count at %s, record writes %s from c, tile cycles %d (%+d)", label,
                      text, [index - run.c for index, _ in run.counts][:1],
                      [index - run.c for index in run.records], run.cycles, extra)
    if covered != {1, 2, 3, 4}:
        faults.append("record steps that waited for a count alone: %s" % sorted(covered))
    assert not faults, "; ".join(faults[:12])
