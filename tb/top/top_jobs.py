# =============================================================================
# top_jobs.py  Job plans for the top-level tests
# =============================================================================

import random

from starboard import regex
from starboard.jobs import (COMBINE_AND, COMBINE_OR, GE, GT, LT, NE, OPERAND_A, OPERAND_B,
                            OUTPUT_A, OUTPUT_B, OUTPUT_ROW_INDEX, RANGE, TRUE, Column, Kind,
                            Opcode, Stage, StringColumn, aggregate_config, build_argument_block,
                            column_source, multiply_add_config, regex_config, select_config,
                            stage_source)

from top_bench import Plan, align_up

INT32_MIN = -(1 << 31)
INT32_MAX = (1 << 31) - 1
STATUS_BYTES = 32
RESULT_BYTES = 32
GROUP_BYTES = 16
EXTREMES_GROUP_BYTES = 32

# queue of each single-stage kind, and of pipelines
QUEUE = {Kind.SELECTION: 0, Kind.MULTIPLY_ADD: 1, Kind.AGGREGATION: 2,
         Kind.REGULAR_EXPRESSION: 3}
PIPELINE_QUEUE = 4


def result_size(stage):
    """Result block of an aggregation stage, from its group count and word 2."""
    groups, options = stage.config[0], stage.config[1]
    if not groups:
        return RESULT_BYTES
    return (EXTREMES_GROUP_BYTES if options & 1 else GROUP_BYTES) * groups


def _plan(space, name, queue, opcode, stages, rows, columns, output_rows=0, groups=None,
          patterns=()):
    """Argument block, columns and output areas of one job in fresh memory."""
    loads = []
    for column in columns:
        column.address = space.take(len(column.to_bytes()) + 32)
        loads.append((column.address, column.to_bytes()))
    for pattern_address, block in patterns:
        loads.append((pattern_address, block))

    clears = []
    output = result = 0
    if groups is None:
        output = space.take(4 * output_rows + 32)
        clears.append((output, 4 * output_rows + 32 + (-4 * output_rows) % 32))
    else:
        size = result_size(stages[-1])
        result = space.take(size + 32)
        clears.append((result, size + 32 + (-size) % 32))

    argument = space.take(32 * (1 + len(stages)))
    block = build_argument_block(stages, row_count=rows, columns=columns,
                                 output_address=output, result_address=result)
    loads.append((argument, block))
    status = space.take(STATUS_BYTES)
    return Plan(name, queue, opcode, argument, status, loads, clears)


# =============================================================================
# Pipelines
# =============================================================================

def q6(space, rows, seed=6):
    """Filter on date and discount, filter on quantity, multiply-add, sum.

    The multiply-add engine forms a linear combination of its ports, so the
    revenue term is a x discount + b x price + c rather than their product.
    """
    generator = random.Random(seed)
    low_date, high_date = 8766, 9130
    dates = [generator.choice([low_date - 1, low_date, high_date, high_date + 1,
                               generator.randint(8000, 9800)]) for _ in range(rows)]
    discounts = [generator.randint(3, 9) for _ in range(rows)]
    quantities = [generator.choice([23, 24, 25, generator.randint(1, 50)]) for _ in range(rows)]
    prices = [generator.choice([INT32_MAX, INT32_MIN, -1, 0,
                                generator.randint(-10_000_000, 10_000_000)]) for _ in range(rows)]

    columns = [Column(0, dates), Column(0, discounts), Column(0, quantities), Column(0, prices)]
    stages = [
        Stage(Kind.SELECTION, (column_source(0), column_source(1)),
              select_config(RANGE, OPERAND_A, low_date, high_date,
                            RANGE, OPERAND_B, 5, 7, combine=COMBINE_AND, output=OUTPUT_B)),
        Stage(Kind.SELECTION, (stage_source(0), column_source(2)),
              select_config(LT, OPERAND_B, 24, output=OUTPUT_A)),
        Stage(Kind.MULTIPLY_ADD, (stage_source(1), column_source(3)),
              multiply_add_config(1000, 3, -7, 2)),
        Stage(Kind.AGGREGATION, (stage_source(2),), aggregate_config(0)),
    ]
    return _plan(space, "q6", PIPELINE_QUEUE, Opcode.PIPELINE, stages, rows, columns, groups=0)


