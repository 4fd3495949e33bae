# =============================================================================
# test_trace.py            Trace capture against a cycle reference
# =============================================================================

import os
import random

import cocotb
from cocotb.clock import Clock
from cocotb.triggers import FallingEdge

ENTRIES = 6144
QUEUE = 16
DISPATCH, JOB_END, HANDSHAKE, MEMORY, OVERFLOW = 1, 2, 3, 4, 15


class TraceReference:
    """The trace unit, one enabled cycle at a time."""

    def __init__(self):
        self.armed = self.capturing = self.stopped = self.overflow_seen = False
        self.count = 0
        self.stored_count = 0
        self.finishing = False
        self.stamp = 0
        self.traced_job = 0
        self.traced_valid = self.traced_ending = False
        self.traced_channels = 0
        self.last_pattern = 0
        self.dropped = 0
        self.event_since_mark = False
        self.queue = []
        self.buffer = {}
        self.offered = {}
        self.offered_events = self.dropped_events = 0

    def status(self):
        return (self.stored_count << 16 | self.overflow_seen << 3
                | (self.stopped and not self.finishing) << 2
                | (self.capturing or self.finishing) << 1 | self.armed)

    def step(self, control, arm, stop, event, memory_job, pattern, reply):
        # An entry reaches the buffer a cycle after it leaves the queue, and
        # the status shows only entries already there
        self.stored_count = 0 if arm else self.count
        self.finishing = False
        if arm:
            self.armed, self.capturing, self.stopped, self.overflow_seen = True, False, False, False
            self.count = 0
            self.traced_valid = self.traced_ending = False
            self.traced_channels = 0
            self.last_pattern = 0
            self.dropped = 0
            self.event_since_mark = False
            self.queue = []
            self.offered = {}
            self.offered_events = self.dropped_events = 0
            return
        if stop:
            self.armed, self.capturing, self.stopped = False, False, True
            self.traced_valid = False
            self.traced_channels = 0
            self.dropped = 0
            self.queue = []
            return

        valid, code, payload, job, channels = event
        trigger = (self.armed and valid and code == DISPATCH
                   and (not control >> 8 & 1 or payload & 7 == control >> 9 & 7)
                   and (not control >> 12 & 1 or payload >> 3 & 0xFFFF == control >> 16))
        active = self.capturing or trigger
        stamp = 0 if trigger else self.stamp
        self.stamp = (stamp + 1) & 0xFFFFFFF

        reply_valid, address, requester, write = reply
        memory_valid, memory_slot = memory_job
        if requester < 8:
            traced = bool(self.traced_channels >> requester & 1)
        else:
            traced = self.traced_valid and memory_valid and memory_slot == self.traced_job
        # Events in queue order, the pending mark after them
        dispatch = code << 40 | payload if active and control >> 4 & 1 and valid else None
        handshake = pattern if active and control >> 5 & 1 else None
        memory = None
        if active and control >> 6 & 1 and reply_valid and (not control >> 7 & 1 or traced):
            memory = MEMORY << 40 | write << 25 | requester << 21 | address
        events = []
        if dispatch is not None:
            events.append(("event", dispatch))
        if handshake is not None and pattern != self.last_pattern:
            events.append(("handshake", HANDSHAKE << 40 | pattern))
        if memory is not None:
            events.append(("memory", memory))
        if active:
            self.offered[stamp] = (dispatch, handshake, memory)

        # Trigger and the traced job
        if trigger:
            self.armed, self.capturing = False, True
            self.traced_job = job & 7
            self.traced_valid = not job >> 3 & 1
            self.traced_ending = False
            self.traced_channels = channels
        elif valid and code == JOB_END and self.traced_valid and job == self.traced_job:
            self.traced_channels = 0
            self.traced_ending = True
        elif self.traced_ending and not (memory_valid and memory_slot == self.traced_job):
            self.traced_valid = self.traced_ending = False

        # Queue input, before this cycle's buffer write frees an entry
        head = self.queue[0] if self.queue else None
        places = QUEUE - len(self.queue)
        entered = events[:places]
        dropped_now = len(events) - len(entered)
        for kind, item in entered:
            self.queue.append(item >> 40 << 68 | stamp << 40 | item & ((1 << 40) - 1))
            if kind == "handshake":
                self.last_pattern = pattern
        self.offered_events += len(events)
        self.dropped_events += dropped_now

        # Pending mark, into a place the events left
        if self.dropped and places > len(entered) and (self.event_since_mark or entered):
            self.queue.append(OVERFLOW << 68 | stamp << 40 | self.dropped)
            self.dropped = 0
            self.event_since_mark = False
        elif entered:
            self.event_since_mark = True
        self.dropped = min(0xFFFF, self.dropped + dropped_now)
        if dropped_now:
            self.overflow_seen = True

        # Buffer write
        if head is not None and self.capturing_before:
            self.buffer[self.count] = head
            self.queue.pop(0)
            self.count += 1
            if self.count == ENTRIES:
                self.capturing, self.stopped = False, True
                self.finishing = True
                self.queue = []
                self.dropped = 0


