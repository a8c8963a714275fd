#!/usr/bin/env python3
# ============================================================================
# handoff_manifest.py    Manifest of the hand-off folder
# ============================================================================
"""Lists every file of the hand-off folder with its size and SHA-256, and
the commit that the views were built from."""

import argparse
import hashlib
import os
import subprocess
import sys

MANIFEST = "MANIFEST.txt"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*args):
    result = subprocess.run(["git", *args], capture_output=True, text=True, check=True)
    return result.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    args = parser.parse_args()

    try:
        commit = git("rev-parse", "HEAD").strip()
        dirty = "yes" if git("status", "--porcelain").strip() else "no"
    except (OSError, subprocess.CalledProcessError) as error:
        print(f"handoff_manifest: FAIL cannot read the commit: {error}")
        return 1

    files = []
    for root, _, names in os.walk(args.folder):
        for name in names:
            path = os.path.relpath(os.path.join(root, name), args.folder)
            if path != MANIFEST:
                files.append(path)
    if not files:
        print(f"handoff_manifest: FAIL {args.folder} holds no files")
        return 1

    lines = [
        "Heartsease-BIN hand-off views",
        "",
        f"commit  {commit}",
        f"dirty   {dirty}",
        "",
        f"{'sha256':<64}  {'bytes':>12}  file",
    ]
    for path in sorted(files):
        full = os.path.join(args.folder, path)
        lines.append(f"{sha256(full)}  {os.path.getsize(full):>12}  {path}")

    with open(os.path.join(args.folder, MANIFEST), "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"handoff_manifest: {len(files)} files, commit {commit[:12]}, dirty {dirty}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
