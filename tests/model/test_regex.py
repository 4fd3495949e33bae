# =============================================================================
# test_regex.py  Pattern compiler, block layout and matcher semantics
# =============================================================================

import itertools
import random
import string

import pytest

from reference import *
from starboard import regex as model_regex

BLOCK_BYTES = 1184
ALL = (1 << 256) - 1


# -----------------------------------------------------------------------------
# Block layout
# -----------------------------------------------------------------------------

class Block:
    def __init__(self, data):
        assert len(data) == BLOCK_BYTES
        words = unpack(data)
        self.words = words
        self.positions = words[0] & 0xFF
        self.anchored_start = words[0] >> 8 & 1
        self.anchored_end = words[0] >> 9 & 1
        self.nullable = words[0] >> 10 & 1
        self.word0_other = words[0] >> 11
        self.first = words[1]
        self.final = words[2]
        self.reserved = words[3:8]
        self.follow = words[8:40]
        self.classes = words[40:296]

    def members(self, position):
        """Bytes accepted by a position, as a 256-bit set."""
        return sum(1 << byte for byte in range(256) if self.classes[byte] >> position & 1)

    def match(self, text):
        """The matcher's recurrence over the block, written from the interface."""
        live = 0
        hit = None
        if self.nullable and not self.anchored_end:
            return 1, 0
        # With both anchors the empty match must start at 0 and end at the
        # string length, so it only counts for an empty string.
        empty_at_end = self.nullable and (not self.anchored_start or not text)
        for index, byte in enumerate(text):
            successors = 0
            for position in range(32):
                if live >> position & 1:
                    successors |= self.follow[position]
            if not (self.anchored_start and index > 0):
                successors |= self.first
            live = successors & self.classes[byte]
            if live & self.final:
                if not self.anchored_end or index + 1 == len(text):
                    hit = index + 1
                    break
        if hit is None and empty_at_end:
            hit = len(text)
        if hit is None:
            return 0, 0
        return 1, hit & 0xFF_FFFF


def byte_set(values):
    return sum(1 << byte for byte in values)


def bits(*positions):
    return sum(1 << position for position in positions)


def block_of(pattern):
    block = Block(model_regex.compile(pattern))
    assert block.word0_other == 0 and block.reserved == [0] * 5
    return block


def check_classes(block, classes):
    for position, members in enumerate(classes):
        assert block.members(position) == members, "position %d" % position
    for position in range(len(classes), 32):
        assert block.members(position) == 0
        assert block.follow[position] == 0


def test_layout_literal_pair():
    block = block_of("ab")
    assert (block.positions, block.anchored_start, block.anchored_end, block.nullable) == (2, 0, 0, 0)
    assert (block.first, block.final) == (bits(0), bits(1))
    assert block.follow[:2] == [bits(1), 0]
    check_classes(block, [byte_set(b"a"), byte_set(b"b")])
    assert block.classes[ord("a")] == bits(0) and block.classes[ord("b")] == bits(1)


def test_layout_anchors_and_star():
    block = block_of("^a*b$")
    assert (block.positions, block.anchored_start, block.anchored_end, block.nullable) == (2, 1, 1, 0)
    assert (block.first, block.final) == (bits(0, 1), bits(1))
    assert block.follow[:2] == [bits(0, 1), 0]
    check_classes(block, [byte_set(b"a"), byte_set(b"b")])


def test_layout_optional_group_and_dot():
    block = block_of("(a|b)?c.")
    assert (block.positions, block.nullable) == (4, 0)
    assert (block.first, block.final) == (bits(0, 1, 2), bits(3))
    assert block.follow[:4] == [bits(2), bits(2), bits(3), 0]
    check_classes(block, [byte_set(b"a"), byte_set(b"b"), byte_set(b"c"), ALL])
    assert block.classes[0] == bits(3) and block.classes[ord("c")] == bits(2, 3)


def test_layout_nullable():
    block = block_of("x*")
    assert (block.positions, block.nullable, block.first, block.final) == (1, 1, bits(0), bits(0))
    assert block.follow[0] == bits(0)


def test_layout_empty_pattern():
    block = block_of("")
    assert (block.positions, block.nullable, block.first, block.final) == (0, 1, 0, 0)
    assert block.classes == [0] * 256 and block.follow == [0] * 32
    assert model_regex.match(model_regex.compile(""), b"abc") == (1, 0)


def test_layout_negated_range_and_digit():
    block = block_of("[^a-c]\\d")
    assert (block.positions, block.first, block.final) == (2, bits(0), bits(1))
    assert block.follow[:2] == [bits(1), 0]
    check_classes(block, [ALL ^ byte_set(b"abc"), byte_set(b"0123456789")])


