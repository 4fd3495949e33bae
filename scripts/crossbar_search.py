#!/usr/bin/env python3
# =============================================================================
# crossbar_search.py  Search for the crossbar connection table
# =============================================================================

import argparse
import math
import os
import random
import sys
import time

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(REPO, "model"))
sys.path.insert(0, os.path.join(REPO, "scripts"))

from starboard import placement  # noqa: E402

import gen_crossbar_table  # noqa: E402

KINDS = placement.ENGINE_TYPES
ENGINES = placement.ENGINES
ENGINE_NUMBER = {engine: number for number, engine in enumerate(ENGINES)}
KIND_ENGINES = {kind: [ENGINE_NUMBER[(kind, i)] for i in range(placement.ENGINE_COUNT[kind])]
                for kind in KINDS}
WITH_OUTPUT = [n for n, (kind, _) in enumerate(ENGINES) if kind != "agg"]
HALF = [placement.engine_half(engine) for engine in ENGINES]
NONE = -1
COLUMN = -1
UNUSED = -2


# -----------------------------------------------------------------------------
# Job graphs in search form
# -----------------------------------------------------------------------------

def compile_shape(shape):
    """Stages as (kind, port 0, port 1, last) after the operand exchange.

    Ports hold COLUMN, UNUSED or the number of the producing stage.
    """
    stages, _ = placement.normalize(shape)
    compiled = []
    for number, (kind, sources) in enumerate(stages):
        codes = [UNUSED if s is None else COLUMN if s[0] == "column" else s[1] for s in sources]
        compiled.append((kind, codes[0], codes[1], number == len(stages) - 1))
    return tuple(compiled)


def search_graphs():
    """The legal job graphs that decide placement on an idle tile.

    A column on port 1 takes a channel and an unused port 1 takes nothing, so
    a graph places whenever the same graph with a column on every unused
    port 1 does. Graphs that differ only in the order of their stages place
    alike on an idle tile, so each tree is kept once.
    """
    trees = {}
    for shape in placement.job_graphs():
        stages = [(kind, first, UNUSED if kind == "rex" else COLUMN if second == UNUSED else second,
                   last)
                  for kind, first, second, last in compile_shape(shape)]

        def tree(number):
            kind, first, second, _ = stages[number]
            return (kind,) + tuple(source if source < 0 else tree(source) for source in (first, second))

        trees.setdefault(tree(len(stages) - 1), tuple(stages))
    return list(trees.values())


# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------