def select_then_group(space, rows, groups, bad_row=None, seed=5):
    """Selection feeding a grouped aggregation; bad_row gets an id past the groups."""
    generator = random.Random(seed)
    values = [generator.randint(-(1 << 28), 1 << 28) for _ in range(rows)]
    ids = [generator.randrange(groups) for _ in range(rows)]
    if bad_row is not None:
        ids[bad_row] = 700
    columns = [Column(0, values), Column(0, ids)]
    stages = [
        Stage(Kind.SELECTION, (column_source(0),), select_config(NE, OPERAND_A, 0)),
        Stage(Kind.AGGREGATION, (stage_source(0), column_source(1)), aggregate_config(groups)),
    ]
    name = "group_range" if bad_row is not None else "grouped_after_error"
    return _plan(space, name, PIPELINE_QUEUE, Opcode.PIPELINE, stages, rows, columns,
                 groups=groups)


# three strings end in "\0IT\0GB\0" and similar words, and empty strings
FRUIT = ["kiwi", "", "IT", "GB", "fig", "a", "", "bc", "plum", "x", "yz", "", "",
         "apple", "IT", "GB", "ok", "k", "", "1", "22", "333", "fig fig", "kiwi7"]


def _strings(count, seed):
    generator = random.Random(seed)
    strings = list(FRUIT)
    while len(strings) < count:
        length = generator.choice([0, 1, 2, 2, 3, 5, 9])
        strings.append("".join(generator.choice("abgikfIT ") for _ in range(length)))
    return strings[:count]


def regex_column(space, count, pattern=r"(ki|f)[a-z]*|I.", seed=7, length=None,
                 name="regex"):
    """One result per string into an output column; long strings make a long job."""
    if length is None:
        strings = _strings(count, seed)
    else:
        generator = random.Random(seed)
        strings = ["".join(generator.choice("abfgikIT") for _ in range(length))
                   for _ in range(count)]
    column = StringColumn(0, strings)
    pattern_address = space.take(regex.BLOCK_BYTES)
    stages = [Stage(Kind.REGULAR_EXPRESSION, (column_source(0),),
                    regex_config(pattern_address, column.length))]
    return _plan(space, name, QUEUE[Kind.REGULAR_EXPRESSION], Opcode.REGULAR_EXPRESSION,
                 stages, 0, [column], output_rows=count,
                 patterns=[(pattern_address, regex.compile(pattern))])


def regex_join(space, count, pattern=r"^(kiwi|fig|IT)", seed=8):
    """Matching strings, by clearing the others, joined with an id column."""
    strings = _strings(count, seed)
    column = StringColumn(0, strings)
    ids = Column(0, [1000 + 7 * k for k in range(count)])
    pattern_address = space.take(regex.BLOCK_BYTES)
    stages = [
        Stage(Kind.REGULAR_EXPRESSION, (column_source(0),),
              regex_config(pattern_address, column.length, clear_non_matching=True)),
        Stage(Kind.SELECTION, (stage_source(0), column_source(1)),
              select_config(TRUE, output=OUTPUT_B)),
    ]
    return _plan(space, "regex_join", PIPELINE_QUEUE, Opcode.PIPELINE, stages, count,
                 [column, ids], output_rows=count,
                 patterns=[(pattern_address, regex.compile(pattern))])


def regex_count(space, count, pattern=r"f.*g|ki", seed=9):
    """Matcher feeding an ungrouped count of the matching strings."""
    column = StringColumn(0, _strings(count, seed))
    pattern_address = space.take(regex.BLOCK_BYTES)
    stages = [
        Stage(Kind.REGULAR_EXPRESSION, (column_source(0),),
              regex_config(pattern_address, column.length, clear_non_matching=True)),
        Stage(Kind.AGGREGATION, (stage_source(0),), aggregate_config(0)),
    ]
    return _plan(space, "regex_count", PIPELINE_QUEUE, Opcode.PIPELINE, stages, count, [column],
                 groups=0, patterns=[(pattern_address, regex.compile(pattern))])


