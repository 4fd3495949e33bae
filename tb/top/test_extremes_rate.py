# =============================================================================
# test_extremes_rate.py  Aggregation rates with minimum and maximum
# =============================================================================

import dataclasses
import json
import random

import cocotb
from cocotb.triggers import Timer

from starboard import hostlink, registers as reg, trace
from starboard.jobs import (GE, OPERAND_A, Kind, Opcode, Column, Stage, aggregate_config,
                            build_argument_block, column_source, select_config, stage_source)
from test_rate import (FRAME_WIRE_BYTES, LINE_BYTES_PER_US, check_result, descriptor_of,
                       status_done)
from top_bench import BURST, STATUS_BYTES, Plan, Ring, Space, bench_for, now_ns

MB = 1e6
INT32_MIN = -(1 << 31)
INT32_MAX = (1 << 31) - 1

ROWS = 65536
GROUPS = 16
RUN_LENGTHS = (8, 120)
VALUE_ENDS = [INT32_MIN, INT32_MAX, INT32_MIN + 1, INT32_MAX - 1, -1, 0, 1]

# Each column in its own 4 MB, so that two columns read in step never share a bank
COLUMN_BASE = 8 << 20
COLUMN_STRIDE = 4 << 20
JOB_BASE = 4 << 20
JOB_SPACE = 1 << 20

POLL_INTERVAL = 4096
TILE_PERIOD_NS = 20
SAMPLE_US = 20
JOB_LIMIT_US = 20000

# Host writes at line rate from the descriptor on, and a window that ends
# before the shortest job does
STREAM_BASE = 32 << 20
WARM_UP_US = 200
WINDOW_US = 800
STREAM_MARGIN_US = 200
STREAM_FRAMES = round((WARM_UP_US + WINDOW_US + STREAM_MARGIN_US) * LINE_BYTES_PER_US
                      / FRAME_WIRE_BYTES)
HOST_JOBS = ("ungrouped", "ungrouped_extremes", "grouped_runs", "grouped_runs_extremes",
             "masked_ungrouped", "masked_ungrouped_extremes")

# Column reads in MB/s alone and with host writes, release 1.1 (2c2b1c0)
RELEASE_1_1_COLUMN_MBPS = {"ungrouped_extremes": (93.39, 82.64),
                           "grouped_runs_extremes": (188.68, 139.92)}

# Tile cycles of the jobs without minimum and maximum, measured by this test
# on release 1.2 (a6c26c2, whose RTL is that of c928855)
RELEASE_1_2_CYCLES = {"ungrouped": 32898, "grouped_runs": 66261, "filter_ungrouped": 32915}

# Jobs with minimum and maximum against the same jobs without them
EXTREMES_PAIRS = (("ungrouped", "ungrouped_extremes"),
                  ("filter_ungrouped", "filter_ungrouped_extremes"))
START_AND_END_CYCLES = 3
EQUAL_CYCLES = ("grouped_runs_extremes", "grouped_alternating_extremes")

# Two runs of one mix, the second beside host writes at line rate
MIX_JOBS = ("grouped_runs_extremes", "filter_ungrouped_extremes")
MIX_TRACE_CONTROL = 1 | 1 << 4 | 1 << 6
MIX_LIMIT_US = 20000

# Trace of the job's own read replies, stamped in enabled tile cycles
TRACE_CONTROL = 1 | 1 << 4 | 1 << 6 | 1 << 7

# The channels fill their buffers at the port's rate after the dispatch, so
# the steady rate is read from the replies after these
PREFETCH_REPLIES = 512
STEADY_REPLIES = 1024

# A sample interval with more tile bursts than this belongs to the job
ACTIVE_BURSTS = 8
STEADY_INTERVALS = 8

# One tile memory request per four enabled cycles, 32 bytes
PORT_SLOT_CYCLES = 4
PORT_BYTES_PER_CYCLE = BURST / PORT_SLOT_CYCLES

