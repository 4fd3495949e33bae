#!/usr/bin/env python3
# =============================================================================
# regex_vectors.py  Matcher bench vectors from the Python model
# =============================================================================

import argparse
import itertools
import random
import shlex
import struct
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from starboard import regex                               # noqa: E402

JOB_WORDS    = 12
NAME_BYTES   = 32
BLOCK_WORDS  = regex.BLOCK_WORDS
MAX_JOBS     = 64
AREA_BYTES   = 4096
AREA_DEPTH   = 65536
RESULT_DEPTH = 16384


class CaseError(Exception):
    pass


# -----------------------------------------------------------------------------
# Strings of a case
# -----------------------------------------------------------------------------

def expand(token):
    """Strings named by one token: all:ALPHABET:LONGEST, random:COUNT:ALPHABET:LONGEST:SEED,
    or the token itself."""
    kind, _, argument = token.partition(":")
    if kind == "all" and argument:
        alphabet, longest = argument.rsplit(":", 1)
        return [bytes(letters) for length in range(int(longest) + 1)
                for letters in itertools.product(alphabet.encode(), repeat=length)]
    if kind == "random" and argument:
        count, alphabet, longest, seed = argument.split(":")
        rng = random.Random(seed)
        return [bytes(rng.choice(alphabet.encode()) for _ in range(rng.randint(0, int(longest))))
                for _ in range(int(count))]
    return [token.encode("latin-1")]


class Case:
    def __init__(self, name, pattern, tokens):
        if len(name) > NAME_BYTES:
            raise CaseError(f"case name longer than {NAME_BYTES} characters: {name}")
        self.name = name
        self.pattern = pattern
        try:
            self.block = regex.compile(pattern)
        except regex.PatternError as problem:
            raise CaseError(f"{name}: {problem}") from None
        words = struct.unpack(f"<{BLOCK_WORDS}I", self.block)
        if words[0] >> 11 or any(words[3:8]):
            raise CaseError(f"{name}: block bits the bench cannot rebuild")
        self.words = list(words)
        self.strings = [text for token in tokens for text in expand(token)]
        if any(0 in text for text in self.strings):
            raise CaseError(f"{name}: a string holds a NUL")
        self.area = b"".join(text + b"\0" for text in self.strings)
        if len(self.area) > AREA_BYTES:
            raise CaseError(f"{name}: string area of {len(self.area)} bytes, at most {AREA_BYTES}")
        matcher = regex.Block(self.block)
        self.results = [matcher.result(text) for text in self.strings]


# -----------------------------------------------------------------------------
# Case table
# -----------------------------------------------------------------------------

def read_table(path):
    cases, expected = [], {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        try:
            fields = shlex.split(line, comments=True)
            if not fields:
                continue
            if fields[0] == "case" and len(fields) >= 4:
                cases.append(Case(fields[1], fields[2], fields[3:]))
            elif fields[0] == "results" and len(fields) >= 3:
                expected[fields[1]] = [int(word, 16) for word in fields[2:]]
            else:
                raise CaseError(f"cannot parse: {line.strip()}")
        except (CaseError, ValueError) as problem:
            raise CaseError(f"{path}:{number}: {problem}") from None

    # results given in the table are those of the interface, which the model must give too
    names = {case.name: case for case in cases}
    if len(names) != len(cases):
        raise CaseError("case names are not unique")
    for name, words in expected.items():
        if name not in names:
            raise CaseError(f"results for no case {name}")
        if names[name].results != words:
            model = " ".join(f"{word:08x}" for word in names[name].results)
            raise CaseError(f"{name}: the model gives {model}")
    return cases


# -----------------------------------------------------------------------------
# Vector files
# -----------------------------------------------------------------------------

def write_vectors(cases, folder):
    if not cases or len(cases) > MAX_JOBS:
        raise CaseError(f"{len(cases)} cases, 1 to {MAX_JOBS} expected")
    jobs, blocks, area, results = [], [], b"", []
    for case in cases:
        name = case.name.rjust(NAME_BYTES, "\0").encode()
        jobs += [len(area), len(case.area), len(results), len(case.strings)]
        jobs += list(struct.unpack(">8I", name))
        blocks += case.words
        area += case.area
        results += case.results
    if len(area) > AREA_DEPTH or len(results) > RESULT_DEPTH:
        raise CaseError("the vectors exceed the bench memories")

    folder.mkdir(parents=True, exist_ok=True)
    hexes = {
        "jobs.hex":    [f"{word:08x}" for word in jobs],
        "blocks.hex":  [f"{word:08x}" for word in blocks],
        "area.hex":    [f"{byte:02x}" for byte in area],
        "results.hex": [f"{word:08x}" for word in results],
        "counts.hex":  [f"{count:08x}" for count in (len(cases), len(area), len(results))],
    }
    for file_name, lines in hexes.items():
        # an empty memory file is padded with one unused word
        (folder / file_name).write_text("\n".join(lines or ["0"]) + "\n")
    return len(cases), len(results)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", type=Path)
    parser.add_argument("folder", type=Path)
    arguments = parser.parse_args()
    try:
        cases = read_table(arguments.table)
        count, strings = write_vectors(cases, arguments.folder)
    except (CaseError, OSError) as problem:
        print(f"regex_vectors: {problem}", file=sys.stderr)
        return 1
    print(f"{count} cases, {strings} strings in {arguments.folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