# =============================================================================
# Single engines
# =============================================================================

def selection(space, rows, seed=1, name="selection"):
    """Row indexes where A >= K1 or B != K2, unsigned."""
    generator = random.Random(seed)
    a = [generator.choice([0, 1, 99, 100, 101, 0xFFFFFFFF, generator.getrandbits(32)])
         for _ in range(rows)]
    b = [generator.choice([7, 7, 7, generator.getrandbits(32)]) for _ in range(rows)]
    stages = [Stage(Kind.SELECTION, (column_source(0), column_source(1)),
                    select_config(GE, OPERAND_A, 100, 0, NE, OPERAND_B, 7, 0,
                                  combine=COMBINE_OR, signed=False, output=OUTPUT_ROW_INDEX))]
    return _plan(space, name, QUEUE[Kind.SELECTION], Opcode.SELECTION, stages, rows,
                 [Column(0, a), Column(0, b)], output_rows=rows)


def pass_through(space, rows, seed=2, name="pass_through"):
    """Every row of A kept: a long job whose output equals its input."""
    generator = random.Random(seed)
    a = [generator.getrandbits(32) for _ in range(rows)]
    stages = [Stage(Kind.SELECTION, (column_source(0),), select_config(output=OUTPUT_A))]
    return _plan(space, name, QUEUE[Kind.SELECTION], Opcode.SELECTION, stages, rows,
                 [Column(0, a)], output_rows=rows)


def multiply_add_corner(space, rows, seed=3):
    """a = b = X = Y = -2^31 saturates to 2^31 - 1; other rows around it."""
    generator = random.Random(seed)
    x = [INT32_MIN if k % 3 else generator.choice([INT32_MAX, -1, 1, 0, INT32_MIN + 1])
         for k in range(rows)]
    y = [INT32_MIN if k % 5 else generator.choice([INT32_MAX, -1, 2, INT32_MIN])
         for k in range(rows)]
    stages = [Stage(Kind.MULTIPLY_ADD, (column_source(0), column_source(1)),
                    multiply_add_config(INT32_MIN, INT32_MIN, 0, 0))]
    return _plan(space, "multiply_add_corner", QUEUE[Kind.MULTIPLY_ADD], Opcode.MULTIPLY_ADD,
                 stages, rows, [Column(0, x), Column(0, y)], output_rows=rows)


def multiply_add(space, rows, seed=4):
    generator = random.Random(seed)
    x = [generator.randint(-50_000, 50_000) for _ in range(rows)]
    y = [generator.randint(-50_000, 50_000) for _ in range(rows)]
    stages = [Stage(Kind.MULTIPLY_ADD, (column_source(0), column_source(1)),
                    multiply_add_config(-3, 70_000, 12345, 3))]
    return _plan(space, "multiply_add", QUEUE[Kind.MULTIPLY_ADD], Opcode.MULTIPLY_ADD,
                 stages, rows, [Column(0, x), Column(0, y)], output_rows=rows)


def grouped(space, rows, groups, seed=10):
    generator = random.Random(seed)
    values = [generator.randint(-(1 << 30), 1 << 30) for _ in range(rows)]
    ids = [generator.randrange(groups) for _ in range(rows)]
    stages = [Stage(Kind.AGGREGATION, (column_source(0), column_source(1)),
                    aggregate_config(groups))]
    return _plan(space, "grouped", QUEUE[Kind.AGGREGATION], Opcode.AGGREGATION, stages, rows,
                 [Column(0, values), Column(0, ids)], groups=groups)


# =============================================================================
# Argument errors
# =============================================================================

def bad_operator(space, rows):
    plan = selection(space, rows, name="bad_argument")
    argument, block = plan.loads[-1]
    block = bytearray(block)
    block[36] = 9
    plan.loads[-1] = (argument, bytes(block))
    return plan


