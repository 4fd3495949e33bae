# =============================================================================
# test_tile.py             Dispatcher, registers and trace in sb_tile
# =============================================================================

import os
import random
import struct
import types

import cocotb

from starboard import jobs, model, placement, regex
from starboard.jobs import Stage, column_source, stage_source
import shapes
from tile_bench import (TileBench, UnitMonitor, CheckFailure, model_shape, words, queue_register,
                        TILE_CONTROL, TILE_STATUS, POLL_INTERVAL, JOBS_DONE, JOBS_FAILED,
                        STATUS_LOST, UNITS_BUSY, TRACE_CONTROL, TRACE_STATUS, CYCLE_COUNT,
                        QUEUE_BASE, QUEUE_SIZE, QUEUE_HEAD, QUEUE_SEQ, QUEUE_ENABLE, ENGINE_MASK)
from test_graphs import placement_faults

SEED = int(os.environ.get("CONTROL_SEED", "3"))

# Rings start empty, so their expected numbers must not match zeroed slots
FIRST_SEQUENCE = 1000

RING = 0x0010_0000
ARGUMENTS = 0x0020_0000
STATUS = 0x0030_0000
COLUMNS = 0x0100_0000
OUTPUTS = 0x0200_0000
PATTERNS = 0x0280_0000

SEL, MAD, AGG, REX = (jobs.KIND_SELECTION, jobs.KIND_MULTIPLY_ADD, jobs.KIND_AGGREGATION,
                      jobs.KIND_REGULAR_EXPRESSION)
QUEUE_OF_KIND = {SEL: 0, MAD: 1, AGG: 2, REX: 3}


def ring_base(queue):
    return RING + 0x1000 * queue


class Host:
    """Builds jobs in the bench memory and predicts them with the model."""

    def __init__(self, bench):
        self.bench = bench
        self.jobs = 0
        self.slots = [0] * 5
        self.sequences = [FIRST_SEQUENCE] * 5

    def areas(self):
        number = self.jobs
        self.jobs += 1
        # Every job has its own areas, none of them reaching the next region
        assert number < 1024
        return (number, ARGUMENTS + 0x400 * number, STATUS + 0x20 * number,
                COLUMNS + 0x4000 * number, OUTPUTS + 0x1000 * number)

    def job(self, queue, stages, columns=(), rows=0, tag=None, opcode=None, argument=None,
            status=None, header=None, result=False, strings=None):
        number, argument_area, status_area, column_area, output_area = self.areas()
        memory = self.bench.memory
        addresses = []
        for index, column in enumerate(columns):
            address = column_area + 0x1000 * index
            if isinstance(column, bytes):
                memory.write(address, column)
            elif column is not None:
                memory.write(address, words(column))
            addresses.append(address)
        block = jobs.build_argument_block(
            stages, row_count=rows, columns=addresses,
            output_address=0 if result else output_area,
            result_address=output_area if result else 0)
        if header is not None:
            block = header(bytearray(block), addresses, output_area)
        memory.write(argument_area, block)
        argument = argument_area if argument is None else argument
        status = status_area if status is None else status
        if opcode is None:
            opcode = queue + 1
        tag = number if tag is None else tag
        return {"queue": queue, "opcode": opcode, "argument": argument, "status": status,
                "output": output_area, "columns": addresses, "stages": stages, "number": number,
                "tag": tag}

    def post(self, job):
        queue = job["queue"]
        job["descriptor"] = jobs.build_descriptor(self.sequences[queue], job["opcode"],
                                                  job["argument"], job["status"], job["tag"])
        expected_memory = self.bench.memory.copy()
        job["expected"] = model.run_job(expected_memory, job["descriptor"], queue)
        job["expected_memory"] = expected_memory
        self.bench.post(ring_base(queue), self.slots[queue], job["descriptor"])
        self.slots[queue] = (self.slots[queue] + 1) % 32
        self.sequences[queue] += 1
        return job

    async def finish(self, job, limit=200000):
        expected = job["expected"]
        if expected.dropped:
            return None
        status = await self.bench.wait_status(job["status"], limit)
        if status.error and expected.possible_errors:
            assert status.error in expected.possible_errors, (status, expected.possible_errors)
        else:
            assert status.compare(expected.status), "job %d: status %s, model %s" % (
                job["number"], status, expected.status)
        for address, length in expected.writes[:-1]:
            got = self.bench.memory.read(address, length)
            want = job["expected_memory"].read(address, length)
            assert got == want, "job %d: %d bytes at 0x%x differ from the model" % (
                job["number"], length, address)
        return status


async def start(dut, density=1.0, seed=SEED):
    bench = TileBench(dut, seed=seed, density=density)
    await bench.start()
    host = Host(bench)
    await bench.write_register(POLL_INTERVAL, 16)
    for queue in range(5):
        await bench.setup_queue(queue, ring_base(queue), 5, sequence=FIRST_SEQUENCE)
    return bench, host


