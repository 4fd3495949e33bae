# =============================================================================
# test_placement.py  Crossbar table and the placement rule
# =============================================================================

import itertools
import os
import random
import re

from conftest import REPO
from starboard import placement

ENGINE_COUNT = {"sel": 4, "mad": 6, "agg": 4, "rex": 8}
PORT_COUNT = {"sel": 2, "mad": 2, "agg": 2, "rex": 1}
ENGINES = [(kind, index) for kind in ("sel", "mad", "agg", "rex")
           for index in range(ENGINE_COUNT[kind])]
OUTPUTS = [engine for engine in ENGINES if engine[0] != "agg"]
TABLE = os.path.join(REPO, "doc", "crossbar_table.rst")


# -----------------------------------------------------------------------------
# Connection table from the document
# -----------------------------------------------------------------------------

def read_table():
    text = open(TABLE).read()
    ports = {}
    for match in re.finditer(r"^\s+\d+\s+(sel|mad|agg|rex)(\d)\.p(\d)\s+channel (\d)\s+"
                             r"channel (\d)\s+pipe (\d)\s+pipe (\d)\s*$", text, re.M):
        kind, index, port = match.group(1), int(match.group(2)), int(match.group(3))
        values = [int(value) for value in match.groups()[3:]]
        ports[(kind, index, port)] = (tuple(values[:2]), tuple(values[2:]))
    outputs = {}
    for match in re.finditer(r"^\s+\d+\s+(sel|mad|rex)(\d)\s+(\d), (\d)\s+(\d), (\d), (\d)\s*$",
                             text, re.M):
        values = [int(value) for value in match.groups()[2:]]
        outputs[(match.group(1), int(match.group(2)))] = (tuple(values[:2]), tuple(values[2:]))
    feeders = {}
    for match in re.finditer(r"^\s+(pipe|write channel) (\d)\s+(\d)\s+(.*?)\s*$", text, re.M):
        names = re.findall(r"\d+ (sel|mad|rex)(\d)", match.group(4))
        feeders[(match.group(1), int(match.group(2)))] = [(kind, int(index))
                                                          for kind, index in names]
        assert len(names) == int(match.group(3))
    return ports, outputs, feeders


PORT_SOURCES, OUTPUT_DESTINATIONS, FEEDERS = read_table()


def test_table_parsed_whole():
    assert len(PORT_SOURCES) == 36
    assert len(OUTPUT_DESTINATIONS) == 18
    assert len(FEEDERS) == 16


def test_document_matches_model_table():
    assert {port: (tuple(channels), tuple(pipes))
            for port, (channels, pipes) in placement.PORT_SOURCES.items()} == PORT_SOURCES
    assert {output: (tuple(pipes), tuple(channels))
            for output, (pipes, channels) in placement.OUTPUT_DESTINATIONS.items()} \
        == OUTPUT_DESTINATIONS


def test_every_port_reaches_two_channels_and_two_pipes():
    for kind, index in ENGINES:
        for port in range(PORT_COUNT[kind]):
            channels, pipes = PORT_SOURCES[(kind, index, port)]
            assert len(set(channels)) == 2 and len(set(pipes)) == 2
            assert all(0 <= number < 8 for number in channels + pipes)


def test_every_output_feeds_two_pipes_and_three_channels():
    for engine in OUTPUTS:
        pipes, channels = OUTPUT_DESTINATIONS[engine]
        assert len(set(pipes)) == 2 and len(set(channels)) == 3


def test_inputs_have_at_most_eight_feeders():
    for number in range(8):
        pipe = [engine for engine in OUTPUTS if number in OUTPUT_DESTINATIONS[engine][0]]
        channel = [engine for engine in OUTPUTS if number in OUTPUT_DESTINATIONS[engine][1]]
        assert 1 <= len(pipe) <= 8 and 1 <= len(channel) <= 8
        # select codes list the feeders in output order
        assert FEEDERS[("pipe", number)] == pipe
        assert FEEDERS[("write channel", number)] == channel
        assert sorted(placement.pipe_feeders(number)) == sorted(pipe)
        assert sorted(placement.channel_feeders(number)) == sorted(channel)


