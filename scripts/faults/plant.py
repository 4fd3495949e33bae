#!/usr/bin/env python3
# ==============================================================================
# plant.py                 Planted faults: draw, follow and run
# ==============================================================================
"""Plant one-line faults in copies of the tree and require the checks to fail.

The fault table (tests/faults/faults.csv) is committed before any run. Each row
names a file, the original text of one line, an operator from the fixed list
below, the operator's site on that line, the mutated line and the check that
must fail. Rows are only ever added by a draw. A row whose line has moved is
found again by its text; a row whose text is gone stops the run until it is
moved with the relocate command. An equivalent fault stays in the table with
its reason and is not run, and another row is drawn. A row leaves the table only
when its mutant no longer builds or the logic of its line has been deleted.

commands:
  run              copy the tree per row, plant the fault, run its check
  draw             append rows drawn at random from the given files
  relocate         point a row at the current text of its line
  mark-equivalent  keep a row but stop running it, with the reason
  equivalence      Yosys equivalence check of a Verilog row, or with --miter
                   temporal induction on a gold and mutant miter
  operators        list the operators and the files that can be drawn
  stamp            hash of the tree, table and tools, for make

examples:
  plant.py run
  plant.py run --only F1 F4
  plant.py draw --seed 7 --count 2 rtl/tile/engines/sb_select_engine.v
  plant.py draw --seed 8 --since 276757b rtl/tile/control/sb_dispatcher.v
  plant.py relocate F3 --line 212
  plant.py mark-equivalent F2 --reason "reset value of a register never read"
  plant.py equivalence F1 --miter --when stage_last stage_valid

A row is a pass when its check exits non-zero for a reason other than a crash.
A check that exits 0 is MISSED. A line that cannot be found or changed is not
applied. A time-out, a missing tool or file, a Python traceback, a missing make
target, a signal, a mutant that does not build, or a check that fails on the
unchanged tree is an error. Every outcome other than caught fails the run.

The copies are made from the working tree, so a half-made edit in it could
fail a check and be counted as a catch. The run is therefore refused before any
copy is made when a file it would copy is modified, staged, deleted or untracked
against HEAD, or when the tree is not a git checkout. A copy that no longer
matches the commit found at the start (the tree changed during the run) makes
its row an error.

exit status:
  0  every active row caught
  1  a row not caught, an error or a table problem
  2  bad command line
  3  refused, the tree differs from HEAD or is not a git checkout
"""

import argparse
import concurrent.futures
import csv
import hashlib
import io
import json
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import tempfile
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
TABLE = "tests/faults/faults.csv"
WORK = "build/faults"
REFUSED = 3
IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA554"
FIELDS = ["id", "file", "line", "original", "operator", "site", "mutated", "check",
          "seed", "status", "note"]
TABLE_BANNER = [
    "# ==============================================================================",
    "# faults.csv               Planted faults and the checks that must catch them",
    "# ==============================================================================",
]

# ------------------------------------------------------------------------------
# Files that can be drawn and their checks
# ------------------------------------------------------------------------------

ENGINE_TEST = "make build/engines/sim/%s.pass"
FLOW_TEST = "make -k fpga-flow-test"

CHECKS = {
    "rtl/tile/engines/sb_select_engine.v":       ENGINE_TEST % "select",
    "rtl/tile/engines/sb_multiply_add_engine.v": ENGINE_TEST % "multiply_add",
    "rtl/tile/engines/sb_aggregate_engine.v":
        "make -k build/engines/sim/aggregate.pass build/engines/sim/aggregate_extremes.pass",
    "rtl/tile/engines/sb_regex_engine.v":        ENGINE_TEST % "regex",
    "rtl/tile/engines/sb_engine_join.v":
        "make -k build/engines/sim/select.pass build/engines/sim/multiply_add.pass "
        "build/engines/sim/aggregate.pass",
    "rtl/tile/fabric/sb_crossbar.v":             "make build/fabric/crossbar.pass",
    # Minimum and maximum reach the dispatcher only in the top-level cases
    "rtl/tile/control/sb_dispatcher.v":
        "make -k build/control/contract.pass build/top/ci.pass",
    "fpga/starboard.lpf":                        FLOW_TEST,
    "scripts/flow/synth.tcl":                    FLOW_TEST,
    "scripts/flow/gate_convert.py":              FLOW_TEST,
}

# Constraint and flow files, of which the table must hold at least one row
SETTINGS_FILES = ("fpga/starboard.lpf", "scripts/flow/synth.tcl", "scripts/flow/gate_convert.py")

# Library and include directories for the build step of a Verilog mutant
VERILOG_LIBRARIES = ("rtl/asic", "rtl/common")
VERILOG_INCLUDES = ("rtl/tile/fabric",)

# Output that shows a check crashed rather than failed
CRASH_MARKERS = [
    ("command not found",        re.compile(r"command not found|not found in PATH")),
    ("missing file",             re.compile(r"No such file or directory|can't open|cannot open")),
    ("missing make target",      re.compile(r"No rule to make target")),
    ("Python traceback",         re.compile(r"Traceback \(most recent call last\)")),
    ("killed by a signal",       re.compile(r"Segmentation fault|core dumped|\bKilled\b|Aborted")),
    ("no permission to execute", re.compile(r"Permission denied|cannot execute")),
]


# ------------------------------------------------------------------------------
# Verilog text
# ------------------------------------------------------------------------------

def verilog_code_masks(lines):
    """Each line with comments and strings blanked, so columns still match."""
    masked = []
    in_block = False
    for line in lines:
        out = []
        index = 0
        in_string = False
        while index < len(line):
            char = line[index]
            pair = line[index:index + 2]
            if in_block:
                if pair == "*/":
                    in_block = False
                    out.append("  ")
                    index += 2
                    continue
                out.append(" ")
            elif in_string:
                if char == "\\":
                    out.append("  ")
                    index += 2
                    continue
                if char == '"':
                    in_string = False
                out.append(" ")
            elif pair == "//":
                out.append(" " * (len(line) - index))
                break
            elif pair == "/*":
                in_block = True
                out.append("  ")
                index += 2
                continue
            elif char == '"':
                in_string = True
                out.append(" ")
            else:
                out.append(char)
            index += 1
        masked.append("".join(out)[:len(line)].ljust(len(line)))
    return masked


def paren_depths(code):
    depth = 0
    depths = []
    for char in code:
        if char == ")":
            depth -= 1
        depths.append(depth)
        if char == "(":
            depth += 1
    return depths


def if_conditions(code):
    """Spans (open, close) of the parentheses of every if condition on the line."""
    spans = []
    for match in re.finditer(r"\bif\s*\(", code):
        start = match.end() - 1
        depth = 0
        for index in range(start, len(code)):
            if code[index] == "(":
                depth += 1
            elif code[index] == ")":
                depth -= 1
                if depth == 0:
                    spans.append((start, index))
                    break
    return spans


DECLARATION = re.compile(r"^\s*(input|output|inout|wire|reg|integer|genvar|localparam|parameter"
                         r"|function)\b")
SIZED = re.compile(r"(\d+)\s*'\s*([sS]?)([dDhHbBoO])\s*([0-9a-fA-F_]+)\b")
DECIMAL = re.compile(r"(?<![\w.'$`])(\d+)(?![\w.'])")
BASES = {"d": 10, "h": 16, "b": 2, "o": 8}


def declaration_ranges(code):
    """Bracket spans of a declaration ahead of its initializer."""
    if not DECLARATION.match(code):
        return []
    limit = code.find("=")
    if limit < 0:
        limit = len(code)
    return [(match.start(), match.end()) for match in re.finditer(r"\[[^\]]*\]", code[:limit])]


def format_constant(value, base, digits, upper):
    if base == 10:
        text = str(value)
    else:
        text = {16: "%x", 8: "%o"}.get(base, None)
        text = text % value if text else bin(value)[2:]
        text = text.zfill(digits)
    return text.upper() if upper else text


