# =============================================================================
# test_side_by_side.py  Top-level tests of read-outs side by side
# =============================================================================

import json
import math
import os

import cocotb
from cocotb.triggers import Timer

import top_jobs
from starboard import hostlink, registers as reg, trace
from test_rate import FRAME_WIRE_BYTES, LINE_BYTES_PER_US
from test_top import (ARM, DISPATCH_EVENTS, FILL, HANDSHAKE_EVENTS, SCALE, SMALL,
                      TRACED_JOB_ONLY, region_part, rows)
from test_writer import (GROUP_CYCLES, JOB_LIMIT_US, LATENCY, RECORD_WAIT, REPLY_EVENTS,
                         TRACE_ENTRIES, Port, Seen, argument_reads, bursts, chain_bound,
                         channels_of, disable_when_fetched, dispatch_of, end_of, fetch_bound,
                         fetch_cycle, finish, grant_wait, idle_fetch_to_start, is_aggregation,
                         output_area, place_beside, port_watch, post_timed, read_areas,
                         read_trace, readout_bound, request_wait, round_delays, service_cycles,
                         wait_for_requests)
from top_bench import BURST, STATUS_BYTES, Ring, bench_for, now_ns

POLL_INTERVAL = 64


# =============================================================================
# Checks on the watched tile memory port
# =============================================================================

def check_readouts(seen, alone, faults):
    """Every aggregation job's end to status against its bound; returns the figures."""
    figures = {}
    for job in seen:
        if not is_aggregation(job.plan):
            continue
        others = [other for other in seen if other is not job]
        bound, channels = readout_bound(job, alone[job.plan.name], others)
        figures[job.plan.name] = (alone[job.plan.name], job.end_to_status, bound)
        if job.end_to_status > bound:
            faults.append(f"{job.plan.name}: {job.end_to_status} cycles from its last column "
                          f"read to its status, bound {bound} from {alone[job.plan.name]} alone "
                          f"with {channels} channels requesting")
    return figures


def check_status_order(seen, faults):
    """Each status after its own last result write, and in the order the read-outs end.

    Slots pending together are served lowest first, which the port does not
    show, so two read-outs that end within one held status service of each
    other may come in either order.
    """
    readouts = sorted((job for job in seen if is_aggregation(job.plan)),
                      key=lambda job: job.writes[-1] if job.writes else -1)
    for job in readouts:
        if not job.writes or job.status <= job.writes[-1]:
            faults.append(f"{job.plan.name}: status write in cycle {job.status}, last result "
                          f"write in {job.writes[-1] if job.writes else None}")
    service = service_cycles(0, held=True)
    for number, earlier in enumerate(readouts):
        for later in readouts[number + 1:]:
            if later.status < earlier.status and \
                    later.writes[-1] - earlier.writes[-1] > service:
                faults.append(f"{later.plan.name} ended its read-out "
                              f"{later.writes[-1] - earlier.writes[-1]} cycles after "
                              f"{earlier.plan.name} and got its status first")


def overlapping(seen):
    """Largest number of read-outs whose result writes are under way at once."""
    spans = [(job.writes[0], job.writes[-1]) for job in seen
             if is_aggregation(job.plan) and job.writes]
    return max(sum(1 for first, last in spans if first <= cycle <= last)
               for cycle, _ in spans)


# =============================================================================
# Runs
# =============================================================================

def ring_set(space, plans, sequence):
    return {queue: Ring(queue, space.take(32 * 16), 4, sequence=sequence + 0x10 * queue)
            for queue in sorted({plan.queue for plan in plans})}


async def post_under_hold(bench, rings, plans, trace_control=None, tags=None):
    """Rings enabled from HEAD 0 and the plans posted while HOLD is set."""
    for ring in rings.values():
        ring.head = 0
        await bench.enable_ring(ring)
    for number, plan in enumerate(plans):
        await bench.load(plan)
        await bench.post(rings[plan.queue], plan, tag=None if tags is None else tags[number])
    if trace_control is not None:
        await bench.write_register(reg.TRACE_CONTROL, trace_control)


async def run_together(bench, dut, rings, plans, trace_control=None):
    """Plans posted under HOLD from a tile reset and released together.

    Every queue is disabled once it has fetched. Returns the port watch,
    which is still running.
    """
    await bench.tile_reset(POLL_INTERVAL)
    await post_under_hold(bench, rings, plans, trace_control)
    watch = port_watch(dut)
    await bench.hold(False)
    await disable_when_fetched(bench, rings, rings)
    return watch


async def alone_figures(bench, dut, space, plans, faults):
    """End to status and tile cycles of each plan run alone from a tile reset."""
    ends, cycles = {}, {}
    for plan in plans:
        rings = ring_set(space, [plan], 0x7000)
        watch = await run_together(bench, dut, rings, [plan])
        status, = await finish(bench, [plan], faults)
        watch.stop()
        ends[plan.name] = Seen(Port(watch.rows()), plan).end_to_status
        cycles[plan.name] = status.tile_cycles
    return ends, cycles


