#!/usr/bin/env python3
# ============================================================================
# bench_goals.py    Testbench figures of one period against the goals
# ============================================================================
"""Reads the logs of every testbench run made at one core period, checks
that each run passed, and holds the bench figures to the goals of a limits
file whose figures start with bench_, or whose value is a formula of them."""

import argparse
import re
import sys
import tomllib


def fail(message):
    print(f"bench_goals: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limits", required=True)
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()

    figures = {}
    failed = []
    for name in args.logs:
        try:
            text = open(name).read()
        except OSError as error:
            fail(str(error))
        periods = set(re.findall(r"^INFO: test \S+, seed \d+, core period ([\d.]+) ns", text, re.M))
        if not periods:
            fail(f"{name} names no core period")
        if any(abs(float(p) - args.period_ns) > 1e-4 for p in periods):
            fail(f"{name} ran at {sorted(periods)} ns, not {args.period_ns}")
        if not re.search(r"^BENCH PASS$", text, re.M) or re.search(r"^BENCH FAIL", text, re.M):
            failed.append(name)
        for figure, value in re.findall(r"^FIGURE (\S+) (-?[\d.]+)$", text, re.M):
            figures["bench_" + figure] = float(value)

    try:
        limits = tomllib.load(open(args.limits, "rb"))
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(str(error))

    status = 0
    checked = 0
    for goal in limits.get("goal", []):
        figure = goal.get("figure", "")
        formula = goal.get("value", figure)
        names = re.findall(r"bench_\w+", formula)
        if not names:
            continue
        missing = [n for n in names if n not in figures]
        if missing:
            print(f"bench_goals: FAIL {figure}: no figure {', '.join(missing)} in the logs")
            status = 1
            continue
        value = eval(formula, {"__builtins__": {}}, figures)
        verdict = "pass"
        if "max" in goal and value > goal["max"]:
            verdict = "FAIL"
        if "min" in goal and value < goal["min"]:
            verdict = "FAIL"
        bounds = " ".join(f"{key} {goal[key]:g}" for key in ("min", "max") if key in goal)
        print(f"bench_goals: {figure} {value:.1f} ({bounds}) {verdict}")
        checked += 1
        if verdict == "FAIL":
            status = 1

    if checked == 0:
        print(f"bench_goals: FAIL no bench goal of {args.limits} was checked")
        status = 1
    for name in failed:
        print(f"bench_goals: FAIL run {name} did not pass")
        status = 1
    print(f"bench_goals: {'PASS' if status == 0 else 'FAIL'}, {len(args.logs)} runs at {args.period_ns} ns, {checked} goals")
    sys.exit(status)


if __name__ == "__main__":
    main()
