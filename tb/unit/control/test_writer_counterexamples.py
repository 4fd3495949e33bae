# =============================================================================
# test_writer_counterexamples.py  Writer model counterexamples on the tile
# =============================================================================

import collections
import random

import cocotb

from starboard import jobs
from tile_bench import ReleasedRun, CheckFailure, wait_units_idle, JOBS_DONE, TILE_CONTROL
from test_end_service import SEED, select_job
from test_writer import (started, sum_job, chain_job, observe, writer_faults, result_writes,
                         values, until)

# Dispatcher states as encoded in the RTL
E_IDLE, E_RECORD, E_DRAIN, E_STATUS, E_WRITE, E_FREE = range(6)
S_PLACE, S_COMMIT = 8, 10
OWNER_POLL, OWNER_START, OWNER_END, OWNER_WRITER = range(4)

# Last result word to the status step of its second pass, end sequencer idle
LAST_WORD_TO_STATUS = 9

# Longest wait of a single count behind another slot's status beats
COUNT_WAIT = 3


# =============================================================================
# Dispatcher lines per enabled cycle
# =============================================================================

PROBE_NAMES = ("mreq_valid", "request_owner", "granted", "slot_flag", "flag_delayed",
               "flag_pending", "end_state", "end_step", "end_slot", "end_request", "handoff_now",
               "slot_writer", "slot_written", "count_count", "write_count", "end_store_write",
               "record_step", "start_state", "step", "job_slot", "writer_slot",
               "store_b_write_address", "hold", "poll_issue", "idle_port")

Cycle = collections.namedtuple("Cycle", ("index",) + PROBE_NAMES)


class DispatcherProbe:
    """Requester, end flags, store B port and sequencer states of sb_dispatcher."""

    def __init__(self, bench):
        dispatcher = bench.dut.u_dispatcher
        try:
            self.handles = [getattr(dispatcher, name) for name in PROBE_NAMES]
        except AttributeError as missing:
            raise CheckFailure("sb_dispatcher lacks a probed net: %s" % missing)
        self.rows = []
        bench.observers.append(self.sample)

    def sample(self, index):
        self.rows.append(Cycle(index, *(int(handle.value) for handle in self.handles)))

    def clear(self):
        self.rows = []

    def at(self, index):
        row = self.rows[index - self.rows[0].index]
        assert row.index == index
        return row

    def span(self, first, last):
        """Rows of first <= index <= last."""
        base = self.rows[0].index
        return self.rows[max(first - base, 0): max(last - base + 1, 0)]

    def presented(self):
        """(cycle presented, owner) of every request: the first cycle in which
        the registered outputs hold it, taken in the cycle before."""
        return [(row.index, row.request_owner) for previous, row in zip(self.rows, self.rows[1:])
                if row.mreq_valid and (not previous.mreq_valid or previous.granted)]

    def flag_forms(self, first, last):
        """(cycle, slot) of every end flag formed in first <= cycle <= last."""
        return [(row.index, slot) for previous, row in zip(self.rows, self.rows[1:])
                if first <= row.index <= last for slot in range(8)
                if (row.slot_flag & ~previous.slot_flag) >> slot & 1]

    def grants(self):
        return [(row.index, row.request_owner) for row in self.rows if row.granted]

    def handoffs(self, slot):
        return [row.index for row in self.rows if row.handoff_now and row.end_slot & 7 == slot]

    def count_writes(self, slot):
        return [row.index for row in self.rows if row.write_count and row.writer_slot == slot]

    @staticmethod
    def count_wanted(row, slot):
        """The slot's count heads the count order and waits for the store's port."""
        return row.count_count != 0 and row.writer_slot == slot

    def services(self, slot):
        """First cycle of each record read of the slot by the end sequencer."""
        return [row.index for previous, row in zip(self.rows, self.rows[1:])
                if row.end_state == E_RECORD and previous.end_state != E_RECORD
                and row.end_slot == slot]

    def status_steps(self, slot):
        return [row.index for previous, row in zip(self.rows, self.rows[1:])
                if row.end_state == E_STATUS and previous.end_state != E_STATUS
                and row.end_slot == slot]

    def status_beats(self, slot):
        return [row.index for row in self.rows if row.end_store_write and row.end_slot == slot]

    def slot_of(self, record):
        """Job slot of a job: the START sequencer keeps it until its next commit."""
        return self.at(record["start"]).job_slot