def out_of_range(space, rows):
    """A column that reaches beyond 2^26."""
    plan = selection(space, rows, name="address_range")
    argument, block = plan.loads[-1]
    block = bytearray(block)
    block[16:20] = ((1 << 26) - 64).to_bytes(4, "little")
    plan.loads[-1] = (argument, bytes(block))
    return plan


# =============================================================================
# Stage outputs on port 1
# =============================================================================

def join_stage(space, rows, seed=21):
    """Sum of a multiply-add output masked by a selection output (two stage inputs)."""
    generator = random.Random(seed)
    keys = [generator.randint(-100, 100) for _ in range(rows)]
    prices = [generator.choice([INT32_MAX, INT32_MIN, generator.randint(-70_000, 70_000)])
              for _ in range(rows)]
    taxes = [generator.randint(-9_000, 9_000) for _ in range(rows)]
    columns = [Column(0, keys), Column(0, prices), Column(0, taxes)]
    stages = [
        Stage(Kind.SELECTION, (column_source(0),), select_config(RANGE, OPERAND_A, -40, 55)),
        Stage(Kind.MULTIPLY_ADD, (column_source(1), column_source(2)),
              multiply_add_config(3, -5, 11, 1)),
        Stage(Kind.AGGREGATION, (stage_source(1), stage_source(0)), aggregate_config(0)),
    ]
    return _plan(space, "join_stage", PIPELINE_QUEUE, Opcode.PIPELINE, stages, rows, columns,
                 groups=0)


def multiply_add_on_port1(space, rows, seed=22):
    """Column on port 0 and a selection output on port 1, with a != b."""
    generator = random.Random(seed)
    flags = [generator.randrange(4) for _ in range(rows)]
    amounts = [generator.randint(-1 << 20, 1 << 20) for _ in range(rows)]
    scales = [generator.randint(-3000, 3000) for _ in range(rows)]
    columns = [Column(0, flags), Column(0, amounts), Column(0, scales)]
    stages = [
        Stage(Kind.SELECTION, (column_source(0), column_source(2)),
              select_config(NE, OPERAND_A, 2, output=OUTPUT_B)),
        Stage(Kind.MULTIPLY_ADD, (column_source(1), stage_source(0)),
              multiply_add_config(7, -1000, 5, 2)),
    ]
    return _plan(space, "multiply_add_on_port1", PIPELINE_QUEUE, Opcode.PIPELINE, stages, rows,
                 columns, output_rows=rows)


def selection_on_port1(space, rows, seed=23):
    """Column on port 0, a multiply-add output on port 1, predicates on both."""
    generator = random.Random(seed)
    x = [generator.randint(-500, 500) for _ in range(rows)]
    y = [generator.randint(-500, 500) for _ in range(rows)]
    ids = [10_000 + k for k in range(rows)]
    columns = [Column(0, x), Column(0, y), Column(0, ids)]
    stages = [
        Stage(Kind.MULTIPLY_ADD, (column_source(0), column_source(1)),
              multiply_add_config(2, 3, -1, 0)),
        Stage(Kind.SELECTION, (column_source(2), stage_source(0)),
              select_config(GT, OPERAND_B, 0, 0, LT, OPERAND_A, 10_000 + 3 * rows // 4, 0,
                            combine=COMBINE_AND, output=OUTPUT_A)),
    ]
    return _plan(space, "selection_on_port1", PIPELINE_QUEUE, Opcode.PIPELINE, stages, rows,
                 columns, output_rows=rows)


def grouped_on_port1(space, rows, groups=29, seed=24):
    """Values on port 0 and group ids from a selection on port 1."""
    generator = random.Random(seed)
    values = [generator.randint(-(1 << 24), 1 << 24) for _ in range(rows)]
    ids = [generator.randrange(groups) for _ in range(rows)]
    columns = [Column(0, values), Column(0, ids)]
    stages = [
        Stage(Kind.SELECTION, (column_source(1),), select_config(NE, OPERAND_A, 5)),
        Stage(Kind.AGGREGATION, (column_source(0), stage_source(0)), aggregate_config(groups)),
    ]
    return _plan(space, "grouped_on_port1", PIPELINE_QUEUE, Opcode.PIPELINE, stages, rows,
                 columns, groups=groups)


