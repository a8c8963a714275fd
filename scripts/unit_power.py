#!/usr/bin/env python3
# ============================================================================
# unit_power.py    Power of a block by unit and by class
# ============================================================================
"""Sums the sign-off's per-instance power of a routed tile or top by unit
and by class, checks the sums against the sign-off's own figures, and gives
each unit's area and power density."""

import argparse
import json
import math
import re
import sys
import tomllib
from collections import defaultdict

from cell_units import LEVELS

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLOCK_TREE = "clock tree"
FILL = "fill/tap"
SPARES = "spare cells"
SPARE = re.compile(r"^spare_\w+_\d+_[a-z0-9]+_\d+$")
OWN = {"bin_tile": "tile level", "bin_top": "top level"}
SHARED = "several units"

# ASAP7 flops and latches, the cells that all_registers gives
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
GATE = re.compile(r"^ICG")
VT = re.compile(r"_ASAP7_75t_(SL|L|R)$")
VT_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}

CLASSES = ["clock", "reg_internal", "reg_output", "combinational", "leakage", "macro"]

# Sign-off figures and the classes that make them up. The leakage of the
# clock network and the macros' own rows is counted in their classes.
FIGURES = [
    ("power_mw", "every class"),
    ("clock_power_mw", "clock network"),
    ("sequential_power_mw", "register internal, output and leakage"),
    ("combinational_power_mw", "combinational and its leakage"),
    ("macro_power_mw", "macros"),
    ("leakage_power_mw", "leakage, with that of the clock network and the macros' rows"),
    ("internal_power_mw", "internal column of the table"),
    ("switching_power_mw", "switching column of the table"),
]

# In mW. Rounding over the rows of a table stays below 1e-8 mW.
TOLERANCE_MW = 1e-6


class UnitError(Exception):
    """An input that cannot be read, an instance without a unit, or sums
    that differ from the sign-off's."""


# ============================================================================
# Inputs
# ============================================================================

def read_power(path):
    """Instances as name -> (cell, internal, switching, leakage, total) in W."""
    rows = {}
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            header = handle.readline().rstrip("\r\n")
            if header.split("\t") != HEADER:
                raise UnitError(f"{path}:1: header is '{header}', not '{' '.join(HEADER)}'")
            for number, line in enumerate(handle, 2):
                fields = line.rstrip("\r\n").split("\t")
                try:
                    if len(fields) != 6 or not line.endswith("\n") or not fields[0] or not fields[1]:
                        raise ValueError
                    values = [float(value) for value in fields[2:]]
                    if not all(math.isfinite(value) and value >= 0 for value in values):
                        raise ValueError
                except ValueError:
                    raise UnitError(f"{path}:{number}: cannot read '{line.strip()[:100]}'") from None
                if fields[0] in rows:
                    raise UnitError(f"{path}:{number}: {fields[0]} is listed twice")
                rows[fields[0]] = (fields[1], *values)
    except OSError as error:
        raise UnitError(f"cannot read {path}: {error}") from error
    if not rows:
        raise UnitError(f"{path} holds no instances")
    return rows


