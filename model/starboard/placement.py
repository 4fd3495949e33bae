# =============================================================================
# placement.py  Crossbar connection table and job placement rule
# =============================================================================

import functools
import itertools

ENGINE_TYPES = ("sel", "mad", "agg", "rex")
ENGINE_COUNT = {"sel": 4, "mad": 6, "agg": 4, "rex": 8}
PORT_COUNT = {"sel": 2, "mad": 2, "agg": 2, "rex": 1}
CHANNELS = 8
PIPES = 8

# Searched by scripts/crossbar_search.py (seed 14, one run) and pasted here
# unchanged. The RTL include and doc/crossbar_table.rst are generated from
# these two tables by scripts/gen_crossbar_table.py.

# engine input port -> (channels it reads, pipes it reads)
PORT_SOURCES = {
    ("sel", 0, 0): ((0,), (3,)),
    ("sel", 0, 1): ((1,), (1,)),
    ("sel", 1, 0): ((3,), (2,)),
    ("sel", 1, 1): ((2,), ()),
    ("sel", 2, 0): ((7,), (5,)),
    ("sel", 2, 1): ((4,), ()),
    ("sel", 3, 0): ((5,), (0,)),
    ("sel", 3, 1): ((6,), (6,)),
    ("mad", 0, 0): ((1,), (1,)),
    ("mad", 0, 1): ((2,), ()),
    ("mad", 1, 0): ((2,), (1,)),
    ("mad", 1, 1): ((3,), (2,)),
    ("mad", 2, 0): ((3,), (3,)),
    ("mad", 2, 1): ((1,), ()),
    ("mad", 3, 0): ((6,), (6,)),
    ("mad", 3, 1): ((7,), ()),
    ("mad", 4, 0): ((6,), (5,)),
    ("mad", 4, 1): ((5,), ()),
    ("mad", 5, 0): ((7,), (4,)),
    ("mad", 5, 1): ((4,), (0,)),
    ("agg", 0, 0): ((0,), (1,)),
    ("agg", 0, 1): ((2,), (2,)),
    ("agg", 1, 0): ((3,), (0,)),
    ("agg", 1, 1): ((1,), ()),
    ("agg", 2, 0): ((7,), (4,)),
    ("agg", 2, 1): ((5,), ()),
    ("agg", 3, 0): ((4,), (7,)),
    ("agg", 3, 1): ((6,), (5,)),
    ("rex", 0, 0): ((0,), ()),
    ("rex", 1, 0): ((3,), ()),
    ("rex", 2, 0): ((2,), ()),
    ("rex", 3, 0): ((2,), ()),
    ("rex", 4, 0): ((4,), ()),
    ("rex", 5, 0): ((5,), ()),
    ("rex", 6, 0): ((6,), ()),
    ("rex", 7, 0): ((7,), ()),
}

# engine output -> (pipes it feeds, channels it writes)
OUTPUT_DESTINATIONS = {
    ("sel", 0): ((0, 2), (0,)),
    ("sel", 1): ((1, 3), (1,)),
    ("sel", 2): ((1, 6), (5,)),
    ("sel", 3): ((5, 4), (5,)),
    ("mad", 0): ((0, 1), (3,)),
    ("mad", 1): ((3, 0), (2,)),
    ("mad", 2): ((0, 2), (2,)),
    ("mad", 3): ((5, 7), (4,)),
    ("mad", 4): ((5, 4), (6,)),
    ("mad", 5): ((1, 6), (7,)),
    ("rex", 0): ((1, 2), (0,)),
    ("rex", 1): ((3, 0), (1,)),
    ("rex", 2): ((3, 1), (2,)),
    ("rex", 3): ((0, 2), (0,)),
    ("rex", 4): ((4, 6), (4,)),
    ("rex", 5): ((5, 6), (6,)),
    ("rex", 6): ((4, 5), (6,)),
    ("rex", 7): ((7, 5), (4,)),
}


# -----------------------------------------------------------------------------
# Numbering used by the RTL
# -----------------------------------------------------------------------------