# -----------------------------------------------------------------------------
# Placement rule, written from the specification
# -----------------------------------------------------------------------------

def place(stages, busy_engines=(), busy_channels=(), busy_pipes=()):
    """Stages placed in order on the lowest free engine whose ports and
    output can all be given a free source, without backtracking."""
    engines, channels, pipes = set(busy_engines), set(busy_channels), set(busy_pipes)
    chosen = []
    port_sources = {}
    output_channel = None
    for number, (kind, sources) in enumerate(stages):
        last = number == len(stages) - 1
        for index in range(ENGINE_COUNT[kind]):
            if (kind, index) in engines:
                continue
            taken_channels, taken_pipes, given = set(), set(), {}
            for port, source in enumerate(sources):
                if source is None:
                    continue
                channel_list, pipe_list = PORT_SOURCES[(kind, index, port)]
                if source[0] == "column":
                    free = [channel for channel in channel_list
                            if channel not in channels | taken_channels]
                    if not free:
                        break
                    taken_channels.add(free[0])
                    given[(kind, index, port)] = ("channel", free[0])
                else:
                    producer = chosen[source[1]]
                    fed = OUTPUT_DESTINATIONS[producer][0]
                    free = [pipe for pipe in pipe_list
                            if pipe in fed and pipe not in pipes | taken_pipes]
                    if not free:
                        break
                    taken_pipes.add(free[0])
                    given[(kind, index, port)] = ("pipe", free[0])
            else:
                write = None
                if last and kind != "agg":
                    free = [channel for channel in OUTPUT_DESTINATIONS[(kind, index)][1]
                            if channel not in channels | taken_channels]
                    if not free:
                        continue
                    write = free[0]
                    taken_channels.add(write)
                chosen.append((kind, index))
                engines.add((kind, index))
                channels |= taken_channels
                pipes |= taken_pipes
                port_sources.update(given)
                output_channel = write if last else output_channel
                break
        else:
            return None
    return chosen, port_sources, output_channel, channels - set(busy_channels), \
        pipes - set(busy_pipes)


def model_place(stages, *busy):
    result = placement.place([(kind, list(sources)) for kind, sources in stages], *busy)
    if result is None:
        return None
    _, channels, pipes = result.units()
    return (list(result.engines), dict(result.port_sources), result.output_channel,
            set(channels), set(pipes))


# -----------------------------------------------------------------------------
# Job shapes
# -----------------------------------------------------------------------------

def chain_shapes():
    """First stage reads columns; each later stage takes the previous output
    on either port and at most a column on the other; aggregation only ends
    a chain and a matcher only starts one."""
    shapes = []
    for length in range(1, 5):
        options = []
        for number in range(length):
            kinds = ["sel", "mad"]
            if number == length - 1:
                kinds.append("agg")
            if number == 0:
                kinds.append("rex")
            stage_options = []
            for kind in kinds:
                if number == 0:
                    port_options = [(("column", 0),)] if kind == "rex" else \
                        [(("column", 0), None), (("column", 0), ("column", 1))]
                else:
                    previous = ("stage", number - 1)
                    port_options = [(previous, None), (previous, ("column", 0)),
                                    (("column", 0), previous)]
                stage_options += [(kind, ports) for ports in port_options]
            options.append(stage_options)
        shapes += [list(shape) for shape in itertools.product(*options)]
    return shapes


def canonical(shape):
    return tuple((kind, tuple(None if source is None else source[0] if source[0] == "column"
                              else source for source in sources)) for kind, sources in shape)


SHAPES = chain_shapes()


def test_chain_shape_count():
    assert len(SHAPES) == 1942
    assert {canonical(shape) for shape in placement.chain_shapes()} == \
        {canonical(shape) for shape in SHAPES}


