#!/usr/bin/env python3
# ============================================================================
# check_scan_shift.py    Scan chains traced and shifted in simulation
# ============================================================================
"""Traces every scan chain of a gate-level netlist, writes the shift
stimulus, and compares the simulated scan outputs with the trace."""

import argparse
import json
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+\w*_ASAP7_75t_[A-Z]+$")
PLAIN_FLOP = re.compile(r"^(DFF|ASYNC_DFF)\w*_ASAP7_75t_[A-Z]+$")
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)\w*_ASAP7_75t_[A-Z]+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_[A-Z]+$")
# Spare flops of the ECO clusters stand on no chain by design
SPARE_FLOP = re.compile(r"^spare_\w+_flop_\d+$")

# Bits compared after each chain has filled
CHECK_BITS = 256

# Shortest stretch that names the source of a wrong output
MATCH_BITS = 64


class CheckError(Exception):
    """A part of the inputs that cannot be read."""


# ============================================================================
# Netlist
# ============================================================================

TOKEN = re.compile(
    r"(?P<escaped>\\\S+)"
    r"|(?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)"
    r"|(?P<name>[A-Za-z_][\w$]*)"
    r"|(?P<number>\d+)"
    r"|(?P<mark>[()\[\]{}:;,.=#])"
    r"|(?P<space>\s+)"
    r"|(?P<other>.)"
)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
DECLARATIONS = ("input", "output", "inout", "wire", "tri", "supply0", "supply1")


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.instances = []
        self.aliases = []


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


def tokens(text):
    for match in TOKEN.finditer(COMMENT.sub(" ", text)):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "other":
            raise CheckError(f"unexpected text {match.group()!r}")
        yield kind, match.group()


class Reader:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self, ahead=0):
        index = self.position + ahead
        return self.items[index] if index < len(self.items) else (None, None)

    def take(self, expected=None):
        kind, value = self.peek()
        if kind is None:
            raise CheckError("the netlist ends inside a statement")
        if expected is not None and value != expected:
            raise CheckError(f"expected {expected!r}, found {value!r}")
        self.position += 1
        return value

    def skip_to(self, mark):
        while self.take() != mark:
            pass

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def expression(self, module):
        """Bits of an expression, most significant first."""
        kind, value = self.peek()
        if value == ")":
            return []
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        self.take()
        if kind == "constant":
            width, digits = value.split("'")
            base = digits.lstrip("sS")[0].lower()
            digits = digits.lstrip("sS")[1:].replace("_", "").lower()
            if base != "b":
                digits = "".join(f"{int(d, 16):04b}" if d not in "xz?" else d * 4 for d in digits)
            width = int(width) if width else len(digits)
            return [f"'{bit}" for bit in digits.rjust(width, "0")[-width:]]
        if kind == "number":
            return [f"'{bit}" for bit in f"{int(value):032b}"]
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take())
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                return bit_names(value, high, low)
            self.take("]")
            return [f"{value}[{high}]"]
        if value in module.ranges and module.ranges[value] is not None:
            return bit_names(value, *module.ranges[value])
        return [value]


def bit_names(name, high, low):
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def read_netlist(paths):
    modules = {}
    for path in paths:
        reader = Reader(Path(path).read_text())
        while reader.peek()[0] is not None:
            if reader.take() != "module":
                raise CheckError(f"{path}: text outside a module")
            module = read_module(reader)
            modules[module.name] = module
    return modules


def read_module(reader):
    module = Module(reader.take())
    reader.skip_to(";")

    while True:
        word = reader.take()
        if word == "endmodule":
            return module
        if word in DECLARATIONS:
            width = reader.range()
            while (value := reader.take()) != ";":
                if value != ",":
                    module.ranges[value] = width
            continue
        if word == "assign":
            target = reader.expression(module)
            reader.take("=")
            source = reader.expression(module)
            reader.take(";")
            module.aliases += zip(target, source)
            continue
        if word in ("timeunit", "timeprecision", "parameter", "localparam", "specify"):
            reader.skip_to(";")
            continue
        read_instance(reader, module, word)


