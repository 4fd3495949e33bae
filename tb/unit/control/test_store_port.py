# =============================================================================
# test_store_port.py       Store port meetings and writer model cases
# =============================================================================

import random

import cocotb

from starboard import jobs
from starboard.jobs import Stage, column_source, stage_source
from dispatcher_bench import DispatcherBench, BenchJob
from tile_bench import CheckFailure, Ring
from writer_monitor import WriterMonitor, OWNER_START, OWNER_END, OWNER_WRITER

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
    aimed at c or come 300 cycles later; load: every channel requesting from
    c - 20 to c + 400, so that result bursts and status writes wait W_8.
    """

    def __init__(self, last, finish, release, aligned=4, status=True, load=False):
        self.last = last
        self.finish = finish
        self.release = release
        self.aligned = aligned
        self.status = status
        self.load = load


class Run:
    pass


async def scenario(bench, plan, label):
    """One run; a time-out reports the writer faults seen before it."""
    monitor = None

    def watch(made):
        nonlocal monitor
        monitor = made
    try:
        return await meeting(bench, plan, label, watch)
    except CheckFailure as failure:
        if monitor is None or not monitor.faults:
            raise
        raise CheckFailure("%s; writer faults before it: %s" % (failure, "; ".join(monitor.faults[:4])))


async def meeting(bench, plan, label, watch):
    await bench.restart()
    dut = bench.dut
    dispatcher = bench.dispatcher
    rng = random.Random(SEED)
    readouts = [grouped_job(number, rng) for number in range(4)]
    selection = status_job(rng)
    placed = placed_job(rng)
    areas = {job.tag: job.output for job in readouts}
    monitor = WriterMonitor(dispatcher, dut.request_valid, areas)
    watch(monitor)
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
    if plan.load:
        def channels(vector):
            def drive():
                dut.channel_request.value = vector
            return drive
        bench.at(c - 20, channels(0xFF))
        bench.at(c + 400, channels(0))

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


async def calibrate(bench, aligned, status, label, load=False):
    """Offsets that put the aligned last words from c - 1, the status beat 0
    in c, and the placed job's record writes on a free port."""
    guess = Plan(last=-1, finish=-8, release=-40, aligned=aligned, status=status, load=load)
    first = await scenario(bench, guess, label + " calibration")
    lasts = [index - first.c for index in first.last_words][:aligned]
    beat = next((index for index in first.beats if index >= first.selection.unit.finish), None)
    base = Calibration()
    base.load = load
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
    base = await calibrate(bench, 4, True, "four counts", load=True)
    dut._log.info("calibration: last word offer at c%+d, finish at c%+d, hold to record write %d, "
                  "tile cycles %d", base.last, base.finish, base.delta, base.cycles)
    faults, notes = [], []
    for shift in range(-4, 9):
        label = "record write wanted at c%+d" % shift
        plan = Plan(base.last, base.finish, shift - base.delta, load=True)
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


# =============================================================================
# Cases from the side-by-side writer model
# =============================================================================

def ungrouped_job(number, rng, rows=30):
    stages = [Stage(AGG, column_source(0), jobs.aggregate_config(0))]
    values = [rng.randint(-500, 500) for _ in range(rows)]
    return BenchJob("ungrouped %d" % number, 2, stages, AREAS + AREA_SIZE * number, [values], rows,
                    0x320 + number)


def extremes_job(number, rng, groups=6, rows=40):
    values = [rng.randint(-500, 500) for _ in range(rows)]
    ids = [rng.randrange(groups) for _ in range(rows)]
    stages = [Stage(AGG, (column_source(0), column_source(1)), jobs.aggregate_config(groups, True))]
    return BenchJob("grouped extremes %d" % number, 2, stages, AREAS + AREA_SIZE * number,
                    [values, ids], rows, 0x330 + number)


def four_stage_job(number, rng, rows=40):
    stages = [Stage(SEL, column_source(0), jobs.select_config(jobs.GT, constant1=-400)),
              Stage(MAD, (stage_source(0), column_source(1)), jobs.multiply_add_config(1, 1, 0, 0)),
              Stage(MAD, stage_source(1), jobs.multiply_add_config(2, 0, 5, 1)),
              Stage(SEL, stage_source(2), jobs.select_config(jobs.LT, constant1=300))]
    columns = [[rng.randint(-500, 500) for _ in range(rows)] for _ in range(2)]
    return BenchJob("four stages", 4, stages, AREAS + AREA_SIZE * number, columns, rows,
                    0x340 + number)


class Levels:
    """Per cycle: the end sequencer's request, a waiting argument read and
    the full bursts in the send order."""

    def __init__(self, bench, monitor):
        self.dispatcher = bench.dispatcher
        self.monitor = monitor
        self.rows = {}
        bench.observers.append(self.sample)

    def sample(self, index):
        self.rows[index] = (int(self.dispatcher.end_request.value),
                            int(self.dispatcher.start_wants.value), len(self.monitor.send_order))

    def rises(self, field):
        return [index for index in sorted(self.rows)
                if self.rows[index][field] and not self.rows.get(index - 1, (0, 0, 0))[field]]


async def open_queues(bench, queues):
    dut = bench.dut
    rings = {queue: Ring(queue, RINGS + 0x1000 * queue) for queue in queues}
    for ring in rings.values():
        bench.setup_queue(ring.queue, ring.base, ring.size, ring.slot, ring.sequence)
    await bench.cycles(16)
    dut.queue_enable.value = sum(1 << queue for queue in queues)
    dut.hold.value = 0
    return rings


