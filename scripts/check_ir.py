#!/usr/bin/env python3
"""Fails when the drops of both levels on one rail, at 1.25 times peak power, exceed the limit."""

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path


# A report whose layout has changed since it was written is stale.
def stale_layouts(report):
    changed = []
    for name, digest in report.get("inputs", {}).items():
        path = Path(name)
        if path.suffix not in (".def", ".odb"):
            continue
        if not path.exists():
            changed.append(f"{name} is gone")
            continue
        sha = hashlib.sha256()
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 22), b""):
                sha.update(block)
        if sha.hexdigest() != digest:
            changed.append(f"{name} has changed")
    return changed


# DROP OF ONE NET
# Sign-off's ir check gives each supply net an item drop/NET whose text starts
# with the worst drop in percent of the supply.
def net_drop(report, net):
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise LookupError("has no ir check")
    for item in check.get("items", []):
        if item.get("name") == f"drop/{net}":
            match = re.match(r"\s*([-+\d.eE]+) %", item.get("text", ""))
            if not match:
                raise LookupError(f"gives no figure for {net} ({item.get('text', '')})")
            millivolts = re.search(r"([-+\d.eE]+) mV", item["text"])
            return float(match.group(1)), millivolts.group(1) if millivolts else "?", item.get("status")
    raise LookupError(f"has no drop for {net} (ir status {check.get('status')})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", action="append", required=True, metavar="LEVEL=REPORT",
                        help="sign-off report.json of a level")
    parser.add_argument("--rail", action="append", required=True, metavar="RAIL=LEVEL:NET+LEVEL:NET",
                        help="the level nets whose drops add up on one rail")
    parser.add_argument("--scale", type=float, default=1.25, help="power over the peak workload")
    parser.add_argument("--limit-pct", type=float, default=3.0)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    reports = {}
    failures = []
    for entry in args.report:
        level, path = entry.split("=", 1)
        try:
            reports[level] = (json.loads(Path(path).read_text()), path)
        except (OSError, ValueError) as error:
            failures.append(f"{level}: no sign-off report at {path} ({error})")
            continue
        for change in stale_layouts(reports[level][0]):
            failures.append(f"{level}: {path} is stale, since {change}")

    lines = [f"static drop per rail at {args.scale:g} times peak power, limit {args.limit_pct:g}%", ""]
    lines.append(f"{'rail':8s} {'level and net':22s} {'drop at peak':>13s} {'worst':>12s}")
    for entry in args.rail:
        rail, parts = entry.split("=", 1)
        total = 0.0
        complete = True
        for part in parts.split("+"):
            level, net = part.split(":")
            if level not in reports:
                complete = False
                continue
            report, path = reports[level]
            try:
                percent, millivolts, status = net_drop(report, net)
            except LookupError as error:
                failures.append(f"{rail}: {path} {error}")
                complete = False
                continue
            total += percent
            note = "" if status == "pass" else f" (sign-off item {status})"
            lines.append(f"{rail:8s} {level + ' ' + net:22s} {percent:12.3f}% {millivolts:>9s} mV{note}")
        if not complete:
            lines.append(f"{rail:8s} incomplete")
            continue
        scaled = total * args.scale
        verdict = "PASS" if scaled <= args.limit_pct else "FAIL"
        lines.append(f"{rail:8s} {'sum':22s} {total:12.3f}%, at {args.scale:g} times {scaled:.3f}% against"
                     f" {args.limit_pct:g}%: {verdict}")
        if verdict == "FAIL":
            failures.append(f"{rail}: {scaled:.3f}% at {args.scale:g} times peak power, over {args.limit_pct:g}%")
        lines.append("")

    lines += [f"FAIL {failure}" for failure in failures]
    lines.append(f"drop per rail: {'FAIL' if failures else 'PASS'}")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
