# ==============================================================================
# unit_split.py            Yosys pass moving each unit into its own module
# ==============================================================================

import os
import re
import sys

from pyosys import libyosys as ys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import unit_utilization  # noqa: E402

KEYS = {unit: key for unit, _, key, _ in unit_utilization.UNITS}
TILE_OTHER = unit_utilization.unit_of("u_tile.")


def hierarchy_key(name):
    # Flattened names come as $flatten\a.\b.$x or \a.b.y, and the cells added
    # by the gate conversion as $sb_gate_en$<register> or $sb_enable_copy$<register>.
    name = re.sub(r"^\$sb_[a-z_]+\$", "", name)
    return re.sub(r"^\$?flatten", "", name).replace("\\", "")


class SplitUnits(ys.Pass):
    def __init__(self):
        super().__init__("sb_split_units", "mark every cell of the flat top with its unit")

    def help(self):
        ys.log("\n    sb_split_units\n\n")
        ys.log("Sets the submod attribute of every cell of the flat top module to the\n")
        ys.log("unit of its hierarchical name, else of its source file, else of the cells\n")
        ys.log("it connects to.\n")

    def output_unit(self, cell):
        # Registers of the tile top take the unit of the signal they drive, as
        # the prefixes give the configuration copies to the dispatcher.
        for port, signal in cell.connections().items():
            if not cell.output(port):
                continue
            for bit in signal.bits():
                if bit.wire is not None and bit.wire.name.str().startswith("\\"):
                    unit = unit_utilization.unit_of(hierarchy_key(bit.wire.name.str()))
                    if unit != TILE_OTHER:
                        return unit
        return None

    def execute(self, args, design):
        if len(args) != 1:
            ys.log_cmd_error("usage: sb_split_units\n")
        module = design.top_module()
        counts = {"name": 0, "source": 0, "connectivity": 0}
        cell_unit = {}
        for cell in module.cells_.values():
            name = cell.name.str()
            unit = unit_utilization.unit_of(hierarchy_key(name))
            method = "name"
            if unit == TILE_OTHER:
                unit = self.output_unit(cell) or unit
            if unit is None:
                try:
                    unit = unit_utilization.source_unit(cell.get_string_attribute(ys.IdString("\\src")))
                except KeyError as error:
                    ys.log_error("sb_split_units: %s\n" % error.args[0])
                method = "source"
                if unit == "shared":
                    unit = None
            if unit is not None:
                counts[method] += 1
            cell_unit[name] = unit

        # Cells renamed by alumacc, share or opt whose source is shared or
        # missing take the unit with the most cells among those driving their
        # inputs and loading their outputs
        alias = {}

        def canon(bit):
            key = (bit.wire.name.str(), bit.offset)
            while alias.get(key, key) != key:
                key = alias[key]
            return key

        for left, right in module.connections():
            for a, b in zip(left.bits(), right.bits()):
                if a.wire is not None and b.wire is not None and canon(a) != canon(b):
                    alias[canon(a)] = canon(b)
        drivers = {}
        loads = {}
        for cell in module.cells_.values():
            for port, signal in cell.connections().items():
                side = drivers if cell.output(port) else loads
                for bit in signal.bits():
                    if bit.wire is not None:
                        side.setdefault(canon(bit), set()).add(cell.name.str())

        def near(cell):
            result = set()
            for port, signal in cell.connections().items():
                side = loads if cell.output(port) else drivers
                for bit in signal.bits():
                    if bit.wire is not None:
                        result |= side.get(canon(bit), set())
            return result

        while True:
            found = {}
            for cell in module.cells_.values():
                name = cell.name.str()
                if cell_unit[name] is not None:
                    continue
                votes = {}
                for other in near(cell):
                    if cell_unit[other] is not None:
                        votes[cell_unit[other]] = votes.get(cell_unit[other], 0) + 1
                if votes:
                    found[name] = max(sorted(votes), key=votes.get)
            if not found:
                break
            cell_unit.update(found)
            counts["connectivity"] += len(found)

        unplaced = sorted(name for name, unit in cell_unit.items() if unit is None)
        if unplaced:
            ys.log_error("sb_split_units: %d cells have no unit, among them %s\n"
                         % (len(unplaced), ", ".join(unplaced[:10])))
        for name, unit in cell_unit.items():
            module.cell(ys.IdString(name)).set_string_attribute(ys.IdString("\\submod"), KEYS[unit])
        ys.log("sb_split_units: %d cells by name, %d by source, %d by connectivity\n"
               % (counts["name"], counts["source"], counts["connectivity"]))


split_units = SplitUnits()