def test_every_chain_places_on_idle_tile():
    for shape in SHAPES:
        expected = place(shape)
        assert expected is not None, shape
        assert model_place(shape) == expected, shape


def test_q6_uses_four_channels_and_three_pipes():
    shape = [("sel", (("column", 0), ("column", 1))),
             ("sel", (("column", 2), ("stage", 0))),
             ("mad", (("stage", 1), ("column", 3))),
             ("agg", (("stage", 2), None))]
    placed = model_place(shape)
    assert placed == place(shape)
    assert (len(placed[3]), len(placed[4])) == (4, 3)


def test_join_of_two_stage_outputs_does_not_place():
    shape = [("sel", (("column", 0), None)), ("sel", (("column", 1), None)),
             ("sel", (("stage", 0), ("stage", 1)))]
    assert place(shape) is None
    assert model_place(shape) is None


def test_placement_on_a_busy_tile():
    generator = random.Random(8)
    for _ in range(600):
        shape = generator.choice(SHAPES)
        busy_engines = set(generator.sample(ENGINES, generator.randint(0, 12)))
        busy_channels = set(generator.sample(range(8), generator.randint(0, 5)))
        busy_pipes = set(generator.sample(range(8), generator.randint(0, 6)))
        busy = (busy_engines, busy_channels, busy_pipes)
        assert model_place(shape, *busy) == place(shape, *busy), (shape, busy)


# -----------------------------------------------------------------------------
# Mix tables of the document
# -----------------------------------------------------------------------------

MIX_SHAPES = {
    "S1": [("sel", (("column", 0), None))],
    "S2": [("sel", (("column", 0), ("column", 1)))],
    "M2": [("mad", (("column", 0), ("column", 1)))],
    "A1": [("agg", (("column", 0), None))],
    "A2": [("agg", (("column", 0), ("column", 1)))],
    "R1": [("rex", (("column", 0),))],
    "RC": [("rex", (("column", 0),)), ("agg", (("stage", 0), None))],
    "SM": [("sel", (("column", 0), None)), ("mad", (("stage", 0), ("column", 1)))],
    "Q6": [("sel", (("column", 0), ("column", 1))), ("sel", (("column", 2), ("stage", 0))),
           ("mad", (("stage", 1), ("column", 3))), ("agg", (("stage", 2), None))],
}


def copies(shape, placed=None):
    engines, channels, pipes = set(), set(), set()
    if placed is not None:
        engines, channels, pipes = set(placed[0]), set(placed[3]), set(placed[4])
    count = 0
    while True:
        result = place(shape, engines, channels, pipes)
        if result is None:
            return count
        count += 1
        engines |= set(result[0])
        channels |= result[3]
        pipes |= result[4]


def read_mix_tables():
    text = open(TABLE).read()
    single = {}
    for match in re.finditer(r"^\s+([A-Z][A-Z0-9])\s+[a-z].*?\s(\d)\s+(\d)\s+(\d)\s*$", text, re.M):
        single[match.group(1)] = tuple(int(value) for value in match.groups()[1:])
    pairs = {}
    names = list(MIX_SHAPES)
    for match in re.finditer(r"^\s+([A-Z][A-Z0-9])((?:\s+\d){9})\s*$", text, re.M):
        for name, value in zip(names, match.group(2).split()):
            pairs[(match.group(1), name)] = int(value)
    return single, pairs


def test_mix_tables():
    single, pairs = read_mix_tables()
    assert set(single) == set(MIX_SHAPES) and len(pairs) == 81
    for name, shape in MIX_SHAPES.items():
        placed = place(shape)
        assert (len(placed[3]), len(placed[4]), copies(shape)) == single[name], name
        assert model_place(shape) == placed
        for other, other_shape in MIX_SHAPES.items():
            assert copies(other_shape, placed) == pairs[(name, other)], (name, other)