def read_figures(path, names):
    """The named figures of a sign-off report, in mW."""
    try:
        with open(path, encoding="utf-8") as handle:
            figures = json.load(handle)["figures"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise UnitError(f"cannot read the figures of {path}: {error}") from error
    missing = [name for name in names if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise UnitError(f"{path} has no figure {', '.join(missing)}; did its power check run?")
    return {name: float(figures[name]) for name in names}


def read_macro_power(limits, blocks):
    """Power in mW that the sign-off adds to each copy of a macro: power.macro_mw
    of its limits, and the power of a hardened block's own run."""
    added = {}
    if limits:
        try:
            with open(limits, "rb") as handle:
                table = tomllib.load(handle).get("power", {}).get("macro_mw", {})
        except (OSError, tomllib.TOMLDecodeError) as error:
            raise UnitError(f"cannot read {limits}: {error}") from error
        for cell, milliwatts in table.items():
            if not isinstance(milliwatts, (int, float)):
                raise UnitError(f"{limits}: power.macro_mw.{cell} is not a number")
            added[cell] = (float(milliwatts), f"power.macro_mw of {limits}")
    for cell, report in blocks:
        added[cell] = (read_figures(report, ["power_mw"])["power_mw"], f"power_mw of {report}")
    return added


def read_lefs(paths):
    """Cells as name -> (class, width, height, {pin: direction})."""
    cells = {}
    for path in paths:
        try:
            with open(path, encoding="utf-8", errors="replace") as handle:
                macro = pin = None
                for line in handle:
                    words = line.split()
                    if not words:
                        continue
                    if words[0] == "MACRO":
                        macro, pin = words[1], None
                        cells[macro] = ["", 0.0, 0.0, {}]
                    elif macro is None:
                        continue
                    elif words[0] == "CLASS" and pin is None:
                        cells[macro][0] = " ".join(words[1:]).rstrip(" ;")
                    elif words[0] == "SIZE":
                        cells[macro][1], cells[macro][2] = float(words[1]), float(words[3])
                    elif words[0] == "PIN":
                        pin = words[1]
                    elif words[0] == "DIRECTION" and pin:
                        cells[macro][3][pin] = words[1]
                    elif words[0] == "END" and len(words) > 1 and words[1] in (pin, macro):
                        if words[1] == macro:
                            macro = None
                        pin = None
        except OSError as error:
            raise UnitError(f"cannot read {path}: {error}") from error
    return cells


COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path):
    """Design, units per um, die outline, regions, placed components and net pins."""
    layout = {"design": None, "dbu": None, "die": None, "regions": {}, "components": {}, "nets": {}}
    section = None
    net = None
    ended = set()
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "DESIGN" and len(words) > 1:
                        layout["design"] = words[1]
                    elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        layout["dbu"] = int(words[3])
                    elif words[0] == "DIEAREA":
                        values = [int(value) for value in re.findall(r"-?\d+", line)]
                        layout["die"] = list(zip(values[0::2], values[1::2]))
                    elif words[0] in ("REGIONS", "COMPONENTS", "NETS"):
                        section = words[0]
                    continue
                if words[:2] == ["END", section]:
                    ended.add(section)
                    section = net = None
                    continue
                if section == "REGIONS" and words[0] == "-":
                    layout["regions"][words[1]] = [int(value) for value in re.findall(r"-?\d+", line)[:4]]
                elif section == "COMPONENTS" and words[0] == "-":
                    match = COMPONENT.match(line)
                    if not match:
                        raise UnitError(f"{path}:{number}: component not placed: '{line.strip()[:100]}'")
                    name = match.group(1).replace("\\", "")
                    layout["components"][name] = (match.group(2), int(match.group(4)), int(match.group(5)))
                elif section == "NETS":
                    if words[0] == "-":
                        net = words[1].replace("\\", "")
                        layout["nets"][net] = []
                    if net is not None:
                        pins, routed, _ = line.partition("+")
                        for instance, pin in CONNECTION.findall(pins):
                            layout["nets"][net].append((instance.replace("\\", ""), pin))
                        if routed:
                            net = None
    except OSError as error:
        raise UnitError(f"cannot read {path}: {error}") from error
    if layout["dbu"] is None or not layout["die"] or len(layout["die"]) < 2:
        raise UnitError(f"{path} has no UNITS or DIEAREA line")
    for section in ("COMPONENTS", "NETS"):
        if section not in ended:
            raise UnitError(f"{path} ends before END {section}")
    return layout


INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def read_synthesized(path):
    """Names of the cells that synthesis made."""
    names = set()
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            for line in handle:
                match = INSTANCE.match(line)
                if match and match.group(1) not in KEYWORDS:
                    names.add(match.group(2).lstrip("\\"))
    except OSError as error:
        raise UnitError(f"cannot read {path}: {error}") from error
    if not names:
        raise UnitError(f"{path} holds no cells")
    return names


# ============================================================================
# Units
# ============================================================================

class Netlist:
    """Drivers and loads of each net, the pins of each instance, and the
    block's ports."""

    def __init__(self, layout, cells):
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = defaultdict(list)
        self.outputs = defaultdict(list)
        self.pins = defaultdict(dict)
        self.ports = set()
        components = layout["components"]
        for net, pins in layout["nets"].items():
            for instance, pin in pins:
                if instance == "PIN":
                    self.ports.add(net)
                    continue
                if instance not in components:
                    raise UnitError(f"net {net} names {instance}, which is not a component")
                direction = cells[components[instance][0]][3].get(pin)
                if direction is None:
                    raise UnitError(f"net {net}: cell {components[instance][0]} has no pin {pin}")
                self.pins[instance][pin] = net
                if direction == "OUTPUT":
                    self.driver[net] = instance
                    self.outputs[instance].append(net)
                else:
                    self.loads[net].append((instance, pin))
                    self.inputs[instance].append(net)


def clock_tree(netlist, components, clocks, passing):
    """Buffers, inverters and gates reached from the clock ports, each as
    'free' (no gate before it), 'gate' or 'gated' (behind a gate)."""
    tree = {}
    pending = [(net, False) for net in clocks if net in netlist.ports]
    missing = set(clocks) - {net for net, _ in pending}
    if missing:
        raise UnitError(f"no clock port {', '.join(sorted(missing))}")
    while pending:
        net, gated = pending.pop()
        for instance, _ in netlist.loads[net]:
            master = components[instance][0]
            if instance in tree or not passing.match(master):
                continue
            if GATE.match(master):
                tree[instance] = "gate"
            else:
                tree[instance] = "gated" if gated else "free"
            pending.extend((out, gated or tree[instance] == "gate") for out in netlist.outputs[instance])
    return tree


def unit_of_path(name, units):
    """Longest listed unit that holds a hierarchical name, else its first level."""
    best = None
    for unit in units:
        if name.startswith(unit + ".") and (best is None or len(unit) > len(best)):
            best = unit
    return best or name.split(".", 1)[0]


def trace(netlist, start, owned, walls, upstream):
    """Units of the nearest own cells before or after an inserted cell, and
    whether a port or a macro was met on the way."""
    found = set()
    ported = walled = False
    seen = {start}
    pending = [start]
    while pending:
        instance = pending.pop()
        if upstream:
            nets = netlist.inputs[instance]
            neighbours = [netlist.driver[net] for net in nets if net in netlist.driver]
        else:
            nets = netlist.outputs[instance]
            neighbours = [load for net in nets for load, _ in netlist.loads[net]]
        ported |= any(net in netlist.ports for net in nets)
        for neighbour in neighbours:
            if neighbour in seen:
                continue
            seen.add(neighbour)
            if neighbour in walls:
                walled = True
                if walls[neighbour]:
                    found.add(walls[neighbour])
            elif neighbour in owned:
                found.add(owned[neighbour])
            else:
                pending.append(neighbour)
    return found, ported, walled


def assign_units(layout, cells, synthesized, netlist, tree, own):
    """Unit of every instance, or the list of those without one."""
    components = layout["components"]
    listed = LEVELS.get(layout["design"], {"units": []})["units"]

    units = {}
    owned = {}
    walls = {}
    for name, (master, _, _) in components.items():
        kind = cells[master][0]
        if kind.startswith("BLOCK"):
            units[name] = master
            walls[name] = unit_of_path(name, listed) if "." in name else None
        elif kind.startswith("CORE SPACER") or kind.startswith("CORE WELLTAP") or kind.startswith("ENDCAP"):
            units[name] = FILL
        elif name in tree:
            units[name] = CLOCK_TREE
        elif SPARE.match(name):
            units[name] = SPARES
        elif name in synthesized:
            units[name] = owned[name] = unit_of_path(name, listed) if "." in name else own

    # Inserted cells go with the logic that drives them. A cell that logic
    # of several units drives goes with the unit it feeds. Cells that stand
    # between ports or macros and no unit, or that buffer a port for several
    # units, are the block's own.
    lost = []
    for name in components:
        if name in units:
            continue
        before, from_port, from_macro = trace(netlist, name, owned, walls, True)
        after, to_port, to_macro = trace(netlist, name, owned, walls, False)
        if len(before) == 1:
            units[name] = next(iter(before))
        elif len(after) == 1:
            units[name] = next(iter(after))
        elif len(before & after) == 1:
            units[name] = next(iter(before & after))
        elif not before and (from_port or from_macro or ((to_port or to_macro) and not after)):
            units[name] = own
        else:
            lost.append(f"{name} ({components[name][0]}): drivers {sorted(before) or 'none'}, "
                        f"loads {sorted(after) or 'none'}")
    return units, lost


# ============================================================================
# Classes
# ============================================================================

def classify(power, cells, tree, added):
    """Each instance's power split by class, in W."""
    split = {}
    for name, (master, internal, switching, leakage, total) in power.items():
        row = dict.fromkeys(CLASSES, 0.0)
        if cells[master][0].startswith("BLOCK"):
            row["macro"] = total + added.get(master, (0.0, ""))[0] / 1e3
        elif name in tree:
            row["clock"] = total
        elif REGISTER.match(master):
            row["reg_internal"] = internal
            row["reg_output"] = switching
            row["leakage"] = leakage
        else:
            row["combinational"] = internal + switching
            row["leakage"] = leakage
        split[name] = row
    return split


def check_figures(power, cells, tree, split, figures):
    """Sums of the classes against the sign-off's figures, as report lines,
    or an error naming every figure that differs."""
    sums = {key: sum(row[key] for row in split.values()) * 1e3 for key in CLASSES}
    registers = [name for name, values in power.items() if name not in tree and REGISTER.match(values[0])]
    macros = [name for name, values in power.items() if cells[values[0]][0].startswith("BLOCK")]
    clock_leakage = sum(power[name][3] for name in tree) * 1e3
    register_leakage = sum(power[name][3] for name in registers) * 1e3
    macro_leakage = sum(power[name][3] for name in macros) * 1e3
    here = {
        "power_mw": sum(sums.values()),
        "clock_power_mw": sums["clock"],
        "sequential_power_mw": sums["reg_internal"] + sums["reg_output"] + register_leakage,
        "combinational_power_mw": sums["combinational"] + sums["leakage"] - register_leakage,
        "macro_power_mw": sums["macro"],
        "leakage_power_mw": sums["leakage"] + clock_leakage + macro_leakage,
        "internal_power_mw": sum(values[1] for values in power.values()) * 1e3,
        "switching_power_mw": sum(values[2] for values in power.values()) * 1e3,
    }
    lines = [f"{'Figure':<24} {'Sign-off':>10} {'Classes':>10} {'Difference':>11}  Made of"]
    wrong = []
    for name, parts in FIGURES:
        difference = here[name] - figures[name]
        lines.append(f"{name:<24} {figures[name]:>10.4f} {here[name]:>10.4f} {difference:>11.2e}  {parts}")
        if abs(difference) > TOLERANCE_MW:
            wrong.append(f"{name}: the sign-off gives {figures[name]:.4f} mW, the classes {here[name]:.4f} mW")
    if wrong:
        raise UnitError("sums differ from the sign-off's figures: " + "; ".join(wrong))
    return lines


# ============================================================================
# Report
# ============================================================================

def die_outline(layout):
    """Bounding box and area of the die in um."""
    dbu = layout["dbu"]
    points = [(x / dbu, y / dbu) for x, y in layout["die"]]
    if len(points) == 2:
        (left, bottom), (right, top) = points
        return [left, bottom, right, top], (right - left) * (top - bottom)
    area = abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))) / 2
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return [min(xs), min(ys), max(xs), max(ys)], area


