#!/usr/bin/env python3
# ============================================================================
# plant_fault.py    Deliberate scan faults for the shift check
# ============================================================================
"""Writes a copy of a stitched netlist, or of a chain trace, with one
deliberate scan fault."""

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))

from check_scan_shift import Tracer, read_netlist  # noqa: E402


def statement_span(text, master, name):
    match = re.search(re.escape(master) + r"\s+" + re.escape(name) + r"\s*\(", text)
    if not match:
        raise SystemExit(f"plant_fault: {name} not found in the netlist text")
    return match.start(), text.index(";", match.end())


def set_pin(text, master, name, pin, net):
    start, end = statement_span(text, master, name)
    statement = text[start:end]
    changed, count = re.subn(r"\." + pin + r"\(([^()]*)\)", lambda _: f".{pin}({net})", statement, count=1)
    if count != 1:
        raise SystemExit(f"plant_fault: {name} has no {pin} pin")
    return text[:start] + changed + text[end:]


def pin_text(text, master, name, pin):
    start, end = statement_span(text, master, name)
    match = re.search(r"\." + pin + r"\(([^()]*)\)", text[start:end])
    if not match:
        raise SystemExit(f"plant_fault: {name} has no {pin} pin")
    return match.group(1)


# The SI pins of the flops at one depth of two chains are swapped, so each
# chain runs on in the other's flops and leaves by the other's port.
def cross(args):
    text = Path(args.netlist).read_text()
    tracer = Tracer(read_netlist([args.netlist] + args.blocks))
    tracer.trace(args.top)
    members = tracer.members[args.top]
    first, second = (members[number][args.depth] for number in args.chains)
    first_net = pin_text(text, first.master, first.name, "SI")
    second_net = pin_text(text, second.master, second.name, "SI")
    text = set_pin(text, first.master, first.name, "SI", second_net)
    text = set_pin(text, second.master, second.name, "SI", first_net)
    Path(args.out).write_text(text)
    print(f"plant_fault: SI of {first.name} and {second.name} swapped "
          f"(chains {args.chains[0]} and {args.chains[1]}, flop {args.depth})")


# The first clock gate loses its test enable, so its flops take a clock of
# unknown value during shift.
def gate(args):
    text = Path(args.netlist).read_text()
    match = re.search(r"^\s*(ICGx\w+)\s+(\\\S+|\S+)\s*\(", text, re.M)
    if not match:
        raise SystemExit("plant_fault: no clock gate in the netlist")
    text = set_pin(text, match.group(1), match.group(2), "SE", "1'b0")
    Path(args.out).write_text(text)
    print(f"plant_fault: SE of {match.group(2)} tied low")


# The trace is told that one chain holds a flop more than it does.
def length(args):
    trace = json.loads(Path(args.trace).read_text())
    chain = trace["chains"][args.chain]
    chain["length"] += args.by
    Path(args.out).write_text(json.dumps(trace, indent=1))
    print(f"plant_fault: chain {args.chain} expected at {chain['length']} flops")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    faults = parser.add_subparsers(dest="fault", required=True)
    crossed = faults.add_parser("cross")
    crossed.add_argument("--netlist", required=True)
    crossed.add_argument("--top", required=True)
    crossed.add_argument("--block", dest="blocks", action="append", default=[],
                         help="netlist of a block that the netlist instantiates")
    crossed.add_argument("--chains", type=int, nargs=2, default=[2, 5])
    crossed.add_argument("--depth", type=int, default=100)
    crossed.add_argument("--out", required=True)
    gated = faults.add_parser("gate")
    gated.add_argument("--netlist", required=True)
    gated.add_argument("--out", required=True)
    longer = faults.add_parser("length")
    longer.add_argument("--trace", required=True)
    longer.add_argument("--chain", type=int, default=3)
    longer.add_argument("--by", type=int, default=1)
    longer.add_argument("--out", required=True)
    args = parser.parse_args()
    {"cross": cross, "gate": gate, "length": length}[args.fault](args)
    return 0


if __name__ == "__main__":
    sys.exit(main())
