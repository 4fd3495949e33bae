#!/usr/bin/env python3
# =============================================================================
# crossbar_search.py  Search for a sparse crossbar connection table
# =============================================================================
"""Hill-climb a sparse crossbar table until every chain shape places.

Prints PORT_SOURCES and OUTPUT_DESTINATIONS in the form pasted into
model/starboard/placement.py.

With --halves the tile is split into two halves of the device floorplan (spec
section 10). The lower-numbered half of each engine kind, channels 0 to 3 and
pipes 0 to 3 sit in the upper half of the device, the rest in the lower half.
The search starts from a table whose every connection stays within its half
and, once every shape places, keeps a change only if it does not add a
connection between the halves. It also keeps a feeder other than a matcher on
every pipe and write channel, so that a build without matchers has them all.
Without --halves it takes the first table on which every shape places.
"""

import argparse
import itertools
import random
import sys

KINDS = ("sel", "mad", "agg", "rex")
COUNT = {"sel": 4, "mad": 6, "agg": 4, "rex": 8}
PORTS = {"sel": 2, "mad": 2, "agg": 2, "rex": 1}
engines = [(t, i) for t in KINDS for i in range(COUNT[t])]
ports = [(t, i, p) for (t, i) in engines for p in range(PORTS[t])]
outputs = [e for e in engines if e[0] != "agg"]


def place(stages, table, busy=(frozenset(), frozenset(), frozenset())):
    """Units used by the shape placed beside the busy units, or False."""
    port_channels, port_pipes, output_pipes, output_channels = table
    used_engines, used_channels, used_pipes = set(busy[0]), set(busy[1]), set(busy[2])
    chosen = []
    for number, (kind, sources) in enumerate(stages):
        final = number == len(stages) - 1
        for index in range(COUNT[kind]):
            if (kind, index) in used_engines:
                continue
            trial_channels, trial_pipes, feasible = set(), set(), True
            for port, source in enumerate(sources):
                if source is None:
                    continue
                if source[0] == "col":
                    free = [c for c in port_channels[(kind, index, port)]
                            if c not in used_channels and c not in trial_channels]
                    if not free:
                        feasible = False
                        break
                    trial_channels.add(free[0])
                else:
                    producer = chosen[source[1]]
                    free = [p for p in port_pipes[(kind, index, port)]
                            if p in output_pipes[producer] and p not in used_pipes and p not in trial_pipes]
                    if not free:
                        feasible = False
                        break
                    trial_pipes.add(free[0])
            if feasible and final and kind != "agg":
                free = [c for c in output_channels[(kind, index)]
                        if c not in used_channels and c not in trial_channels]
                if not free:
                    feasible = False
                else:
                    trial_channels.add(free[0])
            if feasible:
                used_engines.add((kind, index))
                used_channels |= trial_channels
                used_pipes |= trial_pipes
                chosen.append((kind, index))
                break
        else:
            return False
    return used_engines, used_channels, used_pipes


def shapes():
    result = []

    def first(kind):
        if kind == "rex":
            return [[("col", 0)]]
        return [[("col", 0), None], [("col", 0), ("col", 1)]]

    def later(kind, previous):
        if kind == "rex":
            return [[("stage", previous)]]
        return [[("stage", previous), None], [("stage", previous), ("col", 9)], [("col", 9), ("stage", previous)]]

    for length in range(1, 5):
        for kinds in itertools.product(KINDS, repeat=length):
            if "agg" in kinds[:-1] or any(kinds.count(t) > COUNT[t] for t in KINDS):
                continue
            options = [first(kinds[0])] + [later(kinds[k], k - 1) for k in range(1, length)]
            for combination in itertools.product(*options):
                stages = list(zip(kinds, combination))
                columns = sum(1 for (_, s) in stages for x in s if x and x[0] == "col")
                if columns + (0 if kinds[-1] == "agg" else 1) <= 8:
                    result.append(stages)
    return result


def random_table(rng):
    port_channels, port_pipes, output_pipes, output_channels = {}, {}, {}, {}
    for t in KINDS:
        for p in range(PORTS[t]):
            pipe_order = list(range(8))
            rng.shuffle(pipe_order)
            channel_order = list(range(8))
            rng.shuffle(channel_order)
            for i in range(COUNT[t]):
                k = (2 * i) % 8
                port_pipes[(t, i, p)] = tuple(sorted((pipe_order[k], pipe_order[k + 1])))
                port_channels[(t, i, p)] = tuple(sorted((channel_order[k], channel_order[k + 1])))
    deal = list(range(8)) * 5
    while True:
        rng.shuffle(deal)
        if all(deal[2 * n] != deal[2 * n + 1] for n in range(len(outputs))):
            break
    for n, o in enumerate(outputs):
        output_pipes[o] = tuple(sorted((deal[2 * n], deal[2 * n + 1])))
    deal = list(range(8)) * 7
    while True:
        rng.shuffle(deal)
        if all(len(set(deal[3 * n:3 * n + 3])) == 3 for n in range(len(outputs))):
            break
    for n, o in enumerate(outputs):
        output_channels[o] = tuple(sorted(deal[3 * n:3 * n + 3]))
    return port_channels, port_pipes, output_pipes, output_channels


