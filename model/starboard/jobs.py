# =============================================================================
# jobs.py  Descriptors, argument blocks and columns the host writes
# =============================================================================

import enum
import struct
import sys
from array import array

ADDRESS_LIMIT = 1 << 26
DESCRIPTOR_BYTES = 32
CONFIG_WORDS = 7


# =============================================================================
# Codes
# =============================================================================

class Opcode(enum.IntEnum):
    SELECTION = 1
    MULTIPLY_ADD = 2
    AGGREGATION = 3
    REGULAR_EXPRESSION = 4
    PIPELINE = 5


class Kind(enum.IntEnum):
    SELECTION = 1
    MULTIPLY_ADD = 2
    AGGREGATION = 3
    REGULAR_EXPRESSION = 4


class ErrorCode(enum.IntEnum):
    OK = 0
    BAD_OPCODE = 1
    BAD_ARGUMENT = 2
    ADDRESS_RANGE = 3
    PATTERN_TOO_LARGE = 4
    GROUP_RANGE = 5
    OVERFLOW = 6
    NO_PLACEMENT = 7
    STREAM_MISMATCH = 8


class Operator(enum.IntEnum):
    TRUE = 0
    LT = 1
    LE = 2
    GT = 3
    GE = 4
    EQ = 5
    NE = 6
    RANGE = 7


OPCODE_SELECTION = Opcode.SELECTION
OPCODE_MULTIPLY_ADD = Opcode.MULTIPLY_ADD
OPCODE_AGGREGATION = Opcode.AGGREGATION
OPCODE_REGULAR_EXPRESSION = Opcode.REGULAR_EXPRESSION
OPCODE_PIPELINE = Opcode.PIPELINE

KIND_SELECTION = Kind.SELECTION
KIND_MULTIPLY_ADD = Kind.MULTIPLY_ADD
KIND_AGGREGATION = Kind.AGGREGATION
KIND_REGULAR_EXPRESSION = Kind.REGULAR_EXPRESSION

OK = ErrorCode.OK
BAD_OPCODE = ErrorCode.BAD_OPCODE
BAD_ARGUMENT = ErrorCode.BAD_ARGUMENT
ADDRESS_RANGE = ErrorCode.ADDRESS_RANGE
PATTERN_TOO_LARGE = ErrorCode.PATTERN_TOO_LARGE
GROUP_RANGE = ErrorCode.GROUP_RANGE
OVERFLOW = ErrorCode.OVERFLOW
NO_PLACEMENT = ErrorCode.NO_PLACEMENT
STREAM_MISMATCH = ErrorCode.STREAM_MISMATCH

TRUE = Operator.TRUE
LT = Operator.LT
LE = Operator.LE
GT = Operator.GT
GE = Operator.GE
EQ = Operator.EQ
NE = Operator.NE
RANGE = Operator.RANGE

# queue q accepts opcode q + 1
QUEUE_OPCODE = {0: Opcode.SELECTION, 1: Opcode.MULTIPLY_ADD, 2: Opcode.AGGREGATION,
                3: Opcode.REGULAR_EXPRESSION, 4: Opcode.PIPELINE}

# source codes
SOURCE_NONE = 0
COLUMN_0, COLUMN_1, COLUMN_2, COLUMN_3 = 1, 2, 3, 4
STAGE_0, STAGE_1, STAGE_2, STAGE_3 = 8, 9, 10, 11


def column_source(column):
    if not 0 <= column <= 3:
        raise ValueError("column 0 to 3")
    return COLUMN_0 + column


def stage_source(stage):
    if not 0 <= stage <= 3:
        raise ValueError("stage 0 to 3")
    return STAGE_0 + stage


# selection fields
OPERAND_A = 0
OPERAND_B = 1
COMBINE_AND = 0
COMBINE_OR = 1
OUTPUT_A = 0
OUTPUT_B = 1
OUTPUT_ROW_INDEX = 2


# =============================================================================
# Columns
# =============================================================================

def pack_words(values):
    """Little-endian 32-bit words; negative values are stored two's complement."""
    words = array("I", (value & 0xFFFFFFFF for value in values))
    if sys.byteorder == "big":
        words.byteswap()
    return words.tobytes()


