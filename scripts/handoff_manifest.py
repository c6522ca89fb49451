#!/usr/bin/env python3
"""Writes or checks the file list of a hand-off folder, with each file's size and SHA-256."""

import argparse
import hashlib
import subprocess
import sys
from pathlib import Path

NAME = "MANIFEST.txt"


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def listed_files(folder):
    return sorted(path for path in folder.rglob("*") if path.is_file() and path.name != NAME)


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"git {' '.join(words)}: {result.stderr.strip()}")
    return result.stdout


def write(folder):
    commit = git("rev-parse", "HEAD").strip()
    changes = git("status", "--porcelain")
    lines = [f"commit {commit}",
             f"checkout {'clean' if not changes else 'modified'}"]
    lines += [f"changed {line}" for line in changes.splitlines()]
    for path in listed_files(folder):
        lines.append(f"file {path.relative_to(folder)} {path.stat().st_size} {digest(path)}")
    (folder / NAME).write_text("\n".join(lines) + "\n")
    print(f"hand-off manifest: {len(lines) - 2 - len(changes.splitlines())} files, commit {commit[:12]}, "
          f"checkout {'clean' if not changes else 'modified'}")
    return 0


def check(folder):
    faults = []
    manifest = folder / NAME
    if not manifest.is_file():
        print(f"hand-off manifest: FAIL no {manifest}")
        return 1
    listed = {}
    heading = set()
    for number, line in enumerate(manifest.read_text().splitlines(), 1):
        words = line.split()
        if len(words) == 2 and words[0] in ("commit", "checkout"):
            heading.add(words[0])
        elif words and words[0] == "changed":
            continue
        elif len(words) == 4 and words[0] == "file" and words[2].isdigit():
            listed[words[1]] = (int(words[2]), words[3])
        else:
            faults.append(f"line {number} is not read: '{line}'")
    for key in ("commit", "checkout"):
        if key not in heading:
            faults.append(f"no {key} line")
    present = {str(path.relative_to(folder)): path for path in listed_files(folder)}
    for name in sorted(set(present) - set(listed)):
        faults.append(f"{name} is in the folder but not in the manifest")
    for name in sorted(set(listed) - set(present)):
        faults.append(f"{name} is in the manifest but not in the folder")
    for name in sorted(set(listed) & set(present)):
        size, sha = listed[name]
        if present[name].stat().st_size != size or digest(present[name]) != sha:
            faults.append(f"{name} differs from its manifest line")
    for fault in faults:
        print(f"hand-off manifest: FAIL {fault}")
    print(f"hand-off manifest: {len(listed)} files listed, {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--check", action="store_true", help="compare the folder with its manifest")
    args = parser.parse_args()
    try:
        return check(args.folder) if args.check else write(args.folder)
    except (OSError, RuntimeError) as error:
        print(f"hand-off manifest: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