async def status_seen(bench, plan):
    """Whether the plan's status word holds its done bit, read by the backdoor."""
    text = await bench.backdoor_word(plan.status)
    return not text.strip("01") and int(text, 2) & 1 == 1


async def wait_statuses(bench, plans, limit_us=JOB_LIMIT_US):
    started = now_ns()
    for plan in plans:
        while not await status_seen(bench, plan):
            if now_ns() - started > limit_us * 1000:
                raise AssertionError(f"{plan.name}: no status word after {limit_us} us")
            await Timer(1, "us")


# =============================================================================
# 1 Four grouped read-outs ending together
# =============================================================================

# Rows of each job, so that the four end within one turn of the arbiter. The
# jobs start one after another and the later ones read fewer rows.
FOUR_ROWS = {"small": (1395, 1302, 1238, 1200), "full": (5901, 5803, 5739, 5700)}
FOUR_EXTREMES = (True, False, True, False)
FOUR_GROUPS = 512

# Nine requesters take turns on the arbiter, one grant in four cycles
ARBITER_TURN = 36


def four_plans(space, name):
    sizes = FOUR_ROWS["small" if SMALL else "full"]
    return [top_jobs.readout_grouped(space, count, FOUR_GROUPS, f"{name}_{number}", extremes,
                                     pipeline=number % 2 == 1, seed=210 + number)
            for number, (count, extremes) in enumerate(zip(sizes, FOUR_EXTREMES))]


def check_four_ends(seen, faults):
    ends = [job.last_read for job in seen[:4]]
    spread = max(ends) - min(ends)
    if spread > ARBITER_TURN:
        faults.append(f"the four grouped jobs read their last rows over {spread} cycles, "
                      f"more than one turn of the arbiter ({ARBITER_TURN})")
    return spread


def release_figures(faults):
    """Figures of the same case on the writer of release 1.3, from the comparison run."""
    path = os.environ.get("SIDE_BY_SIDE_RELEASE_1_3")
    if not path:
        faults.append("no figures of the release 1.3 writer (SIDE_BY_SIDE_RELEASE_1_3)")
        return None
    with open(path) as source:
        figures = json.load(source)
    if figures.get("size") != ("small" if SMALL else "full"):
        faults.append(f"release 1.3 figures of size {figures.get('size')} in {path}")
        return None
    return figures


@cocotb.test(timeout_time=30 * SCALE, timeout_unit="ms")
async def four_readouts(dut):
    bench = await bench_for(dut)
    space = region_part(1, 2, 4)
    plans = four_plans(space, "four")
    record = os.environ.get("SIDE_BY_SIDE_RECORD")
    faults = []
    alone = None if record else (await alone_figures(bench, dut, space, plans, faults))[0]

    rings = ring_set(space, plans, 0x7100)
    watch = await run_together(bench, dut, rings, plans)
    statuses = await finish(bench, plans, faults)
    watch.stop()
    port = Port(watch.rows())
    seen = [Seen(port, plan) for plan in plans]
    spread = check_four_ends(seen, faults)
    last_end = max(job.last_read for job in seen)
    figures = {"size": "small" if SMALL else "full", "spread": spread,
               "last_status": max(job.status for job in seen) - last_end,
               "tile_cycles": [status.tile_cycles for status in statuses]}
    # The run on the release 1.3 writer, which cannot meet the bounds, only
    # records its figures for the comparison.
    if record:
        with open(record, "w") as target:
            json.dump(figures, target, indent=1)
        dut._log.info("side by side: four read-outs recorded %s", figures)
        assert not faults, "; ".join(faults)
        return

    bounds = check_readouts(seen, alone, faults)
    check_status_order(seen, faults)
    release = release_figures(faults)
    if release and figures["last_status"] >= release["last_status"]:
        faults.append(f"last status {figures['last_status']} cycles after the last end, "
                      f"{release['last_status']} on the release 1.3 writer")
    dut._log.info("side by side: four read-outs ending over %d cycles, last status %d cycles "
                  "after the last end (release 1.3 writer %s), tile cycles %s (release 1.3 "
                  "writer %s); end to status alone, beside and bound %s", spread,
                  figures["last_status"], release and release["last_status"],
                  figures["tile_cycles"], release and release["tile_cycles"], bounds)
    assert not faults, "; ".join(faults)
    bench.check_board()


# =============================================================================
# 2 Chain and posted job beside the four read-outs
# =============================================================================

