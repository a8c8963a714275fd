#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py    Floorplan and scan targets of a placed level
# ============================================================================
"""Holds a placed level to its floorplan and scan targets."""

import argparse
import fnmatch
import re
import sys

# ============================================================================
# Targets by level
# ============================================================================
# Pin rules are tried in order and the first whose pattern matches a port
# holds it. Edges are named by the side that they face, with "inner" for the
# edges of an L's notch. A macro rule gives the orientations allowed and the
# least halo on the side of its pins. Chains name their clock port.

LEVELS = {
    "bin_tile": {
        "outline": "rectangle",
        "settings": {
            "DIE_AREA": "0 0 104.009 104.009",
            "MAX_ROUTING_LAYER": "M6",
            "SCAN_MAX_LENGTH": "1500",
            "SCAN_CHAINS": "core_clk:0,1,2,3,4,5,6,7",
        },
        "utilization_max_pct": 75.0,
        "pins": [("*", ["south"])],
        "signal_pin_layers": ["M5"],
        "supply_pin_layers": ["M6"],
        "top_layer": "M6",
        "top_supply_layer": "M6",
        "macros": [],
        "macro_channel_max_um": None,
        "chains": {"max_length": 1500, "clocks": {"core_clk": list(range(8))}},
    },
    "bin_top": {
        "outline": "L",
        "settings": {
            "MAX_ROUTING_LAYER": "M7",
            "SCAN_MAX_LENGTH": "1500",
            "SCAN_CHAINS": "core_clk:64,65,66,67 axi_clk:68,69,70,71",
        },
        "utilization_max_pct": 75.0,
        "pins": [
            ("prim_*", ["north inner"]),
            ("m_axi_*", ["north"]),
            ("scan_*", ["south"]),
            ("*", ["north", "north inner", "south", "east", "west", "east inner"]),
        ],
        "signal_pin_layers": ["M4", "M5", "M6", "M7"],
        "supply_pin_layers": ["M9"],
        "top_layer": "M7",
        "top_supply_layer": "M9",
        "macros": [
            ("bin_tile", ["N"], 0.0),
            ("fakeregfile_128x64", ["N", "FN"], 2.0),
            ("fakeram7_128x64", ["N", "FN"], 1.6),
        ],
        "macro_channel_max_um": ("bin_tile", 10.0),
        "chains": {
            "max_length": 1500,
            "clocks": {"core_clk": [64, 65, 66, 67], "axi_clk": [68, 69, 70, 71]},
            "through_macros": {"bin_tile": 8},
            "passing": list(range(64)),
        },
    },
}

SPARE_FLOP = re.compile(r"^spare_\w+_flop_\d+$")
SYNCHRONIZER = re.compile(r"(^|[./])(capture_q|sync_q)(\[|$|\$|[./])")


class CheckError(Exception):
    """A part of the inputs that cannot be read."""


# ============================================================================
# LEF
# ============================================================================

def read_lef(paths):
    macros, sites, layers = {}, {}, []
    for path in paths:
        try:
            with open(path, encoding="utf-8", errors="replace") as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error}") from error
        layer = site = macro = pin = None
        properties = False
        for line in lines:
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if properties:
                properties = not (key == "END" and len(words) > 1 and words[1] == "PROPERTYDEFINITIONS")
            elif key == "PROPERTYDEFINITIONS":
                properties = True
            elif macro is not None:
                if pin is not None:
                    if key == "END" and len(words) > 1 and words[1] == pin:
                        pin = None
                    elif key == "DIRECTION":
                        macro["pins"][pin] = (words[1], macro["pins"][pin][1])
                    elif key == "USE":
                        macro["pins"][pin] = (macro["pins"][pin][0], words[1])
                elif key == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = ("INPUT", "SIGNAL")
                elif key == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif key == "CLASS":
                    macro["class"] = " ".join(words[1:])
                elif key == "END" and len(words) > 1 and words[1] == macro["name"]:
                    macros.setdefault(macro["name"], macro)
                    macro = None
            elif layer is not None:
                if key == "TYPE" and words[1] == "ROUTING" and layer not in layers:
                    layers.append(layer)
                elif key == "END" and len(words) > 1 and words[1] == layer:
                    layer = None
            elif site is not None:
                if key == "SIZE":
                    sites[site] = (float(words[1]), float(words[3]))
                elif key == "END" and len(words) > 1 and words[1] == site:
                    site = None
            elif key == "MACRO" and len(words) == 2:
                macro = {"name": words[1], "size": (0.0, 0.0), "class": "CORE", "pins": {}}
            elif key == "LAYER" and len(words) == 2:
                layer = words[1]
            elif key == "SITE" and len(words) == 2:
                site = words[1]
    if not macros:
        raise CheckError("no MACRO in the LEF files")
    return macros, sites, layers


