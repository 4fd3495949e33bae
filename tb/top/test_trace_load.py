# =============================================================================
# test_trace_load.py  Trace overflow marks under a sustained load
# =============================================================================

import collections

import cocotb

import top_jobs
from starboard import registers as reg, trace
from test_top import (ARM, DISPATCH_EVENTS, HANDSHAKE_EVENTS, REPLY_EVENTS, SCALE, SMALL,
                      region_part)
from top_bench import STATUS_BYTES, Ring, bench_for

# TRACE_CONTROL and TRACE_STATUS bits
STOP          = 1 << 1
CAPTURING     = 1 << 1
OVERFLOW_SEEN = 1 << 3

QUEUE_ENTRIES = 16
COUNT_LIMIT   = 65535

# order of the items of one enabled cycle in the trace queue
ITEM_ORDER = {trace.Dispatch: 0, trace.JobEnd: 0, trace.Handshakes: 1, trace.MemoryReply: 2,
              trace.Overflow: 3}

# Rows and groups of the grouped jobs. One job runs alone, because jobs beside
# it share the tile memory port and their channels then pass words too seldom
# to keep the trace queue full.
JOBS = [(9000, 7)] if SMALL else [(9000, 64)]

FIRST_TAG      = 0x700
FIRST_SEQUENCE = 0x700

# faults of one kind beyond this many are counted, not listed
LISTED = 4


def entry_name(record):
    return f"{type(record).__name__} at {record.cycle}"


class Faults:
    """Rule breaks by kind, the first few of each listed and all counted."""

    def __init__(self):
        self.kinds = collections.OrderedDict()

    def add(self, kind, text):
        self.kinds.setdefault(kind, []).append(text)

    def lines(self):
        return [f"{kind}: {len(texts)}, first {'; '.join(texts[:LISTED])}"
                for kind, texts in self.kinds.items()]


# =============================================================================
# Entries of the loaded run alone
# =============================================================================

def entry_faults(records, faults):
    """Stamp order, item order within a cycle, the write rate and marks apart."""
    for index, record in enumerate(records):
        # entry i enters behind at most 15 waiting, and one leaves per enabled cycle
        if record.cycle < index - QUEUE_ENTRIES:
            faults.add("entries written faster than one per enabled cycle",
                       f"entry {index} {entry_name(record)}")
        if isinstance(record, trace.Overflow) and record.dropped == 0:
            faults.add("marks of no dropped event", f"entry {index} {entry_name(record)}")
        if not index:
            continue
        previous = records[index - 1]
        if record.cycle < previous.cycle:
            faults.add("stamps out of order", f"entry {index} {entry_name(record)} after "
                       f"{entry_name(previous)}")
        elif record.cycle == previous.cycle and \
                ITEM_ORDER[type(record)] <= ITEM_ORDER[type(previous)]:
            faults.add("items of one cycle out of order", f"entry {index} "
                       f"{entry_name(record)} after {type(previous).__name__}")
        if isinstance(record, trace.Overflow) and isinstance(previous, trace.Overflow):
            faults.add("marks with no event between them", f"entries {index - 1} and "
                       f"{index} at {previous.cycle} and {record.cycle}")


def longest_mark_run(records):
    longest = run = 0
    for record in records:
        run = run + 1 if isinstance(record, trace.Overflow) else 0
        longest = max(longest, run)
    return longest


# =============================================================================
# Events offered, from two runs that drop nothing
# =============================================================================