def check_posted(port, seen, plan, slot, written, idle, faults):
    """Fetch and start of a plan posted during read-outs (specification section 7.7).

    The bounds hold while no channel of another job requests and no other
    job ends between the fetch and the start.
    """
    write_cycle = port.cycle_at(written)
    fetched = fetch_cycle(port, slot)
    posted = Seen(port, plan)
    busy = [job.plan.name for job in seen if job.active(write_cycle, posted.first_read)]
    if busy:
        faults.append(f"channels of {busy} requested after the sequence word of {plan.name}")
    if fetched is None or fetched < write_cycle:
        raise AssertionError(f"{plan.name}: no poll of its slot after its sequence word")
    ended = [job.plan.name for job in seen if fetched <= job.status <= posted.first_read]
    if ended:
        faults.append(f"{ended} ended between the fetch and the start of {plan.name}")
    figures = {"write to fetch": fetched - write_cycle,
               "fetch bound": fetch_bound(POLL_INTERVAL)
               + round_delays(port, [job.plan for job in seen], write_cycle, fetched),
               "start bound": idle + request_wait(0) * argument_reads(plan) + RECORD_WAIT,
               "idle": idle}
    if figures["write to fetch"] > figures["fetch bound"]:
        faults.append(f"{plan.name} fetched {figures['write to fetch']} cycles after its "
                      f"sequence word, bound {figures['fetch bound']}")
    return figures, posted


def start_from_trace(records, posted, plan):
    """Port cycle of the dispatch, from the stamp of the first reply to the plan's columns.

    A reply is stamped L cycles after its request, and the trace counts from
    the dispatch.
    """
    areas = read_areas(plan)
    replies = [r.cycle for r in records if isinstance(r, trace.MemoryReply)
               and r.requester != trace.DISPATCHER and r.burst_address in areas]
    assert replies, f"{plan.name}: no column reply in the trace"
    if dispatch_of(records, plan).cycle != 0:
        raise AssertionError(f"{plan.name}: the trace did not start at its dispatch")
    return posted.first_read - (replies[0] - LATENCY)


@cocotb.test(timeout_time=30 * SCALE, timeout_unit="ms")
async def beside_four_readouts(dut):
    bench = await bench_for(dut)
    space = region_part(1, 3, 4)
    plans = four_plans(space, "beside")
    chain = top_jobs.write_chain(space, rows(90, 120), "chain_beside_four", seed=220)
    posted = top_jobs.selection(space, rows(80, 400), seed=221, name="posted_beside_four")
    faults = []

    alone, cycles = await alone_figures(bench, dut, space, plans + [chain], faults)
    idle = await idle_fetch_to_start(bench, space, top_jobs.selection(
        space, rows(80, 400), seed=221, name="posted_idle"))

    # The chain is fetched after the four and waits for their channels. The
    # selection's queue is polled throughout, and its job is posted once the
    # chain has its status.
    rings = ring_set(space, plans + [chain, posted], 0x7200)
    await bench.load(posted)
    watch = await run_together(bench, dut, {queue: ring for queue, ring in rings.items()
                                            if queue != posted.queue},
                               plans + [chain])
    await bench.enable_ring(rings[posted.queue])
    await wait_statuses(bench, [chain])
    await bench.write_register(reg.TRACE_CONTROL, ARM | DISPATCH_EVENTS | REPLY_EVENTS
                               | TRACED_JOB_ONLY)
    slot, written = await post_timed(bench, rings[posted.queue], posted)
    statuses = await finish(bench, plans + [chain, posted], faults)
    watch.stop()
    port = Port(watch.rows())
    records = await read_trace(bench)
    seen = [Seen(port, plan) for plan in plans + [chain]]
    spread = check_four_ends(seen, faults)

    # chain during the read-outs, within T'
    chain_seen = seen[4]
    if not max(job.last_read for job in seen[:4]) < chain_seen.first_read \
            < chain_seen.status < min(job.status for job in seen[:4]):
        faults.append(f"{chain.name} did not run within the four read-outs")
    channels = sum(channels_of(job.plan) for job in seen[:4]
                   if job.active(chain_seen.first_read, chain_seen.status))
    services = sum(service_cycles(channels, held=True) for job in seen[:4]
                   if chain_seen.first_read <= job.status <= chain_seen.status)
    chain_limit = chain_bound(cycles[chain.name], 4, channels) + services
    if statuses[4].tile_cycles > chain_limit:
        faults.append(f"{chain.name}: {statuses[4].tile_cycles} tile cycles, bound "
                      f"{chain_limit} from {cycles[chain.name]} alone")

    # the posted job, fetched and started during the read-outs
    posted_figures, posted_seen = check_posted(port, seen, posted, slot, written, idle, faults)
    started = start_from_trace(records, posted_seen, posted)
    posted_figures["fetch to start"] = started - fetch_cycle(port, slot)
    if posted_figures["fetch to start"] > posted_figures["start bound"]:
        faults.append(f"{posted.name} started {posted_figures['fetch to start']} cycles after "
                      f"its fetch, bound {posted_figures['start bound']}")
    if not posted_seen.status < min(job.status for job in seen[:4]):
        faults.append(f"{posted.name} ended after the read-outs")

    bounds = check_readouts(seen + [posted_seen], alone, faults)
    dut._log.info("side by side: four read-outs ending over %d cycles, chain %d tile cycles, "
                  "%d alone, bound %d; posted job %s; end to status alone, beside and bound %s",
                  spread, statuses[4].tile_cycles, cycles[chain.name], chain_limit,
                  posted_figures, bounds)
    assert not faults, "; ".join(faults)
    bench.check_board()