def column_values(rng, rows, low=-1000, high=1000):
    return [rng.randint(low, high) for _ in range(rows)]


# ----------------------------------------------------------------------------
# Fetch, run and status
# ----------------------------------------------------------------------------
@cocotb.test()
async def fetch_and_status(dut):
    bench, host = await start(dut)
    rng = random.Random(SEED)
    await bench.setup_queue(0, ring_base(0), 3, head=6, sequence=100)
    host.slots[0] = 6
    host.sequences[0] = 100
    job = host.post(host.job(0, [Stage(SEL, column_source(0),
                                       jobs.select_config(jobs.GT, constant1=3))],
                             columns=[column_values(rng, 7, -10, 10)], rows=7))
    await bench.write_register(TILE_CONTROL, 0)
    status = await host.finish(job)
    assert status.error == 0 and status.rows_in == 7
    assert await bench.read_register(queue_register(0, QUEUE_HEAD)) == 7
    assert await bench.read_register(queue_register(0, QUEUE_SEQ)) == 101
    assert await bench.read_register(JOBS_DONE) == 1
    assert await bench.read_register(JOBS_FAILED) == 0
    assert await bench.read_register(UNITS_BUSY) == 0
    assert await bench.read_register(queue_register(0, QUEUE_BASE)) == ring_base(0)
    dut._log.info("status %s after %d tile cycles", status, status.tile_cycles)


# ----------------------------------------------------------------------------
# HOLD and release
# ----------------------------------------------------------------------------
async def hold_release_run(bench, host, density):
    bench.density = density
    await bench.write_register(TILE_CONTROL, 1)
    await bench.write_register(POLL_INTERVAL, 16)
    for queue in range(5):
        await bench.setup_queue(queue, ring_base(queue), 5, sequence=FIRST_SEQUENCE)
    host.slots = [0] * 5
    host.sequences = [FIRST_SEQUENCE] * 5
    rng = random.Random(11)
    posted = [
        host.post(host.job(1, [Stage(MAD, (column_source(0), column_source(1)),
                                     jobs.multiply_add_config(3, -2, 5, 1))],
                           columns=[column_values(rng, 9), column_values(rng, 9)], rows=9)),
        host.post(host.job(0, [Stage(SEL, column_source(0),
                                     jobs.select_config(jobs.LT, constant1=0))],
                           columns=[column_values(rng, 12)], rows=12)),
    ]
    await bench.cycles(300)
    before = len(bench.requests)
    assert before == 0 or bench.requests[-1][0] < bench.enabled - 250, "requests while HOLD is set"

    release = {}

    def watch(index):
        if "index" not in release and int(bench.dut.u_registers.hold_bit.value) == 0:
            release["index"] = index
    bench.observers.append(watch)
    await bench.write_register(TILE_CONTROL, 0)
    statuses = [await host.finish(job) for job in posted]
    bench.observers.remove(watch)
    # Addresses differ between runs because every job gets its own areas
    timeline = [(index - release["index"], write) for index, write, _ in bench.requests[before:]]
    timeline.append(bench.requests[before][2])
    return timeline, [status.tile_cycles for status in statuses]


@cocotb.test()
async def hold_and_release(dut):
    bench, host = await start(dut)
    first, cycles_first = await hold_release_run(bench, host, 1.0)
    await bench.tile_reset()
    bench.requests.clear()
    second, cycles_second = await hold_release_run(bench, host, 0.45)
    assert first[-1] == ring_base(0) // 32 and first[0][1] == 0, "first request is not the poll of queue 0"
    differences = [(a, b) for a, b in zip(first, second) if a != b]
    assert first == second, "request timing after release depends on the stall pattern: %s" % (
        differences[:4],)
    assert cycles_first == cycles_second
    dut._log.info("first poll %d enabled cycles after HOLD is seen cleared, %d requests identical",
                  first[0][0], len(first))


@cocotb.test()
async def hold_discards_polls_in_flight(dut):
    bench, host = await start(dut)
    rng = random.Random(5)
    slot_burst = ring_base(0) // 32
    job = host.post(host.job(0, [Stage(SEL, column_source(0), jobs.select_config())],
                             columns=[column_values(rng, 4)], rows=4))
    seen = {}

    def watch(index):
        if "poll" not in seen and bench.requests and bench.requests[-1][2] == slot_burst:
            seen["poll"] = bench.requests[-1][0]
    bench.observers.append(watch)
    await bench.write_register(TILE_CONTROL, 0)
    while "poll" not in seen:
        await bench.cycles(1)
    await bench.write_register(TILE_CONTROL, 1)
    held = bench.enabled
    assert held - seen["poll"] < 16, "HOLD landed after the poll returned"
    await bench.cycles(400)
    assert await bench.read_register(queue_register(0, QUEUE_HEAD)) == 0
    assert await bench.read_register(queue_register(0, QUEUE_SEQ)) == FIRST_SEQUENCE
    assert not bench.memory.read(job["status"], 1)[0] & 1
    # A request raised before HOLD is held until the arbiter grants it
    assert all(index < held + 8 for index, _, _ in bench.requests)
    await bench.write_register(TILE_CONTROL, 0)
    await host.finish(job)
    assert await bench.read_register(queue_register(0, QUEUE_HEAD)) == 1


# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------
@cocotb.test()
async def queues_disabled_after_reset(dut):
    bench, host = await start(dut)
    await bench.setup_queue(2, 0, 4, head=3, sequence=9)
    await bench.tile_reset()
    for queue in range(5):
        for offset in (QUEUE_BASE, QUEUE_SIZE, QUEUE_HEAD, QUEUE_SEQ, QUEUE_ENABLE):
            assert await bench.read_register(queue_register(queue, offset)) == 0
    assert await bench.read_register(TILE_CONTROL) == 1
    assert await bench.read_register(POLL_INTERVAL) == 256
    # A slot that matches the reset values must not be fetched
    bench.memory.write(0, jobs.build_descriptor(0, 1, ARGUMENTS, STATUS))
    await bench.write_register(TILE_CONTROL, 0)
    await bench.write_register(POLL_INTERVAL, 16)
    await bench.cycles(600)
    assert not bench.requests, "the tile polled after reset without an enabled queue"
    assert await bench.read_register(CYCLE_COUNT) > 500


# ----------------------------------------------------------------------------
# Errors found before any unit runs
# ----------------------------------------------------------------------------
def stages_of(shape):
    stages = []
    for kind, sources in shape:
        codes = [0 if s is None else column_source(s[1]) if s[0] == "column" else stage_source(s[1])
                 for s in sources]
        config = jobs.select_config() if kind == "sel" else \
            jobs.multiply_add_config(1, 1, 0, 0) if kind == "mad" else jobs.aggregate_config(0)
        stages.append(Stage(shapes.KIND_CODE[kind], codes, config))
    return stages


def set_word(offset, value):
    def change(block, columns, output):
        struct.pack_into("<I", block, offset, value & 0xFFFFFFFF)
        return bytes(block)
    return change


