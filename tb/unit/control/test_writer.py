# =============================================================================
# test_writer.py           Result writer beside the end sequencer
# =============================================================================

import json
import math
import os
import random

import cocotb

from starboard import jobs
from starboard.jobs import Stage, column_source, stage_source
from tile_bench import (FixedJob, ReleasedRun, ResultTakes, CheckFailure, LATENCY, CHANNEL_UNIT,
                        CHANNEL_MASK, ENGINE_MASK, bits, read_trace_entries, status_requests,
                        wait_units_idle, queue_register, POLL_INTERVAL, TILE_CONTROL, TILE_STATUS, UNITS_BUSY,
                        JOBS_DONE, JOBS_FAILED, QUEUE_ENABLE)
from test_end_service import start, area, select_job, q6_job, compare_runs, PATTERN, SEED, SHIFT

SEL, MAD, AGG, REX = (jobs.KIND_SELECTION, jobs.KIND_MULTIPLY_ADD, jobs.KIND_AGGREGATION,
                      jobs.KIND_REGULAR_EXPRESSION)

TRACE_ALL = 1 | 1 << 4 | 1 << 5 | 1 << 6

# Dispatcher figures
SECOND_PASS = 2
WRITER_WAIT = 40
WRITER_WAIT_IDLE = 9
GROUP_CYCLES = 37
HAND_OFF_WITHIN = 8
WORD_WAIT = 13
COUNT_WAIT = 4
RECORD_WAIT = 8
SERVICE_CYCLES = 13
HELD_STATUS_WAITS = 12
DRAIN_EXTRA = 8
BURST_WAITS = 9

# The dispatcher gives beat k of a write in grant + 1 + k and the port sees
# the request in grant + 2, so the last beat leaves the writer two cycles
# after the request reaches the bench
LAST_BEAT_AFTER_REQUEST = 2

# End flag to status request on an idle tile. The bench sees a request at the
# memory port, two cycles after its grant.
IDLE_END_TO_STATUS = {"selection": 15, "q6": 28}
PORT_AFTER_GRANT = 2

# Output area of a FixedJob, up to its first column
OUTPUT_BYTES = FixedJob.COLUMN_OFFSET - FixedJob.OUTPUT_OFFSET

# The release run writes its figures here, the run of the present RTL reads them
RELEASE_RECORD = os.environ.get("WRITER_RECORD")
RELEASE_FIGURES = os.environ.get("WRITER_FIGURES")


# =============================================================================
# Jobs
# =============================================================================

def values(rng, rows, low=-1000, high=1000):
    return [rng.randint(low, high) for _ in range(rows)]


def chain_job(name, number, rng, rows, groups=0, extremes=False, write=False):
    """Selection and multiply-add, then an aggregation or the write channel."""
    stages = [Stage(SEL, (column_source(0), column_source(1)),
                    jobs.select_config(jobs.GT, jobs.OPERAND_A, -600, 0, jobs.LT, jobs.OPERAND_B, 800)),
              Stage(MAD, (stage_source(0), column_source(2)), jobs.multiply_add_config(1, 2, 3, 0))]
    columns = [values(rng, rows), values(rng, rows), values(rng, rows)]
    if groups and not write:
        stages.append(Stage(AGG, (stage_source(1), column_source(3)),
                            jobs.aggregate_config(groups, extremes)))
        columns.append([rng.randrange(groups) for _ in range(rows)])
    elif not write:
        stages.append(Stage(AGG, stage_source(1), jobs.aggregate_config(0, extremes)))
    return FixedJob(name, 4, stages, area(number), columns, rows, tag=0x400 + number,
                    output_bytes=OUTPUT_BYTES)


def sum_job(name, number, rng, rows, groups=0, extremes=False, bad_row=None):
    """One aggregation stage on queue 2, grouped when groups is not 0."""
    columns = [values(rng, rows)]
    sources = column_source(0)
    if groups:
        ids = [rng.randrange(groups) for _ in range(rows)]
        if bad_row is not None:
            ids[bad_row] = groups + 5
        columns.append(ids)
        sources = (column_source(0), column_source(1))
    stages = [Stage(AGG, sources, jobs.aggregate_config(groups, extremes))]
    return FixedJob(name, 2, stages, area(number), columns, rows, tag=0x400 + number,
                    output_bytes=OUTPUT_BYTES)


def text_of(rng, count, tail):
    """count short strings, then one of tail letters that sets the matcher's end."""
    strings = [bytes(rng.choice(b"abgitxyz") for _ in range(rng.randint(0, 5)))
               for _ in range(count)]
    return b"".join(text + b"\0" for text in strings) + b"q" * tail + b"\0"


def matched_job(name, number, text, groups, ids):
    """Matcher results summed by group; the group ids are one per string."""
    stages = [Stage(REX, column_source(0), jobs.regex_config(PATTERN, len(text))),
              Stage(AGG, (stage_source(0), column_source(1)), jobs.aggregate_config(groups))]
    return FixedJob(name, 4, stages, area(number), [text, ids], len(ids), tag=0x400 + number,
                    output_bytes=OUTPUT_BYTES)


def count_job(name, number, text):
    stages = [Stage(REX, column_source(0), jobs.regex_config(PATTERN, len(text), True)),
              Stage(AGG, stage_source(0), jobs.aggregate_config(0))]
    return FixedJob(name, 4, stages, area(number), [text], 0, tag=0x400 + number,
                    output_bytes=OUTPUT_BYTES)


def mismatch_job(name, number, rng, strings, rows):
    """A matcher joined with a column of another length at a multiply-add."""
    text = text_of(rng, strings - 1, 3)
    stages = [Stage(REX, column_source(0), jobs.regex_config(PATTERN, len(text))),
              Stage(MAD, (stage_source(0), column_source(1)), jobs.multiply_add_config(1, 1, 0, 0))]
    return FixedJob(name, 4, stages, area(number), [text, values(rng, rows)], rows,
                    tag=0x400 + number, output_bytes=OUTPUT_BYTES)


def result_shape(job):
    """Result words taken from the engine and result bursts written."""
    config = job.stages[-1].config
    groups, extremes = config[0], config[1] & 1
    if not groups:
        return 4, 1
    if extremes:
        return 4 * groups, groups
    return 2 * groups, (groups + 1) // 2


def result_bytes(job):
    config = job.stages[-1].config
    groups, extremes = config[0], config[1] & 1
    if not groups:
        return 32
    return 32 * groups if extremes else 16 * groups


# =============================================================================
# What the tile did for a job
# =============================================================================

