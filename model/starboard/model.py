# =============================================================================
# model.py  Bit-exact model of job execution and dispatch order
# =============================================================================

import dataclasses
import struct
from array import array

from . import placement, regex
from . import registers as reg
from .jobs import (ADDRESS_LIMIT, ErrorCode, Kind, Operator, QUEUE_OPCODE, pack_words,
                   unpack_words)

WORD_MASK = 0xFFFFFFFF
INT32_MIN = -(1 << 31)
INT32_MAX = (1 << 31) - 1
SUM48_MIN = -(1 << 47)
SUM48_MAX = (1 << 47) - 1
MAX_GROUPS = 512
STATUS_BYTES = 32
UNGROUPED_RESULT_BYTES = 32
GROUP_RESULT_BYTES = 16
EXTREMES_GROUP_RESULT_BYTES = 32

ENGINE_TYPE = {Kind.SELECTION: "sel", Kind.MULTIPLY_ADD: "mad",
               Kind.AGGREGATION: "agg", Kind.REGULAR_EXPRESSION: "rex"}


# =============================================================================
# Status word
# =============================================================================

# word: mask of the bits that belong to a field
_FIELD_BITS = (0x0000FF01, WORD_MASK, WORD_MASK, WORD_MASK, WORD_MASK, 0x0000FFFF, 0, 0)


@dataclasses.dataclass
class StatusWord:
    done: int = 1
    error: int = 0
    sequence: int = 0
    rows_in: int = 0
    rows_out: int = 0
    tile_cycles: int = 0
    job_tag: int = 0
    unused_bits: int = 0

    @classmethod
    def from_bytes(cls, data):
        """Decode a 32-byte status word; bits outside every field go to unused_bits."""
        if len(data) != STATUS_BYTES:
            raise ValueError("a status word is 32 bytes")
        words = struct.unpack("<8I", data)
        unused = 0
        for number, (word, bits) in enumerate(zip(words, _FIELD_BITS)):
            unused |= (word & ~bits & WORD_MASK) << (32 * number)
        return cls(done=words[0] & 1, error=words[0] >> 8 & 0xFF, sequence=words[1],
                   rows_in=words[2], rows_out=words[3], tile_cycles=words[4],
                   job_tag=words[5] & 0xFFFF, unused_bits=unused)

    def to_bytes(self):
        words = [(self.done & 1) | (self.error & 0xFF) << 8, self.sequence & WORD_MASK,
                 self.rows_in & WORD_MASK, self.rows_out & WORD_MASK,
                 self.tile_cycles & WORD_MASK, self.job_tag & 0xFFFF, 0, 0]
        words = [word | (self.unused_bits >> (32 * n) & WORD_MASK) for n, word in enumerate(words)]
        return struct.pack("<8I", *words)

    def differences(self, other):
        """Fields that differ, tile_cycles excluded because the model cannot predict it."""
        return [field.name for field in dataclasses.fields(self)
                if field.name != "tile_cycles" and getattr(self, field.name) != getattr(other, field.name)]

    def compare(self, other):
        return not self.differences(other)


# =============================================================================
# Job outcome
# =============================================================================

@dataclasses.dataclass
class JobResult:
    """Everything the model knows about one job.

    status is None when the descriptor was dropped for a bad status address.
    writes lists the (address, length) areas the model wrote, status word last.
    unspecified lists areas the tile may have written before a run-time error.
    possible_errors holds every run-time code that can win the race to the
    dispatcher; status.error is the one at the earliest stream word.
    """
    status: StatusWord = None
    placement: object = None
    writes: list = dataclasses.field(default_factory=list)
    unspecified: list = dataclasses.field(default_factory=list)
    possible_errors: frozenset = frozenset()

    @property
    def dropped(self):
        return self.status is None


class _JobError(Exception):
    def __init__(self, code):
        super().__init__(code.name)
        self.code = code


def _beyond(address, length):
    return address + length > ADDRESS_LIMIT


def _aligned(address):
    return address & 31 == 0


def _signed(value):
    return value - ((value & 0x80000000) << 1)


def _signed_list(values):
    return array("i", array("I", values).tobytes()).tolist()


# =============================================================================
# Streams
# =============================================================================