def read_instance(reader, module, master):
    if reader.peek()[1] == "#":
        reader.take("#")
        depth = 0
        while True:
            value = reader.take()
            depth += value == "("
            depth -= value == ")"
            if depth == 0:
                break
    instance = Instance(master, reader.take())
    reader.take("(")
    while (value := reader.take()) != ")":
        if value == ",":
            continue
        if value != ".":
            raise CheckError(f"{module.name}: {instance.name} connects its pins by order")
        pin = reader.take()
        reader.take("(")
        instance.pins[pin] = reader.expression(module)
        reader.take(")")
    reader.take(";")
    module.instances.append(instance)


# ============================================================================
# Chain trace
# ============================================================================

class Connections:
    """Loads of every net of one module, with assigned nets merged."""

    def __init__(self, module, modules):
        self.module = module
        self.parent = {}
        for target, source in module.aliases:
            self.join(target, source)
        self.loads = defaultdict(list)
        self.scan_flops = []
        self.spare_flops = []
        self.plain_flops = []
        self.blocks = []
        for instance in module.instances:
            if SCAN_FLOP.match(instance.master) and SPARE_FLOP.match(instance.name):
                self.spare_flops.append(instance)
            elif SCAN_FLOP.match(instance.master):
                self.scan_flops.append(instance)
            elif PLAIN_FLOP.match(instance.master):
                self.plain_flops.append(instance)
            elif instance.master in modules:
                self.blocks.append(instance)
            for pin, bits in instance.pins.items():
                if len(bits) == 1:
                    self.loads[self.find(bits[0])].append((instance, pin))
                    continue
                child = modules.get(instance.master)
                if child is None or child.ranges.get(pin) is None:
                    continue
                for name, bit in zip(bit_names(pin, *child.ranges[pin]), bits):
                    self.loads[self.find(bit)].append((instance, name))

    def find(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def pin_net(self, instance, pin, modules):
        bits = instance.pins.get(pin)
        if bits and len(bits) == 1:
            return self.find(bits[0])
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        child = modules.get(instance.master)
        if match and child and instance.pins.get(match.group(1)):
            names = bit_names(match.group(1), *child.ranges[match.group(1)])
            return self.find(instance.pins[match.group(1)][names.index(pin)])
        return None


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.connections = {}
        self.chains = {}
        self.members = {}
        self.problems = []

    def connections_of(self, name):
        if name not in self.connections:
            self.connections[name] = Connections(self.modules[name], self.modules)
        return self.connections[name]

    def chain_count(self, name):
        width = self.modules[name].ranges.get("scan_in")
        if width is None:
            raise CheckError(f"{name} has no scan_in port")
        return abs(width[0] - width[1]) + 1

    def ends(self, connections, start):
        """Chain elements reached from a net through buffers and inverters."""
        ends = []
        stack = [(start, 0)]
        seen = {start}
        ports = {connections.find(f"scan_out[{n}]"): n for n in range(self.chain_count(connections.module.name))}
        while stack:
            net, inverted = stack.pop()
            if net in ports:
                ends.append(("port", ports[net], inverted))
            for instance, pin in connections.loads.get(net, []):
                if SCAN_FLOP.match(instance.master):
                    if pin == "SI":
                        ends.append(("flop", instance, inverted))
                    continue
                if instance.master in self.modules:
                    match = re.fullmatch(r"scan_in\[(\d+)\]", pin)
                    if match:
                        ends.append(("block", (instance, int(match.group(1))), inverted))
                    continue
                through = BUFFER.match(instance.master) or INVERTER.match(instance.master)
                if not through or pin != "A" or "Y" not in instance.pins:
                    continue
                output = connections.find(instance.pins["Y"][0])
                if output not in seen:
                    seen.add(output)
                    stack.append((output, inverted ^ bool(INVERTER.match(instance.master))))
        return ends

    def trace(self, name):
        """Every chain of a module, each as a dictionary."""
        if name in self.chains:
            return self.chains[name]
        connections = self.connections_of(name)
        chains = []
        used_flops = set()
        used_blocks = defaultdict(list)
        members = []
        for number in range(self.chain_count(name)):
            chain = {"number": number, "length": 0, "inverted": False, "end": None, "problem": None}
            net = connections.find(f"scan_in[{number}]")
            visited = {}
            while True:
                ends = self.ends(connections, net)
                if not ends:
                    where = f"after {chain['length']} flops" if chain["length"] else "at its input"
                    chain["problem"] = f"ends {where}, on net {net}"
                    break
                if len(ends) > 1:
                    chain["problem"] = f"forks after {chain['length']} flops, on net {net}"
                    break
                kind, element, inverted = ends[0]
                chain["inverted"] ^= bool(inverted)
                if kind == "port":
                    chain["end"] = element
                    if element != number:
                        chain["problem"] = f"reaches scan_out[{element}] after {chain['length']} flops"
                    break
                if kind == "flop":
                    if element.name in visited:
                        chain["problem"] = f"returns to {element.name}"
                        break
                    visited[element.name] = element
                    chain["length"] += 1
                    chain["inverted"] ^= True
                    net = connections.pin_net(element, "QN", self.modules)
                    if net is None:
                        chain["problem"] = f"{element.name} has no QN net"
                        break
                    continue
                instance, inner = element
                inner_chain = self.trace(instance.master)[inner]
                used_blocks[instance.name].append(inner)
                if inner_chain["problem"]:
                    chain["problem"] = f"passes {instance.name} chain {inner}, which {inner_chain['problem']}"
                    break
                chain["length"] += inner_chain["length"]
                chain["inverted"] ^= inner_chain["inverted"]
                net = connections.pin_net(instance, f"scan_out[{inner_chain['end']}]", self.modules)
                if net is None:
                    chain["problem"] = f"{instance.name} scan_out[{inner_chain['end']}] is open"
                    break
            overlap = used_flops.intersection(visited)
            if overlap and not chain["problem"]:
                chain["problem"] = f"shares {len(overlap)} flops with an earlier chain"
            used_flops.update(visited)
            members.append(list(visited.values()))
            chains.append(chain)

        problems = []
        orphans = len([flop for flop in connections.scan_flops if flop.name not in used_flops])
        spares_on_chains = [flop.name for flop in connections.spare_flops if flop.name in used_flops]
        if spares_on_chains:
            problems.append(f"{name}: spare flop {spares_on_chains[0]} lies on a chain")
        if orphans:
            problems.append(f"{name}: {orphans} scan flops lie on no chain")
        if connections.plain_flops:
            problems.append(f"{name}: {len(connections.plain_flops)} flops have no scan, "
                            f"such as {connections.plain_flops[0].name}")
        for block in connections.blocks:
            inner = sorted(used_blocks.get(block.name, []))
            expected = list(range(self.chain_count(block.master)))
            if inner != expected:
                problems.append(f"{name}: the chains of {block.name} are passed as {inner}, not {expected}")
        self.chains[name] = chains
        self.members[name] = members
        self.problems += problems
        return chains

    def flop_count(self, name):
        connections = self.connections_of(name)
        return len(connections.scan_flops) + sum(self.flop_count(b.master) for b in connections.blocks)


# ============================================================================
# Stimulus and comparison
# ============================================================================

def chain_bits(number, cycles, seed):
    generator = random.Random(seed * 1000 + number)
    return "".join(generator.choice("01") for _ in range(cycles))


def invert(bits):
    return bits.translate(str.maketrans("01", "10"))


def prepare(args):
    modules = read_netlist(args.netlist)
    if args.top not in modules:
        raise CheckError(f"no module {args.top} in the netlist")
    tracer = Tracer(modules)
    chains = tracer.trace(args.top)
    cycles = max(chain["length"] for chain in chains) + CHECK_BITS
    streams = [chain_bits(chain["number"], cycles, args.seed) for chain in chains]

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "stimulus.txt", "w") as stimulus:
        for cycle in range(cycles):
            stimulus.write("".join(streams[n][cycle] for n in reversed(range(len(chains)))) + "\n")
    trace = {
        "top": args.top,
        "netlist": args.netlist,
        "flops": tracer.flop_count(args.top),
        "max_length": args.max_length,
        "cycles": cycles,
        "seed": args.seed,
        "chains": chains,
        "problems": tracer.problems,
    }
    (out / "chains.json").write_text(json.dumps(trace, indent=1))
    print(f"check_scan_shift: {len(chains)} chains traced in {args.top}, {trace['flops']} scan flops, "
          f"{cycles} shift cycles")
    return 0


