# =============================================================================
# test_rate.py  Memory rates with host writes at line rate
# =============================================================================

import dataclasses
import json
import math
import os
import random

import cocotb
from cocotb.triggers import Timer

import top_jobs
from starboard import hostlink, registers as reg, trace
from starboard.jobs import build_descriptor
from starboard.model import StatusWord, run_job
from top_bench import BURST, STATUS_BYTES, Ring, Space, bench_for, now_ns

MB = 1e6

# Bars of the specification, which the environment may raise but never lower
TILE_BAR = max(150.0, float(os.environ.get("RATE_TILE_BAR", "150")))
HOST_BAR = max(118.0, float(os.environ.get("RATE_HOST_BAR", "118")))

# Job, host area and measurement. In the 20 ms window a host link that falls
# 1 MB/s behind the line fills its 16 KB receive buffer, so the frames it then
# drops show in the figures.
ROWS = 458752
JOB_BASE = 4 << 20
JOB_SPACE = 8 << 20
STREAM_BASE = 32 << 20
POLL_INTERVAL = 4096
TILE_PERIOD_NS = 20
WARM_UP_US = 1000
WINDOW_US = 20000
SAMPLE_US = 1000
STREAM_MARGIN_US = 600
DESCRIPTOR_FRAME = 16

# Tile traffic in the last warm-up interval that shows the job already streaming
STREAMING = 75.0

# One full write frame on the wire: preamble, header, request, data, FCS, gap
FRAME_WIRE_BYTES = 8 + hostlink.ETHERNET_HEADER + hostlink.REQUEST_HEADER \
    + hostlink.MAX_MEMORY_BYTES + hostlink.FCS_BYTES + 12
LINE_BYTES_PER_US = 125
STREAM_FRAMES = math.ceil((WARM_UP_US + WINDOW_US + STREAM_MARGIN_US) * LINE_BYTES_PER_US
                          / FRAME_WIRE_BYTES)

# TRACE_CONTROL of the determinism runs
TRACE_CONTROL = 1 | 1 << 4 | 1 << 5 | 1 << 6 | 1 << 7


@dataclasses.dataclass
class Sample:
    time_ns: float
    tile_bursts: int
    host_bursts: int
    refreshes: int
    line_entries: int
    line_cycles: int


def sample(dut):
    """The shell's own burst and refresh counters and the PHY's line position."""
    shell = dut.dut.u_shell
    values = [shell.tile_bursts.value, shell.host_bursts.value, shell.refreshes.value,
              dut.phy.queue_head.value, dut.phy.line_cycles.value]
    if any(not value.is_resolvable for value in values[:3]):
        raise AssertionError(f"shell counters hold unknown bits: {[str(v) for v in values]}")
    return Sample(now_ns(), *(int(value) for value in values))


def rates(first, last):
    """Tile and host payload in MB/s, with the poll reads' bound taken off the tile."""
    seconds = (last.time_ns - first.time_ns) * 1e-9
    polls = math.ceil((last.time_ns - first.time_ns) / (POLL_INTERVAL * TILE_PERIOD_NS)) + 1
    tile = (last.tile_bursts - first.tile_bursts - polls) * BURST / seconds / MB
    host = (last.host_bursts - first.host_bursts) * BURST / seconds / MB
    return tile, host, polls


def line_payload(first, last):
    """Write data the line carried toward the board in MB/s, at full frames."""
    seconds = (last.time_ns - first.time_ns) * 1e-9
    entries = last.line_entries - first.line_entries
    return entries * hostlink.MAX_MEMORY_BYTES / FRAME_WIRE_BYTES / seconds / MB


# =============================================================================
# SDRAM model backdoor
# =============================================================================

async def backdoor_bytes(bench, address, length):
    words = []
    for offset in range(0, length, 4):
        text = await bench.backdoor_word(address + offset)
        if text.strip("01"):
            raise AssertionError(f"word {address + offset:#x} holds {text}")
        words.append(int(text, 2).to_bytes(4, "little"))
    return b"".join(words)


async def status_done(bench, plan):
    return int(await bench.backdoor_word(plan.status), 2) & 1


async def check_result(bench, plan):
    """Status word and the first difference from the model, read from the SDRAM model."""
    status = StatusWord.from_bytes(await backdoor_bytes(bench, plan.status, STATUS_BYTES))
    differences = status.differences(plan.outcome.status)
    if differences:
        return status, (f"{plan.name}: status {status} differs from the model's "
                        f"{plan.outcome.status} in {differences}")
    for address, length in plan.outcome.writes[:-1]:
        actual = await backdoor_bytes(bench, address, length)
        wanted = bench.expected.read(address, length)
        if actual != wanted:
            offset = next(k for k in range(length) if actual[k] != wanted[k])
            return status, (f"{plan.name}: byte {address + offset:#x} holds "
                            f"{actual[offset]:#04x}, model {wanted[offset]:#04x}")
    return status, None


