#!/usr/bin/env python3
# ============================================================================
# unit_power.py    Power and power density of a block by unit
# ============================================================================
"""Sums the sign-off's per-instance power of a routed block by unit and
gives each unit's area and power density."""

import argparse
import math
import re
import sys
from collections import defaultdict

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLOCK_TREE = "clock tree"
FILL = "fill/tap"
SPARES = "spare cells"
SPARE = re.compile(r"^spare_\w+_\d+_[a-z0-9]+_\d+$")
OWN = "tile level"


class UnitError(Exception):
    """An input that cannot be read or an instance without a unit."""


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
    """Units per um, die box, regions, placed components and net pins."""
    layout = {"dbu": None, "die": None, "regions": {}, "components": {}, "nets": {}}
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
                    if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        layout["dbu"] = int(words[3])
                    elif words[0] == "DIEAREA":
                        layout["die"] = [int(value) for value in re.findall(r"-?\d+", line)[:4]]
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
    if layout["dbu"] is None or layout["die"] is None:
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
    """Drivers and loads of each net, with the block's ports."""

    def __init__(self, layout, cells):
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = defaultdict(list)
        self.outputs = defaultdict(list)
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
                if direction == "OUTPUT":
                    self.driver[net] = instance
                    self.outputs[instance].append(net)
                else:
                    self.loads[net].append((instance, pin))
                    self.inputs[instance].append(net)


def clock_tree(netlist, components, clocks, passing):
    """Buffers, inverters and gates reached from the clock ports."""
    tree = set()
    nets = [net for net in clocks if net in netlist.ports]
    missing = set(clocks) - set(nets)
    if missing:
        raise UnitError(f"no clock port {', '.join(sorted(missing))}")
    while nets:
        net = nets.pop()
        for instance, _ in netlist.loads[net]:
            if instance in tree or not passing.match(components[instance][0]):
                continue
            tree.add(instance)
            nets.extend(netlist.outputs[instance])
    return tree


def own_unit(name, synthesized):
    if name not in synthesized:
        return None
    return name.split(".", 1)[0] if "." in name else OWN


def trace(netlist, start, owned, upstream):
    """Units of the nearest own cells before or after an inserted cell."""
    found = set()
    ported = False
    seen = {start}
    pending = [start]
    while pending:
        instance = pending.pop()
        if upstream:
            nets = netlist.inputs[instance]
            neighbours = [netlist.driver[net] for net in nets if net in netlist.driver]
            ported |= any(net in netlist.ports for net in nets)
        else:
            nets = netlist.outputs[instance]
            neighbours = [load for net in nets for load, _ in netlist.loads[net]]
            ported |= any(net in netlist.ports for net in nets)
        for neighbour in neighbours:
            if neighbour in seen:
                continue
            seen.add(neighbour)
            if neighbour in owned:
                found.add(owned[neighbour])
            else:
                pending.append(neighbour)
    return found, ported


def assign_units(layout, cells, synthesized, clocks, passing):
    """Unit of every instance, or the list of those without one."""
    components = layout["components"]
    netlist = Netlist(layout, cells)
    tree = clock_tree(netlist, components, clocks, passing)

    units = {}
    owned = {}
    for name, (master, _, _) in components.items():
        kind = cells[master][0]
        if kind.startswith("CORE SPACER") or kind.startswith("CORE WELLTAP") or kind.startswith("ENDCAP"):
            units[name] = FILL
        elif name in tree:
            units[name] = CLOCK_TREE
        elif SPARE.match(name):
            units[name] = SPARES
        elif own_unit(name, synthesized):
            units[name] = owned[name] = own_unit(name, synthesized)

    # Inserted cells go with the logic that drives them. A cell that logic
    # of several units drives goes with the unit it feeds, and a buffer of a
    # port that reaches several units is the block's own.
    lost = []
    for name in components:
        if name in units:
            continue
        before, from_port = trace(netlist, name, owned, True)
        after, _ = trace(netlist, name, owned, False)
        if len(before) == 1:
            units[name] = next(iter(before))
        elif len(after) == 1:
            units[name] = next(iter(after))
        elif len(before & after) == 1:
            units[name] = next(iter(before & after))
        elif not before and from_port and after:
            units[name] = OWN
        else:
            lost.append(f"{name} ({components[name][0]}): drivers {sorted(before) or 'none'}, "
                        f"loads {sorted(after) or 'none'}")
    return units, lost


