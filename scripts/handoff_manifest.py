#!/usr/bin/env python3
# =============================================================================
# handoff_manifest.py : hash list and notes of the hand-off folder
# =============================================================================

import argparse
import hashlib
import os
import sys


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--changes", type=int, required=True, help="lines of git status --porcelain")
    parser.add_argument("--notes", required=True)
    arguments = parser.parse_args()

    files = []
    for folder, _, names in os.walk(arguments.root):
        for name in names:
            path = os.path.relpath(os.path.join(folder, name), arguments.root)
            if path != "MANIFEST":
                files.append(path)
    if not files:
        sys.exit(f"handoff manifest: {arguments.root} is empty")

    tree = "clean" if arguments.changes == 0 else f"with {arguments.changes} uncommitted changes"
    lines = ["# Sculptor-TFE hand-off", f"commit  {arguments.commit}", f"tree    {tree}", ""]
    lines += [line.rstrip("\n") for line in open(arguments.notes)]
    lines += [""]
    lines += [f"{digest(os.path.join(arguments.root, path))}  {path}" for path in sorted(files)]
    with open(os.path.join(arguments.root, "MANIFEST"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"handoff: {len(files)} files in {os.path.join(arguments.root, 'MANIFEST')}, tree {tree}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
