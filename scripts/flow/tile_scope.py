# ==============================================================================
# tile_scope.py            Yosys passes recording and checking the tile
# ==============================================================================
#
# Loaded as a plugin (yosys -m tile_scope.py). sb_write_scope runs before
# flatten, sb_check_tile_clock after the gated-clock conversion.

import json

from pyosys import libyosys as ys

WRAPPER_TYPES = ("sb_sram_1r1w", "sb_sram_2c", "sb_register_file")
REGISTER_TYPES = (
    "$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre",
    "$sdff", "$sdffe", "$sdffce",
)
LATCH_TYPES = ("$dlatch", "$adlatch", "$dlatchsr", "$sr")


def base_type(type_name):
    return type_name.split("\\")[-1]


def public(name):
    return name[1:] if name.startswith("\\") else name


def plain(name):
    return name.replace("\\", "")


def bit_key(bit):
    if bit.wire is None:
        return ("const", str(bit.data))
    return (bit.wire.name.str(), bit.offset)


# ------------------------------------------------------------------------------
# Scope file
# ------------------------------------------------------------------------------

class WriteScope(ys.Pass):
    def __init__(self):
        super().__init__("sb_write_scope", "write wrapper and tile instance paths to a JSON file")

    def help(self):
        ys.log("\n    sb_write_scope <file>\n\n")
        ys.log("Walks the hierarchy from the top module and writes every SRAM wrapper\n")
        ys.log("instance (path, type, WIDTH, DEPTH) to <file>. Run before flatten.\n\n")

    def execute(self, args, design):
        ys.log_header(design, "Executing SB_WRITE_SCOPE pass.\n")
        if len(args) != 2:
            ys.log_error("usage: sb_write_scope <file>\n")
        top = design.top_module()
        if top is None:
            ys.log_error("sb_write_scope: no top module, run hierarchy first\n")
        modules = {name.str(): module for name, module in design.modules_.items()}
        wrappers = []
        instances = []

        def walk(module, path):
            for cell in module.cells_.values():
                type_name = cell.type.str()
                child = modules.get(type_name)
                if child is None:
                    continue
                cell_path = path + [public(cell.name.str())]
                kind = base_type(type_name)
                instances.append({"path": ".".join(cell_path), "module": kind})
                if kind in WRAPPER_TYPES:
                    parameters = {public(key.str()): value.as_int()
                                  for key, value in child.parameter_default_values.items()}
                    wrappers.append({"path": ".".join(cell_path), "type": kind,
                                     "width": parameters.get("WIDTH"),
                                     "depth": parameters.get("DEPTH")})
                elif not child.get_blackbox_attribute(False):
                    walk(child, cell_path)

        walk(top, [])
        scope = {"top": public(top.name.str()), "instances": instances, "wrappers": wrappers}
        with open(args[1], "w") as handle:
            json.dump(scope, handle, indent=1, sort_keys=True)
        ys.log("%d instances, %d SRAM wrappers written to %s\n"
               % (len(instances), len(wrappers), args[1]))


# ------------------------------------------------------------------------------
# Tile clock check before mapping
# ------------------------------------------------------------------------------