class Table:
    """Connection table by engine number, NONE where a connection is absent."""

    def __init__(self):
        size = len(ENGINES)
        self.port0_channel = [NONE] * size
        self.port0_pipe = [NONE] * size
        self.port1_channel = [NONE] * size
        self.port1_pipe = [NONE] * size
        self.pipe_a = [NONE] * size
        self.pipe_b = [NONE] * size
        self.write = [NONE] * size
        self.fed = [0] * size

    def fields(self):
        return (self.port0_channel, self.port0_pipe, self.port1_channel, self.port1_pipe,
                self.pipe_a, self.pipe_b, self.write)

    def copy(self):
        other = Table()
        for mine, theirs in zip(self.fields(), other.fields()):
            theirs[:] = mine
        other.fed[:] = self.fed
        return other

    def refresh(self, engine):
        if self.pipe_a[engine] == NONE:
            self.fed[engine] = 0
        else:
            self.fed[engine] = 1 << self.pipe_a[engine] | 1 << self.pipe_b[engine]

    def crossings(self):
        count = 0
        for field in self.fields():
            for engine, unit in enumerate(field):
                if unit != NONE and unit // 4 != HALF[engine]:
                    count += 1
        return count

    def connections(self):
        return sum(unit != NONE for field in self.fields() for unit in field)

    def join_ports(self):
        return sum(unit != NONE for unit in self.port1_pipe)

    def broken_rules(self):
        """Structure rules that the table breaks, counted.

        Each kind but the matchers has a port 1 pipe in each half, every pipe
        and write channel has a feeder other than a matcher, and every pipe
        is read by some port.
        """
        broken = 0
        for kind in ("sel", "mad", "agg"):
            for half in (0, 1):
                if not any(self.port1_pipe[e] != NONE for e in KIND_ENGINES[kind] if HALF[e] == half):
                    broken += 1
        for number in range(8):
            if not any(self.fed[e] >> number & 1 for e in WITH_OUTPUT if ENGINES[e][0] != "rex"):
                broken += 1
            if number not in self.port0_pipe and number not in self.port1_pipe:
                broken += 1
            if not any(self.write[e] == number for e in WITH_OUTPUT if ENGINES[e][0] != "rex"):
                broken += 1
        return broken

    def to_placement(self):
        """PORT_SOURCES and OUTPUT_DESTINATIONS in the form of placement.py."""
        ports, outputs = {}, {}
        for number, (kind, index) in enumerate(ENGINES):
            pipes = () if self.port0_pipe[number] == NONE else (self.port0_pipe[number],)
            ports[(kind, index, 0)] = ((self.port0_channel[number],), pipes)
            if kind != "rex":
                pipes = () if self.port1_pipe[number] == NONE else (self.port1_pipe[number],)
                ports[(kind, index, 1)] = ((self.port1_channel[number],), pipes)
            if kind != "agg":
                channels = () if self.write[number] == NONE else (self.write[number],)
                outputs[(kind, index)] = ((self.pipe_a[number], self.pipe_b[number]), channels)
        return ports, outputs


def local_table(rng):
    """A table whose every link stays within its half, with the fewest join ports.

    The outputs other than matchers are dealt over the pipes and write
    channels of their half first, so that each has a feeder without matchers.
    """
    table = Table()
    deals = {}
    for engine, (kind, _) in enumerate(ENGINES):
        pool = [4 * HALF[engine] + k for k in range(4)]
        first, second = rng.sample(pool, 2)
        table.port0_channel[engine] = first
        if kind != "rex":
            table.port1_channel[engine] = second
            table.port0_pipe[engine] = rng.choice(pool)
        if kind != "agg":
            pipes, channels = deals.setdefault(HALF[engine], (rng.sample(pool, 4), rng.sample(pool, 4)))
            if kind != "rex" and pipes:
                table.pipe_a[engine] = pipes.pop()
                table.write[engine] = channels.pop()
            else:
                table.pipe_a[engine] = rng.choice(pool)
                table.write[engine] = rng.choice(pool)
            table.pipe_b[engine] = rng.choice([p for p in pool if p != table.pipe_a[engine]])
            table.refresh(engine)
    for kind in ("sel", "mad", "agg"):
        for half in (0, 1):
            engine = [e for e in KIND_ENGINES[kind] if HALF[e] == half][0]
            table.port1_pipe[engine] = rng.choice([p for p in range(4 * half, 4 * half + 4)
                                                   if p != table.port0_pipe[engine]])
    return table


# -----------------------------------------------------------------------------
# Placement on the table
# -----------------------------------------------------------------------------

