#!/usr/bin/env python3
# ============================================================================
# check_vt_mix.py    SLVT share and clock-path flavour of the cells
# ============================================================================
"""Fails when SLVT cells exceed their share of a netlist or DEF, or when a
flop or clock gate is not of the flavour asked for."""

import argparse
import re
import sys

FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CLOCK_GATE = re.compile(r"^ICG")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
ASAP7_CELL = re.compile(r"^([A-Za-z0-9]+)_ASAP7_75t_([A-Z]+)$")
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def masters_from_verilog(lines):
    for line in lines:
        match = VERILOG_INSTANCE.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
            yield match.group(1)


def masters_from_def(lines):
    inside = False
    for line in lines:
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            return
        if inside:
            match = DEF_COMPONENT.match(line)
            if match:
                yield match.group(2)
    if inside:
        raise ValueError("COMPONENTS section has no end")


def count(path):
    with open(path, encoding="utf-8", errors="replace") as handle:
        lines = handle.read().splitlines()
    if path.endswith(".def") or any(line.startswith("DESIGN ") for line in lines[:50]):
        masters = masters_from_def(lines)
    else:
        masters = masters_from_verilog(lines)
    counts = {name: 0 for name in FLAVOURS.values()}
    gates = {name: 0 for name in FLAVOURS.values()}
    flops = {name: 0 for name in FLAVOURS.values()}
    unknown = {}
    for master in masters:
        match = ASAP7_CELL.match(master)
        if not match:
            continue
        if PHYSICAL.match(match.group(1)):
            continue
        flavour = FLAVOURS.get(match.group(2))
        if flavour is None:
            unknown[master] = unknown.get(master, 0) + 1
            continue
        counts[flavour] += 1
        if CLOCK_GATE.match(match.group(1)):
            gates[flavour] += 1
        elif FLOP.match(match.group(1)):
            flops[flavour] += 1
    return counts, gates, flops, unknown


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("design", help="gate netlist (.v) or placed DEF")
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share in percent")
    parser.add_argument("--report", help="also write the table to this file")
    parser.add_argument("--clock-vt", choices=sorted(FLAVOURS.values()),
                        help="flavour that every flop and clock gate must have")
    args = parser.parse_args()

    try:
        counts, gates, flops, unknown = count(args.design)
    except (OSError, ValueError) as error:
        print(f"check_vt_mix: FAIL, cannot read {args.design}: {error}")
        return 1

    total = sum(counts.values())
    lines = [f"{'Flavour':<8} {'Cells':>8} {'Share':>7} {'Flops':>7} {'Gates':>7}"]
    for flavour, number in counts.items():
        share = 100.0 * number / total if total else 0.0
        lines.append(f"{flavour:<8} {number:>8} {share:>6.1f}% {flops[flavour]:>7} {gates[flavour]:>7}")
    lines.append(f"{'total':<8} {total:>8} {'':>7} {sum(flops.values()):>7} {sum(gates.values()):>7}")
    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w", encoding="utf-8") as handle:
            handle.write(text + "\n")

    if unknown:
        print(f"check_vt_mix: FAIL, cells of an unknown flavour: {', '.join(sorted(unknown))}")
        return 1
    if total == 0:
        print(f"check_vt_mix: FAIL, no standard cell found in {args.design}")
        return 1
    if args.clock_vt:
        off_gates = sum(number for flavour, number in gates.items() if flavour != args.clock_vt)
        off_flops = sum(number for flavour, number in flops.items() if flavour != args.clock_vt)
        if off_gates or off_flops:
            print(f"check_vt_mix: FAIL, {off_flops} flops and {off_gates} clock gates are not {args.clock_vt}")
            return 1
    share = 100.0 * counts["SLVT"] / total
    if share > args.limit:
        print(f"check_vt_mix: FAIL, SLVT is {share:.1f}% of cells, over {args.limit:g}%")
        return 1
    clock_text = ""
    if args.clock_vt:
        clock_text = f", {sum(flops.values())} flops and {sum(gates.values())} clock gates {args.clock_vt}"
    print(f"check_vt_mix: PASS, SLVT is {share:.1f}% of cells (limit {args.limit:g}%){clock_text}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
