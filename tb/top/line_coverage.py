#!/usr/bin/env python3
# =============================================================================
# line_coverage.py  Line coverage of one source tree from an lcov file
# =============================================================================

import argparse
import pathlib
import sys


def parse(path):
    """{source file: {line: count}} from verilator_coverage --write-info."""
    files = {}
    current = None
    for number, text in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if text.startswith("SF:"):
            current = files.setdefault(text[3:], {})
        elif text.startswith("DA:"):
            if current is None:
                raise ValueError(f"{path}:{number}: DA line outside a source record")
            line, count = text[3:].split(",")[:2]
            current[int(line)] = max(current.get(int(line), 0), int(count))
        elif text == "end_of_record":
            current = None
        elif text.split(":")[0] not in ("TN", "FN", "FNDA", "FNF", "FNH", "BRDA", "BRF", "BRH",
                                         "LF", "LH"):
            raise ValueError(f"{path}:{number}: unexpected line {text!r}")
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--info", required=True)
    parser.add_argument("--root", required=True, help="repository root")
    parser.add_argument("--under", required=True, help="folder counted, relative to the root")
    parser.add_argument("--minimum", type=float, help="percent below which the check fails")
    arguments = parser.parse_args()

    root = pathlib.Path(arguments.root).resolve()
    counted = {}
    for source, lines in parse(arguments.info).items():
        path = pathlib.Path(source)
        path = (path if path.is_absolute() else root / path).resolve()
        try:
            relative = path.relative_to(root)
        except ValueError:
            continue
        if str(relative).startswith(arguments.under):
            counted[str(relative)] = lines
    if not counted:
        print(f"line_coverage: no source under {arguments.under} in {arguments.info}")
        sys.exit(1)

    total_found = total_hit = 0
    rows = []
    for name, lines in sorted(counted.items()):
        found = len(lines)
        hit = sum(1 for count in lines.values() if count)
        total_found += found
        total_hit += hit
        rows.append((100.0 * hit / found if found else 100.0, name, hit, found))

    print(f"{'file':<52} {'hit':>6} {'lines':>6} {'%':>6}")
    for percent, name, hit, found in sorted(rows):
        print(f"{name:<52} {hit:6d} {found:6d} {percent:6.1f}")
    percent = 100.0 * total_hit / total_found
    print(f"{'total ' + arguments.under:<52} {total_hit:6d} {total_found:6d} {percent:6.1f}")
    if arguments.minimum is not None and percent < arguments.minimum:
        print(f"line_coverage: {percent:.1f}% is below {arguments.minimum:.0f}%")
        sys.exit(1)


if __name__ == "__main__":
    main()
