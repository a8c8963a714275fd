#!/usr/bin/env python3
# ============================================================================
# remove_ports.py    Output ports turned into inner wires
# ============================================================================
"""Writes a netlist whose named output ports are inner wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist, encoding="utf-8") as handle:
        text = handle.read()

    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        print("remove_ports: no module header", file=sys.stderr)
        return 1
    for port in args.port:
        names = [name.strip() for name in header.group(1).split(",")]
        if port not in names:
            print(f"remove_ports: {port} is not a port", file=sys.stderr)
            return 1
        kept = ",\n    ".join(name for name in names if name != port)
        text = text[:header.start(1)] + kept + text[header.end(1):]
        header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, replaced = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
        if replaced != 1:
            print(f"remove_ports: no output declaration of {port}", file=sys.stderr)
            return 1
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