def sites_verilog(operator, line, code):
    """(start, end, replacement) of every place the operator applies."""
    sites = []
    if operator == "eq-ne":
        for match in re.finditer(r"(?<![=!<>])(==|!=)(?!=)", code):
            sites.append((match.start(), match.end(), "!=" if match.group() == "==" else "=="))

    elif operator == "and-or":
        for match in re.finditer(r"&&|\|\|", code):
            sites.append((match.start(), match.end(), "||" if match.group() == "&&" else "&&"))
        for open_index, close_index in if_conditions(code):
            for index in range(open_index + 1, close_index):
                char = code[index]
                if char not in "&|":
                    continue
                before, after = code[index - 1], code[index + 1]
                if before in "&|~^" or after in "&|=":
                    continue
                sites.append((index, index + 1, "|" if char == "&" else "&"))

    elif operator == "invert-if":
        for open_index, close_index in if_conditions(code):
            condition = line[open_index:close_index + 1]
            sites.append((open_index, close_index + 1, "(!%s)" % condition))

    elif operator == "constant-plus-one":
        excluded = declaration_ranges(code)
        sized_spans = []
        for match in SIZED.finditer(code):
            sized_spans.append((match.start(), match.end()))
            if any(start <= match.start() < end for start, end in excluded):
                continue
            size = int(match.group(1))
            base = BASES[match.group(3).lower()]
            digits = match.group(4).replace("_", "")
            try:
                value = int(digits, base)
            except ValueError:
                continue
            if value + 1 >= 1 << size:
                continue
            upper = digits != digits.lower()
            replacement = "%s'%s%s%s" % (match.group(1), match.group(2), match.group(3),
                                         format_constant(value + 1, base, len(digits), upper))
            sites.append((match.start(), match.end(), replacement))
        for match in DECIMAL.finditer(code):
            position = match.start()
            if any(start <= position < end for start, end in excluded + sized_spans):
                continue
            if code[:position].rstrip().endswith("#") or "`" in code[:position]:
                continue
            sites.append((match.start(), match.end(), str(int(match.group()) + 1)))

    elif operator == "relational":
        depths = paren_depths(code)
        for match in re.finditer(r"<<<?|>>>?|<=|>=|->|=>|<|>", code):
            token = match.group()
            if token not in ("<", ">", "<=", ">="):
                continue
            if token == "<=" and depths[match.start()] <= 0:
                continue
            swapped = {"<": "<=", "<=": "<", ">": ">=", ">=": ">"}[token]
            sites.append((match.start(), match.end(), swapped))

    return sorted(sites)


# ------------------------------------------------------------------------------
# Constraint and flow text
# ------------------------------------------------------------------------------

_PIN_BANKS = None


def pin_banks():
    global _PIN_BANKS
    if _PIN_BANKS is None:
        with open(IODB) as handle:
            iodb = json.load(handle)
        metadata = {(item["row"], item["col"], item["pio"]): item["bank"]
                    for item in iodb["pio_metadata"]}
        _PIN_BANKS = {pin: metadata[(where["row"], where["col"], where["pio"])]
                      for pin, where in iodb["packages"][PACKAGE].items()}
    return _PIN_BANKS


def used_pins(lines):
    return {match.group(1) for line in lines
            for match in [re.search(r'\bSITE\s+"(\w+)"', line.split("#", 1)[0])] if match}


def sites_lpf(operator, line, all_lines):
    code = line.split("#", 1)[0]
    sites = []
    if operator == "io-type":
        for match in re.finditer(r"\bIO_TYPE=(\w+)", code):
            standard = match.group(1)
            other = "LVCMOS33" if standard != "LVCMOS33" else "LVCMOS25"
            sites.append((match.start(1), match.end(1), other))

    elif operator == "locate-pin":
        match = re.match(r'\s*LOCATE\s+COMP\s+"[^"]+"\s+SITE\s+"(\w+)"', code)
        if match:
            banks = pin_banks()
            pin = match.group(1)
            if pin in banks:
                taken = used_pins(all_lines)
                choices = sorted(other for other, bank in banks.items()
                                 if bank == banks[pin] and other not in taken)
                if choices:
                    sites.append((match.start(1), match.end(1), choices))

    elif operator == "frequency":
        match = re.match(r'\s*FREQUENCY\s+(?:PORT|NET)\s+"[^"]+"\s+([0-9.]+)\s+MHz', code)
        if match:
            sites.append((match.start(1), match.end(1), half_of(match.group(1))))
    return sites


def half_of(text):
    value = ("%.6f" % (float(text) / 2)).rstrip("0")
    if "." not in text:
        return value.rstrip(".")
    return value + "0" if value.endswith(".") else value


# Options of a Yosys command that take an argument
OPTIONS_WITH_ARGUMENT = {"-top", "-run", "-json", "-edif", "-blif", "-l", "-o", "-set", "-i",
                         "-p", "-s", "-seq"}


def sites_tcl(operator, line):
    stripped = line.strip()
    if not stripped or stripped.startswith("#") or stripped.endswith(("{", "\\")):
        return []
    is_yosys = re.match(r"\s*yosys\s", line) is not None
    is_setting = re.match(r"set\s", line) is not None
    sites = []
    if operator == "drop-setting" and (is_yosys or is_setting):
        sites.append((0, len(line), ""))
    elif operator == "alter-setting" and is_yosys:
        tokens = [(match.start(), match.end(), match.group())
                  for match in re.finditer(r"\S+", line)]
        for index, (start, end, token) in enumerate(tokens):
            if not re.match(r"-[a-z]", token):
                continue
            last = end
            if token in OPTIONS_WITH_ARGUMENT and index + 1 < len(tokens):
                last = tokens[index + 1][1]
            sites.append((start - 1, last, ""))
    return sites


def sites_python(operator, line):
    # Entries of a constant table: one "key": value, per line
    if operator == "drop-setting" and re.match(r'\s+"[^"]*":\s*\S.*,\s*$', line):
        return [(0, len(line), "")]
    return []


# ------------------------------------------------------------------------------
# Operators
# ------------------------------------------------------------------------------

OPERATORS = {
    ".v":   ["eq-ne", "and-or", "invert-if", "constant-plus-one", "relational"],
    ".lpf": ["io-type", "locate-pin", "frequency"],
    ".tcl": ["drop-setting", "alter-setting"],
    ".py":  ["drop-setting"],
}

OPERATOR_TEXT = {
    "eq-ne":             "swap == and !=",
    "and-or":            "swap && and ||, or & and | in an if condition",
    "invert-if":         "invert an if condition",
    "constant-plus-one": "replace a sized or decimal constant n by n+1",
    "relational":        "swap < and <=, or > and >=, never a non-blocking assignment",
    "io-type":           "change an IO_TYPE (LVCMOS33 and LVCMOS25 swap)",
    "locate-pin":        "move a LOCATE to a free pin of the same bank",
    "frequency":         "halve a FREQUENCY value",
    "drop-setting":      "drop a setting line (a Yosys command, a set, a table entry)",
    "alter-setting":     "remove one option of a Yosys command",
}


def kind_of(path):
    return os.path.splitext(path)[1]


def operator_sites(path, lines, number, operator, masks=None):
    """Sites of the operator on line number (1-based) of the file's lines."""
    line = lines[number - 1]
    kind = kind_of(path)
    if kind == ".v":
        masks = masks or verilog_code_masks(lines)
        return sites_verilog(operator, line, masks[number - 1])
    if kind == ".lpf":
        return sites_lpf(operator, line, lines)
    if kind == ".tcl":
        return sites_tcl(operator, line)
    if kind == ".py":
        return sites_python(operator, line)
    return []


def apply_site(line, site, choice=None):
    start, end, replacement = site
    if isinstance(replacement, list):
        replacement = choice
    return line[:start] + replacement + line[end:]


def normalize(text):
    return " ".join(text.split())


# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

def table_path(args):
    return os.path.join(ROOT, args.table)