# Rows per cycle may differ from the specification's by this much
TOLERANCE = 0.03

# Ungrouped jobs with a row mask on port 1. Interface section 3.4
# (Aggregation) runs them at the same row rate with or without minimum and
# maximum, because both read two columns. The tile memory port (specification
# section 5.4, Tile memory port) gives 32 bytes per four enabled cycles and a
# row takes 4 bytes of each column, so 32 / 4 / (2 x 4) = 1 row per cycle.
# Every slot of the mask column is valid, so every row counts.
MASKED_PAIR = ("masked_ungrouped", "masked_ungrouped_extremes")
MASKED_COLUMNS = 2
MASKED_ROWS_PER_CYCLE = 1.0

# Tail of the masked job with minimum and maximum after the take of its last
# word, against the third cycle of the job without them (specification
# section 7.10, Aggregation engine): the last row issues two cycles after the
# take, the rows are done three cycles later and entry 0 is read back in two
MASKED_TAIL_CYCLES = 2 + 3 + 2 - 3

# Four stream words per pair of bursts, one burst of each column
WORDS_PER_BURST = BURST // 8


@dataclasses.dataclass
class Job:
    plan: Plan
    columns: int
    extremes: bool
    expected: float
    alone: dict = dataclasses.field(default_factory=dict)
    host: dict = dataclasses.field(default_factory=dict)
    entries: list = dataclasses.field(default_factory=list)


@dataclasses.dataclass
class Sample:
    time_ns: float
    tile_bursts: int
    host_bursts: int
    enabled_cycles: int


def sample(dut):
    """Shell burst counters and the tile's enabled-cycle counter, through VPI."""
    shell = dut.dut.u_shell
    values = [shell.tile_bursts.value, shell.host_bursts.value,
              dut.dut.u_tile.u_registers.cycle_count.value]
    if any(not value.is_resolvable for value in values):
        raise AssertionError(f"counters hold unknown bits: {[str(v) for v in values]}")
    return Sample(now_ns(), *(int(value) for value in values))


# =============================================================================
# Columns and jobs
# =============================================================================

def run_ids(generator, rows):
    """Runs of one group id, each in a group other than the run before it."""
    ids = []
    group = 0
    while len(ids) < rows:
        group = (group + generator.randrange(1, GROUPS)) % GROUPS
        ids += [group] * generator.randint(*RUN_LENGTHS)
    return ids[:rows]


def run_count(ids):
    return 1 + sum(1 for k in range(1, len(ids)) if ids[k] != ids[k - 1])


def expected_rate(columns, extremes, grouped):
    """Rows per enabled cycle of the engine, or of the port where that is lower.

    Only the two-value path of an ungrouped job without minimum and maximum
    takes two rows per cycle. Every row of these columns counts.
    """
    port = PORT_BYTES_PER_CYCLE / (4 * columns)
    engine = 1.0 if extremes or grouped else 2.0
    return min(engine, port)


def job_plan(space, name, stages, columns, groups):
    """Argument block, result area and status word over loaded columns."""
    queue, opcode = (2, Opcode.AGGREGATION) if len(stages) == 1 else (4, Opcode.PIPELINE)
    extremes = stages[-1].config[1] & 1
    size = (32 if extremes else 16) * groups if groups else 32
    result = space.take(size + BURST)
    argument = space.take(BURST * (1 + len(stages)))
    block = build_argument_block(stages, row_count=ROWS, columns=columns,
                                 result_address=result)
    return Plan(name, queue, opcode, argument, space.take(STATUS_BYTES), [(argument, block)],
                [(result, size + BURST + (-size) % BURST)])