# =============================================================================
# One run of the job
# =============================================================================

def descriptor_of(bench, ring, plan, tag):
    """Descriptor for the ring's head slot, and the model's outcome of it."""
    plan.tag = tag
    plan.sequence = ring.sequence
    plan.descriptor = build_descriptor(ring.sequence, plan.opcode, plan.argument, plan.status, tag)
    slot = ring.slot()
    bench.expected.write(slot, plan.descriptor)
    plan.outcome = run_job(bench.expected, plan.descriptor, ring.queue)
    return slot


async def prepare(bench, ring, plan):
    """Tile reset, outputs and status cleared, slot emptied, trace armed, HOLD released."""
    await bench.tile_reset(POLL_INTERVAL)
    for address, length in plan.clears:
        await bench.write_memory(address, bytes([0xEE]) * length)
    await bench.write_memory(plan.status, bytes(STATUS_BYTES))
    ring.head, ring.sequence = 0, 0x5A00
    await bench.write_memory(ring.slot(), bytes(BURST))
    await bench.enable_ring(ring)
    await bench.write_register(reg.TRACE_CONTROL, TRACE_CONTROL)
    await bench.hold(False)


async def wait_done(bench, plan, limit_us):
    start = now_ns()
    while not await status_done(bench, plan):
        if now_ns() - start > limit_us * 1000:
            raise AssertionError(f"{plan.name}: no status word after {limit_us} us")
        await Timer(10, "us")


async def finish(bench, plan):
    trace_status, entries, records = await bench.read_all_trace()
    assert entries and isinstance(records[0], trace.Dispatch) and records[0].cycle == 0, \
        f"{plan.name}: capture did not start at the dispatch, TRACE_STATUS {trace_status:#x}"
    status, fault = await check_result(bench, plan)
    return status, entries, records, fault


# =============================================================================
# Rate run
# =============================================================================