def first_fit(table, stages, engines=0, channels=0, pipes=0, chosen=None):
    """Engines, channels and pipes after the placement rule, or None.

    The same depth-first, lowest-index-first search as placement.search, on
    bit masks. The engine of each stage is left in chosen.
    """
    if chosen is None:
        chosen = [0] * len(stages)
    port0_channel, port0_pipe = table.port0_channel, table.port0_pipe
    port1_channel, port1_pipe = table.port1_channel, table.port1_pipe
    write, fed = table.write, table.fed

    def visit(number, engines, channels, pipes):
        if number == len(stages):
            return engines, channels, pipes
        kind, first, second, last = stages[number]
        for engine in KIND_ENGINES[kind]:
            if engines >> engine & 1:
                continue
            taken_channels, taken_pipes = channels, pipes
            if first == COLUMN:
                unit = port0_channel[engine]
                if taken_channels >> unit & 1:
                    continue
                taken_channels |= 1 << unit
            else:
                unit = port0_pipe[engine]
                if unit == NONE or taken_pipes >> unit & 1 or not fed[chosen[first]] >> unit & 1:
                    continue
                taken_pipes |= 1 << unit
            if second == COLUMN:
                unit = port1_channel[engine]
                if taken_channels >> unit & 1:
                    continue
                taken_channels |= 1 << unit
            elif second >= 0:
                unit = port1_pipe[engine]
                if unit == NONE or taken_pipes >> unit & 1 or not fed[chosen[second]] >> unit & 1:
                    continue
                taken_pipes |= 1 << unit
            if last and kind != "agg":
                unit = write[engine]
                if unit == NONE or taken_channels >> unit & 1:
                    continue
                taken_channels |= 1 << unit
            chosen[number] = engine
            found = visit(number + 1, engines | 1 << engine, taken_channels, taken_pipes)
            if found:
                return found
        return None

    return visit(0, engines, channels, pipes)


def fits(table, stages, chosen):
    """Whether the job still places on the given engines."""
    channels = pipes = 0
    for (kind, first, second, last), engine in zip(stages, chosen):
        if first == COLUMN:
            unit = table.port0_channel[engine]
            if channels >> unit & 1:
                return False
            channels |= 1 << unit
        else:
            unit = table.port0_pipe[engine]
            if unit == NONE or pipes >> unit & 1 or not table.fed[chosen[first]] >> unit & 1:
                return False
            pipes |= 1 << unit
        if second == COLUMN:
            unit = table.port1_channel[engine]
            if channels >> unit & 1:
                return False
            channels |= 1 << unit
        elif second >= 0:
            unit = table.port1_pipe[engine]
            if unit == NONE or pipes >> unit & 1 or not table.fed[chosen[second]] >> unit & 1:
                return False
            pipes |= 1 << unit
        if last and kind != "agg":
            unit = table.write[engine]
            if unit == NONE or channels >> unit & 1:
                return False
            channels |= 1 << unit
    return True


def placements(table, graphs, witnesses, limit):
    """Engines that place each graph (None where it fails), or None past limit failures.

    A graph whose engines from the last table still fit is not searched again.
    """
    found = []
    failed = 0
    for stages, chosen in zip(graphs, witnesses):
        if chosen is not None and fits(table, stages, chosen):
            found.append(chosen)
            continue
        chosen = [0] * len(stages)
        if first_fit(table, stages, chosen=chosen) is None:
            failed += 1
            if failed > limit:
                return None
            chosen = None
        found.append(chosen)
    return found


def copies(table, stages, busy=(0, 0, 0), limit=16):
    count = 0
    while count < limit:
        found = first_fit(table, stages, *busy)
        if found is None:
            break
        busy = found
        count += 1
    return count


def mix_tables(table, mixes):
    alone = [copies(table, stages) for stages in mixes]
    beside = []
    for stages in mixes:
        first = first_fit(table, stages)
        beside.append([0 if first is None else copies(table, other, first) for other in mixes])
    return alone, beside


# -----------------------------------------------------------------------------
# Cost
# -----------------------------------------------------------------------------

PAIR_WEIGHT = 40


def mix_cost(table, mixes):
    """Pairs of mix shapes that cannot run together, then copies short of many."""
    alone, beside = mix_tables(table, mixes)
    missing = sum(count == 0 for row in beside for count in row)
    return PAIR_WEIGHT * missing - sum(sum(row) for row in beside) - sum(alone)


def failing(table, graphs):
    return [stages for stages in graphs if first_fit(table, stages) is None]