@cocotb.test()
async def pre_start_errors(dut):
    bench, host = await start(dut)
    rng = random.Random(7)
    column = column_values(rng, 6)
    select = [Stage(SEL, column_source(0), jobs.select_config())]
    top = (1 << 26) - 32
    long_column = column_values(rng, 16)
    big_pattern = regex.compile("a" * 32)
    pattern_33 = bytearray(big_pattern)
    pattern_33[0] = 33
    bench.memory.write(PATTERNS, bytes(pattern_33))
    bench.memory.write(PATTERNS + 0x1000, regex.compile("ab"))
    strings = b"ab\0xab\0\0"

    cases = [
        ("bad opcode", dict(queue=0, stages=select, columns=[column], rows=6, opcode=2), 1),
        ("opcode 9", dict(queue=4, stages=select, columns=[column], rows=6, opcode=9), 1),
        ("argument misaligned", dict(queue=0, stages=select, columns=[column], rows=6,
                                     argument=ARGUMENTS + 0x3F808), 2),
        ("argument beyond", dict(queue=0, stages=select, columns=[column], rows=6,
                                 argument=1 << 26), 3),
        ("stage count 0", dict(queue=4, stages=select, columns=[column], rows=6,
                               header=set_word(0, 0)), 2),
        ("stage count 2 on queue 0", dict(queue=0, stages=select + select, columns=[column],
                                          rows=6), 2),
        ("kind of another queue", dict(queue=1, stages=select, columns=[column], rows=6), 2),
        ("operator 9", dict(queue=0, stages=[Stage(SEL, column_source(0), (9,))],
                            columns=[column], rows=6), 2),
        ("operand B alone", dict(queue=0, stages=[Stage(SEL, column_source(0), (1 << 4,))],
                                 columns=[column], rows=6), 2),
        ("output code 3", dict(queue=0, stages=[Stage(SEL, column_source(0), (3 << 20,))],
                               columns=[column], rows=6), 2),
        ("shift 64", dict(queue=1, stages=[Stage(MAD, column_source(0),
                                                 jobs.multiply_add_config(1, 1, 0, 64))],
                          columns=[column], rows=6), 2),
        ("aggregation not last", dict(queue=4, stages=[Stage(AGG, column_source(0)),
                                                       Stage(SEL, stage_source(0))],
                                      columns=[column], rows=6), 2),
        ("513 groups", dict(queue=2, stages=[Stage(AGG, (column_source(0), column_source(1)),
                                                   jobs.aggregate_config(513))],
                            columns=[column, column], rows=6, result=True), 2),
        ("groups without ids", dict(queue=2, stages=[Stage(AGG, column_source(0),
                                                           jobs.aggregate_config(3))],
                                    columns=[column], rows=6, result=True), 2),
        ("output not taken", dict(queue=4, stages=select + select, columns=[column], rows=6), 2),
        ("output taken twice", dict(queue=4, stages=select + [
            Stage(SEL, (stage_source(0), stage_source(0)), jobs.select_config())],
            columns=[column], rows=6), 2),
        ("later stage source", dict(queue=4, stages=[Stage(SEL, stage_source(1)),
                                                     Stage(SEL, column_source(0))],
                                    columns=[column], rows=6), 2),
        ("source code 5", dict(queue=0, stages=[Stage(SEL, (column_source(0), 5))],
                               columns=[column], rows=6), 2),
        ("port 0 open", dict(queue=0, stages=[Stage(SEL, (0, column_source(0)))],
                             columns=[column], rows=6), 2),
        ("column misaligned", dict(queue=0, stages=select, columns=[column], rows=6,
                                   header=set_word(16, COLUMNS + 0x3F104)), 2),
        ("output misaligned", dict(queue=0, stages=select, columns=[column], rows=6,
                                   header=set_word(4, OUTPUTS + 8)), 2),
        ("matcher takes a stage", dict(queue=4, stages=select + [
            Stage(REX, stage_source(0), jobs.regex_config(PATTERNS + 0x1000, 8))],
            columns=[column], rows=6), 2),
        ("pattern misaligned", dict(queue=3, stages=[Stage(REX, column_source(0),
                                                           jobs.regex_config(PATTERNS + 4, 8))],
                                    columns=[strings]), 2),
        ("column beyond", dict(queue=0, stages=select, columns=[long_column], rows=16,
                               header=set_word(16, top)), 3),
        ("output beyond", dict(queue=0, stages=select, columns=[long_column], rows=16,
                               header=set_word(4, top)), 3),
        ("result beyond", dict(queue=2, stages=[Stage(AGG, (column_source(0), column_source(1)),
                                                      jobs.aggregate_config(512))],
                               columns=[column, column], rows=6, result=True,
                               header=set_word(8, (1 << 26) - 0x1000)), 3),
        ("pattern beyond", dict(queue=3, stages=[Stage(REX, column_source(0),
                                                       jobs.regex_config(top, 8))],
                                columns=[strings]), 3),
        ("strings beyond", dict(queue=3, stages=[Stage(REX, column_source(0),
                                                       jobs.regex_config(PATTERNS + 0x1000, 0x100))],
                                columns=[strings], header=set_word(16, top)), 3),
        ("block beyond", dict(queue=4, stages=select, columns=[column], rows=6,
                              argument=(1 << 26) - 32), 3),
        ("too many rows", dict(queue=0, stages=select, columns=[column], rows=1 << 30), 3),
        ("pattern of 33", dict(queue=3, stages=[Stage(REX, column_source(0),
                                                      jobs.regex_config(PATTERNS, 8))],
                               columns=[strings]), 4),
        ("status misaligned", dict(queue=0, stages=select, columns=[column], rows=6,
                                   status=STATUS + 0x7F004), None),
        ("status beyond", dict(queue=0, stages=select, columns=[column], rows=6,
                               status=1 << 26), None),
    ]
    # The block beyond the top of memory needs its header there
    posted = []
    for name, arguments, code in cases:
        job = host.job(**arguments)
        if name == "block beyond":
            bench.memory.write((1 << 26) - 32, bench.memory.read(ARGUMENTS + 0x400 * job["number"], 32))
        job["name"] = name
        posted.append((host.post(job), code))
        if host.slots[job["queue"]] == 0:
            raise CheckFailure("ring too small for the case list")

    await bench.write_register(TILE_CONTROL, 0)
    failed = lost = 0
    for job, code in posted:
        expected = job["expected"]
        if code is None:
            assert expected.dropped, job["name"]
            lost += 1
            continue
        assert expected.status.error == code, "%s: model gives %d" % (job["name"], expected.status.error)
        status = await host.finish(job)
        assert status.error == code, "%s: %s" % (job["name"], status)
        assert status.rows_in == 0 and status.rows_out == 0
        failed += 1
    await bench.cycles(400)
    for job, code in posted:
        if code is None:
            assert bench.memory.read(job["status"] % (1 << 26), 32) == bytes(32)
    assert await bench.read_register(JOBS_FAILED) == failed
    assert await bench.read_register(STATUS_LOST) == lost
    assert await bench.read_register(JOBS_DONE) == 0
    dut._log.info("%d error statuses and %d lost descriptors as the model", failed, lost)