def read_table(path):
    if not os.path.isfile(path):
        raise SystemExit("plant: no fault table %s" % path)
    with open(path, newline="") as handle:
        body = [line for line in handle if not line.startswith("#")]
    rows = list(csv.DictReader(body))
    if rows and list(rows[0].keys()) != FIELDS:
        raise SystemExit("plant: %s has columns %s, expected %s"
                         % (path, ",".join(rows[0].keys()), ",".join(FIELDS)))
    seen = set()
    for row in rows:
        if None in row or any(row[field] is None for field in FIELDS):
            raise SystemExit("plant: row %s of %s has the wrong number of fields"
                             % (row.get("id"), path))
        if row["id"] in seen:
            raise SystemExit("plant: row %s appears twice in %s" % (row["id"], path))
        seen.add(row["id"])
        if row["status"] not in ("active", "equivalent"):
            raise SystemExit("plant: row %s has status %r, expected active or equivalent"
                             % (row["id"], row["status"]))
        if row["status"] == "equivalent" and not row["note"].strip():
            raise SystemExit("plant: row %s is marked equivalent without a reason" % row["id"])
    return rows


def format_rows(rows):
    buffer = io.StringIO()
    writer = csv.DictWriter(buffer, fieldnames=FIELDS, lineterminator="\n")
    for row in rows:
        writer.writerow(row)
    return buffer.getvalue()


def append_rows(path, rows):
    if not os.path.exists(path):
        os.makedirs(os.path.dirname(path), exist_ok=True)
        with open(path, "w", newline="") as handle:
            handle.write("\n".join(TABLE_BANNER) + "\n" + ",".join(FIELDS) + "\n")
    with open(path, "a", newline="") as handle:
        handle.write(format_rows(rows))


def replace_row(path, row):
    """Rewrite one row in place; every other line of the file stays as it is."""
    with open(path, newline="") as handle:
        lines = handle.readlines()
    for index, line in enumerate(lines):
        if line.startswith("#") or line.startswith("id,"):
            continue
        parsed = next(csv.reader([line]))
        if parsed and parsed[0] == row["id"]:
            lines[index] = format_rows([row])
            break
    else:
        raise SystemExit("plant: row %s not found in %s" % (row["id"], path))
    with open(path, "w", newline="") as handle:
        handle.writelines(lines)


def find_row(rows, ident):
    for row in rows:
        if row["id"] == ident:
            return row
    raise SystemExit("plant: no row %s" % ident)


def row_consistent(row, root):
    """The stored mutated line must be the operator applied to the stored original."""
    path = os.path.join(root, row["file"])
    lines = read_lines(path)
    number = int(row["line"])
    context = list(lines)
    if 1 <= number <= len(context):
        context[number - 1] = row["original"]
    else:
        context.append(row["original"])
        number = len(context)
    sites = operator_sites(row["file"], context, number, row["operator"])
    site_index = int(row["site"])
    if site_index >= len(sites):
        return False
    site = sites[site_index]
    if isinstance(site[2], list):
        start, end = site[0], site[1]
        banks = pin_banks()
        original_pin = row["original"][start:end]
        tail = row["original"][end:]
        head = row["original"][:start]
        if not (row["mutated"].startswith(head) and row["mutated"].endswith(tail)):
            return False
        pin = row["mutated"][len(head):len(row["mutated"]) - len(tail)]
        return pin in banks and pin != original_pin and banks[pin] == banks[original_pin]
    return apply_site(row["original"], site) == row["mutated"]


# ------------------------------------------------------------------------------
# Tree copies
# ------------------------------------------------------------------------------

def read_lines(path):
    with open(path, newline="") as handle:
        return handle.read().split("\n")


def write_lines(path, lines):
    with open(path, "w", newline="") as handle:
        handle.write("\n".join(lines))