def ordinary_flag_rises(monitor, engine, after, before):
    """Cycles in after < index < before in which an aggregation engine's
    results-ready or finished flag rises."""
    rises, previous = [], 0
    for index, finished, _, _, results in monitor.flags:
        level = (finished >> engine | results >> (engine - 10)) & 1
        if level and not previous and after < index < before:
            rises.append(index)
        previous = level
    return rises


def job_end_events(monitor, job):
    return [event for event in monitor.job_ends if event["tag"] == job.tag]


async def counted_done(bench):
    return await bench.read_register(JOBS_DONE)


# =============================================================================
# 1: a poll read presented just before a job's end flag forms
# =============================================================================

# A read granted in cycle g frees the requester in g + 1, and the request it
# takes then is at the outputs in g + 2
GRANT_TO_NEXT_REQUEST = 2


def poll_faults(probe, label):
    """Poll reads decided after an end flag formed that is still delayed,
    pending or served when they are presented, and status requests that wait
    behind more than one poll read."""
    faults = []
    forms = probe.flag_forms(probe.rows[0].index, probe.rows[-1].index)

    def formed(slot, before):
        return max((cycle for cycle, formed_slot in forms
                    if formed_slot == slot and cycle < before), default=None)

    # Decided in the cycle before the outputs hold it, and no later than the
    # cycle in which the flag forms
    presented = probe.presented()
    for cycle, owner in presented:
        if owner != OWNER_POLL:
            continue
        row, decided = probe.at(cycle), probe.at(cycle - 1)
        if not decided.idle_port or decided.end_state != E_IDLE:
            faults.append("%s: poll read presented at %d, requester free %d and end state %d at "
                          "%d" % (label, cycle, decided.idle_port, decided.end_state, cycle - 1))
        serving = row.flag_delayed | row.flag_pending
        if row.end_state != E_IDLE and row.end_slot < 8:
            serving |= 1 << row.end_slot
        for slot in range(8):
            if not serving >> slot & 1:
                continue
            flag = formed(slot, cycle)
            if flag is None or cycle - flag > 1:
                faults.append("%s: poll read presented at %d, end flag of slot %d formed at %s, "
                              "delayed 0x%02x, pending 0x%02x, end state %d" % (
                                  label, cycle, slot, flag, row.flag_delayed, row.flag_pending,
                                  row.end_state))

    # At most one poll read granted between a flag and its status grant
    grants = probe.grants()
    for cycle, owner in presented:
        if owner != OWNER_END:
            continue
        slot = probe.at(cycle).end_slot
        flag = formed(slot, cycle)
        grant = next((index for index, granted in grants
                      if granted == OWNER_END and index >= cycle), None)
        if flag is None or grant is None:
            faults.append("%s: status request of slot %d presented at %d, end flag formed at %s, "
                          "granted at %s" % (label, slot, cycle, flag, grant))
            continue
        polls = [index for index, granted in grants
                 if granted == OWNER_POLL and flag < index < grant]
        if len(polls) > 1:
            faults.append("%s: status request of slot %d granted at %d behind poll reads granted "
                          "at %s, end flag formed at %d" % (label, slot, grant, polls, flag))
    return faults


