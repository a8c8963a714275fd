#!/usr/bin/env python3
# ============================================================================
# gate_enables.py    Clock gates of a tile module as clock enables
# ============================================================================
"""Rewrite each cell_clock_gate of a tile module as the enable that it
implements, for proofs that take one solver step per core_clk cycle.

The gated clock net carries the enable instead, and every register on it
moves to core_clk behind that enable. A gate clocked from another gate
takes the product of both enables. The kit's gate latches its enable while
the clock is low, so with every enable driven from core_clk registers and
inputs that change after the rising edge, the register loads exactly in the
cycles in which the enable is high.

    gate_enables.py IN.sv OUT.sv
"""

import re
import sys

ROOT_CLOCK = "core_clk"

GATE = re.compile(
    r"cell_clock_gate\s+\w+\s*\(\s*"
    r"\.clock\s*\((?P<clock>[^()]*)\)\s*,\s*"
    r"\.enable\s*\((?P<enable>.*?)\)\s*,\s*"
    r"\.test_enable\s*\((?P<test>[^()]*)\)\s*,\s*"
    r"\.gated_clock\s*\((?P<gated>[^()]*)\)\s*"
    r"\);",
    re.S,
)


def rewrite(text):
    gated = []

    def gate_to_enable(match):
        clock = match.group("clock").strip()
        enable = " ".join(match.group("enable").split())
        test = match.group("test").strip()
        net = match.group("gated").strip()
        gated.append(net)
        term = f"(({enable}) || {test})"
        if clock != ROOT_CLOCK:
            term = f"{clock} && {term}"
        return f"assign {net} = {term};"

    text, count = GATE.subn(gate_to_enable, text)
    if re.search(r"cell_clock_gate\s+\w+\s*\(", text):
        raise SystemExit("gate_enables: a clock gate was not understood")

    registers = 0
    for net in gated:
        pattern = re.compile(r"always_ff\s*@\(\s*posedge\s+" + re.escape(net) + r"\s*\)")
        text, found = pattern.subn(f"always_ff @(posedge {ROOT_CLOCK}) if ({net})", text)
        registers += found

    leftover = re.findall(r"posedge\s+(?!" + ROOT_CLOCK + r"\b)[\w\[\]]+", text)
    if leftover:
        raise SystemExit(f"gate_enables: registers left on {', '.join(sorted(set(leftover)))}")
    return text, count, registers


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__.strip().splitlines()[-1].strip())
    with open(sys.argv[1]) as source:
        text, gates, registers = rewrite(source.read())
    with open(sys.argv[2], "w") as target:
        target.write(text)
    print(f"gate_enables: {sys.argv[1]}: {gates} gates, {registers} register blocks")


if __name__ == "__main__":
    main()
