#!/usr/bin/env python3
# =============================================================================
# aggregate_extremes_vectors.py  Vectors for the aggregation extremes bench
# =============================================================================

import argparse
import random
import struct
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from starboard.jobs import ErrorCode                      # noqa: E402
from starboard.model import Stream, _aggregation           # noqa: E402

JOB_WORDS     = 32
NAME_BYTES    = 32
STREAM_DEPTH  = 1048576
RESULT_DEPTH  = 131072
SOURCE_DEPTH  = 70000
TIMING_DEPTH  = 256
NO_REFERENCE  = 0xFFFF_FFFF

MODE_NORMAL, MODE_ABORT, MODE_RESET = 0, 1, 2
RESET_AFTER_END = 0xFFFF_FFFF

STALL_NONE, STALL_AFTER_TAKE, STALL_RANDOM = 0, 1, 2
BASE_START, BASE_FIRST_TAKE, FIRST_TAKE_ONLY = 0, 1, 2

CORNERS = [0x8000_0000, 0x7FFF_FFFF, 0x0000_0000, 0xFFFF_FFFF]


class CaseError(Exception):
    pass


# -----------------------------------------------------------------------------
# Row patterns
# -----------------------------------------------------------------------------

def random_value(rng):
    kind = rng.randrange(10)
    if kind < 3:
        return CORNERS[rng.randrange(4)]
    if kind < 5:
        return rng.randrange(-1000, 1000) & 0xFFFF_FFFF
    return rng.getrandbits(32)


def listed(argument, rows):
    entries = [int(part, 16) for part in argument.split(",")]
    return [entries[row % len(entries)] for row in range(rows)]


def overridden(pattern, rows):
    """Rows set by a pattern suffix ";row=hex;row=hex", row numbers in decimal."""
    changes = {}
    for part in pattern.split(";")[1:]:
        row, _, value = part.partition("=")
        changes[int(row)] = int(value, 16)
    return changes


def make_values(pattern, rows, rng):
    name, _, argument = pattern.split(";")[0].partition(":")
    if name == "random":
        return [random_value(rng) for _ in range(rows)]
    if name == "corners":
        return [CORNERS[rng.randrange(4)] for _ in range(rows)]
    if name == "equal":
        value = int(argument, 16) if argument else rng.getrandbits(32)
        return [value] * rows
    if name == "list":
        return listed(argument, rows)
    if name == "ascending":
        start = rng.randrange(-(1 << 31), (1 << 31) - 4 * rows)
        return [(start + 3 * row) & 0xFFFF_FFFF for row in range(rows)]
    if name == "descending":
        start = rng.randrange(-(1 << 31) + 4 * rows, 1 << 31)
        return [(start - 3 * row) & 0xFFFF_FFFF for row in range(rows)]
    if name == "sign":
        # negative and positive values only, so signed and unsigned order differ
        return [rng.choice([rng.randrange(1, 1 << 31), (1 << 32) - rng.randrange(1, 1 << 31)])
                for _ in range(rows)]
    raise CaseError(f"unknown value pattern {pattern}")