def jobs_of(space, values, runs, alternating):
    """Ungrouped and grouped sums without and with minimum and maximum."""
    jobs = []
    for extremes in (False, True):
        suffix = "_extremes" if extremes else ""
        config = aggregate_config(0, extremes=extremes)
        jobs.append(Job(job_plan(space, "ungrouped" + suffix,
                                 [Stage(Kind.AGGREGATION, (column_source(0),), config)],
                                 [values], 0),
                        1, extremes, expected_rate(1, extremes, False)))
    for extremes in (False, True):
        suffix = "_extremes" if extremes else ""
        config = aggregate_config(GROUPS, extremes=extremes)
        jobs.append(Job(job_plan(space, "grouped_runs" + suffix,
                                 [Stage(Kind.AGGREGATION, (column_source(0), column_source(1)),
                                        config)],
                                 [values, runs], GROUPS),
                        2, extremes, expected_rate(2, extremes, True)))
    jobs.append(Job(job_plan(space, "grouped_alternating_extremes",
                             [Stage(Kind.AGGREGATION, (column_source(0), column_source(1)),
                                    aggregate_config(GROUPS, extremes=True))],
                             [values, alternating], GROUPS),
                    2, True, expected_rate(2, True, True)))

    # A selection that every row passes, in front of the ungrouped sum
    every = select_config(GE, OPERAND_A, INT32_MIN, signed=True)
    for extremes in (False, True):
        suffix = "_extremes" if extremes else ""
        jobs.append(Job(job_plan(space, "filter_ungrouped" + suffix,
                                 [Stage(Kind.SELECTION, (column_source(0),), every),
                                  Stage(Kind.AGGREGATION, (stage_source(0),),
                                        aggregate_config(0, extremes=extremes))],
                                 [values], 0),
                        1, extremes, expected_rate(1, extremes, False)))

    # The run ids as a row mask, every slot valid and its values unused
    for name, extremes in zip(MASKED_PAIR, (False, True)):
        jobs.append(Job(job_plan(space, name,
                                 [Stage(Kind.AGGREGATION, (column_source(0), column_source(1)),
                                        aggregate_config(0, extremes=extremes))],
                                 [values, runs], 0),
                        MASKED_COLUMNS, extremes, MASKED_ROWS_PER_CYCLE))
    return jobs


# =============================================================================
# One job from a tile reset
# =============================================================================

async def load(bench, plan):
    for address, data in plan.loads:
        await bench.write_memory(address, data + bytes(-len(data) % BURST))
    for address, length in plan.clears:
        await bench.write_memory(address, bytes([0xEE]) * length)
    await bench.write_memory(plan.status, bytes(STATUS_BYTES))


async def start(bench, ring, job, tag):
    """Tile reset, job loaded, trace armed, HOLD released; returns the ring slot."""
    plan = job.plan
    await bench.tile_reset(POLL_INTERVAL)
    await load(bench, plan)
    ring.head, ring.sequence = 0, 0x7E00
    await bench.write_memory(ring.slot(), bytes(BURST))
    await bench.enable_ring(ring)
    await bench.write_register(reg.TRACE_CONTROL, TRACE_CONTROL)
    await bench.hold(False)
    slot = descriptor_of(bench, ring, job.plan, tag)
    if plan.outcome.status.error:
        raise AssertionError(f"{plan.name}: the model ends it with error "
                             f"{plan.outcome.status.error}")
    return slot


async def sample_until_done(bench, dut, plan, samples):
    while not await status_done(bench, plan):
        if samples[-1].time_ns - samples[0].time_ns > JOB_LIMIT_US * 1000:
            raise AssertionError(f"{plan.name}: no status word after {JOB_LIMIT_US} us")
        await Timer(SAMPLE_US, "us")
        samples.append(sample(dut))


async def run_alone(bench, dut, ring, job, tag):
    slot = await start(bench, ring, job, tag)
    await bench.write_memory(slot, job.plan.descriptor)
    samples = [sample(dut)]
    await sample_until_done(bench, dut, job.plan, samples)

    status, fault = await check_result(bench, job.plan)
    trace_status, job.entries, records = await bench.read_all_trace()
    job.alone = tile_figures(job, status.tile_cycles)
    job.alone.update(trace_figures(job, trace_status, records))
    job.alone.update(window_figures(job, *steady_window(job, samples)))
    return [fault] if fault else []