async def read_entry(dut, index):
    await FallingEdge(dut.read_clock)
    dut.read_address.value = index
    dut.read_enable.value = 1
    await FallingEdge(dut.read_clock)
    dut.read_enable.value = 0
    await FallingEdge(dut.read_clock)
    return int(dut.read_data.value)


def mark_faults(entries, offered):
    """Overflow marks read back, against the events offered in their cycles."""
    runs = []
    for entry in entries:
        stamp = entry >> 40 & 0xFFFFFFF
        if runs and runs[-1][0] == stamp:
            runs[-1][1].append(entry)
        else:
            runs.append((stamp, [entry]))

    # A mark comes after every event of its cycle
    displacing = []
    last_pattern = 0
    for stamp, run in runs:
        items = [entry >> 68 << 40 | entry & ((1 << 40) - 1) for entry in run]
        if any(item >> 40 == OVERFLOW for item in items):
            dispatch, pattern, memory = offered.get(stamp, (None, None, None))
            if pattern is not None and pattern != last_pattern:
                pattern = HANDSHAKE << 40 | pattern
            else:
                pattern = None
            due = [item for item in (dispatch, pattern, memory) if item is not None]
            if stamp not in offered or items[-1] >> 40 != OVERFLOW or items[:-1] != due:
                displacing.append("stamp %d holds %s where its cycle offered %s" % (
                    stamp, ["%011x" % item for item in items], ["%011x" % item for item in due]))
        for item in items:
            if item >> 40 == HANDSHAKE:
                last_pattern = item & 0xFFFFFFFF

    # An event between every two marks
    adjacent = ["entries %d and %d" % (index - 1, index) for index in range(1, len(entries))
                if entries[index] >> 68 == OVERFLOW and entries[index - 1] >> 68 == OVERFLOW]

    faults = []
    if displacing:
        faults.append("%d marks not behind every event of their cycle, first %s" % (
            len(displacing), displacing[0]))
    if adjacent:
        faults.append("%d pairs of marks with no event between them, first %s" % (
            len(adjacent), adjacent[0]))
    return faults