def read_outputs(path, chains, cycles):
    if not path.exists():
        raise CheckError(f"the simulation wrote no {path}")
    lines = path.read_text().split()
    if not lines or lines[-1] != str(cycles) or lines[-2:-1] != ["end"]:
        raise CheckError(f"{path} does not end after {cycles} cycles")
    rows = lines[:-2]
    if len(rows) != cycles or any(len(row) != chains for row in rows):
        raise CheckError(f"{path} holds {len(rows)} rows, not {cycles} of {chains} bits")
    return ["".join(row[chains - 1 - n] for row in rows).lower() for n in range(chains)]


def source_of(observed, streams, limit):
    """Names the input stream that an output follows, if any."""
    cycles = len(observed)
    for delay in range(0, cycles - MATCH_BITS + 1):
        window = observed[delay:]
        for number, stream in enumerate(streams):
            head = stream[: cycles - delay]
            if window == head:
                return f"shows scan_in[{number}] after {delay} cycles"
            if window == invert(head):
                return f"shows scan_in[{number}] inverted after {delay} cycles"
        if delay > limit:
            break
    return None


def diagnose(observed, streams, limit):
    tail = observed[-CHECK_BITS:]
    unknown = sum(bit not in "01" for bit in tail)
    if unknown:
        return f"unknown in {unknown} of its last {len(tail)} cycles"
    if len(set(tail)) == 1:
        return f"stuck at {tail[0]}"
    return source_of(observed, streams, limit) or "follows no scan input"