def box_area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def inside(box, region):
    centre_x = (box[0] + box[2]) / 2
    centre_y = (box[1] + box[3]) / 2
    return region[0] <= centre_x < region[2] and region[1] <= centre_y < region[3]


def milliwatts(value, width=8):
    return f"{value * 1e3:>{width}.4f}"


def class_table(power, units, split, macros, width):
    """Power by unit and class."""
    totals = defaultdict(lambda: dict.fromkeys(CLASSES, 0.0))
    counts = defaultdict(int)
    for name in power:
        counts[units[name]] += 1
        for key in CLASSES:
            totals[units[name]][key] += split[name][key]
    own_total = sum(sum(row.values()) for unit, row in totals.items() if unit not in macros)
    block = sum(sum(row.values()) for row in totals.values())

    lines = [f"{'Unit':<{width}} {'Cells':>7} {'Clock':>8} {'Register':>8} {'Register':>8} {'Combin.':>8} "
             f"{'Leakage':>8} {'Macro':>8} {'Total':>8} {'Own':>6} {'Block':>6}",
             f"{'':<{width}} {'':>7} {'mW':>8} {'int. mW':>8} {'out. mW':>8} {'mW':>8} {'mW':>8} {'mW':>8} "
             f"{'mW':>8} {'%':>6} {'%':>6}"]
    order = sorted((unit for unit in totals if unit not in macros), key=lambda key: -sum(totals[key].values()))
    order += sorted((unit for unit in totals if unit in macros), key=lambda key: -sum(totals[key].values()))
    for unit in order:
        row = totals[unit]
        total = sum(row.values())
        share = f"{100 * total / own_total:>6.1f}" if unit not in macros and own_total else f"{'--':>6}"
        lines.append(f"{unit:<{width}} {counts[unit]:>7} " + " ".join(milliwatts(row[key]) for key in CLASSES)
                     + f" {milliwatts(total)} {share} {100 * total / block:>6.1f}")
    if macros:
        own = {key: sum(row[key] for unit, row in totals.items() if unit not in macros) for key in CLASSES}
        lines.append(f"{'own cells':<{width}} {sum(c for u, c in counts.items() if u not in macros):>7} "
                     + " ".join(milliwatts(own[key]) for key in CLASSES)
                     + f" {milliwatts(own_total)} {100.0:>6.1f} {100 * own_total / block:>6.1f}")
    whole = {key: sum(row[key] for row in totals.values()) for key in CLASSES}
    lines.append(f"{'block':<{width}} {len(power):>7} " + " ".join(milliwatts(whole[key]) for key in CLASSES)
                 + f" {milliwatts(block)} {'':>6} {100.0:>6.1f}")
    return lines