# =============================================================================
# Jobs that end together
# =============================================================================

def ending_count(space, length, name, pattern=r"(ki|f)[a-z]*g", seed=40):
    """Matcher on a string area of exactly length bytes into an ungrouped count.

    The matcher takes one byte per cycle, so the length sets the end of the job.
    """
    generator = random.Random(seed)
    strings = []
    remaining = length
    while remaining > 12:
        text = "".join(generator.choice("abfgikIT ") for _ in range(generator.randint(0, 9)))
        strings.append(text)
        remaining -= len(text) + 1
    strings.append("k" * (remaining - 1))
    column = StringColumn(0, strings)
    pattern_address = space.take(regex.BLOCK_BYTES)
    stages = [
        Stage(Kind.REGULAR_EXPRESSION, (column_source(0),),
              regex_config(pattern_address, column.length, clear_non_matching=True)),
        Stage(Kind.AGGREGATION, (stage_source(0),), aggregate_config(0)),
    ]
    return _plan(space, name, PIPELINE_QUEUE, Opcode.PIPELINE, stages, 0, [column], groups=0,
                 patterns=[(pattern_address, regex.compile(pattern))])


def ending_grouped(space, rows, values, ids, groups, name, extremes=False):
    """Grouped sum of loaded columns; an id past the groups ends it with GROUP_RANGE."""
    stages = [Stage(Kind.AGGREGATION, (column_source(0), column_source(1)),
                    aggregate_config(groups, extremes=extremes))]
    size = result_size(stages[0])
    result = space.take(size + 32)
    argument = space.take(64)
    block = build_argument_block(stages, row_count=rows, columns=[values, ids],
                                 result_address=result)
    return Plan(name, QUEUE[Kind.AGGREGATION], Opcode.AGGREGATION, argument,
                space.take(STATUS_BYTES), [(argument, block)],
                [(result, align_up(size + 32))])


def shared_column(space, values):
    """A column loaded once and read by several jobs."""
    column = Column(0, values)
    column.address = space.take(len(column.to_bytes()) + 32)
    return column


# =============================================================================
# Minimum and maximum
# =============================================================================

# x and y whose sum x + y reaches an end of the 32-bit range, exactly or saturated
RANGE_ENDS = [(INT32_MIN, 0), (INT32_MAX, 0), (INT32_MIN + 5, -5), (INT32_MAX - 5, 5),
              (INT32_MIN, -9), (INT32_MAX, 9), (-1, 0), (0, 0)]
FIRST_ENDS = [(INT32_MIN, 0), (INT32_MAX, 0)]
LAST_ENDS = [(INT32_MAX, 9), (INT32_MIN, -9)]
KEY_LOW, KEY_HIGH = -40, 55

# values of the grouped jobs, taken for about one row in six
VALUE_ENDS = [INT32_MIN, INT32_MAX, INT32_MIN + 1, INT32_MAX - 1, -1, 0, 1]


