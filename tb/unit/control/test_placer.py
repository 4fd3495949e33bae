# =============================================================================
# test_placer.py           Placer against the reference placement rule
# =============================================================================

import os
import random
import time

import cocotb
from cocotb.clock import Clock
from cocotb.triggers import ClockCycles, First, ReadOnly, RisingEdge
from cocotb.utils import get_sim_time

from starboard import placement
import shapes

SEED = int(os.environ.get("CONTROL_SEED", "5"))

# Busy states drawn for every legal graph: 1 in CI, more in the long run
BUSY_STATES = int(os.environ.get("CONTROL_PLACER_BUSY", "1"))

# Longest search accepted, in cycles
SEARCH_LIMIT = 4096

ENGINE_NUMBERS = {engine: shapes.engine_number(engine) for engine in placement.ENGINES}


def field(word, index, width):
    return (word >> (width * index)) & ((1 << width) - 1)


def mask(numbers):
    return sum(1 << number for number in numbers)


async def reset(dut):
    cocotb.start_soon(Clock(dut.clock, 10, unit="ns").start())
    dut.start.value = 0
    dut.idle_tile.value = 0
    dut.reset.value = 1
    for _ in range(3):
        await RisingEdge(dut.clock)
    dut.reset.value = 0
    await RisingEdge(dut.clock)


async def place(dut, stages, busy, idle_tile=False):
    """Run one search; return (outputs or None, cycles)."""
    busy_engines, busy_channels, busy_pipes = busy
    inputs = shapes.placer_inputs(stages)
    for name, value in inputs.items():
        getattr(dut, name).value = value
    dut.idle_tile.value = int(idle_tile)
    dut.busy_engines.value = mask(ENGINE_NUMBERS[e] for e in busy_engines)
    dut.busy_channels.value = mask(busy_channels)
    dut.busy_pipes.value = mask(busy_pipes)
    dut.start.value = 1
    await RisingEdge(dut.clock)
    started = get_sim_time("ns")
    dut.start.value = 0
    await First(RisingEdge(dut.done), ClockCycles(dut.clock, SEARCH_LIMIT))
    await ReadOnly()
    cycles = round((get_sim_time("ns") - started) / 10)
    assert int(dut.done.value) == 1, "no done within %d cycles for %s" % (SEARCH_LIMIT, stages)
    if not int(dut.success.value):
        got = None
    else:
        got = {"stage_engines": int(dut.stage_engines.value) & ((1 << (5 * len(stages))) - 1),
               "job_engines": int(dut.job_engines.value),
               "job_channels": int(dut.job_channels.value),
               "job_pipes": int(dut.job_pipes.value),
               "output_pipe_b": int(dut.output_pipe_b.value)}
    await RisingEdge(dut.clock)
    return got, cycles


def compare(stages, got, result):
    """Differences between the placer's outputs and the model's placement."""
    if result is None or got is None:
        return [] if result is None and got is None else [
            "placer %s, model %s" % ("placed" if got else "failed", "placed" if result else "failed")]
    expected = shapes.placer_outputs(result)
    faults = ["%s 0x%x, model 0x%x" % (name, got[name], expected[name])
              for name in ("stage_engines", "job_engines", "job_channels", "job_pipes")
              if got[name] != expected[name]]
    for stage, pipe_b in expected["output_pipe_b"].items():
        if field(got["output_pipe_b"], stage, 1) != pipe_b:
            faults.append("stage %d output on pipe %s, model pipe %s" % (
                stage, "AB"[field(got["output_pipe_b"], stage, 1)], "AB"[pipe_b]))
    return faults


UNITS = ([("engine", e) for e in placement.ENGINES] + [("channel", c) for c in range(placement.CHANNELS)]
         + [("pipe", p) for p in range(placement.PIPES)])
SMALL_GRAPHS = [stages for stages in placement.job_graphs() if len(stages) <= 2]


def random_busy(rng):
    """A few single units, the units of one running job, or a random fill."""
    busy = {"engine": set(), "channel": set(), "pipe": set()}
    mode = rng.randrange(3)
    if mode == 0:
        for kind, unit in rng.sample(UNITS, rng.randint(1, 3)):
            busy[kind].add(unit)
    elif mode == 1:
        engines, channels, pipes = placement.place(rng.choice(SMALL_GRAPHS)).units()
        busy = {"engine": engines, "channel": channels, "pipe": pipes}
    else:
        density = rng.choice((0.1, 0.2, 0.3))
        for kind, unit in UNITS:
            if rng.random() < density:
                busy[kind].add(unit)
    return busy["engine"], busy["channel"], busy["pipe"]


# ----------------------------------------------------------------------------
# Every legal graph on an idle tile
# ----------------------------------------------------------------------------
@cocotb.test()
async def every_graph_on_an_idle_tile(dut):
    await reset(dut)
    graphs = placement.job_graphs()
    assert len(graphs) == 5692
    began = time.time()
    longest = (0, None)
    faults = []
    for stages in graphs:
        got, cycles = await place(dut, stages, (set(), set(), set()))
        if cycles > longest[0]:
            longest = (cycles, stages)
        result = placement.place(stages)
        assert result is not None, "the model does not place %s" % (stages,)
        for fault in compare(stages, got, result):
            faults.append("%s: %s" % (stages, fault))
    assert not faults, "%d of %d graphs differ, first %s" % (len(faults), len(graphs), faults[:3])
    dut._log.info("%d graphs placed as the model in %.0f s, longest search %d cycles for %s",
                  len(graphs), time.time() - began, longest[0], longest[1])


# ----------------------------------------------------------------------------
# Every legal graph on busy tiles, and on busy tiles with idle_tile set
# ----------------------------------------------------------------------------
@cocotb.test()
async def every_graph_on_busy_tiles(dut):
    await reset(dut)
    rng = random.Random(SEED)
    graphs = placement.job_graphs()
    began = time.time()
    cases = unplaced = 0
    longest = (0, None)
    faults = []
    for stages in graphs:
        for _ in range(BUSY_STATES):
            busy = random_busy(rng)
            got, cycles = await place(dut, stages, busy)
            result = placement.place(stages, *busy)
            if cycles > longest[0]:
                longest = (cycles, stages)
            cases += 1
            unplaced += result is None
            for fault in compare(stages, got, result):
                faults.append("%s busy %s: %s" % (stages, busy, fault))

            # The NO_PLACEMENT check searches as on an idle tile
            got, _ = await place(dut, stages, busy, idle_tile=True)
            for fault in compare(stages, got, placement.place(stages)):
                faults.append("%s idle_tile with busy %s: %s" % (stages, busy, fault))
    assert not faults, "%d faults in %d cases, first %s" % (len(faults), cases, faults[:3])
    assert 0 < unplaced < cases, "busy states never or always block placement"
    dut._log.info("%d busy cases agree with the model in %.0f s (%d unplaceable), "
                  "longest search %d cycles for %s",
                  cases, time.time() - began, unplaced, longest[0], longest[1])