def clock_sinks(netlist, tree, units):
    """Clock pins outside the tree that each clock cell reaches, counted by unit."""
    sinks = {}

    def reach(instance):
        if instance in sinks:
            return sinks[instance]
        sinks[instance] = defaultdict(int)
        found = defaultdict(int)
        for net in netlist.outputs[instance]:
            for load, _ in netlist.loads[net]:
                if load in tree:
                    for unit, count in reach(load).items():
                        found[unit] += count
                else:
                    found[units[load]] += 1
        sinks[instance] = found
        return found

    for instance in tree:
        reach(instance)
    return sinks


def clock_of_register(netlist, tree, name):
    """'free' or 'gated' by the tree cell that drives a register's clock pin."""
    net = netlist.pins[name].get("CLK")
    if net is None:
        return "none"
    driver = netlist.driver.get(net)
    if driver is None:
        return "free" if net in netlist.ports else "none"
    part = tree.get(driver)
    if part is None:
        return "none"
    return "free" if part == "free" else "gated"


def clock_table(power, netlist, tree, units, width):
    """Clock network by part and by the unit that it clocks, and the
    registers of each unit by the part that clocks them."""
    sinks = clock_sinks(netlist, tree, units)
    parts = ("free", "gate", "gated")
    terms = {part: [0, 0.0, 0.0, 0.0, 0.0] for part in parts}
    network = defaultdict(lambda: dict.fromkeys(parts, 0.0))
    pins = defaultdict(int)
    gates = defaultdict(int)
    for name, part in tree.items():
        terms[part][0] += 1
        for index in range(1, 5):
            terms[part][index] += power[name][index]
        reached = sinks[name]
        count = sum(reached.values())
        for unit, share in reached.items():
            network[unit][part] += power[name][4] * share / count
        if part == "gate" and len(reached) == 1:
            gates[next(iter(reached))] += 1
        for net in netlist.outputs[name]:
            for load, _ in netlist.loads[net]:
                if load not in tree:
                    pins[units[load]] += 1

    flops = defaultdict(lambda: {key: [0, 0.0] for key in ("free", "gated", "none", "quiet")})
    for name, (master, internal, switching, _, _) in power.items():
        if name in tree or not REGISTER.match(master):
            continue
        row = flops[units[name]]
        part = clock_of_register(netlist, tree, name)
        row[part][0] += 1
        row[part][1] += internal
        if switching == 0.0:
            row["quiet"][0] += 1
            row["quiet"][1] += internal

    names = {"free": "ungated", "gate": "clock gates", "gated": "behind gates"}
    lines = [f"{'Part':<14} {'Cells':>7} {'Internal':>9} {'Switching':>9} {'Leakage':>8} {'Total':>8}",
             f"{'':<14} {'':>7} {'mW':>9} {'mW':>9} {'mW':>8} {'mW':>8}"]
    for part in parts:
        count, internal, switching, leakage, total = terms[part]
        lines.append(f"{names[part]:<14} {count:>7} {milliwatts(internal, 9)} {milliwatts(switching, 9)} "
                     f"{milliwatts(leakage)} {milliwatts(total)}")

    lines += ["", f"{'Unit clocked':<{width}} {'Clock':>6} {'Ungated':>8} {'Gates':>6} {'Gates':>8} {'Behind':>8} "
                  f"{'Clock':>8} {'Flops':>7} {'Reg.int.':>8} {'Flops':>7} {'Reg.int.':>8} {'Quiet':>7} {'Reg.int.':>8}",
              f"{'':<{width}} {'pins':>6} {'mW':>8} {'':>6} {'mW':>8} {'gates mW':>8} "
              f"{'mW':>8} {'ungated':>7} {'mW':>8} {'gated':>7} {'mW':>8} {'flops':>7} {'mW':>8}"]
    empty = {key: [0, 0.0] for key in ("free", "gated", "none", "quiet")}
    order = sorted(set(network) | set(flops), key=lambda key: -sum(network[key].values()) if key in network else 0.0)
    for unit in order:
        clock = network[unit] if unit in network else dict.fromkeys(parts, 0.0)
        row = flops[unit] if unit in flops else empty
        lines.append(f"{unit:<{width}} {pins.get(unit, 0):>6} {milliwatts(clock['free'])} {gates.get(unit, 0):>6} "
                     f"{milliwatts(clock['gate'])} {milliwatts(clock['gated'])} {milliwatts(sum(clock.values()))} "
                     f"{row['free'][0]:>7} {milliwatts(row['free'][1])} {row['gated'][0]:>7} "
                     f"{milliwatts(row['gated'][1])} {row['quiet'][0]:>7} {milliwatts(row['quiet'][1])}")
    totals = [sum(row[key][index] for row in flops.values()) for key in ("free", "gated", "quiet") for index in (0, 1)]
    lines.append(f"{'block':<{width}} {sum(pins.values()):>6} {milliwatts(terms['free'][4])} {terms['gate'][0]:>6} "
                 f"{milliwatts(terms['gate'][4])} {milliwatts(terms['gated'][4])} "
                 f"{milliwatts(sum(term[4] for term in terms.values()))} {totals[0]:>7} {milliwatts(totals[1])} "
                 f"{totals[2]:>7} {milliwatts(totals[3])} {totals[4]:>7} {milliwatts(totals[5])}")
    unclocked = sum(row["none"][0] for row in flops.values())
    if unclocked:
        lines.append(f"{unclocked} registers take no clock from the tree.")
    return lines


