# =============================================================================
# writer_monitor.py        Cycle checks of the side-by-side result writer
# =============================================================================

import collections

# Dispatcher encodings
E_IDLE, E_RECORD = 0, 1
OWNER_POLL, OWNER_START, OWNER_END, OWNER_WRITER = range(4)
EVENT_DISPATCH = 1
AGGREGATION_ENGINES = 4
FIRST_AGGREGATION = 10

# Bounds of the writer beside other read-outs
WORD_BOUND = 13
BURSTS_AHEAD = 9

NETS = ("result_valid", "result_ready", "result_last", "result_data", "mreq_valid", "mreq_write",
        "mreq_address", "mreq_grant", "mwdata", "mwmask", "request_owner", "start_wants",
        "poll_issue", "poll_blocked", "hold", "handoff_now", "end_sum", "end_slot", "end_state", "store_b_write",
        "store_b_write_address", "end_store_write", "write_count", "record_step", "slot_flag",
        "slot_written", "trace_event_valid", "trace_event_code", "trace_event_payload")


class MonitorFailure(AssertionError):
    pass


def request_wait(channels):
    """W_k: the longest wait of a request behind one request of the dispatcher."""
    return 4 * channels + 8 if channels else 9


def lowest(engines):
    return min(engines) if engines else None


class Entry:
    """The monitor's own copy of one writer entry."""

    def __init__(self, slot, area, handoff):
        self.slot = slot
        self.area = area
        self.handoff = handoff
        self.busy = False
        self.full = False
        self.words = []
        self.bursts_sent = 0
        self.bursts_filled = 0
        self.first_address = None
        self.last_taken = None
        self.closed = None
        self.offered = None
        self.release = None
        self.takes = []


class Burst:
    """A full burst in the send order, with what it waited beside."""

    def __init__(self, engine, slot, filled, words, statuses):
        self.engine = engine
        self.slot = slot
        self.filled = filled
        self.words = words
        self.statuses = statuses
        self.channels = 0

    def __repr__(self):
        return "engine %d full at %d" % (self.engine + FIRST_AGGREGATION, self.filled)


