#!/usr/bin/env python3
# ============================================================================
# grade_paths.py    Failing ends by unit and path class
# ============================================================================
"""Groups the paths of grade_timing.tcl reports by the unit that holds most
of their cell delay, and gives for each class its count of ends below zero
and below the goal, and the worst path's depth, cell and wire delay."""

import argparse
import re
import sys

# Instance prefix, class
CLASSES = [
    ("u_setup", "setup unit"),
    ("u_stepper", "stepper"),
    ("u_evaluators", "evaluators"),
    ("u_mask", "mask"),
    ("u_encoder", "encoder"),
    ("u_packer", "packer"),
    ("u_input", "input"),
    ("u_distributor", "distributor and arms"),
    ("u_return", "record return"),
    ("u_wbuf", "write buffers"),
    ("u_drainer.u_lists", "lists"),
    ("u_drainer", "drainer"),
    ("u_resets", "resets"),
    ("u_tile", "tile views"),
]

LINE = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+) [\^v] (\S+)(?: \((\S+)\))?\s*$")


def fail(message):
    print(f"grade_paths: FAIL {message}")
    sys.exit(1)


def unit_of(name):
    for prefix, label in CLASSES:
        if name.startswith(prefix):
            return label
    return None


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def parse(block):
    start = re.search(r"^Startpoint: (\S+)", block, re.M)
    end = re.search(r"^Endpoint: (\S+)", block, re.M)
    slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
    group = re.search(r"^Path Group: (\S+)", block, re.M)
    if not (start and end and slack and group):
        fail("a path without start, end, group or slack")
    arrival = block.split("data arrival time", 1)
    if len(arrival) != 2:
        fail(f"no data arrival at {end.group(1)}")
    lines = arrival[0].splitlines()
    begin = None
    for index, text in enumerate(lines):
        if "clock network delay" in text or re.search(r"input external delay", text):
            begin = index + 1
    if begin is None:
        fail(f"no launch in the path to {end.group(1)}")
    cells = []
    wire = 0.0
    previous = None
    for text in lines[begin:]:
        match = LINE.match(text)
        if not match:
            continue
        delay = float(match.group(1))
        pin = match.group(3)
        instance = instance_of(pin)
        if previous is not None and instance is not None and instance == previous:
            cells.append((instance, match.group(4) or "", delay))
        else:
            wire += delay
        previous = instance
    if not cells:
        fail(f"no cell in the path to {end.group(1)}")
    start_pin = start.group(1)
    end_pin = end.group(1)

    # Depth counts the gates after the launching register or block
    logic = cells[1:] if cells[0][0] == start_pin else cells
    share = {}
    for instance, _, delay in cells:
        label = unit_of(instance)
        if label == "tile views":
            label = unit_of(end_pin) or label
        if label is not None:
            share[label] = share.get(label, 0.0) + delay
    if group.group(1) in ("asynchronous", "path", "**default**") or "max_delay" in block:
        label = "crossings and resets"
    elif share:
        label = max(share, key=share.get)
    else:
        label = unit_of(end_pin) or unit_of(start_pin) or "ports"
    if unit_of(end_pin) is None and unit_of(start_pin) is None and "/" not in end_pin:
        label = f"port {end_pin.split('[')[0]}"
    elif "/" not in start_pin and share == {}:
        label = f"port {start_pin.split('[')[0]}"
    return {
        "slack": float(slack.group(1)),
        "start": start_pin,
        "end": end_pin,
        "group": group.group(1),
        "class": label,
        "depth": len(logic),
        "cell": sum(delay for _, _, delay in cells),
        "wire": wire,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--goal", type=float, required=True, help="slack goal, ps")
    parser.add_argument("reports", nargs="+")
    args = parser.parse_args()
    for name in args.reports:
        try:
            text = open(name).read()
        except OSError as error:
            fail(str(error))
        blocks = ["Startpoint: " + b for b in text.split("Startpoint: ")[1:]]
        paths = [parse(b) for b in blocks]
        print(f"# {name}: {len(paths)} ends below {args.goal:g} ps")
        classes = {}
        for path in paths:
            classes.setdefault(path["class"], []).append(path)
        print(f"{'class':<24} {'<0':>5} {'<goal':>6} {'worst':>8} {'depth':>5} {'cell':>7} {'wire':>7}  worst path")
        for label, members in sorted(classes.items(), key=lambda item: min(p["slack"] for p in item[1])):
            worst = min(members, key=lambda p: p["slack"])
            below = sum(1 for p in members if p["slack"] < 0)
            print(f"{label:<24} {below:>5} {len(members):>6} {worst['slack']:>8.1f} {worst['depth']:>5} "
                  f"{worst['cell']:>7.1f} {worst['wire']:>7.1f}  {worst['start']} -> {worst['end']}")
        print()


if __name__ == "__main__":
    main()