# ============================================================================
# DEF
# ============================================================================

def unescape(name):
    return name.replace("\\", "")


def statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END\s+%s" % (section, section), text, re.M | re.S)
    if not match:
        return None
    body = match.group(1)
    return [item.split() for item in re.split(r";\s*\n", body) if item.strip().startswith("-")]


def read_def(path):
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}") from error

    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+(.*?);", text, re.M)
    if not units or not die:
        raise CheckError("the DEF has no UNITS or DIEAREA")
    dbu = float(units.group(1))
    points = [(int(x) / dbu, int(y) / dbu) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        points = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        rows.append((match.group(1), int(match.group(4)) * int(match.group(6)) / dbu if int(match.group(6)) else 0.0,
                     int(match.group(4)), int(match.group(5))))

    components = {}
    entries = statements(text, "COMPONENTS")
    if entries is None:
        raise CheckError("the DEF has no COMPONENTS section")
    for tokens in entries:
        name, master = unescape(tokens[1]), tokens[2]
        status, location, orient, halo = "UNPLACED", None, "N", None
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "FIRM", "COVER"):
                status = token
                location = (int(tokens[index + 2]) / dbu, int(tokens[index + 3]) / dbu)
                orient = tokens[index + 5]
            if token == "HALO":
                offset = index + 1 + (1 if tokens[index + 1] == "SOFT" else 0)
                halo = [int(value) / dbu for value in tokens[offset:offset + 4]]
        components[name] = {"master": master, "status": status, "location": location,
                            "orient": orient, "halo": halo}

    pins = {}
    entries = statements(text, "PINS")
    if entries is None:
        raise CheckError("the DEF has no PINS section")
    for tokens in entries:
        name = unescape(tokens[1])
        pin = {"use": "SIGNAL", "direction": "INPUT", "shapes": [], "location": None}
        index = 2
        layer = None
        while index < len(tokens):
            token = tokens[index]
            if token == "USE":
                pin["use"] = tokens[index + 1]
            elif token == "DIRECTION":
                pin["direction"] = tokens[index + 1]
            elif token == "LAYER":
                layer = tokens[index + 1]
                numbers = [int(value) for value in tokens[index + 2:index + 12] if re.fullmatch(r"-?\d+", value)][:4]
                pin["shapes"].append((layer, [value / dbu for value in numbers]))
            elif token in ("PLACED", "FIXED", "COVER"):
                pin["location"] = (int(tokens[index + 2]) / dbu, int(tokens[index + 3]) / dbu)
                pin["orient"] = tokens[index + 5]
            index += 1
        pins[name] = pin

    nets = {}
    entries = statements(text, "NETS")
    if entries is None:
        raise CheckError("the DEF has no NETS section")
    layers_used = set()
    for tokens in entries:
        name = unescape(tokens[1])
        members = []
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            members.append((unescape(tokens[index + 1]), unescape(tokens[index + 2])))
            index += 4
        for position, token in enumerate(tokens):
            if token in ("ROUTED", "NEW", "FIXED", "COVER") and position + 1 < len(tokens):
                layers_used.add(tokens[position + 1])
        nets[name] = members

    special_layers = set()
    for tokens in statements(text, "SPECIALNETS") or []:
        for position, token in enumerate(tokens):
            if token in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and position + 1 < len(tokens):
                special_layers.add(tokens[position + 1])

    blockages = []
    block_text = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END\s+BLOCKAGES", text, re.M | re.S)
    if block_text:
        for item in block_text.group(1).split(";"):
            if "PLACEMENT" in item and "SOFT" not in item and "PARTIAL" not in item:
                for rect in re.finditer(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item):
                    blockages.append([int(value) / dbu for value in rect.groups()])

    return {"outline": points, "rows": rows, "components": components, "pins": pins,
            "nets": nets, "layers_used": layers_used, "special_layers": special_layers,
            "blockages": blockages}


