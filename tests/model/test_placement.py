# =============================================================================
# test_placement.py  Crossbar table and the placement rule
# =============================================================================

import itertools
import os
import random
import re

import pytest

from conftest import REPO
from starboard import model, placement

ENGINE_COUNT = {"sel": 4, "mad": 6, "agg": 4, "rex": 8}
ENGINES = [(kind, index) for kind in ("sel", "mad", "agg", "rex")
           for index in range(ENGINE_COUNT[kind])]
OUTPUTS = [engine for engine in ENGINES if engine[0] != "agg"]
UPPER = {"sel": 2, "mad": 3, "agg": 2, "rex": 4}
TABLE = os.path.join(REPO, "doc", "crossbar_table.rst")
LEGAL_GRAPHS = 5692


def half(engine):
    return 0 if engine[1] < UPPER[engine[0]] else 1


# -----------------------------------------------------------------------------
# Connection table from the document
# -----------------------------------------------------------------------------

def number_or_none(text):
    return None if text == "-" else int(text)


def read_document():
    text = open(TABLE).read()
    engines = {}
    for match in re.finditer(r"^ {3}(\d+)\s+(sel|mad|agg|rex)(\d)\s+(upper|lower)\s+(\d)\s+([\d-])\s+"
                             r"([\d-])\s+([\d-])\s*$", text, re.M):
        engine = (match.group(2), int(match.group(3)))
        assert ENGINES.index(engine) == int(match.group(1))
        engines[engine] = tuple(number_or_none(value) for value in match.groups()[4:])
    outputs = {}
    for match in re.finditer(r"^ {3}(\d+)\s+(sel|mad|rex)(\d)\s+(upper|lower)\s+(\d)\s+(\d)\s+([\d-])\s*$",
                             text, re.M):
        output = (match.group(2), int(match.group(3)))
        assert OUTPUTS.index(output) == int(match.group(1))
        outputs[output] = tuple(number_or_none(value) for value in match.groups()[4:])
    feeders = {}
    for match in re.finditer(r"^ {3}(pipe|write channel) (\d)\s+(upper|lower)\s+(\d+)\s+(.*?)\s*$",
                             text, re.M):
        names = re.findall(r"(sel|mad|rex)(\d)", match.group(5))
        assert len(names) == int(match.group(4))
        feeders[(match.group(1), int(match.group(2)))] = [(kind, int(index)) for kind, index in names]
    return text, engines, outputs, feeders


TEXT, ENGINE_SOURCES, OUTPUT_DESTINATIONS, FEEDERS = read_document()


def table_row(engine):
    first_channels, first_pipes = placement.PORT_SOURCES[engine + (0,)]
    row = [first_channels[0], first_pipes[0] if first_pipes else None]
    if engine[0] == "rex":
        return tuple(row + [None, None])
    second_channels, second_pipes = placement.PORT_SOURCES[engine + (1,)]
    return tuple(row + [second_channels[0], second_pipes[0] if second_pipes else None])


def test_table_parsed_whole():
    assert len(ENGINE_SOURCES) == 22
    assert len(OUTPUT_DESTINATIONS) == 18
    assert len(FEEDERS) == 16


def test_document_matches_model_table():
    assert {engine: table_row(engine) for engine in ENGINES} == ENGINE_SOURCES
    for output in OUTPUTS:
        pipes, channels = placement.OUTPUT_DESTINATIONS[output]
        assert OUTPUT_DESTINATIONS[output] == tuple(pipes) + (channels[0] if channels else None,)


def test_port_roles():
    for engine in ENGINES:
        channel0, pipe0, channel1, pipe1 = ENGINE_SOURCES[engine]
        assert 0 <= channel0 < 8
        if engine[0] == "rex":
            assert (pipe0, channel1, pipe1) == (None, None, None)
            continue
        assert 0 <= pipe0 < 8 and 0 <= channel1 < 8 and channel1 != channel0
        assert pipe1 is None or pipe1 != pipe0
    for kind in ("sel", "mad", "agg"):
        for side in (0, 1):
            assert any(ENGINE_SOURCES[engine][3] is not None for engine in ENGINES
                       if engine[0] == kind and half(engine) == side), (kind, side)


