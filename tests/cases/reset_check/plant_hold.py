#!/usr/bin/env python3
# ============================================================================
# plant_hold.py    Output register of a netlist that ignores reset
# ============================================================================
"""Writes a copy of a gate-level netlist in which the register behind one
output port holds its value, as a register without reset would."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))

from check_scan_shift import BUFFER, INVERTER, SCAN_FLOP, read_netlist  # noqa: E402

OUTPUT_PINS = ("Y", "QN")


def output_register(module, port):
    drivers = {}
    for instance in module.instances:
        for pin in OUTPUT_PINS:
            if len(instance.pins.get(pin, [])) == 1:
                drivers[instance.pins[pin][0]] = instance
    net = port
    while net in drivers:
        instance = drivers[net]
        if SCAN_FLOP.match(instance.master):
            return instance
        if not (BUFFER.match(instance.master) or INVERTER.match(instance.master)):
            break
        net = instance.pins["A"][0]
    raise SystemExit(f"plant_hold: no register drives {port} through buffers")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    modules = read_netlist([args.netlist])
    register = output_register(modules[args.top], args.port)
    output = register.pins["QN"][0]

    # The flop stores the complement of D, so D takes QN through an inverter
    text = Path(args.netlist).read_text()
    found = re.search(re.escape(register.master) + r"\s+" + re.escape(register.name) + r"\s*\(", text)
    if not found:
        raise SystemExit(f"plant_hold: {register.name} not found in the netlist text")
    end = text.index(";", found.end())
    statement, count = re.subn(r"\.D\(([^()]*)\)", ".D(planted_hold)", text[found.start():end], count=1)
    if count != 1:
        raise SystemExit(f"plant_hold: {register.name} has no D pin")
    text = text[:found.start()] + statement + text[end:]

    header = text.index(";", text.index(f"module {args.top}")) + 1
    text = text[:header] + "\n wire planted_hold;\n" + text[header:]
    last = text.rindex("endmodule")
    text = (text[:last] + f" INVx1_ASAP7_75t_L planted_hold_inverter (.A({output} ),\n"
            "    .Y(planted_hold));\n" + text[last:])
    Path(args.out).write_text(text)
    print(f"plant_hold: {register.name} behind {args.port} holds its value")
    return 0


if __name__ == "__main__":
    sys.exit(main())
