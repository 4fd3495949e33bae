# =============================================================================
# test_graphs.py           Join and exchanged-stage graphs on the tile
# =============================================================================

import os
import random
import time

import cocotb

from starboard import placement, regex
import shapes
from tile_bench import (FixedJob, CheckFailure, model_shape, status_requests,
                        TILE_CONTROL, TILE_STATUS, UNITS_BUSY, JOBS_DONE, JOBS_FAILED)
from test_end_service import start, area, SEED

# "sample" runs a fixed sample in CI, "all" every graph
GRAPHS = os.environ.get("CONTROL_GRAPHS", "sample")
SAMPLE = int(os.environ.get("CONTROL_GRAPH_SAMPLE", "40"))

# Part k of n of the chosen graphs, "k/n", so that long runs can be split
SHARD = os.environ.get("CONTROL_GRAPH_SHARD", "0/1")

PATTERNS = 0x00F4_0000
PATTERN_TEXTS = ["i[gt]", "a", "^b", "c$", "(x|yz)+"]
LETTERS = b"abcxyzgit"


def column_zero(rng, rows):
    """Values whose bytes also form one three-letter string each, so a
    matcher on the column gives one result per row."""
    return [rng.choice(LETTERS) | rng.choice(LETTERS) << 8 | rng.choice(LETTERS) << 16
            for _ in range(rows)]


def expected_words(stage, exchanged):
    """Configuration words the dispatcher must send for a stage, by index."""
    words = {index + 1: word for index, word in enumerate(stage.config)}
    kind = shapes.KIND_NAME[stage.kind]
    if kind == "sel":
        used = range(1, 6)
        if exchanged:
            word = words[1] ^ (1 << 4 | 1 << 12)
            output = word >> 20 & 3
            if output < 2:
                word = word & ~(3 << 20) | (output ^ 1) << 20
            words[1] = word
    elif kind == "mad":
        used = range(1, 5)
        if exchanged:
            words[1], words[2] = words[2], words[1]
    elif kind == "agg":
        used = range(1, 2)
    else:
        used = range(2, 4)
    return {index: words[index] for index in used}