@cocotb.test(timeout_time=8000, timeout_unit="us")
async def status_behind_poll_before_flag(dut):
    bench, monitor, rings, takes = await started(dut)
    probe = DispatcherProbe(bench)
    rng = random.Random(SEED + 71)

    # A long chain and a long selection keep the other six channels
    # requesting, so the dispatcher's poll reads wait for their grants. The
    # short job is placed first, on the lowest channels, because the round
    # robin turns to the dispatcher last after a grant to them.
    background = [chain_job("background chain", 10, rng, 2000, write=True),
                  select_job("background selection", 11, 0, values(rng, 3000))]
    for job in background:
        job.load(bench.memory)
    faults, notes = [], []
    sequence = 1000
    rows = 700
    reached = None
    for attempt in range(40):
        short = select_job("short", 13, 0, values(random.Random(SEED + 72), rows))
        short.load(bench.memory)
        probe.clear()
        run = ReleasedRun(bench, monitor, rings)
        await run.prepare([short] + background, sequence)
        sequence += 1000
        await run.release()
        await run.finish()
        await wait_units_idle(bench)
        label = "rows %d" % rows
        faults += ["%s: %s" % (label, fault) for fault in run.status_faults()]
        faults += poll_faults(probe, label)
        record = run.records["short"]
        end = record["end"]
        slot = probe.slot_of(record)
        asks = [row.index for previous, row in zip(probe.rows, probe.rows[1:])
                if row.end_request and not previous.end_request and row.end_slot == slot
                and row.index > end]
        ask = asks[0]
        at_ask = probe.at(ask)
        held = at_ask.mreq_valid and at_ask.request_owner == OWNER_POLL and not at_ask.granted
        poll = max((cycle for cycle, owner in probe.presented() if cycle <= ask), default=None)
        notes.append("rows %d: end flag %d, status wanted %d, requester %s owner %d, last request "
                     "presented %s" % (rows, end, ask, at_ask.mreq_valid, at_ask.request_owner,
                                       poll))
        dut._log.info(notes[-1])
        if held and poll is not None and poll <= end:
            reached = (run, record, slot, end, ask, poll)
            break
        rows += 3
    if reached is None:
        raise CheckFailure("no status request met a poll read presented before its flag: %s"
                           % notes)
    run, record, slot, end, ask, poll = reached

    # The poll presented before the flag waits for a channel's grant
    if not all(row.mreq_valid and row.request_owner == OWNER_POLL and not row.granted
               for row in probe.span(poll, end)):
        faults.append("poll read presented at %d was not waiting at the end flag %d" % (poll, end))

    # The status request waits behind that poll read alone
    status_grant = next(index for index, owner in probe.grants()
                        if owner == OWNER_END and index > ask)
    between = [(index, owner) for index, owner in probe.grants() if end < index < status_grant]
    presented = dict(probe.presented())
    poll_grant = between[0][0] if between else None
    if len(between) != 1 or between[0][1] != OWNER_POLL:
        faults.append("grants to the dispatcher between the end flag %d and the status grant %d: "
                      "%s" % (end, status_grant, between))
    elif presented.get(poll_grant + GRANT_TO_NEXT_REQUEST) != OWNER_END:
        faults.append("poll read granted at %d, the status request presented at %s" % (
            poll_grant, [cycle for cycle in presented if cycle > poll_grant][:1]))
    dut._log.info("short job in slot %d: poll presented %d, end flag %d, status wanted %d, poll "
                  "granted %s, status granted %d, tile cycles %d", slot, poll, end, ask,
                  poll_grant, status_grant, run.statuses["short"].tile_cycles)

    # Poll reads due in the flag's own cycle and in the cycle after. The job
    # runs alone and its rows are moved until its flag forms once while a
    # read is decided, and once while the requester frees in the next cycle
    # with a queue left to poll, where only the first delay register can
    # hold the read back.
    meetings = {}
    notes = []
    for rows in range(60, 260):
        alone = select_job("alone", 14, 0, values(random.Random(SEED + 77), rows))
        alone.load(bench.memory)
        probe.clear()
        run = ReleasedRun(bench, monitor, rings)
        await run.prepare([alone], sequence)
        sequence += 1000
        await run.release()
        await run.finish()
        await wait_units_idle(bench)
        label = "alone, rows %d" % rows
        faults += ["%s: %s" % (label, fault) for fault in run.status_faults()]
        faults += poll_faults(probe, label)
        record = run.records["alone"]
        slot = probe.slot_of(record)
        forms = [cycle for cycle, formed in probe.flag_forms(record["start"], record["status"])
                 if formed == slot]
        if not forms:
            raise CheckFailure("%s: no end flag of slot %d before its status request at %d" % (
                label, slot, record["status"]))
        flag, after = probe.at(forms[0]), probe.at(forms[0] + 1)
        polls = [cycle for cycle, owner in probe.presented() if owner == OWNER_POLL
                 and flag.index - 8 <= cycle <= record["status"] + 8]
        notes.append("rows %d: end flag %d, queues left 0x%x and 0x%x, requester free %d and %d, "
                     "poll reads presented at %s" % (rows, flag.index, flag.poll_issue,
                                                     after.poll_issue, flag.idle_port,
                                                     after.idle_port, polls))
        if flag.index + 1 in polls:
            meetings.setdefault("decided with the flag", (rows, flag.index, record, polls))
        if after.poll_issue and after.idle_port and not after.hold:
            meetings.setdefault("due after the flag", (rows, flag.index, record, polls))
        if len(meetings) == 2:
            break
    for name in ("decided with the flag", "due after the flag"):
        if name not in meetings:
            raise CheckFailure("no end flag formed with a poll read %s: %s" % (name, notes[-8:]))
        rows, end, record, polls = meetings[name]
        dut._log.info("poll read %s: job alone with %d rows, end flag %d, poll reads presented at "
                      "%s, status requested %d", name, rows, end, polls, record["status"])
    dut._log.info("%d attempts alone", len(notes))
    assert not faults, "; ".join(faults[:12])