class Offered:
    """Events offered in every enabled cycle of the loaded run.

    The tile's cycles are the same in every run of the jobs from a tile
    reset, so a run with dispatch and reply events gives those two classes
    and a run with handshake events alone gives the pattern of every cycle.
    Neither run offers more than one entry in most cycles, so neither drops
    an event. A handshake event of the loaded run is offered when the pattern
    differs from the last one that run wrote, so that part follows its own
    entries.
    """

    def __init__(self, replies_run, handshakes_run, faults):
        self.dispatcher = {}
        self.replies = {}
        for record in replies_run:
            if isinstance(record, (trace.Dispatch, trace.JobEnd)):
                table = self.dispatcher
            elif isinstance(record, trace.MemoryReply):
                table = self.replies
            else:
                faults.add("reference run with dispatch and reply events", entry_name(record))
                continue
            if record.cycle in table:
                faults.add("reference run with two items of one class in a cycle",
                           entry_name(record))
            table[record.cycle] = record
        self.patterns = []
        for record in handshakes_run:
            if not isinstance(record, trace.Handshakes):
                faults.add("reference run with handshake events", entry_name(record))
            elif self.patterns and record.cycle <= self.patterns[-1].cycle:
                faults.add("reference run with two handshake entries in a cycle",
                           entry_name(record))
            else:
                self.patterns.append(record)
        # entries of the last stamp may still have been in the queue
        self.known_until = min(replies_run[-1].cycle - 1 if replies_run else -1,
                               self.patterns[-1].cycle if self.patterns else -1)

    def pattern_by_cycle(self, last_cycle):
        pattern = (0, 0)
        following = iter(self.patterns)
        change = next(following, None)
        for cycle in range(last_cycle + 1):
            if change is not None and change.cycle == cycle:
                pattern = (change.passed, change.holding)
                change = next(following, None)
            yield pattern

    def count(self, records, faults):
        """Offered and written events of every cycle up to the last stamp."""
        last_cycle = records[-1].cycle
        written = collections.Counter(r.cycle for r in records
                                      if not isinstance(r, trace.Overflow))
        handshakes = {r.cycle: (r.passed, r.holding) for r in records
                      if isinstance(r, trace.Handshakes)}
        first_pattern_at_zero = bool(self.patterns) and self.patterns[0].cycle == 0
        last_written = (0, 0)
        offered = []
        for cycle, pattern in enumerate(self.pattern_by_cycle(last_cycle)):
            handshake = first_pattern_at_zero if cycle == 0 else pattern != last_written
            if cycle in handshakes:
                if not handshake or handshakes[cycle] != pattern:
                    faults.add("handshake entries unlike the reference run",
                               f"{handshakes[cycle]} at {cycle}, reference {pattern}"
                               f"{'' if handshake else ' already written'}")
                last_written = handshakes[cycle]
            offered.append(int(handshake) + (cycle in self.dispatcher)
                           + (cycle in self.replies))

        for record in records:
            if isinstance(record, (trace.Dispatch, trace.JobEnd)):
                reference = self.dispatcher.get(record.cycle)
            elif isinstance(record, trace.MemoryReply):
                reference = self.replies.get(record.cycle)
            else:
                continue
            if reference != record:
                faults.add("entries unlike the reference run",
                           f"{record}, reference {reference}")
        return offered, [written[cycle] for cycle in range(last_cycle + 1)]


# =============================================================================
# Marks against the events dropped
# =============================================================================

