#!/usr/bin/env python3
# =============================================================================
# gen_crossbar_table.py  Crossbar table include and document generator
# =============================================================================

import argparse
import importlib.util
import os
import sys

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_PLACEMENT = os.path.join(REPO, "model", "starboard", "placement.py")

ENGINE_NAMES = {"sel": "selection", "mad": "multiply-add", "agg": "aggregation",
                "rex": "regular expression"}
PORT_CODES = 4
FEEDER_CODES = 8
WORD_BITS = 67


def load_placement(path):
    spec = importlib.util.spec_from_file_location("placement", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def port_name(port):
    kind, index, number = port
    return "%s%d.p%d" % (kind, index, number)


def output_name(output):
    kind, index = output
    return "%s%d" % (kind, index)


def source_name(source):
    return "channel %d" % source if source < 8 else "pipe %d" % (source - 8)


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

class TableError(Exception):
    pass


def check_table(placement):
    expected_ports = 36
    expected_outputs = 18
    if len(placement.PORTS) != expected_ports:
        raise TableError("%d engine ports, expected %d" % (len(placement.PORTS), expected_ports))
    if len(placement.OUTPUTS) != expected_outputs:
        raise TableError("%d engine outputs, expected %d" % (len(placement.OUTPUTS), expected_outputs))

    for port in placement.PORTS:
        sources = placement.port_source_list(port)
        channels, pipes = placement.PORT_SOURCES[port]
        if len(channels) != 2 or len(pipes) != 2:
            raise TableError("port %s does not list two channels and two pipes" % port_name(port))
        if len(set(sources)) != PORT_CODES:
            raise TableError("port %s repeats a source" % port_name(port))
        for source in sources:
            if not 0 <= source < 16:
                raise TableError("port %s names source %d" % (port_name(port), source))

    for output in placement.OUTPUTS:
        pipes, channels = placement.OUTPUT_DESTINATIONS[output]
        if len(pipes) != 2 or len(channels) != 3:
            raise TableError("output %s does not list two pipes and three channels" % output_name(output))
        for number in tuple(pipes) + tuple(channels):
            if not 0 <= number < 8:
                raise TableError("output %s names destination %d" % (output_name(output), number))

    for number in range(8):
        for label, feeders in (("pipe", placement.pipe_feeders(number)),
                               ("write channel", placement.channel_feeders(number))):
            if not 1 <= len(feeders) <= FEEDER_CODES:
                raise TableError("%s %d has %d feeders, allowed 1 to %d"
                                 % (label, number, len(feeders), FEEDER_CODES))

    shapes = placement.chain_shapes()
    unplaced = [shape for shape in shapes if placement.place(shape) is None]
    if unplaced:
        raise TableError("%d of %d chain shapes do not place on an idle tile, first %s"
                         % (len(unplaced), len(shapes), unplaced[0]))
    return len(shapes)


# -----------------------------------------------------------------------------
# Verilog include
# -----------------------------------------------------------------------------

def hex_constant(width, value):
    return "%d'h%0*x" % (width, (width + 3) // 4, value)


def verilog_table(placement):
    ports = placement.PORTS
    outputs = placement.OUTPUTS
    output_number = {output: number for number, output in enumerate(outputs)}

    port_words = []
    for port in ports:
        word = 0
        for code, source in enumerate(placement.port_source_list(port)):
            word |= source << (4 * code)
        port_words.append(word)

    def feeder_words(feeders_of):
        words, counts = [], []
        for number in range(8):
            feeders = [output_number[output] for output in feeders_of(number)]
            word = 0
            for code, output in enumerate(feeders):
                word |= output << (5 * code)
            words.append(word)
            counts.append(len(feeders))
        return words, counts

    pipe_words, pipe_counts = feeder_words(placement.pipe_feeders)
    channel_words, channel_counts = feeder_words(placement.channel_feeders)

    reader_masks = [0] * 16
    for number, port in enumerate(ports):
        for code, source in enumerate(placement.port_source_list(port)):
            reader_masks[source] |= 1 << (PORT_CODES * number + code)

    taker_masks = [0] * len(outputs)
    for number in range(8):
        for code, output in enumerate(placement.pipe_feeders(number)):
            taker_masks[output_number[output]] |= 1 << (FEEDER_CODES * number + code)
        for code, output in enumerate(placement.channel_feeders(number)):
            taker_masks[output_number[output]] |= 1 << (64 + FEEDER_CODES * number + code)

    lines = [
        "// " + "=" * 77,
        "// sb_crossbar_table.vh  Crossbar connection table (generated)",
        "// " + "=" * 77,
        "// Generated by scripts/gen_crossbar_table.py from model/starboard/placement.py.",
        "// Do not edit. Regenerate with: python3 scripts/gen_crossbar_table.py",
        "",
        "// Port p, select code c (1 to 4): source in bits [16*p + 4*(c-1) +: 4]",
        "localparam [36*16-1:0] PORT_SOURCE_TABLE = {",
    ]
    for number in reversed(range(len(ports))):
        separator = "," if number else ""
        lines.append("    %s%s  // %2d %s" % (hex_constant(16, port_words[number]), separator,
                                             number, port_name(ports[number])))
    lines.append("};")

    def emit_feeders(title, name, words, counts):
        lines.append("")
        lines.append("// %s k, select code c (1 to count): output in bits [40*k + 5*(c-1) +: 5]" % title)
        lines.append("localparam [8*40-1:0] %s_FEEDER_TABLE = {" % name)
        for number in reversed(range(8)):
            separator = "," if number else ""
            lines.append("    %s%s  // %d" % (hex_constant(40, words[number]), separator, number))
        lines.append("};")
        value = 0
        for number, count in enumerate(counts):
            value |= count << (4 * number)
        lines.append("localparam [8*4-1:0] %s_FEEDER_COUNT = %s;" % (name, hex_constant(32, value)))

    emit_feeders("Pipe", "PIPE", pipe_words, pipe_counts)
    emit_feeders("Write channel", "CHANNEL", channel_words, channel_counts)

    lines.append("")
    lines.append("// Source s: select terms that read it, term 4*p + c-1 for port p and code c")
    lines.append("localparam [16*144-1:0] SOURCE_READER_MASK = {")
    for number in reversed(range(16)):
        separator = "," if number else ""
        lines.append("    %s%s  // %2d" % (hex_constant(144, reader_masks[number]), separator, number))
    lines.append("};")

    lines.append("")
    lines.append("// Output o: select terms that take it, term 8*k + c-1 for pipe k and")
    lines.append("// 64 + 8*w + c-1 for write channel w")
    lines.append("localparam [18*128-1:0] OUTPUT_TAKER_MASK = {")
    for number in reversed(range(len(outputs))):
        separator = "," if number else ""
        lines.append("    %s%s  // %2d %s" % (hex_constant(128, taker_masks[number]), separator,
                                             number, output_name(outputs[number])))
    lines.append("};")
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
    ]


def place_copies(placement, shape, busy, limit=32):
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
    return count, (engines, channels, pipes)


def mix_tables(placement):
    shapes = mix_shapes()
    alone = []
    for label, _, shape in shapes:
        count, units = place_copies(placement, shape, (set(), set(), set()))
        alone.append((count, units))
    beside = []
    for label, _, shape in shapes:
        first = placement.place(shape)
        row = []
        for other_label, _, other in shapes:
            count, _ = place_copies(placement, other, first.units())
            row.append(count)
        beside.append(row)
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


def document(placement, shape_count):
    ports = placement.PORTS
    outputs = placement.OUTPUTS
    output_number = {output: number for number, output in enumerate(outputs)}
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
        "Every engine input port reads one of four sources, two channels and two",
        "pipes, chosen by its select code. Sources 0 to 7 are the read channels and",
        "sources 8 to 15 are pipes 0 to 7. Code 0 leaves the port without a source.",
        "The ports are numbered in engine order, two per selection, multiply-add and",
        "aggregation engine and one per matcher.",
        "",
    ]
    rows = []
    for number, port in enumerate(ports):
        sources = placement.port_source_list(port)
        rows.append([number, port_name(port)] + [source_name(source) for source in sources])
    out += rst_table("Port sources", ["Port", "Engine port", "Code 1", "Code 2", "Code 3", "Code 4"], rows)

    out += [
        "Every engine output except aggregation feeds two pipes and three write",
        "channels. The outputs are numbered selection 0 to 3, multiply-add 4 to 9 and",
        "matcher 10 to 17.",
        "",
    ]
    rows = []
    for number, output in enumerate(outputs):
        pipes, channels = placement.OUTPUT_DESTINATIONS[output]
        rows.append([number, output_name(output), ", ".join(str(k) for k in pipes),
                     ", ".join(str(k) for k in channels)])
    out += rst_table("Output destinations", ["Output", "Engine", "Pipes", "Write channels"], rows)

    out += [
        "A pipe input or write-channel input selects one of its feeders. Code k takes",
        "the k-th feeder in increasing output number, and code 0 selects none.",
        "",
    ]
    rows = []
    for number in range(8):
        for label, feeders in (("pipe %d" % number, placement.pipe_feeders(number)),
                               ("write channel %d" % number, placement.channel_feeders(number))):
            codes = ", ".join("%d %s" % (code + 1, output_name(output))
                              for code, output in enumerate(feeders))
            rows.append([label, len(feeders), codes])
    out += rst_table("Feeder select codes", ["Input", "Feeders", "Codes"], rows)

    shapes, alone, beside = mix_tables(placement)
    out += [
        "2 Placement",
        "===========",
        "",
        "All %s chain shapes of one to four stages place on an idle tile." % format(shape_count, ","),
        "The shapes below are used for the mixes. Each is placed by the",
        "dispatcher's rule, and copies are placed one after another on the units",
        "left free.",
        "",
    ]
    rows = []
    for (label, description, shape), (count, units) in zip(shapes, alone):
        engines, channels, pipes = placement.place(shape).units()
        rows.append([label, description, len(channels), len(pipes), count])
    out += rst_table("Mix shapes", ["Shape", "Job", "Channels", "Pipes", "Copies on an idle tile"], rows)

    out += [
        "The next table gives how many copies of the column shape place beside one",
        "copy of the row shape, so every pair with a count of at least one runs",
        "concurrently.",
        "",
    ]
    header = ["First"] + [label for label, _, _ in shapes]
    rows = [[label] + row for (label, _, _), row in zip(shapes, beside)]
    out += rst_table("Copies placed beside one job", header, rows)
    return "\n".join(out).rstrip() + "\n"


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Generate the crossbar table include and document.")
    parser.add_argument("--placement", default=DEFAULT_PLACEMENT, help="placement module to read")
    parser.add_argument("--include", default=os.path.join(REPO, "rtl", "tile", "fabric", "sb_crossbar_table.vh"))
    parser.add_argument("--document", default=os.path.join(REPO, "doc", "crossbar_table.rst"))
    arguments = parser.parse_args()

    placement = load_placement(arguments.placement)
    try:
        shape_count = check_table(placement)
    except TableError as error:
        print("gen_crossbar_table: %s" % error, file=sys.stderr)
        return 1

    for path, text in ((arguments.include, verilog_table(placement)),
                       (arguments.document, document(placement, shape_count))):
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
        with open(path, "w") as handle:
            handle.write(text)
    print("gen_crossbar_table: %d shapes place, wrote %s and %s"
          % (shape_count, arguments.include, arguments.document))
    return 0


if __name__ == "__main__":
    sys.exit(main())