# ============================================================================
# Report
# ============================================================================

def box_area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def inside(box, region):
    centre_x = (box[0] + box[2]) / 2
    centre_y = (box[1] + box[3]) / 2
    return region[0] <= centre_x < region[2] and region[1] <= centre_y < region[3]


def report(power, layout, cells, units, args):
    dbu = layout["dbu"]
    die = [value / dbu for value in layout["die"]]
    step = args.square
    columns = int(math.ceil((die[2] - die[0]) / step))
    rows = int(math.ceil((die[3] - die[1]) / step))

    boxes = {}
    squares = {}
    for name, (master, x, y) in layout["components"].items():
        width, height = cells[master][1], cells[master][2]
        boxes[name] = (x / dbu, y / dbu, x / dbu + width, y / dbu + height)
        column = min(columns - 1, max(0, int((x / dbu + width / 2 - die[0]) / step)))
        row = min(rows - 1, max(0, int((y / dbu + height / 2 - die[1]) / step)))
        squares[name] = (column, row)

    # Each square of the grid belongs to the unit with the most cell area in it
    totals = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    square_area = defaultdict(lambda: defaultdict(float))
    square_power = defaultdict(lambda: defaultdict(float))
    for name, (_, internal, switching, leakage, total) in power.items():
        unit = units[name]
        row = totals[unit]
        row[0] += 1
        row[1] += internal
        row[2] += switching
        row[3] += leakage
        row[4] += total
        row[5] += box_area(boxes[name])
        square_power[squares[name]][unit] += total
        if unit not in (FILL, CLOCK_TREE, SPARES):
            square_area[squares[name]][unit] += box_area(boxes[name])
    owner = {square: max(areas, key=areas.get) for square, areas in square_area.items()}
    block = sum(row[4] for row in totals.values())
    die_area = box_area(die)

    lines = [f"Power by unit of {args.def_file}", f"from {args.power}", ""]
    lines.append(f"A unit's region is the {step} um squares in which it has the most cell area.")
    lines.append("")
    lines.append(f"{'Unit':<14} {'Cells':>7} {'Internal':>9} {'Switching':>9} {'Leakage':>8} {'Total':>8} "
                 f"{'Share':>6} {'Cell area':>9} {'Density':>8} {'Region':>8} {'In region':>9} "
                 f"{'Clock':>7} {'Density':>8}")
    lines.append(f"{'':<14} {'':>7} {'mW':>9} {'mW':>9} {'mW':>8} {'mW':>8} {'%':>6} {'um2':>9} "
                 f"{'mW/mm2':>8} {'um2':>8} {'mW':>9} {'mW':>7} {'mW/mm2':>8}")
    for unit in sorted(totals, key=lambda key: -totals[key][4]):
        count, internal, switching, leakage, total, area = totals[unit]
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
        lines.append(f"{unit:<14} {count:>7} {internal * 1e3:>9.3f} {switching * 1e3:>9.3f} "
                     f"{leakage * 1e3:>8.3f} {total * 1e3:>8.3f} {100 * total / block:>6.1f} {area:>9.1f} "
                     f"{density} {region}")
    lines.append(f"{'block':<14} {len(power):>7} {sum(r[1] for r in totals.values()) * 1e3:>9.3f} "
                 f"{sum(r[2] for r in totals.values()) * 1e3:>9.3f} "
                 f"{sum(r[3] for r in totals.values()) * 1e3:>8.3f} {block * 1e3:>8.3f} {100.0:>6.1f} "
                 f"{sum(r[5] for r in totals.values()):>9.1f} {'':>8} {die_area:>8.1f} {block * 1e3:>9.3f} "
                 f"{totals[CLOCK_TREE][4] * 1e3:>7.3f} {block * 1e3 / (die_area * 1e-6):>8.0f}")

    # Regions of the floorplan against the rest of the die
    for name, region in layout["regions"].items():
        region = [value / dbu for value in region]
        within = [instance for instance in power if inside(boxes[instance], region)]
        used = sum(power[instance][4] for instance in within)
        lines += ["", f"Region {name} ({region[0]:.1f} {region[1]:.1f}) ({region[2]:.1f} {region[3]:.1f}) um, "
                      f"{box_area(region):.1f} um2"]
        lines.append(f"{'Unit':<14} {'Cells':>7} {'Total mW':>9} {'Share':>6}")
        shares = defaultdict(lambda: [0, 0.0])
        for instance in within:
            shares[units[instance]][0] += 1
            shares[units[instance]][1] += power[instance][4]
        for unit in sorted(shares, key=lambda key: -shares[key][1]):
            lines.append(f"{unit:<14} {shares[unit][0]:>7} {shares[unit][1] * 1e3:>9.3f} "
                         f"{100 * shares[unit][1] / used if used else 0.0:>6.1f}")
        rest = die_area - box_area(region)
        lines.append(f"inside  {used * 1e3:.3f} mW, {used * 1e3 / (box_area(region) * 1e-6):.0f} mW/mm2")
        lines.append(f"outside {(block - used) * 1e3:.3f} mW, {(block - used) * 1e3 / (rest * 1e-6):.0f} mW/mm2")

    # Densest squares and their largest cells
    leaders = defaultdict(list)
    for name, values in power.items():
        leaders[squares[name]].append((values[4], name, units[name]))
    ranked = sorted(square_power, key=lambda square: -sum(square_power[square].values()))
    lines += ["", f"Densest {args.top} squares of {step} um"]
    lines.append(f"{'Square (um)':<14} {'Owner':<13} {'mW':>6} {'Clock':>6} {'mW/mm2':>7}  Largest cells")
    for square in ranked[:args.top]:
        total = sum(square_power[square].values())
        largest = sorted(leaders[square], reverse=True)[:3]
        named = ", ".join(f"{name} {value * 1e3:.3f}" for value, name, _ in largest)
        corner = f"({square[0] * step:.1f} {square[1] * step:.1f})"
        lines.append(f"{corner:<14} {owner.get(square, '--'):<13} {total * 1e3:>6.3f} "
                     f"{square_power[square][CLOCK_TREE] * 1e3:>6.3f} {total * 1e3 / (step * step * 1e-6):>7.0f}  {named}")
    return "\n".join(lines) + "\n"


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--power", required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF that the run read")
    parser.add_argument("--synth", required=True, help="synthesized netlist, for the units' own cells")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, once a file")
    parser.add_argument("--clock", action="append", default=[], help="clock port, once a port")
    parser.add_argument("--clock-cells", default=r"^(BUF|INV|ICG)", help="cells that pass a clock on")
    parser.add_argument("--square", type=float, default=5.4, help="side of the density squares in um")
    parser.add_argument("--top", type=int, default=10, help="densest squares listed")
    parser.add_argument("--report", help="file for the report")
    args = parser.parse_args()

    try:
        power = read_power(args.power)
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

        units, lost = assign_units(layout, cells, synthesized, args.clock or ["core_clk"],
                                   re.compile(args.clock_cells))
        if lost:
            raise UnitError(f"{len(lost)} instances have no unit: {'; '.join(lost[:5])}")
        text = report(power, layout, cells, units, args)
    except UnitError as error:
        print(f"unit_power: FAIL {error}", file=sys.stderr)
        return 1

    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w", encoding="utf-8") as handle:
            handle.write(text)
    print("unit_power: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
