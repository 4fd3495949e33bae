#!/usr/bin/env python3
# =============================================================================
# simulation_log.py  Failure lines of a simulation log
# =============================================================================

import argparse
import re
import sys

# The RTL checks print ERROR, alone or after a unit name (BRIDGE ERROR), and
# the SRAM models print SRAM COLLISION for every collided read and again for
# a nonzero count at the end of the run. A cocotb message at level ERROR
# fails the run too.
FAILURE = re.compile(r"\bERROR\b|SRAM COLLISION|^%Error")

SHOWN = 20


def failure_lines(text, allowed=None):
    lines = [line for line in text.splitlines() if FAILURE.search(line)]
    if allowed is not None:
        lines = [line for line in lines if not allowed.search(line)]
    return lines


def check(path, required=(), allowed=None):
    """Failure lines of a log, and a problem for each required line that is missing.

    A log that cannot be read or is empty is a problem in itself.
    """
    try:
        with open(path, errors="replace") as log:
            text = log.read()
    except OSError as error:
        return [], [f"log not readable: {error}"]
    if not text.strip():
        return [], ["log is empty"]

    missing = []
    lines = text.splitlines()
    for prefix in required:
        if not any(line.startswith(prefix) for line in lines):
            missing.append(f"no line starting with '{prefix}'")
    return failure_lines(text, allowed), missing


def report(path, failures, missing, stream=sys.stdout):
    for line in failures[:SHOWN]:
        print(f"{path}: {line.strip()}", file=stream)
    if len(failures) > SHOWN:
        print(f"{path}: {len(failures) - SHOWN} more failure lines", file=stream)
    for problem in missing:
        print(f"{path}: {problem}", file=stream)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--require", action="append", default=[], metavar="PREFIX",
                        help="a line that must start with PREFIX")
    parser.add_argument("--allow", metavar="REGEX",
                        help="failure lines that the bench provokes on purpose")
    arguments = parser.parse_args()

    allowed = re.compile(arguments.allow) if arguments.allow else None
    failures, missing = check(arguments.log, arguments.require, allowed)
    if failures or missing:
        report(arguments.log, failures, missing)
        print(f"{arguments.log}: failed, {len(failures)} failure lines")
        sys.exit(1)


if __name__ == "__main__":
    main()