def unit_names(vector):
    names = ["engine %d" % number for number in bits(vector & ENGINE_MASK)]
    names += ["channel %d" % (number - CHANNEL_UNIT) for number in bits(vector & CHANNEL_MASK)]
    return ", ".join(names) or "none"


def hand_off(monitor, record):
    """First free after the start of an aggregation job that frees any of its other units."""
    upstream = record["start_vector"] & ~(1 << record["engines"][-1])
    return next(((index, vector) for index, vector in monitor.frees
                 if index > record["start"] and vector & upstream), (None, 0))


def observe(bench, monitor, takes, job, after=0):
    """Monitor record of a job with its status request, hand-off and result takes."""
    record = monitor.job(job.tag, after)
    if record is None or record.get("start") is None:
        raise CheckFailure("%s: no dispatch or start seen" % job.name)
    start = record["start"]
    requests = status_requests(bench, job, start)
    record["status"] = requests[0] if requests else None
    record["status_count"] = len(requests)
    if not job.result:
        return record
    engine = record["engines"][-1]
    record["engine"] = engine
    record["upstream"] = record["start_vector"] & ~(1 << engine)
    record["handoff"], record["handoff_vector"] = hand_off(monitor, record)
    record["engine_free"] = next((index for index, vector in monitor.frees
                                  if index > start and vector >> engine & 1), None)
    last = record["engine_free"] if record["engine_free"] is not None else bench.enabled
    record["takes"] = takes.of(engine, start, last)
    record["first_take"] = record["takes"][0] if record["takes"] else None
    record["last_take"] = record["takes"][-1] if record["takes"] else None
    return record


def handed_off(monitor, job):
    record = monitor.job(job.tag)
    if record is None or record.get("start") is None:
        return None
    return hand_off(monitor, record)[0]


def result_writes(bench, job, start):
    """Enabled cycles of the write requests to the job's result area, with their bursts."""
    first = job.output // 32
    last = (job.output + result_bytes(job) - 1) // 32
    return [(index, address) for index, write, address in bench.requests
            if write and first <= address <= last and index >= start]


def writer_faults(bench, job, record, idle_writer=True, hand_off_within=HAND_OFF_WITHIN):
    """Hand-off, read-out and status of one aggregation job by the writer's rules."""
    name = job.name
    faults = []
    words, bursts = result_shape(job)
    if record["status_count"] != 1:
        faults.append("%s: %d status write requests" % (name, record["status_count"]))
    if len(record["takes"]) != words:
        faults.append("%s: %d result words taken, its result has %d" % (
            name, len(record["takes"]), words))
    handoff = record["handoff"]
    if handoff is None:
        faults.append("%s: its other units were never freed" % name)
    else:
        if record["handoff_vector"] != record["upstream"]:
            faults.append("%s: the free at %d names %s, the job's other units are %s" % (
                name, handoff, unit_names(record["handoff_vector"]), unit_names(record["upstream"])))
        if record["end"] is None or not 0 < handoff - record["end"] <= hand_off_within:
            faults.append("%s: other units freed at %d, end flag at %s" % (
                name, handoff, record["end"]))
        if record["takes"] and record["first_take"] <= handoff:
            faults.append("%s: first result word taken at %d, hand-off at %d" % (
                name, record["first_take"], handoff))
        if idle_writer and record["takes"] and record["first_take"] != handoff + 1:
            faults.append("%s: first result word taken at %d, %d cycles after the hand-off" % (
                name, record["first_take"], record["first_take"] - handoff))
        if record["takes"] and handoff >= record["last_take"]:
            faults.append("%s: other units freed at %d, after the read-out ended at %d" % (
                name, handoff, record["last_take"]))
    status = record["status"]
    if status is not None and record["takes"] and status <= record["last_take"]:
        faults.append("%s: status requested at %d, last result word at %d" % (
            name, status, record["last_take"]))
    if status is None or record["engine_free"] is None or record["engine_free"] < status:
        faults.append("%s: aggregation engine freed at %s, status requested at %s" % (
            name, record["engine_free"], status))

    # Every result burst once, each before the status write
    writes = result_writes(bench, job, record["start"])
    addresses = sorted(address for _, address in writes)
    if len(writes) != bursts or len(set(addresses)) != bursts:
        faults.append("%s: result bursts %s, its result has %d" % (
            name, [hex(32 * address) for address in addresses], bursts))
    if writes and status is not None and max(index for index, _ in writes) > status:
        faults.append("%s: result write at %d after the status request at %d" % (
            name, max(index for index, _ in writes), status))
    return faults


def fetch_of(bench, ring, slot, after):
    """Enabled cycle of the second beat of the first poll reply for a ring slot."""
    burst = (ring.base + 32 * slot) // 32
    poll = next((index for index, write, address in bench.requests
                 if not write and address == burst and index >= after), None)
    return None if poll is None else poll + LATENCY + 1


def posted(bench, job, ring):
    """Post a job now; return its ring slot and the enabled cycle of the post."""
    slot = ring.slot
    job.post(bench, ring)
    return slot, bench.enabled


async def until(bench, test, limit, what):
    for _ in range(limit):
        if test():
            return bench.enabled
        await bench.cycles(1)
    raise CheckFailure("%s not seen within %d cycles" % (what, limit))


async def started(dut):
    bench, monitor, rings = await start(dut)
    return bench, monitor, rings, ResultTakes(bench)


def write_channel_bound(alone, read_outs, wait, extra=0):
    """Tile cycles of a write-channel job beside read-outs: the least T' that
    covers alone + 4 x r x (ceil(T' / 37) + 2) + W_k, plus extra."""
    bound = alone
    while alone + 4 * read_outs * (math.ceil(bound / GROUP_CYCLES) + 2) + wait + extra > bound:
        bound += 1
    return bound


def fetch_bound(interval):
    return interval + 5 * (WRITER_WAIT_IDLE + 4) + LATENCY + 4


def request_wait(channels):
    """W_k, the wait behind one request of the dispatcher with k channels requesting."""
    return 4 * channels + 8 if channels else WRITER_WAIT_IDLE


# =============================================================================
# Read-outs side by side
# =============================================================================

class WriterLines:
    """Result valid and take ready of the four aggregation engines, per enabled cycle."""

    def __init__(self, bench):
        self.valid, self.ready = bench.dut.result_valid, bench.dut.result_ready
        self.rows = {}
        bench.observers.append(self.sample)

    def sample(self, index):
        self.rows[index] = (int(self.valid.value), int(self.ready.value))


def released_at(record):
    """Last cycle in which a job's channels can request: its end flag, which
    follows the last grant of each of its channels."""
    for field in ("end", "handoff", "free", "status"):
        if record.get(field) is not None:
            return record[field]
    return None


