#!/usr/bin/env python3
# =============================================================================
# gen_crossbar_table.py  Crossbar table include and document generator
# =============================================================================

import argparse
import collections
import os
import sys

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(REPO, "model"))

from starboard import placement  # noqa: E402

NONE_CODE = 0xF
ENGINE_NAMES = {"sel": "selection", "mad": "multiply-add", "agg": "aggregation",
                "rex": "matcher"}
KIND_PORTS = ("sel", "mad", "agg")


def engine_name(engine):
    return "%s%d" % engine


def half_name(half):
    return ("upper", "lower")[half]


def single(values):
    """The one entry of a connection list, or None."""
    return values[0] if values else None


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

class TableError(Exception):
    pass


def check_table():
    """Check the connection rules; return the job graphs with their placements."""
    if len(placement.PORTS) != 36 or len(placement.OUTPUTS) != 18:
        raise TableError("%d ports and %d outputs, expected 36 and 18"
                         % (len(placement.PORTS), len(placement.OUTPUTS)))

    for port in placement.PORTS:
        kind, index, number = port
        channels, pipes = placement.PORT_SOURCES[port]
        if len(channels) != 1:
            raise TableError("%s.p%d reads %d channels, expected one" % (kind + str(index), number,
                                                                          len(channels)))
        if number == 0 and len(pipes) != (0 if kind == "rex" else 1):
            raise TableError("%s%d.p0 reads %d pipes" % (kind, index, len(pipes)))
        if number == 1 and len(pipes) > 1:
            raise TableError("%s%d.p1 reads %d pipes" % (kind, index, len(pipes)))
        if not all(0 <= unit < 8 for unit in channels + pipes):
            raise TableError("%s%d.p%d names a unit beyond 7" % port)
    for kind in KIND_PORTS:
        for index in range(placement.ENGINE_COUNT[kind]):
            if placement.PORT_SOURCES[(kind, index, 0)][0] == placement.PORT_SOURCES[(kind, index, 1)][0]:
                raise TableError("%s%d reads one channel on both ports" % (kind, index))
        for half in (0, 1):
            if not any(placement.PORT_SOURCES[(kind, index, 1)][1]
                       for index in range(placement.ENGINE_COUNT[kind])
                       if placement.engine_half((kind, index)) == half):
                raise TableError("no %s engine of the %s half has a port 1 pipe"
                                 % (ENGINE_NAMES[kind], half_name(half)))

    for output in placement.OUTPUTS:
        pipes, channels = placement.OUTPUT_DESTINATIONS[output]
        if len(set(pipes)) != 2 or len(pipes) != 2 or len(channels) > 1:
            raise TableError("%s does not feed two pipes and at most one write channel"
                             % engine_name(output))
        if not all(0 <= unit < 8 for unit in pipes + channels):
            raise TableError("%s names a unit beyond 7" % engine_name(output))

    for number in range(8):
        for label, feeders in (("pipe", placement.pipe_feeders(number)),
                               ("write channel", placement.channel_feeders(number))):
            if not any(kind != "rex" for kind, _ in feeders):
                raise TableError("%s %d has no feeder other than a matcher" % (label, number))

    graphs = placement.job_graphs()
    placed = []
    for graph in graphs:
        result, steps = placement.search(graph)
        if result is None:
            raise TableError("%d legal job graphs, a graph does not place on an idle tile: %s"
                             % (len(graphs), graph))
        placed.append((graph, result, steps))
    return placed


# -----------------------------------------------------------------------------
# Verilog include
# -----------------------------------------------------------------------------