def compare(args):
    out = Path(args.out)
    trace = json.loads((out / "chains.json").read_text())
    chains = trace["chains"]
    cycles = trace["cycles"]
    streams = [chain_bits(chain["number"], cycles, trace["seed"]) for chain in chains]
    outputs = read_outputs(out / "outputs.txt", len(chains), cycles)

    failed = 0
    for chain, observed in zip(chains, outputs):
        number = chain["number"]
        length = chain["length"]
        notes = []
        if chain["problem"]:
            notes.append(f"trace: chain {chain['problem']}")
        elif length > trace["max_length"]:
            notes.append(f"trace: over {trace['max_length']} flops")
        if not chain["problem"]:
            expected = streams[number][: cycles - length]
            if chain["inverted"]:
                expected = invert(expected)
            if observed[length:] != expected:
                miss = next(c for c in range(length, cycles) if observed[c] != expected[c - length])
                notes.append(f"shift: scan_out[{number}] misses from cycle {miss}, "
                             f"{diagnose(observed, streams, trace['max_length'] + CHECK_BITS)}")
        else:
            notes.append(f"shift: scan_out[{number}] {diagnose(observed, streams, cycles)}")
        shown = f"{length:5d}" if not chain["problem"] else "    -"
        polarity = "-       " if chain["problem"] else "inverted" if chain["inverted"] else "true    "
        verdict = "FAIL" if notes else "pass"
        failed += bool(notes)
        print(f"chain {number:2d}  {shown} flops  {polarity}  {verdict}  {'; '.join(notes)}".rstrip())

    for problem in trace["problems"]:
        print(f"netlist: {problem}")
    if failed or trace["problems"]:
        print(f"check_scan_shift: FAIL, {failed} of {len(chains)} chains and "
              f"{len(trace['problems'])} netlist findings in {trace['top']}")
        return 1
    print(f"check_scan_shift: PASS, {len(chains)} chains of {trace['top']} shift "
          f"{trace['flops']} flops in {cycles} cycles")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare", help="trace the chains and write the stimulus")
    first.add_argument("--netlist", action="append", required=True)
    first.add_argument("--top", required=True)
    first.add_argument("--max-length", type=int, default=1500)
    first.add_argument("--seed", type=int, default=1)
    first.add_argument("--out", required=True)
    second = commands.add_parser("compare", help="compare the simulated outputs with the trace")
    second.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        return prepare(args) if args.command == "prepare" else compare(args)
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"check_scan_shift: FAIL  cannot complete the check: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