@cocotb.test()
async def placement_waits_for_busy_units(dut):
    """A job that places on an idle tile but not beside a running job waits
    for its units and is not failed, and no job fetched after it is placed
    before it, even one that fits beside the running job."""
    bench, host = await start(dut)
    monitor = UnitMonitor(bench)
    rng = random.Random(37)
    bench.memory.write(PATTERNS + 0x1000, regex.compile("ab"))
    running = [("sel", [("column", 0), None])]
    blocked = [("mad", [("column", 3), ("column", 0)]), ("mad", [("column", 0), ("column", 2)]),
               ("agg", [("stage", 0), ("stage", 1)])]
    later = [("rex", [("column", 0)])]
    busy = placement.place(running).units()
    idle = placement.place(blocked)
    assert idle is not None and placement.place(blocked, *busy) is None
    assert placement.place(later, *busy) is not None
    beside = placement.place(later, *idle.units())

    rows = 1000
    first = host.post(host.job(0, stages_of(running), columns=[column_values(rng, rows)], rows=rows))
    second = host.post(host.job(4, stages_of(blocked), columns=[column_values(rng, rows)] * 4,
                                rows=rows, result=True))
    await bench.write_register(TILE_CONTROL, 0)

    # Post the matcher job once the blocked job is fetched, so it is younger
    while not any(not write and address == second["argument"] // 32
                  for _, write, address in bench.requests):
        await bench.cycles(10)
    slot = (ring_base(3) + 32 * host.slots[3]) // 32
    text = b"ab\0xab\0\0abab\0ba\0"
    third = host.post(host.job(3, [Stage(REX, column_source(0),
                                         jobs.regex_config(PATTERNS + 0x1000, len(text)))],
                               columns=[text]))

    for job in (first, second, third):
        status = await host.finish(job)
        assert status.error == 0, "job %d: %s" % (job["number"], status)
    await bench.cycles(100)
    one, two, three = (monitor.job(job["tag"]) for job in (first, second, third))
    fetched = max(index for index, write, address in bench.requests
                  if not write and address == slot and index < three["dispatch"]["index"])
    if fetched > one["free"]:
        raise CheckFailure("the matcher job was fetched at %d, after the first job was freed at %d"
                           % (fetched, one["free"]))
    assert two["start"] > one["free"], "blocked job started at %d, units freed at %d" % (
        two["start"], one["free"])
    assert two["engines"] == [shapes.engine_number(e) for e in idle.engines], two["engines"]
    assert three["start"] > two["start"], \
        "matcher job fetched at %d started at %d, before the blocked job at %d" % (
            fetched, three["start"], two["start"])
    assert three["engines"] == [shapes.engine_number(e) for e in beside.engines], three["engines"]
    assert await bench.read_register(JOBS_DONE) == 3
    assert await bench.read_register(JOBS_FAILED) == 0
    dut._log.info("blocked job started %d cycles after the free; the matcher job, fetched %d "
                  "cycles before that free, started %d cycles after the blocked job",
                  two["start"] - one["free"], one["free"] - fetched, three["start"] - two["start"])


# ----------------------------------------------------------------------------
# Placement of the Q6 shape
# ----------------------------------------------------------------------------
def crossbar_selects(dut):
    return [int(dut.u_crossbar.route[engine].select.value) for engine in range(22)]


def decoded_route(word):
    """Select flops of sb_crossbar for a route word."""
    port0, port1 = word & 3, word >> 2 & 3
    return (word & 0x70) | (port1 == 2) << 3 | (port1 == 1) << 2 | (port0 == 2) << 1 | (port0 == 1)