class CheckTileClock(ys.Pass):
    def __init__(self):
        super().__init__("sb_check_tile_clock",
                         "check that every register under an instance uses one clock net")

    def help(self):
        ys.log("\n    sb_check_tile_clock <instance> <clock net>\n\n")
        ys.log("Counts the flip-flops and synchronous memory ports under <instance> per\n")
        ys.log("clock net and fails unless all of them use <clock net>. Read ports of\n")
        ys.log("sb_sram_2c wrappers are listed apart and may use another clock. Latches\n")
        ys.log("under <instance> are warned about. Run on the flattened design.\n\n")

    def execute(self, args, design):
        ys.log_header(design, "Executing SB_CHECK_TILE_CLOCK pass.\n")
        if len(args) != 3:
            ys.log_error("usage: sb_check_tile_clock <instance> <clock net>\n")
        instance, clock_name = args[1], args[2]
        module = design.top_module()
        if module is None:
            ys.log_error("sb_check_tile_clock: no top module\n")

        # Net aliases
        parent = {}

        def find(key):
            while parent.get(key, key) != key:
                key = parent[key]
            return key

        names = {}
        for left, right in module.connections():
            for a, b in zip(left.bits(), right.bits()):
                root_a, root_b = find(bit_key(a)), find(bit_key(b))
                if root_a != root_b:
                    parent[root_a] = root_b
        for wire in module.wires_.values():
            name = wire.name.str()
            if not name.startswith("\\"):
                continue
            for offset in range(wire.width):
                key = find((name, offset))
                label = public(name) if wire.width == 1 else "%s[%d]" % (public(name), offset)
                if key not in names or len(label) < len(names[key]):
                    names[key] = label

        clock_wire = module.wire(ys.IdString("\\" + clock_name))
        if clock_wire is None or clock_wire.width != 1:
            ys.log_error("sb_check_tile_clock: no single-bit net %s in %s\n"
                         % (clock_name, module.name.str()))
        tile_clock = find((clock_wire.name.str(), 0))

        prefixes = ("\\" + instance + ".", "$flatten\\" + instance + ".")
        two_clock = set()
        two_clock_cells = []
        for cell in module.cells_.values():
            if cell.type.str() == "$scopeinfo" and \
                    cell.get_string_attribute(ys.IdString("\\module")).endswith("sb_sram_2c"):
                path = plain(cell.name.str())
                if path.startswith("$flatten"):
                    path = path[len("$flatten"):]
                two_clock.add(path + ".memory")
                two_clock_cells += [path + ".", "$flatten" + path + "."]
        two_clock_cells = tuple(two_clock_cells)

        counts = {}
        problems = []
        latches = []
        found = 0
        for cell in module.cells_.values():
            name = cell.name.str()
            if not name.startswith(prefixes):
                continue
            cell_type = cell.type.str()
            if cell_type in LATCH_TYPES:
                # synth_ecp5 stops later on any latch that survives optimization.
                latches.append(name)
                continue
            if cell_type in REGISTER_TYPES:
                category = "register"
                # The read register of a two-clock SRAM belongs to its read port.
                # Names are compared without escapes, because a generate scope
                # joins the instance name to its own without one.
                if two_clock_cells and plain(name).startswith(two_clock_cells):
                    category = "sb_sram_2c read port"
            elif cell_type in ("$memwr", "$memrd", "$memwr_v2", "$memrd_v2"):
                if cell.getParam(ys.IdString("\\CLK_ENABLE")).as_int() != 1:
                    continue
                category = "memory port"
                memory = plain(cell.getParam(ys.IdString("\\MEMID")).decode_string())
                if cell_type in ("$memrd", "$memrd_v2") and memory in two_clock:
                    category = "sb_sram_2c read port"
            elif cell_type in ("$mem", "$mem_v2"):
                problems.append("%s %s: run before memory_collect" % (cell_type, name))
                continue
            else:
                continue
            found += 1
            key = find(bit_key(cell.connections()[ys.IdString("\\CLK")].bits()[0]))
            label = names.get(key, "%s:%s" % key)
            counts[(label, category)] = counts.get((label, category), 0) + 1
            if key != tile_clock and category != "sb_sram_2c read port":
                problems.append("%s %s on %s" % (cell_type, name, label))

        ys.log("%-32s %-22s %8s\n" % ("Clock", "Kind", "Count"))
        for (label, category), count in sorted(counts.items()):
            ys.log("%-32s %-22s %8d\n" % (label, category, count))
        for name in latches:
            ys.log_warning("sb_check_tile_clock: latch %s under %s\n" % (name, instance))
        if found == 0:
            ys.log_error("sb_check_tile_clock: no registers found under %s\n" % instance)
        if problems:
            ys.log_error("sb_check_tile_clock: %d register(s) under %s not on %s:\n  %s\n"
                         % (len(problems), instance, clock_name, "\n  ".join(problems[:50])))


write_scope = WriteScope()
check_tile_clock = CheckTileClock()