def extremes_chain(space, rows, name, unsigned=False, ends_kept=True, keep_none=False,
                   seed=60):
    """Selection on a key, multiply-add x + y, ungrouped aggregation with minimum and maximum.

    The rows whose sum is one of RANGE_ENDS are kept by the selection when
    ends_kept and dropped otherwise, so the extremes come either from the ends
    of the range or from the values between. keep_none drops every row.
    """
    generator = random.Random(seed)
    keys, x, y = [], [], []
    for row in range(rows):
        if row < 2:
            pair = FIRST_ENDS[row]
        elif row >= rows - 2:
            pair = LAST_ENDS[row - rows + 2]
        elif generator.random() < 0.12:
            pair = generator.choice(RANGE_ENDS)
        else:
            pair = (generator.randint(-(1 << 20), 1 << 20), generator.randint(-(1 << 20), 1 << 20))
        end = pair in RANGE_ENDS
        kept = ends_kept if end else generator.random() < 0.75
        if kept and not keep_none:
            keys.append(generator.randint(KEY_LOW, KEY_HIGH))
        else:
            keys.append(generator.choice([KEY_LOW - 1, KEY_HIGH + 1, generator.randint(-900, -41),
                                          generator.randint(56, 900)]))
        x.append(pair[0])
        y.append(pair[1])

    columns = [Column(0, keys), Column(0, x), Column(0, y)]
    stages = [
        Stage(Kind.SELECTION, (column_source(0), column_source(1)),
              select_config(RANGE, OPERAND_A, KEY_LOW, KEY_HIGH, output=OUTPUT_B)),
        Stage(Kind.MULTIPLY_ADD, (stage_source(0), column_source(2)),
              multiply_add_config(1, 1, 0, 0)),
        Stage(Kind.AGGREGATION, (stage_source(1),),
              aggregate_config(0, extremes=True, unsigned=unsigned)),
    ]
    return _plan(space, name, PIPELINE_QUEUE, Opcode.PIPELINE, stages, rows, columns, groups=0)


def _group_ids(generator, rows, groups, empty):
    """Every group outside empty once in order, then runs and alternations of groups.

    A row that follows a counted row of its own group takes its entry from the
    registers of that write, and a row two behind reads the entry just written.
    """
    used = [group for group in range(groups) if group not in empty]
    ids = list(used)
    while len(ids) < rows:
        shape = generator.randrange(5)
        first, second, third = generator.sample(used, 3)
        if shape == 0:
            ids += [first] * generator.randint(2, 7)
        elif shape == 1:
            ids += [first, second] * generator.randint(1, 4)
        elif shape == 2:
            ids += [first, second, second, first]
        elif shape == 3:
            ids += [first, second, third, first, second, third]
        else:
            ids += [generator.choice(used) for _ in range(generator.randint(1, 8))]
    return ids[:rows]


def grouped_runs(space, rows, groups, name, empty=(), extremes=True, unsigned=False,
                 masked_groups=None, seed=61):
    """Grouped aggregation over groups with runs, alternations and single rows.

    With masked_groups a selection on a flag column drops the values of every
    row in those groups, about half of the rows at an end of the range and a
    sixth of the others; their group ids are still checked. Every group in
    empty gets no row.
    """
    generator = random.Random(seed)
    ids = _group_ids(generator, rows, groups, set(empty))
    values = [generator.choice(VALUE_ENDS) if generator.random() < 0.16
              else generator.randint(-(1 << 30), 1 << 30) for _ in range(rows)]
    stage = Stage(Kind.AGGREGATION, (column_source(0), column_source(1)),
                  aggregate_config(groups, extremes=extremes, unsigned=unsigned))
    if masked_groups is None:
        return _plan(space, name, QUEUE[Kind.AGGREGATION], Opcode.AGGREGATION, [stage], rows,
                     [Column(0, values), Column(0, ids)], groups=groups)

    flags = []
    for value, group in zip(values, ids):
        dropped = (group in masked_groups or
                   generator.random() < (0.5 if value in VALUE_ENDS else 0.16))
        flags.append(0 if dropped else generator.randint(1, 9))
    stages = [
        Stage(Kind.SELECTION, (column_source(0), column_source(2)),
              select_config(NE, OPERAND_B, 0, output=OUTPUT_A)),
        Stage(Kind.AGGREGATION, (stage_source(0), column_source(1)), stage.config),
    ]
    return _plan(space, name, PIPELINE_QUEUE, Opcode.PIPELINE, stages, rows,
                 [Column(0, values), Column(0, ids), Column(0, flags)], groups=groups)