def mark_faults(records, offered, written, faults):
    """Counts of the marks against the events dropped, and the share of marks.

    Every offered event of a cycle before the last stamp was either written
    or dropped. Each mark counts the events dropped from the previous mark's
    cycle up to its own, and no event of its own cycle is dropped. A dropped
    event means the queue was full, and one entry leaves per enabled cycle,
    so until a cycle offers no event the queue has one free place at most,
    and the cycle's first event takes it. A mark therefore needs a cycle
    offering no event after the drop that made its count pending, and the
    marks are no more than those cycles from the first drop on. Such a cycle
    always leaves a place, so the mark is written by the first of them.
    """
    last_cycle = records[-1].cycle
    dropped = [max(0, o - w) for o, w in zip(offered[:last_cycle], written[:last_cycle])]
    for cycle in range(last_cycle):
        if written[cycle] > offered[cycle]:
            faults.add("more events written than offered",
                       f"{written[cycle]} against {offered[cycle]} at {cycle}")

    # first cycle after each one that offers no event
    quiet_after = [None] * (last_cycle + 1)
    for cycle in range(last_cycle - 1, -1, -1):
        quiet_after[cycle] = cycle + 1 if not offered[cycle + 1] else quiet_after[cycle + 1]

    def due(start, end):
        drop = next((cycle for cycle in range(start, end) if dropped[cycle]), None)
        return None if drop is None else quiet_after[drop]

    marks = [r for r in records if isinstance(r, trace.Overflow)]
    start = 0
    for mark in marks:
        counted = sum(dropped[start:mark.cycle])
        if mark.dropped != min(counted, COUNT_LIMIT):
            faults.add("marks unlike the events dropped before them",
                       f"{mark.dropped} at {mark.cycle} against {counted} dropped from "
                       f"{start}")
        if mark.cycle < last_cycle and dropped[mark.cycle]:
            faults.add("marks in a cycle whose events were dropped",
                       f"{dropped[mark.cycle]} dropped at {mark.cycle}")
        latest = due(start, mark.cycle)
        if latest is not None and mark.cycle > latest:
            faults.add("marks later than the first cycle that leaves a place",
                       f"mark at {mark.cycle}, due at {latest}")
        start = mark.cycle
    latest = due(start, last_cycle)
    if latest is not None and latest < last_cycle:
        faults.add("counts left waiting past a cycle that leaves a place",
                   f"{sum(dropped[start:])} dropped from {start}, mark due at {latest}")

    first_drop = next((cycle for cycle, count in enumerate(dropped) if count), None)
    figures = {
        "offered": sum(offered[:start]),
        "written": sum(written[:start]),
        "counted": sum(mark.dropped for mark in marks),
        "waiting": sum(dropped[start:]),
        "first_drop": first_drop,
        "quiet": 0,
        "cycles": 0,
    }
    if first_drop is None:
        faults.add("no event dropped", "every event offered was written")
        return figures
    figures["quiet"] = sum(1 for count in offered[first_drop:] if not count)
    figures["cycles"] = last_cycle + 1 - first_drop
    figures["load"] = sum(offered[first_drop:]) / figures["cycles"]
    if figures["counted"] != sum(dropped[:start]):
        faults.add("events written and counted unlike the events offered",
                   f"{figures['written']} written and {figures['counted']} counted before "
                   f"{start}, against {figures['offered']} offered")
    if len(marks) > figures["quiet"]:
        faults.add("more marks than cycles that leave a place",
                   f"{len(marks)} marks, {figures['quiet']} cycles offering no event from "
                   f"the first drop at {first_drop} to {last_cycle}")
    return figures


# =============================================================================
# Loaded run against the rules
# =============================================================================

def trace_faults(loaded, replies, handshakes, faults):
    """Figures of the loaded run, from its status and entries and the two others."""
    status, records = loaded
    marks = [r for r in records if isinstance(r, trace.Overflow)]
    if not status & OVERFLOW_SEEN and not marks:
        faults.add("no overflow", f"TRACE_STATUS {status:#x} and no mark, so the load was "
                   f"too light")
    elif not status & OVERFLOW_SEEN or not marks:
        faults.add("overflow seen unlike the marks",
                   f"TRACE_STATUS {status:#x} and {len(marks)} marks")
    entry_faults(records, faults)

    # references, which must drop nothing and cover the loaded capture
    for name, (reference_status, _) in (("dispatch and reply", replies),
                                        ("handshake", handshakes)):
        if reference_status & OVERFLOW_SEEN:
            faults.add("reference run with overflow", f"{name} run, TRACE_STATUS "
                       f"{reference_status:#x}")
    offered = Offered(replies[1], handshakes[1], faults)
    if offered.known_until < records[-1].cycle:
        faults.add("reference runs shorter than the loaded capture",
                   f"known to {offered.known_until}, loaded run to {records[-1].cycle}")
        return None

    by_cycle, written = offered.count(records, faults)
    figures = mark_faults(records, by_cycle, written, faults)
    figures.update(entries=len(records), last_stamp=records[-1].cycle, marks=len(marks),
                   events=len(records) - len(marks), longest=longest_mark_run(records))
    return figures


