#!/usr/bin/env python3
# ============================================================================
# check_handoff.py    Checks the hand-off folder against sign-off
# ============================================================================
"""Checks that the hand-off folder holds every view of both levels, that
each matches the manifest, and that the layouts, parasitics and tile views
are the ones that sign-off passed."""

import argparse
import hashlib
import json
import os
import re
import sys
import tomllib

LEVELS = ("bin_tile", "bin_top")
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift", "capture")
MANIFEST = "MANIFEST.txt"
TILE_LIB_CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}


def views(level):
    names = [f"{level}.{kind}" for kind in ("odb", "def", "gds", "lef", "v")]
    names += [f"{level}_{corner}.spef" for corner in CORNERS]
    names += [f"{level}_{corner}.lib" for corner in CORNERS]
    names += [f"{level}_{mode}_{corner}.sdc" for mode in MODES for corner in CORNERS]
    names += [f"ir/ir_{level}.txt", f"ir/ir_{level}_vdd.png", f"ir/ir_{level}_vss.png"]
    return [f"{level}/{name}" for name in names]


def sha256(path, skip_comments=False):
    """The file's digest, after its leading comment lines if asked."""
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        if skip_comments:
            line = handle.readline()
            while line.startswith(b"#"):
                line = handle.readline()
            digest.update(line)
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