# =============================================================================
# 2: the count taken while another slot's status beats hold the store
# =============================================================================

@cocotb.test(timeout_time=6000, timeout_unit="us")
async def count_behind_status_beats(dut):
    bench, monitor, rings, takes = await started(dut)
    probe = DispatcherProbe(bench)
    rng = random.Random(SEED + 73)
    grouped_values = values(rng, 1000)
    grouped_ids = [rng.randrange(8) for _ in range(1000)]
    column = values(rng, 3000)
    faults, notes, waits = [], [], []
    sequence = 1000
    rows, grouped_rows = 900, 400
    slope = 0.5
    previous = None
    tried = set()

    async def check(run, grouped, records, slot, other_slot, pending, beats, done):
        faults = []

        # The count and its flag wait for the first free cycle of the port
        writes = probe.count_writes(slot)
        free = next(row.index for row in probe.span(pending, pending + 8)
                    if not row.end_store_write)
        wait = writes[0] - pending if writes else None
        if writes != [free] or not 1 <= wait <= COUNT_WAIT:
            faults.append("count pending at %d, beats at %s, count written at %s, port free at %d"
                          % (pending, beats, writes, free))
        elif probe.at(free).store_b_write_address != (slot << 2 | 2):
            faults.append("store write at %d to 0x%x, the count of slot %d goes to 0x%x" % (
                free, probe.at(free).store_b_write_address, slot, slot << 2 | 2))
        if not all(probe.count_wanted(row, slot) for row in probe.span(pending, free)):
            faults.append("the count pending at %d was dropped before its write at %d" % (
                pending, free))
        flag_set = [row.index for row in probe.rows if row.slot_written >> slot & 1]
        if not flag_set or flag_set[0] != free + 1:
            faults.append("results-written flag set from %s, count written at %d" % (
                flag_set[:1], free))

        # Second pass only after the flag has passed the delay
        second = [index for index in probe.services(slot) if index > probe.handoffs(slot)[0]]
        if len(second) != 1 or second[0] < free + 4:
            faults.append("second pass of slot %d begun at %s, count written at %d" % (
                slot, second, free))

        # Both status words once, rows of the grouped job from its own count
        faults += writer_faults(bench, grouped, records["grouped"])
        faults += run.status_faults()
        if await counted_done(bench) != done + 2:
            faults.append("JOBS_DONE counted %d jobs of 2" % (await counted_done(bench) - done))
        status = run.statuses["grouped"]
        expected = grouped.expected.status
        if (status.rows_in, status.rows_out) != (expected.rows_in, expected.rows_out):
            faults.append("grouped job rows in and out %d and %d, model %d and %d" % (
                status.rows_in, status.rows_out, expected.rows_in, expected.rows_out))
        dut._log.info("slot %d count pending %d, beats of slot %d at %s, written %s (wait %s), "
                      "rows in %d, rows out %d", slot, pending, other_slot, beats, writes, wait,
                      status.rows_in, status.rows_out)
        waits.append(wait)
        return ["count pending at %d: %s" % (pending, fault) for fault in faults]

    # The selection's status moves in steps of a write burst, so it is
    # brought close first and the grouped job's last word, which moves a
    # cycle per two rows, closes the rest. The count is aimed at the second
    # beat, which leaves the longest wait, and every meeting on the way is
    # checked too.
    for attempt in range(20):
        grouped = sum_job("grouped", 0, rng, grouped_rows, groups=8)
        grouped.columns = [grouped_values[:grouped_rows], grouped_ids[:grouped_rows]]
        other = select_job("selection", 1, 0, column[:rows])
        for job in (grouped, other):
            job.load(bench.memory)
        tried.add((rows, grouped_rows))
        done = await counted_done(bench)
        probe.clear()
        run = ReleasedRun(bench, monitor, rings)
        await run.prepare([grouped, other], sequence)
        sequence += 1000
        await run.release()
        await run.finish()
        await wait_units_idle(bench)
        records = {job.name: observe(bench, monitor, takes, job, run.anchor - 64)
                   for job in (grouped, other)}
        slot = probe.slot_of(records["grouped"])
        other_slot = probe.slot_of(records["selection"])
        pending = next(row.index for previous_row, row in zip(probe.rows, probe.rows[1:])
                       if probe.count_wanted(row, slot)
                       and not probe.count_wanted(previous_row, slot))
        beats = probe.status_beats(other_slot)
        notes.append("rows %d and %d: count pending at %d, status beats of slot %d at %s" % (
            grouped_rows, rows, pending, other_slot, beats))
        dut._log.info(notes[-1])
        if pending in beats:
            faults += await check(run, grouped, records, slot, other_slot, pending, beats, done)
        target = beats[1] - pending
        if not target:
            break
        if abs(target) <= 8:
            grouped_rows += 2 * target
            while (rows, grouped_rows) in tried:
                grouped_rows += 2
            continue
        if previous is not None and rows != previous[0]:
            slope = max(0.2, min(2.0, (target - previous[1]) / (rows - previous[0])))
        previous = (rows, target)
        rows -= max(1, round(target / slope)) if target > 0 else min(-1, round(target / slope))
        if not 16 <= rows <= len(column) or not 16 <= grouped_rows <= len(grouped_values):
            raise CheckFailure("the selection cannot reach the count: %s" % notes)
    if COUNT_WAIT not in waits:
        faults.append("the count never waited %d cycles behind another slot's status beats "
                      "(waits %s): %s" % (COUNT_WAIT, waits, notes))
    assert not faults, "; ".join(faults)


