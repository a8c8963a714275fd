#!/usr/bin/env python3
# ============================================================================
# path_summary.py    One line per path: slack, clocks, data and wire
# ============================================================================
"""Summarize full_clock_expanded path reports: slack, launch and capture
clock arrival, skew, data delay and the share of it in buffers."""

import re
import sys


def fail(message):
    print(f"path_summary: FAIL {message}")
    sys.exit(1)


def summarize(path):
    start = re.search(r"^Startpoint: (\S+)", path, re.M)
    end = re.search(r"^Endpoint: (\S+)", path, re.M)
    slack = re.search(r"(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", path)
    if not (start and end and slack):
        fail("a path without start, end or slack")
    # Lines with a time column: cap, slew, delay, time, edge, pin (cell)
    rows = re.findall(r"^\s*(?:\d+\s+[\d.]+\s+)?[\d.]+\s+(-?[\d.]+)\s+(-?[\d.]+) [\^v] (\S+)(?: \((\S+)\))?", path, re.M)
    halves = path.split("data arrival time", 1)
    launch_clock = capture_clock = None
    data = buffers = 0.0
    for delay, time, pin, cell in re.findall(r"^\s*(?:\d+\s+[\d.]+\s+)?[\d.]+\s+(-?[\d.]+)\s+(-?[\d.]+) [\^v] (\S+)(?: \((\S+)\))?", halves[0], re.M):
        if pin.endswith("/CLK") or pin.endswith("/clk") or pin.endswith("/CK"):
            launch_clock = float(time)
            data = 0.0
            buffers = 0.0
            continue
        if launch_clock is not None:
            data += float(delay)
            if cell and re.match(r"(BUF|HB)", cell):
                buffers += float(delay)
    captured = re.findall(r"^\s*(?:\d+\s+[\d.]+\s+)?[\d.]+\s+(-?[\d.]+)\s+(-?[\d.]+) \^ (\S+/(?:CLK|clk|GCLK|CK))", halves[1] if len(halves) > 1 else "", re.M)
    period = re.search(r"^\s+([\d.]+)\s+([\d.]+)\s+clock \S+ \(rise edge\)", halves[1] if len(halves) > 1 else "", re.M)
    if captured and period:
        capture_clock = float(captured[-1][1]) - float(period.group(2))
    return (float(slack.group(1)), launch_clock, capture_clock, data, buffers, start.group(1), end.group(1))


def main():
    if len(sys.argv) < 2:
        fail("no report given")
    for name in sys.argv[1:]:
        try:
            text = open(name).read()
        except OSError as error:
            fail(str(error))
        paths = [p for p in text.split("Startpoint: ")[1:] if "Path Group: path delay" not in p]
        if not paths:
            fail(f"{name} holds no clocked path")
        print(f"# {name}")
        print(f"{'slack':>7} {'launch':>7} {'capture':>7} {'skew':>6} {'data':>7} {'buffers':>7}  path")
        rows = sorted(summarize("Startpoint: " + p) for p in paths)
        for slack, launch, capture, data, buffers, start, end in rows:
            skew = (capture - launch) if (launch is not None and capture is not None) else float("nan")
            show = lambda value: f"{value:7.1f}" if value is not None else "      -"
            print(f"{slack:7.1f} {show(launch)} {show(capture)} {skew:6.1f} {data:7.1f} {buffers:7.1f}  {start} -> {end}")
        print()


if __name__ == "__main__":
    main()
