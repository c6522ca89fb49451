#!/usr/bin/env python3
"""Fails on negative slack of the flat top and lanes that signoff/pending does not list."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path


def read_pending(path):
    keys = []
    if path.exists():
        for line in path.read_text().splitlines():
            line = line.strip()
            if line and not line.startswith("#"):
                keys.append(line.split()[0])
    return keys


def read_summary(path):
    figures = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 2:
            figures[words[0]] = words[1]
    return figures


def worst_slack(path):
    match = re.search(r"^\s*(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)", path.read_text(), re.M)
    return float(match.group(1)) if match else None


def crossing_path(path):
    text = path.read_text()
    start = re.search(r"^Startpoint: (\S+)", text, re.M)
    end = re.search(r"^Endpoint: (\S+)", text, re.M)
    return f"{start.group(1)} to {end.group(1)}" if start and end else "no path"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, type=Path)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--report", required=True, type=Path)
    args = parser.parse_args()

    pending = read_pending(Path(args.pending))
    lines = ["flat timing of pld_top with every lane's routed netlist", ""]
    lines.append(f"{'mode':10s} {'corner':6s} {'setup WNS':>10s} {'TNS':>10s} {'hold WNS':>10s} {'TNS':>10s}"
                 f" {'crossing setup':>15s} {'crossing hold':>14s}  parasitics")
    results = []
    failures = 0
    for mode in args.modes:
        for corner in args.corners:
            stem = f"{mode}_{corner}"
            summary = args.dir / f"flat_{stem}.txt"
            if not summary.exists():
                results.append(f"FAIL  flat {mode} at {corner}: no summary at {summary}")
                failures += 1
                continue
            figures = read_summary(summary)
            crossing = {kind: worst_slack(args.dir / f"crossing_{kind}_{stem}.txt") for kind in ("setup", "hold")}
            text = {kind: "none" if value is None else f"{value:.1f}" for kind, value in crossing.items()}
            lines.append(f"{mode:10s} {corner:6s} {float(figures['setup_wns_ps']):10.1f} {float(figures['setup_tns_ps']):10.1f}"
                         f" {float(figures['hold_wns_ps']):10.1f} {float(figures['hold_tns_ps']):10.1f}"
                         f" {text['setup']:>15s} {text['hold']:>14s}  {figures.get('parasitics', '?')}")
            for kind in ("setup", "hold"):
                slack = float(figures[f"{kind}_wns_ps"])
                item = f"flat.{kind}.{mode}.{corner}"
                listed = [row for row in pending if ":" not in row and fnmatch.fnmatchcase(item, row)]
                if slack >= 0.0:
                    results.append(f"PASS  {item} {slack:.1f} ps")
                elif listed:
                    results.append(f"OPEN  {item} {slack:.1f} ps, listed as {listed[0]}")
                else:
                    results.append(f"FAIL  {item} {slack:.1f} ps, not in {args.pending}")
                    failures += 1
            for kind in ("setup", "hold"):
                if crossing[kind] is not None:
                    path = crossing_path(args.dir / f"crossing_{kind}_{stem}.txt")
                    lines.append(f"  worst crossing {kind} {crossing[kind]:.1f} ps: {path}")

    lines += [""] + results
    lines.append(f"flat timing: {'FAIL' if failures else 'PASS'}")
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