ENGINES = [(t, i) for t in ENGINE_TYPES for i in range(ENGINE_COUNT[t])]
PORTS = [(t, i, p) for (t, i) in ENGINES for p in range(PORT_COUNT[t])]
OUTPUTS = [(t, i) for (t, i) in ENGINES if t != "agg"]

# The upper half of the floorplan holds the lower-numbered half of each engine
# kind, channels 0 to 3 and pipes 0 to 3.
HALF_ENGINES = {"sel": 2, "mad": 3, "agg": 2, "rex": 4}


def engine_half(engine):
    return 0 if engine[1] < HALF_ENGINES[engine[0]] else 1


def unit_half(number):
    return 0 if number < 4 else 1


def port_source_list(port):
    """Sources of a port in select order, channels 0-7 then pipes as 8-15."""
    channels, pipes = PORT_SOURCES[port]
    return list(channels) + [8 + p for p in pipes]


def pipe_feeders(pipe):
    return [out for out in OUTPUTS if pipe in OUTPUT_DESTINATIONS[out][0]]


def channel_feeders(channel):
    return [out for out in OUTPUTS if channel in OUTPUT_DESTINATIONS[out][1]]


def connections():
    """Every (engine, 'channel' or 'pipe', number) link of the table."""
    links = []
    for (kind, index, _), (channels, pipes) in PORT_SOURCES.items():
        links += [((kind, index), "channel", c) for c in channels]
        links += [((kind, index), "pipe", p) for p in pipes]
    for engine, (pipes, channels) in OUTPUT_DESTINATIONS.items():
        links += [(engine, "pipe", p) for p in pipes]
        links += [(engine, "channel", c) for c in channels]
    return links


def crossings():
    """Links between an engine and a channel or pipe of the other half."""
    return sum(engine_half(engine) != unit_half(number) for engine, _, number in connections())


# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

class Placement:
    def __init__(self, stages, exchanged):
        self.stages = stages           # shape as placed, operands exchanged
        self.exchanged = exchanged     # stage numbers run with ports exchanged
        self.engines = []              # engine (type, index) per stage
        self.port_sources = {}         # (type, index, port) -> ("channel", k) or ("pipe", k)
        self.output_channel = None     # write channel of the final stage, or None
        self.output_pipes = {}         # stage -> pipe carrying its output
        self.steps = 0                 # candidate engines checked

    def units(self):
        channels = {k for (kind, k) in self.port_sources.values() if kind == "channel"}
        if self.output_channel is not None:
            channels.add(self.output_channel)
        pipes = {k for (kind, k) in self.port_sources.values() if kind == "pipe"}
        return set(self.engines), channels, pipes


def normalize(stages):
    """Shape with the operand exchange applied, and the exchanged stage numbers.

    A stage that takes a column on port 0 and a stage output on port 1 is run
    with its ports exchanged, so port 1 only ever takes a stage output when
    port 0 does too.
    """
    shape = []
    exchanged = set()
    taken = set()
    for number, (kind, sources) in enumerate(stages):
        if kind not in ENGINE_COUNT:
            raise ValueError("stage %d: unknown engine type %r" % (number, kind))
        sources = list(sources) + [None] * (2 - len(sources))
        if len(sources) != 2:
            raise ValueError("stage %d: more than two ports" % number)
        for source in sources:
            if source is None or source[0] == "column":
                continue
            if source[0] != "stage" or not 0 <= source[1] < number or source[1] in taken:
                raise ValueError("stage %d: bad stage source %r" % (number, source))
            taken.add(source[1])
        first, second = sources
        if first is None:
            raise ValueError("stage %d: port 0 has no source" % number)
        if kind == "rex" and (first[0] != "column" or second is not None):
            raise ValueError("stage %d: a matcher reads one column" % number)
        if first[0] == "column" and second is not None and second[0] == "stage":
            first, second = second, first
            exchanged.add(number)
        shape.append((kind, (first, second)))
    return shape, frozenset(exchanged)


