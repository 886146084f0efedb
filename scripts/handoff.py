#!/usr/bin/env python3
# ============================================================================
# handoff.py   Hand-off folder of both levels with its manifest
# ============================================================================
"""Copy the views of each level into one folder and list them in a manifest.

Usage: handoff.py --output DIR --level NAME DATABASE KIND=FILE[,FROM] ... [--level ...]

Each level's files are copied to DIR/NAME/, which is emptied first, under
their own names. FROM says
how a file that its level's own target makes is known to come from the
final DATABASE: 'newer' for a file that must be newer than it, as its make
rule judges, or the path of a stamp that must hold its checksum. A missing
file, or one that does not come from the database, stops the hand-off.
DIR/manifest.csv lists every file with its level, kind, size, sha256 and the
commit of the checkout, marked dirty when the checkout has changes.
"""

import argparse
import csv
import hashlib
import os
import shutil
import subprocess
import sys


def git(*arguments):
    return subprocess.run(["git", *arguments], capture_output=True, text=True, check=True).stdout.strip()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--output", required=True)
    parser.add_argument("--level", nargs="+", action="append", required=True,
                        metavar="NAME DATABASE KIND=FILE")
    arguments = parser.parse_args()

    commit = git("rev-parse", "HEAD")
    describe = git("describe", "--always", "--dirty", "--abbrev=12")
    dirty = describe.endswith("-dirty")
    if dirty:
        commit += "-dirty"

    # Inputs
    problems = []
    levels = []
    for name, database, *entries in arguments.level:
        if not os.path.isfile(database):
            problems.append(f"{name}: no final database {database}")
            continue
        made = os.path.getmtime(database)
        checksum = sha256(database)
        files = []
        for entry in entries:
            kind, _, path = entry.partition("=")
            path, _, source = path.partition(",")
            if not os.path.isfile(path):
                problems.append(f"{name}: {kind} {path} is missing")
            elif source == "newer" and os.path.getmtime(path) < made:
                problems.append(f"{name}: {kind} {path} is older than {database}")
            elif source not in ("", "newer") and checksum not in open(source).read():
                problems.append(f"{name}: {kind} {path} was not made from {database} ({source})")
            else:
                files.append((kind, path))
        levels.append((name, files))
    if problems:
        print("\n".join(f"FAIL  {problem}" for problem in problems))
        return 1

    # Copies and manifest
    # Only the levels' own folders are emptied, because other hand-off
    # files (the activity files of the workloads) share the folder.
    rows = []
    for name, files in levels:
        folder = os.path.join(arguments.output, name)
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
        for kind, path in files:
            target = os.path.join(folder, os.path.basename(path))
            shutil.copyfile(path, target)
            rows.append([name, kind, os.path.relpath(target, arguments.output), os.path.getsize(target),
                         sha256(target), commit, describe])
    manifest = os.path.join(arguments.output, "manifest.csv")
    with open(manifest, "w", newline="") as output:
        writer = csv.writer(output)
        writer.writerow(["level", "kind", "file", "bytes", "sha256", "commit", "describe"])
        writer.writerows(rows)
    print(f"handoff: {len(rows)} files of {len(levels)} levels in {arguments.output}, commit {describe}")
    if dirty:
        print("handoff: the checkout has changes, so the manifest marks its commit dirty")
    return 0


if __name__ == "__main__":
    sys.exit(main())