# =============================================================================
# 3: a record write of a job being placed in the cycle of the count
# =============================================================================

@cocotb.test(timeout_time=6000, timeout_unit="us")
async def commit_and_count_same_cycle(dut):
    bench, monitor, rings, takes = await started(dut)
    probe = DispatcherProbe(bench)
    rng = random.Random(SEED + 75)
    grouped = sum_job("grouped", 0, rng, 400, groups=6)
    placed = select_job("placed", 1, 4, values(rng, 120))
    for job in (grouped, placed):
        job.load(bench.memory)
    faults, notes = [], []
    sequence = 1000

    # HOLD, set while the second job loads its arguments, keeps it before
    # its placement. Its release is moved a cycle at a time until the
    # commit's record writes meet the grouped job's count.
    release_after = 30
    tried = set()
    reached = None
    for attempt in range(12):
        tried.add(release_after)
        done = await counted_done(bench)
        probe.clear()
        run = ReleasedRun(bench, monitor, rings)
        await run.prepare([grouped, placed], sequence)
        sequence += 1000
        await run.release()
        await until(bench, lambda: any(d["tag"] == grouped.tag for d in monitor.dispatches), 20000,
                    "dispatch of the grouped job")
        await bench.write_register(TILE_CONTROL, 1)
        await until(bench, lambda: probe.handoffs(0), 20000, "hand-off of the grouped job")
        await bench.enabled_cycles(release_after - (bench.enabled - probe.handoffs(0)[0]))
        await bench.write_register(TILE_CONTROL, 0)
        await run.finish()
        await wait_units_idle(bench)
        records = {job.name: observe(bench, monitor, takes, job, run.anchor - 64)
                   for job in run.jobs}
        slot, placed_slot = probe.slot_of(records["grouped"]), probe.slot_of(records["placed"])
        handoff = probe.handoffs(slot)[0]
        count = probe.count_writes(slot)[0]
        held = [row.index for row in probe.rows if row.hold and row.start_state == S_PLACE]
        commit = [row for row in probe.rows if row.start_state == S_COMMIT and row.step
                  and row.job_slot == placed_slot and row.index > handoff]
        notes.append("HOLD cleared %d after the hand-off %d: count at %+d, record steps at %s" % (
            release_after, handoff, count - handoff,
            [(row.index - handoff, row.step) for row in commit]))
        dut._log.info(notes[-1])
        if not held or not commit:
            raise CheckFailure("the second job did not wait under HOLD before its placement: %s"
                               % notes)
        if any(row.index == count for row in commit):
            reached = (run, records, slot, placed_slot, count, commit, done)
            break

        # Aim the second record write at the count
        release_after += count - (commit[0].index + 1)
        while release_after in tried:
            release_after += 1
        if release_after < 1:
            raise CheckFailure("the count comes too early for the commit: %s" % notes)
    if reached is None:
        raise CheckFailure("the count never fell in a record write cycle: %s" % notes)
    run, records, slot, placed_slot, count, commit, done = reached

    # The count wins the port, the record write follows in the next free cycle
    at_count = probe.at(count)
    waiting = at_count.step
    if at_count.record_step or at_count.store_b_write_address != (slot << 2 | 2):
        faults.append("cycle %d: record write %d and store address 0x%x beside the count of slot "
                      "%d" % (count, at_count.record_step, at_count.store_b_write_address, slot))
    written = [(row.index, row.step) for row in commit if row.record_step]
    if [step for _, step in written] != [1, 2, 3, 4]:
        faults.append("record writes of the placed job %s" % written)
    later = next((index for index, step in written if step == waiting), None)
    free = next(row.index for row in probe.span(count + 1, count + 8)
                if not row.end_store_write and not row.write_count)
    if later != free:
        faults.append("record write %d waiting at %d, written at %s, port free at %d" % (
            waiting, count, later, free))

    # Both jobs end with their own status words
    faults += writer_faults(bench, grouped, records["grouped"])
    faults += run.status_faults()
    if records["placed"]["start"] is None or records["placed"]["status_count"] != 1:
        faults.append("placed job: start %s, %d status writes" % (
            records["placed"]["start"], records["placed"]["status_count"]))
    if await counted_done(bench) != done + 2:
        faults.append("JOBS_DONE counted %d jobs of 2" % (await counted_done(bench) - done))
    dut._log.info("count of slot %d at %d beside record write %d of slot %d, written at %s; "
                  "placed job %d tile cycles, start %d, status %s", slot, count, waiting,
                  placed_slot, later, run.statuses["placed"].tile_cycles,
                  records["placed"]["start"], records["placed"]["status"])
    assert not faults, "; ".join(faults)