async def run_with_host(bench, dut, ring, job, tag, stream_data):
    """The job again, its descriptor the first of a stream of full write frames."""
    name = job.plan.name
    slot = await start(bench, ring, job, tag)
    messages = [hostlink.Message(hostlink.WRITE_MEMORY, address=slot, length=BURST,
                                 data=job.plan.descriptor)]
    messages += [hostlink.Message(hostlink.WRITE_MEMORY, address=STREAM_BASE + offset,
                                  length=hostlink.MAX_MEMORY_BYTES,
                                  data=stream_data[offset:offset + hostlink.MAX_MEMORY_BYTES])
                 for offset in range(0, len(stream_data), hostlink.MAX_MEMORY_BYTES)]
    dropped_before = await bench.read_register(reg.RX_DROPPED)
    retransmissions_before = bench.client.retransmissions
    stream = cocotb.start_soon(bench.call(bench.client._transact, messages))
    samples = [sample(dut)]
    while samples[-1].time_ns - samples[0].time_ns < (WARM_UP_US + WINDOW_US) * 1000:
        await Timer(SAMPLE_US, "us")
        samples.append(sample(dut))
    job_running = not await status_done(bench, job.plan)
    stream_running = not stream.done()
    await stream
    dropped = await bench.read_register(reg.RX_DROPPED) - dropped_before
    retransmissions = bench.client.retransmissions - retransmissions_before
    await sample_until_done(bench, dut, job.plan, samples)

    status, fault = await check_result(bench, job.plan)
    _, entries, _ = await bench.read_all_trace()
    first = samples[WARM_UP_US // SAMPLE_US]
    warm = samples[WARM_UP_US // SAMPLE_US - 1]
    last = samples[(WARM_UP_US + WINDOW_US) // SAMPLE_US]
    job.host = window_figures(job, first, last)
    job.host.update(tile_cycles=status.tile_cycles, frames_dropped=dropped,
                    frames_retransmitted=retransmissions)

    faults = [fault] if fault else []
    if first.tile_bursts - warm.tile_bursts <= ACTIVE_BURSTS:
        faults.append(f"{name}: the job was not streaming before the window")
    if not job_running:
        faults.append(f"{name}: the job ended inside the window")
    if not stream_running:
        faults.append(f"{name}: the host stream ended inside the window")
    if dropped or retransmissions:
        faults.append(f"{name}: the host link fell behind the line, {dropped} frames dropped, "
                      f"{retransmissions} retransmitted")
    if status.tile_cycles != job.alone["tile_cycles"]:
        faults.append(f"{name}: {status.tile_cycles} tile cycles with host writes, "
                      f"{job.alone['tile_cycles']} alone")
    if entries != job.entries:
        faults.append(f"{name}: the trace with host writes differs from the one alone")
    return faults


# =============================================================================
# Two runs of one mix
# =============================================================================

async def run_mix(bench, rings, jobs, tag, stream_data=None):
    """Jobs posted under HOLD on their own queues and released together.

    Returns the tile cycles, the trace entries and the faults. With stream_data
    the host writes it at line rate from the release on.
    """
    await bench.tile_reset(POLL_INTERVAL)
    for job in jobs:
        await load(bench, job.plan)
    for number, job in enumerate(jobs):
        ring = rings[job.plan.queue]
        ring.head, ring.sequence = 0, 0x7E40 + number
        slot = descriptor_of(bench, ring, job.plan, tag + number)
        await bench.write_memory(slot, job.plan.descriptor)
        await bench.enable_ring(ring)
    await bench.write_register(reg.TRACE_CONTROL, MIX_TRACE_CONTROL)
    await bench.hold(False)

    stream = None
    if stream_data is not None:
        messages = [hostlink.Message(hostlink.WRITE_MEMORY, address=STREAM_BASE + offset,
                                     length=hostlink.MAX_MEMORY_BYTES,
                                     data=stream_data[offset:offset + hostlink.MAX_MEMORY_BYTES])
                    for offset in range(0, len(stream_data), hostlink.MAX_MEMORY_BYTES)]
        stream = cocotb.start_soon(bench.call(bench.client._transact, messages))
    started = now_ns()
    faults = []
    if stream is not None:
        await stream
        if all([await status_done(bench, job.plan) for job in jobs]):
            faults.append("mix: the jobs ended before the host stream")
    for job in jobs:
        while not await status_done(bench, job.plan):
            if now_ns() - started > MIX_LIMIT_US * 1000:
                raise AssertionError(f"mix: no status word of {job.plan.name} after "
                                     f"{MIX_LIMIT_US} us")
            await Timer(SAMPLE_US, "us")

    cycles = []
    for job in jobs:
        status, fault = await check_result(bench, job.plan)
        cycles.append(status.tile_cycles)
        if fault:
            faults.append(f"mix: {fault}")
    trace_status, entries, records = await bench.read_all_trace()
    dispatches = [record for record in records if isinstance(record, trace.Dispatch)]
    if len(dispatches) != len(jobs) or dispatches[0] is not records[0] or records[0].cycle:
        faults.append(f"mix: {len(dispatches)} dispatches in the trace, TRACE_STATUS "
                      f"{trace_status:#x}")
    return cycles, entries, faults


def trace_difference(first, second):
    if first == second:
        return None
    index = next((k for k, (one, two) in enumerate(zip(first, second)) if one != two),
                 min(len(first), len(second)))
    return f"traces of {len(first)} and {len(second)} entries differ from entry {index}"


# =============================================================================
# Figures
# =============================================================================

def tile_figures(job, tile_cycles):
    if tile_cycles <= 0:
        raise AssertionError(f"{job.plan.name}: status word gives {tile_cycles} tile cycles")
    rows_per_cycle = ROWS / tile_cycles
    return {"tile_cycles": tile_cycles, "rows_per_cycle": round(rows_per_cycle, 4),
            "tile_time_MBps": round(rows_per_cycle * 4 * job.columns / TILE_PERIOD_NS * 1000, 2)}


def trace_figures(job, trace_status, records):
    """Rows per enabled cycle from the stamps of the job's read replies."""
    name = job.plan.name
    if not records or not isinstance(records[0], trace.Dispatch) or records[0].cycle:
        raise AssertionError(f"{name}: capture did not start at the dispatch, "
                             f"TRACE_STATUS {trace_status:#x}")
    replies = [record for record in records if isinstance(record, trace.MemoryReply)]
    if any(record.write for record in replies):
        raise AssertionError(f"{name}: a write among the traced read replies")
    steady = replies[PREFETCH_REPLIES:]
    if len(steady) < STEADY_REPLIES:
        raise AssertionError(f"{name}: {len(replies)} read replies in the trace, too few for "
                             f"a steady rate")
    span = steady[-1].cycle - steady[0].cycle
    rows = (len(steady) - 1) * BURST / (4 * job.columns)
    return {"trace_replies": len(replies), "trace_span_cycles": span,
            "trace_rows_per_cycle": round(rows / span, 4)}


def steady_window(job, samples):
    """First and last sample of the middle half of the intervals with tile traffic."""
    active = [k for k in range(1, len(samples))
              if samples[k].tile_bursts - samples[k - 1].tile_bursts > ACTIVE_BURSTS]
    if len(active) < 2 * STEADY_INTERVALS:
        raise AssertionError(f"{job.plan.name}: {len(active)} sample intervals with tile "
                             f"traffic, too few for a steady rate")
    return samples[active[len(active) // 4]], samples[active[3 * len(active) // 4]]


def window_figures(job, first, last):
    """Column reads and host writes in MB/s, and the tile's enabled share, between samples."""
    seconds = (last.time_ns - first.time_ns) * 1e-9
    enabled = last.enabled_cycles - first.enabled_cycles
    clock_cycles = (last.time_ns - first.time_ns) / TILE_PERIOD_NS

    # One poll read per POLL_INTERVAL enabled cycles, taken off as a bound
    polls = enabled // POLL_INTERVAL + 1
    reads = (last.tile_bursts - first.tile_bursts - polls) * BURST
    return {"window_us": round((last.time_ns - first.time_ns) / 1000, 1),
            "column_MBps": round(reads / seconds / MB, 2),
            "host_MBps": round((last.host_bursts - first.host_bursts) * BURST / seconds / MB, 2),
            "enabled_fraction": round(enabled / clock_cycles, 4),
            "rows_per_clock_cycle": round(reads / (4 * job.columns) / clock_cycles, 4)}


# =============================================================================
# Checks
# =============================================================================

def rate_faults(job):
    """Steady and whole-job rows per cycle against the engine's or the port's rate."""
    name, figures = job.plan.name, job.alone
    faults = []
    steady = figures["trace_rows_per_cycle"]
    if abs(steady - job.expected) > TOLERANCE * job.expected:
        faults.append(f"{name}: {steady:.4f} rows per cycle in the trace, expected "
                      f"{job.expected:.4f}")
    whole = figures["rows_per_cycle"]
    if not (1 - TOLERANCE) * job.expected <= whole <= job.expected * 1.001:
        faults.append(f"{name}: {whole:.4f} rows per cycle over the job, expected "
                      f"{job.expected:.4f}")
    return faults


def extra_cycles(plain, extremes):
    """Tile cycles that minimum and maximum add, and the bounds of spec 7.10.

    The job with them takes n/2 + 3 cycles more than the one without, less
    every cycle in which the one without waited for a word after its first.
    That job takes every slot of the tile port, so it waits only while a poll
    read has a slot, four cycles for each poll read. At most one poll read is
    issued per POLL_INTERVAL of its tile cycles, and one more at its start.
    """
    plain_cycles = plain.alone["tile_cycles"]
    excess = extremes.alone["tile_cycles"] - plain_cycles
    most = ROWS // 2 + START_AND_END_CYCLES
    waits = PORT_SLOT_CYCLES * (plain_cycles // POLL_INTERVAL + 1)
    return excess, most - waits, most


def masked_faults(plain, extremes):
    """The masked pair against the rate of interface section 3.4.

    Each job's rows per cycle go through rate_faults against one row per
    cycle. Both jobs take words as the port delivers them, one pair of bursts
    per eight enabled cycles, so the job with minimum and maximum, at two
    cycles a word, keeps up and takes only MASKED_TAIL_CYCLES more. The four
    words of the last pair arrive in consecutive cycles and it takes them two
    cycles apart, so its last take comes at most WORDS_PER_BURST cycles after
    that of the job without. One more poll read inside its tile cycles costs
    one port slot.
    """
    faults = []
    port = PORT_BYTES_PER_CYCLE / (4 * MASKED_COLUMNS)
    if port != MASKED_ROWS_PER_CYCLE:
        faults.append(f"masked: the port gives {port:.4f} rows per cycle over "
                      f"{MASKED_COLUMNS} columns, interface 3.4 {MASKED_ROWS_PER_CYCLE:.4f}")
    for job in (plain, extremes):
        if job.plan.outcome.status.rows_out != ROWS:
            faults.append(f"{job.plan.name}: the model counts "
                          f"{job.plan.outcome.status.rows_out} rows of {ROWS}")

    plain_cycles = plain.alone["tile_cycles"]
    extremes_cycles = extremes.alone["tile_cycles"]
    excess = extremes_cycles - plain_cycles
    least = MASKED_TAIL_CYCLES
    polls = extremes_cycles // POLL_INTERVAL - plain_cycles // POLL_INTERVAL
    most = MASKED_TAIL_CYCLES + WORDS_PER_BURST + PORT_SLOT_CYCLES * polls
    if not least <= excess <= most:
        faults.append(f"{extremes.plan.name}: {excess} tile cycles more than "
                      f"{plain.plan.name}, interface 3.4 and spec 7.10 give {least} to {most}")
    return faults, excess, least, most


@cocotb.test(timeout_time=200, timeout_unit="ms")
async def extremes_rate(dut):
    bench = await bench_for(dut)
    log = dut._log
    generator = random.Random(710)
    values = Column(COLUMN_BASE, [generator.choice(VALUE_ENDS) if generator.random() < 0.01
                                  else generator.randint(-(1 << 30), 1 << 30)
                                  for _ in range(ROWS)])
    runs = Column(COLUMN_BASE + COLUMN_STRIDE, run_ids(generator, ROWS))
    alternating = Column(COLUMN_BASE + 2 * COLUMN_STRIDE, [k % GROUPS for k in range(ROWS)])
    for column in (values, runs, alternating):
        await bench.write_memory(column.address, column.to_bytes())
    log.info("extremes: %d rows, %d runs of %d to %d rows over %d groups", ROWS,
             run_count(runs.values), *RUN_LENGTHS, GROUPS)

    space = Space(JOB_BASE, JOB_SPACE)
    rings = {queue: Ring(queue, space.take(BURST * 8), 3) for queue in (2, 4)}
    jobs = jobs_of(space, values, runs, alternating)
    by_name = {job.plan.name: job for job in jobs}
    stream_data = generator.randbytes(STREAM_FRAMES * hostlink.MAX_MEMORY_BYTES)

    # Each job alone, and four of them beside host writes
    faults = []
    for tag, job in enumerate(jobs, 0x710):
        faults += await run_alone(bench, dut, rings[job.plan.queue], job, tag)
        figures = job.alone
        log.info("extremes: %-28s alone, %6d tile cycles, %.4f rows per cycle (trace %.4f, "
                 "expected %.4f), %.2f MB/s in tile time, %.2f MB/s of column reads "
                 "at %.4f enabled, %.4f rows per clock cycle", job.plan.name,
                 figures["tile_cycles"], figures["rows_per_cycle"],
                 figures["trace_rows_per_cycle"], job.expected, figures["tile_time_MBps"],
                 figures["column_MBps"], figures["enabled_fraction"],
                 figures["rows_per_clock_cycle"])
        if job.plan.name not in HOST_JOBS:
            continue
        faults += await run_with_host(bench, dut, rings[job.plan.queue], job, tag, stream_data)
        figures = job.host
        log.info("extremes: %-28s host writes at line rate, %.2f MB/s of column reads and "
                 "%.2f MB/s of host writes in %.0f us at %.4f enabled, %.4f rows per clock "
                 "cycle", job.plan.name, figures["column_MBps"], figures["host_MBps"],
                 figures["window_us"], figures["enabled_fraction"],
                 figures["rows_per_clock_cycle"])

    # One mix twice, the second time beside host writes
    mix = [by_name[name] for name in MIX_JOBS]
    first_cycles, first_entries, mix_faults = await run_mix(bench, rings, mix, 0x740)
    second_cycles, second_entries, more_faults = await run_mix(bench, rings, mix, 0x740,
                                                               stream_data)
    faults += mix_faults + more_faults
    log.info("extremes: mix of %s, %s tile cycles alone and %s beside host writes, traces of "
             "%d and %d entries", " and ".join(MIX_JOBS), first_cycles, second_cycles,
             len(first_entries), len(second_entries))
    if first_cycles != second_cycles:
        faults.append(f"mix: tile cycles {first_cycles} alone, {second_cycles} beside host "
                      f"writes")
    difference = trace_difference(first_entries, second_entries)
    if difference:
        faults.append(f"mix: {difference}")

    # Tile cycles against release 1.2 and spec 7.10
    for name, wanted in RELEASE_1_2_CYCLES.items():
        measured = by_name[name].alone["tile_cycles"]
        if measured != wanted:
            faults.append(f"{name}: {measured} tile cycles, {wanted} in release 1.2")
    bounds = {}
    for plain_name, extremes_name in EXTREMES_PAIRS:
        excess, least, most = extra_cycles(by_name[plain_name], by_name[extremes_name])
        bounds[extremes_name] = {"cycles_over_" + plain_name: excess, "least": least,
                                 "most": most}
        log.info("extremes: %s takes %d tile cycles more than %s, %d to %d by spec 7.10",
                 extremes_name, excess, plain_name, least, most)
        if not least <= excess <= most:
            faults.append(f"{extremes_name}: {excess} tile cycles more than {plain_name}, "
                          f"spec 7.10 gives {least} to {most}")
    equal = [by_name[name].alone["tile_cycles"] for name in EQUAL_CYCLES]
    if len(set(equal)) != 1:
        faults.append(f"{' and '.join(EQUAL_CYCLES)}: {' and '.join(map(str, equal))} tile "
                      f"cycles, not equal")
    for job in jobs:
        faults += rate_faults(job)

    # Masked pair against interface 3.4
    plain, extremes = (by_name[name] for name in MASKED_PAIR)
    masked, excess, least, most = masked_faults(plain, extremes)
    faults += masked
    masked_bounds = {"cycles_over_" + plain.plan.name: excess, "least": least, "most": most}
    log.info("extremes: %s and %s at %.4f and %.4f rows per cycle, interface 3.4 gives %.4f "
             "(%.0f tile cycles at most), %d tile cycles more with minimum and maximum, "
             "%d to %d", *MASKED_PAIR, plain.alone["rows_per_cycle"],
             extremes.alone["rows_per_cycle"], MASKED_ROWS_PER_CYCLE,
             ROWS / ((1 - TOLERANCE) * MASKED_ROWS_PER_CYCLE), excess, least, most)

    # Column reads against release 1.1, reported only
    for name, (alone, host) in RELEASE_1_1_COLUMN_MBPS.items():
        job = by_name[name]
        log.info("extremes: %-28s %.2f MB/s of column reads alone and %.2f beside host "
                 "writes, release 1.1 %.2f and %.2f", name, job.alone["column_MBps"],
                 job.host["column_MBps"], alone, host)

    results = {job.plan.name: {"columns": job.columns, "extremes": job.extremes,
                               "expected_rows_per_cycle": round(job.expected, 4),
                               "alone": job.alone, "host_at_line_rate": job.host,
                               **({"spec_7_10_cycles": bounds[job.plan.name]}
                                  if job.plan.name in bounds else {}),
                               **({"interface_3_4_cycles": masked_bounds}
                                  if job.plan.name == MASKED_PAIR[1] else {}),
                               **({"release_1_1_column_MBps": RELEASE_1_1_COLUMN_MBPS[
                                   job.plan.name]}
                                  if job.plan.name in RELEASE_1_1_COLUMN_MBPS else {})}
               for job in jobs}
    with open("extremes_rate_figures.json", "w") as output:
        json.dump({"rows": ROWS, "groups": GROUPS, "stream_frames": STREAM_FRAMES,
                   "jobs": results,
                   "mix": {"jobs": list(MIX_JOBS), "tile_cycles_alone": first_cycles,
                           "tile_cycles_with_host": second_cycles,
                           "trace_entries": [len(first_entries), len(second_entries)]}},
                  output, indent=1)

    assert not faults, "; ".join(faults)
    bench.check_board()