def counted_chain(space, values, name, extremes=True):
    """Selection that keeps every row, multiply-add and ungrouped sum of a loaded column."""
    stages = [
        Stage(Kind.SELECTION, (column_source(0),), select_config(output=OUTPUT_A)),
        Stage(Kind.MULTIPLY_ADD, (stage_source(0),), multiply_add_config(3, 0, -7, 1)),
        Stage(Kind.AGGREGATION, (stage_source(1),), aggregate_config(0, extremes=extremes)),
    ]
    size = result_size(stages[-1])
    result = space.take(size + 32)
    argument = space.take(32 * (1 + len(stages)))
    block = build_argument_block(stages, row_count=len(values.values), columns=[values],
                                 result_address=result)
    return Plan(name, PIPELINE_QUEUE, Opcode.PIPELINE, argument, space.take(STATUS_BYTES),
                [(argument, block)], [(result, align_up(size + 32))])


# =============================================================================
# Result writer
# =============================================================================

def write_chain(space, rows, name, seed=100):
    """Selection on a key, then a x kept value + b x y into an output column.

    It places on selection 2 and multiply-add 0 on an idle tile, so it waits
    for the units of grouped_after_selection and selected_grouped.
    """
    generator = random.Random(seed)
    keys = [generator.randint(-70, 70) for _ in range(rows)]
    x = [generator.choice([INT32_MIN, INT32_MAX, generator.randint(-(1 << 24), 1 << 24)])
         for _ in range(rows)]
    y = [generator.randint(-(1 << 20), 1 << 20) for _ in range(rows)]
    columns = [Column(0, keys), Column(0, x), Column(0, y)]
    stages = [
        Stage(Kind.SELECTION, (column_source(0), column_source(1)),
              select_config(RANGE, OPERAND_A, KEY_LOW, KEY_HIGH, output=OUTPUT_B)),
        Stage(Kind.MULTIPLY_ADD, (stage_source(0), column_source(2)),
              multiply_add_config(3, -2, 7, 1)),
    ]
    return _plan(space, name, PIPELINE_QUEUE, Opcode.PIPELINE, stages, rows, columns,
                 output_rows=rows)