def vt_table(power, cells, units, tree):
    """Cells, leakage and power of the standard cells by threshold voltage."""
    rows = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    for name, (master, _, _, leakage, total) in power.items():
        match = VT.search(master)
        if not match or units[name] == FILL:
            continue
        row = rows[VT_NAMES[match.group(1)]]
        row[0] += 1
        row[1] += leakage
        row[2 if name in tree else 3 if REGISTER.match(master) else 4] += leakage
        row[5] += total
    leakage = sum(row[1] for row in rows.values())
    lines = [f"{'Vt':<6} {'Cells':>7} {'Leakage':>8} {'Share':>6} {'Clock':>8} {'Register':>8} {'Other':>8} {'Total':>8}",
             f"{'':<6} {'':>7} {'mW':>8} {'%':>6} {'mW':>8} {'mW':>8} {'mW':>8} {'mW':>8}"]
    for vt in ("SLVT", "LVT", "RVT"):
        if vt in rows:
            row = rows[vt]
            lines.append(f"{vt:<6} {row[0]:>7} {milliwatts(row[1])} {100 * row[1] / leakage if leakage else 0:>6.1f} "
                         f"{milliwatts(row[2])} {milliwatts(row[3])} {milliwatts(row[4])} {milliwatts(row[5])}")
    return lines