def make_ids(pattern, rows, groups, rng):
    span = max(groups, 1)
    name, _, argument = pattern.split(";")[0].partition(":")
    if name == "random":
        return [rng.randrange(span) for _ in range(rows)]
    if name == "zero":
        return [0] * rows
    if name == "list":
        return listed(argument, rows)
    if name == "last":
        return [span - 1] * rows
    if name == "aba":
        return [row % 2 % span for row in range(rows)]
    if name == "aab":
        return [row // 2 % 2 % span for row in range(rows)]
    if name == "abba":
        return [(0, 1, 1, 0)[row % 4] % span for row in range(rows)]
    if name == "spread":
        return [row % span for row in range(rows)]
    if name == "sparse":
        return [2 * rng.randrange((span + 1) // 2) for _ in range(rows)]
    if name == "hot":
        return [rng.randrange(min(3, span)) for _ in range(rows)]
    if name == "runs":
        longest = int(argument) if argument else 8
        ids = []
        while len(ids) < rows:
            ids += [rng.randrange(span)] * rng.randint(1, longest)
        return ids[:rows]
    raise CaseError(f"unknown group pattern {pattern}")


def leading(rows, words):
    """Slot-valid bits that pass the first rows of a stream alone."""
    return [(1 << min(max(rows - 2 * w, 0), 2)) - 1 for w in range(words)]


def make_valid(pattern, words, rng):
    """Slot-valid bits of port 0 and port 1 for every word."""
    if pattern == "all":
        return [3] * words, [3] * words
    if pattern.startswith("first:"):
        return leading(int(pattern[6:]), words), [3] * words
    if pattern.startswith("mask:"):
        return [3] * words, leading(int(pattern[5:]), words)
    if pattern == "cycle16":
        return [w % 4 for w in range(words)], [w // 4 % 4 for w in range(words)]
    if pattern == "none":
        return [0] * words, [3] * words
    if pattern == "masked":
        return [3] * words, [0] * words
    if pattern == "one":
        return [1] * words, [3] * words
    if pattern == "slot1":
        return [2] * words, [3] * words
    if pattern == "half":
        return [3] * words, [1] * words
    if pattern == "values":
        return [rng.randrange(4) for _ in range(words)], [3] * words
    if pattern == "random":
        pick = lambda: 3 if rng.randrange(3) else rng.randrange(4)
        return [pick() for _ in range(words)], [pick() for _ in range(words)]
    raise CaseError(f"unknown valid pattern {pattern}")


# -----------------------------------------------------------------------------
# One case
# -----------------------------------------------------------------------------

class Case:
    def __init__(self, name, groups, word2, port1, swap, words, values, ids, valid,
                 mode, duty, seed):
        self.name = name
        self.groups = groups
        self.word2 = word2
        self.port1 = port1 or groups != 0
        self.swap = swap
        self.words = words
        self.values, self.ids, self.valid = values, ids, valid
        self.mode, self.duty, self.seed = mode, duty, seed
        if len(name) > NAME_BYTES:
            raise CaseError(f"case name longer than {NAME_BYTES} characters: {name}")
        if swap and not self.port1:
            raise CaseError(f"{name}: exchanged without port 1")
        if not 0 <= groups <= 512 or not 0 <= word2 <= 3 or words < 1:
            raise CaseError(f"{name}: group count, word 2 or word count out of range")
        self.build()

    def build(self):
        rng = random.Random(f"{self.seed}")
        rows = 2 * self.words
        value_rows = make_values(self.values, rows, rng)
        id_rows = make_ids(self.ids, rows, self.groups, rng) if self.groups else \
            [rng.getrandbits(32) for _ in range(rows)]
        value_valid, group_valid = make_valid(self.valid, self.words, rng)
        if not self.port1:
            group_valid = [3] * self.words

        # An invalid group slot may carry any id
        if self.groups:
            for row in range(rows):
                if not group_valid[row // 2] >> (row % 2) & 1 and rng.randrange(2):
                    id_rows[row] = rng.getrandbits(32)

        mode, _, wanted_name = self.mode.partition("/")
        mode, _, argument = mode.partition("@")
        self.mode_code, self.mode_cycle = MODE_NORMAL, 0
        extra0 = extra1 = 0
        if mode == "range":
            word = int(argument)
            slot = rng.randrange(2)
            row = 2 * word + slot
            id_rows[row] = rng.choice([self.groups, 0x8000_0000 | self.groups,
                                       0x400 + rng.randrange(512), 0xFFFF_FFFF])
            group_valid[word] |= 1 << slot
            value_valid[word] = rng.randrange(4)
        elif mode == "alias":
            # a bad id whose nine address bits name the entry that the row
            # before it writes
            word = int(argument)
            slot = 1 if word == 0 else rng.randrange(2)
            row = 2 * word + slot
            before = row - 1
            group = id_rows[before] % self.groups
            id_rows[before] = group
            value_valid[before // 2] |= 1 << before % 2
            group_valid[before // 2] |= 1 << before % 2
            id_rows[row] = rng.choice([1, rng.randrange(2, 1 << 23)]) << 9 | group
            group_valid[word] |= 1 << slot
            value_valid[word] = value_valid[word] & ~(1 << slot) | rng.randrange(2) << slot
        elif mode == "partial":
            # slot 0 of the word updates another group, then slot 1 overflows
            word = int(argument)
            id_rows[2 * word] = 1
            value_rows[2 * word] = random_value(rng)
            value_valid[word] = group_valid[word] = 3
        elif mode == "mismatch":
            extra = int(argument)
            if extra > 0:
                extra0 = extra
            else:
                extra1 = -extra
        elif mode == "abort":
            self.mode_code, self.mode_cycle = MODE_ABORT, int(argument)
        elif mode == "reset":
            # at a cycle of the job, or after its end
            self.mode_code = MODE_RESET
            self.mode_cycle = RESET_AFTER_END if argument == "end" else int(argument)
        elif mode != "normal":
            raise CaseError(f"{self.name}: unknown mode {self.mode}")
        if (extra0 or extra1) and not self.port1:
            raise CaseError(f"{self.name}: a stream mismatch needs port 1")
        if mode in ("range", "alias", "partial") and not self.groups:
            raise CaseError(f"{self.name}: mode {mode} needs a grouped job")

        words0, words1 = self.words + extra0, self.words + extra1
        for _ in range(2 * max(extra0, extra1)):
            value_rows.append(random_value(rng))
            id_rows.append(rng.randrange(max(self.groups, 1)))
        value_valid += [3] * max(extra0, extra1)
        group_valid += [3] * max(extra0, extra1)

        # Listed rows run on through the extra words, and single rows are set last
        if self.values.startswith("list:"):
            value_rows[rows:] = make_values(self.values, len(value_rows), rng)[rows:]
        if self.groups and self.ids.startswith("list:"):
            id_rows[rows:] = make_ids(self.ids, len(id_rows), self.groups, rng)[rows:]
        for column, pattern in ((value_rows, self.values), (id_rows, self.ids)):
            for row, value in overridden(pattern, len(column)).items():
                if row >= len(column):
                    raise CaseError(f"{self.name}: row {row} is beyond the stream")
                column[row] = value

        self.value_rows, self.id_rows = value_rows, id_rows
        self.value_valid, self.group_valid = value_valid, group_valid
        self.value_words = self.stream_words(value_rows, value_valid, words0)
        self.group_words = self.stream_words(id_rows, group_valid, words1) if self.port1 else []

        self.duty_rules(rng)
        self.control_noise = rng.getrandbits(28) << 4

        self.expect()
        wanted = {"range": ErrorCode.GROUP_RANGE, "alias": ErrorCode.GROUP_RANGE,
                  "partial": ErrorCode.OVERFLOW, "mismatch": ErrorCode.STREAM_MISMATCH}.get(mode)
        if wanted_name:
            if wanted_name not in ErrorCode.__members__:
                raise CaseError(f"{self.name}: unknown code {wanted_name}")
            wanted = ErrorCode[wanted_name]
        if wanted is not None and self.code != wanted:
            raise CaseError(f"{self.name}: the model gives code {self.code}, not {int(wanted)}")

    def duty_rules(self, rng):
        """Stream duties, a late first word, gaps after takes and tile enable stalls."""
        self.late = self.gap = 0
        self.stall = (STALL_NONE, 0, 0)
        kind, _, argument = self.duty.partition(":")
        self.duties = (100, 100, 100)
        try:
            if kind == "slow" and not argument:
                self.duties = (35, 60, 40)
            elif kind == "random" and not argument:
                self.duties = tuple(100 if rng.randrange(4) == 0 else rng.randint(10, 100)
                                    for _ in range(3))
            elif kind == "late":
                self.late = int(argument)
                if self.late < 3:
                    raise CaseError(f"{self.name}: a late first word needs 3 cycles or more")
            elif kind == "gap":
                self.gap = int(argument)
                if self.gap < 1:
                    raise CaseError(f"{self.name}: a gap needs 1 cycle or more")
            elif kind == "stall" and argument == "random":
                self.stall = (STALL_RANDOM, 0, 0)
            elif kind == "stall":
                offset, length = (int(part) for part in argument.split(":"))
                if offset < 0 or length < 1:
                    raise CaseError(f"{self.name}: bad stall {self.duty}")
                self.stall = (STALL_AFTER_TAKE, offset, length)
            elif self.duty != "full":
                raise CaseError(f"{self.name}: unknown duty {self.duty}")
        except ValueError:
            raise CaseError(f"{self.name}: unknown duty {self.duty}") from None

    @staticmethod
    def stream_words(rows, valid, words):
        return [(1 if w == words - 1 else 0) << 66 | (valid[w] & 3) << 64 |
                rows[2 * w + 1] << 32 | rows[2 * w] for w in range(words)]

    def model_stream(self, stream_words):
        values, valid = [], []
        for word in stream_words:
            for slot in range(2):
                values.append(word >> (32 * slot) & 0xFFFF_FFFF)
                valid.append(bool(word >> (64 + slot) & 1))
        return Stream(values, valid)

    def expect(self):
        port_value = self.model_stream(self.value_words)
        port_group = self.model_stream(self.group_words) if self.port1 else None
        config = [self.groups, self.word2, 0, 0, 0, 0, 0]
        result, _, failure = _aggregation(config, port_value, port_group)
        self.code = int(failure[1]) if failure else 0
        self.results = []
        if self.code == 0:
            if result is None:
                raise CaseError(f"{self.name}: the model gave no result")
            beats = [int.from_bytes(result[i:i + 8], "little") for i in range(0, len(result), 8)]
            self.results = [(1 if i == len(beats) - 1 else 0) << 66 | 3 << 64 | beat
                            for i, beat in enumerate(beats)]

    # Engine word 0 and the streams as wired, port 0 first
    def control(self):
        extremes = self.word2 & 3
        return self.control_noise | extremes << 2 | self.swap << 1 | int(self.port1)

    def ports(self):
        if self.swap:
            return self.group_words, self.value_words
        return self.value_words, self.group_words

    # -------------------------------------------------------------------------
    # Cycle rules of the one-value path
    # -------------------------------------------------------------------------
    def counted(self, row):
        word = row // 2
        value_ok = self.value_valid[word] >> (row % 2) & 1
        group_ok = self.group_valid[word] >> (row % 2) & 1 if self.port1 else 1
        return bool(value_ok and group_ok)

    def full_rate(self):
        """Streams never stalled and never late after the first word. A tile
        enable stall stops the whole bench, so the job sees no stalled cycle."""
        return self.duty == "full" or self.late or self.stall[0] != STALL_NONE

    def require_timed(self):
        if not self.full_rate() or self.mode not in ("normal", "normal/OK") or self.code != 0:
            raise CaseError(f"{self.name}: a timed case needs full duty and a normal end")

    def require_error_timed(self):
        mode = self.mode.partition("/")[0].partition("@")[0]
        if not self.full_rate() or mode not in ("normal", "mismatch") or not self.groups or \
                self.code not in (ErrorCode.GROUP_RANGE, ErrorCode.OVERFLOW, ErrorCode.STREAM_MISMATCH):
            raise CaseError(f"{self.name}: rule error needs a grouped job at full duty ending on "
                            f"GROUP_RANGE, OVERFLOW or STREAM_MISMATCH")

    def issues(self, row):
        """Whether a row issues on the one-value path."""
        if self.groups:
            return bool(self.group_valid[row // 2] >> (row % 2) & 1)
        return bool(self.word2 & 1) and self.counted(row)

    def schedule(self):
        """Take cycle of every word and issue cycle of every issued row, counted
        from the take of word 0 at a stream that is never stalled. No row is
        held, so a word takes one cycle per issued row and at least one."""
        takes, issued = [], {}
        take = 0
        for word in range(self.words):
            takes.append(take)
            rows = [row for row in (2 * word, 2 * word + 1) if self.issues(row)]
            for number, row in enumerate(rows):
                issued[row] = take + 1 + number
            # the next word goes in with the last row of this one, or at once
            take = issued[rows[-1]] if rows else take + 1
        return takes, issued

    def taken_words(self):
        """Words taken: all of them, or those before a last-flag mismatch."""
        return self.words - 1 if self.mode.startswith("mismatch") else self.words

    def error_row(self):
        """First row in stream order that ends a grouped job, with its code."""
        total = [0] * max(self.groups, 1)
        for row in range(2 * self.taken_words()):
            if not self.group_valid[row // 2] >> (row % 2) & 1:
                continue
            if self.id_rows[row] >= self.groups:
                return row, ErrorCode.GROUP_RANGE
            if self.counted(row):
                value = self.value_rows[row]
                total[self.id_rows[row]] += value - (value >> 31 << 32)
                if not -(1 << 47) <= total[self.id_rows[row]] < 1 << 47:
                    return row, ErrorCode.OVERFLOW
        return None, None

    def error_cycle(self):
        """A bad group id ends the job in its issue cycle, an overflow in the
        cycle of its row's table write, and a last-flag mismatch in the cycle
        in which the rows of the words before it are done."""
        row, code = self.error_row()
        takes, issued = self.schedule()
        if code is None and self.code == ErrorCode.STREAM_MISMATCH:
            # the shorter stream's last word is the one not taken
            taken = self.taken_words()
            if taken < 1:
                raise CaseError(f"{self.name}: no word is taken before the mismatch")
            return self.rows_done(takes[:taken], {r: c for r, c in issued.items() if r < 2 * taken})
        if row is None or code != self.code:
            raise CaseError(f"{self.name}: the error row gives code {code}, the model {self.code}")
        return issued[row] + (1 if code == ErrorCode.OVERFLOW else 0)

    def rows_done(self, takes, issued):
        done = takes[-1] + 1
        if issued:
            done = max(done, max(issued.values()) + 1)
        counted = [cycle for row, cycle in issued.items() if self.counted(row)]
        if counted:
            done = max(done, max(counted) + ROW_DONE)
        return done

    def clear_cycles(self):
        if self.groups:
            return self.groups
        return 1 if self.word2 & 1 else 0

    def issued_rows(self):
        return sum(self.issues(row) for row in range(2 * self.words))

    def done(self):
        """Cycle in which the rows and the two-value path of a job are both
        done, counted from the take of word 0, or None where the rules leave
        it open."""
        takes, issued = self.schedule()
        rows = None
        if issued:
            rows = max(issued.values()) + 1
            counted = [cycle for row, cycle in issued.items() if self.counted(row)]
            if counted:
                rows = max(rows, max(counted) + ROW_DONE)
        if self.groups:
            # no rule ties a grouped job's end to the take of its last word
            last_word = self.words - 1
            if not any(row // 2 == last_word for row in issued):
                return None
            return rows
        two_value = takes[-1] + TWO_VALUE_DONE
        return two_value if rows is None else max(rows, two_value)


# -----------------------------------------------------------------------------
# Timing relations
# -----------------------------------------------------------------------------

# Ungrouped jobs with minimum and maximum read entry 0 back in two cycles at
# the end. In the tile their clear of entry 0 falls before the first word
# arrives. Here the first word waits at start and is taken after the clear,
# so they are timed from that take, or from start where the first word
# arrives late. A grouped one reads out two more words per group.
READ_BACK_CYCLES, EXTRA_WORDS_PER_GROUP = 2, 2

# Rows are done at least this many cycles after the issue of the last counted
# row, and the two-value path this many after the take of the last word
ROW_DONE, TWO_VALUE_DONE = 3, 3


def same_streams(case, reference):
    return (case.value_words == reference.value_words and case.group_words == reference.group_words
            and case.groups == reference.groups and case.swap == reference.swap)


def done_difference(case, reference):
    for job in (case, reference):
        if job.done() is None:
            raise CaseError(f"{case.name}: no rule gives the end of {job.name}, a grouped job "
                            f"whose last word issues no row")
    return case.done() - reference.done()


def same_kind(case, reference, rule):
    if case.word2 & 1 != reference.word2 & 1 or case.groups != reference.groups:
        raise CaseError(f"{case.name}: rule {rule} needs the same kind of job")


def relation(case, reference, rule):
    """Expected cycles(case) - cycles(reference), and whether both are timed
    from start, from the take of their first word or only up to that take."""
    if rule == "error":
        # both end on a bad id, an overflow or a last-flag mismatch
        case.require_error_timed()
        reference.require_error_timed()
        if case.code != reference.code or case.groups != reference.groups or \
                case.late != reference.late:
            raise CaseError(f"{case.name}: rule error needs the same code, G and first word")
        return case.error_cycle() - reference.error_cycle(), BASE_START
    case.require_timed()
    reference.require_timed()
    if case.late != reference.late:
        raise CaseError(f"{case.name}: {reference.name} has another first word arrival")
    if rule == "clear":
        # no word is taken during the clear, G cycles or one for entry 0
        if case.late or reference.late:
            raise CaseError(f"{case.name}: rule clear needs the first word waiting at start")
        return case.clear_cycles() - reference.clear_cycles(), FIRST_TAKE_ONLY
    if rule == "stall":
        # the same job with the tile enable stalled, in enabled cycles
        if not same_streams(case, reference) or case.word2 != reference.word2 or \
                case.stall[0] == STALL_NONE or reference.stall[0] != STALL_NONE:
            raise CaseError(f"{case.name}: rule stall needs the same job, stalled and not")
        return 0, BASE_START
    if rule == "order":
        # other group ids, all below G, over the same slots
        same_kind(case, reference, rule)
        if not case.groups or case.words != reference.words or \
                case.value_valid != reference.value_valid or case.group_valid != reference.group_valid:
            raise CaseError(f"{case.name}: rule order needs a grouped job over the same slots")
        if done_difference(case, reference) != 0:
            raise CaseError(f"{case.name}: the take and done rules do not give equal cycles")
        return 0, BASE_START
    if rule == "rate":
        # one issued row per cycle on the one-value path
        same_kind(case, reference, rule)
        if not case.groups and not case.word2 & 1:
            raise CaseError(f"{case.name}: rule rate needs the one-value path")
        expected = case.issued_rows() - reference.issued_rows()
        if done_difference(case, reference) != expected:
            raise CaseError(f"{case.name}: the take and done rules give "
                            f"{done_difference(case, reference)}, not {expected}")
        return expected, BASE_START
    if rule in ("words", "rows"):
        # the same kind of job over other rows: longer, shorter or other slots
        if case.word2 & 1 != reference.word2 & 1 or case.groups != reference.groups:
            raise CaseError(f"{case.name}: rule {rule} needs the same kind of job")
        if rule == "rows" and case.words != reference.words:
            raise CaseError(f"{case.name}: rule rows needs the same word count")
        return done_difference(case, reference), BASE_START
    if rule == "extremes":
        # the same job with minimum and maximum requested
        if not same_streams(case, reference) or not case.word2 & 1 or reference.word2 & 1:
            raise CaseError(f"{case.name}: rule extremes needs the same streams, with and without")
        if case.groups:
            return done_difference(case, reference) + EXTRA_WORDS_PER_GROUP * case.groups, BASE_START
        expected = READ_BACK_CYCLES + done_difference(case, reference)
        rows = 2 * case.words
        if all(case.counted(row) for row in range(rows)) and expected != rows // 2 + 3:
            raise CaseError(f"{case.name}: {expected} cycles against n/2 + 3 = {rows // 2 + 3}")
        return expected, BASE_START if case.late else BASE_FIRST_TAKE
    raise CaseError(f"unknown timing rule {rule}")


# -----------------------------------------------------------------------------
# Case table
# -----------------------------------------------------------------------------

def random_cases(count, seed):
    rng = random.Random(f"random {seed}")
    cases = []
    for number in range(count):
        pick = rng.randrange(20)
        if pick < 6:
            groups = 0
        elif pick < 10:
            groups = rng.randint(1, 4)
        elif pick < 17:
            groups = rng.randint(5, 64)
        elif pick < 19:
            groups = rng.randint(65, 511)
        else:
            groups = 512
        word2 = rng.choice([0, 1, 1, 2, 3, 3])
        port1 = groups != 0 or rng.randrange(2)
        swap = port1 and rng.randrange(3) == 0
        words = rng.randint(1, 80)
        values = rng.choice(["random"] * 5 + ["corners", "sign", "equal", "ascending", "descending"])
        ids = rng.choice(["random", "random", "hot", "aab", "aba", "runs:6", "zero", "sparse"])
        valid = rng.choice(["random", "random", "all", "cycle16", "values"])
        pick = rng.randrange(40)
        if pick < 3:
            mode = f"abort@{rng.randrange(2 * words + 8 * groups + 8)}"
        elif pick < 5:
            mode = f"reset@{rng.randrange(2 * words + 8 * groups + 8)}"
        elif pick < 9 and groups:
            mode = f"range@{rng.randrange(words)}"
        elif pick < 12 and port1:
            mode = f"mismatch@{rng.choice([1, 2, 3, -1, -2, -3])}"
        else:
            mode = "normal"
        cases.append(Case(f"random_{seed}_{number}", groups, word2, int(port1), int(swap), words,
                          values, ids, valid, mode, "random", f"{seed}.{number}"))
    return cases


def read_table(path):
    cases, timing, release = [], [], {}
    previous = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        try:
            # an indented line carries more result words of the release line above
            if line[0].isspace() and previous is not None:
                release[previous][1].extend(int(word, 16) for word in fields)
                continue
            previous = None
            if fields[0] == "case" and len(fields) == 13:
                name, groups, word2, port1, swap, words = fields[1:7]
                cases.append(Case(name, int(groups), int(word2), int(port1), int(swap), int(words),
                                  *fields[7:13]))
            elif fields[0] == "random" and len(fields) == 3:
                cases += random_cases(int(fields[1]), fields[2])
            elif fields[0] == "timing" and len(fields) == 4:
                timing.append(tuple(fields[1:4]))
            elif fields[0] == "release" and len(fields) >= 3:
                release[fields[1]] = (int(fields[2]), [int(word, 16) for word in fields[3:]])
                previous = fields[1]
            else:
                raise CaseError(f"cannot parse: {line.strip()}")
        except (CaseError, ValueError) as problem:
            raise CaseError(f"{path}:{number}: {problem}") from None
    return cases, timing, release


# -----------------------------------------------------------------------------
# Vector files
# -----------------------------------------------------------------------------

def write_vectors(cases, timing, release, folder):
    index = {case.name: number for number, case in enumerate(cases)}
    if len(index) != len(cases):
        raise CaseError("case names are not unique")

    # Measured on release 1.0: the cycle count, and the result words where given
    relations = []
    for name, (cycles, words) in release.items():
        case = cases[index[name]]
        case.require_timed()
        if case.word2 & 1:
            raise CaseError(f"{name}: release 1.0 numbers need minimum and maximum off")
        if words:
            if len(words) != 2 * len(case.results):
                raise CaseError(f"{name}: {len(words)} release words, {2 * len(case.results)} expected")
            typed = [words[2 * i + 1] << 32 | words[2 * i] for i in range(len(case.results))]
            if typed != [result & (1 << 64) - 1 for result in case.results]:
                raise CaseError(f"{name}: the model differs from the release 1.0 results")
            case.results = [(result >> 64) << 64 | word for result, word in zip(case.results, typed)]
        relations.append((index[name], NO_REFERENCE, cycles, BASE_START))
    for name, reference, rule in timing:
        try:
            difference, base = relation(cases[index[name]], cases[index[reference]], rule)
        except KeyError as missing:
            raise CaseError(f"timing {name} {reference}: no case {missing}") from None
        relations.append((index[name], index[reference], difference, base))

    jobs, port0, port1, results = [], [], [], []
    for case in cases:
        words0, words1 = case.ports()
        if max(len(words0), len(words1)) > SOURCE_DEPTH:
            raise CaseError(f"{case.name}: longer than the source depth")
        name = case.name.rjust(NAME_BYTES, "\0").encode()
        record = [case.control(), case.groups, len(words0), len(words1), len(port0), len(port1),
                  len(case.results), len(results), case.code, case.mode_code, case.mode_cycle,
                  *case.duties, case.late, case.gap]
        record += list(struct.unpack(">8I", name))
        record += list(case.stall)
        record += [0] * (JOB_WORDS - len(record))
        jobs += record
        port0 += words0
        port1 += words1
        results += case.results

    if len(port0) > STREAM_DEPTH or len(port1) > STREAM_DEPTH or len(results) > RESULT_DEPTH \
            or len(relations) > TIMING_DEPTH:
        raise CaseError("the vectors exceed the bench memories")

    folder.mkdir(parents=True, exist_ok=True)
    hexes = {
        "jobs.hex":    [f"{word:08x}" for word in jobs],
        "port0.hex":   [f"{word:017x}" for word in port0],
        "port1.hex":   [f"{word:017x}" for word in port1],
        "results.hex": [f"{word:017x}" for word in results],
        "timing.hex":  [f"{field & 0xFFFF_FFFF:08x}" for entry in relations for field in entry],
        "counts.hex":  [f"{count:08x}" for count in
                        (len(cases), len(port0), len(port1), len(results), len(relations))],
    }
    for file_name, lines in hexes.items():
        # an empty memory file is padded with one unused word
        (folder / file_name).write_text("\n".join(lines or ["0"]) + "\n")
    return len(cases), len(relations)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", type=Path)
    parser.add_argument("folder", type=Path)
    arguments = parser.parse_args()
    try:
        cases, timing, release = read_table(arguments.table)
        jobs, relations = write_vectors(cases, timing, release, arguments.folder)
    except (CaseError, KeyError, OSError) as problem:
        print(f"aggregate_extremes_vectors: {problem}", file=sys.stderr)
        return 1
    print(f"{jobs} cases, {relations} timing relations in {arguments.folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