def grouped_after_selection(space, rows, groups, name, seed=101):
    """Grouped sum of the rows that a flag selection keeps, without minimum and maximum."""
    masked = set(random.Random(seed).sample(range(groups), max(1, groups // 8)))
    return grouped_runs(space, rows, groups, name, extremes=False, masked_groups=masked,
                        seed=seed)


def _grouped_columns(generator, rows, groups):
    values = [generator.randint(-(1 << 16), 1 << 16) for _ in range(rows)]
    ids = _group_ids(generator, rows, groups, set())
    y = [generator.randint(-(1 << 16), 1 << 16) for _ in range(rows)]
    return values, ids, y


def selected_grouped(space, rows, groups, name, seed=102):
    """Selection, multiply-add and grouped sum on selection 2, multiply-add 0 and aggregation 1.

    The selection drops the rows of one group, and the grouped stage reads
    the id column again.
    """
    generator = random.Random(seed)
    values, ids, y = _grouped_columns(generator, rows, groups)
    columns = [Column(0, values), Column(0, ids), Column(0, y)]
    stages = [
        Stage(Kind.SELECTION, (column_source(0), column_source(1)),
              select_config(NE, OPERAND_B, groups // 3, output=OUTPUT_A)),
        Stage(Kind.MULTIPLY_ADD, (stage_source(0), column_source(2)),
              multiply_add_config(3, -2, 5, 1)),
        Stage(Kind.AGGREGATION, (stage_source(1), column_source(1)), aggregate_config(groups)),
    ]
    return _plan(space, name, PIPELINE_QUEUE, Opcode.PIPELINE, stages, rows, columns,
                 groups=groups)


def four_stage_grouped(space, rows, groups, name, seed=103):
    """Selection, two multiply-adds and a grouped sum.

    On an idle tile it places on selection 2, multiply-adds 1 and 2 and
    aggregation 1, so write_chain waits for its selection.
    """
    generator = random.Random(seed)
    values, ids, y = _grouped_columns(generator, rows, groups)
    columns = [Column(0, values), Column(0, ids), Column(0, y)]
    stages = [
        Stage(Kind.SELECTION, (column_source(0), column_source(1)),
              select_config(NE, OPERAND_B, groups - 1, output=OUTPUT_A)),
        Stage(Kind.MULTIPLY_ADD, (stage_source(0), column_source(2)),
              multiply_add_config(3, -2, 5, 1)),
        Stage(Kind.MULTIPLY_ADD, (stage_source(1),), multiply_add_config(5, 0, -11, 2)),
        Stage(Kind.AGGREGATION, (stage_source(2), column_source(1)), aggregate_config(groups)),
    ]
    return _plan(space, name, PIPELINE_QUEUE, Opcode.PIPELINE, stages, rows, columns,
                 groups=groups)


def selected_sum(space, rows, name, seed=104):
    """Ungrouped sum of a x kept value + c.

    Beside a grouped job on aggregation 0 it places on selection 2,
    multiply-add 0 and aggregation 1, the engines of write_chain.
    """
    generator = random.Random(seed)
    keys = [generator.randint(-120, 120) for _ in range(rows)]
    x = [generator.randint(-(1 << 24), 1 << 24) for _ in range(rows)]
    columns = [Column(0, keys), Column(0, x)]
    stages = [
        Stage(Kind.SELECTION, (column_source(0), column_source(1)),
              select_config(RANGE, OPERAND_A, KEY_LOW, KEY_HIGH, output=OUTPUT_B)),
        Stage(Kind.MULTIPLY_ADD, (stage_source(0),), multiply_add_config(-3, 0, 9, 0)),
        Stage(Kind.AGGREGATION, (stage_source(1),), aggregate_config(0)),
    ]
    return _plan(space, name, PIPELINE_QUEUE, Opcode.PIPELINE, stages, rows, columns, groups=0)


def mismatched_join(space, strings, rows, name, seed=105):
    """Matcher output joined with a column at a multiply-add; the streams end on different
    words, so the multiply-add ends the job with STREAM_MISMATCH."""
    column = StringColumn(0, _strings(strings, seed))
    other = Column(0, [random.Random(seed).randint(-999, 999) for _ in range(rows)])
    pattern_address = space.take(regex.BLOCK_BYTES)
    stages = [
        Stage(Kind.REGULAR_EXPRESSION, (column_source(0),),
              regex_config(pattern_address, column.length)),
        Stage(Kind.MULTIPLY_ADD, (stage_source(0), column_source(1)),
              multiply_add_config(1, 1, 0, 0)),
    ]
    return _plan(space, name, PIPELINE_QUEUE, Opcode.PIPELINE, stages, rows, [column, other],
                 output_rows=max(rows, strings),
                 patterns=[(pattern_address, regex.compile(r"(ki|f)[a-z]*|I."))])


# =============================================================================
# Read-outs side by side
# =============================================================================

def on_pipeline_queue(plan):
    """The same job posted on the pipeline queue, as a one-stage pipeline."""
    plan.queue, plan.opcode = PIPELINE_QUEUE, Opcode.PIPELINE
    return plan


def readout_grouped(space, rows, groups, name, extremes, pipeline=False, seed=200):
    """Grouped aggregation of two columns on the aggregation or the pipeline queue.

    Both ports read channels, so the job ends at a fixed number of cycles
    after its last column reply whichever column comes last.
    """
    plan = grouped_runs(space, rows, groups, name, extremes=extremes, seed=seed)
    return on_pipeline_queue(plan) if pipeline else plan


def failing_grouped(space, rows, groups, bad_row, name, seed=201):
    """Grouped sum whose row bad_row has a group id of groups, so GROUP_RANGE."""
    generator = random.Random(seed)
    values = [generator.randint(-(1 << 20), 1 << 20) for _ in range(rows)]
    ids = _group_ids(generator, rows, groups, set())
    ids[bad_row] = groups
    stages = [Stage(Kind.AGGREGATION, (column_source(0), column_source(1)),
                    aggregate_config(groups))]
    return _plan(space, name, PIPELINE_QUEUE, Opcode.PIPELINE, stages, rows,
                 [Column(0, values), Column(0, ids)], groups=groups)