# =============================================================================
# 3 Mix M run twice without a tile reset
# =============================================================================

MIX_TRACE = ARM | DISPATCH_EVENTS | HANDSHAKE_EVENTS | REPLY_EVENTS | TRACED_JOB_ONLY
MIX_M_FIRST_ROWS = rows(300, 1200)
# Rows of the second job, two a step, so that its first word falls from
# about one group before the first job's group 1 to one after it
MIX_M_SECOND_ROWS = {"small": list(range(236, 246, 2)), "full": list(range(1126, 1148, 2))}




async def repeat_run(bench, dut, rings, plans, sequence, faults):
    """The plans posted again under HOLD on rings restarted at HEAD 0, without a tile reset.

    The queues stay enabled through the run, so their poll reads fall on the
    same cycles every time.
    """
    for queue, ring in rings.items():
        await bench.write_register(reg.queue_register(queue, reg.QUEUE_ENABLE), 0)
        ring.sequence = sequence + 0x10 * queue
    await post_under_hold(bench, rings, plans, MIX_TRACE,
                          tags=[0x730 + number for number in range(len(plans))])
    watch = port_watch(dut)
    await bench.hold(False)
    statuses = await finish(bench, plans, faults)
    watch.stop()
    status, entries, records = await bench.read_all_trace()
    assert entries and len(entries) < TRACE_ENTRIES, \
        f"{len(entries)} trace entries, TRACE_STATUS {status:#x}"
    await bench.hold(True)
    return [status.tile_cycles for status in statuses], entries, records, Port(watch.rows())


@cocotb.test(timeout_time=20 * SCALE, timeout_unit="ms")
async def mix_m_twice(dut):
    bench = await bench_for(dut)
    space = region_part(2, 2, 4)
    await bench.tile_reset(POLL_INTERVAL)
    faults = []
    offsets = {}

    # The first job on aggregation 0 writes groups 0 and 1 in its first
    # burst and the second on aggregation 1 its groups 0 and 1, so the
    # second job's first word meets the first job's group 1 when the first
    # result writes are one group apart.
    first = top_jobs.readout_grouped(space, MIX_M_FIRST_ROWS, 64, "mix_m_first", False,
                                     seed=230)
    for second_rows in MIX_M_SECOND_ROWS["small" if SMALL else "full"]:
        plans = [first, top_jobs.readout_grouped(space, second_rows, 8,
                                                 f"mix_m_second_{second_rows}", False,
                                                 pipeline=True, seed=231)]
        rings = ring_set(space, plans, 0x7300)
        runs = [await repeat_run(bench, dut, rings, plans, 0x7300, faults) for _ in range(2)]
        (first_cycles, first_entries, records, port), (second_cycles, second_entries, _, _) = runs
        engines = [dispatch_of(records, plan).engines[0] for plan in plans]
        if engines != [("agg", 0), ("agg", 1)]:
            faults.append(f"mix M {second_rows}: the jobs ran on {engines}")
        seen = [Seen(port, plan) for plan in plans]
        offsets[second_rows] = seen[1].writes[0] - seen[0].writes[0]
        if first_cycles != second_cycles:
            faults.append(f"mix M {second_rows}: tile cycles {first_cycles} and {second_cycles}")
        difference = trace_difference(first_entries, second_entries)
        if difference:
            faults.append(f"mix M {second_rows}: {difference}")
        dut._log.info("mix M %d: first result writes %d cycles apart, tile cycles %s, %d trace "
                      "entries", second_rows, offsets[second_rows], first_cycles,
                      len(first_entries))
    if not min(offsets.values()) <= GROUP_CYCLES <= max(offsets.values()):
        faults.append(f"first result writes {sorted(offsets.values())} cycles apart, none "
                      f"on each side of {GROUP_CYCLES}")
    assert not faults, "; ".join(faults)
    bench.check_board()


# =============================================================================
# 4 Overlapped read-outs alone and beside host writes at line rate
# =============================================================================

HOST_BAR_MBPS = 118
TRAFFIC_BYTES = 1 << 16