HALF_ENGINES = {"sel": 2, "mad": 3, "agg": 2, "rex": 4}


def engine_half(kind, index):
    return 0 if index < HALF_ENGINES[kind] else 1


def source_half(number):
    return 0 if number < 4 else 1


def local_table(rng):
    """Every port, pipe and write channel connection within its half."""
    port_channels, port_pipes, output_pipes, output_channels = {}, {}, {}, {}
    for (t, i, p) in ports:
        pool = [n for n in range(8) if source_half(n) == engine_half(t, i)]
        port_channels[(t, i, p)] = tuple(sorted(rng.sample(pool, 2)))
        port_pipes[(t, i, p)] = tuple(sorted(rng.sample(pool, 2)))
    for o in outputs:
        pool = [n for n in range(8) if source_half(n) == engine_half(*o)]
        output_pipes[o] = tuple(sorted(rng.sample(pool, 2)))
        output_channels[o] = tuple(sorted(rng.sample(pool, 3)))
    return port_channels, port_pipes, output_pipes, output_channels


def crossings(table):
    """Connections between an engine and a channel or pipe of the other half."""
    port_channels, port_pipes, output_pipes, output_channels = table
    count = 0
    for (t, i, p) in ports:
        count += sum(source_half(n) != engine_half(t, i)
                     for n in port_channels[(t, i, p)] + port_pipes[(t, i, p)])
    for o in outputs:
        count += sum(source_half(n) != engine_half(*o) for n in output_pipes[o] + output_channels[o])
    return count


def mix_shapes():
    """The concurrent-mix shapes of gen_crossbar_table.py, in this file's form."""
    import gen_crossbar_table
    result = []
    for _, _, shape in gen_crossbar_table.mix_shapes():
        result.append([(kind, [None if source is None else
                               ("col", source[1]) if source[0] == "column" else source
                               for source in sources])
                       for kind, sources in shape])
    return result


def missing_mixes(table, mixes):
    """Pairs of mix shapes that cannot run together on an idle tile."""
    missing = 0
    for first in mixes:
        busy = place(first, table)
        for other in mixes:
            if not place(other, table, busy):
                missing += 1
    return missing


def fan_in_ok(table):
    _, _, output_pipes, output_channels = table
    for x in range(8):
        if sum(x in v for v in output_pipes.values()) > 8:
            return False
        if sum(x in v for v in output_channels.values()) > 8:
            return False
    return True


def fed_without_matchers(table):
    """Every pipe and write channel has a feeder other than a matcher."""
    _, _, output_pipes, output_channels = table
    for x in range(8):
        for destinations in (output_pipes, output_channels):
            if not any(x in v for o, v in destinations.items() if o[0] != "rex"):
                return False
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=4)
    parser.add_argument("--steps", type=int, default=3000)
    parser.add_argument("--halves", action="store_true",
                        help="keep connections within the two halves of the floorplan")
    parser.add_argument("--progress", action="store_true", help="print the cost every 500 steps")
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    table = local_table(rng) if arguments.halves else random_table(rng)
    all_shapes = shapes()
    mixes = mix_shapes()

    # A failing shape outweighs everything else, and a pair of mix shapes
    # that cannot run together outweighs 20 crossings.
    def failures():
        if not arguments.halves:
            if not fan_in_ok(table):
                return 10 ** 9
            return sum(1 for s in all_shapes if not place(s, table))
        if not fan_in_ok(table) or not fed_without_matchers(table):
            return 10 ** 9 + crossings(table)
        failed = sum(1 for s in all_shapes if not place(s, table))
        if failed:
            return failed * 100000 + 81 * 20 + crossings(table)
        return missing_mixes(table, mixes) * 20 + crossings(table)

    current = failures()
    for step in range(arguments.steps):
        which = rng.randrange(4)
        entries = table[which]
        key = rng.choice(list(entries))
        old = entries[key]
        values = list(old)
        position = rng.randrange(len(values))
        values[position] = rng.randrange(8)
        if len(set(values)) < len(values):
            continue
        entries[key] = tuple(sorted(values))
        trial = failures()
        if trial <= current:
            current = trial
        else:
            entries[key] = old
        if current == 0:
            break
        if arguments.progress and step % 500 == 0:
            print("# step %d cost %d" % (step, current), file=sys.stderr, flush=True)
    failed = current // 100000 if arguments.halves else current
    if failed:
        raise SystemExit("no table found: %d shapes fail" % failed)
    if arguments.halves:
        print("# %d connections between the halves, %d pairs of mix shapes that cannot run together"
              % (crossings(table), missing_mixes(table, mixes)))

    port_channels, port_pipes, output_pipes, output_channels = table
    print("PORT_SOURCES = {")
    for port in ports:
        print('    ("%s", %d, %d): (%s, %s),' % (port + (port_channels[port], port_pipes[port])))
    print("}")
    print()
    print("# engine output -> (pipes it can feed, channels it can write)")
    print("OUTPUT_DESTINATIONS = {")
    for out in outputs:
        print('    ("%s", %d): (%s, %s),' % (out + (output_pipes[out], output_channels[out])))
    print("}")


if __name__ == "__main__":
    main()