def table_vectors():
    """The seven include vectors, one entry per engine or output."""
    def entry(values):
        value = single(values)
        return NONE_CODE if value is None else value

    vectors = collections.OrderedDict()
    vectors["PORT0_CHANNEL"] = [entry(placement.PORT_SOURCES[e + (0,)][0]) for e in placement.ENGINES]
    vectors["PORT0_PIPE"] = [entry(placement.PORT_SOURCES[e + (0,)][1]) for e in placement.ENGINES]
    vectors["PORT1_CHANNEL"] = [entry(placement.PORT_SOURCES[e + (1,)][0]) if e[0] != "rex"
                                else NONE_CODE for e in placement.ENGINES]
    vectors["PORT1_PIPE"] = [entry(placement.PORT_SOURCES[e + (1,)][1]) if e[0] != "rex"
                             else NONE_CODE for e in placement.ENGINES]
    vectors["OUTPUT_PIPE_A"] = [placement.OUTPUT_DESTINATIONS[o][0][0] for o in placement.OUTPUTS]
    vectors["OUTPUT_PIPE_B"] = [placement.OUTPUT_DESTINATIONS[o][0][1] for o in placement.OUTPUTS]
    vectors["OUTPUT_CHANNEL"] = [entry(placement.OUTPUT_DESTINATIONS[o][1]) for o in placement.OUTPUTS]
    return vectors


VECTOR_NOTES = {
    "PORT0_CHANNEL": "engine e",
    "PORT0_PIPE": "engine e, f for matchers",
    "PORT1_CHANNEL": "engine e, f for matchers",
    "PORT1_PIPE": "engine e, f where none",
    "OUTPUT_PIPE_A": "output o",
    "OUTPUT_PIPE_B": "output o",
    "OUTPUT_CHANNEL": "output o, f where none",
}


def verilog_table():
    lines = [
        "// " + "=" * 77,
        "// sb_crossbar_table.vh  Crossbar connection table (generated)",
        "// " + "=" * 77,
        "// Generated by scripts/gen_crossbar_table.py from model/starboard/placement.py.",
        "",
    ]
    for name, values in table_vectors().items():
        word = 0
        for number, value in enumerate(values):
            word |= value << (4 * number)
        lines.append("localparam [%d*4-1:0] %-14s = %d'h%0*x;  // %s"
                     % (len(values), name, 4 * len(values), len(values), word, VECTOR_NOTES[name]))
    return "\n".join(lines) + "\n"


# -----------------------------------------------------------------------------
# Concurrent mixes
# -----------------------------------------------------------------------------

def mix_shapes():
    column = lambda k: ("column", k)
    stage = lambda k: ("stage", k)
    return [
        ("S1", "selection on one column", [("sel", [column(0), None])]),
        ("S2", "selection on two columns", [("sel", [column(0), column(1)])]),
        ("M2", "multiply-add on two columns", [("mad", [column(0), column(1)])]),
        ("A1", "ungrouped aggregation", [("agg", [column(0), None])]),
        ("A2", "grouped aggregation", [("agg", [column(0), column(1)])]),
        ("R1", "regular expression", [("rex", [column(0)])]),
        ("RC", "regular expression into a count", [("rex", [column(0)]), ("agg", [stage(0), None])]),
        ("SM", "selection into multiply-add, written", [("sel", [column(0), None]),
                                                          ("mad", [stage(0), column(1)])]),
        ("Q6", "two selections, multiply-add and sum", [("sel", [column(0), column(1)]),
                                                          ("sel", [column(2), stage(0)]),
                                                          ("mad", [stage(1), column(3)]),
                                                          ("agg", [stage(2), None])]),
        ("J", "sum of a multiply-add masked by a selection", [("sel", [column(0), None]),
                                                               ("mad", [column(1), column(2)]),
                                                               ("agg", [stage(1), stage(0)])]),
    ]


def place_copies(shape, busy, limit=32):
    engines, channels, pipes = set(busy[0]), set(busy[1]), set(busy[2])
    count = 0
    while count < limit:
        result = placement.place(shape, engines, channels, pipes)
        if result is None:
            break
        used_engines, used_channels, used_pipes = result.units()
        engines |= used_engines
        channels |= used_channels
        pipes |= used_pipes
        count += 1
    return count


def mix_tables():
    shapes = mix_shapes()
    alone = [place_copies(shape, (set(), set(), set())) for _, _, shape in shapes]
    beside = []
    for _, _, shape in shapes:
        first = placement.place(shape)
        beside.append([place_copies(other, first.units()) for _, _, other in shapes])
    return shapes, alone, beside


# -----------------------------------------------------------------------------
# Document
# -----------------------------------------------------------------------------