def overlapped_plans(space):
    """Three grouped jobs and an ungrouped chain that end close together, and a chain
    placed on their units while their results are read out."""
    count = rows(300, 1200)
    return [
        top_jobs.readout_grouped(space, count, 64, "overlap_64", True, seed=240),
        top_jobs.readout_grouped(space, count - 24, 32, "overlap_32", False, pipeline=True,
                                 seed=241),
        top_jobs.readout_grouped(space, count - 48, 16, "overlap_16", True, seed=242),
        top_jobs.extremes_chain(space, count - 96, "overlap_ungrouped", seed=243),
        top_jobs.write_chain(space, rows(90, 120), "overlap_chain", seed=244),
    ]


async def host_stream(bench, address, frames):
    """Memory writes of whole frames, back to back; returns the seconds they took."""
    data = bytes(range(256)) * (hostlink.MAX_MEMORY_BYTES // 256 + 1)
    messages = [hostlink.Message(hostlink.WRITE_MEMORY,
                                 address=address + (BURST * 46 * frame) % TRAFFIC_BYTES,
                                 length=hostlink.MAX_MEMORY_BYTES,
                                 data=data[:hostlink.MAX_MEMORY_BYTES])
                for frame in range(frames)]
    started = now_ns()
    await bench.call(bench.client._transact, messages)
    return (now_ns() - started) * 1e-9


async def overlapped_run(bench, dut, rings, plans, faults, traffic=None):
    """The mix from a tile reset, with host writes from the release when traffic is
    (address, frames); returns tile cycles, trace, port and figures."""
    await bench.tile_reset(POLL_INTERVAL)
    await post_under_hold(bench, rings, plans, MIX_TRACE,
                          tags=[0x740 + number for number in range(len(plans))])
    watch = port_watch(dut)
    dropped = await bench.read_register(reg.RX_DROPPED)
    retransmitted = bench.client.retransmissions
    await bench.hold(False)
    released = now_ns()
    figures = {}
    if traffic is not None:
        stream = cocotb.start_soon(host_stream(bench, *traffic))
        await wait_statuses(bench, plans)
        figures["statuses before the stream ended"] = not stream.done()
        seconds = await stream
        figures["host MB/s"] = round(traffic[1] * hostlink.MAX_MEMORY_BYTES / seconds / 1e6, 2)
        figures["frames dropped"] = await bench.read_register(reg.RX_DROPPED) - dropped
        figures["retransmitted"] = bench.client.retransmissions - retransmitted
    else:
        await wait_statuses(bench, plans)
    figures["us"] = round((now_ns() - released) / 1000)
    statuses = await finish(bench, plans, faults)
    watch.stop()
    status, entries, _ = await bench.read_all_trace()
    assert entries and len(entries) < TRACE_ENTRIES, \
        f"{len(entries)} trace entries, TRACE_STATUS {status:#x}"
    return [status.tile_cycles for status in statuses], entries, Port(watch.rows()), figures


def trace_difference(first, second):
    if first == second:
        return None
    index = next((k for k, (one, two) in enumerate(zip(first, second)) if one != two),
                 min(len(first), len(second)))
    return f"traces of {len(first)} and {len(second)} entries differ from entry {index}"


@cocotb.test(timeout_time=20 * SCALE, timeout_unit="ms")
async def overlapped_with_host(dut):
    bench = await bench_for(dut)
    space = region_part(2, 3, 4)
    plans = overlapped_plans(space)
    rings = ring_set(space, plans, 0x7400)
    traffic = space.take(TRAFFIC_BYTES)
    faults = []

    cycles, entries, port, alone = await overlapped_run(bench, dut, rings, plans, faults)
    seen = [Seen(port, plan) for plan in plans]
    at_once = overlapping(seen)
    if at_once < 3:
        faults.append(f"at most {at_once} read-outs wrote results at once")

    # the stream outlasts the mix, whose length alone sets the frame count
    frames = math.ceil(2 * alone["us"] * LINE_BYTES_PER_US / FRAME_WIRE_BYTES) + 32
    host_cycles, host_entries, _, host = await overlapped_run(bench, dut, rings, plans, faults,
                                                              (traffic, frames))
    if not host["statuses before the stream ended"]:
        faults.append("the host stream ended before the mix")
    if host["host MB/s"] < HOST_BAR_MBPS or host["frames dropped"] or host["retransmitted"]:
        faults.append(f"host writes at {host['host MB/s']} MB/s, {host['frames dropped']} "
                      f"frames dropped, {host['retransmitted']} retransmitted")
    if host_cycles != cycles:
        faults.append(f"tile cycles {cycles} alone and {host_cycles} beside host writes")
    difference = trace_difference(entries, host_entries)
    if difference:
        faults.append(difference)
    dut._log.info("side by side: %d read-outs at once, tile cycles %s, %d trace entries; "
                  "alone %s, beside host writes %s", at_once, cycles, len(entries), alone, host)
    assert not faults, "; ".join(faults)
    bench.check_board()


# =============================================================================
# 5 Job failing during read-outs
# =============================================================================

@cocotb.test(timeout_time=20 * SCALE, timeout_unit="ms")
async def failing_during_readouts(dut):
    bench = await bench_for(dut)
    space = region_part(3, 2, 4)
    count = rows(600, 2400)

    # The failing job takes the fourth aggregation engine and reads more rows,
    # so it fails after the others have ended. The last job waits for an
    # aggregation engine and gets the failed job's once it is drained.
    plans = [
        top_jobs.readout_grouped(space, count, 128, "draining_beside_0", True, seed=250),
        top_jobs.readout_grouped(space, count, 128, "draining_beside_1", False, pipeline=True,
                                 seed=251),
        top_jobs.readout_grouped(space, count, 128, "draining_beside_2", False, seed=252),
        top_jobs.failing_grouped(space, count + rows(200, 600), 64, count + rows(150, 500),
                                 "failing_during_readouts", seed=253),
        top_jobs.readout_grouped(space, rows(200, 600), 16, "after_drain", True, pipeline=True,
                                 seed=254),
    ]
    failing, after = plans[3], plans[4]
    faults = []
    rings = ring_set(space, plans, 0x7500)
    watch = await run_together(bench, dut, rings, plans, ARM | DISPATCH_EVENTS)
    if failing.outcome.status.error != 5:
        faults.append(f"the model ends {failing.name} with error {failing.outcome.status.error}")
    await finish(bench, plans, faults)
    watch.stop()
    port = Port(watch.rows())
    records = await read_trace(bench)
    seen = [Seen(port, plan) for plan in plans]
    readouts, failed, follow = seen[:3], seen[3], seen[4]

    # drained while the read-outs go on, and only its own units
    if not max(job.last_read for job in readouts) < failed.status:
        faults.append(f"{failing.name} failed before the others read their last rows")
    going_on = [job.plan.name for job in readouts if job.writes[-1] > failed.status]
    if len(going_on) != len(readouts) or any(job.status < failed.status for job in readouts):
        faults.append(f"{failing.name}: status in cycle {failed.status}, read-outs still "
                      f"writing afterwards {going_on}")
    late = [cycle for cycle in failed.reads + failed.writes if cycle > failed.status]
    if late:
        faults.append(f"{failing.name}: {len(late)} requests on its areas after its status")
    engine = dispatch_of(records, failing).engines[0]
    if dispatch_of(records, after).engines[0] != engine or not follow.first_read > failed.status:
        faults.append(f"{after.name} ran on {dispatch_of(records, after).engines[0]} from cycle "
                      f"{follow.first_read}, the failed job on {engine} until {failed.status}")
    errors = {plan.name: end_of(records, plan).error for plan in plans}
    if errors != {plan.name: plan.outcome.status.error for plan in plans}:
        faults.append(f"job end events carry error codes {errors}")
    done, failed_count = await bench.read_registers(reg.JOBS_DONE, 2)
    if (done, failed_count) != (4, 1):
        faults.append(f"JOBS_DONE {done} and JOBS_FAILED {failed_count}")
    check_status_order(readouts + [follow], faults)
    dut._log.info("side by side: %s failed %d cycles after the last rows of the others, whose "
                  "statuses came %s cycles after it; %s on %s from %d cycles after it",
                  failing.name, failed.status - max(job.last_read for job in readouts),
                  [job.status - failed.status for job in readouts], after.name, engine,
                  follow.first_read - failed.status)
    assert not faults, "; ".join(faults)
    bench.check_board()


# =============================================================================
# 6 HOLD set and cleared during read-outs
# =============================================================================

def register_writes(samples, address):
    """Enabled cycles, numbered as by Port, in which the tile acknowledged a write of a
    tile register."""
    cycles, enabled = [], 0
    for number, sample in enumerate(samples):
        if number and sample["ack"] != samples[number - 1]["ack"] \
                and sample["register"] == address and sample["register_write"] == 1:
            cycles.append(enabled)
        enabled += sample["enable"] == 1
    return cycles


def poll_areas(rings):
    return {burst for ring in rings.values()
            for burst in bursts(ring.base, BURST << ring.size_log2)}


@cocotb.test(timeout_time=20 * SCALE, timeout_unit="ms")
async def hold_during_readouts(dut):
    bench = await bench_for(dut)
    top = dut.dut
    space = region_part(3, 3, 4)
    count = rows(1200, 2400)
    plans = [
        top_jobs.readout_grouped(space, count, 128, "held_0", True, seed=260),
        top_jobs.readout_grouped(space, count - 8, 128, "held_1", False, pipeline=True,
                                 seed=261),
        top_jobs.readout_grouped(space, count - 16, 32, "held_2", True, seed=262),
        top_jobs.readout_grouped(space, count - 24, 128, "held_3", False, pipeline=True,
                                 seed=263),
    ]
    chain = top_jobs.write_chain(space, rows(90, 120), "placed_after_hold", seed=264)
    posted = top_jobs.selection(space, rows(80, 400), seed=265, name="posted_under_hold")
    empty = Ring(1, space.take(32 * 4), 2, sequence=0x7610)
    faults = []

    # The chain is fetched last and waits for the units of the four. HOLD is
    # set while they stream, kept until the shortest read-out has its status,
    # and cleared with the selection posted meanwhile.
    await bench.tile_reset(POLL_INTERVAL)
    rings = ring_set(space, plans + [chain, posted], 0x7600)
    open_rings = {posted.queue: rings[posted.queue], 1: empty}
    await post_under_hold(bench, {queue: ring for queue, ring in rings.items()
                                  if queue != posted.queue}, plans + [chain])
    for ring in open_rings.values():
        await bench.enable_ring(ring)
    await bench.load(posted)
    watch = port_watch(dut, ack=top.reg_ack_toggle, register=top.reg_address,
                       register_write=top.reg_write)
    await bench.hold(False)
    await disable_when_fetched(bench, rings, [plans[0].queue, chain.queue])
    await bench.hold(True)
    await wait_statuses(bench, [plans[2]])
    await bench.post(rings[posted.queue], posted)
    await Timer(5, "us")
    await bench.hold(False)
    await finish(bench, plans + [chain, posted], faults)
    watch.stop()
    samples = watch.rows()
    port = Port(samples)
    seen = [Seen(port, plan) for plan in plans + [chain, posted]]
    writes = register_writes(samples, (reg.TILE_CONTROL - reg.TILE_CONTROL) >> 2)
    if len(writes) != 3:
        raise AssertionError(f"{len(writes)} TILE_CONTROL writes seen, 3 made")
    held, cleared = writes[1], writes[2]

    # poll reads: none presented after HOLD is set, the first round after the clear
    polls = port.cycles(0, poll_areas(rings) | poll_areas({1: empty}))
    channels = sum(channels_of(job.plan) for job in seen if job.active(held, held + 64))
    during = [cycle for cycle in polls if held < cycle <= cleared]
    if len(during) > 1 or during and during[0] > held + grant_wait(channels) + 2:
        faults.append(f"poll reads {[cycle - held for cycle in during]} cycles after HOLD "
                      f"was set")
    after = [cycle for cycle in polls if cycle > cleared]
    channels = sum(channels_of(job.plan) for job in seen if job.active(cleared, cleared + 128))
    limit = cleared + 1 + request_wait(channels) + grant_wait(channels) + 2
    queue_slot = rings[posted.queue].base // BURST
    if not after or after[0] > limit or port.cycles(0, [queue_slot])[-1] != after[0]:
        faults.append(f"first poll read {after[0] - cleared if after else None} cycles after "
                      f"the clear, bound {limit - cleared}, not the fetch of queue 0's slot")

    # read-outs go on under HOLD and no placement begins
    under = [job.plan.name for job in seen[:4] if any(held < c < cleared for c in job.writes)]
    if len(under) != 4:
        faults.append(f"only {under} wrote results while HOLD was set")
    if not held < seen[2].status < cleared:
        faults.append(f"{plans[2].name}: status in cycle {seen[2].status}, HOLD from {held} "
                      f"to {cleared}")
    if not max(job.last_read for job in seen[:4]) < cleared < seen[4].first_read:
        faults.append(f"{chain.name} read its columns from cycle {seen[4].first_read}, HOLD "
                      f"cleared in {cleared}")
    if not held < max(job.last_read for job in seen[:4]):
        faults.append("HOLD was set after the four ended")
    if placement_free(chain, plans) is None:
        faults.append(f"{chain.name} cannot be placed beside the four in the writer")
    if not seen[4].first_read < seen[5].first_read:
        faults.append(f"{posted.name} ran before {chain.name}")
    dut._log.info("side by side: HOLD from cycle %d to %d, %d poll reads meanwhile, first "
                  "poll %d cycles after the clear (bound %d), chain's first read %d after it",
                  held, cleared, len(during), after[0] - cleared if after else -1,
                  limit - cleared, seen[4].first_read - cleared)
    assert not faults, "; ".join(faults)
    bench.check_board()


def placement_free(plan, readouts):
    return place_beside(plan, in_writer=[other.outcome.placement for other in readouts])


# =============================================================================
# 7 Tile reset during read-outs
# =============================================================================

def beats(data):
    return [data[offset:offset + 8] for offset in range(0, len(data), 8)]


async def check_cut_results(bench, port_before, plan, faults):
    """Result bursts sent before a reset hold the model's beat 0 and model or fill beats."""
    address, length = plan.clears[0]
    data = await bench.read_memory(address, length)
    wanted = bench.expected.read(address, length)
    results = output_area(plan)
    requested = {burst for _, kind, burst in port_before.requests if kind == 1 and burst in results}
    written = 0
    for number, burst in enumerate(range(address // BURST, (address + length) // BURST)):
        got = beats(data[BURST * number:BURST * (number + 1)])
        model = beats(wanted[BURST * number:BURST * (number + 1)])
        fill = bytes([FILL]) * 8
        if burst in requested:
            written += 1
            if got[0] != model[0]:
                faults.append(f"{plan.name}: beat 0 of result burst {burst:#x} does not hold "
                              f"the model's words")
        if any(beat not in (expected, fill) for beat, expected in zip(got, model)) or \
                burst not in requested and any(beat != fill for beat in got):
            faults.append(f"{plan.name}: result burst {burst:#x} holds {got}")
    return written


@cocotb.test(timeout_time=20 * SCALE, timeout_unit="ms")
async def tile_reset_during_readouts(dut):
    bench = await bench_for(dut)
    top = dut.dut
    space = region_part(4, 2, 4)
    plans = four_plans(space, "cut")
    chain = top_jobs.write_chain(space, rows(90, 120), "fetched_before_reset", seed=270)
    faults = []

    # HOLD is set once the chain is fetched, so it is neither placed nor
    # started when the reset comes, halfway through the read-outs.
    await bench.tile_reset(POLL_INTERVAL)
    rings = ring_set(space, plans + [chain], 0x7700)
    await post_under_hold(bench, rings, plans + [chain], ARM | DISPATCH_EVENTS)
    watch = port_watch(dut, reset=top.tile_reset_global)
    await bench.hold(False)
    await disable_when_fetched(bench, rings, rings)
    await bench.hold(True)
    results = set().union(*(output_area(plan) for plan in plans))
    await wait_for_requests(watch, 1, results, len(results) // 2, "half of the result bursts")
    _, entries, _ = await bench.read_all_trace()
    await bench.write_register(reg.TILE_RESET, 1)
    for _ in range(1000):
        if not await bench.read_register(reg.SHELL_STATUS) & 0b1100:
            break
    else:
        raise AssertionError("tile reset sequence does not end")
    registers = await bench.read_registers(reg.TILE_CONTROL, 10)
    queues = [await bench.read_registers(reg.queue_register(queue, 0), 5) for queue in rings]
    kept = await bench.read_trace(0, len(entries))
    await Timer(20, "us")
    watch.stop()
    samples = watch.rows()
    first = next(k for k, row in enumerate(samples) if row["reset"] == 1)
    out = next(k for k in range(first, len(samples)) if samples[k]["reset"] == 0)
    before, after = Port(samples[:first]), Port(samples[out:])

    # outcomes of interface section 5
    for plan in plans + [chain]:
        if await bench.read_memory(plan.status, STATUS_BYTES) != bytes(STATUS_BYTES):
            faults.append(f"{plan.name}: status word written")
    written = [await check_cut_results(bench, before, plan, faults) for plan in plans]
    if not all(0 < count < len(output_area(plan)) for count, plan in zip(written, plans)):
        faults.append(f"result bursts written before the reset {written}")
    if any(after.cycles(1, results)):
        faults.append("result writes after the reset")
    output, length = chain.clears[0]
    if await bench.read_memory(output, length) != bytes([FILL]) * length:
        faults.append(f"{chain.name} wrote its output before the reset")
    control, _, _, _, done, failed, _, _, _, trace_status = registers
    if (control, done, failed, trace_status >> 16 & 0x1FFF) != (reg.HOLD, 0, 0, 0) \
            or any(any(values) for values in queues):
        faults.append(f"after the reset TILE_CONTROL {control:#x}, JOBS_DONE {done}, "
                      f"JOBS_FAILED {failed}, TRACE_STATUS {trace_status:#x}, queues {queues}")
    if kept != entries:
        faults.append("the trace buffer lost its entries in the reset")

    # the dropped job posted again runs on the tile after the reset
    ring = rings[chain.queue]
    ring.sequence = 0x7790
    await bench.write_register(reg.POLL_INTERVAL, POLL_INTERVAL)
    await bench.enable_ring(ring)
    await bench.load(chain)
    await bench.post(ring, chain)
    await bench.hold(False)
    await finish(bench, [chain], faults)
    dut._log.info("side by side: tile reset after %s result bursts, %d trace entries kept",
                  written, len(kept))
    assert not faults, "; ".join(faults)
    bench.check_board()
