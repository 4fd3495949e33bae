# =============================================================================
# reference.py  Job encoding and engine reference from the interface
# =============================================================================

import re
import struct

from starboard import Memory, execute
from starboard import regex as model_regex

WORD_MASK = 0xFFFFFFFF
ADDRESS_LIMIT = 1 << 26
INT32_MIN = -(1 << 31)
INT32_MAX = (1 << 31) - 1
SUM48_MIN = -(1 << 47)
SUM48_MAX = (1 << 47) - 1

# -----------------------------------------------------------------------------
# Codes
# -----------------------------------------------------------------------------

SELECTION, MULTIPLY_ADD, AGGREGATION, REGULAR_EXPRESSION = 1, 2, 3, 4
QUEUE_OF_KIND = {SELECTION: 0, MULTIPLY_ADD: 1, AGGREGATION: 2, REGULAR_EXPRESSION: 3}

OK = 0
BAD_OPCODE = 1
BAD_ARGUMENT = 2
ADDRESS_RANGE = 3
PATTERN_TOO_LARGE = 4
GROUP_RANGE = 5
OVERFLOW = 6
NO_PLACEMENT = 7
STREAM_MISMATCH = 8

TRUE, LT, LE, GT, GE, EQ, NE, RANGE = range(8)
OPERAND_A, OPERAND_B = 0, 1
COMBINE_AND, COMBINE_OR = 0, 1
OUTPUT_A, OUTPUT_B, OUTPUT_ROW_INDEX = 0, 1, 2

NONE = 0


def column(number):
    return 1 + number


def stage_output(number):
    return 8 + number


# -----------------------------------------------------------------------------
# Memory layout of a test job
# -----------------------------------------------------------------------------

ARGUMENT_ADDRESS = 0x0000_1000
STATUS_ADDRESS = 0x0000_2000
COLUMN_ADDRESSES = (0x0010_0000, 0x0020_0000, 0x0030_0000, 0x0040_0000)
OUTPUT_ADDRESS = 0x0080_0000
RESULT_ADDRESS = 0x0090_0000
PATTERN_ADDRESS = 0x00A0_0000
FILL = 0xA5


# -----------------------------------------------------------------------------
# Encoders
# -----------------------------------------------------------------------------

def pack(words):
    return struct.pack("<%dI" % len(words), *[word & WORD_MASK for word in words])


