#!/usr/bin/env python3
# ============================================================================
# strip_macro_power.py    SRAM Liberty copy without internal power
# ============================================================================

import argparse
import re
import sys
from pathlib import Path


def strip_internal_power(text):
    """The text less every internal_power group, and the number removed."""
    kept = []
    position = 0
    removed = 0
    for match in re.finditer(r"^[ \t]*internal_power\s*\([^)]*\)\s*\{", text, re.M):
        if match.start() < position:
            raise ValueError(f"internal_power nested inside another at offset {match.start()}")
        depth = 0
        end = match.end() - 1
        while True:
            if end >= len(text):
                raise ValueError(f"unbalanced braces in the internal_power group at offset {match.start()}")
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        line_end = text.find("\n", end)
        line_end = len(text) if line_end < 0 else line_end + 1
        kept.append(text[position:match.start()])
        position = line_end
        removed += 1
    kept.append(text[position:])
    return "".join(kept), removed


def main():
    parser = argparse.ArgumentParser(description="Copy an SRAM's Liberty view without its internal power tables.")
    parser.add_argument("source", type=Path)
    parser.add_argument("target", type=Path)
    arguments = parser.parse_args()

    text = arguments.source.read_text()
    if text.count("{") != text.count("}"):
        sys.exit(f"{arguments.source}: unbalanced braces")
    try:
        stripped, removed = strip_internal_power(text)
    except ValueError as fault:
        sys.exit(f"{arguments.source}: {fault}")

    # A view with no internal power is the wrong input: its power would then
    # be counted twice, which is what the copy is meant to prevent.
    if removed == 0:
        sys.exit(f"{arguments.source}: no internal_power group found")
    if "internal_power" in stripped:
        sys.exit(f"{arguments.source}: an internal_power group was left behind")
    if stripped.count("timing()") + stripped.count("timing ()") != text.count("timing()") + text.count("timing ()"):
        sys.exit(f"{arguments.source}: a timing group was lost")

    arguments.target.parent.mkdir(parents=True, exist_ok=True)
    arguments.target.write_text(stripped)
    print(f"{arguments.target}: {removed} internal_power groups removed")


if __name__ == "__main__":
    main()