class Checker:
    def __init__(self, folder, signoff, runs):
        self.folder = folder
        self.signoff = signoff
        self.runs = runs
        self.failures = []
        self.hashes = {}

    def fail(self, message):
        self.failures.append(message)
        print(f"check_handoff: FAIL {message}")

    def digest(self, path):
        if path not in self.hashes:
            self.hashes[path] = sha256(path)
        return self.hashes[path]

    def path(self, name):
        return os.path.join(self.folder, name)

    # ------------------------------------------------------------------------
    # Sign-off runs
    # ------------------------------------------------------------------------

    def run(self, level):
        return os.path.join(self.signoff, self.runs.get(level, level))

    def report(self, level):
        path = os.path.join(self.run(level), "report.json")
        try:
            with open(path, encoding="utf-8") as handle:
                report = json.load(handle)
        except (OSError, ValueError) as error:
            self.fail(f"{level}: cannot read the sign-off report {path}: {error}")
            return None
        if report.get("verdict") != "PASS":
            self.fail(f"{level}: the sign-off verdict in {path} is {report.get('verdict')}, not PASS")
            return None
        if report.get("top") != level:
            self.fail(f"{level}: {path} is the sign-off of {report.get('top')}")
            return None
        return report

    def signed(self, level, report, name, signed_path):
        """The view must be byte-identical to the file that sign-off read."""
        expected = report.get("inputs", {}).get(signed_path)
        if expected is None:
            self.fail(f"{level}: the sign-off report names no input {signed_path}")
        elif os.path.isfile(self.path(name)) and self.digest(self.path(name)) != expected:
            self.fail(f"{name} is not {signed_path} as signed off")

    # ------------------------------------------------------------------------
    # Views
    # ------------------------------------------------------------------------

    def present(self, level):
        for name in views(level):
            path = self.path(name)
            if not os.path.isfile(path):
                self.fail(f"{level}: missing {name}")
            elif os.path.getsize(path) == 0:
                self.fail(f"{level}: {name} is empty")

    def head(self, name, size=4096):
        path = self.path(name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            return None
        with open(path, "rb") as handle:
            return handle.read(size).decode("utf-8", errors="replace")

    def magic(self, name, start):
        """True where the file starts so, or is missing, which present() reports."""
        path = self.path(name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            return True
        with open(path, "rb") as handle:
            return handle.read(len(start)) == start

    def formats(self, level):
        markers = {
            f"{level}/{level}.def": rf"(?m)^DESIGN {level} ;",
            f"{level}/{level}.lef": rf"(?m)^MACRO {level}\b",
            f"{level}/{level}.v": rf"(?m)^module {level}\b",
        }
        markers.update({f"{level}/{level}_{corner}.spef": rf'(?m)^\*DESIGN "{level}"' for corner in CORNERS})
        markers.update({f"{level}/{level}_{corner}.lib": r"(?m)^\s*library\s*\(" for corner in CORNERS})
        for name, pattern in markers.items():
            text = self.head(name, 1 << 16)
            if text is not None and not re.search(pattern, text):
                self.fail(f"{name} does not read as a view of {level}")
        if not self.magic(f"{level}/{level}.gds", b"\x00\x06\x00\x02"):
            self.fail(f"{level}/{level}.gds has no GDS header")
        for rail in ("vdd", "vss"):
            if not self.magic(f"{level}/ir/ir_{level}_{rail}.png", b"\x89PNG"):
                self.fail(f"{level}/ir/ir_{level}_{rail}.png is no PNG")
        text = self.head(f"{level}/ir/ir_{level}.txt", 1 << 16)
        if text is not None and f"ir_map: PASS {level}" not in text:
            self.fail(f"{level}/ir/ir_{level}.txt has no passing drop table")

    def standalone(self, level):
        """Each SDC is plain SDC: no variables, no files read, no helpers."""
        for mode in MODES:
            for corner in CORNERS:
                name = f"{level}/{level}_{mode}_{corner}.sdc"
                path = self.path(name)
                if not os.path.isfile(path) or os.path.getsize(path) == 0:
                    continue
                with open(path, encoding="utf-8", errors="replace") as handle:
                    lines = handle.read().splitlines()
                header = "\n".join(line for line in lines[:20] if line.startswith("#"))
                if "Generated by scripts/write_standalone_sdc.tcl" not in header:
                    self.fail(f"{name} has no generator header")
                if "set_units -time ps -capacitance fF" not in lines:
                    self.fail(f"{name} does not state its units")
                for number, line in enumerate(lines, 1):
                    if line.startswith("#"):
                        continue
                    words = line.split()
                    if words and words[0] in ("source", "set", "if", "proc", "foreach", "include", "read_sdc"):
                        self.fail(f"{name}:{number}: '{words[0]}' is not plain SDC")
                        break
                    if re.search(r"env\(|getenv|at_mean_arrival|mean_clock_arrival", line):
                        self.fail(f"{name}:{number}: reads the environment or a sign-off helper")
                        break
                    depth = 0
                    for char in line:
                        depth += {"{": 1, "}": -1}.get(char, 0)
                        if char == "$" and depth == 0:
                            break
                    else:
                        continue
                    self.fail(f"{name}:{number}: a variable outside braces")
                    break

    # ------------------------------------------------------------------------
    # Sign-off identity
    # ------------------------------------------------------------------------

    def layouts(self, level, report, config, database_def):
        files = config.get("files", {})
        self.signed(level, report, f"{level}/{level}.def", files.get("def", ""))
        self.signed(level, report, f"{level}/{level}.gds", files.get("gds", ""))
        if database_def is None:
            self.fail(f"{level}: no DEF of the database was given, so {level}.odb is unchecked")
        elif not os.path.isfile(database_def):
            self.fail(f"{level}: cannot read the database's DEF {database_def}")
        elif os.path.isfile(self.path(f"{level}/{level}.def")):
            if sha256(database_def, True) != sha256(self.path(f"{level}/{level}.def"), True):
                self.fail(f"{level}/{level}.odb is not the layout that was signed off (its DEF differs)")
        for corner in CORNERS:
            name = f"{level}/{level}_{corner}.spef"
            signed_path = os.path.join(self.run(level), "parasitics", f"{corner}.spef")
            if not os.path.isfile(signed_path):
                self.fail(f"{level}: cannot read the sign-off parasitics {signed_path}")
            elif os.path.isfile(self.path(name)) and self.digest(self.path(name)) != self.digest(signed_path):
                self.fail(f"{name} is not the sign-off's {corner} extraction")

    def tile_views(self, report, config):
        """The tile's LEF and Liberty as the top was signed off with them."""
        macros = [macro for macro in config.get("macro", []) if macro.get("name") == "bin_tile"]
        if len(macros) != 1 or not isinstance(macros[0].get("lib"), dict):
            self.fail("bin_top: the sign-off configuration names no tile LEF and Liberty by corner")
            return
        self.signed("bin_top", report, "bin_tile/bin_tile.lef", macros[0].get("lef", ""))
        libs = macros[0]["lib"]
        for role, corner in TILE_LIB_CORNERS.items():
            if role not in libs:
                self.fail(f"bin_top: the sign-off configuration gives no {role} tile Liberty")
                continue
            expected = report.get("inputs", {}).get(libs[role])
            name = f"bin_tile/bin_tile_{corner}.lib"
            if expected is None:
                self.fail(f"bin_top: the sign-off report names no input {libs[role]}")
            elif os.path.isfile(self.path(name)) and self.digest(self.path(name)) != expected:
                self.fail(f"{name} is not the tile Liberty that bin_top was signed off with ({libs[role]})")

    # ------------------------------------------------------------------------
    # Manifest
    # ------------------------------------------------------------------------

    def manifest(self):
        path = self.path(MANIFEST)
        try:
            with open(path, encoding="utf-8") as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            self.fail(f"cannot read {path}: {error}")
            return
        listed = {}
        commit = None
        for number, line in enumerate(lines, 1):
            match = re.fullmatch(r"([0-9a-f]{64})  +(\d+)  (\S.*)", line)
            if match:
                listed[match.group(3)] = (match.group(1), int(match.group(2)))
            elif re.fullmatch(r"commit  [0-9a-f]{40}", line):
                commit = line.split()[1]
            elif line and not re.fullmatch(r"Heartsease-BIN hand-off views|dirty   (yes|no)|sha256 +bytes  file", line):
                self.fail(f"{MANIFEST}:{number}: cannot read '{line}'")
        if commit is None:
            self.fail(f"{MANIFEST} names no commit")
        found = set()
        for root, _, names in os.walk(self.folder):
            for name in names:
                found.add(os.path.relpath(os.path.join(root, name), self.folder))
        found.discard(MANIFEST)
        for name in sorted(found - set(listed)):
            self.fail(f"{name} is not in {MANIFEST}")
        for name, (digest, size) in sorted(listed.items()):
            full = self.path(name)
            if not os.path.isfile(full):
                self.fail(f"{name} of {MANIFEST} is missing")
            elif os.path.getsize(full) != size or self.digest(full) != digest:
                self.fail(f"{name} differs from its checksum in {MANIFEST}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", nargs="?")
    parser.add_argument("--signoff", default="build/signoff")
    parser.add_argument("--config", action="append", default=[], metavar="LEVEL=TOML")
    parser.add_argument("--database-def", action="append", default=[], metavar="LEVEL=DEF")
    parser.add_argument("--run", action="append", default=[], metavar="LEVEL=RUN",
                        help="the level's sign-off run folder, if not named after the level")
    parser.add_argument("--verdicts", action="store_true", help="check only that both sign-off runs passed")
    args = parser.parse_args()

    configs = {}
    for entry in args.config:
        level, _, path = entry.partition("=")
        try:
            with open(path, "rb") as handle:
                configs[level] = tomllib.load(handle)
        except (OSError, tomllib.TOMLDecodeError) as error:
            print(f"check_handoff: FAIL cannot read {path}: {error}")
            return 1
    database_defs = dict(entry.partition("=")[::2] for entry in args.database_def)
    runs = dict(entry.partition("=")[::2] for entry in args.run)

    checker = Checker(args.folder or ".", args.signoff, runs)
    reports = {level: checker.report(level) for level in LEVELS}
    if args.verdicts:
        if checker.failures:
            print("check_handoff: FAIL run make signoff before make handoff")
            return 1
        print("check_handoff: both sign-off runs passed")
        return 0

    if args.folder is None or not os.path.isdir(args.folder):
        print(f"check_handoff: FAIL no hand-off folder {args.folder}")
        return 1
    for level in LEVELS:
        if level not in configs:
            checker.fail(f"{level}: no sign-off configuration given")
    for level in LEVELS:
        checker.present(level)
        checker.formats(level)
        checker.standalone(level)
        if reports[level] and level in configs:
            checker.layouts(level, reports[level], configs[level], database_defs.get(level))
    if reports["bin_top"] and "bin_top" in configs:
        checker.tile_views(reports["bin_top"], configs["bin_top"])
    checker.manifest()

    if checker.failures:
        print(f"check_handoff: FAIL {len(checker.failures)} faults in {args.folder}")
        return 1
    print(f"check_handoff: PASS {args.folder}: {sum(len(views(level)) for level in LEVELS)} views, "
          "layouts, parasitics and tile views as signed off, manifest matches")
    return 0


if __name__ == "__main__":
    sys.exit(main())