def unpack_words(data, signed=False):
    words = array("i" if signed else "I")
    words.frombytes(data)
    if sys.byteorder == "big":
        words.byteswap()
    return words.tolist()


class Column:
    """A dense column of 32-bit values at a 32-byte aligned address."""

    def __init__(self, address, values):
        self.address = address
        self.values = list(values)

    @property
    def rows(self):
        return len(self.values)

    def to_bytes(self):
        return pack_words(self.values)

    def store(self, memory):
        memory.write(self.address, self.to_bytes())


class StringColumn:
    """NUL-terminated strings packed back to back."""

    def __init__(self, address, strings):
        self.address = address
        self.strings = [s.encode() if isinstance(s, str) else bytes(s) for s in strings]
        for text in self.strings:
            if 0 in text:
                raise ValueError("a string may not hold a NUL byte")

    @property
    def count(self):
        return len(self.strings)

    @property
    def length(self):
        return sum(len(text) + 1 for text in self.strings)

    def to_bytes(self):
        return b"".join(text + b"\0" for text in self.strings)

    def store(self, memory):
        memory.write(self.address, self.to_bytes())


# =============================================================================
# Stage configurations (words 1 to 7 of a stage burst)
# =============================================================================

def _config(*words):
    words = [w & 0xFFFFFFFF for w in words]
    return tuple(words + [0] * (CONFIG_WORDS - len(words)))


def select_config(operator1=TRUE, operand1=OPERAND_A, constant1=0, high1=0,
                  operator2=TRUE, operand2=OPERAND_A, constant2=0, high2=0,
                  combine=COMBINE_AND, signed=True, output=OUTPUT_A):
    control = ((operator1 & 0xF) | (operand1 & 1) << 4
               | (operator2 & 0xF) << 8 | (operand2 & 1) << 12
               | (combine & 1) << 16 | int(bool(signed)) << 17 | (output & 3) << 20)
    return _config(control, constant1, high1, constant2, high2)


def multiply_add_config(a, b, c, shift):
    return _config(a, b, c, shift)


def aggregate_config(groups, extremes=False, unsigned=False):
    return _config(groups, int(bool(extremes)) | int(bool(unsigned)) << 1)


def regex_config(pattern_address, length, clear_non_matching=False):
    return _config(pattern_address, length, int(bool(clear_non_matching)))


# =============================================================================
# Stages, argument block and descriptor
# =============================================================================

class Stage:
    """One stage burst: engine kind, port sources and configuration words 1 to 7."""

    def __init__(self, kind, sources=(), config=()):
        if isinstance(sources, int):
            sources = (sources,)
        sources = tuple(sources) + (SOURCE_NONE,) * (2 - len(sources))
        if len(sources) != 2:
            raise ValueError("a stage has two ports")
        if isinstance(config, (bytes, bytearray)):
            config = struct.unpack(f"<{len(config) // 4}I", config)
        if len(config) > CONFIG_WORDS:
            raise ValueError("a configuration has at most 7 words")
        self.kind = kind
        self.sources = sources
        self.config = _config(*config)

    def to_bytes(self):
        word0 = (self.kind & 0xF) | (self.sources[0] & 0xF) << 8 | (self.sources[1] & 0xF) << 12
        return struct.pack("<8I", word0, *self.config)


def _address(item):
    return getattr(item, "address", item) & 0xFFFFFFFF


def build_argument_block(stages, row_count=0, columns=(), output_address=0,
                         result_address=0, stage_count=None):
    """Header burst and one burst per stage. columns holds up to four addresses or columns."""
    if len(columns) > 4:
        raise ValueError("at most four columns")
    column_words = [_address(c) for c in columns] + [0] * (4 - len(columns))
    count = len(stages) if stage_count is None else stage_count
    header = struct.pack("<8I", count & 7, _address(output_address), _address(result_address),
                         row_count & 0xFFFFFFFF, *column_words)
    return header + b"".join(stage.to_bytes() for stage in stages)


def build_descriptor(sequence, opcode, argument_address, status_address, job_tag=0):
    word1 = (opcode & 0xFF) | (job_tag & 0xFFFF) << 16
    return struct.pack("<8I", sequence & 0xFFFFFFFF, word1, argument_address & 0xFFFFFFFF,
                       status_address & 0xFFFFFFFF, 0, 0, 0, 0)