def unpack(data, signed=False):
    return list(struct.unpack("<%d%s" % (len(data) // 4, "i" if signed else "I"), data))


def signed32(value):
    value &= WORD_MASK
    return value - (1 << 32) if value & 0x8000_0000 else value


def descriptor(sequence, opcode, argument=ARGUMENT_ADDRESS, status=STATUS_ADDRESS, tag=0):
    return pack([sequence, opcode | tag << 16, argument, status, 0, 0, 0, 0])


def header(stage_count, rows=0, columns=COLUMN_ADDRESSES, output=OUTPUT_ADDRESS,
           result=RESULT_ADDRESS):
    addresses = list(columns) + [0] * (4 - len(columns))
    return pack([stage_count, output, result, rows] + addresses)


def stage(kind, source0, source1=NONE, config=()):
    words = list(config) + [0] * (7 - len(config))
    return pack([kind | source0 << 8 | source1 << 12] + words)


def selection_config(operator1=TRUE, operand1=OPERAND_A, constant1=0, high1=0,
                     operator2=TRUE, operand2=OPERAND_A, constant2=0, high2=0,
                     combine=COMBINE_AND, signed=1, output=OUTPUT_A):
    control = (operator1 | operand1 << 4 | operator2 << 8 | operand2 << 12
               | combine << 16 | signed << 17 | output << 20)
    return [control, constant1, high1, constant2, high2]


def multiply_add_config(a, b, c, shift):
    return [a, b, c, shift]


def aggregation_config(groups):
    return [groups]


def regex_config(length, clear=0, pattern=PATTERN_ADDRESS):
    return [pattern, length, clear]


def string_area(strings):
    return b"".join(bytes(text) + b"\0" for text in strings)


# -----------------------------------------------------------------------------
# Status word
# -----------------------------------------------------------------------------

class Status:
    def __init__(self, data):
        words = unpack(data)
        self.words = words
        self.done = words[0] & 1
        self.error = words[0] >> 8 & 0xFF
        self.word0_other = words[0] & ~0xFF01 & WORD_MASK
        self.sequence = words[1]
        self.rows_in = words[2]
        self.rows_out = words[3]
        self.tile_cycles = words[4]
        self.tag = words[5] & 0xFFFF
        self.word5_other = words[5] >> 16
        self.tail = words[6:8]

    def __repr__(self):
        return ("Status(done=%d error=%d sequence=%d rows_in=%d rows_out=%d tag=%d)"
                % (self.done, self.error, self.sequence, self.rows_in, self.rows_out, self.tag))


def check_status_layout(status):
    assert status.done == 1
    assert status.word0_other == 0
    assert status.word5_other == 0
    assert status.tail == [0, 0]


# -----------------------------------------------------------------------------
# Running one job
# -----------------------------------------------------------------------------

class Outcome:
    def __init__(self, memory, returned, status):
        self.memory = memory
        self.returned = returned
        self.status = status

    def output(self, rows, signed=False):
        return unpack(self.memory.read(OUTPUT_ADDRESS, 4 * rows), signed)


def run(stages, rows=0, columns=(), queue=None, opcode=None, strings=None, pattern=None,
        output_span=0, result_span=0, sequence=0x1234_5678, tag=0xBEEF, memory=None,
        stage_count=None, header_words=None, argument=ARGUMENT_ADDRESS, status=STATUS_ADDRESS):
    """Store a job, execute it and read back its status word.

    columns holds up to four value lists; strings, when given, is stored as
    the byte area of column 0. output_span and result_span bytes are filled
    with FILL before the run, so untouched bytes can be told apart."""
    memory = memory if memory is not None else Memory()
    for number, values in enumerate(columns):
        if values is not None:
            memory.write(COLUMN_ADDRESSES[number], pack(values))
    if strings is not None:
        memory.write(COLUMN_ADDRESSES[0], strings)
    if pattern is not None:
        memory.write(PATTERN_ADDRESS, pattern)
    if output_span:
        memory.write(OUTPUT_ADDRESS, bytes([FILL]) * output_span)
    if result_span:
        memory.write(RESULT_ADDRESS, bytes([FILL]) * result_span)
    count = len(stages) if stage_count is None else stage_count
    block = header_words if header_words is not None else header(count, rows)
    image = block + b"".join(stages)
    if argument < ADDRESS_LIMIT:
        memory.write(argument, image[:ADDRESS_LIMIT - argument])
    if status + 32 <= ADDRESS_LIMIT:
        memory.write(status, bytes([FILL]) * 32)

    if queue is None:
        queue = 4 if len(stages) != 1 else QUEUE_OF_KIND.get(stages[0][0], 4)
    if opcode is None:
        opcode = queue + 1
    returned = execute(memory, descriptor(sequence, opcode, argument, status, tag), queue)
    if status + 32 <= ADDRESS_LIMIT:
        return Outcome(memory, returned, Status(memory.read(status, 32)))
    return Outcome(memory, returned, None)


# -----------------------------------------------------------------------------
# Streams
# -----------------------------------------------------------------------------

class Stream:
    """Row slots, two per word; invalid slots carry None."""

    def __init__(self, slots):
        assert len(slots) % 2 == 0 and slots
        self.slots = slots

    @classmethod
    def from_column(cls, values):
        slots = [value & WORD_MASK for value in values]
        if len(slots) % 2 or not slots:
            slots.append(None)
        if len(slots) % 2:
            slots.append(None)
        return cls(slots)

    def words(self):
        return len(self.slots) // 2

    def valid(self):
        return [value for value in self.slots if value is not None]


class StreamMismatch(Exception):
    pass


class RowError(Exception):
    def __init__(self, code):
        super().__init__(code)
        self.code = code


def joined(first, second):
    if second is not None and first.words() != second.words():
        raise StreamMismatch()


def compare(operator, value, constant, high, signed):
    if signed:
        value, constant, high = signed32(value), signed32(constant), signed32(high)
    else:
        value, constant, high = value & WORD_MASK, constant & WORD_MASK, high & WORD_MASK
    return {
        TRUE: True,
        LT: value < constant,
        LE: value <= constant,
        GT: value > constant,
        GE: value >= constant,
        EQ: value == constant,
        NE: value != constant,
        RANGE: constant <= value <= high,
    }[operator]


def selection(config, port_a, port_b=None):
    joined(port_a, port_b)
    control, constant1, high1, constant2, high2 = (list(config) + [0] * 5)[:5]
    operator1, operand1 = control & 0xF, control >> 4 & 1
    operator2, operand2 = control >> 8 & 0xF, control >> 12 & 1
    combine, signed, output = control >> 16 & 1, control >> 17 & 1, control >> 20 & 3
    slots = []
    for index, value_a in enumerate(port_a.slots):
        value_b = port_b.slots[index] if port_b is not None else None
        if value_a is None or (port_b is not None and value_b is None):
            slots.append(None)
            continue
        operands = (value_a, value_b)
        first = compare(operator1, operands[operand1], constant1, high1, signed)
        second = compare(operator2, operands[operand2], constant2, high2, signed)
        keep = (first or second) if combine == COMBINE_OR else (first and second)
        if not keep:
            slots.append(None)
        else:
            slots.append((value_a, value_b, index)[output])
    return Stream(slots)


def multiply_add_value(a, b, c, shift, x, y):
    total = signed32(a) * signed32(x) + signed32(b) * signed32(y) + signed32(c)
    result = total >> shift
    return max(INT32_MIN, min(INT32_MAX, result)) & WORD_MASK


def multiply_add(config, port_x, port_y=None):
    joined(port_x, port_y)
    a, b, c, shift = (list(config) + [0] * 4)[:4]
    slots = []
    for index, x in enumerate(port_x.slots):
        y = port_y.slots[index] if port_y is not None else 0
        if x is None or y is None:
            slots.append(None)
        else:
            slots.append(multiply_add_value(a, b, c, shift, x, y))
    return Stream(slots)


def truncated_average(total, count):
    if count == 0:
        return 0
    quotient = abs(total) // count
    return quotient if total >= 0 else -quotient


def aggregation(groups, port_value, port_group=None):
    """Result block bytes and the count, or RowError / StreamMismatch."""
    joined(port_value, port_group)
    if groups == 0:
        count = total = 0
        for index, value in enumerate(port_value.slots):
            mask = port_group.slots[index] if port_group is not None else 0
            if value is not None and mask is not None:
                count += 1
                total += signed32(value)
        average = truncated_average(total, count)
        block = pack([count, 0, total & WORD_MASK, total >> 32 & WORD_MASK, average,
                      0, 0, 0])
        return block, count

    counts = [0] * groups
    sums = [0] * groups
    for index, value in enumerate(port_value.slots):
        group = port_group.slots[index]
        if group is None:
            continue
        if group >= groups:
            raise RowError(GROUP_RANGE)
        if value is None:
            continue
        counts[group] += 1
        sums[group] += signed32(value)
        if not SUM48_MIN <= sums[group] <= SUM48_MAX:
            raise RowError(OVERFLOW)
    words = []
    for group in range(groups):
        words += [counts[group], sums[group] & WORD_MASK, sums[group] >> 32,
                  truncated_average(sums[group], counts[group])]
    return pack(words), sum(counts)


# -----------------------------------------------------------------------------
# Regular expressions
# -----------------------------------------------------------------------------

def pattern_anchors(pattern):
    text = pattern if isinstance(pattern, bytes) else pattern.encode("ascii")
    start = text.startswith(b"^")
    body = text[1:] if start else text
    end = body.endswith(b"$") and not body.endswith(b"\\$")
    if end:
        body = body[:-1]
    return start, end, body


class EarliestEnd:
    """Match flag and smallest end position, by Python's re on bytes."""

    def __init__(self, pattern):
        self.start, self.end, body = pattern_anchors(pattern)
        self.expression = re.compile(b"(?:" + body + b")\\Z", re.DOTALL)

    def __call__(self, text):
        ends = [len(text)] if self.end else range(len(text) + 1)
        for end in ends:
            prefix = text[:end]
            found = (self.expression.match(prefix) if self.start
                     else self.expression.search(prefix))
            if found:
                return 1, end & 0xFF_FFFF
        return 0, 0


def regex_result(flag, end):
    return flag << 31 | end


def regex_stream(pattern, area, clear):
    """Results of a matcher stage over a string area, and the string count."""
    strings = area[:area.rfind(b"\0") + 1].split(b"\0")[:-1] if b"\0" in area else []
    matcher = EarliestEnd(pattern)
    slots = []
    for text in strings:
        flag, end = matcher(text)
        slots.append(regex_result(flag, end) if flag or not clear else None)
    if len(slots) % 2 or not slots:
        slots.append(None)
    if len(slots) % 2:
        slots.append(None)
    return Stream(slots), len(strings)


def compiled(pattern):
    return model_regex.compile(pattern)


# -----------------------------------------------------------------------------
# Whole jobs
# -----------------------------------------------------------------------------

def evaluate(specs, rows=0, columns=(), area=None, pattern=None):
    """Rows in and the last stage's outcome for a list of
    (kind, source0, source1, config) stages: a Stream, or for aggregation
    the result block and the count. Raises StreamMismatch or RowError."""
    outputs = []
    rows_in = rows

    def source(code):
        if code == NONE:
            return None
        if 1 <= code <= 4:
            return Stream.from_column(list(columns[code - 1])[:rows])
        return outputs[code - 8]

    for kind, source0, source1, config in specs:
        if kind == SELECTION:
            outputs.append(selection(config, source(source0), source(source1)))
        elif kind == MULTIPLY_ADD:
            outputs.append(multiply_add(config, source(source0), source(source1)))
        elif kind == AGGREGATION:
            outputs.append(aggregation(config[0], source(source0), source(source1)))
        else:
            stream, rows_in = regex_stream(pattern, area[:config[1]], config[2] & 1)
            outputs.append(stream)
    return rows_in, outputs[-1]


def encode(specs):
    return [stage(kind, source0, source1, config) for kind, source0, source1, config in specs]


def check_job(specs, rows=0, columns=(), area=None, pattern=None, tag=0x0042):
    """Run a job that must complete, and compare every byte it may write."""
    rows_in, final = evaluate(specs, rows, columns, area, pattern)
    aggregate = specs[-1][0] == AGGREGATION
    if aggregate:
        block, count = final
        values = None
    else:
        values = final.valid()
        count = len(values)
    outcome = run(encode(specs), rows=rows, columns=columns, strings=area,
                  pattern=compiled(pattern) if pattern is not None else None,
                  output_span=4 * count + 64, result_span=(len(block) if aggregate else 0) + 64,
                  tag=tag)
    status = outcome.status
    check_status_layout(status)
    assert (status.error, status.rows_in, status.rows_out) == (OK, rows_in, count)
    assert status.tag == tag and status.sequence == 0x1234_5678
    memory = outcome.memory
    if aggregate:
        assert memory.read(RESULT_ADDRESS, len(block)) == block
        assert memory.read(RESULT_ADDRESS + len(block), 64) == bytes([FILL]) * 64
        assert memory.read(OUTPUT_ADDRESS, 64) == bytes([FILL]) * 64
    else:
        assert memory.read(OUTPUT_ADDRESS, 4 * count) == pack(values)
        assert memory.read(OUTPUT_ADDRESS + 4 * count, 64) == bytes([FILL]) * 64
        assert memory.read(RESULT_ADDRESS, 64) == bytes([FILL]) * 64
    return outcome