def load_channels(bench, first, last):
    def drive(vector):
        def action():
            bench.dut.channel_request.value = vector
        return action
    bench.at(first, drive(0xFF))
    bench.at(last, drive(0))


async def all_done(bench, job_list, limit, label, monitor):
    try:
        await bench.until(lambda: all(bench.memory.read(job.status, 1)[0] & 1 for job in job_list),
                          limit, "%s: every status word" % label)
    except CheckFailure as failure:
        raise CheckFailure("%s; writer faults before it: %s" % (failure, monitor.faults[:4]))
    await bench.cycles(40)
    monitor.finish(label)
    faults = []
    for job in job_list:
        faults += ["%s: %s" % (label, fault) for fault in job.check(bench.memory)[1]]
    return faults


@cocotb.test(timeout_time=20000, timeout_unit="us")
async def status_held_to_last_beat(dut):
    """A one-burst read-out whose status step is reached while its burst is
    granted and sent: the status is decided in the first cycle after the last
    beat and performed after the burst."""
    bench = DispatcherBench(dut)
    await bench.start()
    faults, reached = [], []
    for shift in range(48):
        label = "words offered at +%d" % shift
        await bench.restart()
        monitor = WriterMonitor(bench.dispatcher, dut.request_valid, {})
        bench.observers.append(monitor.sample)
        levels = Levels(bench, monitor)
        rings = await open_queues(bench, [2])
        job = ungrouped_job(0, random.Random(SEED + 1))

        def plan(job, cycle):
            job.unit.plan(cycle + 40 + shift)
            load_channels(bench, cycle + 20, cycle + 400)
        bench.post(job, rings[2], plan)
        faults += await all_done(bench, [job], 3000, label, monitor)
        burst = monitor.bursts[0]
        asked = next(index for index in levels.rises(0) if index > burst["filled"])
        status = next(index for index, owner, _, _ in monitor.requests if owner == OWNER_END)
        if status < burst["last_beat"] + 2:
            faults.append("%s: status presented at %d, its burst's last beat at %d" % (
                label, status, burst["last_beat"]))
        order = [address for cycle, address in sorted(bench.write_requests(0, 1 << 21))]
        if order != [job.output // 32, job.status // 32]:
            faults.append("%s: writes performed to %s" % (label, [hex(32 * a) for a in order]))
        if burst["grant"] <= asked <= burst["last_beat"]:
            reached.append(shift)
            if status != burst["last_beat"] + 2:
                faults.append("%s: status step at %d beside the beats %d to %d, status presented "
                              "at %d" % (label, asked, burst["grant"] + 1, burst["last_beat"],
                                         status))
            dut._log.info("%s: burst granted %d, last beat %d, status step %d, status presented %d",
                          label, burst["grant"], burst["last_beat"], asked, status)
            if len(reached) >= 3:
                break
    if not reached:
        faults.append("no run reached the status step during its burst's beats")
    assert not faults, "; ".join(faults[:12])


@cocotb.test(timeout_time=40000, timeout_unit="us")
async def read_after_burst_and_status(dut):
    """A status write waiting behind a result burst while an argument read
    and a full burst wait: the status first, then the read, then the burst."""
    bench = DispatcherBench(dut)
    await bench.start()
    faults, reached = [], None
    for shift in range(50, 150):
        label = "status job finished at +%d" % (150 + shift)
        await bench.restart()
        monitor = WriterMonitor(bench.dispatcher, dut.request_valid, {})
        bench.observers.append(monitor.sample)
        levels = Levels(bench, monitor)
        rings = await open_queues(bench, [0, 2, 4])
        rng = random.Random(SEED + 2)
        grouped = extremes_job(0, rng)
        second = extremes_job(1, rng)
        selection = status_job(rng)
        staged = four_stage_job(6, rng)
        times = {}

        def plan_grouped(job, cycle):
            job.unit.plan(cycle + 30)
            times["grouped"] = cycle
            load_channels(bench, cycle + 30, cycle + 900)

        def plan_second(job, cycle):
            job.unit.plan(cycle + 20)

        def plan_staged(job, cycle):
            job.unit.finish = cycle + 200

        bench.post(selection, rings[0])
        bench.post(grouped, rings[2], plan_grouped)
        bench.post(second, rings[2], plan_second)
        await bench.until(lambda: "grouped" in times and selection.start is not None, 3000,
                          "%s: both started" % label)
        selection.unit.finish = times["grouped"] + 150 + shift
        bench.post(staged, rings[4], plan_staged)
        faults += await all_done(bench, [grouped, second, selection, staged], 12000, label, monitor)

        # The selection's status presented two cycles after a result burst's
        # last beat, decided in the first cycle after it
        status = next(index for index, owner, _, _ in monitor.requests
                      if owner == OWNER_END and index > selection.start)
        beats = [burst["last_beat"] for burst in monitor.bursts]
        if status - 2 not in beats:
            continue
        level = levels.rows[status - 1]
        if not (level[1] and level[2]):
            continue
        reached = shift
        after = [(index, owner) for index, owner, _, _ in monitor.requests if index > status]
        owners = [owner for _, owner in after[:2]]
        if owners != [OWNER_START, OWNER_WRITER]:
            faults.append("%s: after the status write at %d come %s" % (label, status, after[:3]))
        dut._log.info("%s: burst's last beat %d, status presented %d, then %s", label, status - 2,
                      status, after[:2])
        break
    if reached is None:
        faults.append("no run put the status write after a burst with a read and a burst waiting")
    assert not faults, "; ".join(faults[:12])