def _grant(engine, sources, last, chosen, channels, pipes):
    """Units that a stage takes on one engine: (channels, pipes, port sources), or None."""
    kind, index = engine
    taken_channels, taken_pipes, given = [], [], {}
    for port, source in enumerate(sources):
        if source is None:
            continue
        key = (kind, index, port)
        port_channels, port_pipes = PORT_SOURCES[key]
        if source[0] == "column":
            free = [c for c in port_channels if c not in channels and c not in taken_channels]
            if not free:
                return None
            taken_channels.append(free[0])
            given[key] = ("channel", free[0])
        else:
            fed = OUTPUT_DESTINATIONS[chosen[source[1]]][0]
            free = [p for p in port_pipes if p in fed and p not in pipes and p not in taken_pipes]
            if not free:
                return None
            taken_pipes.append(free[0])
            given[key] = ("pipe", free[0])
    if last and kind != "agg":
        free = [c for c in OUTPUT_DESTINATIONS[engine][1]
                if c not in channels and c not in taken_channels]
        if not free:
            return None
        taken_channels.append(free[0])
        given["write"] = ("channel", free[0])
    return taken_channels, taken_pipes, given


def search(stages, busy_engines=(), busy_channels=(), busy_pipes=(), exhaust=False):
    """Run the placement search; return (Placement or None, steps).

    Stages are assigned in order. The assignment taken is the first feasible
    one in lexicographic order of engine indices, stage 0 most significant,
    found depth first with backtracking. A step checks one candidate engine,
    one that is free and not taken by an earlier stage of the job. With
    exhaust set, every complete assignment is refused, so the steps are those
    of a job that does not place.
    """
    shape, exchanged = normalize(stages)
    busy_engines = set(busy_engines)
    chosen, grants = [], []
    steps = 0

    def visit(number, channels, pipes):
        nonlocal steps
        if number == len(shape):
            return not exhaust
        kind, sources = shape[number]
        last = number == len(shape) - 1
        for index in range(ENGINE_COUNT[kind]):
            engine = (kind, index)
            if engine in busy_engines or engine in chosen:
                continue
            steps += 1
            grant = _grant(engine, sources, last, chosen, channels, pipes)
            if grant is None:
                continue
            chosen.append(engine)
            grants.append(grant)
            if visit(number + 1, channels | set(grant[0]), pipes | set(grant[1])):
                return True
            chosen.pop()
            grants.pop()
        return False

    if not visit(0, frozenset(busy_channels), frozenset(busy_pipes)):
        return None, steps

    result = Placement(shape, exchanged)
    result.engines = list(chosen)
    result.steps = steps
    for (kind, sources), (_, _, given) in zip(shape, grants):
        for key, unit in given.items():
            if key == "write":
                result.output_channel = unit[1]
                continue
            result.port_sources[key] = unit
            source = sources[key[2]]
            if source[0] == "stage":
                result.output_pipes[source[1]] = unit[1]
    return result, steps


def place(stages, busy_engines=(), busy_channels=(), busy_pipes=()):
    """Place a job as the host wrote it on the free units, or return None."""
    return search(stages, busy_engines, busy_channels, busy_pipes)[0]


# -----------------------------------------------------------------------------
# Job graphs
# -----------------------------------------------------------------------------

@functools.lru_cache(maxsize=None)
def job_graphs():
    """Every job graph of one to four stages that passes the model's argument checks.

    A column is a column for placement, so port 0 reads column 0 and port 1
    column 1 wherever they read one. Each shape is a tuple of (type, sources).
    """
    from . import model

    header = (0,) * 8
    kinds = {1: "sel", 2: "mad", 3: "agg", 4: "rex"}
    graphs = []
    for length in range(1, 5):
        options = []
        for number in range(length):
            stage_codes = [8 + j for j in range(number)]
            options.append([model._Stage(number, (kind | first << 8 | second << 12,) + (0,) * 7)
                            for kind in kinds
                            for first in [0, 1] + stage_codes
                            for second in [0, 2] + stage_codes])
        for stages in itertools.product(*options):
            try:
                model._check_stages(stages, 4, header)
            except model._JobError:
                continue
            shape = []
            for stage in stages:
                sources = []
                for port in range(PORT_COUNT[kinds[stage.kind]]):
                    code = stage.sources[port]
                    sources.append(None if code == 0 else
                                   ("column", code - 1) if code < 8 else ("stage", code - 8))
                shape.append((kinds[stage.kind], tuple(sources)))
            graphs.append(tuple(shape))
    return tuple(graphs)