# =============================================================================
# 4: the aggregation engine's flag formed in the hand-off cycle itself
# =============================================================================

@cocotb.test(timeout_time=3000, timeout_unit="us")
async def flag_in_handoff_cycle(dut):
    bench, monitor, rings, takes = await started(dut)
    probe = DispatcherProbe(bench)
    rng = random.Random(SEED + 74)
    faults = []
    sequence = 1000
    for job in (sum_job("grouped sum", 0, rng, 500, groups=6),
                chain_job("grouped chain", 1, rng, 400, groups=5)):
        job.load(bench.memory)
        done = await counted_done(bench)
        probe.clear()
        run = ReleasedRun(bench, monitor, rings)
        await run.prepare([job], sequence)
        sequence += 1000
        await run.release()
        await run.finish()
        await wait_units_idle(bench)
        record = observe(bench, monitor, takes, job, run.anchor - 64)
        faults += writer_faults(bench, job, record)
        slot = probe.slot_of(record)
        bit = 1 << slot
        name = job.name
        handoffs = probe.handoffs(slot)
        if len(handoffs) != 1:
            raise CheckFailure("%s: hand-offs of slot %d at %s" % (name, slot, handoffs))
        handoff = handoffs[0]

        # The slot's own flag and both delay registers hold it at the hand-off,
        # and the engine forms the flag again while it is read out
        row = probe.at(handoff)
        if not (row.slot_flag & row.flag_delayed & row.flag_pending & bit):
            raise CheckFailure("%s: at the hand-off %d the flag of slot %d is %d, delayed %d, "
                               "pending %d" % (name, handoff, slot, row.slot_flag >> slot & 1,
                                               row.flag_delayed >> slot & 1,
                                               row.flag_pending >> slot & 1))
        again = ordinary_flag_rises(monitor, record["engine"], handoff,
                                    record["engine_free"] or bench.enabled)
        if not again:
            raise CheckFailure("%s: engine %d never formed its flag again after the hand-off %d"
                               % (name, record["engine"], handoff))

        # Nothing of the slot in the delay until its results-written flag
        counts = probe.count_writes(slot)
        if len(counts) != 1:
            faults.append("%s: counts written at %s" % (name, counts))
            continue
        early = [row.index for row in probe.span(handoff + 1, counts[0] + 1)
                 if (row.flag_delayed | row.flag_pending) & bit]
        if early:
            faults.append("%s: slot %d delayed or pending at %s, between the hand-off %d and its "
                          "count %d" % (name, slot, early[:6], handoff, counts[0]))
        services = probe.services(slot)
        if len(services) != 2 or not services[0] < handoff < counts[0] < services[1]:
            faults.append("%s: record reads of slot %d at %s, hand-off %d, count %d" % (
                name, slot, services, handoff, counts[0]))
        steps = probe.status_steps(slot)
        if steps != [record["last_take"] + LAST_WORD_TO_STATUS]:
            faults.append("%s: status steps at %s, last result word at %d" % (
                name, steps, record["last_take"]))

        # Served once: one status word, one job end, counted once
        ends = job_end_events(monitor, job)
        if len(ends) != 1:
            faults.append("%s: %d job end events" % (name, len(ends)))
        if await counted_done(bench) != done + 1:
            faults.append("%s: JOBS_DONE counted %d" % (name, await counted_done(bench) - done))
        dut._log.info("%s in slot %d: end flag %d, hand-off %d, flag formed again at %s, count %d, "
                      "record reads %s, status step %s, last word %d", name, slot, record["end"],
                      handoff, again[:4], counts[0], services, steps, record["last_take"])
    assert not faults, "; ".join(faults)