@cocotb.test()
async def random_events_against_the_reference(dut):
    rng = random.Random(int(os.environ.get("CONTROL_SEED", "3")))
    cocotb.start_soon(Clock(dut.clock, 20, unit="ns").start())
    cocotb.start_soon(Clock(dut.read_clock, 13, unit="ns").start())
    for name in ("control", "arm", "stop", "event_valid", "event_code", "event_payload", "event_job",
                 "event_channels", "memory_job_valid", "memory_job", "handshake_moved",
                 "handshake_stalled", "reply_valid", "reply_address", "reply_requester",
                 "reply_write", "read_address", "read_enable"):
        getattr(dut, name).value = 0
    dut.reset.value = 1
    for _ in range(3):
        await FallingEdge(dut.clock)
    dut.reset.value = 0
    reference = TraceReference()
    checked = marks = 0
    faults = []

    # The trace registers its event inputs twice, so the reference takes each
    # cycle's events two cycles later
    idle = ((0, 0, 0, 0, 0), (False, 0), 0, (0, 0, 0, 0))
    delayed = [idle, idle]

    # Phases: settings, then a few thousand cycles of random traffic. A held
    # pattern repeats the one driven last, so the load stays near the rates
    # given. Otherwise it repeats the one the reference wrote last, two cycles
    # older, which makes a handshake event of most cycles.
    phases = [
        ("heavy", 1 << 4 | 1 << 5 | 1 << 6, 0.9, 0.7, 4000, False),
        ("traced job of queue 2", 1 << 4 | 1 << 6 | 1 << 7 | 1 << 8 | 2 << 9, 0.1, 0.5, 3000, False),
        ("tag trigger, light", 1 << 4 | 1 << 5 | 1 << 12 | 0x1234 << 16, 0.3, 0.2, 3000, False),
        ("just over one event a cycle", 1 << 4 | 1 << 5 | 1 << 6, 0.83, 0.22, 4000, True),
        ("handshakes fill the buffer", 1 << 5, 0.95, 0.0, 7000, False),
    ]
    pattern = 0
    for phase, control, handshake_rate, reply_rate, cycles, held in phases:
        dut.control.value = control
        status_misses = []
        for cycle in range(cycles):
            arm = cycle == 5
            stop = cycle == cycles - 40 and control != 1 << 5
            if rng.random() < 0.03:
                code = DISPATCH if rng.random() < 0.5 else JOB_END
                queue = rng.choice([2, 2, 1, 4])
                tag = rng.choice([0x1234, 0x1234, 7, 99])
                payload = rng.getrandbits(20) << 19 | tag << 3 | queue
                event = (1, code, payload, rng.choice([0, 1, 2, 8]), rng.getrandbits(8))
            else:
                event = (0, 0, 0, 8, 0)
            memory_job = (rng.random() < 0.3, rng.randrange(3))
            if rng.random() < handshake_rate:
                pattern = rng.getrandbits(32)
            elif not held:
                pattern = reference.last_pattern
            if rng.random() < reply_rate:
                reply = (1, rng.getrandbits(21), rng.choice(range(9)), rng.getrandbits(1))
            else:
                reply = (0, 0, 0, 0)

            dut.arm.value = int(arm)
            dut.stop.value = int(stop)
            dut.event_valid.value, dut.event_code.value, dut.event_payload.value, \
                dut.event_job.value, dut.event_channels.value = event
            dut.memory_job_valid.value = int(memory_job[0])
            dut.memory_job.value = memory_job[1]
            dut.handshake_moved.value = pattern & 0xFFFF
            dut.handshake_stalled.value = pattern >> 16
            dut.reply_valid.value, dut.reply_address.value, dut.reply_requester.value, \
                dut.reply_write.value = reply
            reference.capturing_before = reference.capturing
            reference.step(control, arm, stop, *delayed[0])
            delayed = [delayed[1], (event, memory_job, pattern, reply)]
            await FallingEdge(dut.clock)
            if int(dut.status.value) != reference.status():
                status_misses.append("cycle %d: status %x, reference %x" % (
                    cycle, int(dut.status.value), reference.status()))
        if status_misses:
            faults.append("%s: status off the reference in %d cycles, first %s" % (
                phase, len(status_misses), status_misses[0]))

        # Buffer read back, the mark rule on its own, then the reference
        entries = [await read_entry(dut, index) for index in range(reference.count)]
        for fault in mark_faults(entries, reference.offered):
            faults.append("%s: %s" % (phase, fault))
        misses = [index for index in range(reference.count) if entries[index] != reference.buffer[index]]
        if misses:
            faults.append("%s: %d of %d entries off the reference, first entry %d: %018x, "
                          "reference %018x" % (phase, len(misses), reference.count, misses[0],
                                               entries[misses[0]], reference.buffer[misses[0]]))
        checked += reference.count - len(misses)
        written = [entry for entry in entries if entry >> 68 == OVERFLOW]
        marks += len(written)

        cycles_captured = len(reference.offered)
        dut._log.info("%s: %d entries in %d cycles, %d marks counting %d, %d of %d events dropped "
                      "(%.1f%%, excess over one a cycle %.1f%%), overflow %d",
                      phase, reference.count, cycles_captured, len(written),
                      sum(entry & 0xFFFF for entry in written), reference.dropped_events,
                      reference.offered_events,
                      100.0 * reference.dropped_events / max(1, reference.offered_events),
                      100.0 * max(0, reference.offered_events - cycles_captured)
                      / max(1, reference.offered_events), reference.overflow_seen)
        # More events than one a cycle and a full queue can take
        if reference.offered_events > cycles_captured + QUEUE and not reference.dropped_events:
            faults.append("%s: no event dropped at %.2f events a cycle" % (
                phase, reference.offered_events / cycles_captured))
    if marks == 0:
        faults.append("no overflow mark was exercised")
    assert not faults, "; ".join(faults)
    dut._log.info("%d entries equal to the reference, %d of them overflow marks", checked, marks)