def test_outputs_feed_two_pipes_and_a_write_channel():
    for output in OUTPUTS:
        pipe_a, pipe_b, channel = OUTPUT_DESTINATIONS[output]
        assert pipe_a != pipe_b
        assert channel is not None, output


def test_feeders_without_matchers():
    for number in range(8):
        pipe = [out for out in OUTPUTS if number in OUTPUT_DESTINATIONS[out][:2]]
        channel = [out for out in OUTPUTS if OUTPUT_DESTINATIONS[out][2] == number]
        assert FEEDERS[("pipe", number)] == pipe == placement.pipe_feeders(number)
        assert FEEDERS[("write channel", number)] == channel == placement.channel_feeders(number)
        assert any(kind != "rex" for kind, _ in pipe) and any(kind != "rex" for kind, _ in channel)


def test_crossing_count():
    crossing = 0
    for engine in ENGINES:
        units = list(zip(("channel", "pipe", "channel", "pipe"), ENGINE_SOURCES[engine]))
        if engine in OUTPUT_DESTINATIONS:
            units += list(zip(("pipe", "pipe", "channel"), OUTPUT_DESTINATIONS[engine]))
        crossing += sum(number is not None and number // 4 != half(engine) for _, number in units)
    links = re.search(r"The table holds (\d+) connections, and (\d+) of them", TEXT)
    connections = sum(value is not None for row in ENGINE_SOURCES.values() for value in row) \
        + sum(value is not None for row in OUTPUT_DESTINATIONS.values() for value in row)
    assert (int(links.group(1)), int(links.group(2))) == (connections, crossing)
    assert placement.crossings() == crossing


# -----------------------------------------------------------------------------
# Placement rule, written from the specification
# -----------------------------------------------------------------------------

def exchange(shape):
    """The shape as placed: a column on port 0 with a stage output on port 1 is exchanged."""
    placed, exchanged = [], set()
    for number, (kind, sources) in enumerate(shape):
        sources = tuple(sources) + (None,) * (2 - len(sources))
        first, second = sources
        if first[0] == "column" and second is not None and second[0] == "stage":
            first, second = second, first
            exchanged.add(number)
        placed.append((kind, (first, second)))
    return placed, exchanged


def grant(shape, engines, busy=((), (), ())):
    """Port sources and write channel of the stages on these engines, or None.

    shape is already exchanged and engines may cover only its first stages.
    """
    if len(set(engines)) != len(engines) or set(engines) & set(busy[0]):
        return None
    channels, pipes, sources_of = [], [], {}
    write = None
    for number, engine in enumerate(engines):
        kind, sources = shape[number]
        if engine[0] != kind:
            return None
        row = ENGINE_SOURCES[engine]
        for port, source in enumerate(sources):
            if source is None:
                continue
            if source[0] == "column":
                unit = row[2 * port]
                channels.append(unit)
                sources_of[engine + (port,)] = ("channel", unit)
            else:
                unit = row[2 * port + 1]
                if unit is None or unit not in OUTPUT_DESTINATIONS[engines[source[1]]][:2]:
                    return None
                pipes.append(unit)
                sources_of[engine + (port,)] = ("pipe", unit)
        if number == len(shape) - 1 and kind != "agg":
            write = OUTPUT_DESTINATIONS[engine][2]
            if write is None:
                return None
            channels.append(write)
    if len(set(channels)) != len(channels) or set(channels) & set(busy[1]):
        return None
    if len(set(pipes)) != len(pipes) or set(pipes) & set(busy[2]):
        return None
    return sources_of, write


def brute_force(shape, busy=((), (), ())):
    """First feasible engine assignment in lexicographic order, and the search steps.

    A step is a prefix whose last engine is free and not taken earlier in the
    job, whose parent prefix is feasible, and which does not come after the
    placed assignment.
    """
    shape, _ = exchange(shape)
    choices = [[(kind, index) for index in range(ENGINE_COUNT[kind])] for kind, _ in shape]
    found = None
    for engines in itertools.product(*choices):
        if grant(shape, list(engines), busy) is not None:
            found = list(engines)
            break
    steps = 0
    for length in range(1, len(shape) + 1):
        for prefix in itertools.product(*choices[:length]):
            last = prefix[-1]
            if last in busy[0] or last in prefix[:-1]:
                continue
            if length > 1 and grant(shape[:length - 1] + [(shape[length - 1][0], (None, None))],
                                    list(prefix[:-1]), busy) is None:
                continue
            if found is not None and list(prefix) > found[:length]:
                continue
            steps += 1
    return found, steps


def graph_key(shape):
    return tuple((kind, tuple(None if s is None else "column" if s[0] == "column" else s
                              for s in sources)) for kind, sources in shape)


# -----------------------------------------------------------------------------
# Legal job graphs
# -----------------------------------------------------------------------------

def legal_graphs():
    """Job graphs from the argument block rules, each column counted alike."""
    graphs = []
    for length in range(1, 5):
        options = []
        for number in range(length):
            stage_sources = [("stage", j) for j in range(number)]
            stage_options = [("rex", (("column", 0),))]
            for kind in ("sel", "mad") + (("agg",) if number == length - 1 else ()):
                for first in [("column", 0)] + stage_sources:
                    for second in [None, ("column", 1)] + stage_sources:
                        stage_options.append((kind, (first, second)))
            options.append(stage_options)
        for shape in itertools.product(*options):
            taken = [source[1] for _, sources in shape for source in sources
                     if source is not None and source[0] == "stage"]
            if sorted(taken) == list(range(length - 1)):
                graphs.append(list(shape))
    return graphs


GRAPHS = placement.job_graphs()


def test_legal_graph_count():
    independent = legal_graphs()
    assert len(GRAPHS) == len(independent) == LEGAL_GRAPHS
    assert {graph_key(shape) for shape in GRAPHS} == {graph_key(shape) for shape in independent}
    assert re.search(r"^ {3}all\s+%d\s" % LEGAL_GRAPHS, TEXT, re.M)


def unplaced(graphs):
    """Graphs that do not place on an idle tile, or place with a wrong grant."""
    missing = []
    for shape in graphs:
        result = placement.place(shape)
        if result is None:
            missing.append(shape)
            continue
        placed, _ = exchange(shape)
        expected = grant(placed, result.engines)
        if expected is None or expected != (result.port_sources, result.output_channel):
            missing.append(shape)
    return missing


def test_every_legal_graph_places_on_idle_tile():
    assert len(GRAPHS) == LEGAL_GRAPHS
    assert unplaced(GRAPHS) == []


def test_broken_table_fails_the_check(monkeypatch):
    for index in range(4):
        port = ("sel", index, 1)
        monkeypatch.setitem(placement.PORT_SOURCES, port, (placement.PORT_SOURCES[port][0], ()))
    joins = [shape for shape in GRAPHS
             if any(kind == "sel" and all(s is not None and s[0] == "stage" for s in sources)
                    for kind, sources in shape)]
    assert joins and unplaced(GRAPHS) == joins


# -----------------------------------------------------------------------------
# Operand exchange
# -----------------------------------------------------------------------------

COLUMN_0, COLUMN_1, COLUMN_2 = ("column", 0), ("column", 1), ("column", 2)


@pytest.mark.parametrize("kind", ["sel", "mad", "agg"])
def test_exchange_of_a_column_and_a_stage_output(kind):
    shape = [("sel", (COLUMN_0, None)), (kind, (COLUMN_1, ("stage", 0)))]
    result = placement.place(shape)
    assert result.exchanged == {1}
    assert result.stages[1] == (kind, (("stage", 0), COLUMN_1))
    engine = result.engines[1]
    assert result.port_sources[engine + (0,)] == ("pipe", ENGINE_SOURCES[engine][1])
    assert result.port_sources[engine + (1,)] == ("channel", ENGINE_SOURCES[engine][2])
    assert result.output_pipes == {0: ENGINE_SOURCES[engine][1]}


def test_no_exchange_otherwise():
    shapes = [
        [("sel", (COLUMN_0, COLUMN_1))],
        [("sel", (COLUMN_0, None)), ("mad", (("stage", 0), COLUMN_1))],
        [("sel", (COLUMN_0, None)), ("mad", (("stage", 0), None))],
        [("sel", (COLUMN_0, None)), ("mad", (COLUMN_1, COLUMN_2)), ("agg", (("stage", 1), ("stage", 0)))],
        [("rex", (COLUMN_0,)), ("rex", (COLUMN_1,)), ("sel", (("stage", 1), ("stage", 0)))],
    ]
    for shape in shapes:
        result = placement.place(shape)
        assert result.exchanged == frozenset(), shape
        assert [sources for _, sources in result.stages] == \
            [tuple(sources) + (None,) * (2 - len(sources)) for _, sources in shape]


def test_join_ports_take_their_own_sources():
    shape = [("sel", (COLUMN_0, None)), ("mad", (COLUMN_1, COLUMN_2)),
             ("agg", (("stage", 1), ("stage", 0)))]
    result = placement.place(shape)
    selection, multiply, aggregation = result.engines
    pipe0, pipe1 = ENGINE_SOURCES[aggregation][1], ENGINE_SOURCES[aggregation][3]
    assert result.port_sources[aggregation + (0,)] == ("pipe", pipe0)
    assert result.port_sources[aggregation + (1,)] == ("pipe", pipe1)
    assert pipe0 in OUTPUT_DESTINATIONS[multiply][:2] and pipe1 in OUTPUT_DESTINATIONS[selection][:2]
    assert result.output_channel is None


def test_model_places_the_shape_as_written():
    stages = [model._Stage(0, (1 | 1 << 8,) + (0,) * 7),
              model._Stage(1, (2 | 2 << 8 | 8 << 12,) + (0,) * 7)]
    result = model._place(stages)
    assert result.exchanged == {1}
    assert result.stages[1] == ("mad", (("stage", 0), ("column", 1)))


def test_bad_shapes_are_refused():
    for shape in ([("sel", (None, COLUMN_0))],
                  [("rex", (COLUMN_0, COLUMN_1))],
                  [("sel", (COLUMN_0, None)), ("rex", (("stage", 0),))],
                  [("sel", (("stage", 0), None))],
                  [("sel", (COLUMN_0, None)), ("sel", (("stage", 0), ("stage", 0)))]):
        with pytest.raises(ValueError):
            placement.place(shape)


# -----------------------------------------------------------------------------
# First feasible assignment and search steps
# -----------------------------------------------------------------------------

def read_steps():
    steps = {}
    for match in re.finditer(r"^ {3}(placed, idle tile|not placed, any tile)\s+(\d+)\s", TEXT, re.M):
        steps[match.group(1)] = int(match.group(2))
    return steps


def test_first_feasible_rule_on_busy_tiles():
    generator = random.Random(31)
    failed = 0
    for _ in range(400):
        shape = list(generator.choice(GRAPHS))
        busy = (set(generator.sample(ENGINES, generator.randint(0, 10))),
                set(generator.sample(range(8), generator.randint(0, 4))),
                set(generator.sample(range(8), generator.randint(0, 4))))
        expected, steps = brute_force(shape, busy)
        result, searched = placement.search(shape, *busy)
        assert searched == steps, (shape, busy)
        if expected is None:
            failed += 1
            assert result is None, (shape, busy)
            continue
        assert result.engines == expected, (shape, busy)
        placed, _ = exchange(shape)
        assert (result.port_sources, result.output_channel) == grant(placed, expected, busy)
    assert failed > 20


def test_search_steps_of_the_document():
    steps = read_steps()
    assert max(placement.search(shape)[1] for shape in GRAPHS) == steps["placed, idle tile"]
    bound = max(placement.search(shape, exhaust=True)[1] for shape in GRAPHS)
    assert bound == steps["not placed, any tile"]
    generator = random.Random(5)
    for _ in range(300):
        shape = generator.choice(GRAPHS)
        busy = (set(generator.sample(ENGINES, generator.randint(0, 14))),
                set(generator.sample(range(8), generator.randint(0, 6))),
                set(generator.sample(range(8), generator.randint(0, 6))))
        assert placement.search(shape, *busy)[1] <= bound


# -----------------------------------------------------------------------------
# Mix tables of the document
# -----------------------------------------------------------------------------

MIX_SHAPES = {
    "S1": [("sel", (COLUMN_0, None))],
    "S2": [("sel", (COLUMN_0, COLUMN_1))],
    "M2": [("mad", (COLUMN_0, COLUMN_1))],
    "A1": [("agg", (COLUMN_0, None))],
    "A2": [("agg", (COLUMN_0, COLUMN_1))],
    "R1": [("rex", (COLUMN_0,))],
    "RC": [("rex", (COLUMN_0,)), ("agg", (("stage", 0), None))],
    "SM": [("sel", (COLUMN_0, None)), ("mad", (("stage", 0), COLUMN_1))],
    "Q6": [("sel", (COLUMN_0, COLUMN_1)), ("sel", (COLUMN_2, ("stage", 0))),
           ("mad", (("stage", 1), ("column", 3))), ("agg", (("stage", 2), None))],
    "J": [("sel", (COLUMN_0, None)), ("mad", (COLUMN_1, COLUMN_2)),
          ("agg", (("stage", 1), ("stage", 0)))],
}


def units(shape, engines):
    placed, _ = exchange(shape)
    sources, write = grant(placed, engines)
    channels = {unit for kind, unit in sources.values() if kind == "channel"}
    if write is not None:
        channels.add(write)
    pipes = {unit for kind, unit in sources.values() if kind == "pipe"}
    return set(engines), channels, pipes


def copies(shape, busy=(set(), set(), set())):
    busy = tuple(set(part) for part in busy)
    count = 0
    while True:
        engines, _ = brute_force(shape, busy)
        if engines is None:
            return count
        count += 1
        for part, used in zip(busy, units(shape, engines)):
            part |= used


def read_mix_tables():
    single = {}
    for match in re.finditer(r"^ {3}([A-Z][A-Z0-9]?)\s+[a-z].*?\s(\d)\s+(\d)\s+(\d+)\s*$", TEXT, re.M):
        single[match.group(1)] = tuple(int(value) for value in match.groups()[1:])
    names = list(MIX_SHAPES)
    pairs = {}
    for match in re.finditer(r"^ {3}([A-Z][A-Z0-9]?)((?:\s+\d+){10})\s*$", TEXT, re.M):
        for name, value in zip(names, match.group(2).split()):
            pairs[(match.group(1), name)] = int(value)
    beside_q6 = {}
    for match in re.finditer(r"^ {3}([A-Z][A-Z0-9]?)\s+(\d+)\s+(\d+)\s*$", TEXT, re.M):
        beside_q6[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    return single, pairs, beside_q6


def test_mix_tables():
    single, pairs, beside_q6 = read_mix_tables()
    assert set(single) == set(MIX_SHAPES) and len(pairs) == 100 and set(beside_q6) == set(MIX_SHAPES)
    for name, shape in MIX_SHAPES.items():
        first, _ = brute_force(shape)
        used = units(shape, first)
        assert (len(used[1]), len(used[2]), copies(shape)) == single[name], name
        for other, other_shape in MIX_SHAPES.items():
            assert copies(other_shape, used) == pairs[(name, other)], (name, other)
        assert beside_q6[name] == (pairs[(name, "Q6")], pairs[("Q6", name)])


def test_join_shape_places():
    result = placement.place(MIX_SHAPES["J"])
    assert result is not None and result.exchanged == frozenset()
    assert [engine[0] for engine in result.engines] == ["sel", "mad", "agg"]


def test_q6_beside_each_mix_shape():
    _, pairs, _ = read_mix_tables()
    for name, shape in MIX_SHAPES.items():
        first = placement.place(shape)
        second = placement.place(MIX_SHAPES["Q6"], *first.units())
        assert (second is not None) == (pairs[(name, "Q6")] > 0), name
        if second is not None:
            assert not first.units()[0] & second.units()[0]
            assert not first.units()[1] & second.units()[1]
            assert not first.units()[2] & second.units()[2]
