# =============================================================================
# shapes.py                Job shapes and expected placements for the tests
# =============================================================================

from starboard import placement

KIND_CODE = {"sel": 1, "mad": 2, "agg": 3, "rex": 4}
KIND_NAME = {code: name for name, code in KIND_CODE.items()}
ENGINE_BASE = {"sel": 0, "mad": 4, "agg": 10, "rex": 14}


def engine_number(engine):
    kind, index = engine
    return ENGINE_BASE[kind] + index


def source_code(source):
    if source is None:
        return 0
    if source[0] == "column":
        return 1 + source[1]
    return 8 + source[1]


def random_shape(rng, stage_count=None):
    """A stage list that obeys the argument block rules."""
    while True:
        count = stage_count or rng.randint(1, 4)
        stages = []
        open_outputs = []
        for number in range(count):
            final = number == count - 1
            kinds = ["sel", "mad", "rex"] + (["agg"] if final else [])
            kind = rng.choice(kinds)
            if kind == "rex":
                sources = [("column", rng.randrange(4))]
            else:
                choices = [("column", rng.randrange(4))]
                choices += [("stage", j) for j in open_outputs]
                first = rng.choice(choices)
                if first[0] == "stage":
                    open_outputs.remove(first[1])
                second_choices = [None, ("column", rng.randrange(4))]
                second_choices += [("stage", j) for j in open_outputs]
                second = rng.choice(second_choices)
                if second is not None and second[0] == "stage":
                    open_outputs.remove(second[1])
                sources = [first, second]
            stages.append((kind, sources))
            if not final:
                open_outputs.append(number)
        if not open_outputs:
            return stages


# -----------------------------------------------------------------------------
# Placer inputs and route words of the rebuilt dispatcher
# -----------------------------------------------------------------------------

PLACER_KIND = {"sel": 0, "mad": 1, "agg": 2, "rex": 3}
PORT_NONE, PORT_COLUMN, PORT_STAGE = 0, 1, 2
ROUTE_CHANNEL, ROUTE_PIPE = 1, 2
ROUTE_PIPE_A, ROUTE_PIPE_B, ROUTE_WRITE_CHANNEL = 1 << 4, 1 << 5, 1 << 6


def placer_inputs(stages):
    """Input fields of sb_dispatch_placer for a job as the host wrote it.

    The dispatcher applies the operand exchange before the search, so the
    fields describe the normalized shape.
    """
    shape, _ = placement.normalize(stages)
    fields = {"last_stage": len(shape) - 1, "stage_kinds": 0, "port0_stage": 0,
              "port0_index": 0, "port1_mode": 0, "port1_index": 0}
    for number, (kind, (first, second)) in enumerate(shape):
        fields["stage_kinds"] |= PLACER_KIND[kind] << (2 * number)
        fields["port0_stage"] |= (first[0] == "stage") << number
        fields["port0_index"] |= first[1] << (2 * number)
        if second is not None:
            mode = PORT_STAGE if second[0] == "stage" else PORT_COLUMN
            fields["port1_mode"] |= mode << (2 * number)
            fields["port1_index"] |= second[1] << (2 * number)
    return fields


def placer_outputs(result):
    """Output fields of sb_dispatch_placer that a placement must give."""
    engines, channels, pipes = result.units()
    fields = {"stage_engines": 0, "output_pipe_b": {}, "job_engines": 0,
              "job_channels": sum(1 << c for c in channels),
              "job_pipes": sum(1 << p for p in pipes)}
    for number, engine in enumerate(result.engines):
        fields["stage_engines"] |= engine_number(engine) << (5 * number)
        fields["job_engines"] |= 1 << engine_number(engine)
    for stage, pipe in result.output_pipes.items():
        pipe_a, pipe_b = placement.OUTPUT_DESTINATIONS[result.engines[stage]][0]
        assert pipe in (pipe_a, pipe_b) and pipe_a != pipe_b
        fields["output_pipe_b"][stage] = int(pipe == pipe_b)
    return fields


def route_words(result):
    """Route word of every engine of a placement, by engine number."""
    routes = {}
    for number, engine in enumerate(result.engines):
        kind, index = engine
        word = 0
        for port in range(placement.PORT_COUNT[kind]):
            given = result.port_sources.get((kind, index, port))
            if given is not None:
                word |= (ROUTE_CHANNEL if given[0] == "channel" else ROUTE_PIPE) << (2 * port)
        if number in result.output_pipes:
            pipe_a, _ = placement.OUTPUT_DESTINATIONS[engine][0]
            word |= ROUTE_PIPE_A if result.output_pipes[number] == pipe_a else ROUTE_PIPE_B
        elif number == len(result.engines) - 1 and result.output_channel is not None:
            word |= ROUTE_WRITE_CHANNEL
        routes[engine_number(engine)] = word
    return routes


