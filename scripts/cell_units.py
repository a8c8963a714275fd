#!/usr/bin/env python3
# ============================================================================
# cell_units.py    Cells and flops of a flat netlist by unit
# ============================================================================
"""Counts the cells and flops of a flat netlist by unit, and with
--registers the flops of each register and the cells that they take."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

from check_scan_shift import BUFFER, INVERTER, CheckError, read_netlist

STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|SL|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLOP = re.compile(r"^(DFF|SDF)")
TIE = re.compile(r"^TIE(HI|LO)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}

# Units of each level
# A level with glue keeps the cells of its own module in a row of its
# name. At the top every cell of its own module is one that synthesis
# added, so each must be a port tie or copy, or a buffer of a unit's net
# or of an input port.
TILE_UNITS = ["u_input", "u_setup", "u_stepper", "u_evaluators", "u_mask", "u_encoder", "u_packer"]

TOP_UNITS = ["u_input", "u_distributor", "u_return", "u_resets", "u_drainer",
             "u_drainer.reader[0].u_reader", "u_drainer.reader[1].u_reader",
             "u_drainer.u_issue", "u_drainer.u_stage", "u_drainer.u_slice",
             "u_drainer.u_control", "u_drainer.u_lists"] + [f"u_wbuf{tile}" for tile in range(8)]

# Synchronizers and test-mode selects are counted apart, wherever they sit
TOP_WRAPPERS = [(re.compile(r"^u_\w+_sync$"), "cell_sync"), (re.compile(r"^u_\w+_bypass$"), "cell_test_mux")]

LEVELS = {
    "bin_tile": {"units": TILE_UNITS, "wrappers": [], "glue": True},
    "bin_top": {"units": TOP_UNITS, "wrappers": TOP_WRAPPERS, "glue": False},
}


class UnitError(Exception):
    """A cell that no unit of its level takes."""


def ports_of(path, direction):
    text = Path(path).read_text(encoding="utf-8", errors="replace")
    ports = set()
    for match in re.finditer(r"^\s*" + direction + r"\s+(?:\[\s*\d+\s*:\s*\d+\s*\]\s*)?([^;]+);", text, re.M):
        ports.update(name.strip() for name in match.group(1).split(","))
    return ports


def path_of(name):
    """Instance path of a flat cell name, without the cell's own name."""
    parts = name.lstrip("\\").split(".")
    return parts[:-1], parts[-1]


def register_of(name, unit):
    """Register of a flop, named from inside its unit without bit indices."""
    parts, last = path_of(name)
    inside = unit.split(".")
    if parts[:len(inside)] == inside:
        parts = parts[len(inside):]
    elif parts:
        parts = parts[-1:]
    parts = [re.sub(r"\[\d+\]", "", part) for part in parts]
    return ".".join(parts + [re.sub(r"\[\d+\]", "", re.sub(r"\$.*", "", last))])


class Placer:
    def __init__(self, module, rules, ports, inputs):
        self.module = module
        self.rules = rules
        self.ports = ports
        self.inputs = inputs
        self.driver = {}
        self.loads = defaultdict(list)
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                for bit in bits:
                    if pin in OUTPUT_PINS and STANDARD_CELL.search(instance.master):
                        self.driver[bit] = instance
                    else:
                        self.loads[bit].append((instance, pin))

    def unit_of_path(self, parts, wrappers=True):
        if wrappers:
            for part in parts:
                for pattern, row in self.rules["wrappers"]:
                    if pattern.match(part):
                        return row
        joined = ".".join(parts)
        best = None
        for unit in self.rules["units"]:
            if joined == unit or joined.startswith(unit + "."):
                if best is None or len(unit) > len(best):
                    best = unit
        return best

    def place(self, instance, wrappers=True, seen=()):
        parts, last = path_of(instance.name)
        if parts:
            unit = self.unit_of_path(parts, wrappers)
            if unit is None:
                raise UnitError(f"cell {'.'.join(parts + [last])} ({instance.master}) "
                                f"has no unit in {self.module.name}")
            return unit
        if self.rules["glue"]:
            return self.module.name
        return self.place_added(instance, seen)

    def place_added(self, instance, seen):
        name = instance.name.lstrip("\\")
        outputs = [bit for pin, bits in instance.pins.items() if pin in OUTPUT_PINS for bit in bits]
        if TIE.match(instance.master):
            return self.module.name
        if BUFFER.match(instance.master) or INVERTER.match(instance.master):
            if outputs and all(bit.split("[")[0] in self.ports for bit in outputs):
                return self.module.name
            driven_by = instance.pins.get("A", [None])[0]
            if driven_by is not None and driven_by.split("[")[0] in self.inputs:
                return self.module.name
            source = self.driver.get(driven_by)
            if source is not None and source is not instance and id(source) not in seen:
                if TIE.match(source.master):
                    return self.module.name
                return self.place(source, wrappers=False, seen=seen + (id(instance),))
        raise UnitError(f"cell {name} ({instance.master}) at the level of {self.module.name} "
                        f"is neither a port tie or copy nor a buffer of a unit's net")


