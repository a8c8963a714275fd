#!/usr/bin/env python3
# ============================================================================
# plant_register_hold.py    Named register of a netlist that ignores reset
# ============================================================================
"""Writes a copy of a gate-level netlist in which one register, found by
the pattern of its instance name, holds its value, as a register without
reset would."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))

from check_scan_shift import SCAN_FLOP, read_netlist  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--register", required=True, help="pattern of the register's instance name")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    module = read_netlist([args.netlist])[args.top]
    found = [instance for instance in module.instances
             if SCAN_FLOP.match(instance.master) and fnmatch.fnmatchcase(instance.name.lstrip("\\"), args.register)]
    if len(found) != 1:
        raise SystemExit(f"plant_register_hold: {len(found)} registers match {args.register}, not one")
    register = found[0]
    output = register.pins["QN"][0]

    # The flop stores the complement of D, so D takes QN through an inverter
    text = Path(args.netlist).read_text()
    start = re.search(re.escape(register.master) + r"\s+" + re.escape(register.name) + r"\s*\(", text)
    if not start:
        raise SystemExit(f"plant_register_hold: {register.name} not found in the netlist text")
    end = text.index(";", start.end())
    statement, count = re.subn(r"\.D\(([^()]*)\)", ".D(planted_hold)", text[start.start():end], count=1)
    if count != 1:
        raise SystemExit(f"plant_register_hold: {register.name} has no D pin")
    text = text[:start.start()] + statement + text[end:]

    header = text.index(";", text.index(f"module {args.top}")) + 1
    text = text[:header] + "\n wire planted_hold;\n" + text[header:]
    last = text.index("endmodule", header)
    text = (text[:last] + f" INVx1_ASAP7_75t_L planted_hold_inverter (.A({output} ),\n"
            "    .Y(planted_hold));\n" + text[last:])
    Path(args.out).write_text(text)
    print(f"plant_register_hold: {register.name} holds its value")
    return 0


if __name__ == "__main__":
    sys.exit(main())