def test_layout_plus_alternation_and_escapes():
    block = block_of("\\.+|\\w")
    assert (block.first, block.final) == (bits(0, 1), bits(0, 1))
    assert block.follow[:2] == [bits(0), 0]
    word = byte_set(string.ascii_letters.encode() + string.digits.encode() + b"_")
    check_classes(block, [byte_set(b"."), word])


def test_layout_space_and_negated_escapes():
    block = block_of("\\s\\S\\D\\W")
    space = byte_set(b" \t\n\r\x0b\x0c")
    digit = byte_set(b"0123456789")
    word = byte_set(string.ascii_letters.encode() + string.digits.encode() + b"_")
    check_classes(block, [space, ALL ^ space, ALL ^ digit, ALL ^ word])
    assert block.follow[:4] == [bits(1), bits(2), bits(3), 0]


def test_layout_32_positions():
    block = block_of("a" * 31 + "[xy]")
    assert block.positions == 32
    assert block.final == bits(31)
    assert block.follow[30] == bits(31)
    assert block.classes[ord("x")] == bits(31)
    assert block.classes[ord("a")] == (1 << 31) - 1


def test_layout_bytes_pattern_with_high_bytes():
    block = block_of(b"\xe9+")
    check_classes(block, [byte_set(b"\xe9")])


# -----------------------------------------------------------------------------
# Compiler errors
# -----------------------------------------------------------------------------

REJECTED = [
    # pattern, positions that may be named
    ("a{2}", {1}), ("ab{1,}", {2}), ("(?:a)", {1}), ("a\\b", {1, 2}), ("\\1", {0, 1}),
    ("a^b", {1}), ("a$b", {1}), ("^a|b", {0, 2}), ("a|b$", {1, 3}), ("(a", {0, 2}),
    ("a)", {1}), ("[ab", {0, 3}), ("\\A", {0, 1}), ("a\\Z", {1, 2}), ("\\x41", {0, 1}),
]


@pytest.mark.parametrize("pattern, where", REJECTED)
def test_rejected_syntax(pattern, where):
    with pytest.raises(model_regex.PatternError) as caught:
        model_regex.compile(pattern)
    assert isinstance(caught.value, ValueError)
    assert caught.value.position in where
    assert str(caught.value.position) in str(caught.value)


def test_too_many_positions():
    model_regex.compile("a" * 32)
    model_regex.compile("(ab|cd)*" * 8)
    for pattern in ("a" * 33, "[ab]" * 33, "(ab|cd)*" * 8 + "e", "." * 40):
        with pytest.raises(model_regex.PatternError):
            model_regex.compile(pattern)


def test_non_ascii_text_pattern():
    with pytest.raises(model_regex.PatternError):
        model_regex.compile("caf\u00e9")


# -----------------------------------------------------------------------------
# Matcher semantics
# -----------------------------------------------------------------------------

HAND_CASES = [
    # pattern, text, flag, end
    ("b", b"abcb", 1, 2),
    ("bc|abcd", b"abcd", 1, 3),
    ("abcd|bc", b"abcd", 1, 3),
    ("^b", b"abcb", 0, 0),
    ("^a", b"abcb", 1, 1),
    ("b$", b"abcb", 1, 4),
    ("c$", b"abcb", 0, 0),
    ("x*", b"abc", 1, 0),
    ("x*$", b"abc", 1, 3),
    ("^x*$", b"abc", 0, 0),
    ("^x*$", b"", 1, 0),
    ("a+", b"", 0, 0),
    (".", b"\n", 1, 1),
    ("[^a]", b"aaa\n", 1, 4),
    ("\\d\\d", b"a1b22", 1, 5),
    ("(ab)+c", b"abababc", 1, 7),
    ("a?b", b"xxb", 1, 3),
    ("\\.", b"a.b", 1, 2),
    ("\\s", b"ab\x0bc", 1, 3),
    ("\\w+", b"!!_", 1, 3),
]


@pytest.mark.parametrize("pattern, text, flag, end", HAND_CASES)
def test_hand_match(pattern, text, flag, end):
    compiled_block = model_regex.compile(pattern)
    assert model_regex.match(compiled_block, text) == (flag, end)
    assert Block(compiled_block).match(text) == (flag, end)
    assert EarliestEnd(pattern)(text) == (flag, end)


# -----------------------------------------------------------------------------
# Nullable patterns with the end anchor
# -----------------------------------------------------------------------------

END_TEXTS = [b"", b"b", b"ab", b"ba", b"aa", b"xyz", b"a", b"bb", b"bab"]
STAR_A_END = [0x8000_0000, 0x8000_0001, 0x8000_0002, 0x8000_0002, 0x8000_0002, 0x8000_0003,
              0x8000_0001, 0x8000_0002, 0x8000_0003]