def tree_files(root):
    result = subprocess.run(["git", "-C", root, "ls-files", "-z", "--cached", "--others",
                             "--exclude-standard"], capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit("plant: git ls-files failed in %s: %s" % (root, result.stderr.strip()))
    files = []
    for name in sorted(set(result.stdout.split("\0"))):
        if not name or name == "build" or name.startswith("build/"):
            continue
        if os.path.lexists(os.path.join(root, name)):
            files.append(name)
    return files


def copy_tree(root, files, destination):
    if os.path.lexists(destination):
        shutil.rmtree(destination)
    for name in files:
        target = os.path.join(destination, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(os.path.join(root, name), target, follow_symlinks=False)


# Status never takes the index lock, so a run beside a commit in the same checkout
# cannot make that commit fail
def git_output(root, *arguments):
    result = subprocess.run(["git", "--no-optional-locks", "-C", root] + list(arguments),
                            capture_output=True)
    return result.returncode, result.stdout.decode(errors="surrogateescape"), \
        result.stderr.decode(errors="replace").strip()


def refuse(message):
    print("plant: refused, %s" % message, file=sys.stderr)
    raise SystemExit(REFUSED)


def committed_tree(root):
    """HEAD and the blob id of each of its files, refusing a tree that differs from it."""
    status, top, error = git_output(root, "rev-parse", "--show-toplevel")
    if status != 0:
        refuse("%s is not a git checkout (%s)" % (root, error))
    if os.path.realpath(top.strip()) != os.path.realpath(root):
        refuse("%s is not the top of a git checkout (that is %s)" % (root, top.strip()))
    status, commit, error = git_output(root, "rev-parse", "--verify", "HEAD^{commit}")
    if status != 0:
        refuse("%s has no commit to compare with (%s)" % (root, error))
    commit = commit.strip()

    # Modified, staged, deleted and untracked files that a copy would take
    status, text, error = git_output(root, "status", "--porcelain=v1", "-z", "--no-renames",
                                     "--untracked-files=all")
    if status != 0:
        refuse("git status failed in %s (%s)" % (root, error))
    changes = []
    for entry in text.split("\0"):
        code, name = entry[:2], entry[3:]
        if not name or name == "build" or name.startswith("build/"):
            continue
        if code == "??":
            kind = "untracked"
        elif "D" in code:
            kind = "deleted"
        elif code[1] != " ":
            kind = "modified"
        else:
            kind = "staged"
        changes.append("%s (%s)" % (name, kind))
    if changes:
        shown = ", ".join(changes[:5])
        if len(changes) > 5:
            shown += " and %d more" % (len(changes) - 5)
        refuse("%d file%s of the copies differ%s from HEAD %s: %s. Commit the change or run "
               "from a clean clone." % (len(changes), "" if len(changes) == 1 else "s",
                                        "" if len(changes) != 1 else "s", commit[:12], shown))

    status, text, error = git_output(root, "ls-tree", "-r", "-z", "--full-tree", commit)
    if status != 0:
        raise SystemExit("plant: git ls-tree %s failed (%s)" % (commit, error))
    blobs = {}
    for entry in text.split("\0"):
        if "\t" in entry:
            fields, name = entry.split("\t", 1)
            blobs[name] = fields.split()[2]
    status, form, error = git_output(root, "rev-parse", "--show-object-format")
    return {"commit": commit, "blobs": blobs, "hash": form.strip() if status == 0 else "sha1"}


def copy_committed(tree, files, destination):
    """Copy the tree, and name the copied files that are not as committed."""
    try:
        copy_tree(ROOT, files, destination)
    except OSError as error:
        return ["%s (%s)" % (os.path.relpath(error.filename or "?", ROOT), error.strerror)]
    changed = []
    for name in files:
        path = os.path.join(destination, name)
        if os.path.islink(path):
            data = os.readlink(path).encode(errors="surrogateescape")
        else:
            with open(path, "rb") as handle:
                data = handle.read()
        digest = hashlib.new(tree["hash"], b"blob %d\0" % len(data) + data).hexdigest()
        if tree["blobs"].get(name) != digest:
            changed.append(name)
    return changed


def changed_text(tree, changed):
    shown = ", ".join(changed[:5]) + (" and %d more" % (len(changed) - 5)
                                      if len(changed) > 5 else "")
    return "the tree changed during the run, %s not as in %s" % (shown, tree["commit"][:12])


def locate_line(row, lines):
    """Current 1-based line number of the row's original text, and a note."""
    wanted = normalize(row["original"])
    matches = [index + 1 for index, line in enumerate(lines) if normalize(line) == wanted]
    recorded = int(row["line"])
    if not matches:
        return None, ("row %s: the text of %s:%d is gone (%r); find the line it became and run "
                      "plant.py relocate %s --line <number>"
                      % (row["id"], row["file"], recorded, row["original"].strip(), row["id"]))
    best = min(matches, key=lambda number: (abs(number - recorded), number))
    note = ""
    if len(matches) > 1:
        note = ("row %s: the text appears on lines %s of %s, line %d is used"
                % (row["id"], ",".join(map(str, matches)), row["file"], best))
    elif best != recorded:
        note = "row %s: line %d has moved to %d" % (row["id"], recorded, best)
    return best, note


def mutated_for(row, current):
    if row["mutated"] == "":
        return ""
    if current == row["original"]:
        return row["mutated"]
    indent = current[:len(current) - len(current.lstrip())]
    return indent + row["mutated"].strip()


# ------------------------------------------------------------------------------
# Build step of a mutant
# ------------------------------------------------------------------------------

def build_command(path, root):
    kind = kind_of(path)
    if kind == ".v":
        folder = os.path.dirname(path) or "."
        command = ["iverilog", "-g2012", "-t", "null", "-I", folder, "-y", folder]
        for library in VERILOG_LIBRARIES:
            if os.path.isdir(os.path.join(root, library)):
                command += ["-y", library]
        for include in VERILOG_INCLUDES:
            command += ["-I", include]
        return command + [path]
    if kind == ".py":
        return [sys.executable, "-c", "import ast, sys; ast.parse(open(sys.argv[1]).read())", path]
    if kind == ".tcl":
        return ["tclsh"]
    return None


def builds(path, root):
    command = build_command(path, root)
    if command is None:
        return True, ""
    if command == ["tclsh"]:
        script = "exit [expr {[info complete [read [open {%s}]]] ? 0 : 1}]" % path
        result = subprocess.run(["tclsh"], input=script, cwd=root, capture_output=True, text=True)
    else:
        result = subprocess.run(command, cwd=root, capture_output=True, text=True)
    return result.returncode == 0, (result.stdout + result.stderr).strip()


# ------------------------------------------------------------------------------
# Check execution
# ------------------------------------------------------------------------------

def check_environment():
    environment = dict(os.environ)
    for name in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES"):
        environment.pop(name, None)
    environment["TMPDIR"] = "/tmp"
    return environment


def run_check(command, directory, log_path, timeout):
    """Exit status (None on time-out), output and seconds of one check."""
    started = time.monotonic()
    with open(log_path, "w") as log:
        log.write("$ cd %s && %s\n" % (directory, command))
        log.flush()
        process = subprocess.Popen(command, shell=True, cwd=directory, stdout=log,
                                   stderr=subprocess.STDOUT, env=check_environment(),
                                   start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = None
    with open(log_path, errors="replace") as log:
        output = log.read()
    return status, output, time.monotonic() - started


def anonymous(output, directory):
    """Output with the copy's own path taken out, so two copies compare."""
    for path in (os.path.realpath(directory), directory):
        output = output.replace(path, "<copy>")
    return output


def crash_reason(status, output, directory, baseline):
    if status is not None and (status < 0 or status in (126, 127) or status >= 128):
        return "exit status %d" % status
    known = set(anonymous(baseline["output"], baseline["directory"]).splitlines())
    lines = anonymous(output, directory).splitlines()
    for index, line in enumerate(lines):
        if line in known:
            continue
        for reason, pattern in CRASH_MARKERS:
            if not pattern.search(line):
                continue
            # A traceback is named by its exception line
            if reason == "Python traceback":
                line = next((later for later in lines[index + 1:]
                             if re.match(r"[A-Za-z_.]+(Error|Exception|Exit)\b", later)), line)
            return "%s: %s" % (reason, line.strip()[:160])
    return None


def failed_targets(output):
    return [match.group(1) for match in
            re.finditer(r"^make(?:\[\d+\])?: \*\*\* \[[^\]]*?:\d+: ([^\]]+)\] Error", output,
                        re.MULTILINE)]


def run_baseline(command, index, tree, files, work, timeout):
    directory = os.path.join(work, "baseline%d" % index)
    changed = copy_committed(tree, files, directory)
    if changed:
        return {"command": command, "directory": directory, "status": None, "output": "",
                "seconds": 0.0, "changed": changed_text(tree, changed)}
    status, output, seconds = run_check(command, directory, directory + ".log", timeout)
    return {"command": command, "directory": directory, "status": status, "output": output,
            "seconds": seconds, "changed": ""}


def run_row(row, tree, files, work, timeout, baseline):
    ident = row["id"]
    result = {"id": ident, "file": row["file"], "line": row["line"], "operator": row["operator"],
              "notes": [], "seconds": 0.0}
    directory = os.path.join(work, ident)
    changed = copy_committed(tree, files, directory)
    if changed:
        result.update(outcome="error", reason=changed_text(tree, changed))
        return result
    path = os.path.join(directory, row["file"])

    # Find the line
    if not os.path.isfile(path):
        result.update(outcome="not applied", reason="%s is not in the tree" % row["file"])
        return result
    lines = read_lines(path)
    number, note = locate_line(row, lines)
    if number is None:
        result.update(outcome="not applied", reason=note)
        return result
    if note:
        result["notes"].append(note)
    result["line"] = str(number)

    # Plant and verify one changed line
    before = list(lines)
    lines[number - 1] = mutated_for(row, before[number - 1])
    write_lines(path, lines)
    after = read_lines(path)
    changed = [index for index in range(max(len(before), len(after)))
               if index >= len(before) or index >= len(after) or before[index] != after[index]]
    if len(after) != len(before) or changed != [number - 1]:
        result.update(outcome="not applied",
                      reason="%d lines differ after planting, expected exactly one" % len(changed))
        return result

    # Build
    ok, message = builds(row["file"], directory)
    if not ok:
        last = message.splitlines()[-1][:160] if message else "no message"
        result.update(outcome="error", reason="the mutant does not build, so the row must leave "
                      "the table (%s)" % last)
        return result

    # Check
    if baseline is None or baseline["status"] != 0:
        if baseline is None:
            reason = "the check has no baseline run"
        elif baseline["changed"]:
            reason = "the baseline was not run, " + baseline["changed"]
        else:
            reason = "the check fails on the unchanged tree (%s.log)" \
                % os.path.relpath(baseline["directory"], ROOT)
        result.update(outcome="error", reason=reason)
        return result
    log_path = directory + ".log"
    status, output, seconds = run_check(row["check"], directory, log_path, timeout)
    result["seconds"] = seconds
    result["log"] = log_path
    if status is None:
        result.update(outcome="error", reason="time-out after %d s" % timeout)
        return result
    crash = crash_reason(status, output, directory, baseline)
    if status == 0:
        result.update(outcome="MISSED", reason="the check passed with the fault planted")
    elif crash:
        result.update(outcome="error", reason="the check crashed (%s)" % crash)
    else:
        targets = failed_targets(output)
        result.update(outcome="caught", reason="exit status %d" % status +
                      (", failed %s" % " ".join(targets) if targets else ""))
    return result


def command_run(args):
    tree = committed_tree(ROOT)
    rows = read_table(table_path(args))
    if args.only:
        unknown = set(args.only) - {row["id"] for row in rows}
        if unknown:
            raise SystemExit("plant: no rows %s" % ", ".join(sorted(unknown)))
        rows = [row for row in rows if row["id"] in args.only]
    active = [row for row in rows if row["status"] == "active"]
    problems = []

    # Table rules
    if not args.only:
        if len(active) < 3:
            problems.append("the table has %d active rows, at least 3 are required" % len(active))
        if not any(row["file"] in SETTINGS_FILES for row in active):
            problems.append("the table has no active row in a constraint or flow file")
    for row in active:
        try:
            consistent = row_consistent(row, ROOT)
        except (OSError, ValueError, KeyError) as error:
            consistent = False
            problems.append("row %s cannot be checked: %s" % (row["id"], error))
        if not consistent:
            problems.append("row %s: its mutated line is not operator %s at site %s of its "
                            "original line" % (row["id"], row["operator"], row["site"]))

    work = os.path.join(ROOT, args.work)
    os.makedirs(work, exist_ok=True)
    files = tree_files(ROOT)

    # Each check once on the unchanged tree
    commands = sorted({row["check"] for row in active})
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_baseline, command, index, tree, files, work, args.timeout)
                   for index, command in enumerate(commands)]
        baselines = {future.result()["command"]: future.result() for future in futures}
    for command, baseline in sorted(baselines.items()):
        state = ("pass" if baseline["status"] == 0 else "not run" if baseline["changed"]
                 else "time-out" if baseline["status"] is None
                 else "FAIL (exit %d)" % baseline["status"])
        print("baseline %-72s %s in %.0f s" % (command, state, baseline["seconds"]))
        if baseline["changed"]:
            print("  " + baseline["changed"])

    # Rows
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {row["id"]: pool.submit(run_row, row, tree, files, work, args.timeout,
                                          baselines.get(row["check"]))
                   for row in active}
        passed = failed = 0
        summary = []
        for row in rows:
            if row["status"] != "active":
                print("fault %s %s:%s %s: equivalent, not run" % (row["id"], row["file"],
                                                                 row["line"], row["operator"]))
                continue
            result = futures[row["id"]].result()
            for note in result["notes"]:
                print("  " + note)
            print("fault %s %s:%s %s: %s" % (result["id"], result["file"], result["line"],
                                            result["operator"], result["outcome"]))
            print("  " + result["reason"])
            if result["outcome"] == "caught":
                passed += 1
            else:
                failed += 1
            summary.append(dict(result, check=row["check"]))

    with open(os.path.join(work, "summary.json"), "w") as handle:
        json.dump({"baselines": [{key: value for key, value in baseline.items() if key != "output"}
                                 for baseline in baselines.values()],
                   "rows": summary, "problems": problems}, handle, indent=1)
    for problem in problems:
        print("table: " + problem)
    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 and not problems and passed > 0 else 1


# ------------------------------------------------------------------------------
# Draw
# ------------------------------------------------------------------------------

def changed_lines(path, revision):
    """Line numbers of the file that were added or rewritten since the revision."""
    result = subprocess.run(["git", "-C", ROOT, "diff", "-U0", "--no-color", revision, "--", path],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit("plant: git diff %s -- %s failed: %s"
                         % (revision, path, result.stderr.strip()))
    numbers = set()
    for match in re.finditer(r"^@@ -\S+ \+(\d+)(?:,(\d+))? @@", result.stdout, re.MULTILINE):
        start = int(match.group(1))
        count = 1 if match.group(2) is None else int(match.group(2))
        numbers.update(range(start, start + count))
    return numbers


def candidate_sites(path, lines, taken, allowed=None):
    """Every (line, operator, site index) whose line text is unique in the file."""
    counts = {}
    for line in lines:
        counts[normalize(line)] = counts.get(normalize(line), 0) + 1
    masks = verilog_code_masks(lines) if kind_of(path) == ".v" else None
    by_line = {}
    for number in range(1, len(lines) + 1):
        if not lines[number - 1].strip() or counts[normalize(lines[number - 1])] > 1:
            continue
        if allowed is not None and number not in allowed:
            continue
        for operator in OPERATORS.get(kind_of(path), []):
            sites = operator_sites(path, lines, number, operator, masks)
            for index in range(len(sites)):
                if (normalize(lines[number - 1]), operator, index) in taken:
                    continue
                by_line.setdefault(number, {}).setdefault(operator, []).append(sites[index])
    return by_line


def command_draw(args):
    path = table_path(args)
    rows = read_table(path) if os.path.exists(path) else []
    numbers = [int(row["id"][1:]) for row in rows if re.match(r"F\d+$", row["id"])]
    next_number = max(numbers, default=0) + 1
    for name in args.files:
        if name not in CHECKS:
            raise SystemExit("plant: %s has no check; drawable files are:\n  %s"
                             % (name, "\n  ".join(sorted(CHECKS))))
        if not os.path.isfile(os.path.join(ROOT, name)):
            raise SystemExit("plant: %s does not exist" % name)

    # Lines of a change, when the draw is aimed at one
    allowed = {}
    if args.since:
        for name in args.files:
            allowed[name] = changed_lines(name, args.since)
            if not allowed[name]:
                raise SystemExit("plant: %s has no line added or rewritten since %s"
                                 % (name, args.since))

    random_source = random.Random(args.seed)
    drawn = []
    for _ in range(args.count):
        for attempt in range(100):
            name = random_source.choice(args.files)
            lines = read_lines(os.path.join(ROOT, name))
            taken = {(normalize(row["original"]), row["operator"], int(row["site"]))
                     for row in rows + drawn if row["file"] == name}
            candidates = candidate_sites(name, lines, taken, allowed.get(name))
            if not candidates:
                continue
            number = random_source.choice(sorted(candidates))
            operator = random_source.choice(sorted(candidates[number]))
            sites = operator_sites(name, lines, number, operator)
            site = random_source.choice(candidates[number][operator])
            choice = random_source.choice(site[2]) if isinstance(site[2], list) else None
            mutated = apply_site(lines[number - 1], site, choice)

            # Keep only mutants that build
            with tempfile.TemporaryDirectory() as scratch:
                if kind_of(name) == ".v":
                    for library in (os.path.dirname(name),) + VERILOG_LIBRARIES + VERILOG_INCLUDES:
                        if os.path.isdir(os.path.join(ROOT, library)):
                            shutil.copytree(os.path.join(ROOT, library),
                                            os.path.join(scratch, library), dirs_exist_ok=True)
                copy = list(lines)
                copy[number - 1] = mutated
                target = os.path.join(scratch, name)
                os.makedirs(os.path.dirname(target), exist_ok=True)
                write_lines(target, copy)
                ok, message = builds(name, scratch)
            if not ok:
                print("draw: %s:%d %s does not build, drawing again" % (name, number, operator),
                      file=sys.stderr)
                continue
            drawn.append({"id": "F%d" % next_number, "file": name, "line": str(number),
                          "original": lines[number - 1], "operator": operator,
                          "site": str(sites.index(site)), "mutated": mutated,
                          "check": CHECKS[name], "seed": str(args.seed), "status": "active",
                          "note": ("Drawn with --since %s." % args.since) if args.since else ""})
            next_number += 1
            break
        else:
            raise SystemExit("plant: no buildable fault found in %s" % " ".join(args.files))

    append_rows(path, drawn)
    for row in drawn:
        print("%s %s:%s %s\n  - %s\n  + %s" % (row["id"], row["file"], row["line"],
                                               row["operator"], row["original"].strip(),
                                               row["mutated"].strip()))
    return 0


# ------------------------------------------------------------------------------
# Relocate, mark equivalent
# ------------------------------------------------------------------------------

def command_relocate(args):
    path = table_path(args)
    row = find_row(read_table(path), args.id)
    lines = read_lines(os.path.join(ROOT, row["file"]))
    if not 1 <= args.line <= len(lines):
        raise SystemExit("plant: %s has %d lines" % (row["file"], len(lines)))
    sites = operator_sites(row["file"], lines, args.line, row["operator"])
    site_index = int(row["site"]) if args.site is None else args.site
    if site_index >= len(sites):
        raise SystemExit("plant: operator %s has %d sites on %s:%d, not site %d"
                         % (row["operator"], len(sites), row["file"], args.line, site_index))
    site = sites[site_index]
    choice = None
    if isinstance(site[2], list):
        match = re.search(r'SITE\s+"(\w+)"', row["mutated"])
        choice = match.group(1) if match and match.group(1) in site[2] else site[2][0]
    row.update(line=str(args.line), original=lines[args.line - 1], site=str(site_index),
               mutated=apply_site(lines[args.line - 1], site, choice))
    replace_row(path, row)
    print("%s %s:%s %s\n  - %s\n  + %s" % (row["id"], row["file"], row["line"], row["operator"],
                                           row["original"].strip(), row["mutated"].strip()))
    return 0


def command_mark_equivalent(args):
    path = table_path(args)
    row = find_row(read_table(path), args.id)
    row.update(status="equivalent", note=args.reason)
    replace_row(path, row)
    print("%s marked equivalent: %s" % (row["id"], args.reason))
    return 0


# ------------------------------------------------------------------------------
# Equivalence of a Verilog row
# ------------------------------------------------------------------------------

def command_equivalence(args):
    row = find_row(read_table(table_path(args)), args.id)
    if kind_of(row["file"]) != ".v":
        raise SystemExit("plant: equivalence works on Verilog rows only")
    source = os.path.join(ROOT, row["file"])
    lines = read_lines(source)
    number, note = locate_line(row, lines)
    if number is None:
        raise SystemExit(note)
    module = None
    for index in range(number - 1, -1, -1):
        match = re.match(r"\s*module\s+(\w+)", lines[index])
        if match:
            module = match.group(1)
            break
    if module is None:
        raise SystemExit("plant: no module around %s:%d" % (row["file"], number))

    libraries = [os.path.join(ROOT, library, name) for library in
                 (os.path.dirname(row["file"]),) + VERILOG_LIBRARIES
                 for name in sorted(os.listdir(os.path.join(ROOT, library)))
                 if name.endswith(".v") and os.path.join(library, name) != row["file"]]
    mutant = list(lines)
    mutant[number - 1] = mutated_for(row, lines[number - 1])
    if args.miter:
        return miter_proof(args, row, module, source, mutant, libraries)
    with tempfile.TemporaryDirectory() as scratch:
        mutant_path = os.path.join(scratch, os.path.basename(row["file"]))
        write_lines(mutant_path, mutant)
        prepare = "hierarchy -top %s; proc; flatten; opt_clean; memory -nomap; memory_map; opt" \
                  % module
        includes = " ".join("-I%s" % os.path.join(ROOT, include) for include in VERILOG_INCLUDES)
        script = "\n".join([
            "read_verilog %s %s %s" % (includes, " ".join(libraries), source),
            prepare, "rename %s gold" % module, "design -stash gold",
            "read_verilog %s %s %s" % (includes, " ".join(libraries), mutant_path),
            prepare, "rename %s gate" % module, "design -stash gate",
            "design -copy-from gold -as gold gold",
            "design -copy-from gate -as gate gate",
            "async2sync",
            "equiv_make gold gate equiv",
            "hierarchy -top equiv",
            "equiv_simple -seq %d" % args.depth,
            "equiv_induct -seq %d" % args.depth,
            "equiv_status -assert",
        ])
        script_path = os.path.join(scratch, "equivalence.ys")
        with open(script_path, "w") as handle:
            handle.write(script + "\n")
        log_path = os.path.join(ROOT, args.work, "%s.equivalence.log" % row["id"])
        os.makedirs(os.path.dirname(log_path), exist_ok=True)
        result = subprocess.run(["yosys", "-q", "-l", log_path, "-s", script_path], cwd=scratch,
                                capture_output=True, text=True, env=check_environment())
    with open(log_path, errors="replace") as handle:
        text = handle.read()
    status = text[text.rfind("Executing EQUIV_STATUS"):].splitlines()
    print("\n".join(line for line in status[1:6] if line.strip()) if len(status) > 1
          else text.strip().splitlines()[-1])
    print("%s: %s (log %s)" % (row["id"], "equivalent" if result.returncode == 0
                                else "not proved equivalent", os.path.relpath(log_path, ROOT)))
    return 0 if result.returncode == 0 else 1


# ------------------------------------------------------------------------------
# Miter proof of a Verilog row
# ------------------------------------------------------------------------------

# Library memories whose arrays the miter replaces by free read data
MEMORY_MODELS = ("sb_sram_1r1w", "sb_sram_2c", "sb_register_file")
MEMORY_WRITE_PORTS = ("write_enable", "write_address", "write_data")
SIMPLE_NAME = re.compile(r"[A-Za-z_][\w$]*$")
CONDITION_NAME = re.compile(r"(?<![\w$'.\\])([A-Za-z_][\w$]*(?:\.[A-Za-z_][\w$]*)*)")
SIGNAL_SLICE = re.compile(r"(.+?)\[(\d+)(?::(\d+))?\]$")


def verilog_name(name):
    return name if SIMPLE_NAME.match(name) else "\\%s " % name


def miter_prepare(module, includes, libraries, path, tag, names):
    """Yosys commands that read one copy and leave it stashed as module tag."""
    commands = [
        "read_verilog %s %s %s" % (includes, " ".join(libraries), path),
        "hierarchy -top %s" % module,
        "setattr -mod -set keep_hierarchy 1 %s" % " ".join("*" + name for name in MEMORY_MODELS),
        "proc", "flatten", "opt_clean", "memory -nomap",
        "select -write %s.ports %s/x:*" % (tag, module),
        "expose -evert %s" % " ".join("%s/t:*%s" % (module, name) for name in MEMORY_MODELS),
        "expose -dff %s" % module,
    ]
    if names:
        commands.append("expose %s%s %s/i:* %%d"
                        % (" ".join("%s/w:%s" % (module, name) for name in names),
                           " %u" * (len(names) - 1), module))
    commands += ["hierarchy -top %s" % module, "memory_map", "opt_clean",
                 "rename %s %s" % (module, tag), "design -stash %s" % tag]
    return commands


def module_constants(lines, module):
    """Localparams of the module whose value is a plain number."""
    text = "\n".join(lines)
    start = re.search(r"\bmodule\s+%s\b" % module, text)
    body = text[start.start():text.find("endmodule", start.start())]
    body = "\n".join(verilog_code_masks(body.split("\n")))
    constants = {}
    for statement in re.findall(r"\blocalparam\b([^;]*);", body):
        for name, value in re.findall(r"(\w+)\s*=\s*(\d+\s*'\s*[sS]?[dDhHbBoO]\s*[0-9a-fA-F_]+"
                                      r"|\d+)\s*(?=,|$)", statement):
            constants[name] = value.replace(" ", "")
    return constants


def miter_wrapper(ports, original, constants, whens, assumes, invariants, reset, histories=()):
    """Verilog of the miter top, its checks and the memories it cuts out."""
    gold = {name: port[:2] for name, port in ports["gold"].items()}
    gate = {name: port[:2] for name, port in ports["gate"].items()}
    gold_inputs = {name: width for name, (direction, width) in gold.items() if direction == "input"}
    gate_inputs = {name: width for name, (direction, width) in gate.items() if direction == "input"}
    if gold_inputs != gate_inputs:
        raise SystemExit("plant: the mutant's inputs differ from the original's: %s"
                         % " ".join(sorted(set(gold_inputs.items()) ^ set(gate_inputs.items()))))
    memories = sorted(name[:-len(".read_data")] for name in gold_inputs
                      if name.endswith(".read_data")
                      and name[:-len(".read_data")] + ".read_address" in gold)
    shared = {name: width for name, width in gold_inputs.items()
              if not any(name == memory + ".read_data" for memory in memories)}
    if reset not in shared:
        raise SystemExit("plant: no reset input %r; name it with --reset" % reset)
    outputs = {name: width for name, (direction, width) in gold.items()
               if direction == "output" and gate.get(name, ("", 0))[0] == "output"}

    # Cutting a memory exposes the nets on its read side, which the read data
    # registers stand for
    read_side = {bit for memory in memories for port in ("read_data", "read_address", "read_enable")
                 for bit in ports["gold"].get(memory + "." + port, ("", 0, []))[2]}
    outputs = {name: width for name, width in outputs.items()
               if name in original or any(name.startswith(memory + ".") for memory in memories)
               or not set(ports["gold"][name][2]) & read_side}

    # Compared signals: outputs, registers, memory writes and read data
    compared = {}
    for name, width in outputs.items():
        memory = next((memory for memory in memories if name.startswith(memory + ".")), None)
        if memory is None:
            compared[name] = (width, None)
            continue
        port = name[len(memory) + 1:]
        if port == "write_enable":
            compared[name] = (width, None)
        elif port in MEMORY_WRITE_PORTS:
            enable = memory + ".write_enable"
            compared[name] = (width, verilog_name("gold." + enable) if enable in outputs else None)
    for memory in memories:
        compared[memory + ".read_data"] = (gold_inputs[memory + ".read_data"], None)

    history_names = {name: verilog_name("history." + name) for name, _ in histories}

    def translate(condition):
        def replace(match):
            name = match.group(1)
            if name in history_names:
                return history_names[name]
            if name in shared:
                return verilog_name(name)
            if name in outputs or name in compared:
                return verilog_name("gold." + name)
            if name in constants:
                return constants[name]
            raise SystemExit("plant: %s in %r is not an input, output, register, memory read "
                             "data or numeric localparam of the module" % (name, condition))
        return "(%s)" % CONDITION_NAME.sub(replace, condition)

    # Bits of each compared signal and the condition that gates them
    gates = {name: [None] * width for name, (width, _) in compared.items()}
    for signal, condition in whens:
        name, high, low = signal, None, None
        if name not in compared:
            match = SIGNAL_SLICE.match(signal)
            if not match or match.group(1) not in compared:
                raise SystemExit("plant: %s is not a compared signal of the miter" % signal)
            name, high = match.group(1), int(match.group(2))
            low = int(match.group(3)) if match.group(3) is not None else high
        if any(name == memory + "." + port for memory in memories for port in MEMORY_WRITE_PORTS):
            raise SystemExit("plant: %s must be compared in every cycle, because the free read "
                             "data stands for one memory written by both copies" % name)
        width = compared[name][0]
        high, low = (width - 1, 0) if high is None else (high, low)
        if not 0 <= low <= high < width:
            raise SystemExit("plant: %s has bits %d to 0" % (name, width - 1))
        for bit in range(low, high + 1):
            gates[name][bit] = translate(condition)

    checks = []
    for name in sorted(compared):
        width, enable = compared[name]
        bit = 0
        while bit < width:
            condition = gates[name][bit]
            top = bit
            while top + 1 < width and gates[name][top + 1] == condition:
                top += 1
            select = "" if (bit, top) == (0, width - 1) else "[%d:%d]" % (top, bit)
            label = name + select
            equal = "%s%s == %s%s" % (verilog_name("gold." + name), select,
                                      verilog_name("gate." + name), select)
            guards = [guard for guard in (enable, condition) if guard]
            if guards:
                equal = "!(%s) || %s" % (" && ".join(guards), equal)
            checks.append((label, equal))
            bit = top + 1

    # Text
    lines = ["module plant_miter ("]
    declarations = ["    input  wire        plant_clock"]
    for name, width in sorted(shared.items()):
        declarations.append("    input  wire [%d:0] %s" % (width - 1, verilog_name(name)))
    for memory in memories:
        width = gold_inputs[memory + ".read_data"]
        for side in ("gold", "gate"):
            declarations.append("    input  wire [%d:0] %s" % (width - 1,
                                verilog_name("free.%s.%s" % (side, memory))))
    lines.append(",\n".join(declarations))
    lines += [");", "", "    reg started;", "    always @(posedge plant_clock)",
              "        started <= 1'b1;", ""]
    for side, side_ports in (("gold", gold), ("gate", gate)):
        for name, (direction, width) in sorted(side_ports.items()):
            if direction == "output":
                lines.append("    wire [%d:0] %s;" % (width - 1, verilog_name(side + "." + name)))
    lines.append("")

    # Free read data, shared while both copies read one address
    for memory in memories:
        width = gold_inputs[memory + ".read_data"]
        data = {side: verilog_name("%s.%s.read_data" % (side, memory)) for side in ("gold", "gate")}
        free = {side: verilog_name("free.%s.%s" % (side, memory)) for side in ("gold", "gate")}
        address = {side: verilog_name("%s.%s.read_address" % (side, memory))
                   for side in ("gold", "gate")}
        enable = {side: verilog_name("%s.%s.read_enable" % (side, memory))
                  for side in ("gold", "gate")}
        if memory + ".read_enable" in gold:
            same = "%s && %s && %s == %s" % (enable["gold"], enable["gate"], address["gold"],
                                             address["gate"])
            lines += ["    reg  [%d:0] %s, %s;" % (width - 1, data["gold"], data["gate"]),
                      "    always @(posedge plant_clock) begin",
                      "        if (%s)" % enable["gold"],
                      "            %s <= %s;" % (data["gold"], free["gold"]),
                      "        if (%s)" % enable["gate"],
                      "            %s <= (%s) ? %s : %s;" % (data["gate"], same, free["gold"],
                                                            free["gate"]),
                      "    end"]
        else:
            lines += ["    wire [%d:0] %s = %s;" % (width - 1, data["gold"], free["gold"]),
                      "    wire [%d:0] %s = (%s == %s) ? %s : %s;"
                      % (width - 1, data["gate"], address["gold"], address["gate"], free["gold"],
                         free["gate"])]
        lines.append("")

    for side in ("gold", "gate"):
        connections = []
        for name, (direction, width) in sorted((gold if side == "gold" else gate).items()):
            net = name if direction == "input" and name in shared else side + "." + name
            connections.append(".%s(%s)" % (verilog_name(name), verilog_name(net)))
        lines.append("    %s u_%s (\n        %s\n    );" % (side, side,
                                                            ",\n        ".join(connections)))
        lines.append("")

    # Environment history, low in a reset cycle and until the condition has held
    for name, condition in histories:
        seen = verilog_name("history.seen." + name)
        lines += ["    reg  %s;" % seen,
                  "    always @(posedge plant_clock)",
                  "        %s <= !%s && (%s || %s);" % (seen, verilog_name(reset), seen,
                                                       translate(condition)),
                  "    wire %s = %s && !%s;" % (history_names[name], seen, verilog_name(reset)),
                  ""]

    for index, (label, expression) in enumerate(checks):
        lines.append("    (* keep *) wire check_%d = %s;" % (index, expression))
    lines += ["", "    always @* begin",
              "        assume (started || %s);" % verilog_name(reset)]
    for condition in assumes:
        lines.append("        assume %s;" % translate(condition))
    for index in range(len(checks)):
        lines.append("        assert (check_%d);" % index)
    for condition in invariants:
        lines.append("        assert %s;" % translate(condition))
    lines += ["    end", "", "endmodule", ""]
    return "\n".join(lines), checks, memories


def miter_proof(args, row, module, source, mutant, libraries):
    """Temporal induction on a miter of the original and the mutant module."""
    work = os.path.join(ROOT, args.work, "%s.miter" % row["id"])
    if os.path.isdir(work):
        shutil.rmtree(work)
    os.makedirs(work)
    mutant_path = os.path.join(work, os.path.basename(row["file"]))
    write_lines(mutant_path, mutant)
    includes = " ".join("-I%s" % os.path.join(ROOT, include) for include in VERILOG_INCLUDES)

    # Names used by conditions, exposed as outputs of both copies
    histories = [name for name, _ in args.history]
    conditions = [condition for _, condition in args.when + args.history] + args.assume \
        + args.invariant
    names = sorted({match.group(1) for text in conditions
                    for match in CONDITION_NAME.finditer(text)} - set(histories))

    # Both copies with registers exposed and memories cut out
    script = (miter_prepare(module, includes, libraries, source, "gold", names)
              + miter_prepare(module, includes, libraries, mutant_path, "gate", names)
              + ["design -copy-from gold -as gold gold", "design -copy-from gate -as gate gate",
                 "write_rtlil copies.il", "write_json copies.json"])
    with open(os.path.join(work, "copies.ys"), "w") as handle:
        handle.write("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", "copies.log", "-s", "copies.ys"], cwd=work,
                            capture_output=True, text=True, env=check_environment())
    if result.returncode != 0:
        raise SystemExit("plant: Yosys failed preparing the copies (%s)"
                         % os.path.relpath(os.path.join(work, "copies.log"), ROOT))
    with open(os.path.join(work, "copies.json")) as handle:
        design = json.load(handle)["modules"]
    ports = {side: {name: (port["direction"], len(port["bits"]), port["bits"])
                    for name, port in design[side]["ports"].items()} for side in ("gold", "gate")}
    with open(os.path.join(work, "gold.ports")) as handle:
        original = {line.strip().split("/", 1)[1] for line in handle if "/" in line}

    constants = module_constants(read_lines(source), module)
    wrapper, checks, memories = miter_wrapper(ports, original, constants, args.when, args.assume,
                                              args.invariant, args.reset, args.history)
    with open(os.path.join(work, "miter.v"), "w") as handle:
        handle.write(wrapper)

    # Every register of the copies starts at zero, and reset is held in the first cycle
    script = ["read_rtlil copies.il", "read_verilog -formal miter.v",
              "hierarchy -top plant_miter", "proc", "flatten", "async2sync", "opt_clean", "stat",
              "sat -tempinduct -prove-asserts -set-assumes -set-init-zero -maxsteps %d "
              "-dump_vcd counterexample.vcd %s"
              % (args.depth, " ".join("-show check_%d" % index for index in range(len(checks))))]
    with open(os.path.join(work, "miter.ys"), "w") as handle:
        handle.write("\n".join(script) + "\n")
    log_path = os.path.join(work, "miter.log")
    result = subprocess.run(["yosys", "-q", "-l", "miter.log", "-s", "miter.ys"], cwd=work,
                            capture_output=True, text=True, env=check_environment())
    with open(log_path, errors="replace") as handle:
        text = handle.read()
    if result.returncode != 0:
        raise SystemExit("plant: Yosys failed on the miter (%s)" % os.path.relpath(log_path, ROOT))

    cells = re.findall(r"^\s+(\d+) cells$", text, re.MULTILINE)
    steps = re.findall(r"\*\* Trying induction with length (\d+)", text)
    proven = "Induction step proven: SUCCESS!" in text
    base_failed = "model found for base case" in text
    print("miter: %s cells, %d compared signals, memories %s"
          % (cells[-1] if cells else "?", len(checks), " ".join(memories) or "none"))
    for signal, condition in args.when:
        print("  compared %s only while %s" % (signal, condition))
    for name, condition in args.history:
        print("  %s set once %s has held since reset" % (name, condition))
    for condition in args.assume:
        print("  assumed %s" % condition)
    for condition in args.invariant:
        print("  proved of the original %s" % condition)
    if proven:
        print("%s: equivalent, induction proven at step %s (log %s)"
              % (row["id"], steps[-1] if steps else "?", os.path.relpath(log_path, ROOT)))
        return 0

    # Checks that are false in the last model
    failed = []
    table = text[text.rfind("Time Signal"):]
    for line in table.splitlines():
        match = re.match(r"\s*\d+\s+\\check_(\d+)\s+0\s", line)
        if match:
            label = checks[int(match.group(1))][0]
            if label not in failed:
                failed.append(label)
    print("%s: not proved equivalent%s (log %s)"
          % (row["id"], ", base case fails" if base_failed else
             ", no induction within %d steps" % args.depth, os.path.relpath(log_path, ROOT)))
    for label in failed:
        print("  differs: %s" % label)
    return 1


# ------------------------------------------------------------------------------
# Stamp and listing
# ------------------------------------------------------------------------------

def command_stamp(args):
    digest = hashlib.sha256()
    for name in tree_files(ROOT):
        digest.update(name.encode() + b"\0")
        path = os.path.join(ROOT, name)
        if os.path.isfile(path):
            with open(path, "rb") as handle:
                digest.update(handle.read())
    for command in (["iverilog", "-V"], ["yosys", "-V"], ["nextpnr-ecp5", "--version"],
                    ["verilator", "--version"], ["ecppack", "--help"]):
        try:
            result = subprocess.run(command, capture_output=True, text=True)
            digest.update((result.stdout + result.stderr).splitlines()[0].encode()
                          if (result.stdout + result.stderr) else b"")
        except FileNotFoundError:
            digest.update(("missing " + command[0]).encode())
    digest.update(sys.version.encode())
    value = digest.hexdigest() + "\n"
    os.makedirs(os.path.dirname(os.path.abspath(args.stamp)), exist_ok=True)
    if not os.path.exists(args.stamp) or open(args.stamp).read() != value:
        with open(args.stamp, "w") as handle:
            handle.write(value)
    return 0


def command_operators(args):
    for kind, operators in sorted(OPERATORS.items()):
        for operator in operators:
            print("%-5s %-18s %s" % (kind, operator, OPERATOR_TEXT[operator]))
    print()
    for name, check in sorted(CHECKS.items()):
        print("%-44s %s" % (name, check))
    return 0


# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--table", default=TABLE, help="fault table, from the repository root")
    parser.add_argument("--work", default=WORK, help="copies and logs, from the repository root")
    commands = parser.add_subparsers(dest="command", required=True)

    run = commands.add_parser("run", help="plant every active row and run its check")
    run.add_argument("--only", nargs="+", metavar="ID", help="run these rows alone")
    run.add_argument("--jobs", type=int, default=2, help="checks run side by side (2)")
    run.add_argument("--timeout", type=int, default=300, help="seconds per check (300)")
    run.set_defaults(handler=command_run)

    draw = commands.add_parser("draw", help="append rows drawn from the given files")
    draw.add_argument("--seed", type=int, required=True)
    draw.add_argument("--count", type=int, default=1)
    draw.add_argument("--since", metavar="REVISION",
                      help="draw only from lines added or rewritten since this revision")
    draw.add_argument("files", nargs="+", help="paths from the repository root")
    draw.set_defaults(handler=command_draw)

    relocate = commands.add_parser("relocate", help="point a row at a line's current text")
    relocate.add_argument("id")
    relocate.add_argument("--line", type=int, required=True)
    relocate.add_argument("--site", type=int, help="site on the new line, if it moved")
    relocate.set_defaults(handler=command_relocate)

    equivalent = commands.add_parser("mark-equivalent", help="keep a row but stop running it")
    equivalent.add_argument("id")
    equivalent.add_argument("--reason", required=True)
    equivalent.set_defaults(handler=command_mark_equivalent)

    equivalence = commands.add_parser("equivalence", help="Yosys equivalence of a Verilog row")
    equivalence.add_argument("id")
    equivalence.add_argument("--depth", type=int, default=8,
                             help="sequential depth, or the longest induction with --miter (8)")
    equivalence.add_argument("--miter", action="store_true",
                             help="temporal induction on a gold and mutant miter in place of "
                                  "equiv_simple and equiv_induct")
    equivalence.add_argument("--when", nargs=2, action="append", default=[],
                             metavar=("SIGNAL", "CONDITION"),
                             help="with --miter, compare SIGNAL (a port, register or memory read "
                                  "data, with an optional [msb:lsb]) only while CONDITION holds")
    equivalence.add_argument("--history", nargs=2, action="append", default=[],
                             metavar=("NAME", "CONDITION"),
                             help="with --miter, a bit NAME for the other conditions, high from "
                                  "the cycle after CONDITION holds until the next reset")
    equivalence.add_argument("--assume", action="append", default=[], metavar="CONDITION",
                             help="with --miter, hold CONDITION in every cycle")
    equivalence.add_argument("--invariant", action="append", default=[], metavar="CONDITION",
                             help="with --miter, prove CONDITION of the original in every cycle "
                                  "along with the comparison")
    equivalence.add_argument("--reset", default="reset",
                             help="with --miter, active-high reset input asserted in the first "
                                  "cycle (reset)")
    equivalence.set_defaults(handler=command_equivalence)

    stamp = commands.add_parser("stamp", help="write the input hash when it changes")
    stamp.add_argument("stamp")
    stamp.set_defaults(handler=command_stamp)

    operators = commands.add_parser("operators", help="list operators and drawable files")
    operators.set_defaults(handler=command_operators)

    args = parser.parse_args()
    return args.handler(args)


if __name__ == "__main__":
    sys.exit(main())
