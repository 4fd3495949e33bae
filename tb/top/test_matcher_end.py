# =============================================================================
# test_matcher_end.py  Nullable patterns anchored at the string's end
# =============================================================================

import cocotb

import top_jobs
from starboard import regex
from starboard.jobs import (Kind, Opcode, Stage, StringColumn, aggregate_config, column_source,
                            regex_config, stage_source)
from test_top import SCALE, region_part, words
from top_bench import Ring, align_up, bench_for

STRINGS = ["", "b", "ab", "ba", "aa", "xyz", "a", "bb", "bab"]
# a match at e = string length for every string
END_RESULTS = [0x80000000, 0x80000001, 0x80000002, 0x80000002, 0x80000002, 0x80000003,
               0x80000001, 0x80000002, 0x80000003]

# more strings, some holding a match of a+.d
OPTIONAL_STRINGS = STRINGS + ["aad", "xaxd", "aaxd", "ad", "d", "aadb"]

END_PATTERN = "[a]*$"
OPTIONAL_PATTERN = "(a+.d)?$"
CONTROL_PATTERNS = {"unanchored": "[a]*", "start_anchored": "^[a]*", "both_anchored": "^[a]*$"}


def matcher_plan(space, name, pattern, strings, clear=False, count=False):
    """One matcher job on queue 3, or with count a matcher feeding a count on queue 4."""
    column = StringColumn(0, strings)
    pattern_address = space.take(regex.BLOCK_BYTES)
    stages = [Stage(Kind.REGULAR_EXPRESSION, (column_source(0),),
                    regex_config(pattern_address, column.length, clear_non_matching=clear))]
    patterns = [(pattern_address, regex.compile(pattern))]
    if count:
        stages.append(Stage(Kind.AGGREGATION, (stage_source(0),), aggregate_config(0)))
        return top_jobs._plan(space, name, top_jobs.PIPELINE_QUEUE, Opcode.PIPELINE, stages, 0,
                              [column], groups=0, patterns=patterns)
    return top_jobs._plan(space, name, top_jobs.QUEUE[Kind.REGULAR_EXPRESSION],
                          Opcode.REGULAR_EXPRESSION, stages, 0, [column],
                          output_rows=len(strings), patterns=patterns)


def hexes(values):
    return "[" + ", ".join(f"{value:#x}" for value in values) + "]"


async def check_results(bench, plan, pattern, strings, faults):
    """Result words of a job without the clear option against the model."""
    block = regex.Block(regex.compile(pattern))
    wanted = [block.result(text.encode()) for text in strings]
    output = plan.clears[0][0]
    data = await bench.read_memory(output, align_up(4 * len(strings)))
    results = words(data)[:len(strings)]
    bench.log.info("%s %r: %s", plan.name, pattern, hexes(results))
    if results != wanted:
        wrong = [strings[k] for k in range(len(strings)) if results[k] != wanted[k]]
        faults.append(f"{plan.name} {pattern!r} gives {hexes(results)}, model {hexes(wanted)} "
                      f"(strings {wrong})")
    return results


# =============================================================================
# End anchor alone on a nullable pattern
# =============================================================================

@cocotb.test(timeout_time=4 * SCALE, timeout_unit="ms")
async def nullable_end_anchor(dut):
    bench = await bench_for(dut)
    space = region_part(12, 1, 4)
    faults = []

    # pattern block and model
    block = regex.Block(regex.compile(END_PATTERN))
    assert (block.positions, block.anchored_start, block.anchored_end, block.nullable) == \
        (1, False, True, True), f"{END_PATTERN!r} compiles to word 0 {block.positions}, " \
        f"{block.anchored_start}, {block.anchored_end}, {block.nullable}"
    assert (block.first, block.final, block.follow[0]) == (1, 1, 1)
    assert [byte for byte in range(256) if block.table[byte]] == [ord("a")]
    assert block.table[ord("a")] == 1
    model = [block.result(text.encode()) for text in STRINGS]
    assert model == END_RESULTS, f"the model gives {hexes(model)} for {END_PATTERN!r}"

    # jobs, all posted under HOLD
    await bench.tile_reset()
    listed = [
        (matcher_plan(space, "end_anchor", END_PATTERN, STRINGS), END_PATTERN, STRINGS),
        (matcher_plan(space, "optional_end", OPTIONAL_PATTERN, OPTIONAL_STRINGS),
         OPTIONAL_PATTERN, OPTIONAL_STRINGS),
    ]
    listed += [(matcher_plan(space, name, pattern, STRINGS), pattern, STRINGS)
               for name, pattern in CONTROL_PATTERNS.items()]
    cleared = [
        matcher_plan(space, "end_anchor_cleared", END_PATTERN, STRINGS, clear=True),
        matcher_plan(space, "end_anchor_count", END_PATTERN, STRINGS, clear=True, count=True),
        matcher_plan(space, "optional_end_count", OPTIONAL_PATTERN, OPTIONAL_STRINGS,
                     clear=True, count=True),
        matcher_plan(space, "both_anchored_count", CONTROL_PATTERNS["both_anchored"], STRINGS,
                     clear=True, count=True),
    ]
    plans = [plan for plan, _, _ in listed] + cleared
    rings = {queue: Ring(queue, space.take(32 * 8), 3, sequence=30 + queue)
             for queue in (top_jobs.QUEUE[Kind.REGULAR_EXPRESSION], top_jobs.PIPELINE_QUEUE)}
    for ring in rings.values():
        await bench.enable_ring(ring)
    for plan in plans:
        await bench.load(plan)
        await bench.post(rings[plan.queue], plan)
        assert plan.outcome.status.error == 0, f"{plan.name} is not a valid job"
    assert [plan.outcome.status.rows_out for plan in cleared] == \
        [len(STRINGS), len(STRINGS), len(OPTIONAL_STRINGS), 3]
    await bench.hold(False)

    # every result word, then status and memory against the model
    for plan, pattern, strings in listed:
        status = await bench.wait_done(plan)
        results = await check_results(bench, plan, pattern, strings, faults)
        if plan.name == "end_anchor" and results != END_RESULTS:
            faults.append(f"end_anchor gives {hexes(results)}, the rule {hexes(END_RESULTS)}")
        try:
            await bench.check(plan, status)
        except AssertionError as failure:
            faults.append(str(failure))
    for plan in cleared:
        status = await bench.wait_done(plan)
        bench.log.info("%s: %d rows in, %d out, model %d out", plan.name, status.rows_in,
                       status.rows_out, plan.outcome.status.rows_out)
        try:
            await bench.check(plan, status)
        except AssertionError as failure:
            faults.append(str(failure))
    assert not faults, "; ".join(faults)
    bench.check_board()