class WriterMonitor:
    """Checks the writer's rules in every enabled cycle.

    dispatcher is the sb_dispatcher instance. channels, when given, is the
    vector of the tile memory requests, whose bits 7:0 are the channels.
    areas maps a job tag to its result area in bytes, so that each burst's
    address can be checked; without it only the order of an entry's bursts
    is checked. Bounds are checked with bounds=True.
    """

    def __init__(self, dispatcher, channels=None, areas=None, bounds=True, limit=40):
        try:
            self.nets = {name: getattr(dispatcher, name) for name in NETS}
        except AttributeError as missing:
            raise MonitorFailure("sb_dispatcher lacks a monitored net: %s" % missing)
        self.channels = channels
        self.areas = areas if areas is not None else {}
        self.bounds = bounds
        self.limit = limit
        self.faults = []
        self.cycles = 0

        # Writer copy
        self.entries = [None] * AGGREGATION_ENGINES
        self.send_order = collections.deque()
        self.count_order = collections.deque()
        self.predicted_ready = None
        self.previous = None
        self.final_engine = {}
        self.slot_entry = {}

        # Requester
        self.request = None
        self.beats = None
        self.reads_ahead = None
        self.read_waiting = False
        self.status_count = 0

        # Slots
        self.owed = [0] * 8
        self.flag_previous = 0
        self.state_previous = E_IDLE
        self.written_previous = 0
        self.written_expected = {}

        # Records for the tests
        self.takes = []
        self.offers = []
        self.bursts = []
        self.count_writes = []
        self.status_beats = []
        self.record_writes = []
        self.requests = []
        self.services = []
        self.handoffs = []
        self.flag_rises = []
        self.channel_peak = 0
        self.words_offered = []
        self.offering = [None] * AGGREGATION_ENGINES
        self.queued_peak = 0

    # ------------------------------------------------------------------
    # Faults
    # ------------------------------------------------------------------
    def fault(self, index, text):
        if len(self.faults) < self.limit:
            self.faults.append("cycle %d: %s" % (index, text))

    def check(self, label=""):
        """Raise with the faults seen, if any."""
        if self.faults:
            raise MonitorFailure("%s%d writer rule faults: %s" % (
                label + ": " if label else "", len(self.faults), "; ".join(self.faults[:12])))

    def reset(self):
        """A tile reset clears the writer, so the copy starts again empty."""
        self.entries = [None] * AGGREGATION_ENGINES
        self.send_order.clear()
        self.count_order.clear()
        self.predicted_ready = None
        self.previous = None
        self.final_engine.clear()
        self.slot_entry.clear()
        self.request = None
        self.beats = None
        self.reads_ahead = None
        self.read_waiting = False
        self.owed = [0] * 8
        self.flag_previous = 0
        self.state_previous = E_IDLE
        self.written_previous = 0
        self.written_expected.clear()
        self.offering = [None] * AGGREGATION_ENGINES

    def clear_records(self):
        for records in (self.takes, self.offers, self.bursts, self.count_writes, self.status_beats,
                        self.record_writes, self.requests, self.services, self.handoffs,
                        self.flag_rises, self.words_offered):
            records.clear()
        self.channel_peak = 0
        self.queued_peak = 0

    # ------------------------------------------------------------------
    # One enabled cycle
    # ------------------------------------------------------------------
    def sample(self, index):
        value = {name: int(handle.value) for name, handle in self.nets.items()}
        self.cycles += 1
        requesting = 0
        if self.channels is not None:
            requesting = bin(int(self.channels.value) & 0xFF).count("1")
        self.channel_peak = max(self.channel_peak, requesting)

        self._dispatches(index, value)
        self._slots(index, value)
        self._store_port(index, value)
        self._requester(index, value, requesting)
        self._words(index, value)
        self.previous = value

    # ------------------------------------------------------------------
    # Dispatch events: the aggregation engine of each job and its tag
    # ------------------------------------------------------------------
    def _dispatches(self, index, value):
        if not value["trace_event_valid"] or value["trace_event_code"] != EVENT_DISPATCH:
            return
        payload = value["trace_event_payload"]
        tag = payload >> 3 & 0xFFFF
        engines = [payload >> (19 + 5 * stage) & 31 for stage in range(4)]
        engines = [engine for engine in engines if engine != 31]
        final = engines[-1]
        if FIRST_AGGREGATION <= final < FIRST_AGGREGATION + AGGREGATION_ENGINES:
            self.final_engine[final - FIRST_AGGREGATION] = tag

    # ------------------------------------------------------------------
    # End flags and services: each slot is served once for each flag
    # ------------------------------------------------------------------
    def _slots(self, index, value):
        flags = value["slot_flag"]
        rises = flags & ~self.flag_previous
        for slot in range(8):
            if rises >> slot & 1:
                self.flag_rises.append((index, slot))
                if self.owed[slot]:
                    self.fault(index, "slot %d flag rose again before its last flag was served"
                               % slot)
                self.owed[slot] += 1
        self.flag_previous = flags

        state, slot = value["end_state"], value["end_slot"]
        if state == E_RECORD and self.state_previous != E_RECORD and slot < 8:
            self.services.append((index, slot))
            if self.owed[slot] <= 0:
                self.fault(index, "slot %d served with no flag of its own" % slot)
            self.owed[slot] -= 1
        self.state_previous = state

        # Results-written flag set by the count write of the cycle before
        written = value["slot_written"]
        for slot, cycle in list(self.written_expected.items()):
            if not written >> slot & 1:
                self.fault(index, "slot %d count written at %d, its results-written flag is "
                           "still clear" % (slot, cycle))
            del self.written_expected[slot]
        risen = written & ~self.written_previous
        for slot in range(8):
            if risen >> slot & 1 and not any(cycle == index - 1 and number == slot
                                             for cycle, number in self.count_writes):
                self.fault(index, "slot %d results-written flag set without a count write" % slot)
        self.written_previous = written

        # Hand-off: the entry of the job's aggregation engine
        if value["handoff_now"]:
            engine = value["end_sum"]
            slot = value["end_slot"] & 7
            entry = self.entries[engine]
            if entry is not None and entry.closed is None:
                self.fault(index, "engine %d handed slot %d while its entry for slot %d is open" % (
                    engine + FIRST_AGGREGATION, slot, entry.slot))
            tag = self.final_engine.get(engine)
            area = self.areas.get(tag)
            self.entries[engine] = Entry(slot, area, index)
            self.slot_entry[slot] = engine
            self.handoffs.append((index, engine + FIRST_AGGREGATION, slot))

    # ------------------------------------------------------------------
    # Store B write port: status beats, then counts, then record writes
    # ------------------------------------------------------------------
    def _store_port(self, index, value):
        beat = value["end_store_write"]
        count = value["write_count"]
        record = value["record_step"]
        address = value["store_b_write_address"]
        if beat:
            self.status_beats.append(index)
        if record:
            self.record_writes.append((index, address))
        if beat + count + record > 1:
            self.fault(index, "store write port taken by %d writers" % (beat + count + record))

        # The head of the count order is written in the first cycle after its
        # last word in which no status beat is written
        due = self.count_order[0] if self.count_order else None
        wanted = due is not None and due[1] < index and not beat
        if count:
            slot = address >> 2 & 7
            self.count_writes.append((index, slot))
            if not wanted:
                self.fault(index, "count of slot %d written, none is due (count order %s)" % (
                    slot, list(self.count_order)))
            elif self.entries[due[0]].slot != slot or address & 3 != 2:
                self.fault(index, "count written at store address %d, the head of the count order "
                           "is engine %d of slot %d" % (address, due[0] + FIRST_AGGREGATION,
                                                       self.entries[due[0]].slot))
            if wanted:
                self.count_order.popleft()
            self.written_expected[slot] = index
        elif wanted:
            self.fault(index, "count of engine %d (last word at %d) not written with the port "
                       "free" % (due[0] + FIRST_AGGREGATION, due[1]))
            self.count_order.popleft()
        if record and (beat or count):
            self.fault(index, "record write beside a status beat or count")

    # ------------------------------------------------------------------
    # Requester: result bursts, status writes and reads
    # ------------------------------------------------------------------
    def _requester(self, index, value, requesting):
        previous = self.previous
        presented = value["mreq_valid"] and (
            previous is None or not previous["mreq_valid"] or previous["mreq_grant"])
        owner = value["request_owner"]
        # A poll read wants the requester while its round is due, unless it is
        # held back or HOLD is set
        polling = value["poll_issue"] and not value["poll_blocked"] and not value["hold"]
        reading = bool(value["start_wants"] or polling)

        # Reads wait behind one result burst at most
        if reading and not self.read_waiting:
            self.reads_ahead = 1 if self._burst_in_progress() else 0
        if presented:
            self.requests.append((index, owner, value["mreq_write"], value["mreq_address"]))
            if owner in (OWNER_START, OWNER_POLL):
                if self.reads_ahead is not None and self.reads_ahead > 1:
                    self.fault(index, "%s read presented behind %d result bursts" % (
                        "argument" if owner == OWNER_START else "poll", self.reads_ahead))
                self.reads_ahead = 0 if reading else None
            elif owner == OWNER_WRITER and reading and self.reads_ahead is not None:
                self.reads_ahead += 1
        if not reading:
            self.reads_ahead = None
        self.read_waiting = reading

        if presented and owner == OWNER_WRITER:
            self._burst_presented(index, value, requesting)
        if presented and owner == OWNER_END:
            self._status_presented(index, value)
            self.status_count += 1
        for burst in self.send_order:
            burst.channels = max(burst.channels, requesting)

        # Beats of a granted result burst
        if value["mreq_valid"] and value["mreq_grant"] and owner == OWNER_WRITER:
            if self.request is None:
                self.fault(index, "result burst granted, none presented")
            else:
                self.request["grant"] = index
                self.beats = (self.request, 0)
        elif self.beats is not None:
            burst, number = self.beats
            self._beat(index, value, burst, number)
            if number == 3:
                self._burst_sent(index, burst)
                self.beats = None
            else:
                self.beats = (burst, number + 1)

    def _burst_in_progress(self):
        return self.request is not None

    def _burst_presented(self, index, value, requesting):
        if not self.send_order:
            self.fault(index, "result burst presented with no full burst waiting")
            self.request = None
            return
        head = self.send_order[0]
        entry = self.entries[head.engine]
        address = value["mreq_address"]
        self.queued_peak = max(self.queued_peak, len(self.send_order))
        if entry.first_address is None:
            entry.first_address = address - entry.bursts_sent
        expected = entry.first_address + entry.bursts_sent
        if entry.area is not None:
            expected = entry.area // 32 + entry.bursts_sent
        if address != expected:
            self.fault(index, "result burst at 0x%x, the head of the send order is burst %d of "
                       "engine %d at 0x%x" % (32 * address, entry.bursts_sent,
                                              head.engine + FIRST_AGGREGATION, 32 * expected))
        record = {"engine": head.engine + FIRST_AGGREGATION, "slot": head.slot,
                  "filled": head.filled, "presented": index, "grant": None, "last_beat": None,
                  "address": address, "words": len(head.words), "head": head}
        self.bursts.append(record)
        self.request = record

    def _beat(self, index, value, burst, number):
        head = burst["head"]
        mask = value["mwmask"]
        if number < len(head.words):
            if mask != 0xFF or value["mwdata"] != head.words[number]:
                self.fault(index, "beat %d of engine %d's burst: data 0x%016x mask 0x%02x, the word "
                           "taken was 0x%016x" % (number, burst["engine"], value["mwdata"], mask,
                                                  head.words[number]))
        elif mask:
            self.fault(index, "beat %d of engine %d's last burst of %d words has mask 0x%02x" % (
                number, burst["engine"], len(head.words), mask))

    def _burst_sent(self, index, burst):
        head = self.send_order.popleft()
        entry = self.entries[head.engine]
        entry.bursts_sent += 1
        entry.release = index
        burst["last_beat"] = index
        self.request = None
        if entry.last_taken is not None and entry.bursts_sent == entry.bursts_filled:
            entry.closed = index
        statuses = self.status_count - head.statuses
        wait = request_wait(head.channels)
        bound = (BURSTS_AHEAD + statuses) * wait + 1
        burst["statuses"], burst["wait"], burst["bound"] = statuses, wait, bound
        if self.bounds and index - head.filled > bound:
            self.fault(index, "burst of engine %d full at %d, last beat %d cycles later, bound "
                       "%d (W %d, %d status writes)" % (
                           burst["engine"], head.filled, index - head.filled, bound, wait,
                           statuses))

    def _status_presented(self, index, value):
        slot = value["end_slot"]
        if slot >= 8 or slot not in self.slot_entry:
            return
        engine = self.slot_entry[slot]
        entry = self.entries[engine]
        if entry is None or entry.slot != slot:
            return
        if entry.closed is None or entry.closed >= index:
            self.fault(index, "status of slot %d presented, its entry on engine %d is open (%d "
                       "bursts filled, %d sent, last word %s)" % (
                           slot, engine + FIRST_AGGREGATION, entry.bursts_filled,
                           entry.bursts_sent, entry.last_taken))
        del self.slot_entry[slot]

    # ------------------------------------------------------------------
    # Result words and the take ready
    # ------------------------------------------------------------------
    def _words(self, index, value):
        valid, ready, last = value["result_valid"], value["result_ready"], value["result_last"]
        taken = valid & ready
        if bin(ready).count("1") > 1:
            self.fault(index, "take ready 0x%x is not one-hot" % ready)
        if self.predicted_ready is not None and ready != self.predicted_ready:
            self.fault(index, "take ready 0x%x, the rule gives 0x%x (offers 0x%x last cycle)" % (
                ready, self.predicted_ready, self.previous["result_valid"] if self.previous else 0))

        # Offers that wait while the entry can take them
        for engine in range(AGGREGATION_ENGINES):
            entry = self.entries[engine]
            offering = valid >> engine & 1
            if not offering:
                self.offering[engine] = None
            elif self.offering[engine] is None:
                self.offering[engine] = index
            if entry is None or not offering:
                continue
            if entry.offered is None and entry.busy and not entry.full:
                entry.offered = index

        filled = None
        if taken:
            engine = taken.bit_length() - 1
            entry = self.entries[engine]
            word = value["result_data"] >> (64 * engine) & (1 << 64) - 1
            is_last = bool(last >> engine & 1)
            self.takes.append((index, engine + FIRST_AGGREGATION, is_last))
            self.words_offered.append((self.offering[engine], index, engine + FIRST_AGGREGATION))
            self.offering[engine] = None
            if entry is None or not entry.busy or entry.full:
                self.fault(index, "word of engine %d taken while its entry %s" % (
                    engine + FIRST_AGGREGATION, "is not busy" if entry is None or not entry.busy
                    else "holds a full burst"))
            if entry is not None:
                if self.bounds and entry.offered is not None and index - entry.offered > WORD_BOUND:
                    self.fault(index, "word of engine %d offered at %d, taken %d cycles later" % (
                        engine + FIRST_AGGREGATION, entry.offered, index - entry.offered))
                self.offers.append((entry.offered, index, engine + FIRST_AGGREGATION))
                entry.offered = None
                entry.takes.append(index)
                entry.words.append(word)
                if len(entry.words) == 4 or is_last:
                    filled = engine
                    self.send_order.append(Burst(engine, entry.slot, index, list(entry.words),
                                                 self.status_count))
                    entry.bursts_filled += 1
                    entry.words = []
                if is_last:
                    entry.last_taken = index
                    self.count_order.append((engine, index))

        # The ready of the next cycle
        eligible = []
        for engine in range(AGGREGATION_ENGINES):
            entry = self.entries[engine]
            if entry is None or not entry.busy or entry.full or engine == filled:
                continue
            if taken >> engine & 1 and last >> engine & 1:
                continue
            eligible.append(engine)
        waiting = [engine for engine in eligible if valid >> engine & 1 and not taken >> engine & 1]
        holder = ready.bit_length() - 1 if ready else None
        if waiting:
            choice = lowest(waiting)
        elif holder in eligible:
            choice = holder
        else:
            choice = lowest(eligible)
        self.predicted_ready = 0 if choice is None else 1 << choice

        # Entry state of the next cycle
        for engine in range(AGGREGATION_ENGINES):
            entry = self.entries[engine]
            if entry is None:
                continue
            if entry.handoff == index:
                entry.busy = True
            if entry.release == index:
                entry.full = False
            if engine == filled:
                entry.full = True
            if taken >> engine & 1 and last >> engine & 1:
                entry.busy = False

    # ------------------------------------------------------------------
    # Queries
    # ------------------------------------------------------------------
    def last_words(self):
        return [(index, engine) for index, engine, is_last in self.takes if is_last]

    def entries_open(self):
        return [engine + FIRST_AGGREGATION for engine, entry in enumerate(self.entries)
                if entry is not None and entry.closed is None]

    def finish(self, label=""):
        """End of a case: nothing owed, every entry closed, then the faults."""
        for slot, owed in enumerate(self.owed):
            if owed:
                self.fault(self.cycles, "slot %d has a flag that was never served" % slot)
        if self.send_order or self.count_order:
            self.fault(self.cycles, "writer still holds bursts %s and counts %s" % (
                list(self.send_order), list(self.count_order)))
        self.check(label)
