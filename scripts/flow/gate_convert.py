# ==============================================================================
# gate_convert.py          Yosys pass removing sb_clock_gate cells
# ==============================================================================
#
# Loaded as a plugin (yosys -m gate_convert.py) and run after proc and flatten,
# before any memory or flip-flop mapping.

from pyosys import libyosys as ys

GATE_TYPE = "\\sb_clock_gate"
GATE_PORTS = ("\\clock", "\\enable", "\\test_enable", "\\gated_clock")

# Coarse flip-flop types and the enabled type each one becomes
ENABLED_TYPE = {
    "$dff":    "$dffe",
    "$dffe":   "$dffe",
    "$adff":   "$adffe",
    "$adffe":  "$adffe",
    "$aldff":  "$aldffe",
    "$aldffe": "$aldffe",
    "$dffsr":  "$dffsre",
    "$dffsre": "$dffsre",
    "$sdff":   "$sdffce",
    "$sdffce": "$sdffce",
    "$sdffe":  "$sdffce",
}
MEMORY_TYPES = ("$memrd", "$memwr", "$memrd_v2", "$memwr_v2")
CLOCK_PORT = "\\CLK"

# Per-bit ports and values of a register, sliced when one bit is copied
BIT_PORTS = ("\\D", "\\Q", "\\AD", "\\SET", "\\CLR")
BIT_VALUES = ("\\ARST_VALUE", "\\SRST_VALUE")
COPY_ATTRIBUTE = "\\sb_enable_copy"
WIDEST_ATTRIBUTE = "\\sb_enable_widest"


def ident(name):
    return ys.IdString(name)


def bit_key(bit):
    if bit.wire is None:
        return ("const", str(bit.data))
    return (bit.wire.name.str(), bit.offset)


def port_bits(cell, port):
    return list(cell.connections()[ident(port)].bits())


def param_int(cell, name):
    return cell.getParam(ident(name)).as_int()


def hierarchy_key(cell):
    # Flattened names come as $flatten\a.\b.$x or \a.b.y, and both sort under a.b.
    return cell.name.str().replace("$flatten", "").replace("\\", "")


# ------------------------------------------------------------------------------
# Net aliases
# ------------------------------------------------------------------------------

class NetMap:
    def __init__(self, module):
        self.parent = {}
        self.bits = {}
        for left, right in module.connections():
            for a, b in zip(left.bits(), right.bits()):
                self.union(a, b)

    def find(self, key):
        root = key
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while key != root:
            self.parent[key], key = root, self.parent[key]
        return root

    def union(self, a, b):
        key_a, key_b = bit_key(a), bit_key(b)
        self.bits.setdefault(key_a, a)
        self.bits.setdefault(key_b, b)
        root_a, root_b = self.find(key_a), self.find(key_b)
        if root_a == root_b:
            return
        # Constants stay roots so that a tied net is seen as constant.
        if root_a[0] == "const":
            self.parent[root_b] = root_a
        else:
            self.parent[root_a] = root_b

    def canon(self, bit):
        key = bit_key(bit)
        self.bits.setdefault(key, bit)
        return self.find(key)


# ------------------------------------------------------------------------------
# Pass
# ------------------------------------------------------------------------------