def score(table, graphs, mixes, witnesses, limit):
    """Ranking of a table and the engines that place each graph, or None past limit failures.

    Tables rank by broken structure rules, failing graphs, port 1 pipes beyond
    the six required, links between the halves, then the mixes. The mix cost
    is left 0 when mixes is None.
    """
    found = placements(table, graphs, witnesses, limit)
    if found is None:
        return None, None
    failed = sum(chosen is None for chosen in found)
    rank = (table.broken_rules(), failed, max(0, table.join_ports() - 6), table.crossings(),
            0 if mixes is None else mix_cost(table, mixes))
    return rank, found


# The annealing temperature acts on this weighted sum of the ranking.
WEIGHTS = (10 ** 6, 100, 60, 10, 1)


# -----------------------------------------------------------------------------
# Moves
# -----------------------------------------------------------------------------

def swap(table, rng):
    """Exchange one link between two engines of one kind and half."""
    trial = table.copy()
    engine = rng.randrange(len(ENGINES))
    kind = ENGINES[engine][0]
    partners = [e for e in KIND_ENGINES[kind] if HALF[e] == HALF[engine] and e != engine]
    other = rng.choice(partners)
    fields = [field for field in trial.fields() if field[engine] != NONE or field[other] != NONE]
    field = rng.choice(fields)
    field[engine], field[other] = field[other], field[engine]
    trial.refresh(engine)
    trial.refresh(other)
    return trial if allowed(trial, engine) and allowed(trial, other) else None


def allowed(table, engine):
    kind = ENGINES[engine][0]
    if kind != "rex" and table.port0_channel[engine] == table.port1_channel[engine]:
        return False
    if table.port1_pipe[engine] != NONE and table.port1_pipe[engine] == table.port0_pipe[engine]:
        return False
    if kind != "agg" and table.pipe_a[engine] == table.pipe_b[engine]:
        return False
    return True


def move(table, rng, local, kinds=KINDS):
    """Change one link of a copy of the table; None when the change is not allowed.

    The engine changed is one of the given kinds.
    """
    if rng.random() < 0.2:
        return swap(table, rng)
    trial = table.copy()
    engine = rng.choice(KIND_ENGINES[rng.choice(kinds)])
    kind = ENGINES[engine][0]

    def unit():
        if rng.random() < local:
            return 4 * HALF[engine] + rng.randrange(4)
        return rng.randrange(8)

    choice = rng.randrange(7)
    if choice == 0:
        trial.port0_channel[engine] = unit()
    elif kind == "rex" and choice in (1, 2, 3):
        return None
    elif choice == 1:
        trial.port0_pipe[engine] = unit()
    elif choice == 2:
        trial.port1_channel[engine] = unit()
    elif choice == 3:
        if trial.port1_pipe[engine] == NONE or rng.random() < 0.2:
            trial.port1_pipe[engine] = unit() if trial.port1_pipe[engine] == NONE else NONE
        else:
            trial.port1_pipe[engine] = unit()
    elif kind == "agg":
        return None
    elif choice == 4:
        trial.pipe_a[engine] = unit()
    elif choice == 5:
        trial.pipe_b[engine] = unit()
    else:
        trial.write[engine] = unit()
    trial.refresh(engine)
    return trial if allowed(trial, engine) else None


# Phases of a run: length in units of --steps, starting temperature, weights
# of the failing graphs and of the mix cost, and how many leading entries of
# the ranking must not grow past the best so far. The settle phase lets a few
# graphs fail on the way to fewer links between the halves.
PHASES = {
    "place": (3, 40.0, 100, 0, 0),
    "settle": (8, 10.0, 30, 0, 0),
    "mixes": (3, 2.0, 100, 1.0, 4),
}


