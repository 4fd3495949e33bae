# =============================================================================
# test_reset_status.py  Status word whole or absent at a tile reset
# =============================================================================

import dataclasses
import struct
import time

import cocotb
from cocotb.triggers import ReadOnly, RisingEdge, Timer

import top_jobs
from starboard import registers as reg
from test_top import SCALE, RawRequests, level, now_ps, region_part, write_request
from test_writer import Port, port_watch
from top_bench import BURST, STATUS_BYTES, Ring, bench_for

POLL_INTERVAL = 16
JOB_ROWS = 64
STEP_PS = 20000
POINTS = 70
FINE_STEP_PS = 4000
FINE_POINTS = 20

# SDRAM commands as {cs_n, ras_n, cas_n, we_n}
COMMAND_ACTIVE = 0b0011
COMMAND_WRITE = 0b0100
SDRAM_BURST = 8

RESET_RUNNING = 0b1100


# =============================================================================
# SDRAM writes at the part
# =============================================================================

def sdram_location(burst):
    """Bank, row and first column of a burst address, in the controller's map."""
    bank = 0
    for shift in range(6, 20, 2):
        bank ^= burst >> shift & 3
    bank ^= burst >> 20 & 1
    return bank, burst >> 8 & 0x1FFF, (burst & 0x3F) * SDRAM_BURST


class SdramWrites:
    """Write bursts seen at the SDRAM part, with the DQM of each of their beats.

    Samples are taken at the part's clock edge after the board delays, where
    the model's setup and hold checks keep command, address and DQM stable.
    """

    def __init__(self, dut):
        self.dut = dut
        self.rows = [None] * 4
        self.bursts = []
        self.task = cocotb.start_soon(self.run())

    async def run(self):
        dut = self.dut
        open_bursts = []
        while True:
            await RisingEdge(dut.clk_at_part)
            await ReadOnly()
            command = level(dut.command_at_part)
            mask = level(dut.dqm_at_part)
            for beats in open_bursts:
                beats.append(mask)
            open_bursts = [beats for beats in open_bursts if len(beats) < SDRAM_BURST]
            if command == COMMAND_ACTIVE:
                self.rows[level(dut.ba_at_part)] = level(dut.a_at_part)
            elif command == COMMAND_WRITE:
                bank = level(dut.ba_at_part)
                beats = [mask]
                self.bursts.append((now_ps(), bank, self.rows[bank],
                                    level(dut.a_at_part) & 0x1FF, beats))
                open_bursts.append(beats)

    def stop(self):
        self.task.cancel()

    def masks(self, burst, since):
        """DQM of every write of one burst address since a time."""
        bank, row, column = sdram_location(burst)
        return [beats for at, write_bank, write_row, write_column, beats in self.bursts
                if at >= since and (write_bank, write_row, write_column) == (bank, row, column)]


# =============================================================================
# Sweep points
# =============================================================================

@dataclasses.dataclass
class Point:
    number: int
    delay_ps: int
    memory: str = ""
    beats_sent: int = None
    masked_words: tuple = ()
    reset_latency_ps: int = 0
    words: str = ""


def pattern_for(number):
    """Status area fill of one point, with the done bit clear."""
    return struct.pack("<8I", *[0xC3A50000 | (number & 0xFF) << 8 | 0x10 * word
                                for word in range(8)])


def watched_reset(samples):
    """Enabled cycles before the tile reset, and the time of the last of them."""
    first = next((k for k, row in enumerate(samples) if row["reset"] == 1), None)
    if first is None:
        return None, None
    before = samples[:first]
    enabled = [row for row in before if row["enable"] == 1]
    return before, enabled[-1]["time"] if enabled else None


async def wait_reset_sequence(bench):
    for _ in range(1000):
        if not await bench.read_register(reg.SHELL_STATUS) & RESET_RUNNING:
            return
    raise AssertionError("tile reset sequence does not end")


async def reset_after(link, start_ps, delay_ps):
    remaining = start_ps + delay_ps - now_ps()
    assert remaining > 0, f"TILE_RESET due {-remaining} ps before it can be sent"
    await Timer(remaining, "ps")
    sent = now_ps()
    await link.send(write_request(reg.TILE_RESET, [1]))
    return sent