def read_settings(path):
    settings = {}
    try:
        with open(path, encoding="utf-8") as handle:
            for line in handle:
                match = re.match(r"^\s*(?:export\s+)?([A-Z0-9_]+)\s*[?:]?=\s*(.*?)\s*$", line)
                if match:
                    settings[match.group(1)] = match.group(2)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}") from error
    return settings


# ============================================================================
# Geometry
# ============================================================================

def edges(outline):
    """Each edge of a rectilinear outline as (side, inner, fixed, low, high)."""
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    box = (min(xs), min(ys), max(xs), max(ys))
    area = sum(outline[i][0] * outline[(i + 1) % len(outline)][1] - outline[(i + 1) % len(outline)][0] * outline[i][1]
               for i in range(len(outline)))
    clockwise = area < 0
    result = []
    for i, (x1, y1) in enumerate(outline):
        x2, y2 = outline[(i + 1) % len(outline)]
        if y1 == y2:
            going_east = x2 > x1
            faces_south = going_east != clockwise
            side = "south" if faces_south else "north"
            inner = y1 not in (box[1], box[3])
            result.append((side, inner, y1, min(x1, x2), max(x1, x2)))
        elif x1 == x2:
            going_north = y2 > y1
            faces_east = going_north != clockwise
            side = "east" if faces_east else "west"
            inner = x1 not in (box[0], box[2])
            result.append((side, inner, x1, min(y1, y2), max(y1, y2)))
        else:
            raise CheckError("the outline is not rectilinear")
    return result


def pin_boxes(pin):
    if pin["location"] is None:
        return []
    x, y = pin["location"]
    boxes = []
    for layer, numbers in pin["shapes"]:
        if len(numbers) == 4:
            boxes.append((layer, (x + numbers[0], y + numbers[1], x + numbers[2], y + numbers[3])))
    return boxes


# A pin on the notch stands a little inside the edge, because the router
# keeps end-of-line spacing from the notch as from an obstruction
def pin_side(box, outline_edges, tolerance=0.2):
    for side, inner, fixed, low, high in outline_edges:
        name = f"{side} inner" if inner else side
        if side in ("south", "north"):
            touches = box[1] - tolerance <= fixed <= box[3] + tolerance
            along = box[2] > low - tolerance and box[0] < high + tolerance
        else:
            touches = box[0] - tolerance <= fixed <= box[2] + tolerance
            along = box[3] > low - tolerance and box[1] < high + tolerance
        if touches and along:
            return name
    return None


# ============================================================================
# Checks
# ============================================================================

class Report:
    def __init__(self):
        self.failures = 0

    def passed(self, text):
        print(f"check_floorplan: pass  {text}")

    def failed(self, text):
        self.failures += 1
        print(f"check_floorplan: FAIL  {text}")


def check_settings(target, settings, report):
    for name, wanted in target["settings"].items():
        value = settings.get(name)
        if value != wanted:
            report.failed(f"setting {name} is {value!r}, the target is {wanted!r}")
        else:
            report.passed(f"setting {name} = {value}")


def check_outline(target, design, report):
    count = len(design["outline"])
    wanted = {"rectangle": 4, "L": 6}[target["outline"]]
    if count != wanted:
        report.failed(f"outline has {count} corners, a {target['outline']} has {wanted}")
    else:
        report.passed(f"outline is a {target['outline']}")


def check_utilization(target, design, lef, report):
    macros, sites, _ = lef
    core_area = 0.0
    for site, width, count_x, count_y in design["rows"]:
        if site not in sites:
            raise CheckError(f"site {site} is not in the LEF")
        core_area += width * sites[site][1] * count_y
    cell_area = 0.0
    for name, component in design["components"].items():
        master = macros.get(component["master"])
        if master is None:
            raise CheckError(f"master {component['master']} of {name} is not in the LEF")
        if master["class"].startswith("CORE") and not re.match(r"^(FILLER|DECAP)", component["master"]):
            cell_area += master["size"][0] * master["size"][1]
    if core_area == 0:
        raise CheckError("the DEF has no rows")
    share = 100.0 * cell_area / core_area
    limit = target["utilization_max_pct"]
    text = f"utilization {share:.1f}% of {core_area:.0f} um2 of rows (limit {limit:g}%)"
    if share > limit:
        report.failed(text)
    else:
        report.passed(text)