@cocotb.test(timeout_time=400, timeout_unit="ms")
async def rate(dut):
    bench = await bench_for(dut)
    log = dut._log
    space = Space(JOB_BASE, JOB_SPACE)
    ring = Ring(top_jobs.QUEUE[top_jobs.Kind.MULTIPLY_ADD], space.take(32 * 8), 3)
    plan = top_jobs.multiply_add(space, ROWS)
    plan.name = "rate_multiply_add"
    tag = 0x3A7
    for address, data in plan.loads:
        await bench.write_memory(address, data + bytes(-len(data) % BURST))

    # Run A, no host traffic while the job runs
    await prepare(bench, ring, plan)
    slot = descriptor_of(bench, ring, plan, tag)
    assert plan.outcome.status.error == 0, "the rate job is not a valid job"
    quiet_start = sample(dut)
    await bench.write_memory(slot, plan.descriptor)
    await wait_done(bench, plan, 100000)
    quiet_end = sample(dut)
    quiet_status, quiet_entries, _, quiet_fault = await finish(bench, plan)
    assert quiet_fault is None, quiet_fault
    quiet_tile, _, _ = rates(quiet_start, quiet_end)
    log.info("rate: run A alone, %d tile cycles, %.1f MB/s of tile traffic from the descriptor "
             "to the status word, %d host bursts, %d trace entries", quiet_status.tile_cycles,
             quiet_tile, quiet_end.host_bursts - quiet_start.host_bursts, len(quiet_entries))

    # Run B, the descriptor inside a stream of full write frames
    await prepare(bench, ring, plan)
    slot = descriptor_of(bench, ring, plan, tag)
    generator = random.Random(118)
    stream_data = generator.randbytes(STREAM_FRAMES * hostlink.MAX_MEMORY_BYTES)
    messages = [hostlink.Message(hostlink.WRITE_MEMORY,
                                 address=STREAM_BASE + offset, length=hostlink.MAX_MEMORY_BYTES,
                                 data=stream_data[offset:offset + hostlink.MAX_MEMORY_BYTES])
                for offset in range(0, len(stream_data), hostlink.MAX_MEMORY_BYTES)]
    messages.insert(DESCRIPTOR_FRAME, hostlink.Message(hostlink.WRITE_MEMORY, address=slot,
                                                       length=BURST, data=plan.descriptor))
    dropped_before = await bench.read_register(reg.RX_DROPPED)
    retransmissions_before = bench.client.retransmissions
    stream = cocotb.start_soon(bench.call(bench.client._transact, messages))
    samples = [sample(dut)]
    while samples[-1].time_ns - samples[0].time_ns < (WARM_UP_US + WINDOW_US) * 1000:
        await Timer(SAMPLE_US, "us")
        samples.append(sample(dut))
    job_running = not await status_done(bench, plan)
    stream_running = not stream.done()
    await stream
    dropped = await bench.read_register(reg.RX_DROPPED) - dropped_before
    retransmissions = bench.client.retransmissions - retransmissions_before
    await wait_done(bench, plan, 100000)
    busy_status, busy_entries, busy_records, busy_fault = await finish(bench, plan)

    # Rates in the window and in each sample interval
    first = samples[WARM_UP_US // SAMPLE_US]
    last = samples[-1]
    tile, host, polls = rates(first, last)
    for before, after in zip(samples, samples[1:]):
        part_tile, part_host, _ = rates(before, after)
        log.info("rate: %6.0f to %6.0f us after the stream start, tile %.1f MB/s, host %.1f MB/s, "
                 "line %.1f MB/s", (before.time_ns - samples[0].time_ns) / 1000,
                 (after.time_ns - samples[0].time_ns) / 1000, part_tile, part_host,
                 line_payload(before, after))
    warm_tile, _, _ = rates(samples[WARM_UP_US // SAMPLE_US - 1], first)
    refreshes = last.refreshes - first.refreshes
    line_use = (last.line_entries - first.line_entries) / max(1, last.line_cycles - first.line_cycles)
    line = line_payload(first, last)
    window_us = (last.time_ns - first.time_ns) / 1000
    log.info("rate: window %.0f us from %.0f us, tile %.2f MB/s (bar %.0f, %d poll bursts "
             "taken off), host payload %.2f MB/s (bar %.0f), together %.2f MB/s, %d refreshes, "
             "line busy %.4f carrying %.2f MB/s", window_us,
             (first.time_ns - samples[0].time_ns) / 1000, tile, TILE_BAR, polls, host, HOST_BAR,
             tile + host, refreshes, line_use, line)
    log.info("rate: %d frames in the stream, %d dropped by the board, %d retransmitted",
             len(messages), dropped, retransmissions)
    log.info("rate: run B, %d tile cycles, %d trace entries over %d tile cycles",
             busy_status.tile_cycles, len(busy_entries), busy_records[-1].cycle)

    figures = {
        "window_us": round(window_us, 1), "tile_MBps": round(tile, 2), "host_MBps": round(host, 2),
        "total_MBps": round(tile + host, 2), "tile_bar": TILE_BAR, "host_bar": HOST_BAR,
        "poll_bursts_taken_off": polls, "refreshes": refreshes, "line_busy": round(line_use, 4),
        "line_MBps": round(line, 2),
        "tile_bursts": last.tile_bursts - first.tile_bursts,
        "host_bursts": last.host_bursts - first.host_bursts,
        "tile_alone_MBps": round(quiet_tile, 2), "rows": ROWS, "stream_frames": STREAM_FRAMES,
        "tile_cycles_alone": quiet_status.tile_cycles,
        "tile_cycles_with_host": busy_status.tile_cycles,
        "trace_entries": [len(quiet_entries), len(busy_entries)],
        "frames_dropped": dropped, "frames_retransmitted": retransmissions,
    }
    with open("rate_figures.json", "w") as output:
        json.dump(figures, output, indent=1)

    # Host bytes in the SDRAM model
    actual = await backdoor_bytes(bench, STREAM_BASE, len(stream_data))
    wrong = [k for k in range(0, len(actual), 4) if actual[k:k + 4] != stream_data[k:k + 4]]
    log.info("rate: %d host bytes read back from the SDRAM model, %d words differ",
             len(actual), len(wrong))

    # Every fault is collected before the test fails
    faults = [busy_fault] if busy_fault else []
    if tile < TILE_BAR:
        faults.append(f"tile traffic {tile:.2f} MB/s below {TILE_BAR:.0f}")
    if host < HOST_BAR:
        faults.append(f"host payload {host:.2f} MB/s below {HOST_BAR:.0f}")
    if not refreshes:
        faults.append("no refresh in the window")
    if not job_running:
        faults.append("the job ended inside the window")
    if warm_tile < STREAMING:
        faults.append(f"the job was not streaming before the window ({warm_tile:.1f} MB/s)")
    if dropped or retransmissions:
        faults.append(f"the host link fell behind the line: {dropped} frames dropped, "
                      f"{retransmissions} retransmitted")
    if not stream_running:
        faults.append("the host stream ended inside the window")
    if wrong:
        faults.append(f"{len(wrong)} host words differ, first at {STREAM_BASE + wrong[0]:#x}")
    if busy_status.tile_cycles != quiet_status.tile_cycles:
        faults.append(f"tile cycles {quiet_status.tile_cycles} alone, "
                      f"{busy_status.tile_cycles} with host traffic")
    if busy_entries != quiet_entries:
        index = next((k for k, (one, two) in enumerate(zip(quiet_entries, busy_entries))
                      if one != two), min(len(quiet_entries), len(busy_entries)))
        faults.append(f"traces of {len(quiet_entries)} and {len(busy_entries)} entries differ "
                      f"from entry {index}")
    assert not faults, "; ".join(faults)
    bench.check_board()