def rst_table(caption, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

    out = [".. table:: %s" % caption, ""]
    out += ["   " + rule, "   " + line(header), "   " + rule]
    out += ["   " + line(row) for row in rows]
    out += ["   " + rule, ""]
    return out


def dash(value):
    return "-" if value is None else value


def shape_text(shape):
    def source(item):
        if item is None:
            return "-"
        return "column" if item[0] == "column" else "s%d" % item[1]

    return ", ".join("%s(%s)" % (kind, " ".join(source(item) for item in sources))
                     for kind, sources in shape)


def document(placed):
    out = [
        ".. " + "=" * 76,
        ".. crossbar_table.rst  Crossbar connection table (generated)",
        ".. " + "=" * 76,
        ".. Generated by scripts/gen_crossbar_table.py from model/starboard/placement.py.",
        ".. Do not edit.",
        "",
        "=============================================",
        "Query Operator Tile Prototype: Crossbar Table",
        "=============================================",
        "",
        "1 Connections",
        "=============",
        "",
        "Port 0 of every engine is its stream port and reads one channel or one",
        "pipe. Port 1 of the selection, multiply-add and aggregation engines is the",
        "column port and reads one channel, and on the engines listed with a port 1",
        "pipe it can read that pipe instead. The matchers read their channel alone.",
        "Engines are numbered selection 0 to 3, multiply-add 4 to 9, aggregation 10",
        "to 13 and matcher 14 to 21. The half is the floorplan half that holds the",
        "engine. The table below gives the sources of every engine.",
        "",
    ]
    rows = []
    for number, engine in enumerate(placement.ENGINES):
        port0 = placement.PORT_SOURCES[engine + (0,)]
        port1 = placement.PORT_SOURCES.get(engine + (1,), ((), ()))
        rows.append([number, engine_name(engine), half_name(placement.engine_half(engine)),
                     single(port0[0]), dash(single(port0[1])),
                     dash(single(port1[0])), dash(single(port1[1]))])
    out += rst_table("Engine sources", ["Engine", "Name", "Half", "Port 0 channel", "Port 0 pipe",
                                        "Port 1 channel", "Port 1 pipe"], rows)

    out += [
        "Every engine output except aggregation feeds two pipes and one write",
        "channel, as the table below gives. Outputs are numbered selection 0 to 3,",
        "multiply-add 4 to 9 and matcher 10 to 17.",
        "",
    ]
    rows = []
    for number, output in enumerate(placement.OUTPUTS):
        pipes, channels = placement.OUTPUT_DESTINATIONS[output]
        rows.append([number, engine_name(output), half_name(placement.engine_half(output)),
                     pipes[0], pipes[1], dash(single(channels))])
    out += rst_table("Output destinations", ["Output", "Name", "Half", "Pipe A", "Pipe B",
                                             "Write channel"], rows)

    out += [
        "A pipe or write-channel input takes one of its feeders. Every input has a",
        "feeder other than a matcher, so a build without matchers reaches all of",
        "them. The feeders of each input are listed below in output order.",
        "",
    ]
    rows = []
    for number in range(8):
        for label, feeders in (("pipe %d" % number, placement.pipe_feeders(number)),
                               ("write channel %d" % number, placement.channel_feeders(number))):
            rows.append([label, half_name(placement.unit_half(number)), len(feeders),
                         " ".join(engine_name(output) for output in feeders)])
    out += rst_table("Feeders", ["Input", "Half", "Count", "Feeders"], rows)

    links = placement.connections()
    crossing = [link for link in links
                if placement.engine_half(link[0]) != placement.unit_half(link[2])]
    joins = sum(1 for port in placement.PORTS if port[2] == 1 and placement.PORT_SOURCES[port][1])
    out += [
        "The table holds %d connections, and %d of them join an engine to a channel or"
        % (len(links), len(crossing)),
        "pipe of the other half. Port 1 pipes are wired on %d engines. The links" % joins,
        "between the halves are listed below.",
        "",
    ]
    rows = [[engine_name(engine), half_name(placement.engine_half(engine)), "%s %d" % (unit, number),
             half_name(placement.unit_half(number))] for engine, unit, number in crossing]
    out += rst_table("Links between the halves", ["Engine", "Half", "Unit", "Unit half"], rows)

    out += placement_section(placed)
    out += mix_section()
    return "\n".join(out).rstrip() + "\n"


def placement_section(placed):
    graphs = [graph for graph, _, _ in placed]
    out = [
        "2 Placement",
        "===========",
        "",
        "A job graph is a legal argument block with columns counted alike: one to",
        "four stages, port 0 always connected, every output but the last taken by",
        "exactly one later stage, aggregation last only, and a matcher reading one",
        "column. The table below counts the graphs that pass the model's argument",
        "checks. Every one of them places on an idle tile.",
        "",
    ]
    rows = []
    for length in range(1, 5):
        subset = [(graph, result) for graph, result, _ in placed if len(graph) == length]
        joined = sum(1 for graph, _ in subset
                     if any(all(s is not None and s[0] == "stage" for s in sources)
                            for _, sources in graph))
        exchanged = sum(1 for _, result in subset if result.exchanged)
        rows.append([length, len(subset), joined, exchanged, len(subset)])
    rows.append(["all", len(graphs), sum(row[2] for row in rows), sum(row[3] for row in rows),
                 len(graphs)])
    out += rst_table("Legal job graphs", ["Stages", "Graphs", "With a join",
                                          "With an exchanged stage", "Placed on an idle tile"],
                     rows)

    idle_graph, _, idle_steps = max(placed, key=lambda item: item[2])
    bound_steps, bound_graph = 0, None
    for graph in graphs:
        steps = placement.search(graph, exhaust=True)[1]
        if steps > bound_steps:
            bound_steps, bound_graph = steps, graph
    out += [
        "A search step checks one candidate engine. The most steps that a legal",
        "graph takes to place on an idle tile, and the most that a search which",
        "finds no placement can take on any busy tile, are given below with the",
        "graph that takes them, where sN is the output of stage N. A search on a",
        "busy tile never checks an engine that the search on an idle tile,",
        "continued past every placement, does not.",
        "",
    ]
    rows = [["placed, idle tile", idle_steps, shape_text(idle_graph)],
            ["not placed, any tile", bound_steps, shape_text(bound_graph)]]
    out += rst_table("Search steps", ["Case", "Steps", "Graph"], rows)
    return out


def mix_section():
    shapes, alone, beside = mix_tables()
    names = [label for label, _, _ in shapes]
    out = [
        "3 Concurrent mixes",
        "==================",
        "",
        "The shapes below are used for the mixes. Copies are placed one after",
        "another on the units left free, each by the placement rule.",
        "",
    ]
    rows = []
    for (label, description, shape), count in zip(shapes, alone):
        _, channels, pipes = placement.place(shape).units()
        rows.append([label, description, len(channels), len(pipes), count])
    out += rst_table("Mix shapes", ["Shape", "Job", "Channels", "Pipes", "Copies on an idle tile"],
                     rows)

    out += [
        "The next table gives how many copies of the column shape place beside one",
        "job of the row shape. A pair with a count of 0 does not run concurrently.",
        "",
    ]
    rows = [[label] + row for label, row in zip(names, beside)]
    out += rst_table("Copies placed beside one job", ["First"] + names, rows)

    q6 = names.index("Q6")
    out += [
        "The filter, multiply and sum of the Q6 shape beside each other mix shape is",
        "taken from the same table and listed below.",
        "",
    ]
    rows = [[label, beside[number][q6], beside[q6][number]]
            for number, label in enumerate(names)]
    out += rst_table("Q6 beside each mix shape", ["Shape", "Q6 copies beside one job",
                                                  "Copies beside one Q6 job"], rows)
    return out


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Generate the crossbar table include and document.")
    parser.add_argument("--include", default=os.path.join(REPO, "rtl", "tile", "fabric",
                                                          "sb_crossbar_table.vh"))
    parser.add_argument("--document", default=os.path.join(REPO, "doc", "crossbar_table.rst"))
    arguments = parser.parse_args()

    try:
        placed = check_table()
    except TableError as error:
        print("gen_crossbar_table: %s" % error, file=sys.stderr)
        return 1

    for path, text in ((arguments.include, verilog_table()),
                       (arguments.document, document(placed))):
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
        with open(path, "w") as handle:
            handle.write(text)
    print("gen_crossbar_table: %d job graphs place, wrote %s and %s"
          % (len(placed), arguments.include, arguments.document))
    return 0


if __name__ == "__main__":
    sys.exit(main())