def check_keepouts(target, design, lef, report):
    macros = lef[0]
    inside = 0
    for name, component in design["components"].items():
        master = macros[component["master"]]
        if not master["class"].startswith("CORE") or component["location"] is None:
            continue
        x, y = component["location"]
        width, height = master["size"]
        for left, bottom, right, top in design["blockages"]:
            if x < right and x + width > left and y < top and y + height > bottom:
                inside += 1
                break
    if inside:
        report.failed(f"{inside} cells lie in placement blockages")
    else:
        report.passed(f"no cell in the {len(design['blockages'])} placement blockages")

    for pattern, orients, halo in target["macros"]:
        if halo <= 0:
            continue
        for name, component in design["components"].items():
            if not fnmatch.fnmatch(component["master"], pattern):
                continue
            side_index = 0 if component["orient"] in ("N", "FS") else 2
            given = component["halo"][side_index] if component["halo"] else 0.0
            if given < halo:
                report.failed(f"macro {name} keeps {given:g} um free by its pins, the target is {halo:g} um")
            else:
                report.passed(f"macro {name} keeps {given:g} um free by its pins")

    channel = target["macro_channel_max_um"]
    if channel:
        pattern, limit = channel
        boxes = []
        for name, component in design["components"].items():
            if fnmatch.fnmatch(component["master"], pattern) and component["location"]:
                width, height = macros[component["master"]]["size"]
                if component["orient"] in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = component["location"]
                boxes.append((name, (x, y, x + width, y + height)))
        for first, (name_a, a) in enumerate(boxes):
            nearest = None
            for name_b, b in boxes[first + 1:] + boxes[:first]:
                overlap_y = a[1] < b[3] and b[1] < a[3]
                overlap_x = a[0] < b[2] and b[0] < a[2]
                if overlap_y:
                    gap = max(b[0] - a[2], a[0] - b[2])
                elif overlap_x:
                    gap = max(b[1] - a[3], a[1] - b[3])
                else:
                    continue
                nearest = gap if nearest is None else min(nearest, gap)
            if nearest is not None and nearest > limit:
                report.failed(f"{name_a} stands {nearest:.2f} um from its neighbour, over {limit:g} um")
        if boxes:
            report.passed(f"channels between {pattern} instances checked against {limit:g} um")