@cocotb.test()
async def q6_placement(dut):
    bench, host = await start(dut, density=0.7)
    monitor = UnitMonitor(bench)
    during = []

    def sample(index):
        if not during and monitor.starts and index > monitor.starts[0][0]:
            during.append(crossbar_selects(bench.dut))
    bench.observers.append(sample)
    rng = random.Random(17)
    rows = 41
    shipdate = [rng.randint(0, 400) for _ in range(rows)]
    discount = [rng.randint(0, 10) for _ in range(rows)]
    quantity = [rng.randint(1, 50) for _ in range(rows)]
    price = [rng.randint(100, 10000) for _ in range(rows)]
    stages = [
        Stage(SEL, (column_source(0), column_source(1)),
              jobs.select_config(jobs.RANGE, jobs.OPERAND_A, 100, 300,
                                 jobs.RANGE, jobs.OPERAND_B, 5, 7)),
        Stage(SEL, (stage_source(0), column_source(2)),
              jobs.select_config(jobs.LT, jobs.OPERAND_B, 24, 0)),
        Stage(MAD, (stage_source(1), column_source(3)), jobs.multiply_add_config(0, 1, 0, 0)),
        Stage(AGG, stage_source(2), jobs.aggregate_config(0)),
    ]
    job = host.post(host.job(4, stages, columns=[shipdate, discount, quantity, price],
                             rows=rows, result=True))
    await bench.write_register(TILE_CONTROL, 0)
    status = await host.finish(job)
    await bench.cycles(200)
    bench.observers.remove(sample)

    reference = placement.place(model_shape(stages))
    _, channels, pipes = reference.units()
    assert len(channels) == 4 and len(pipes) == 3, "Q6 uses four channels and three pipes"
    assert len(monitor.dispatches) == 1 and len(monitor.starts) == 1, \
        (monitor.dispatches, monitor.starts)
    record = monitor.job(job["tag"])
    described = types.SimpleNamespace(stages=stages, addresses=job["columns"], output=job["output"])
    faults = placement_faults(monitor, record, described, reference)

    # Crossbar selects while the job runs and after its units are freed
    routes = shapes.route_words(reference)
    wanted = [decoded_route(routes.get(engine, 0)) for engine in range(22)]
    if not during or during[0] != wanted:
        faults.append("crossbar selects %s while running, routes give %s" % (during, wanted))
    if record["free"] is None or any(crossbar_selects(dut)):
        faults.append("crossbar selects %s after the free at %s" % (crossbar_selects(dut),
                                                                   record["free"]))
    assert not faults, "; ".join(faults)
    dut._log.info("Q6 placed on engines %s, channels %s, pipes %s, routes %s, rows out %d",
                  record["engines"], sorted(channels), sorted(pipes),
                  {engine: hex(word) for engine, word in routes.items()}, status.rows_out)


# ----------------------------------------------------------------------------
# Result writes before the status word
# ----------------------------------------------------------------------------
@cocotb.test()
async def status_after_results(dut):
    bench, host = await start(dut, density=0.6)
    rng = random.Random(23)
    rows = 23
    groups = 5
    values = column_values(rng, rows)
    ids = [rng.randrange(groups) for _ in range(rows)]
    grouped = host.job(2, [Stage(AGG, (column_source(0), column_source(1)),
                                 jobs.aggregate_config(groups))],
                       columns=[values, ids], rows=rows, result=True)
    filtered = host.job(0, [Stage(SEL, column_source(0), jobs.select_config(jobs.GT, constant1=-500))],
                        columns=[column_values(rng, 37)], rows=37)
    for job in (grouped, filtered):
        bench.memory.write(job["output"], b"\xaa" * 512)
    host.post(grouped)
    host.post(filtered)
    await bench.write_register(TILE_CONTROL, 0)
    for job in (grouped, filtered):
        status = await host.finish(job)
        area = 16 * groups if job is grouped else 4 * status.rows_out
        assert bench.memory.read(job["output"] + area, 512 - area) == b"\xaa" * (512 - area), \
            "bytes written beyond the result area"
        status_index = bench.write_index(job["status"])
        last_result = max(bench.write_index(job["output"] + offset) for offset in range(0, area, 4))
        assert last_result < status_index, "status word requested before a result write"


# ----------------------------------------------------------------------------
# Run-time error and drain
# ----------------------------------------------------------------------------
@cocotb.test()
async def runtime_error_drain(dut):
    bench, host = await start(dut, density=0.8)
    rng = random.Random(29)
    rows = 300
    values = column_values(rng, rows)
    ids = [rng.randrange(4) for _ in range(rows)]
    ids[150] = 9
    bad = host.job(2, [Stage(AGG, (column_source(0), column_source(1)), jobs.aggregate_config(4))],
                   columns=[values, ids], rows=rows, result=True)
    ids = [rng.randrange(4) for _ in range(rows)]
    good = host.job(2, [Stage(AGG, (column_source(0), column_source(1)), jobs.aggregate_config(4))],
                    columns=[values, ids], rows=rows, result=True)
    host.post(bad)
    host.post(good)
    await bench.write_register(TILE_CONTROL, 0)
    status = await host.finish(bad)
    assert status.error == jobs.GROUP_RANGE
    status = await host.finish(good)
    assert status.error == 0 and status.rows_out == rows
    await bench.cycles(200)
    assert await bench.read_register(UNITS_BUSY) == 0


# ----------------------------------------------------------------------------
# Matcher with its pattern block
# ----------------------------------------------------------------------------
@cocotb.test()
async def regex_job(dut):
    bench, host = await start(dut, density=0.7)
    bench.memory.write(PATTERNS, regex.compile("i[gt]"))
    texts = [b"kiwi", b"fig", b"", b"IT", b"git", b"bit", b"", b"tig"]
    area = b"".join(text + b"\0" for text in texts)
    count = host.job(4, [Stage(REX, column_source(0), jobs.regex_config(PATTERNS, len(area), True)),
                         Stage(AGG, stage_source(0), jobs.aggregate_config(0))],
                     columns=[area], result=True)
    listing = host.job(3, [Stage(REX, column_source(0), jobs.regex_config(PATTERNS, len(area)))],
                       columns=[area])
    host.post(count)
    host.post(listing)
    await bench.write_register(TILE_CONTROL, 0)
    for job in (count, listing):
        status = await host.finish(job)
        assert status.rows_in == len(texts)


