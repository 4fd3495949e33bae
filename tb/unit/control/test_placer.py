# =============================================================================
# test_placer.py           Placer against the reference placement rule
# =============================================================================

import os
import random

import cocotb
from cocotb.clock import Clock
from cocotb.triggers import RisingEdge, ReadOnly

from starboard import placement
import shapes

ENGINES = [shapes.engine_number(engine) for engine in placement.ENGINES]


def pack(values, width):
    word = 0
    for index, value in enumerate(values):
        word |= value << (width * index)
    return word


def field(word, index, width):
    return (word >> (width * index)) & ((1 << width) - 1)


async def place(dut, stages, busy_engines, busy_channels, busy_pipes):
    kinds = [shapes.KIND_CODE[kind] for kind, _ in stages]
    sources = []
    for _, stage_sources in stages:
        padded = list(stage_sources) + [None] * (2 - len(stage_sources))
        sources.append(shapes.source_code(padded[0]) | (shapes.source_code(padded[1]) << 4))
    dut.stage_count.value = len(stages)
    dut.stage_kinds.value = pack(kinds + [0] * (4 - len(kinds)), 4)
    dut.stage_sources.value = pack(sources + [0] * (4 - len(sources)), 8)
    dut.busy_engines.value = pack([1 if e in busy_engines else 0 for e in range(22)], 1)
    dut.busy_channels.value = pack([1 if c in busy_channels else 0 for c in range(8)], 1)
    dut.busy_pipes.value = pack([1 if p in busy_pipes else 0 for p in range(8)], 1)
    dut.start.value = 1
    await RisingEdge(dut.clock)
    dut.start.value = 0
    cycles = 0
    while True:
        await RisingEdge(dut.clock)
        await ReadOnly()
        cycles += 1
        if int(dut.done.value):
            break
        assert cycles < 128, "placer did not finish"
    if not int(dut.success.value):
        await RisingEdge(dut.clock)
        return None, cycles
    got = {"engines": [], "ports": [], "write": None}
    for number in range(len(stages)):
        got["engines"].append(field(int(dut.stage_engines.value), number, 8) & 31)
        for port in range(2):
            slot = 2 * number + port
            got["ports"].append((field(int(dut.port_codes.value), slot, 4),
                                 field(int(dut.port_units.value), slot, 4),
                                 field(int(dut.pipe_codes.value), slot, 4)))
    if int(dut.write_used.value):
        got["write"] = (int(dut.write_channel.value), int(dut.write_code.value))
    await RisingEdge(dut.clock)
    return got, cycles


def reference(stages, busy_engines, busy_channels, busy_pipes):
    busy = [engine for engine in placement.ENGINES if shapes.engine_number(engine) in busy_engines]
    result = placement.place(stages, busy, busy_channels, busy_pipes)
    return shapes.expected_fields(stages, result)


async def reset(dut):
    cocotb.start_soon(Clock(dut.clock, 10, unit="ns").start())
    dut.start.value = 0
    dut.reset.value = 1
    for _ in range(3):
        await RisingEdge(dut.clock)
    dut.reset.value = 0
    await RisingEdge(dut.clock)


@cocotb.test()
async def every_chain_shape_on_an_idle_tile(dut):
    await reset(dut)
    chains = placement.chain_shapes()
    assert len(chains) == 1942
    longest = 0
    for stages in chains:
        got, cycles = await place(dut, stages, set(), set(), set())
        longest = max(longest, cycles)
        expected = reference(stages, set(), set(), set())
        assert expected is not None
        assert got == expected, "shape %s: got %s expected %s" % (stages, got, expected)
    dut._log.info("%d chain shapes placed as the reference, longest search %d cycles",
                  len(chains), longest)


@cocotb.test()
async def random_shapes_on_a_busy_tile(dut):
    await reset(dut)
    rng = random.Random(int(os.environ.get("CONTROL_SEED", "5")))
    cases = int(os.environ.get("CONTROL_PLACER_CASES", "4000"))
    failures = 0
    for _ in range(cases):
        stages = shapes.random_shape(rng)
        busy_engines = {e for e in ENGINES if rng.random() < rng.choice((0.1, 0.3, 0.6))}
        busy_channels = {c for c in range(8) if rng.random() < rng.choice((0.1, 0.3, 0.6))}
        busy_pipes = {p for p in range(8) if rng.random() < rng.choice((0.1, 0.3, 0.6))}
        got, _ = await place(dut, stages, busy_engines, busy_channels, busy_pipes)
        expected = reference(stages, busy_engines, busy_channels, busy_pipes)
        if expected is None:
            failures += 1
        assert got == expected, "shape %s busy %s %s %s: got %s expected %s" % (
            stages, busy_engines, busy_channels, busy_pipes, got, expected)
    dut._log.info("%d random cases agree with the reference, %d of them unplaceable",
                  cases, failures)