def route_units(engine, word):
    """Channels and pipes that a route word of an engine number selects."""
    engine = placement.ENGINES[engine]
    channels, pipes = set(), set()
    for port in range(placement.PORT_COUNT[engine[0]]):
        code = word >> (2 * port) & 3
        port_channels, port_pipes = placement.PORT_SOURCES[engine + (port,)]
        if code == ROUTE_CHANNEL:
            channels.add(port_channels[0])
        elif code == ROUTE_PIPE:
            pipes.add(port_pipes[0])
    if engine in placement.OUTPUT_DESTINATIONS:
        output_pipes, output_channels = placement.OUTPUT_DESTINATIONS[engine]
        if word & ROUTE_PIPE_A:
            pipes.add(output_pipes[0])
        if word & ROUTE_PIPE_B:
            pipes.add(output_pipes[1])
        if word & ROUTE_WRITE_CHANNEL:
            channels.add(output_channels[0])
    return channels, pipes


# -----------------------------------------------------------------------------
# Job graphs with a join or an exchanged stage
# -----------------------------------------------------------------------------

def graph_features(shape):
    """('join' or 'exchange', kind) for every stage of a graph that has one."""
    features = set()
    for kind, sources in shape:
        if len(sources) < 2 or sources[0] is None or sources[1] is None:
            continue
        if sources[1][0] != "stage":
            continue
        features.add(("join" if sources[0][0] == "stage" else "exchange", kind))
    return features


def join_and_exchange_graphs():
    return [shape for shape in placement.job_graphs() if graph_features(shape)]


def graph_sample(graphs, count, seed):
    """A fixed sample that holds every feature at every stage count, then random graphs."""
    import random
    rng = random.Random(seed)
    order = list(graphs)
    rng.shuffle(order)
    chosen, seen = [], set()
    for shape in order:
        keys = {(feature, len(shape), position)
                for position, (kind, sources) in enumerate(shape)
                for feature in graph_features([(kind, sources)])}
        if keys - seen:
            seen |= keys
            chosen.append(shape)
    for shape in order:
        if len(chosen) >= count:
            break
        if shape not in chosen:
            chosen.append(shape)
    return chosen


# -----------------------------------------------------------------------------
# Stage bursts for a graph
# -----------------------------------------------------------------------------

def source_codes(sources):
    codes = [source_code(source) for source in sources]
    return tuple(codes + [0] * (2 - len(codes)))


def plain_stages(shape, groups=0, pattern=0, text_length=0, clear=True):
    """Stage list of a graph with fixed, recognisable configurations."""
    from starboard import jobs
    stages = []
    for kind, sources in shape:
        codes = source_codes(sources)
        if kind == "sel":
            config = jobs.select_config(jobs.GT, constant1=-500)
        elif kind == "mad":
            config = jobs.multiply_add_config(2, -3, 7, 1)
        elif kind == "agg":
            config = jobs.aggregate_config(groups if codes[1] else 0)
        else:
            config = jobs.regex_config(pattern, text_length, clear)
        stages.append(jobs.Stage(KIND_CODE[kind], codes, config))
    return stages


def random_stages(shape, rng, patterns, text_length):
    """Stage list of a graph with random configurations that pass the checks."""
    from starboard import jobs
    stages = []
    for kind, sources in shape:
        codes = source_codes(sources)
        both = codes[1] != 0
        if kind == "sel":
            operands = [rng.randrange(2) if both else 0 for _ in range(2)]
            output = rng.choice([0, 1, 2] if both else [0, 2])
            config = jobs.select_config(
                rng.choice([jobs.TRUE, jobs.LT, jobs.GE, jobs.NE, jobs.RANGE]), operands[0],
                rng.randint(-300, 300), rng.randint(300, 900),
                rng.choice([jobs.TRUE, jobs.GT, jobs.LE]), operands[1], rng.randint(-300, 300), 0,
                rng.randrange(2), rng.random() < 0.7, output)
        elif kind == "mad":
            a = rng.choice([-3, -1, 1, 2, 5])
            b = rng.choice([-2, 3, 4, 7])
            config = jobs.multiply_add_config(a, b, rng.randint(-50, 50), rng.randint(0, 2))
        elif kind == "agg":
            config = jobs.aggregate_config(rng.choice([0, 0, 8, 512]) if both else 0)
        else:
            config = jobs.regex_config(rng.choice(patterns), text_length, rng.random() < 0.5)
        stages.append(jobs.Stage(KIND_CODE[kind], codes, config))
    return stages


def self_blocking_graph(test, graphs=None):
    """Fewest-step graph passing test that places on an idle tile but not
    beside a copy of itself, so a second copy waits for the first one's units."""
    found = []
    for shape in graphs or placement.job_graphs():
        if not test(shape):
            continue
        result = placement.place(shape)
        if result is not None and placement.place(shape, *result.units()) is None:
            found.append((result.steps, len(found), shape))
    if not found:
        return None
    return min(found)[2]