def macro_table(power, units, macros, added):
    lines = [f"{'Macro':<20} {'Copies':>6} {'Table':>8} {'Added':>8} {'Total':>8}  Added from",
             f"{'':<20} {'':>6} {'mW':>8} {'mW each':>8} {'mW':>8}"]
    for master in sorted(macros):
        copies = [name for name in power if units[name] == master]
        table = sum(power[name][4] for name in copies)
        each, source = added.get(master, (0.0, "nothing"))
        lines.append(f"{master:<20} {len(copies):>6} {milliwatts(table)} {each:>8.4f} "
                     f"{milliwatts(table + each * len(copies) / 1e3)}  {source}")
    return lines


def density_table(power, layout, cells, units, split, macros, args, width):
    """Area and density by unit, regions of the floorplan and densest squares."""
    dbu = layout["dbu"]
    die, die_area = die_outline(layout)
    step = args.square
    columns = int(math.ceil((die[2] - die[0]) / step))
    rows = int(math.ceil((die[3] - die[1]) / step))
    total_of = {name: sum(split[name].values()) for name in power}

    boxes = {}
    squares = {}
    for name, (master, x, y) in layout["components"].items():
        width_um, height = cells[master][1], cells[master][2]
        boxes[name] = (x / dbu, y / dbu, x / dbu + width_um, y / dbu + height)
        column = min(columns - 1, max(0, int((x / dbu + width_um / 2 - die[0]) / step)))
        row = min(rows - 1, max(0, int((y / dbu + height / 2 - die[1]) / step)))
        squares[name] = (column, row)

    # Each square of the grid belongs to the unit with the most cell area in it
    totals = defaultdict(lambda: [0, 0.0, 0.0])
    square_area = defaultdict(lambda: defaultdict(float))
    square_power = defaultdict(lambda: defaultdict(float))
    for name in power:
        unit = units[name]
        totals[unit][0] += 1
        totals[unit][1] += total_of[name]
        totals[unit][2] += box_area(boxes[name])
        if unit in macros:
            continue
        square_power[squares[name]][unit] += total_of[name]
        if unit not in (FILL, CLOCK_TREE, SPARES):
            square_area[squares[name]][unit] += box_area(boxes[name])
    owner = {square: max(areas, key=areas.get) for square, areas in square_area.items()}
    block = sum(row[1] for row in totals.values())

    lines = [f"{'Unit':<{width}} {'Cells':>7} {'Total':>8} {'Cell area':>10} {'Density':>8} {'Region':>8} "
             f"{'In region':>9} {'Clock':>7} {'Density':>8}",
             f"{'':<{width}} {'':>7} {'mW':>8} {'um2':>10} {'mW/mm2':>8} {'um2':>8} {'mW':>9} {'mW':>7} {'mW/mm2':>8}"]
    for unit in sorted(totals, key=lambda key: (key in macros, -totals[key][1])):
        count, total, area = totals[unit]
        held = [square for square, name in owner.items() if name == unit]
        region_area = len(held) * step * step
        region_power = sum(sum(square_power[square].values()) for square in held)
        region_clock = sum(square_power[square][CLOCK_TREE] for square in held)
        density = f"{total * 1e3 / (area * 1e-6):>8.0f}" if area else f"{'--':>8}"
        if held:
            region = (f"{region_area:>8.1f} {region_power * 1e3:>9.3f} {region_clock * 1e3:>7.3f} "
                      f"{region_power * 1e3 / (region_area * 1e-6):>8.0f}")
        else:
            region = f"{'--':>8} {'--':>9} {'--':>7} {'--':>8}"
        lines.append(f"{unit:<{width}} {count:>7} {total * 1e3:>8.3f} {area:>10.1f} {density} {region}")
    clock = sum(total_of[name] for name in power if units[name] == CLOCK_TREE)
    lines.append(f"{'block':<{width}} {len(power):>7} {block * 1e3:>8.3f} {sum(r[2] for r in totals.values()):>10.1f} "
                 f"{'':>8} {die_area:>8.1f} {block * 1e3:>9.3f} {clock * 1e3:>7.3f} "
                 f"{block * 1e3 / (die_area * 1e-6):>8.0f}")

    # Regions of the floorplan against the rest of the die
    for name, region in layout["regions"].items():
        region = [value / dbu for value in region]
        within = [instance for instance in power if inside(boxes[instance], region) and units[instance] not in macros]
        used = sum(total_of[instance] for instance in within)
        lines += ["", f"Region {name} ({region[0]:.1f} {region[1]:.1f}) ({region[2]:.1f} {region[3]:.1f}) um, "
                      f"{box_area(region):.1f} um2"]
        lines.append(f"{'Unit':<{width}} {'Cells':>7} {'Total mW':>9} {'Share':>6}")
        shares = defaultdict(lambda: [0, 0.0])
        for instance in within:
            shares[units[instance]][0] += 1
            shares[units[instance]][1] += total_of[instance]
        for unit in sorted(shares, key=lambda key: -shares[key][1]):
            lines.append(f"{unit:<{width}} {shares[unit][0]:>7} {shares[unit][1] * 1e3:>9.3f} "
                         f"{100 * shares[unit][1] / used if used else 0.0:>6.1f}")
        rest = die_area - box_area(region)
        lines.append(f"inside  {used * 1e3:.3f} mW, {used * 1e3 / (box_area(region) * 1e-6):.0f} mW/mm2")
        lines.append(f"outside {(block - used) * 1e3:.3f} mW, {(block - used) * 1e3 / (rest * 1e-6):.0f} mW/mm2")

    # Densest squares and their largest cells
    leaders = defaultdict(list)
    for name in power:
        if units[name] not in macros:
            leaders[squares[name]].append((total_of[name], name))
    ranked = sorted(square_power, key=lambda square: -sum(square_power[square].values()))
    lines += ["", f"Densest {args.top} squares of {step} um"]
    lines.append(f"{'Square (um)':<16} {'Owner':<{width}} {'mW':>6} {'Clock':>6} {'mW/mm2':>7}  Largest cells")
    for square in ranked[:args.top]:
        total = sum(square_power[square].values())
        largest = sorted(leaders[square], reverse=True)[:3]
        named = ", ".join(f"{name} {value * 1e3:.3f}" for value, name in largest)
        corner = f"({die[0] + square[0] * step:.1f} {die[1] + square[1] * step:.1f})"
        lines.append(f"{corner:<16} {owner.get(square, '--'):<{width}} {total * 1e3:>6.3f} "
                     f"{square_power[square][CLOCK_TREE] * 1e3:>6.3f} {total * 1e3 / (step * step * 1e-6):>7.0f}  {named}")
    return lines


