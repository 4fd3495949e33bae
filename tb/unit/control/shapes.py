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


def output_number(engine):
    return placement.OUTPUTS.index(engine)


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


def expected_fields(stages, result):
    """Placement of a job in the field layout of sb_dispatch_placer."""
    if result is None:
        return None
    fields = {"engines": [], "ports": [], "write": None}
    for number, (kind, sources) in enumerate(stages):
        engine = result.engines[number]
        fields["engines"].append(engine_number(engine))
        for port in range(2):
            source = sources[port] if port < len(sources) else None
            if source is None:
                fields["ports"].append((0, 0, 0))
                continue
            key = (engine[0], engine[1], port)
            unit_kind, unit = result.port_sources[key]
            listing = placement.port_source_list(key)
            number_in_list = listing.index(unit if unit_kind == "channel" else 8 + unit)
            pipe_code = 0
            if unit_kind == "pipe":
                producer = result.engines[source[1]]
                pipe_code = placement.pipe_feeders(unit).index(producer) + 1
            fields["ports"].append((number_in_list + 1, unit, pipe_code))
    if result.output_channel is not None:
        last = result.engines[-1]
        code = placement.channel_feeders(result.output_channel).index(last) + 1
        fields["write"] = (result.output_channel, code)
    return fields
