# =============================================================================
# regex.py  Pattern compiler and position-set matcher
# =============================================================================

import re
import string as _string
import struct

MAX_POSITIONS = 32
BLOCK_WORDS = 296
BLOCK_BYTES = BLOCK_WORDS * 4
END_MASK = 0xFFFFFF

ALL_BYTES = (1 << 256) - 1
PUNCTUATION = frozenset(_string.punctuation.encode())
SPECIAL = frozenset(b".[]()|*+?^${}\\")
REPEATS = frozenset(b"*+?")


def _byte_set(values):
    mask = 0
    for value in values:
        mask |= 1 << value
    return mask


DIGIT = _byte_set(range(0x30, 0x3A))
WORD = DIGIT | _byte_set(range(0x41, 0x5B)) | _byte_set(range(0x61, 0x7B)) | 1 << 0x5F
SPACE = _byte_set(b" \t\n\r\x0b\x0c")
CLASS_ESCAPES = {
    ord("d"): DIGIT, ord("D"): ALL_BYTES ^ DIGIT,
    ord("w"): WORD, ord("W"): ALL_BYTES ^ WORD,
    ord("s"): SPACE, ord("S"): ALL_BYTES ^ SPACE,
}


class PatternError(ValueError):
    """Unsupported syntax or too many positions; position indexes the pattern."""

    def __init__(self, message, position):
        super().__init__(f"{message} at position {position}")
        self.message = message
        self.position = position


# =============================================================================
# Parser (Glushkov construction)
# =============================================================================

class Pattern:
    """Compiled pattern: one byte set per position and the position sets."""

    def __init__(self):
        self.classes = []
        self.follow = []
        self.first = 0
        self.final = 0
        self.nullable = False
        self.anchored_start = False
        self.anchored_end = False

    @property
    def positions(self):
        return len(self.classes)

    def to_bytes(self):
        word0 = (self.positions | self.anchored_start << 8 | self.anchored_end << 9
                 | self.nullable << 10)
        follow = self.follow + [0] * (MAX_POSITIONS - len(self.follow))
        table = [0] * 256
        for position, members in enumerate(self.classes):
            for byte in range(256):
                if members >> byte & 1:
                    table[byte] |= 1 << position
        words = [word0, self.first, self.final, 0, 0, 0, 0, 0] + follow + table
        return struct.pack(f"<{BLOCK_WORDS}I", *words)


class _Parser:
    def __init__(self, text):
        self.text = text
        self.index = 0
        self.end = len(text)
        self.pattern = Pattern()

    def fail(self, message, position=None):
        raise PatternError(message, self.index if position is None else position)

    def peek(self):
        return self.text[self.index] if self.index < self.end else None

    def parse(self):
        pattern = self.pattern
        if self.peek() == ord("^"):
            pattern.anchored_start = True
            self.index = 1
        if self.end > self.index and self.text[-1] == ord("$"):
            backslashes = len(self.text[:-1]) - len(self.text[:-1].rstrip(b"\\"))
            if backslashes % 2 == 0:
                pattern.anchored_end = True
                self.end -= 1

        nullable, first, last, bars = self.alternation()
        if self.index < self.end:
            self.fail(f"unbalanced {chr(self.text[self.index])!r}")
        if bars and (pattern.anchored_start or pattern.anchored_end):
            self.fail("an anchor applies to the whole pattern; group the alternation", bars[0])

        pattern.nullable = nullable
        pattern.first = first
        pattern.final = last
        return pattern

    def alternation(self):
        nullable, first, last = self.sequence()
        bars = []
        while self.peek() == ord("|"):
            bars.append(self.index)
            self.index += 1
            more = self.sequence()
            nullable = nullable or more[0]
            first |= more[1]
            last |= more[2]
        return nullable, first, last, bars

    def sequence(self):
        nullable, first, last = True, 0, 0
        while self.index < self.end and self.peek() not in (ord("|"), ord(")")):
            item_nullable, item_first, item_last = self.repeat()
            self.link(last, item_first)
            first |= item_first if nullable else 0
            last = item_last | (last if item_nullable else 0)
            nullable = nullable and item_nullable
        return nullable, first, last

    def repeat(self):
        nullable, first, last = self.atom()
        if self.peek() in REPEATS:
            operator = self.peek()
            self.index += 1
            if operator in (ord("*"), ord("+")):
                self.link(last, first)
            if operator in (ord("*"), ord("?")):
                nullable = True
            if self.peek() in REPEATS:
                self.fail("repeat of a repeat")
        return nullable, first, last

    def atom(self):
        character = self.peek()
        start = self.index
        if character in REPEATS:
            self.fail("nothing to repeat")
        if character == ord("("):
            self.index += 1
            nullable, first, last, _ = self.alternation()
            if self.peek() != ord(")"):
                self.fail("missing ')'", start)
            self.index += 1
            return nullable, first, last
        if character == ord("["):
            return self.position(self.bracket(), start)
        if character == ord("."):
            self.index += 1
            return self.position(ALL_BYTES, start)
        if character == ord("\\"):
            return self.position(self.escape()[0], start)
        if character in SPECIAL:
            self.fail(f"unsupported {chr(character)!r}")
        self.index += 1
        return self.position(1 << character, start)

    def escape(self):
        """Parse a backslash escape; returns (byte set, literal byte or None)."""
        start = self.index
        self.index += 1
        if self.index >= self.end:
            self.fail("pattern ends in '\\'", start)
        character = self.text[self.index]
        self.index += 1
        if character in CLASS_ESCAPES:
            return CLASS_ESCAPES[character], None
        if character in PUNCTUATION:
            return 1 << character, character
        self.fail(f"unsupported escape '\\{chr(character)}'", start)

    def bracket(self):
        start = self.index
        self.index += 1
        negate = self.peek() == ord("^")
        if negate:
            self.index += 1
        members = 0
        first_item = True
        while True:
            character = self.peek()
            if character is None or self.index >= self.end:
                self.fail("missing ']'", start)
            if character == ord("]"):
                if first_item:
                    self.fail("empty class")
                self.index += 1
                break
            if self.text[self.index:self.index + 2] in (b"&&", b"~~", b"||", b"--"):
                self.fail("doubled set operator in a class")
            if character == ord("["):
                self.fail("'[' in a class must be escaped")
            if character == ord("-") and not first_item and self.text[self.index + 1:self.index + 2] != b"]":
                self.fail("'-' must start a class, end it or join a range")

            low_set, low = self.class_item()
            if self.peek() == ord("-") and self.text[self.index + 1:self.index + 2] != b"]" \
                    and self.index + 1 < self.end:
                dash = self.index
                self.index += 1
                high_set, high = self.class_item()
                if low is None or high is None:
                    self.fail("a range needs single bytes at both ends", dash)
                if low > high:
                    self.fail("range out of order", dash)
                members |= _byte_set(range(low, high + 1))
            else:
                members |= low_set
            first_item = False
        if negate:
            members ^= ALL_BYTES
        return members

    def class_item(self):
        character = self.peek()
        if character == ord("\\"):
            return self.escape()
        self.index += 1
        return 1 << character, character

    def position(self, members, where):
        pattern = self.pattern
        if pattern.positions == MAX_POSITIONS:
            self.fail(f"more than {MAX_POSITIONS} positions", where)
        number = pattern.positions
        pattern.classes.append(members)
        pattern.follow.append(0)
        return False, 1 << number, 1 << number

    def link(self, sources, targets):
        follow = self.pattern.follow
        while sources:
            low = sources & -sources
            follow[low.bit_length() - 1] |= targets
            sources ^= low