class Stream:
    """Row slots of a stream, two per word; complete when its last word was sent."""

    def __init__(self, values, valid, complete=True):
        if len(values) % 2:
            values = values + [0]
            valid = valid + [False]
        if not values and complete:
            values, valid = [0, 0], [False, False]
        self.values = values
        self.valid = valid
        self.complete = complete

    @property
    def words(self):
        return len(self.values) // 2


def _join(inputs):
    """Words an engine can take from its inputs, whether it ends normally, and
    the word at which it finds STREAM_MISMATCH (or None)."""
    available = min(stream.words for stream in inputs)
    endings = [stream.words - 1 for stream in inputs if stream.complete]
    if not endings or min(endings) >= available:
        return available, False, None
    word = min(endings)
    if all(stream.complete and stream.words - 1 == word for stream in inputs):
        return word + 1, True, None
    return word, False, word


# =============================================================================
# Engines
# =============================================================================

def _predicate(operator, values, constant, high):
    if operator == Operator.TRUE:
        return None
    if operator == Operator.LT:
        return [v < constant for v in values]
    if operator == Operator.LE:
        return [v <= constant for v in values]
    if operator == Operator.GT:
        return [v > constant for v in values]
    if operator == Operator.GE:
        return [v >= constant for v in values]
    if operator == Operator.EQ:
        return [v == constant for v in values]
    if operator == Operator.NE:
        return [v != constant for v in values]
    return [constant <= v <= high for v in values]


def _selection(config, port_a, port_b):
    control = config[0]
    signed = control >> 17 & 1
    convert = _signed if signed else int
    inputs = [port_a] if port_b is None else [port_a, port_b]
    words, complete, mismatch = _join(inputs)
    slots = 2 * words

    operands = [port_a.values[:slots], port_b.values[:slots] if port_b else None]
    converted = [None, None]
    tests = []
    for shift, constant, high in ((0, config[1], config[2]), (8, config[3], config[4])):
        operator = control >> shift & 0xF
        operand = control >> (shift + 4) & 1
        if operator != Operator.TRUE and converted[operand] is None:
            converted[operand] = _signed_list(operands[operand]) if signed else operands[operand]
        tests.append(_predicate(operator, converted[operand], convert(constant), convert(high)))

    first, second = tests
    if control >> 16 & 1:
        passed = None if first is None or second is None else [p or q for p, q in zip(first, second)]
    elif first is None:
        passed = second
    elif second is None:
        passed = first
    else:
        passed = [p and q for p, q in zip(first, second)]

    valid = port_a.valid[:slots]
    if port_b is not None:
        valid = [p and q for p, q in zip(valid, port_b.valid[:slots])]
    if passed is not None:
        valid = [p and q for p, q in zip(valid, passed)]

    output = control >> 20 & 3
    if output == 0:
        values = operands[0]
    elif output == 1:
        values = operands[1]
    else:
        values = list(range(slots))
    return Stream(values, valid, complete), mismatch


def _multiply_add(config, port_x, port_y):
    a, b, c = (_signed(word) for word in config[:3])
    shift = config[3]
    inputs = [port_x] if port_y is None else [port_x, port_y]
    words, complete, mismatch = _join(inputs)
    slots = 2 * words

    xs = _signed_list(port_x.values[:slots])
    if port_y is None:
        sums = ((a * x + c) >> shift for x in xs)
        valid = port_x.valid[:slots]
    else:
        ys = _signed_list(port_y.values[:slots])
        sums = ((a * x + b * y + c) >> shift for x, y in zip(xs, ys))
        valid = [p and q for p, q in zip(port_x.valid[:slots], port_y.valid[:slots])]
    values = [(INT32_MAX if r > INT32_MAX else INT32_MIN if r < INT32_MIN else r) & WORD_MASK
              for r in sums]
    return Stream(values, valid, complete), mismatch


def _average(total, count):
    if count == 0:
        return 0
    quotient = abs(total) // count
    return -quotient if total < 0 else quotient


def _extremes(values, unsigned):
    """Minimum and maximum as 32-bit words, 0 and 0 for no value."""
    if not values:
        return 0, 0
    key = (lambda v: v & WORD_MASK) if unsigned else (lambda v: v)
    return min(values, key=key) & WORD_MASK, max(values, key=key) & WORD_MASK


