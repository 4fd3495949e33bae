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
HOST_JOBS = ("ungrouped", "ungrouped_extremes", "grouped_runs", "grouped_runs_extremes")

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
PORT_BYTES_PER_CYCLE = BURST / 4

# Rows per cycle may differ from the specification's by this much
TOLERANCE = 0.03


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


def holds(ids):
    """Rows that wait a cycle behind a counted row of their own group."""
    return sum(1 for k in range(1, len(ids)) if ids[k] == ids[k - 1])


def expected_rate(columns, extremes, ids=None):
    """Rows per enabled cycle of spec 7.10, or the port's where that is lower.

    An ungrouped job (ids None) with minimum and maximum keeps every row in
    entry 0, as if all rows were in one group.
    """
    port = PORT_BYTES_PER_CYCLE / (4 * columns)
    if extremes:
        issued = [0] * ROWS if ids is None else ids
        engine = len(issued) / (len(issued) + holds(issued))
    else:
        engine = 2.0 if ids is None else 1.0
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
                        1, extremes, expected_rate(1, extremes)))
    for extremes in (False, True):
        suffix = "_extremes" if extremes else ""
        config = aggregate_config(GROUPS, extremes=extremes)
        jobs.append(Job(job_plan(space, "grouped_runs" + suffix,
                                 [Stage(Kind.AGGREGATION, (column_source(0), column_source(1)),
                                        config)],
                                 [values, runs], GROUPS),
                        2, extremes, expected_rate(2, extremes, runs.values)))
    jobs.append(Job(job_plan(space, "grouped_alternating_extremes",
                             [Stage(Kind.AGGREGATION, (column_source(0), column_source(1)),
                                    aggregate_config(GROUPS, extremes=True))],
                             [values, alternating], GROUPS),
                    2, True, expected_rate(2, True, alternating.values)))

    # A selection that every row passes, in front of the ungrouped sum
    every = select_config(GE, OPERAND_A, INT32_MIN, signed=True)
    for extremes in (False, True):
        suffix = "_extremes" if extremes else ""
        jobs.append(Job(job_plan(space, "filter_ungrouped" + suffix,
                                 [Stage(Kind.SELECTION, (column_source(0),), every),
                                  Stage(Kind.AGGREGATION, (stage_source(0),),
                                        aggregate_config(0, extremes=extremes))],
                                 [values], 0),
                        1, extremes, expected_rate(1, extremes)))
    return jobs


# =============================================================================
# One job from a tile reset
# =============================================================================

async def start(bench, ring, job, tag):
    """Tile reset, job loaded, trace armed, HOLD released; returns the ring slot."""
    plan = job.plan
    await bench.tile_reset(POLL_INTERVAL)
    for address, data in plan.loads:
        await bench.write_memory(address, data + bytes(-len(data) % BURST))
    for address, length in plan.clears:
        await bench.write_memory(address, bytes([0xEE]) * length)
    await bench.write_memory(plan.status, bytes(STATUS_BYTES))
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
# Rate run
# =============================================================================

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
             ROWS - holds(runs.values), *RUN_LENGTHS, GROUPS)

    space = Space(JOB_BASE, JOB_SPACE)
    rings = {queue: Ring(queue, space.take(BURST * 8), 3) for queue in (2, 4)}
    jobs = jobs_of(space, values, runs, alternating)
    stream_data = generator.randbytes(STREAM_FRAMES * hostlink.MAX_MEMORY_BYTES)
    faults = []
    for tag, job in enumerate(jobs, 0x710):
        faults += await run_alone(bench, dut, rings[job.plan.queue], job, tag)
        figures = job.alone
        log.info("extremes: %-28s alone, %6d tile cycles, %.4f rows per cycle (trace %.4f, "
                 "specification %.4f), %.2f MB/s in tile time, %.2f MB/s of column reads "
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

    results = {job.plan.name: {"columns": job.columns, "extremes": job.extremes,
                               "specification_rows_per_cycle": round(job.expected, 4),
                               "alone": job.alone, "host_at_line_rate": job.host}
               for job in jobs}
    with open("extremes_rate_figures.json", "w") as output:
        json.dump({"rows": ROWS, "groups": GROUPS, "stream_frames": STREAM_FRAMES,
                   "jobs": results}, output, indent=1)

    # Steady and whole-job rates against the specification
    for job in jobs:
        name, figures = job.plan.name, job.alone
        steady = figures["trace_rows_per_cycle"]
        if abs(steady - job.expected) > TOLERANCE * job.expected:
            faults.append(f"{name}: {steady:.4f} rows per cycle in the trace, "
                          f"specification {job.expected:.4f}")
        whole = figures["rows_per_cycle"]
        if not (1 - TOLERANCE) * job.expected <= whole <= job.expected * 1.001:
            faults.append(f"{name}: {whole:.4f} rows per cycle over the job, "
                          f"specification {job.expected:.4f}")
    assert not faults, "; ".join(faults)
    bench.check_board()