def _pattern_bytes(pattern):
    if isinstance(pattern, str):
        try:
            return pattern.encode("ascii")
        except UnicodeEncodeError as error:
            raise PatternError("a text pattern must be ASCII; pass bytes", error.start) from None
    return bytes(pattern)


def parse(pattern):
    return _Parser(_pattern_bytes(pattern)).parse()


def compile(pattern):
    """Pattern block (1,184 bytes) for pattern, a bytes or ASCII str object."""
    return parse(pattern).to_bytes()


# =============================================================================
# Matcher
# =============================================================================

class Block:
    """A pattern block as the matcher reads it."""

    def __init__(self, block):
        if len(block) < BLOCK_BYTES:
            raise ValueError(f"a pattern block is {BLOCK_BYTES} bytes")
        words = struct.unpack_from(f"<{BLOCK_WORDS}I", block)
        self.positions = words[0] & 0xFF
        self.anchored_start = bool(words[0] >> 8 & 1)
        self.anchored_end = bool(words[0] >> 9 & 1)
        self.nullable = bool(words[0] >> 10 & 1)
        self.first = words[1]
        self.final = words[2]
        self.follow = words[8:40]
        self.table = words[40:296]
        self._successors = {}

    def successors(self, live):
        """Union of the follow sets of the live positions."""
        result = self._successors.get(live)
        if result is None:
            result = 0
            remaining = live
            while remaining:
                low = remaining & -remaining
                result |= self.follow[low.bit_length() - 1]
                remaining ^= low
            self._successors[live] = result
        return result

    def match(self, text):
        length = len(text)
        empty_match = self.nullable

        # an empty match at e = 0 is the earliest possible
        if empty_match and not self.anchored_end:
            return 1, 0

        live = 0
        table = self.table
        final = self.final
        for k, byte in enumerate(text):
            following = self.successors(live)
            if k == 0 or not self.anchored_start:
                following |= self.first
            live = following & table[byte]
            if live & final and (not self.anchored_end or k + 1 == length):
                return 1, (k + 1) & END_MASK

        # A nullable pattern anchored only at the end matches the empty
        # substring at e = length, so it matches every string.
        if self.anchored_end and empty_match and (length == 0 or not self.anchored_start):
            return 1, length & END_MASK
        return 0, 0

    def result(self, text):
        flag, end = self.match(text)
        return flag << 31 | end


def match(block, text):
    """(flag, end) of the matcher for one string (without its NUL)."""
    if not isinstance(block, Block):
        block = Block(block)
    return block.match(bytes(text))


# =============================================================================
# Reference on Python's re
# =============================================================================

def reference_match(pattern, text):
    """(flag, end) from Python's re: smallest e such that a match ends at or before e."""
    source = _pattern_bytes(pattern)
    parsed = _Parser(source).parse()
    body = source[1 if parsed.anchored_start else 0:len(source) - (1 if parsed.anchored_end else 0)]
    expression = (b"^" if parsed.anchored_start else b"") + b"(?:" + body + b")" \
        + (b"\\Z" if parsed.anchored_end else b"")
    compiled = re.compile(expression, re.DOTALL)
    text = bytes(text)
    candidates = [len(text)] if parsed.anchored_end else range(len(text) + 1)
    for end in candidates:
        if compiled.search(text, 0, end):
            return 1, end & END_MASK
    return 0, 0