def channels_between(records, first, last):
    """Channels that can request in first < cycle <= last, an upper bound of k."""
    used = set()
    for record in records.values():
        release = released_at(record)
        if record.get("start") is None or record["start"] > last:
            continue
        if release is not None and release <= first:
            continue
        used |= set(record["channels"])
        if record["write_channel"] is not None:
            used.add(record["write_channel"])
    return len(used)


def services_between(records, first, last, wait, name):
    """Cycles of the end services of other jobs that end in first < cycle < last:
    hand-offs, status words (held ones for a slot in the writer) and drains."""
    total = 0
    for other, record in records.items():
        if other == name:
            continue
        if record.get("handoff") is not None and first < record["handoff"] < last:
            total += 2 * wait + SERVICE_CYCLES
        status = record.get("status")
        if status is not None and first < status < last:
            total += (HELD_STATUS_WAITS if "engine" in record else 2) * wait + SERVICE_CYCLES
            if record.get("abort") is not None:
                total += LATENCY + DRAIN_EXTRA
    return total


def status_writes_between(bench, run_jobs, first, last, name):
    """Status write requests of the other jobs in first < cycle < last."""
    addresses = {job.status // 32 for job in run_jobs if job.name != name}
    return sum(1 for index, write, address in bench.requests
               if write and address in addresses and first < index < last)


def argument_reads_between(bench, run_jobs, first, last, name):
    """Argument reads of the other jobs in first < cycle < last."""
    spans = [(job.area // 32, (job.area + len(job.block) + 31) // 32) for job in run_jobs
             if job.name != name]
    return sum(1 for index, write, address in bench.requests
               if not write and first < index < last
               and any(low <= address < high for low, high in spans))


def read_out(bench, job, record):
    """Fills and sends of a job's result bursts: (cycle, name, burst)."""
    takes = record["takes"]
    fills = [(takes[min(number + 3, len(takes) - 1)], job.name, number // 4)
             for number in range(0, len(takes), 4)]
    base = job.output // 32
    sends = [(index, job.name, address - base) for index, address
             in sorted(result_writes(bench, job, record["start"]))]
    return {"job": job, "record": record, "fills": fills, "sends": sends}


def record_end(items):
    """Last beat of the last result burst of the items."""
    return max([index + LAST_BEAT_AFTER_REQUEST for item in items for index, _, _ in item["sends"]]
               + [item["record"]["last_take"] or 0 for item in items])


def entry_of(item):
    """Busy span, full spans and fill cycles of a job's writer entry."""
    record = item["record"]
    beats = {(name, burst): index + LAST_BEAT_AFTER_REQUEST for index, name, burst in item["sends"]}
    full = [(cycle, beats.get((name, burst), math.inf)) for cycle, name, burst in item["fills"]]
    return {"engine": record["engine"] - 10, "busy": (record["handoff"], record["last_take"]),
            "full": full, "fills": {cycle for cycle, _, _ in item["fills"]}}


def take_ready_faults(lines, items, first, last):
    """Take ready against the rule of the writer, cycle by cycle: for the next
    cycle the lowest engine left waiting, else the engine that holds it while
    its entry can still take, else the lowest entry that can."""
    entries = [entry_of(item) for item in items]
    faults, count = [], 0
    for cycle in range(first, last):
        if cycle not in lines.rows or cycle + 1 not in lines.rows:
            faults.append("no sample of the result lines at %d" % cycle)
            break
        valid, ready = lines.rows[cycle]
        taken = valid & ready
        can_take = 0
        for entry in entries:
            bit = 1 << entry["engine"]
            busy = entry["busy"][0] <= cycle <= entry["busy"][1]
            full = any(fill < cycle <= beat for fill, beat in entry["full"])
            closes = taken & bit and cycle in entry["fills"]
            if busy and not full and not closes:
                can_take |= bit
        waiting = valid & ~ready & can_take
        if waiting:
            expected = waiting & -waiting
        elif ready & can_take:
            expected = ready
        else:
            expected = can_take & -can_take
        following = lines.rows[cycle + 1][1]
        if following != expected:
            count += 1
            if count <= 4:
                faults.append("take ready 0x%x at %d, by the rule 0x%x (valid 0x%x, ready 0x%x, "
                              "entries that can take 0x%x at %d)" % (
                                  following, cycle + 1, expected, valid, ready, can_take, cycle))
    if count > 4:
        faults.append("take ready against the rule in %d cycles" % count)
    return faults


def word_wait_faults(lines, items):
    """Every word offered while its entry can take it is taken within 13 cycles."""
    faults = []
    for item in items:
        entry = entry_of(item)
        bit = 1 << entry["engine"]
        since = None
        first, last = entry["busy"]
        for cycle in range(first, last + 1):
            valid, ready = lines.rows.get(cycle, (0, 0))
            full = any(fill < cycle <= beat for fill, beat in entry["full"])
            if valid & bit and not full and since is None:
                since = cycle
            if valid & ready & bit:
                if since is not None and cycle - since > WORD_WAIT:
                    faults.append("%s: word offered at %d taken at %d" % (
                        item["job"].name, since, cycle))
                since = None
    return faults


def burst_faults(bench, items, records):
    """Full bursts sent one at a time in the order they became full, each
    within (9 + s) W_k + 1 cycles up to its last beat."""
    faults = []
    fills = sorted(fill for item in items for fill in item["fills"])
    sends = sorted(send for item in items for send in item["sends"])
    filled = [(name, burst) for _, name, burst in fills]
    sent = [(name, burst) for _, name, burst in sends]
    if filled != sent:
        position = next((n for n, (a, b) in enumerate(zip(filled, sent)) if a != b),
                        min(len(filled), len(sent)))
        faults.append("bursts filled in the order %s, sent %s (from burst %d)" % (
            filled[position:position + 4], sent[position:position + 4], position))
    run_jobs = [item["job"] for item in items]
    statuses = {job.status // 32 for job in run_jobs}
    sent_at = {(name, burst): index for index, name, burst in sends}
    for cycle, name, burst in fills:
        index = sent_at.get((name, burst))
        if index is None:
            continue
        beat = index + LAST_BEAT_AFTER_REQUEST
        wait = request_wait(channels_between(records, cycle, beat))
        presented = sum(1 for other, write, address in bench.requests
                        if write and address in statuses and cycle < other <= beat)
        bound = cycle + (BURST_WAITS + presented) * wait + 1
        if beat > bound:
            faults.append("%s: burst %d full at %d, last beat at %d, bound %d" % (
                name, burst, cycle, beat, bound))
    return faults


def end_to_status_bound(bench, job, record, alone, records, run_jobs):
    """Spec bound of an aggregation job's end-to-status delay beside other read-outs."""
    end, status = record["end"], record["status"]
    wait = request_wait(channels_between(records, end, status))
    _, bursts = result_shape(job)
    groups = job.stages[-1].config[0] or 1
    statuses = status_writes_between(bench, run_jobs, record["handoff"], status, job.name)
    return (alone + WORD_WAIT * groups + (BURST_WAITS * wait + 1) * bursts + wait * statuses
            + COUNT_WAIT + services_between(records, end, status, wait, job.name))


def count_faults(bench, items, alone, records):
    """Each count written after its own last word: the status follows the last
    word by the figure alone, the count's wait, one presented request and the
    other jobs' end services. Slots taken one after the other give their status
    words in the order of the last words. Jobs without a figure alone are only
    ordered."""
    faults = []
    for item in items:
        job, record = item["job"], item["record"]
        if job.name not in alone:
            continue
        wait = request_wait(channels_between(records, record["last_take"], record["status"]))
        bound = (record["last_take"] + alone[job.name]["tail"] + COUNT_WAIT + wait
                 + services_between(records, record["last_take"], record["status"], wait, job.name))
        if record["status"] > bound:
            faults.append("%s: last word at %d, status requested at %d, bound %d" % (
                job.name, record["last_take"], record["status"], bound))
    ordered = sorted(items, key=lambda item: item["record"]["last_take"])
    for earlier, later in zip(ordered, ordered[1:]):
        one, two = earlier["record"], later["record"]
        if earlier["job"].name not in alone:
            continue
        wait = request_wait(channels_between(records, one["last_take"], two["last_take"]))
        taken_first = (two["last_take"] - one["last_take"]
                       > alone[earlier["job"].name]["tail"] + COUNT_WAIT + wait
                       and not services_between(records, one["last_take"], two["last_take"], wait,
                                                earlier["job"].name))
        if taken_first and not one["status"] < two["status"]:
            faults.append("last words of %s at %d and %s at %d, status requests at %d and %d" % (
                earlier["job"].name, one["last_take"], later["job"].name, two["last_take"],
                one["status"], two["status"]))
    return faults


def side_by_side_faults(items):
    """A read-out handed off before another one's last word shares the writer
    with it: words and bursts of each fall between the other's."""
    faults = []
    ordered = sorted(items, key=lambda item: item["record"]["handoff"])
    for number, first in enumerate(ordered):
        for second in ordered[number + 1:]:
            one, two = first["record"], second["record"]
            names = (first["job"].name, second["job"].name)
            if not (one["takes"] and two["takes"] and first["sends"] and second["sends"]):
                faults.append("%s and %s: no result words or bursts" % names)
                continue
            if two["handoff"] + WORD_WAIT >= one["last_take"]:
                continue
            if two["first_take"] > one["last_take"] or one["first_take"] > two["last_take"]:
                faults.append("read-outs %d-%d of %s and %d-%d of %s one after the other" % (
                    one["first_take"], one["last_take"], names[0], two["first_take"],
                    two["last_take"], names[1]))
            bursts = [[index for index, _, _ in item["sends"]] for item in (first, second)]
            if min(bursts[1]) > max(bursts[0]) or min(bursts[0]) > max(bursts[1]):
                faults.append("result bursts of %s at %d-%d and of %s at %d-%d not interleaved" % (
                    names[0], min(bursts[0]), max(bursts[0]), names[1], min(bursts[1]),
                    max(bursts[1])))
    return faults


# =============================================================================
# Jobs alone, against the tile of release 1.1
# =============================================================================

def alone_jobs(rng):
    return [
        select_job("selection", 0, 0, values(rng, 200)),
        chain_job("chain to a channel", 1, rng, 150, write=True),
        q6_job("q6", 2, rng, 90),
        chain_job("grouped", 3, rng, 300, groups=40),
        chain_job("grouped extremes", 4, rng, 300, groups=40, extremes=True),
        sum_job("ungrouped extremes", 5, rng, 200, extremes=True),
        count_job("matcher count", 6, text_of(rng, 60, 20)),
        sum_job("grouped 512", 7, rng, 1200, groups=512),
    ]


@cocotb.test(timeout_time=3000, timeout_unit="us")
async def jobs_alone(dut):
    bench, monitor, rings, takes = await started(dut)
    await bench.write_register(POLL_INTERVAL, 65535)
    rng = random.Random(SEED + 50)
    figures, records = {}, {}
    sequence = 1000
    for job in alone_jobs(rng):
        job.load(bench.memory)
        run = ReleasedRun(bench, monitor, rings)
        await run.prepare([job], sequence)
        sequence += 1000
        await run.release()
        await run.finish(limit=200000)
        await wait_units_idle(bench)
        record = observe(bench, monitor, takes, job)
        records[job.name] = record
        start_index = record["start"]
        fetch = fetch_of(bench, rings[job.queue], 0, run.written)

        def relative(index):
            return None if index is None else index - start_index
        figures[job.name] = {
            "tile_cycles": run.statuses[job.name].tile_cycles,
            "fetch": relative(fetch), "end": relative(record["end"]),
            "status": relative(record["status"]),
            "first_take": relative(record.get("first_take")),
            "last_take": relative(record.get("last_take")),
            "handoff": relative(record.get("handoff")),
            "result": job.result,
        }
        dut._log.info("%s: %s", job.name, figures[job.name])

    if RELEASE_RECORD:
        with open(RELEASE_RECORD, "w") as output:
            json.dump(figures, output, indent=1, sort_keys=True)
        return
    if not RELEASE_FIGURES or not os.path.exists(RELEASE_FIGURES):
        raise CheckFailure("no figures of release 1.1 at %r (WRITER_FIGURES)" % RELEASE_FIGURES)
    with open(RELEASE_FIGURES) as source:
        release = json.load(source)

    faults = []
    for job in alone_jobs(random.Random(SEED + 50)):
        name = job.name
        now, then = figures[name], release.get(name)
        if then is None:
            faults.append("%s: not in the release 1.1 figures" % name)
            continue
        extra = SECOND_PASS if job.result else 0
        if now["tile_cycles"] != then["tile_cycles"] + extra:
            faults.append("%s: %d tile cycles, release 1.1 %d" % (
                name, now["tile_cycles"], then["tile_cycles"]))
        if now["status"] != then["status"] + extra:
            faults.append("%s: status requested %d cycles after the start, release 1.1 %d" % (
                name, now["status"], then["status"]))
        if now["end"] != then["end"] or now["fetch"] != then["fetch"]:
            faults.append("%s: fetch and end flag at %s and %s from the start, release 1.1 %s "
                          "and %s" % (name, now["fetch"], now["end"], then["fetch"], then["end"]))
        if job.result:
            if (now["first_take"], now["last_take"]) != (then["first_take"], then["last_take"]):
                faults.append("%s: result words taken from %s to %s, release 1.1 %s to %s" % (
                    name, now["first_take"], now["last_take"], then["first_take"],
                    then["last_take"]))
            faults += writer_faults(bench, job, records[name])

    # Last word to status request, one figure for every aggregation job
    tails = {name: item["status"] - item["last_take"] for name, item in figures.items()
             if item["result"]}
    release_tails = {name: item["status"] - item["last_take"] for name, item in release.items()
                     if item["result"]}
    if len(set(tails.values())) != 1 or len(set(release_tails.values())) != 1:
        faults.append("last word to status request %s, release 1.1 %s" % (tails, release_tails))
    for name, wanted in IDLE_END_TO_STATUS.items():
        item = figures[name]
        delay = item["status"] - PORT_AFTER_GRANT - item["end"]
        if delay != wanted:
            faults.append("%s: end flag to status request %d cycles, table %d" % (name, delay, wanted))
    dut._log.info("last word to status request %s, release 1.1 %s", tails, release_tails)
    assert not faults, "; ".join(faults)


# =============================================================================
# Hand-off of a grouped chain
# =============================================================================

@cocotb.test(timeout_time=1500, timeout_unit="us")
async def hand_off_frees_upstream_units(dut):
    bench, monitor, rings, takes = await started(dut)
    rng = random.Random(SEED + 51)
    faults = []
    sequence = 1000
    for number, extremes in enumerate((False, True)):
        job = chain_job("grouped" + (" extremes" if extremes else ""), number, rng, 400,
                        groups=96, extremes=extremes)
        job.load(bench.memory)
        run = ReleasedRun(bench, monitor, rings)
        await run.prepare([job], sequence)
        sequence += 1000
        await run.release()

        # Unit registers as soon as the other units are freed
        seen = await until(bench, lambda: handed_off(monitor, job) is not None, 100000,
                           "%s: free of its other units" % job.name)
        engines = await bench.read_register(TILE_STATUS) & ENGINE_MASK
        units = await bench.read_register(UNITS_BUSY) & 0xFFFF
        read = bench.enabled
        await run.finish()
        record = observe(bench, monitor, takes, job, run.anchor - 64)
        after = await bench.read_register(TILE_STATUS) & ENGINE_MASK
        faults += writer_faults(bench, job, record)
        if engines != 1 << record["engine"] or units:
            faults.append("%s: TILE_STATUS engines 0x%x and UNITS_BUSY 0x%x after the hand-off, "
                          "its aggregation engine is %d" % (job.name, engines, units,
                                                           record["engine"]))
        if record["takes"] and read >= record["last_take"]:
            faults.append("%s: free seen at %d and registers read at %d, read-out ended at %d" % (
                job.name, seen, read, record["last_take"]))
        if after:
            faults.append("%s: TILE_STATUS engines 0x%x after the status word" % (job.name, after))
        dut._log.info("%s: end %s, hand-off %s, takes %s to %s, status %s, engine freed %s, "
                      "registers read at %d", job.name, record["end"], record["handoff"],
                      record["first_take"], record["last_take"], record["status"],
                      record["engine_free"], read)
    assert not faults, "; ".join(faults)


# =============================================================================
# Jobs placed on the units freed by a hand-off
# =============================================================================

@cocotb.test(timeout_time=1500, timeout_unit="us")
async def jobs_on_freed_units(dut):
    bench, monitor, rings, takes = await started(dut)
    rng = random.Random(SEED + 52)
    faults = []

    # A chain to a channel waits beside the grouped chain, for its units
    grouped = chain_job("grouped", 0, rng, 400, groups=128)
    waiting = chain_job("waiting chain", 1, rng, 200, write=True)
    for job in (grouped, waiting):
        job.load(bench.memory)
    run = ReleasedRun(bench, monitor, rings)
    await run.prepare([grouped], 1000)
    await run.release()
    await until(bench, lambda: any(d["tag"] == grouped.tag for d in monitor.dispatches), 5000,
                "dispatch of the grouped chain")
    posted(bench, waiting, rings[4])
    run.jobs.append(waiting)
    await run.finish()
    await wait_units_idle(bench)
    one = observe(bench, monitor, takes, grouped, run.anchor - 64)
    two = observe(bench, monitor, takes, waiting, run.anchor - 64)
    faults += writer_faults(bench, grouped, one)
    freed = set(bits(one["upstream"]))
    reused = freed & set(bits(two["start_vector"]))
    if not (one["handoff"] is not None and one["handoff"] < two["start"] < one["last_take"]):
        faults.append("waiting chain started at %d, hand-off at %s, read-out ended at %s" % (
            two["start"], one["handoff"], one["last_take"]))
    if not reused:
        faults.append("waiting chain on %s, none of the freed %s" % (
            unit_names(two["start_vector"]), unit_names(one["upstream"])))
    dut._log.info("waiting chain started %d cycles after the hand-off on %s; grouped chain "
                  "read out from %s to %s", two["start"] - (one["handoff"] or 0),
                  unit_names(two["start_vector"]), one["first_take"], one["last_take"])

    # A job placed during the read-out fails on a unit the grouped job had
    grouped = chain_job("grouped again", 2, rng, 400, groups=128)
    failing = mismatch_job("mismatch", 3, rng, 50, 90)
    for job in (grouped, failing):
        job.load(bench.memory)
    run = ReleasedRun(bench, monitor, rings)
    await run.prepare([grouped], 3000)
    await run.release()
    await until(bench, lambda: handed_off(monitor, grouped) is not None, 100000,
                "hand-off of the grouped chain")
    posted(bench, failing, rings[4])
    run.jobs.append(failing)
    await run.finish()
    await wait_units_idle(bench)
    one = observe(bench, monitor, takes, grouped, run.anchor - 64)
    two = observe(bench, monitor, takes, failing, run.anchor - 64)
    faults += writer_faults(bench, grouped, one)
    if run.statuses[failing.name].error != jobs.STREAM_MISMATCH:
        faults.append("mismatch job ended with error %d" % run.statuses[failing.name].error)
    if run.statuses[grouped.name].error:
        faults.append("grouped chain ended with error %d" % run.statuses[grouped.name].error)
    erring = set(bits(two["start_vector"] & ENGINE_MASK)) & set(bits(one["upstream"]))
    if not erring:
        faults.append("mismatch job on %s, none of the freed %s" % (
            unit_names(two["start_vector"]), unit_names(one["upstream"])))
    aborts = [(index, vector) for index, vector in monitor.aborts[1:] if vector]
    if any(vector >> one["engine"] & 1 for _, vector in aborts):
        faults.append("the drain aborted the grouped chain's engine %d: %s" % (
            one["engine"], aborts))
    if not (two["status"] is not None and two["status"] < one["last_take"]):
        faults.append("mismatch status requested at %s, read-out ended at %s" % (
            two["status"], one["last_take"]))
    dut._log.info("mismatch job on %s, drain %s, status %s; grouped chain read out from %s to %s",
                  unit_names(two["start_vector"]), aborts, two["status"], one["first_take"],
                  one["last_take"])
    assert not faults, "; ".join(faults)


# =============================================================================
# Two aggregation jobs ending in one cycle
# =============================================================================

@cocotb.test(timeout_time=3000, timeout_unit="us")
async def aggregation_jobs_ending_together(dut):
    bench, monitor, rings, takes = await started(dut)
    lines = WriterLines(bench)
    rng = random.Random(SEED + 53)
    strings = (160, 140)
    texts = [text_of(rng, count, 0) for count in strings]
    faults, notes = [], []
    sequence = 1000

    def job_pair(tails, groups):
        pair = []
        for number, (text, tail, count) in enumerate(zip(texts, tails, groups)):
            full = text[:-1] + b"q" * tail + b"\0"
            ids = [(7 * row + number) % count for row in range(full.count(b"\0"))]
            job = matched_job("matched %d" % number, number, full, count, ids)
            job.load(bench.memory)
            pair.append(job)
        return pair

    async def run_pair(pair):
        nonlocal sequence
        run = ReleasedRun(bench, monitor, rings)
        await run.prepare(pair, sequence)
        sequence += 1000
        await run.release()
        await run.finish()
        await wait_units_idle(bench)
        return run, [observe(bench, monitor, takes, job, run.anchor - 64) for job in pair]

    # The matcher takes a byte per cycle, so the second job's tail string is
    # cut by the distance between the two ends
    tails = [800, 100]
    for groups in ((24, 7), (7, 24)):
        for attempt in range(8):
            pair = job_pair(tails, groups)
            run, (one, two) = await run_pair(pair)
            gap = two["end"] - one["end"]
            dut._log.info("groups %s, tails %s: ends %d apart", groups, tails, gap)
            if gap == 0:
                break
            tails[1] -= gap
            if not 0 <= tails[1] <= 3000:
                raise CheckFailure("the second job's end cannot reach the first: tails %s" % tails)
        else:
            raise CheckFailure("the two ends never met in one cycle, tails %s" % tails)
        records = {job.name: record for job, record in zip(pair, (one, two))}
        items = [read_out(bench, job, record) for job, record in zip(pair, (one, two))]

        # Writes of the pair are taken before the jobs run again alone
        found = writer_faults(bench, pair[0], one)
        found += writer_faults(bench, pair[1], two, idle_writer=False,
                               hand_off_within=HAND_OFF_WITHIN + 5)
        together = one["handoff"] is not None and two["handoff"] is not None
        if not together or two["handoff"] - one["handoff"] != 5:
            found.append("hand-offs at %s and %s" % (one["handoff"], two["handoff"]))
        if together:
            window = (one["handoff"] - 4, record_end(items) + 4)
            found += side_by_side_faults(items)
            found += take_ready_faults(lines, items, *window)
            found += word_wait_faults(lines, items)
            found += burst_faults(bench, items, records)

        # Each job alone, for its end-to-status figure
        alone = {}
        for job in pair:
            _, (record,) = await run_pair([job])
            alone[job.name] = {"delay": record["status"] - record["end"],
                               "tail": record["status"] - record["last_take"]}
        bounds = {}
        if together:
            found += count_faults(bench, items, alone, records)
            for job, record in zip(pair, (one, two)):
                bound = end_to_status_bound(bench, job, record, alone[job.name]["delay"], records,
                                            pair)
                bounds[job.name] = bound
                if record["status"] - record["end"] > bound:
                    found.append("%s: end flag to status request %d cycles, %d alone, bound %d" % (
                        job.name, record["status"] - record["end"], alone[job.name]["delay"],
                        bound))
        label = "groups %d and %d" % groups
        rows = [run.statuses[job.name].rows_out for job in pair]
        if rows[0] == rows[1]:
            found.append("both jobs counted %d rows" % rows[0])
        faults += ["%s: %s" % (label, fault) for fault in found]
        notes.append("%s: end %d, hand-offs %s and %s, read-outs %s-%s and %s-%s, status %s and "
                     "%s, alone %s, end-to-status bounds %s, rows out %s" % (
                         label, one["end"], one["handoff"], two["handoff"], one["first_take"],
                         one["last_take"], two["first_take"], two["last_take"], one["status"],
                         two["status"], alone, bounds, rows))
        dut._log.info(notes[-1])
    assert not faults, "; ".join(faults)


# =============================================================================
# Jobs beside a 512-group read-out
# =============================================================================

@cocotb.test(timeout_time=3000, timeout_unit="us")
async def jobs_beside_long_read_out(dut):
    bench, monitor, rings, takes = await started(dut)
    lines = WriterLines(bench)
    interval = 16
    rng = random.Random(SEED + 54)
    faults = []
    long = sum_job("grouped 512", 0, rng, 1500, groups=512)
    chain = chain_job("chain to a channel", 1, rng, 90, write=True)
    ungrouped = sum_job("ungrouped", 2, rng, 300)
    selection = select_job("selection", 3, 0, values(rng, 60))
    for job in (long, chain, ungrouped, selection):
        job.load(bench.memory)

    # Each short job alone, from a release
    alone = {}
    sequence = 1000
    for job in (chain, ungrouped, selection):
        run = ReleasedRun(bench, monitor, rings)
        await run.prepare([job], sequence)
        sequence += 1000
        await run.release()
        await run.finish()
        await wait_units_idle(bench)
        record = observe(bench, monitor, takes, job, run.anchor - 64)
        fetch = fetch_of(bench, rings[job.queue], 0, run.written)
        alone[job.name] = {"cycles": run.statuses[job.name].tile_cycles,
                           "fetch_to_start": record["start"] - fetch}
        if job.result:
            alone[job.name].update(handoff=record["handoff"] - record["end"],
                                   delay=record["status"] - record["end"],
                                   tail=record["status"] - record["last_take"])
    dut._log.info("alone: %s", alone)

    # The long job, then each short job posted during its read-out
    run = ReleasedRun(bench, monitor, rings)
    await run.prepare([long], sequence)
    await run.release()
    await until(bench, lambda: handed_off(monitor, long) is not None, 100000,
                "hand-off of the 512-group job")
    timing = {}
    for job in (chain, ungrouped, selection):
        slot, written = posted(bench, job, rings[job.queue])
        run.jobs.append(job)
        if job is ungrouped:
            await until(bench, lambda: handed_off(monitor, ungrouped) is not None, 20000,
                        "hand-off of the ungrouped job")
        else:
            await job.check(bench)
        timing[job.name] = (slot, written)
    await run.finish()
    await wait_units_idle(bench)
    records = {job.name: observe(bench, monitor, takes, job, run.anchor - 64) for job in run.jobs}
    big = records[long.name]
    faults += writer_faults(bench, long, big)
    faults += writer_faults(bench, ungrouped, records[ungrouped.name], idle_writer=False)

    # Fetch and start of each posted job, with the reads and services of the others
    for job in (chain, ungrouped, selection):
        record = records[job.name]
        slot, written = timing[job.name]
        fetch = fetch_of(bench, rings[job.queue], slot, written)
        reads = 1 + len(job.stages)
        if fetch is None:
            faults.append("%s: posted at %d, never fetched" % (job.name, written))
            continue
        others = (status_writes_between(bench, run.jobs, written, fetch, job.name)
                  + argument_reads_between(bench, run.jobs, written, fetch, job.name))
        latest_fetch = (written + fetch_bound(interval) + WRITER_WAIT_IDLE * others
                        + services_between(records, written, fetch, WRITER_WAIT_IDLE, job.name))
        latest_start = (fetch + alone[job.name]["fetch_to_start"] + WRITER_WAIT_IDLE * reads
                        + RECORD_WAIT)
        if fetch > latest_fetch:
            faults.append("%s: posted at %d, fetched at %s, bound %d" % (
                job.name, written, fetch, latest_fetch))
        elif record["start"] > latest_start:
            faults.append("%s: fetched at %d, started at %d, bound %d" % (
                job.name, fetch, record["start"], latest_start))
        if big["last_take"] is not None and record["start"] > big["last_take"]:
            faults.append("%s: started at %d, after the read-out ended at %d" % (
                job.name, record["start"], big["last_take"]))
        dut._log.info("%s: posted %d, fetched %s (bound %d), started %d (bound %d), status %s",
                      job.name, written, fetch, latest_fetch, record["start"], latest_start,
                      record["status"])

    # A write-channel job's status during the read-out, within T'
    cycles = run.statuses[chain.name].tile_cycles
    mine = records[chain.name]
    read_outs = sum(1 for name, record in records.items() if "engine" in record
                    and record["handoff"] is not None and record["handoff"] <= mine["status"]
                    and record["status"] >= mine["start"])
    wait = request_wait(channels_between({name: record for name, record in records.items()
                                          if name != chain.name}, mine["start"], mine["status"]))
    services = services_between(records, mine["end"], mine["status"], wait, chain.name)
    bound = write_channel_bound(alone[chain.name]["cycles"], read_outs, wait,
                                services + RECORD_WAIT)
    if cycles > bound:
        faults.append("chain: %d tile cycles beside %d read-outs, %d alone, bound %d" % (
            cycles, read_outs, alone[chain.name]["cycles"], bound))
    dut._log.info("chain: %d tile cycles beside %d read-outs, %d alone, bound %d (W %d)", cycles,
                  read_outs, alone[chain.name]["cycles"], bound, wait)
    for job in (chain, selection):
        status = records[job.name]["status"]
        if big["last_take"] is None or status is None or status > big["last_take"]:
            faults.append("%s: status requested at %s, read-out ended at %s" % (
                job.name, status, big["last_take"]))

    # The ungrouped job is handed off at once and read out beside the long one
    small = records[ungrouped.name]
    if small["handoff"] is None or small["handoff"] - small["end"] != alone[ungrouped.name]["handoff"]:
        faults.append("ungrouped: end flag %s, hand-off %s, %d cycles apart alone" % (
            small["end"], small["handoff"], alone[ungrouped.name]["handoff"]))
    elif big["handoff"] is not None and big["takes"] and small["takes"]:
        items = [read_out(bench, long, big), read_out(bench, ungrouped, small)]
        window = (big["handoff"] - 4, record_end(items) + 4)
        faults += side_by_side_faults(items)
        faults += take_ready_faults(lines, items, *window)
        faults += word_wait_faults(lines, items)
        faults += burst_faults(bench, items, records)
        faults += count_faults(bench, items, alone, records)
        bound = end_to_status_bound(bench, ungrouped, small, alone[ungrouped.name]["delay"],
                                    records, run.jobs)
        if small["status"] - small["end"] > bound:
            faults.append("ungrouped: end flag to status request %d cycles, %d alone, bound %d" % (
                small["status"] - small["end"], alone[ungrouped.name]["delay"], bound))
        dut._log.info("ungrouped: end flag to status request %d cycles, %d alone, bound %d",
                      small["status"] - small["end"], alone[ungrouped.name]["delay"], bound)
    dut._log.info("512 groups: end %s, hand-off %s, read out %s to %s, status %s; ungrouped: "
                  "end %s, hand-off %s, read out %s to %s, status %s", big["end"], big["handoff"],
                  big["first_take"], big["last_take"], big["status"], small["end"],
                  small["handoff"], small["first_take"], small["last_take"], small["status"])
    assert not faults, "; ".join(faults)


# =============================================================================
# HOLD and tile reset during a read-out
# =============================================================================

@cocotb.test(timeout_time=1500, timeout_unit="us")
async def hold_during_read_out(dut):
    bench, monitor, rings, takes = await started(dut)
    rng = random.Random(SEED + 55)
    faults = []
    grouped = chain_job("grouped extremes", 0, rng, 300, groups=64, extremes=True)
    later = select_job("selection", 1, 0, values(rng, 40))
    for job in (grouped, later):
        job.load(bench.memory)
    run = ReleasedRun(bench, monitor, rings)
    await run.prepare([grouped], 1000)
    await run.release()
    await until(bench, lambda: handed_off(monitor, grouped) is not None, 100000,
                "hand-off of the grouped chain")
    await bench.enabled_cycles(40)
    await bench.write_register(TILE_CONTROL, 1)
    held = bench.enabled
    posted(bench, later, rings[0])
    status = await grouped.check(bench)
    await bench.cycles(50)
    record = observe(bench, monitor, takes, grouped)
    faults += writer_faults(bench, grouped, record)
    if record["takes"] and record["first_take"] >= held:
        faults.append("HOLD written at %d, before the read-out began at %d" % (
            held, record["first_take"]))
    await bench.cycles(600)
    ring_bursts = {ring.base // 32 + slot for ring in rings.values() for slot in range(32)}
    polls = [index for index, write, address in bench.requests
             if not write and address in ring_bursts
             and index > held + WRITER_WAIT + 4 + PORT_AFTER_GRANT]
    if polls or any(d["tag"] == later.tag for d in monitor.dispatches):
        faults.append("poll reads at %s under HOLD" % polls[:8])
    done = await bench.read_register(JOBS_DONE)
    await bench.write_register(TILE_CONTROL, 0)
    await later.check(bench)
    if await bench.read_register(JOBS_DONE) != done + 1:
        faults.append("JOBS_DONE did not count the job run after HOLD")
    dut._log.info("HOLD at %d, read-out %s to %s, status %s, rows out %d", held,
                  record["first_take"], record["last_take"], record["status"], status.rows_out)
    assert not faults, "; ".join(faults)


@cocotb.test(timeout_time=1500, timeout_unit="us")
async def tile_reset_during_read_out(dut):
    bench, monitor, rings, takes = await started(dut)
    rng = random.Random(SEED + 56)
    faults = []
    grouped = sum_job("grouped 256", 0, rng, 800, groups=256)
    after = select_job("selection", 1, 0, values(rng, 40))
    for job in (grouped, after):
        job.load(bench.memory)
    words, _ = result_shape(grouped)
    run = ReleasedRun(bench, monitor, rings)
    await run.prepare([grouped], 1000)
    await run.release()
    await until(bench, lambda: len([1 for _, engine in takes.takes if engine >= 10]) >= words // 2,
                100000, "half of the grouped job's result words")
    written = len(result_writes(bench, grouped, 0))
    control = await bench.tile_reset(first_read=TILE_CONTROL)
    if control != 1:
        faults.append("TILE_CONTROL read 0x%x in the first cycle after the reset" % control)
    if not written:
        faults.append("no result burst was written before the reset")

    # Queues disabled, units free, nothing requested
    enables = [await bench.read_register(queue_register(queue, QUEUE_ENABLE)) for queue in range(5)]
    engines = await bench.read_register(TILE_STATUS) & ENGINE_MASK
    units = await bench.read_register(UNITS_BUSY)
    counted = (await bench.read_register(JOBS_DONE), await bench.read_register(JOBS_FAILED))
    if any(enables) or engines or units or counted != (0, 0):
        faults.append("after the reset: QUEUE_ENABLE %s, engines 0x%x, units 0x%x, done and "
                      "failed %s" % (enables, engines, units, counted))
    requests = len(bench.requests)
    await bench.write_register(TILE_CONTROL, 0)
    await bench.cycles(3000)
    if len(bench.requests) != requests:
        faults.append("requests after the reset: %s" % bench.requests[requests:requests + 4])
    if bench.memory.read(grouped.status, 32) != bytes(32):
        faults.append("the job reset during its read-out wrote a status word")
    assert not faults, "; ".join(faults)

    # The job posted again and a new one run as on a fresh tile
    await bench.write_register(POLL_INTERVAL, 16)
    run = ReleasedRun(bench, monitor, rings)
    await run.prepare([grouped, after], 5000)
    await run.release()
    await run.finish()
    record = observe(bench, monitor, takes, grouped, run.anchor - 64)
    faults += writer_faults(bench, grouped, record)
    dut._log.info("reset after %d write requests, bursts cut short %s; again: read out %s to %s, "
                  "status %s", written, bench.dropped_bursts, record["first_take"], record["last_take"],
                  record["status"])
    assert not faults, "; ".join(faults)


# =============================================================================
# Two runs of an overlapped mix
# =============================================================================

@cocotb.test(timeout_time=1500, timeout_unit="us")
async def overlapped_mix_twice(dut):
    bench, monitor, rings, takes = await started(dut)
    rng = random.Random(SEED + 57)
    grouped = chain_job("grouped extremes", 0, rng, 300, groups=64, extremes=True)
    failing = sum_job("failing", 1, rng, 400, groups=8, bad_row=230)
    chain = chain_job("chain to a channel", 2, rng, 120, write=True)
    for job in (grouped, failing, chain):
        job.load(bench.memory)

    async def once(sequence, phase=None):
        run = ReleasedRun(bench, monitor, rings)
        await run.prepare([grouped], sequence)
        await run.release(TRACE_ALL, phase)
        await until(bench, lambda: handed_off(monitor, grouped) is not None, 100000,
                    "hand-off of the grouped chain")
        await bench.enabled_cycles(30)
        for job in (failing, chain):
            job.post(bench, rings[job.queue])
            run.jobs.append(job)
        await run.finish()
        await wait_units_idle(bench)
        status, entries = await read_trace_entries(bench)
        if status & 1 << 3:
            raise CheckFailure("trace overflow in the run, TRACE_STATUS 0x%x" % status)
        run.trace = entries
        records = {job.name: observe(bench, monitor, takes, job, run.anchor - 64)
                   for job in run.jobs}
        faults.extend(writer_faults(bench, grouped, records[grouped.name]))
        if run.statuses[failing.name].error != jobs.GROUP_RANGE:
            faults.append("failing job ended with error %d" % run.statuses[failing.name].error)
        for job in (failing, chain):
            status = records[job.name]["status"]
            if status is None or status > records[grouped.name]["last_take"]:
                faults.append("%s: status requested at %s, read-out ended at %s" % (
                    job.name, status, records[grouped.name]["last_take"]))
        return run, records

    faults = []
    first, one = await once(1000)
    latency = first.anchor - first.written
    second, two = await once(3000, (first.anchor, latency, SHIFT))
    faults += compare_runs(first, second)
    takes_one = [index - first.anchor for index in one[grouped.name]["takes"]]
    takes_two = [index - second.anchor for index in two[grouped.name]["takes"]]
    if takes_one != takes_two:
        faults.append("result words taken at different cycles from the release")
    dut._log.info("tile cycles %s and %s, shift %d", {n: s.tile_cycles for n, s in first.statuses.items()},
                  {n: s.tile_cycles for n, s in second.statuses.items()}, second.anchor - first.anchor)
    assert not faults, "; ".join(faults)