class ConvertGates(ys.Pass):
    def __init__(self):
        super().__init__("sb_convert_gates",
                         "move registers behind sb_clock_gate cells onto the source clock")

    def help(self):
        ys.log("\n")
        ys.log("    sb_convert_gates [-max-fanout <bits>]\n")
        ys.log("\n")
        ys.log("Every flip-flop and synchronous memory port clocked by the gated_clock of an\n")
        ys.log("sb_clock_gate cell is moved onto the gate's clock input, and the gate's\n")
        ys.log("enable | test_enable is ANDed into its clock enable. Chained gates AND their\n")
        ys.log("enables. The gate cells are then removed. Run after proc and flatten.\n")
        ys.log("Any other use of a gated clock stops the pass before the design is changed.\n")
        ys.log("\n")
        ys.log("    -max-fanout <bits>\n")
        ys.log("        When a gate's enable comes straight from a flip-flop, its loads are\n")
        ys.log("        split in cell name order into groups of at most <bits> register bits\n")
        ys.log("        (a memory port counts once per enable bit), and a register wider\n")
        ys.log("        than <bits> forms a group of its own. Every group gets a one-bit copy\n")
        ys.log("        of that flip-flop, except that a one-bit original serves the first\n")
        ys.log("        group itself. Every leaf register is marked keep and carries the\n")
        ys.log("        attributes sb_enable_copy (the gate) and sb_enable_widest (the widest\n")
        ys.log("        load of its group). A gate enabled by logic is logged and left with\n")
        ys.log("        its one enable.\n")
        ys.log("\n")

    def execute(self, args, design):
        ys.log_header(design, "Executing SB_CONVERT_GATES pass.\n")
        max_fanout = 0
        if len(args) == 3 and args[1] == "-max-fanout" and args[2].isdigit() and int(args[2]) > 0:
            max_fanout = int(args[2])
        elif len(args) > 1:
            ys.log_error("usage: sb_convert_gates [-max-fanout <bits>], bits a positive integer\n")
        problems = []
        plans = []
        try:
            for module in design.modules_.values():
                if module.get_blackbox_attribute(False):
                    continue
                plan = self.plan_module(module, problems)
                if plan is not None:
                    plans.append(plan)
        except Exception as error:  # pyosys raises plain Python exceptions
            problems.append("internal error while reading the netlist: %s" % error)
        if problems:
            ys.log_error("sb_convert_gates found %d problem(s), design left unchanged:\n  %s\n"
                         % (len(problems), "\n  ".join(problems)))
        totals = {"groups": 0, "copies": 0, "largest": 0, "widest": 0}
        for plan in plans:
            self.apply(plan, max_fanout, totals)
        if max_fanout:
            ys.log("Enable replication at %d bits: %d groups, %d copies, largest group %d, "
                   "widest load %d\n" % (max_fanout, totals["groups"], totals["copies"],
                                          totals["largest"], totals["widest"]))

    # --------------------------------------------------------------------------
    # Checks, no changes
    # --------------------------------------------------------------------------

    def plan_module(self, module, problems):
        gates = [cell for cell in module.cells_.values() if cell.type.str() == GATE_TYPE]
        if not gates:
            return None
        name = module.name.str()
        nets = NetMap(module)
        start = len(problems)

        # Gate outputs
        gate_by_output = {}
        for gate in gates:
            connections = {key.str(): value for key, value in gate.connections().items()}
            for port in GATE_PORTS:
                if port not in connections or connections[port].size() != 1:
                    problems.append("%s: gate %s has no single-bit port %s"
                                    % (name, gate.name.str(), port[1:]))
            if len(problems) > start:
                continue
            output = nets.canon(connections["\\gated_clock"].bits()[0])
            if output[0] == "const":
                problems.append("%s: gate %s drives a constant" % (name, gate.name.str()))
            elif output in gate_by_output:
                problems.append("%s: gates %s and %s drive one net"
                                % (name, gate.name.str(), gate_by_output[output].name.str()))
            else:
                gate_by_output[output] = gate
        if len(problems) > start:
            return None

        # Chains
        parent_of = {}
        for output, gate in gate_by_output.items():
            source = nets.canon(port_bits(gate, "\\clock")[0])
            if source in gate_by_output:
                parent_of[gate.name.str()] = gate_by_output[source]
        for gate in gate_by_output.values():
            seen = set()
            current = gate
            while current.name.str() in parent_of:
                if current.name.str() in seen:
                    problems.append("%s: gate %s is part of a loop of gates"
                                    % (name, gate.name.str()))
                    break
                seen.add(current.name.str())
                current = parent_of[current.name.str()]

        # Loads of every gated clock
        loads = []
        for cell in module.cells_.values():
            cell_type = cell.type.str()
            for port, signal in cell.connections().items():
                port_name = port.str()
                if cell.output(port):
                    continue
                for bit in signal.bits():
                    key = nets.canon(bit)
                    if key not in gate_by_output:
                        continue
                    gate = gate_by_output[key]
                    if cell_type == GATE_TYPE and port_name == "\\clock":
                        continue
                    reason = self.load_problem(cell, port_name)
                    if reason:
                        problems.append("%s: %s %s port %s on the clock of gate %s: %s"
                                        % (name, cell_type, cell.name.str(), port_name[1:],
                                           gate.name.str(), reason))
                    else:
                        loads.append((cell, gate))
        for wire in module.wires_.values():
            if not (wire.port_input or wire.port_output):
                continue
            for bit in ys.SigSpec(wire).bits():
                key = nets.canon(bit)
                if key in gate_by_output:
                    problems.append("%s: gated clock of %s reaches module port %s"
                                    % (name, gate_by_output[key].name.str(), wire.name.str()))
                    break

        if len(problems) > start:
            return None
        return {"module": module, "nets": nets, "gates": gate_by_output,
                "parents": parent_of, "loads": loads}

    def load_problem(self, cell, port_name):
        cell_type = cell.type.str()
        if cell_type in ENABLED_TYPE:
            if port_name != CLOCK_PORT:
                return "used as data"
            if param_int(cell, "\\CLK_POLARITY") != 1:
                return "falling-edge register, which the gate would retime"
            return None
        if cell_type in MEMORY_TYPES:
            if port_name != CLOCK_PORT:
                return "used as data"
            if param_int(cell, "\\CLK_ENABLE") == 1 and param_int(cell, "\\CLK_POLARITY") != 1:
                return "falling-edge memory port"
            return None
        return "not a flip-flop or memory port the conversion supports"

    # --------------------------------------------------------------------------
    # Changes
    # --------------------------------------------------------------------------

    def apply(self, plan, max_fanout, totals):
        module = plan["module"]
        nets = plan["nets"]
        parents = plan["parents"]
        gates = sorted(plan["gates"].values(), key=lambda gate: gate.name.str())
        copies = self.plan_copies(plan, gates, max_fanout, totals) if max_fanout else None
        enable_of = {}

        def root_clock(gate):
            while gate.name.str() in parents:
                gate = parents[gate.name.str()]
            return gate.connections()[ident("\\clock")]

        def gate_enable(gate, group=0):
            key = gate.name.str()
            leaf = copies["leaf"].get((key, group)) if copies else None
            suffix = "$copy%d" % group if leaf is not None else ""
            if key + suffix in enable_of:
                return enable_of[key + suffix]
            connections = gate.connections()
            local = module.Or(ident("$sb_gate_enable$" + key[1:] + suffix),
                              connections[ident("\\enable")] if leaf is None else leaf,
                              connections[ident("\\test_enable")])
            if key in parents:
                local = module.And(ident("$sb_gate_chain$" + key[1:] + suffix),
                                   local, gate_enable(parents[key]))
            enable_of[key + suffix] = local
            return local

        counts = {}
        for cell, gate in plan["loads"]:
            group = copies["group"].get(cell.name.str(), 0) if copies else 0
            enable = gate_enable(gate, group)
            cell_type = cell.type.str()
            if cell_type in ENABLED_TYPE:
                self.convert_register(module, cell, enable)
            elif cell_type in ("$memwr", "$memwr_v2"):
                cell.setPort(ident("\\EN"), self.gate_bits(
                    module, nets, cell, cell.connections()[ident("\\EN")], enable))
            elif cell_type in ("$memrd", "$memrd_v2") and param_int(cell, "\\CLK_ENABLE") == 1:
                connections = cell.connections()
                cell.setPort(ident("\\EN"), module.And(
                    ys.IdString("$sb_gate_memrd$" + cell.name.str()[1:]),
                    connections[ident("\\EN")], enable))
                reset = connections[ident("\\SRST")] if cell.hasPort(ident("\\SRST")) else None
                if reset is not None and not reset.is_fully_zero() and \
                        param_int(cell, "\\CE_OVER_SRST") == 0:
                    cell.setPort(ident("\\SRST"), module.And(
                        ys.IdString("$sb_gate_memsrst$" + cell.name.str()[1:]), reset, enable))
            cell.setPort(ident(CLOCK_PORT), root_clock(gate))
            counts[gate.name.str()] = counts.get(gate.name.str(), 0) + 1

        # Copies are made only now, so that a leaf register behind another gate
        # is copied together with its new clock enable.
        if copies:
            for register, offset, wire, gate, widest in copies["new"]:
                copy = module.addCell(ident("$sb_enable_copy$" + wire.name.str()[1:]), register)
                self.slice_bit(copy, offset)
                copy.setPort(ident("\\Q"), ys.SigSpec(wire))
                self.mark_leaf(copy, gate, widest)

        ys.log("Module %s:\n" % module.name.str())
        for gate in gates:
            key = gate.name.str()
            parent = parents[key].name.str() if key in parents else "-"
            groups = copies["groups"].get(key, "-") if copies else "-"
            ys.log("  %-48s loads %5d  groups %3s  parent %s\n"
                   % (key, counts.get(key, 0), groups, parent))
            module.remove(gate)

    # --------------------------------------------------------------------------
    # Enable replication
    # --------------------------------------------------------------------------

    def plan_copies(self, plan, gates, max_fanout, totals):
        module = plan["module"]
        nets = plan["nets"]
        registers = {}
        for cell in module.cells_.values():
            if cell.type.str() in ENABLED_TYPE:
                for offset, bit in enumerate(port_bits(cell, "\\Q")):
                    registers[nets.canon(bit)] = (cell, offset)

        loads_of = {}
        for cell, gate in plan["loads"]:
            loads_of.setdefault(gate.name.str(), []).append(cell)

        copies = {"group": {}, "groups": {}, "leaf": {}, "new": []}
        used = set()
        for gate in gates:
            key = gate.name.str()
            driver = registers.get(nets.canon(port_bits(gate, "\\enable")[0]))
            if driver is None:
                ys.log("  %s: enable is not driven by a flip-flop, not replicated\n" % key)
                continue
            register, offset = driver
            own = param_int(register, "\\WIDTH") == 1 and register.name.str() not in used

            # Groups in name order
            groups = [[]]
            weight = 0
            order = sorted(loads_of.get(key, []),
                           key=lambda cell: (hierarchy_key(cell), cell.name.str()))
            for cell in order:
                size = self.load_weight(cell, nets)
                if groups[-1] and weight + size > max_fanout:
                    groups.append([])
                    weight = 0
                groups[-1].append(cell)
                weight += size
                totals["widest"] = max(totals["widest"], size)
                totals["largest"] = max(totals["largest"], weight)

            # One single-bit leaf register per group. A single-bit original
            # serves the first group of the first gate that it drives.
            copies["groups"][key] = len(groups)
            totals["groups"] += len(groups)
            for index, group in enumerate(groups):
                for cell in group:
                    copies["group"][cell.name.str()] = index
                widest = max([self.load_weight(cell, nets) for cell in group] + [0])
                if index == 0 and own:
                    self.mark_leaf(register, key, widest)
                    continue
                wire = module.addWire(ident(self.copy_name(module, register, offset)), 1)
                copies["leaf"][(key, index)] = ys.SigSpec(wire)
                copies["new"].append((register, offset, wire, key, widest))
                totals["copies"] += 1
            used.add(register.name.str())
        return copies

    def load_weight(self, cell, nets):
        cell_type = cell.type.str()
        if cell_type in ENABLED_TYPE:
            return param_int(cell, "\\WIDTH")
        if cell_type in ("$memwr", "$memwr_v2"):
            return len(set(nets.canon(bit) for bit in port_bits(cell, "\\EN")))
        return 1 if param_int(cell, "\\CLK_ENABLE") == 1 else 0

    def copy_name(self, module, register, offset):
        base = register.getPort(ident("\\Q")).bits()[offset]
        stem = base.wire.name.str()
        if base.wire.width > 1:
            stem += "_%d" % base.offset
        index = 1
        while module.wire(ident("%s_copy%d" % (stem, index))) is not None:
            index += 1
        return "%s_copy%d" % (stem, index)

    def slice_bit(self, register, offset):
        for port in BIT_PORTS:
            if register.hasPort(ident(port)):
                register.setPort(ident(port), register.getPort(ident(port)).extract(offset, 1))
        for name in BIT_VALUES:
            if register.hasParam(ident(name)):
                register.setParam(ident(name), register.getParam(ident(name)).extract(offset, 1))
        register.setParam(ident("\\WIDTH"), ys.Const(1, 32))

    def mark_leaf(self, register, gate, widest):
        register.set_bool_attribute(ident("\\keep"))
        register.set_string_attribute(ident(COPY_ATTRIBUTE), gate[1:])
        register.set_string_attribute(ident(WIDEST_ATTRIBUTE), str(widest))

    def gate_bits(self, module, nets, cell, signal, enable):
        # One AND per distinct enable bit. A separate AND per data bit would make
        # memory_libmap see byte enables and split the memory across blocks.
        gated = {}
        result = ys.SigSpec()
        for index, bit in enumerate(signal.bits()):
            key = nets.canon(bit)
            if key not in gated:
                gated[key] = module.And(
                    ident("$sb_gate_memwr$%s$%d" % (cell.name.str()[1:], index)),
                    ys.SigSpec(bit, 1), enable)
            result.append(gated[key])
        return result

    def convert_register(self, module, cell, enable):
        cell_type = cell.type.str()
        connections = cell.connections()
        new_type = ENABLED_TYPE[cell_type]
        name = cell.name.str()[1:]

        if cell.hasPort(ident("\\EN")):
            own = connections[ident("\\EN")]
            if param_int(cell, "\\EN_POLARITY") != 1:
                own = module.Not(ident("$sb_gate_eninv$" + name), own)
            if cell_type == "$sdffe":
                # Reset overrides the enable here, so the reset must also pass the gate.
                reset = connections[ident("\\SRST")]
                if param_int(cell, "\\SRST_POLARITY") != 1:
                    reset = module.Not(ident("$sb_gate_srstinv$" + name), reset)
                own = module.Or(ident("$sb_gate_srsten$" + name), own, reset)
            enable = module.And(ident("$sb_gate_en$" + name), own, enable)

        cell.type = ident(new_type)
        cell.setPort(ident("\\EN"), enable)
        cell.setParam(ident("\\EN_POLARITY"), ys.Const(1, 1))


convert_gates = ConvertGates()