def check_pins(target, design, report):
    outline_edges = edges(design["outline"])
    wrong_side, wrong_layer, unplaced, signal = [], [], [], 0
    for name, pin in sorted(design["pins"].items()):
        boxes = pin_boxes(pin)
        if not boxes:
            unplaced.append(name)
            continue
        if pin["use"] in ("POWER", "GROUND"):
            for layer, _ in boxes:
                if layer not in target["supply_pin_layers"]:
                    wrong_layer.append(f"{name} on {layer}")
            continue
        signal += 1
        for layer, box in boxes:
            if layer not in target["signal_pin_layers"]:
                wrong_layer.append(f"{name} on {layer}")
            side = pin_side(box, outline_edges)
            for pattern, sides in target["pins"]:
                if fnmatch.fnmatchcase(name, pattern):
                    if side not in sides:
                        wrong_side.append(f"{name} on the {side or 'inside'} edge, not {' or '.join(sides)}")
                    break
    supplies = [name for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND")]
    for problem, text in ((unplaced, "pins are not placed"), (wrong_side, "pins are on the wrong edge"),
                          (wrong_layer, "pins are on a layer that the target does not allow")):
        if problem:
            report.failed(f"{len(problem)} {text}, such as {problem[0]}")
    if not supplies:
        report.failed("the level has no supply pins")
    if not (unplaced or wrong_side or wrong_layer) and supplies:
        report.passed(f"{signal} signal pins on their edges and layers, supply pins on "
                      f"{'/'.join(target['supply_pin_layers'])}")


def check_macros(target, design, lef, report):
    macros = lef[0]
    for name, component in design["components"].items():
        master = macros[component["master"]]
        if not master["class"].startswith("BLOCK"):
            continue
        for pattern, orients, _ in target["macros"]:
            if fnmatch.fnmatch(component["master"], pattern):
                if component["orient"] not in orients:
                    report.failed(f"macro {name} stands in {component['orient']}, allowed {', '.join(orients)}")
                else:
                    report.passed(f"macro {name} stands in {component['orient']}")
                break
        else:
            report.failed(f"macro {name} ({component['master']}) has no rule")


def check_layers(target, design, lef, report):
    order = lef[2]
    if target["top_layer"] not in order or target["top_supply_layer"] not in order:
        raise CheckError("the target layers are not in the LEF")
    top = order.index(target["top_layer"])
    top_supply = order.index(target["top_supply_layer"])
    high = sorted(layer for layer in design["layers_used"] if layer in order and order.index(layer) > top)
    high_supply = sorted(layer for layer in design["special_layers"] if layer in order and order.index(layer) > top_supply)
    if high:
        report.failed(f"signal wires on {', '.join(high)}, above {target['top_layer']}")
    if high_supply:
        report.failed(f"supply wires on {', '.join(high_supply)}, above {target['top_supply_layer']}")
    if not high and not high_supply:
        report.passed(f"wires up to {target['top_layer']}, supply up to {target['top_supply_layer']}")


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, design, lef, inverters=False):
        self.macros = lef[0]
        self.inverters = inverters
        self.inverters_passed = 0
        self.components = design["components"]
        self.nets = design["nets"]
        self.net_of = {}
        for net, members in self.nets.items():
            for member in members:
                self.net_of[member] = net
        self.root_cache = {}

    def master(self, inst):
        return self.macros[self.components[inst]["master"]]

    def direction(self, inst, pin):
        if inst == "PIN":
            return None
        return self.master(inst)["pins"].get(pin, ("INPUT", "SIGNAL"))[0]

    def is_scan_flop(self, inst):
        pins = self.master(inst)["pins"]
        return "SI" in pins and "SE" in pins

    def clock_root(self, net, depth=0):
        if net in self.root_cache:
            return self.root_cache[net]
        root = None
        for inst, pin in self.nets.get(net, []):
            if inst == "PIN":
                root = pin
                break
            if self.direction(inst, pin) == "OUTPUT" and depth < 64:
                pins = self.master(inst)["pins"]
                source = "CLK" if "CLK" in pins else ("A" if "A" in pins else None)
                upstream = self.net_of.get((inst, source)) if source else None
                root = self.clock_root(upstream, depth + 1) if upstream else None
                break
        self.root_cache[net] = root
        return root

    def is_buffer(self, inst):
        pins = self.master(inst)["pins"]
        return (re.match(r"^(BUF|HB)", self.components[inst]["master"]) is not None
                and set(pins) - {"VDD", "VSS"} == {"A", "Y"})

    def is_inverter(self, inst):
        pins = self.master(inst)["pins"]
        return (re.match(r"^(INV|CKINV)", self.components[inst]["master"]) is not None
                and set(pins) - {"VDD", "VSS"} == {"A", "Y"})

    def scan_successors(self, net, depth=0, inverted=0):
        """Scan inputs and scan output ports that a net reaches through buffers,
        each with the number of inverters on the way."""
        found = []
        for inst, pin in self.nets.get(net, []):
            if inst == "PIN":
                if pin.startswith("scan_out"):
                    found.append((inst, pin, inverted))
            elif pin == "SI" and self.is_scan_flop(inst):
                found.append((inst, pin, inverted))
            elif self.master(inst)["class"].startswith("BLOCK") and pin.startswith("scan_in"):
                found.append((inst, pin, inverted))
            elif pin == "A" and (self.is_buffer(inst) or (self.inverters and self.is_inverter(inst))):
                if depth >= 64:
                    raise CheckError(f"more than 64 buffers in a row after net {net}")
                found.extend(self.scan_successors(self.net_of.get((inst, "Y")), depth + 1,
                                                  inverted + int(self.is_inverter(inst))))
        return found

    def follow(self, start, end_port, through):
        """Flops from the net of one scan input port to its output port."""
        flops, net, seen = [], self.net_of.get(("PIN", start)), set()
        while net is not None:
            if net in seen:
                raise CheckError(f"the chain from {start} loops at net {net}")
            seen.add(net)
            successors = self.scan_successors(net)
            if len(successors) > 1:
                raise CheckError(f"the chain from {start} forks at net {net}")
            if not successors:
                return flops, False
            inst, pin, inverted = successors[0]
            self.inverters_passed += inverted
            if inst == "PIN":
                return flops, pin == end_port
            if pin == "SI":
                flops.append(inst)
                net = self.net_of.get((inst, "QN"))
            else:
                through.append(inst)
                net = self.net_of.get((inst, pin.replace("scan_in", "scan_out")))
        return flops, False