# ----------------------------------------------------------------------------
# Trace capture of one job
# ----------------------------------------------------------------------------
@cocotb.test()
async def trace_of_one_job(dut):
    bench, host = await start(dut, density=0.8)
    rng = random.Random(31)
    job = host.job(1, [Stage(MAD, (column_source(0), column_source(1)),
                             jobs.multiply_add_config(2, 3, 1, 0))],
                   columns=[column_values(rng, 20), column_values(rng, 20)], rows=20, tag=0x5A5A)
    other = host.job(0, [Stage(SEL, column_source(0), jobs.select_config())],
                     columns=[column_values(rng, 20)], rows=20)
    control = (1 | 1 << 4 | 1 << 6 | 1 << 7 | 1 << 12 | 0x5A5A << 16)
    await bench.write_register(TRACE_CONTROL, control)
    assert await bench.read_register(TRACE_STATUS) & 1
    host.post(other)
    host.post(job)
    await bench.write_register(TILE_CONTROL, 0)
    await host.finish(other)
    await host.finish(job)
    await bench.cycles(50)
    status = await bench.read_register(TRACE_STATUS)
    count = status >> 16 & 0x1FFF
    assert status & 0b0110 == 0b0010 and count > 0, hex(status)
    entries = [await bench.read_trace(index) for index in range(count)]
    events = [entry >> 68 for entry in entries]
    stamps = [entry >> 40 & 0xFFFFFFF for entry in entries]
    first = entries[0]
    assert events[0] == 1 and stamps[0] == 0 and (first >> 3) & 0xFFFF == 0x5A5A and first & 7 == 1
    assert stamps == sorted(stamps)
    replies = [entry for entry in entries if entry >> 68 == 4]
    channels = {(entry >> 21) & 0xF for entry in replies}
    assert len(replies) == 2 * ((20 + 7) // 8) and channels <= set(range(8)), channels
    ends = [entry for entry in entries if entry >> 68 == 2 and (entry >> 3) & 0xFFFF == 0x5A5A]
    assert len(ends) == 1
    dut._log.info("trace holds %d entries, last stamp %d", count, stamps[-1])


# ----------------------------------------------------------------------------
# Mixed jobs on every queue
# ----------------------------------------------------------------------------
MIXED_PATTERNS = ["i[gt]", "a", "^b", "c$", "ab*c", "(x|yz)+", "."]


def string_area(rng, length):
    """NUL-terminated strings of a few letters, padded with one unterminated tail."""
    area = bytearray()
    while len(area) < length:
        area += bytes(rng.choice(b"abcxyzgit") for _ in range(rng.randint(0, 6))) + b"\0"
    return bytes(area[:length])


def random_job(host, rng):
    shape = shapes.random_shape(rng)
    rows = rng.randint(0, 60)
    stages = []
    for kind, sources in shape:
        codes = [0 if s is None else column_source(s[1]) if s[0] == "column" else stage_source(s[1])
                 for s in sources]
        if kind == "sel":
            config = jobs.select_config(rng.choice([jobs.TRUE, jobs.LT, jobs.GT, jobs.NE]),
                                        constant1=rng.randint(-200, 200))
        elif kind == "mad":
            config = jobs.multiply_add_config(rng.randint(-5, 5), rng.randint(-5, 5),
                                              rng.randint(-50, 50), rng.randint(0, 3))
        elif kind == "rex":
            pattern = rng.randrange(len(MIXED_PATTERNS))
            # Roughly two rows per string keeps some joins aligned
            config = jobs.regex_config(PATTERNS + 0x1000 * pattern, rng.choice([rows, 2 * rows, 4 * rows]),
                                       rng.random() < 0.5)
        else:
            config = jobs.aggregate_config(0)
        stages.append(Stage(shapes.KIND_CODE[kind], codes, config))
    queue = QUEUE_OF_KIND[stages[0].kind] if len(stages) == 1 else 4
    columns = [string_area(rng, 4 * rows + 8) for _ in range(4)]
    return host.job(queue, stages, columns=columns, rows=rows, result=stages[-1].kind == AGG)


@cocotb.test()
async def mixed_jobs(dut):
    bench, host = await start(dut, density=float(os.environ.get("CONTROL_DENSITY", "0.75")))
    rng = random.Random(SEED + 40)
    for number, pattern in enumerate(MIXED_PATTERNS):
        bench.memory.write(PATTERNS + 0x1000 * number, regex.compile(pattern))
    count = int(os.environ.get("CONTROL_MIXED_JOBS", "40"))
    posted = []
    for _ in range(count):
        job = random_job(host, rng)
        if host.slots[job["queue"]] == 31:
            continue
        posted.append(host.post(job))
    await bench.write_register(TILE_CONTROL, 0)
    codes = {}
    for job in posted:
        status = await host.finish(job, limit=400000)
        codes[status.error] = codes.get(status.error, 0) + 1
    await bench.cycles(500)
    assert await bench.read_register(JOBS_DONE) + await bench.read_register(JOBS_FAILED) == len(posted)
    assert await bench.read_register(UNITS_BUSY) == 0
    dut._log.info("%d mixed jobs agree with the model, error codes %s", len(posted), sorted(codes.items()))



# ----------------------------------------------------------------------------
# Tile reset in the middle of a job and after completed jobs
# ----------------------------------------------------------------------------
# Enabled cycles from the start of the job to the reset, about a third of the job
RESET_AFTER = 500


@cocotb.test()
async def tile_reset_mid_job(dut):
    bench, host = await start(dut, density=0.8)
    monitor = UnitMonitor(bench)
    rng = random.Random(47)
    done = host.post(host.job(0, [Stage(SEL, column_source(0), jobs.select_config())],
                              columns=[column_values(rng, 10)], rows=10))
    await bench.write_register(TILE_CONTROL, 0)
    await host.finish(done)
    completed = bench.memory.read(done["status"], 32)

    # A memory-bound job, reset at a fixed cycle after its start
    rows = 1000
    running = host.post(host.job(1, [Stage(MAD, (column_source(0), column_source(1)),
                                           jobs.multiply_add_config(1, 2, 3, 0))],
                                 columns=[column_values(rng, rows), column_values(rng, rows)],
                                 rows=rows))
    record = None
    while record is None or record["start"] is None:
        await bench.cycles(10)
        record = monitor.job(running["tag"])
    busy = await bench.read_register(UNITS_BUSY)
    while bench.enabled < record["start"] + RESET_AFTER:
        await bench.cycles(1)
    requests = len(bench.requests)
    control = await bench.tile_reset(first_read=TILE_CONTROL)
    if bench.memory.read(running["status"], 1)[0] & 1 or monitor.job(running["tag"])["free"]:
        raise CheckFailure("the job ended before the reset")
    if not bench.discarded:
        raise CheckFailure("no read was in flight when the reset began")
    dut._log.info("reset %d cycles after the start, %d read beats discarded, bursts cut short %s",
                  RESET_AFTER, bench.discarded, bench.dropped_bursts)

    # Registers after the reset, the first read in the first cycle after it
    assert busy, "UNITS_BUSY read 0 while the job ran"
    assert control == 1, "TILE_CONTROL read 0x%x in the first cycle after the reset" % control
    for queue in range(5):
        for offset in (QUEUE_BASE, QUEUE_SIZE, QUEUE_HEAD, QUEUE_SEQ, QUEUE_ENABLE):
            assert await bench.read_register(queue_register(queue, offset)) == 0
    assert await bench.read_register(POLL_INTERVAL) == 256
    assert await bench.read_register(UNITS_BUSY) == 0
    assert await bench.read_register(TILE_STATUS) & ENGINE_MASK == 0
    assert await bench.read_register(JOBS_DONE) == 0

    # Nothing is polled or written until the host enables a queue again
    await bench.write_register(TILE_CONTROL, 0)
    await bench.cycles(3000)
    assert len(bench.requests) == requests, \
        "requests after the reset: %s" % bench.requests[requests:]
    assert not bench.memory.read(running["status"], 1)[0] & 1, "a reset job wrote its status"

    # The host posts the job that has no status word again, on a fresh slot
    # and sequence, and a new one; the completed slot is not polled again
    await bench.write_register(POLL_INTERVAL, 16)
    for queue in (0, 1):
        await bench.setup_queue(queue, ring_base(queue), 5, head=1, sequence=FIRST_SEQUENCE + 1)
        host.slots[queue], host.sequences[queue] = 1, FIRST_SEQUENCE + 1
    after = host.post(host.job(0, [Stage(SEL, column_source(0), jobs.select_config())],
                               columns=[column_values(rng, 10)], rows=10))
    host.post(running)
    await host.finish(after)
    await host.finish(running)
    again = monitor.job(running["tag"], record["start"] + 1)
    assert again["engines"] == record["engines"] and again["channels"] == record["channels"], \
        "the job ran again on %s %s, before the reset on %s %s" % (
            again["engines"], again["channels"], record["engines"], record["channels"])
    assert bench.memory.read(done["status"], 32) == completed, "a completed job ran again"
    assert await bench.read_register(JOBS_DONE) == 2