def log_figures(log, figures):
    log.info("loaded run: %d entries to stamp %d, %d events, %d marks (%.2f%%) counting %d "
             "dropped, longest run of marks %d", figures["entries"], figures["last_stamp"],
             figures["events"], figures["marks"], 100 * figures["marks"] / figures["entries"],
             figures["counted"], figures["longest"])
    log.info("before the last mark: %d offered, %d written, %d counted; %d dropped after it",
             figures["offered"], figures["written"], figures["counted"], figures["waiting"])
    if figures["cycles"]:
        log.info("from the first drop at %d: %.3f events offered per cycle, %d of %d cycles "
                 "offer none, bound on marks %.2f%% of the entries", figures["first_drop"],
                 figures["load"], figures["quiet"], figures["cycles"],
                 100 * figures["quiet"] / figures["entries"])


# =============================================================================
# Traced runs
# =============================================================================

async def traced_load(bench, plans, ring, control, inputs_loaded, faults):
    """The jobs posted under hold, traced from the first dispatch, and checked."""
    await bench.tile_reset()
    for plan in plans:
        if inputs_loaded:
            for address, length in plan.clears:
                await bench.write_memory(address, bytes([0xEE]) * length)
            await bench.write_memory(plan.status, bytes(STATUS_BYTES))
        else:
            await bench.load(plan)
    ring.head, ring.sequence = 0, FIRST_SEQUENCE
    await bench.enable_ring(ring)
    for index, plan in enumerate(plans):
        await bench.post(ring, plan, tag=FIRST_TAG + index)
    await bench.write_register(reg.TRACE_CONTROL, control)
    await bench.hold(False)

    cycles = []
    for plan in plans:
        word = await bench.wait_done(plan, timeout_us=2000 * SCALE)
        cycles.append(word.tile_cycles)
        try:
            await bench.check(plan, word)
        except AssertionError as failure:
            faults.add("results unlike the model", str(failure))

    if await bench.read_register(reg.TRACE_STATUS) & CAPTURING:
        await bench.write_register(reg.TRACE_CONTROL, STOP)
    status, entries, records = await bench.read_all_trace()
    assert records, f"no trace entries, TRACE_STATUS {status:#x}"
    if control & DISPATCH_EVENTS:
        assert isinstance(records[0], trace.Dispatch) and records[0].cycle == 0, \
            f"capture did not start at the first dispatch, TRACE_STATUS {status:#x}"
    bench.log.info("control %#x: %d entries, TRACE_STATUS %#x, tile cycles %s", control,
                   len(records), status, cycles)
    return status, records


@cocotb.test(timeout_time=8 * SCALE, timeout_unit="ms")
async def trace_marks_under_load(dut):
    bench = await bench_for(dut)
    space = region_part(3, 1, 4)
    plans = [top_jobs.readout_grouped(space, count, groups, f"loaded_{index}", extremes=False,
                                      pipeline=True, seed=300 + index)
             for index, (count, groups) in enumerate(JOBS)]
    ring = Ring(top_jobs.PIPELINE_QUEUE, space.take(32 * 8), 3)
    faults = Faults()

    # loaded run, then the two runs that give the events offered
    loaded = await traced_load(bench, plans, ring, ARM | DISPATCH_EVENTS | HANDSHAKE_EVENTS
                               | REPLY_EVENTS, False, faults)
    replies = await traced_load(bench, plans, ring, ARM | DISPATCH_EVENTS | REPLY_EVENTS, True,
                                faults)
    handshakes = await traced_load(bench, plans, ring, ARM | HANDSHAKE_EVENTS, True, faults)

    figures = trace_faults(loaded, replies, handshakes, faults)
    if figures:
        log_figures(dut._log, figures)
    assert not faults.kinds, "; ".join(faults.lines())
    bench.check_board()