def anneal(graphs, mixes, rng, table, steps, join_ports, phase, progress):
    """Anneal a table through one phase; return the best one found and its ranking.

    The place phase works toward every graph placing and the settle phase
    toward fewer links between the halves. The mixes phase keeps every graph
    placed and the links as they are, and improves only the mixes.
    """
    length, start, fail_weight, mix_weight, frozen = PHASES[phase]
    steps *= length
    weights = (WEIGHTS[0], fail_weight) + WEIGHTS[2:4] + (mix_weight,)
    if not mix_weight:
        mixes = None
    rank, witnesses = score(table, graphs, mixes, [None] * len(graphs), len(graphs))
    best, best_rank = table, rank
    for step in range(steps):
        temperature = start * (1 - step / steps) + 0.2
        failed = [stages for stages, chosen in zip(graphs, witnesses) if chosen is None]
        if failed and rng.random() < 0.5:
            trial = move(table, rng, 0.85, [kind for kind, _, _, _ in rng.choice(failed)])
        else:
            trial = move(table, rng, 0.85)
        if trial is None or trial.join_ports() > join_ports:
            continue
        limit = best_rank[1] if frozen > 1 else rank[1] + 3
        trial_rank, trial_witnesses = score(trial, graphs, mixes, witnesses, limit)
        if trial_rank is None or trial_rank[:frozen] > best_rank[:frozen]:
            continue
        change = sum(w * (t - c) for w, t, c in zip(weights, trial_rank, rank))
        if change <= 0 or rng.random() < math.exp(-change / temperature):
            table, rank, witnesses = trial, trial_rank, trial_witnesses
            if rank < best_rank:
                best, best_rank = table, rank
        if progress and step % 1000 == 0:
            print("# %s step %d %s best %s" % (phase, step, rank, best_rank), file=sys.stderr,
                  flush=True)
    return best, best_rank


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Search for the crossbar connection table.")
    parser.add_argument("--seed", type=int, default=14)
    parser.add_argument("--runs", type=int, default=1, help="independent runs from seed, seed + 1, ...")
    parser.add_argument("--steps", type=int, default=5000, help="steps of a phase of length 1")
    parser.add_argument("--join-ports", type=int, default=6,
                        help="most port 1 pipes allowed, one more after each run that fails a graph")
    parser.add_argument("--progress", action="store_true")
    arguments = parser.parse_args()

    started = time.time()
    graphs = search_graphs()
    mixes = [compile_shape(shape) for _, _, shape in gen_crossbar_table.mix_shapes()]
    print("# %d legal job graphs, %d trees searched" % (len(placement.job_graphs()), len(graphs)))

    best, best_rank = None, None
    join_ports = arguments.join_ports
    for run in range(arguments.runs):
        rng = random.Random(arguments.seed + run)
        table = local_table(rng)
        for phase in PHASES:
            if phase == "mixes" and rank[1]:
                join_ports += 1
                break
            table, rank = anneal(graphs, mixes, rng, table, arguments.steps, join_ports, phase,
                                 arguments.progress)
        print("# seed %d: rules broken, graphs failing, extra port 1 pipes, crossings, mix cost %s"
              % (arguments.seed + run, rank), flush=True)
        if best is None or rank < best_rank:
            best, best_rank = table, rank

    failed = failing(best, graphs)
    print("# %d connections, %d between the halves, %d port 1 pipes, %d trees fail, %.0f s"
          % (best.connections(), best.crossings(), best.join_ports(), len(failed),
             time.time() - started))
    for stages in failed:
        print("# fails: %s" % (stages,))

    ports, outputs = best.to_placement()
    print("PORT_SOURCES = {")
    for port in placement.PORTS:
        print('    ("%s", %d, %d): (%s, %s),' % (port + tuple(_tuple(x) for x in ports[port])))
    print("}")
    print()
    print("OUTPUT_DESTINATIONS = {")
    for output in placement.OUTPUTS:
        print('    ("%s", %d): (%s, %s),' % (output + tuple(_tuple(x) for x in outputs[output])))
    print("}")
    return 1 if failed else 0


def _tuple(values):
    return "(%s,)" % values[0] if len(values) == 1 else "(%s)" % ", ".join(str(v) for v in values)


if __name__ == "__main__":
    sys.exit(main())