def placement_faults(monitor, record, job, result):
    """Engines, routes, channel and engine words of a job against the model."""
    faults = []
    wanted = [shapes.engine_number(engine) for engine in result.engines]
    if record["engines"] != wanted:
        return ["engines %s, model %s" % (record["engines"], wanted)]
    routes = shapes.route_words(result)
    if record["routes"] != routes:
        faults.append("routes %s, model %s" % (record["routes"], routes))
    _, channels, pipes = result.units()
    if record["channels"] != channels or record["pipes"] != pipes:
        faults.append("channels %s and pipes %s, model %s and %s" % (
            sorted(record["channels"]), sorted(record["pipes"]), sorted(channels), sorted(pipes)))
    start = record["start"]
    for number, (stage, engine) in enumerate(zip(job.stages, wanted)):
        held = monitor.engine_words(engine, start)
        kind, sources = result.stages[number]
        control = int(sources[1] is not None)
        if kind == "agg" and number in result.exchanged:
            control |= 2
        mask = 3 if kind == "agg" else 1
        if held.get(0, 0) & mask != control:
            faults.append("stage %d control word 0x%x, model 0x%x" % (number, held.get(0, 0), control))
        for index, word in expected_words(stage, number in result.exchanged).items():
            if held.get(index) != word:
                faults.append("stage %d word %d is %s, model 0x%x" % (
                    number, index, None if held.get(index) is None else hex(held[index]), word))

    # Channel words: mode and burst address of every column read and the write
    for (kind, index, port), (unit, channel) in result.port_sources.items():
        if unit != "channel":
            continue
        number = result.engines.index((kind, index))
        column = result.stages[number][1][port][1]
        held = monitor.engine_words(22 + channel, start)
        mode = 1 if kind == "rex" else 0
        if held.get(0, 0) & 3 != mode or held.get(1) != job.addresses[column] // 32:
            faults.append("channel %d words %s, model mode %d at burst 0x%x" % (
                channel, held, mode, job.addresses[column] // 32))
    if result.output_channel is not None:
        held = monitor.engine_words(22 + result.output_channel, start)
        if held.get(0, 0) & 3 != 2 or held.get(1) != job.output // 32:
            faults.append("write channel %d words %s, model mode 2 at burst 0x%x" % (
                result.output_channel, held, job.output // 32))
    return faults


def graph_job(number, shape, rng):
    rows = rng.randint(1, 40)
    stages = shapes.random_stages(shape, rng, [PATTERNS + 0x1000 * k for k in range(len(PATTERN_TEXTS))],
                                  4 * rows)
    columns = [column_zero(rng, rows), [rng.randrange(600) for _ in range(rows)]]
    return FixedJob("graph %d" % number, 4, stages, area(number % 4), columns, rows,
                    tag=0x1000 + number % 0x8000)


# The sample of CI has a time limit, so a job that never places fails the test
# instead of hanging it; the run over every graph has none.
GRAPHS_TIME_LIMIT_US = None if os.environ.get("CONTROL_GRAPHS") == "all" else 4800


@cocotb.test(timeout_time=GRAPHS_TIME_LIMIT_US, timeout_unit="us")
async def join_and_exchange_graphs(dut):
    bench, monitor, rings = await start(dut)
    rng = random.Random(SEED + 20)
    for number, text in enumerate(PATTERN_TEXTS):
        bench.memory.write(PATTERNS + 0x1000 * number, regex.compile(text))
    graphs = shapes.join_and_exchange_graphs()
    chosen = graphs if GRAPHS == "all" else shapes.graph_sample(graphs, SAMPLE, SEED)
    part, parts = (int(number) for number in SHARD.split("/"))
    chosen = chosen[part::parts]
    features = {}
    for shape in chosen:
        for feature in shapes.graph_features(shape):
            features[feature] = features.get(feature, 0) + 1
    missing = {(kind, name) for kind in ("join", "exchange") for name in ("sel", "mad", "agg")} \
        - set(features)
    assert parts > 1 or not missing, "the chosen graphs lack %s" % sorted(missing)

    ring = rings[4]
    ring.slot, ring.sequence = 0, 5000
    await ring.enable(bench)
    await bench.write_register(TILE_CONTROL, 0)
    began = time.time()
    faults, codes = [], {}
    checked_registers = 0
    for number, shape in enumerate(chosen):
        job = graph_job(number, shape, rng)
        job.load(bench.memory)
        result = placement.place(model_shape(job.stages))
        job.post(bench, ring)
        monitor.clear()

        # The busy registers while the job runs, where it runs long enough to read them
        while not any(d["tag"] == job.tag for d in monitor.dispatches):
            await bench.cycles(1)
        units = await bench.read_register(UNITS_BUSY)
        engines = await bench.read_register(TILE_STATUS)
        running = not bench.memory.read(job.status, 1)[0] & 1
        try:
            status = await job.check(bench, 30000)
        except CheckFailure as failure:
            faults.append("%s: %s" % (shape, failure))
            if len(faults) > 20:
                break
            continue
        codes[status.error] = codes.get(status.error, 0) + 1
        await bench.cycles(30)
        record = monitor.job(job.tag)
        if record is None or record.get("start") is None:
            faults.append("%s: no dispatch and start seen" % (shape,))
            continue
        requests = status_requests(bench, job, record["start"])
        if len(requests) != 1:
            faults.append("%s: status write requests at %s" % (shape, requests))
        for fault in placement_faults(monitor, record, job, result):
            faults.append("%s: %s" % (shape, fault))
        if running:
            checked_registers += 1
            _, channels, pipes = result.units()
            wanted_units = sum(1 << c for c in channels) | sum(1 << (8 + p) for p in pipes)
            wanted_engines = sum(1 << e for e in record["engines"])
            if units & 0xFFFF != wanted_units or engines & 0x3FFFFF != wanted_engines:
                faults.append("%s: UNITS_BUSY 0x%x and TILE_STATUS 0x%x, model 0x%x and 0x%x" % (
                    shape, units, engines, wanted_units, wanted_engines))
        if len(faults) > 20:
            break
    done = await bench.read_register(JOBS_DONE)
    failed = await bench.read_register(JOBS_FAILED)
    if not faults and done + failed != len(chosen):
        faults.append("JOBS_DONE %d and JOBS_FAILED %d after %d jobs" % (done, failed, len(chosen)))
    dut._log.info("%d graphs (%s, part %s) in %.0f s, error codes %s, busy registers checked on %d, "
                  "features %s", len(chosen), GRAPHS, SHARD, time.time() - began, sorted(codes.items()),
                  checked_registers, sorted(features.items()))
    assert not faults, "%d faults, first %s" % (len(faults), faults[:5])