def report(power, layout, cells, units, tree, netlist, split, added, checked, args):
    macros = {units[name] for name in power if cells[power[name][0]][0].startswith("BLOCK")}
    width = max(14, max(len(unit) for unit in set(units.values())) + 1)
    lines = [f"Power by unit and class of {args.def_file}", f"from {args.power}",
             f"checked against {args.signoff}", ""]
    lines += [
        "Classes, in mW. Every term of an instance falls in exactly one class.",
        "  clock          every term of the clock network: the buffers, inverters and",
        "                 gates reached from the clock ports, with the switching of the",
        "                 nets that they drive",
        "  reg. internal  internal power of the flops and latches, their clock pins included",
        "  reg. output    switching of the nets that the flops and latches drive",
        "  combinational  internal and switching of every other standard cell",
        "  leakage        leakage of every standard cell outside the clock network",
        "  macro          every term of the macros' own rows, with the power that the",
        "                 sign-off adds to each copy (see the macro table)",
        "Own % is the share of the level's own cells, without the macros.",
        "",
        "1 Power by unit and class",
        "",
    ]
    lines += class_table(power, units, split, macros, width)
    lines += ["", "2 Check against the sign-off", ""]
    lines += checked
    lines += ["", "3 Clock network", "",
              "Ungated cells have no clock gate before them. Each clock cell's power is",
              "shared among the units whose clock pins it reaches, in proportion to the",
              "pins. Quiet flops drove nets that never switched in the window, so their",
              "internal power is that of their clock pins.", ""]
    lines += clock_table(power, netlist, tree, units, width)
    lines += ["", "4 Leakage by threshold voltage", "",
              "Standard cells without fill and tap cells, by the suffix of their name.", ""]
    lines += vt_table(power, cells, units, tree)
    section = 5
    if macros:
        lines += ["", f"{section} Macros", ""]
        lines += macro_table(power, units, macros, added)
        section += 1
    lines += ["", f"{section} Area and density", "",
              f"A unit's region is the {args.square} um squares in which it has the most cell area.",
              "Macros are left out of the squares.", ""]
    lines += density_table(power, layout, cells, units, split, macros, args, width)
    return "\n".join(lines) + "\n"