def count(netlist):
    modules = read_netlist([netlist])
    if len(modules) != 1:
        raise CheckError(f"{netlist} holds {len(modules)} modules, a flat netlist holds one")
    module = next(iter(modules.values()))
    rules = LEVELS.get(module.name)
    if rules is None:
        raise UnitError(f"no unit table for module {module.name}")

    placer = Placer(module, rules, ports_of(netlist, "output"), ports_of(netlist, "input"))
    units = defaultdict(lambda: [0, 0])
    registers = defaultdict(lambda: [0, 0])
    register_of_flop = {}
    unit_of_cell = {}
    macros = 0
    for instance in module.instances:
        if PHYSICAL.match(instance.master):
            continue
        if not STANDARD_CELL.search(instance.master):
            macros += 1
            continue
        unit = placer.place(instance)
        unit_of_cell[id(instance)] = unit
        units[unit][0] += 1
        if FLOP.match(instance.master):
            units[unit][1] += 1
            key = (unit, register_of(instance.name, unit))
            registers[key][0] += 1
            registers[key][1] += 1
            register_of_flop[id(instance)] = key

    # An inverter or buffer on a flop's output is counted with its register,
    # and so is logic whose every load, within the unit, is that register
    owner = {}
    for instance in module.instances:
        if not (INVERTER.match(instance.master) or BUFFER.match(instance.master)):
            continue
        source = placer.driver.get(instance.pins.get("A", [None])[0])
        if source is not None and id(source) in register_of_flop:
            key = register_of_flop[id(source)]
            if unit_of_cell.get(id(instance)) == key[0]:
                owner[id(instance)] = key

    outside = ("", "")
    sinks = {}

    def sinks_of(instance):
        known = sinks.get(id(instance))
        if known is not None:
            return known
        sinks[id(instance)] = {outside}
        found = set()
        for pin, bits in instance.pins.items():
            if pin not in OUTPUT_PINS:
                continue
            for bit in bits:
                loads = placer.loads.get(bit, [])
                if not loads or bit.split("[")[0] in placer.ports:
                    found.add(outside)
                for load, _ in loads:
                    if unit_of_cell.get(id(load)) != unit_of_cell[id(instance)]:
                        found.add(outside)
                    elif id(load) in register_of_flop:
                        found.add(register_of_flop[id(load)])
                    elif id(load) in owner:
                        found.add(owner[id(load)])
                    else:
                        found |= sinks_of(load)
        sinks[id(instance)] = found
        return found

    sys.setrecursionlimit(max(sys.getrecursionlimit(), 20000))
    for instance in module.instances:
        if id(instance) not in unit_of_cell or id(instance) in register_of_flop or id(instance) in owner:
            continue
        found = sinks_of(instance)
        if len(found) == 1 and outside not in found:
            owner[id(instance)] = next(iter(found))
    for key in owner.values():
        registers[key][1] += 1
    return units, registers, macros


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--registers", action="store_true",
                        help="also list the flops of each register and the cells they take")
    args = parser.parse_args()

    try:
        units, registers, macros = count(args.netlist)
    except (OSError, CheckError, UnitError) as error:
        print(f"cell_units: FAIL {error}", file=sys.stderr)
        return 1
    if not units:
        print(f"cell_units: FAIL no cell found in {args.netlist}", file=sys.stderr)
        return 1

    width = max(16, max(len(unit) for unit in units) + 1)
    print(f"{'Unit':<{width}} {'Cells':>8} {'Flops':>8}")
    for unit in sorted(units):
        cells, flops = units[unit]
        print(f"{unit:<{width}} {cells:>8} {flops:>8}")
    total_cells = sum(cells for cells, _ in units.values())
    total_flops = sum(flops for _, flops in units.values())
    print(f"{'total':<{width}} {total_cells:>8} {total_flops:>8}")
    if macros:
        print(f"{'macros':<{width}} {macros:>8}")

    if args.registers:
        name_width = max([16] + [len(name) + 1 for _, name in registers])
        print()
        print(f"{'Unit':<{width}} {'Register':<{name_width}} {'Flops':>8} {'Cells':>8}")
        for unit in sorted(units):
            rows = sorted(((key[1], value) for key, value in registers.items() if key[0] == unit),
                          key=lambda row: (-row[1][0], row[0]))
            for name, (flops, cells) in rows:
                print(f"{unit:<{width}} {name:<{name_width}} {flops:>8} {cells:>8}")
            logic = units[unit][0] - sum(cells for _, (_, cells) in rows)
            print(f"{unit:<{width}} {'(logic)':<{name_width}} {0:>8} {logic:>8}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