def _aggregation(config, port_value, port_group):
    """Result bytes (None unless the stream ended normally), count, error (word, code)."""
    groups = config[0]
    extremes = bool(config[1] & 1)
    unsigned = bool(config[1] >> 1 & 1)
    inputs = [port_value] if port_group is None else [port_value, port_group]
    words, complete, mismatch = _join(inputs)
    slots = 2 * words
    values = port_value.values[:slots]
    valid = port_value.valid[:slots]
    group_valid = port_group.valid[:slots] if port_group is not None else None

    # ungrouped
    if groups == 0:
        if group_valid is not None:
            valid = [p and q for p, q in zip(valid, group_valid)]
        counted = [v for v, ok in zip(_signed_list(values), valid) if ok]
        count, total = len(counted), sum(counted)
        error = None if mismatch is None else (mismatch, ErrorCode.STREAM_MISMATCH)
        if not complete:
            return None, count, error
        minimum, maximum = _extremes(counted, unsigned) if extremes else (0, 0)
        result = struct.pack("<8I", count, 0, total & WORD_MASK, total >> 32 & WORD_MASK,
                             _average(total, count) & WORD_MASK, 0, minimum, maximum)
        return result, count, error

    # grouped, one row at a time in stream order
    ids = port_group.values[:slots]
    values = _signed_list(values)
    counts = [0] * groups
    sums = [0] * groups
    members = [[] for _ in range(groups)]
    for row in range(slots):
        if not group_valid[row]:
            continue
        group = ids[row]
        if group >= groups:
            return None, 0, (row // 2, ErrorCode.GROUP_RANGE)
        if valid[row]:
            total = sums[group] + values[row]
            if total < SUM48_MIN or total > SUM48_MAX:
                return None, 0, (row // 2, ErrorCode.OVERFLOW)
            sums[group] = total
            counts[group] += 1
            members[group].append(values[row])
    if mismatch is not None:
        return None, 0, (mismatch, ErrorCode.STREAM_MISMATCH)
    if not complete:
        return None, 0, None
    entries = []
    for g in range(groups):
        entry = struct.pack("<4I", counts[g], sums[g] & WORD_MASK, sums[g] >> 32 & WORD_MASK,
                            _average(sums[g], counts[g]) & WORD_MASK)
        if extremes:
            entry += struct.pack("<4I", 0, 0, *_extremes(members[g], unsigned))
        entries.append(entry)
    return b"".join(entries), sum(counts), None


def _regular_expression(block, area, clear):
    strings = area.split(b"\0")[:-1]
    results = [block.result(text) for text in strings]
    valid = [bool(r >> 31) for r in results] if clear else [True] * len(results)
    return Stream(results, valid), len(strings)


def _column(memory, address, rows):
    values = unpack_words(memory.read(address, 4 * rows))
    return Stream(values, [True] * rows)


# =============================================================================
# Argument loading and checks
# =============================================================================

class _Stage:
    def __init__(self, number, words):
        self.number = number
        self.kind = words[0] & 0xF
        self.sources = (words[0] >> 8 & 0xF, words[0] >> 12 & 0xF)
        self.config = words[1:8]

    def connected(self, port):
        return self.sources[port] != 0


def _is_column(source):
    return 1 <= source <= 4


def _is_stage(source):
    return 8 <= source <= 11


def _check_stages(stages, queue, header):
    """Raise BAD_ARGUMENT for any broken rule of the argument block."""
    last = len(stages) - 1
    takers = [0] * len(stages)
    used_columns = set()

    for stage in stages:
        kind = stage.kind
        if kind not in ENGINE_TYPE or (queue < 4 and kind != queue + 1):
            raise _JobError(ErrorCode.BAD_ARGUMENT)
        for source in stage.sources:
            if source == 0:
                continue
            if _is_column(source):
                used_columns.add(source - 1)
            elif _is_stage(source) and source - 8 < stage.number:
                takers[source - 8] += 1
            else:
                raise _JobError(ErrorCode.BAD_ARGUMENT)
        if not stage.connected(0):
            raise _JobError(ErrorCode.BAD_ARGUMENT)

        config = stage.config
        if kind == Kind.SELECTION:
            control = config[0]
            operators = (control & 0xF, control >> 8 & 0xF)
            uses_b = (control >> 4 & 1, control >> 12 & 1)
            output = control >> 20 & 3
            if max(operators) > Operator.RANGE or output == 3:
                raise _JobError(ErrorCode.BAD_ARGUMENT)
            if not stage.connected(1) and (any(uses_b) or output == 1):
                raise _JobError(ErrorCode.BAD_ARGUMENT)
        elif kind == Kind.MULTIPLY_ADD:
            if config[3] >> 6:
                raise _JobError(ErrorCode.BAD_ARGUMENT)
        elif kind == Kind.AGGREGATION:
            groups = config[0]
            if stage.number != last or groups > MAX_GROUPS:
                raise _JobError(ErrorCode.BAD_ARGUMENT)
            if groups and not stage.connected(1):
                raise _JobError(ErrorCode.BAD_ARGUMENT)
        else:
            if not _is_column(stage.sources[0]) or stage.connected(1):
                raise _JobError(ErrorCode.BAD_ARGUMENT)
            if not _aligned(config[0]):
                raise _JobError(ErrorCode.BAD_ARGUMENT)

    if any(count != 1 for count in takers[:last]):
        raise _JobError(ErrorCode.BAD_ARGUMENT)

    columns = header[4:8]
    if any(not _aligned(columns[k]) for k in used_columns):
        raise _JobError(ErrorCode.BAD_ARGUMENT)
    final_address = header[2] if stages[last].kind == Kind.AGGREGATION else header[1]
    if not _aligned(final_address):
        raise _JobError(ErrorCode.BAD_ARGUMENT)


def _row_bound(stages, stage, rows):
    """Most rows the stage's output stream can carry, for the output area check."""
    if stage.kind == Kind.REGULAR_EXPRESSION:
        return stage.config[1]
    source = stage.sources[0]
    if _is_column(source):
        return rows
    return _row_bound(stages, stages[source - 8], rows)


def _check_areas(stages, header):
    """Raise ADDRESS_RANGE for any area that reaches beyond 2^26."""
    rows = header[3]
    columns = header[4:8]
    for stage in stages:
        if stage.kind == Kind.REGULAR_EXPRESSION:
            if _beyond(columns[stage.sources[0] - 1], stage.config[1]):
                raise _JobError(ErrorCode.ADDRESS_RANGE)
            if _beyond(stage.config[0], regex.BLOCK_BYTES):
                raise _JobError(ErrorCode.ADDRESS_RANGE)
            continue
        for source in stage.sources:
            if _is_column(source) and _beyond(columns[source - 1], 4 * rows):
                raise _JobError(ErrorCode.ADDRESS_RANGE)

    final = stages[-1]
    if final.kind == Kind.AGGREGATION:
        groups = final.config[0]
        per_group = EXTREMES_GROUP_RESULT_BYTES if final.config[1] & 1 else GROUP_RESULT_BYTES
        size = per_group * groups if groups else UNGROUPED_RESULT_BYTES
        if _beyond(header[2], size):
            raise _JobError(ErrorCode.ADDRESS_RANGE)
    elif _beyond(header[1], 4 * _row_bound(stages, final, rows)):
        raise _JobError(ErrorCode.ADDRESS_RANGE)


def _load(memory, argument, queue):
    """Read and check the argument block; return header words, stages, pattern blocks."""
    if not _aligned(argument):
        raise _JobError(ErrorCode.BAD_ARGUMENT)
    if _beyond(argument, 32):
        raise _JobError(ErrorCode.ADDRESS_RANGE)
    header = struct.unpack("<8I", memory.read(argument, 32))

    count = header[0] & 7
    if not 1 <= count <= 4 or (queue < 4 and count != 1):
        raise _JobError(ErrorCode.BAD_ARGUMENT)
    if _beyond(argument, 32 * (1 + count)):
        raise _JobError(ErrorCode.ADDRESS_RANGE)
    stages = [_Stage(n, struct.unpack("<8I", memory.read(argument + 32 * (1 + n), 32)))
              for n in range(count)]

    _check_stages(stages, queue, header)
    _check_areas(stages, header)

    blocks = {}
    for stage in stages:
        if stage.kind == Kind.REGULAR_EXPRESSION:
            block = regex.Block(memory.read(stage.config[0], regex.BLOCK_BYTES))
            if block.positions > regex.MAX_POSITIONS:
                raise _JobError(ErrorCode.PATTERN_TOO_LARGE)
            blocks[stage.number] = block
    return header, stages, blocks


def _place(stages):
    shape = []
    for stage in stages:
        ports = placement.PORT_COUNT[ENGINE_TYPE[stage.kind]]
        sources = []
        for source in stage.sources[:ports]:
            if source == 0:
                sources.append(None)
            elif _is_column(source):
                sources.append(("column", source - 1))
            else:
                sources.append(("stage", source - 8))
        shape.append((ENGINE_TYPE[stage.kind], sources))
    return placement.place(shape)


# =============================================================================
# Job execution
# =============================================================================

def _evaluate(memory, header, stages, blocks):
    """Run the stages; return (rows in, output stream or result bytes, count, errors)."""
    rows = header[3]
    columns = header[4:8]
    outputs = []
    errors = []
    rows_in = rows
    result = None
    count = 0

    def port(stage, number):
        source = stage.sources[number]
        if source == 0:
            return None
        if _is_column(source):
            return _column(memory, columns[source - 1], rows)
        return outputs[source - 8]

    for stage in stages:
        kind = stage.kind
        if kind == Kind.REGULAR_EXPRESSION:
            area = memory.read(columns[stage.sources[0] - 1], stage.config[1])
            stream, strings = _regular_expression(blocks[stage.number], area, stage.config[2] & 1)
            if stage.number == 0:
                rows_in = strings
            outputs.append(stream)
            continue
        if kind == Kind.AGGREGATION:
            result, count, error = _aggregation(stage.config, port(stage, 0), port(stage, 1))
            outputs.append(None)
        else:
            engine = _selection if kind == Kind.SELECTION else _multiply_add
            stream, word = engine(stage.config, port(stage, 0), port(stage, 1))
            error = None if word is None else (word, ErrorCode.STREAM_MISMATCH)
            outputs.append(stream)
        if error is not None:
            errors.append((error[0], stage.number, error[1]))

    final = outputs[-1]
    return rows_in, final, result, count, errors


def run_job(memory, descriptor, queue):
    """Execute one fetched descriptor of the given queue against memory."""
    words = struct.unpack("<8I", bytes(descriptor))
    sequence, control, argument, status_address = words[:4]
    outcome = JobResult()
    if not _aligned(status_address) or _beyond(status_address, STATUS_BYTES):
        return outcome

    status = StatusWord(sequence=sequence, job_tag=control >> 16)
    outcome.status = status

    try:
        if QUEUE_OPCODE.get(queue) != control & 0xFF:
            raise _JobError(ErrorCode.BAD_OPCODE)
        header, stages, blocks = _load(memory, argument, queue)
        job_placement = _place(stages)
        if job_placement is None:
            raise _JobError(ErrorCode.NO_PLACEMENT)
        outcome.placement = job_placement
    except _JobError as error:
        status.error = error.code
        _write(memory, outcome, status_address, status.to_bytes())
        return outcome

    rows_in, final, result, count, errors = _evaluate(memory, header, stages, blocks)
    last = stages[-1]

    if errors:
        word, _, code = min(errors)
        status.error = code
        outcome.possible_errors = frozenset(code for _, _, code in errors)
        if last.kind != Kind.AGGREGATION:
            written = sum(final.valid)
            if written:
                outcome.unspecified.append((header[1], 4 * written))
    elif last.kind == Kind.AGGREGATION:
        status.rows_in = rows_in
        status.rows_out = count
        _write(memory, outcome, header[2], result)
    else:
        packed = [v for v, ok in zip(final.values, final.valid) if ok]
        status.rows_in = rows_in
        status.rows_out = len(packed)
        if packed:
            _write(memory, outcome, header[1], pack_words(packed))

    _write(memory, outcome, status_address, status.to_bytes())
    return outcome


def _write(memory, outcome, address, data):
    memory.write(address, data)
    outcome.writes.append((address, len(data)))


def execute(memory, descriptor, queue):
    """Execute one job; return its StatusWord, or None when the descriptor is dropped."""
    return run_job(memory, descriptor, queue).status


# =============================================================================
# Queue-level tile
# =============================================================================

@dataclasses.dataclass
class Queue:
    base: int = 0
    size: int = 0
    head: int = 0
    sequence: int = 0
    enable: bool = False
    written: int = 0b1111


class Tile:
    """Dispatch order of the tile: poll rounds, fetch, execute in fetch order.

    Cycles are not modelled. Every placed job completes before the next round,
    so run() returns status words in fetch order; the hardware may write them
    in another order when jobs overlap. The tile comes out of reset with HOLD
    set and every queue disabled, as the hardware does.
    """

    def __init__(self, memory, queues=None, hold=True):
        self.memory = memory
        self.reset()
        for number, queue in enumerate(queues or ()):
            self.queues[number] = Queue(**queue) if isinstance(queue, dict) else dataclasses.replace(queue)
        self.hold = hold

    def reset(self):
        self.queues = [Queue(written=0) for _ in range(reg.QUEUES)]
        self.hold = True
        self.poll_interval = 256
        self.jobs_done = 0
        self.jobs_failed = 0
        self.status_lost = 0
        self.results = []

    # ------------------------------------------------------------------------
    # registers
    # ------------------------------------------------------------------------

    def write_register(self, address, value):
        value &= WORD_MASK
        if address == reg.TILE_CONTROL:
            self.hold = bool(value & reg.HOLD)
        elif address == reg.POLL_INTERVAL:
            self.poll_interval = max(16, value & 0xFFFF)
        elif reg.QUEUE_REGISTERS <= address < reg.queue_register(reg.QUEUES, 0):
            number, offset = divmod(address - reg.QUEUE_REGISTERS, reg.QUEUE_STRIDE)
            queue = self.queues[number]
            if offset == reg.QUEUE_ENABLE:
                # Enable only takes once base, size, head and sequence have been
                # written since the tile reset, so a reset never replays old slots.
                queue.enable = bool(value & 1) and queue.written == 0b1111
                return
            if queue.enable:
                return
            queue.written |= {reg.QUEUE_BASE: 1, reg.QUEUE_SIZE: 2,
                              reg.QUEUE_HEAD: 4, reg.QUEUE_SEQ: 8}.get(offset, 0)
            if offset == reg.QUEUE_BASE:
                queue.base = value & ~31 & WORD_MASK
            elif offset == reg.QUEUE_SIZE:
                queue.size = min(value & 0xF, 12)
            elif offset == reg.QUEUE_HEAD:
                queue.head = value
            elif offset == reg.QUEUE_SEQ:
                queue.sequence = value

    def read_register(self, address):
        if address in (reg.CYCLE_COUNT, reg.TRACE_CONTROL, reg.TRACE_STATUS):
            raise NotImplementedError("cycles and trace are not modelled")
        simple = {
            reg.TILE_CONTROL: int(self.hold),
            reg.TILE_STATUS: 0,
            reg.POLL_INTERVAL: self.poll_interval,
            reg.JOBS_DONE: self.jobs_done,
            reg.JOBS_FAILED: self.jobs_failed,
            reg.STATUS_LOST: self.status_lost,
            reg.UNITS_BUSY: 0,
        }
        if address in simple:
            return simple[address] & WORD_MASK
        if reg.QUEUE_REGISTERS <= address < reg.queue_register(reg.QUEUES, 0):
            number, offset = divmod(address - reg.QUEUE_REGISTERS, reg.QUEUE_STRIDE)
            queue = self.queues[number]
            fields = {reg.QUEUE_BASE: queue.base, reg.QUEUE_SIZE: queue.size,
                      reg.QUEUE_HEAD: queue.head, reg.QUEUE_SEQ: queue.sequence,
                      reg.QUEUE_ENABLE: int(queue.enable)}
            return fields.get(offset, 0)
        return 0

    # ------------------------------------------------------------------------
    # dispatch
    # ------------------------------------------------------------------------

    def poll_round(self):
        """One round over queues 0 to 4; returns the (queue, descriptor) pairs fetched."""
        fetched = []
        if self.hold:
            return fetched
        for number, queue in enumerate(self.queues):
            if not queue.enable:
                continue
            slots = 1 << queue.size
            slot = (queue.base + 32 * (queue.head % slots)) % ADDRESS_LIMIT
            if self.memory.read_word(slot) != queue.sequence:
                continue
            fetched.append((number, self.memory.read(slot, 32)))
            queue.head = (queue.head + 1) % slots
            queue.sequence = (queue.sequence + 1) & WORD_MASK
        return fetched

    def run(self, rounds=None):
        """Poll and execute until a round fetches nothing; return the status words."""
        statuses = []
        count = 0
        while rounds is None or count < rounds:
            count += 1
            fetched = self.poll_round()
            if not fetched:
                break
            for number, descriptor in fetched:
                outcome = run_job(self.memory, descriptor, number)
                self.results.append(outcome)
                if outcome.dropped:
                    self.status_lost += 1
                    continue
                if outcome.status.error:
                    self.jobs_failed += 1
                else:
                    self.jobs_done += 1
                statuses.append(outcome.status)
        return statuses
