# =============================================================================
# test_no_matchers.py      Tile built without regular-expression matchers
# =============================================================================

import random

import cocotb

from starboard import jobs, regex
from starboard.jobs import Stage, column_source, stage_source
from test_tile import start, column_values, PATTERNS, REX, SEL, AGG
from tile_bench import TILE_CONTROL, JOBS_DONE, JOBS_FAILED


@cocotb.test()
async def matcher_stages_do_not_place(dut):
    bench, host = await start(dut)
    rng = random.Random(41)
    bench.memory.write(PATTERNS, regex.compile("ab"))
    area = b"ab\0b\0cab\0"
    matched = host.job(3, [Stage(REX, column_source(0), jobs.regex_config(PATTERNS, len(area)))],
                       columns=[area])
    counted = host.job(4, [Stage(SEL, column_source(0), jobs.select_config()),
                           Stage(AGG, stage_source(0), jobs.aggregate_config(0))],
                       columns=[column_values(rng, 9)], rows=9, result=True)
    for job in (matched, counted):
        host.post(job)
    await bench.write_register(TILE_CONTROL, 0)
    status = await bench.wait_status(matched["status"])
    assert status.error == jobs.NO_PLACEMENT and status.sequence == matched["expected"].status.sequence
    await host.finish(counted)
    assert await bench.read_register(JOBS_DONE) == 1
    assert await bench.read_register(JOBS_FAILED) == 1