def test_star_class_at_end():
    block_bytes = model_regex.compile("[a]*$")
    block = Block(block_bytes)
    assert (block.positions, block.anchored_start, block.anchored_end, block.nullable) == (1, 0, 1, 1)
    assert (block.first, block.final, block.follow[0]) == (bits(0), bits(0), bits(0))
    check_classes(block, [byte_set(b"a")])
    reference = EarliestEnd("[a]*$")
    for text, result in zip(END_TEXTS, STAR_A_END):
        assert regex_result(*reference(text)) == result, text
        assert model_regex.Block(block_bytes).result(text) == result, text
        assert regex_result(*block.match(text)) == result, text


# Without the start anchor each of these matches every string at its length,
# and the two-anchor controls only where the whole string matches.
END_PATTERNS = [
    "[a]*$", "(a+.d)?$", "$", "(ab)*$", "a?$", "[^a]*$", "a*b*$", "(a|bc)*$", "(a?)+$",
    "^[a]*$", "^(a+.d)?$", "^(ab)*$", "^$", "^(a+.d)?", "(a+.d)?", "a+.d$",
]
END_ALPHABET = b"abdx"


def all_texts(longest):
    texts = [b""]
    for length in range(1, longest + 1):
        texts += [bytes(letters) for letters in itertools.product(END_ALPHABET, repeat=length)]
    return texts


@pytest.mark.parametrize("pattern", END_PATTERNS)
def test_end_anchored_nullable_against_reference(pattern):
    block_bytes = model_regex.compile(pattern)
    block = Block(block_bytes)
    reference = EarliestEnd(pattern)
    matched = 0
    for text in all_texts(5) + END_TEXTS:
        want = reference(text)
        assert model_regex.match(block_bytes, text) == want, text
        assert block.match(text) == want, text
        matched += want[0]
        if block.nullable and block.anchored_end and not block.anchored_start:
            assert want == (1, len(text))
    assert 0 < matched


# -----------------------------------------------------------------------------
# Generated patterns against Python's re
# -----------------------------------------------------------------------------

LITERALS = "abc1_ ."
TEXT_BYTES = b"abc1_ .\n9Z\x80"


class PatternGenerator:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.positions = 0

    def atom(self):
        choice = self.random.random()
        self.positions += 1
        if choice < 0.45:
            character = self.random.choice(LITERALS)
            return "\\." if character == "." else character
        if choice < 0.55:
            return "."
        if choice < 0.75:
            return self.random.choice(["[ab]", "[^a]", "[a-c]", "[^0-9a]", "[_.]", "[a-a1]"])
        return self.random.choice(["\\d", "\\w", "\\s", "\\D", "\\W", "\\S", "\\_", "\\+"])

    def repeat(self, text):
        choice = self.random.random()
        if choice < 0.6:
            return text
        return text + self.random.choice("*+?")

    def sequence(self, depth):
        parts = []
        for _ in range(self.random.randint(1, 3)):
            if depth < 2 and self.random.random() < 0.25 and self.positions < 24:
                parts.append(self.repeat("(" + "|".join(self.alternation(depth + 1)) + ")"))
            elif self.positions < 32:
                parts.append(self.repeat(self.atom()))
        return "".join(parts) or self.atom()

    def alternation(self, depth):
        branches = [self.sequence(depth)]
        while self.random.random() < 0.3 and self.positions < 28:
            branches.append(self.sequence(depth))
        return branches

    def pattern(self):
        self.positions = 33
        while self.positions > 32:
            self.positions = 0
            branches = self.alternation(0)
        body = "|".join(branches)

        # anchors only where no top-level bar follows or precedes them
        if len(branches) == 1:
            if self.random.random() < 0.2:
                body = "^" + body
            if self.random.random() < 0.2:
                body = body + "$"
        return body


def test_generated_patterns_against_re():
    generator = PatternGenerator(2024)
    texts = random.Random(99)
    pairs = 0
    matched = 0
    patterns = 0
    while pairs < 4000:
        pattern = generator.pattern()
        block_bytes = model_regex.compile(pattern)
        block = Block(block_bytes)
        assert block.positions == generator.positions, pattern
        expected = EarliestEnd(pattern)
        patterns += 1
        for _ in range(8):
            text = bytes(texts.choice(TEXT_BYTES) for _ in range(texts.randint(0, 12)))
            want = expected(text)
            assert model_regex.match(block_bytes, text) == want, (pattern, text)
            assert block.match(text) == want, (pattern, text)
            pairs += 1
            matched += want[0]
    assert patterns == 500
    assert 0.2 * pairs < matched < 0.9 * pairs
