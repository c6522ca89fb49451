#!/usr/bin/env python3
"""Fails on negative placed or routed slack, or router violations, of a level that signoff/pending does not list."""

import argparse
import fnmatch
import sys
from pathlib import Path


def read_pending(path):
    keys = []
    if not path.exists():
        return keys
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


def read_summary(path):
    # A stage of one corner writes "key value" after a "corner NAME" line; a
    # stage of several corners writes "CORNER key value".
    figures = {}
    corner = "slow"
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[0] == "corner":
            corner = words[1]
        elif len(words) == 2:
            figures[(corner, words[0])] = words[1]
            figures[(None, words[0])] = words[1]
        elif len(words) == 3:
            figures[(words[0], words[1])] = words[2]
    return figures


def judge(item, value, bad, pending, pending_path):
    listed = [row for row in pending if fnmatch.fnmatchcase(item, row)]
    if not bad:
        print(f"PASS  {item} {value}")
        return 0
    if listed:
        print(f"OPEN  {item} {value}, listed as {listed[0]}")
        return 0
    print(f"FAIL  {item} {value}, not in {pending_path}")
    return 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="+")
    parser.add_argument("--stage", default="place")
    parser.add_argument("--build", default="build")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    pending = read_pending(Path(args.pending))
    failures = 0
    for level in args.levels:
        summary = Path(args.build) / level / args.stage / "timing_summary.txt"
        if not summary.exists():
            print(f"FAIL  {level}: no timing summary at {summary}")
            failures += 1
            continue
        figures = read_summary(summary)
        corners = sorted({corner for corner, key in figures if corner and key == "setup_wns_ps"})
        if not corners:
            print(f"FAIL  {level}: no slack in {summary}")
            failures += 1
            continue
        for corner in corners:
            for kind in ("setup", "hold"):
                key = f"{kind}_wns_ps"
                if (corner, key) not in figures:
                    print(f"FAIL  {level}: {corner} {key} missing from {summary}")
                    failures += 1
                    continue
                slack = float(figures[(corner, key)])
                # The project's own items carry no colon, apart from sign-off's keys.
                item = f"{level}.{args.stage}.{kind}.func.{corner}"
                failures += judge(item, f"{slack:.1f} ps", slack < 0.0, pending, args.pending)
        if args.stage == "route":
            if (None, "router_drc") not in figures:
                print(f"FAIL  {level}: router_drc missing from {summary}")
                failures += 1
            else:
                count = int(figures[(None, "router_drc")])
                failures += judge(f"{level}.route.router_drc", f"{count} violations", count > 0, pending, args.pending)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
