#!/usr/bin/env python3
# ============================================================================
# cell_units.py    Cells and flops of a flat netlist by unit
# ============================================================================
"""Counts the cells and flops of a flat netlist by unit."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\\?([^\s(]+)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    args = parser.parse_args()

    level = None
    units = {}
    with open(args.netlist, encoding="utf-8", errors="replace") as handle:
        for line in handle:
            if level is None:
                found = re.match(r"^\s*module\s+(\w+)", line)
                if found:
                    level = found.group(1)
                continue
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            master, name = match.groups()
            if master.startswith(("TAPCELL", "FILLER", "DECAP")):
                continue
            unit = name.split(".", 1)[0] if "." in name else level
            cells, flops = units.get(unit, (0, 0))
            is_flop = master.startswith(("DFF", "SDF"))
            units[unit] = (cells + 1, flops + (1 if is_flop else 0))

    if not units:
        print(f"cell_units: no cell found in {args.netlist}", file=sys.stderr)
        return 1
    print(f"{'Unit':<16} {'Cells':>8} {'Flops':>8}")
    for unit in sorted(units):
        cells, flops = units[unit]
        print(f"{unit:<16} {cells:>8} {flops:>8}")
    total_cells = sum(cells for cells, _ in units.values())
    total_flops = sum(flops for _, flops in units.values())
    print(f"{'total':<16} {total_cells:>8} {total_flops:>8}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