# =============================================================================
# 5: two results-written flags pending behind a drain
# =============================================================================

@cocotb.test(timeout_time=8000, timeout_unit="us")
async def status_order_two_readouts(dut):
    bench, monitor, rings, takes = await started(dut)
    probe = DispatcherProbe(bench)
    rng = random.Random(SEED + 76)
    late_values = values(rng, 2000)
    early = sum_job("higher slot", 1, rng, 300, groups=16)
    early.load(bench.memory)
    failing_values = values(rng, 6000)
    failing_ids = [rng.randrange(8) for _ in range(6000)]
    faults, notes = [], []
    sequence = 1000
    bad_row = 800
    slope = 1.5
    previous = None
    late_rows = 930
    late_slope = 1.0
    late_previous = None
    reached = None
    for attempt in range(20):
        late = sum_job("lower slot", 0, rng, late_rows)
        late.columns = [late_values[:late_rows]]
        late.load(bench.memory)
        failing = sum_job("failing", 2, rng, 6000, groups=8)
        ids = list(failing_ids)
        ids[bad_row] = 8 + 5
        failing.columns = [failing_values, ids]
        failing.load(bench.memory)
        probe.clear()
        run = ReleasedRun(bench, monitor, rings)
        await run.prepare([late, early, failing], sequence)
        sequence += 1000
        await run.release()
        await run.finish()
        await wait_units_idle(bench)
        records = {job.name: observe(bench, monitor, takes, job, run.anchor - 64)
                   for job in (late, early, failing)}
        slots = {name: probe.slot_of(record) for name, record in records.items()}
        low, high, drained = slots["lower slot"], slots["higher slot"], slots["failing"]
        handoff = {name: probe.handoffs(slots[name]) for name in ("lower slot", "higher slot")}
        counts = {name: probe.count_writes(slots[name]) for name in ("lower slot", "higher slot")}
        drain = probe.services(drained)
        both = [row.index for row in probe.rows if row.flag_pending >> low & row.flag_pending >> high
                & row.slot_writer >> low & row.slot_writer >> high & 1
                and row.end_state != E_IDLE and row.end_slot == drained]
        notes.append("bad row %d, lower slot rows %d: slots %s, hand-offs %s, counts %s, drain "
                     "from %s, free %s, both pending %s" % (
                         bad_row, late_rows, slots, handoff, counts, drain,
                         records["failing"]["free"], both[:1]))
        dut._log.info(notes[-1])
        if both:
            reached = (run, records, slots, handoff, counts, both)
            break

        # Aim the drain's start ten cycles before the higher slot's count, and
        # the lower slot's end flag a few cycles before the failing job's.
        # Its read-out runs beside the other, so it is handed off just before
        # the drain, its count follows at once and its flag becomes pending
        # during the drain.
        target = counts["higher slot"][0] - 10 - drain[0]
        if previous is not None and bad_row != previous[0]:
            slope = max(0.3, min(3.0, (previous[1] - target) / (bad_row - previous[0])))
        previous = (bad_row, target)
        step = round(target / slope)
        moved = min(5900, max(16, bad_row + (step if step else (1 if target > 0 else -1))))
        late_target = records["failing"]["end"] + target - 3 - records["lower slot"]["end"]
        if late_previous is not None and late_rows != late_previous[0]:
            late_slope = max(0.3, min(3.0, (late_previous[1] - late_target)
                                      / (late_rows - late_previous[0])))
        late_previous = (late_rows, late_target)
        late_moved = min(len(late_values), max(16, late_rows + round(late_target / late_slope)))
        if moved == bad_row and late_moved == late_rows:
            raise CheckFailure("the drain cannot reach the read-outs: %s" % notes)
        bad_row, late_rows = moved, late_moved
    if reached is None:
        raise CheckFailure("the two results-written flags were never pending together: %s" % notes)
    run, records, slots, handoff, counts, both = reached
    low, high = slots["lower slot"], slots["higher slot"]
    if not (low < high and handoff["higher slot"][0] < handoff["lower slot"][0]):
        raise CheckFailure("slots %s handed off at %s: the higher slot must go first" % (
            slots, handoff))

    # The lower slot's status first, each once and after its own results
    if run.statuses["failing"].error != jobs.GROUP_RANGE:
        faults.append("failing job ended with error %d" % run.statuses["failing"].error)
    faults += run.status_faults()
    seconds = {name: [index for index in probe.services(slots[name])
                      if index > handoff[name][0]] for name in ("lower slot", "higher slot")}
    if not (len(seconds["lower slot"]) == 1 and len(seconds["higher slot"]) == 1
            and seconds["lower slot"][0] < seconds["higher slot"][0]):
        faults.append("second passes at %s" % seconds)
    asked = {name: records[name]["status"] for name in ("lower slot", "higher slot")}
    if not asked["lower slot"] < asked["higher slot"]:
        faults.append("status requests of slot %d at %s and slot %d at %s" % (
            low, asked["lower slot"], high, asked["higher slot"]))
    for job in (late, early):
        faults += writer_faults(bench, job, records[job.name], idle_writer=job is early)
        writes = result_writes(bench, job, records[job.name]["start"])
        if not writes or max(index for index, _ in writes) >= records[job.name]["status"]:
            faults.append("%s: result writes %s, status at %s" % (
                job.name, writes, records[job.name]["status"]))
    dut._log.info("slots %s, hand-offs %s, counts %s, both pending from %d during the drain, "
                  "second passes %s, status requests %s", slots, handoff, counts, both[0],
                  seconds, asked)
    assert not faults, "; ".join(faults)