# ============================================================================
# Main
# ============================================================================

def block_argument(text):
    cell, _, report = text.partition("=")
    if not cell or not report:
        raise argparse.ArgumentTypeError(f"takes CELL=REPORT, not '{text}'")
    return cell, report


GOALS = ("own_mw", "own_leakage_mw")


def goal_argument(text):
    name, _, limit = text.partition("=")
    if name not in GOALS:
        raise argparse.ArgumentTypeError(f"no goal '{name}'; goals are {', '.join(GOALS)}")
    try:
        return name, float(limit)
    except ValueError:
        raise argparse.ArgumentTypeError(f"goal {name} takes a number in mW, not '{limit}'") from None


def goal_lines(power, cells, units, split, goals):
    """Each goal with its limit and the measured figure, in mW.

    own_mw is the level's own cells, every class, without the macros.
    own_leakage_mw is the leakage of the level's standard cells, the clock
    network included and fill and tap cells left out, as in the Vt table."""
    macros = {units[name] for name in power if cells[power[name][0]][0].startswith("BLOCK")}
    own = sum(sum(split[name].values()) for name in power if units[name] not in macros) * 1e3
    leakage = sum(values[3] for name, values in power.items()
                  if VT.search(values[0]) and units[name] != FILL) * 1e3
    figures = {"own_mw": own, "own_leakage_mw": leakage}
    return [(name, limit, figures[name]) for name, limit in goals]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--power", required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--signoff", required=True, help="report.json of the same run")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF that the run read")
    parser.add_argument("--synth", required=True, help="synthesized netlist, for the units' own cells")
    parser.add_argument("--lef", action="append", required=True, help="cell or macro LEF, once a file")
    parser.add_argument("--clock", action="append", default=[], help="clock port, once a port")
    parser.add_argument("--clock-cells", default=r"^(BUF|INV|CKINV|ICG)", help="cells that pass a clock on")
    parser.add_argument("--limits", help="sign-off limits that hold power.macro_mw")
    parser.add_argument("--block", action="append", default=[], type=block_argument,
                        help="CELL=REPORT, a hardened block and the report.json of its own run")
    parser.add_argument("--square", type=float, default=5.4, help="side of the density squares in um")
    parser.add_argument("--top", type=int, default=10, help="densest squares listed")
    parser.add_argument("--report", help="file for the report")
    parser.add_argument("--goal", action="append", default=[], type=goal_argument,
                        help="NAME=MAX in mW, for own_mw or own_leakage_mw; the script fails above it")
    args = parser.parse_args()

    try:
        power = read_power(args.power)
        figures = read_figures(args.signoff, [name for name, _ in FIGURES])
        added = read_macro_power(args.limits, args.block)
        cells = read_lefs(args.lef)
        layout = read_def(args.def_file)
        synthesized = read_synthesized(args.synth)

        components = layout["components"]
        unknown = sorted(set(master for master, _, _ in components.values()) - set(cells))
        if unknown:
            raise UnitError(f"no LEF for {len(unknown)} cells: {', '.join(unknown[:5])}")
        absent = sorted(set(power) - set(components))
        if absent:
            raise UnitError(f"{len(absent)} instances are not in the DEF: {', '.join(absent[:5])}")
        unpowered = sorted(set(components) - set(power))
        if unpowered:
            raise UnitError(f"{len(unpowered)} components have no power: {', '.join(unpowered[:5])}")
        changed = sorted(name for name in power if power[name][0] != components[name][0])
        if changed:
            raise UnitError(f"{len(changed)} instances differ in cell from the DEF: {', '.join(changed[:5])}")

        netlist = Netlist(layout, cells)
        tree = clock_tree(netlist, components, args.clock or ["core_clk"], re.compile(args.clock_cells))
        own = OWN.get(layout["design"], "block level")
        units, lost = assign_units(layout, cells, synthesized, netlist, tree, own)
        if lost:
            raise UnitError(f"{len(lost)} instances have no unit: {'; '.join(lost[:5])}")
        split = classify(power, cells, tree, added)
        checked = check_figures(power, cells, tree, split, figures)
        text = report(power, layout, cells, units, tree, netlist, split, added, checked, args)
    except UnitError as error:
        print(f"unit_power: FAIL {error}", file=sys.stderr)
        return 1

    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w", encoding="utf-8") as handle:
            handle.write(text)
    missed = 0
    for name, limit, value in goal_lines(power, cells, units, split, args.goal):
        verdict = "PASS" if value <= limit else "FAIL"
        missed += verdict == "FAIL"
        print(f"unit_power: goal {name} {value:.4f} mW, at most {limit:.4f} mW: {verdict}")
    if missed:
        print(f"unit_power: FAIL, {missed} goals missed")
        return 1
    print("unit_power: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