def check_chains(target, design, lef, report, inverters=False):
    netlist = Netlist(design, lef, inverters)
    chains = target["chains"]
    on_chain = set()
    through_count = {}
    for clock, numbers in chains["clocks"].items():
        for number in numbers:
            start, end = f"scan_in[{number}]", f"scan_out[{number}]"
            if start not in design["pins"] or end not in design["pins"]:
                report.failed(f"chain {number} has no ports {start} and {end}")
                continue
            through = []
            inverters_before = netlist.inverters_passed
            flops, closed = netlist.follow(start, end, through)
            inverted = netlist.inverters_passed - inverters_before
            on_chain.update(flops)
            for inst in through:
                through_count[inst] = through_count.get(inst, 0) + 1
            roots = {netlist.clock_root(netlist.net_of.get((flop, "CLK"))) for flop in flops}
            problems = []
            if not closed:
                problems.append(f"does not reach {end}")
            if not flops and not through:
                problems.append("holds no flop")
            if len(flops) > chains["max_length"]:
                problems.append(f"holds {len(flops)} flops, over {chains['max_length']}")
            if roots - {clock}:
                problems.append(f"mixes clocks {', '.join(sorted(str(root) for root in roots))}")
            if flops and (SYNCHRONIZER.search(flops[0]) or SYNCHRONIZER.search(flops[-1])):
                problems.append("begins or ends on a synchronizer")
            if problems:
                report.failed(f"chain {number} on {clock}: {'; '.join(problems)}")
            else:
                inverter_text = f", {inverted} inverters" if inverted else ""
                report.passed(f"chain {number} on {clock}: {len(flops)} flops{inverter_text}")

    for number in chains.get("passing", []):
        start, end = f"scan_in[{number}]", f"scan_out[{number}]"
        if start not in design["pins"] or end not in design["pins"]:
            report.failed(f"chain {number} has no ports {start} and {end}")
            continue
        through = []
        flops, closed = netlist.follow(start, end, through)
        for inst in through:
            through_count[inst] = through_count.get(inst, 0) + 1
        if not closed or len(through) != 1 or flops:
            report.failed(f"chain {number} should run through one block alone, "
                          f"it reaches {len(through)} blocks and {len(flops)} flops")
    if chains.get("passing"):
        report.passed(f"{len(chains['passing'])} chains checked through the blocks")

    for pattern, count in chains.get("through_macros", {}).items():
        for name, component in design["components"].items():
            if fnmatch.fnmatch(component["master"], pattern) and through_count.get(name, 0) != count:
                report.failed(f"{name} carries {through_count.get(name, 0)} chains, not {count}")

    sequential = [name for name, component in design["components"].items()
                  if re.match(r"^(DFF|SDF|ASYNC)", component["master"])]
    plain = [name for name in sequential if not netlist.is_scan_flop(name)]
    missed = [name for name in sequential if netlist.is_scan_flop(name) and name not in on_chain]
    spares = [name for name in missed if SPARE_FLOP.match(name)]
    missed = [name for name in missed if not SPARE_FLOP.match(name)]
    if spares:
        report.passed(f"{len(spares)} spare flops stand on no chain")
    if plain:
        report.failed(f"{len(plain)} flops are not scan flops, such as {plain[0]}")
    if missed:
        report.failed(f"{len(missed)} scan flops are on no chain, such as {missed[0]}")
    if not plain and not missed:
        report.passed(f"all {len(sequential)} flops are scan flops on a chain")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True, help="the level's flow settings (config.mk)")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF")
    parser.add_argument("--through-inverters", action="store_true",
                        help="let chains run through inverters, which timing repair inserts after placement")
    args = parser.parse_args()

    target = LEVELS[args.level]
    report = Report()
    try:
        lef = read_lef(args.lef)
        design = read_def(args.def_file)
        settings = read_settings(args.config)
        check_settings(target, settings, report)
        check_outline(target, design, report)
        check_utilization(target, design, lef, report)
        check_keepouts(target, design, lef, report)
        check_pins(target, design, report)
        check_macros(target, design, lef, report)
        check_layers(target, design, lef, report)
        check_chains(target, design, lef, report, args.through_inverters)
    except (CheckError, KeyError, IndexError, ValueError) as error:
        print(f"check_floorplan: FAIL  cannot complete the check: {error!r}")
        return 1

    if report.failures:
        print(f"check_floorplan: FAIL, {report.failures} targets missed in {args.def_file}")
        return 1
    print(f"check_floorplan: PASS, {args.level} meets its floorplan and scan targets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