async def reinitialise(bench, ring):
    control = await bench.read_register(reg.TILE_CONTROL)
    assert control == reg.HOLD, f"TILE_CONTROL after the tile reset reads {control:#x}"
    await bench.write_register(reg.POLL_INTERVAL, POLL_INTERVAL)
    await bench.enable_ring(ring)


def classify(data, pattern, expected):
    if data == pattern:
        return "none"
    if data == expected:
        return "whole"
    return "mixed"


def word_sources(data, pattern, expected):
    """One letter a word: P as filled before, S as the status word, ? neither."""
    letters = []
    for offset in range(0, STATUS_BYTES, 4):
        piece = data[offset:offset + 4]
        letters.append("S" if piece == expected[offset:offset + 4]
                       else "P" if piece == pattern[offset:offset + 4] else "?")
    return "".join(letters)


class Sweep:
    """One job posted again after every tile reset, with its status area filled."""

    def __init__(self, dut, bench, link, sdram, space, ring, job, tile_cycles):
        self.dut = dut
        self.bench = bench
        self.link = link
        self.sdram = sdram
        self.space = space
        self.ring = ring
        self.job = job
        self.tile_cycles = tile_cycles
        self.points = []

    async def point(self, delay_ps):
        bench, top, link = self.bench, self.dut.dut, self.link
        point = Point(len(self.points), delay_ps)
        await reinitialise(bench, self.ring)
        plan = dataclasses.replace(self.job, status=self.space.take(STATUS_BYTES),
                                   name=f"cut_status_{point.number}")
        pattern = pattern_for(point.number)
        await bench.write_memory(plan.status, pattern)
        await bench.post(self.ring, plan)
        expected = dataclasses.replace(plan.outcome.status,
                                       tile_cycles=self.tile_cycles).to_bytes()

        # HOLD release, then TILE_RESET after the delay
        watch = port_watch(self.dut, reset=top.tile_reset_global)
        released = now_ps()
        await link.send(write_request(reg.TILE_CONTROL, [0]))
        sent = await reset_after(link, released, delay_ps)
        await link.answers()
        await wait_reset_sequence(bench)
        watch.stop()

        # where the enable stopped, and the status burst at the SDRAM
        before, stop = watched_reset(watch.rows())
        assert stop is not None, f"point {point.number}: no tile reset seen"
        point.reset_latency_ps = stop - sent
        port = Port(before)
        requests = port.cycles(1, [plan.status // BURST])
        if requests:
            point.beats_sent = min(4, len(port.times) - requests[0])
        point.masked_words = tuple(word for beats in self.sdram.masks(plan.status // BURST,
                                                                      released)
                                   for word, mask in enumerate(beats) if mask)

        data = await bench.read_memory(plan.status, STATUS_BYTES)
        point.memory = classify(data, pattern, expected)
        point.words = word_sources(data, pattern, expected)
        self.points.append(point)
        self.dut._log.info("point %2d delay %5.0f ns: %-5s %s, reset latency %4.0f ns, status "
                           "beats sent %s, masked SDRAM words %s", point.number,
                           delay_ps / 1000, point.memory, point.words,
                           point.reset_latency_ps / 1000, point.beats_sent,
                           ",".join(map(str, point.masked_words)) or "none")
        return point


def inside_burst(points):
    return [point for point in points if point.beats_sent is not None and point.beats_sent < 4]


# =============================================================================
# Status word at a tile reset
# =============================================================================

@cocotb.test(timeout_time=6 * SCALE, timeout_unit="ms")
async def status_whole_at_tile_reset(dut):
    bench = await bench_for(dut)
    top = dut.dut
    space = region_part(5, 1, 4)
    link = RawRequests(bench)
    sdram = SdramWrites(dut)

    # reset latency, from the TILE_RESET frame to the last enabled cycle
    watch = port_watch(dut, reset=top.tile_reset_global)
    sent = now_ps()
    await link.send(write_request(reg.TILE_RESET, [1]))
    await link.answers()
    await wait_reset_sequence(bench)
    watch.stop()
    _, stop = watched_reset(watch.rows())
    assert stop is not None, "no enabled cycle seen before the tile reset"
    latency = stop - sent

    ring = Ring(top_jobs.QUEUE[top_jobs.Kind.MULTIPLY_ADD], space.take(32 * 128), 7,
                sequence=0x4E00)
    job = top_jobs.multiply_add(space, JOB_ROWS)
    await reinitialise(bench, ring)
    await bench.load(job)

    # run without the reset
    await bench.write_memory(job.status, pattern_for(0xFF))
    await bench.post(ring, job)
    assert job.outcome.status.error == 0, "the multiply-add job is not valid"
    watch = port_watch(dut, reset=top.tile_reset_global)
    released = now_ps()
    await link.send(write_request(reg.TILE_CONTROL, [0]))
    await link.answers()
    status = await bench.wait_done(job)
    watch.stop()
    await bench.check(job, status)
    assert status.tile_cycles, "the status word without a reset has 0 tile cycles"
    port = Port(watch.rows())
    requests = port.cycles(1, [job.status // BURST])
    assert len(requests) == 1, f"{len(requests)} status writes without a reset"
    status_at = port.times[requests[0]] - released

    first_delay = status_at - latency - STEP_PS * (POINTS // 2)
    dut._log.info("status write %.0f ns after the HOLD release, reset latency %.0f ns, "
                  "%d tile cycles; sweep from %.0f ns in %d steps of %d ns",
                  status_at / 1000, latency / 1000, status.tile_cycles, first_delay / 1000,
                  POINTS, STEP_PS // 1000)

    # Coarse sweep, then a fine one from just before the first coarse point
    # that saw the status request. The coarse steps move the stop by a whole
    # tile cycle, so with the jitter of the link they can miss a stop right
    # after beat 0.
    await bench.tile_reset(None)
    started = time.monotonic()
    sweep = Sweep(dut, bench, link, sdram, space, ring, job, status.tile_cycles)
    for number in range(POINTS):
        await sweep.point(first_delay + STEP_PS * number)
    requested = [point.delay_ps for point in sweep.points if point.beats_sent is not None]
    assert requested, "no point of the coarse sweep saw the status request"
    fine_delay = requested[0] - 2 * STEP_PS
    for number in range(FINE_POINTS):
        await sweep.point(fine_delay + FINE_STEP_PS * number)
    wall = time.monotonic() - started
    sdram.stop()
    bench.check_board()

    # figures
    points = sweep.points
    counts = {kind: sum(1 for point in points if point.memory == kind)
              for kind in ("none", "whole", "mixed")}
    inside = inside_burst(points)
    beats = {sent: sum(1 for point in inside if point.beats_sent == sent) for sent in (1, 2, 3)}
    masked = [point for point in points if point.masked_words]
    latencies = [point.reset_latency_ps for point in points]
    dut._log.info("%d points (%d coarse, %d fine): %d without a status word, %d whole, %d mixed; "
                  "the enable stopped inside the status burst at %d of the coarse and %d of the "
                  "fine points (%d after 1 beat, %d after 2, %d after 3); masked status writes "
                  "at the SDRAM at %d; reset latency %.0f to %.0f ns; sweep wall time %.1f s",
                  len(points), POINTS, FINE_POINTS, counts["none"], counts["whole"],
                  counts["mixed"], len(inside_burst(points[:POINTS])),
                  len(inside_burst(points[POINTS:])), beats[1], beats[2], beats[3],
                  len(masked), min(latencies) / 1000, max(latencies) / 1000, wall)

    mixed = [point for point in points if point.memory == "mixed"]
    assert not mixed, (f"{len(mixed)} of {len(points)} points hold a mixed status area: "
                       + "; ".join(f"point {point.number} delay {point.delay_ps / 1000:.0f} ns "
                                   f"words {point.words} beats sent {point.beats_sent}, "
                                   f"masked SDRAM words {point.masked_words}"
                                   for point in mixed))
    assert counts["whole"], "no point gave a whole status word, so the sweep missed the write"
    assert counts["none"], "every point gave a status word, so the sweep missed the write"
    assert inside, "no point stopped the enable inside the status burst"
