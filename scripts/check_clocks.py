#!/usr/bin/env python3
"""Fails on a clock pin over its slew limit or a port register outside its window."""

import argparse
import csv
import gzip
import re
import statistics
import sys
from pathlib import Path

TOKEN = re.compile(r'(\w+)\s*\(\s*"?([^)"]*)"?\s*\)\s*\{|(\})|'
                   r'(default_max_transition|max_transition|time_unit)\s*:\s*"?([\w.]+)"?\s*;')
UNIT_PS = {"1ps": 1.0, "10ps": 10.0, "100ps": 100.0, "1ns": 1000.0}


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as stream:
        return stream.read()


# LIBERTY LIMITS
# Each pin's max_transition, else its library's default, in ps.
def read_limits(paths):
    limits = {}
    defaults = {}
    for path in paths:
        scale = 1.0
        library_default = None
        stack = []
        for match in TOKEN.finditer(read_text(Path(path))):
            group, name, close, key, value = match.groups()
            if group:
                stack.append((group, name.strip()))
            elif close:
                if stack:
                    stack.pop()
            elif key == "time_unit":
                scale = UNIT_PS.get(value, 1.0)
            elif key == "default_max_transition":
                library_default = float(value) * scale
            elif key == "max_transition":
                cell = next((name for kind, name in stack if kind == "cell"), None)
                pin = next((name for kind, name in reversed(stack) if kind in ("pin", "bus", "bundle")), None)
                if cell and pin:
                    limits[(cell, pin)] = float(value) * scale
            if group == "cell" and library_default is not None:
                defaults[name.strip()] = library_default
    return limits, defaults


def read_table(path):
    with open(path) as stream:
        return list(csv.DictReader(stream, delimiter="\t"))


def read_pairs(path):
    pairs = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 2:
            pairs[words[0]] = words[1]
    return pairs


def port_name(pin):
    name = pin.rsplit("/", 1)[-1]
    return re.sub(r"\[\d+\]$", "", name), name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--dir", required=True, type=Path, help="folder of the sessions' tables")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"])
    parser.add_argument("--libs", nargs="+", action="append", required=True,
                        help="Liberty files of one corner, given once for each corner in order")
    parser.add_argument("--report", required=True, type=Path)
    args = parser.parse_args()
    if len(args.libs) != len(args.corners):
        parser.error("give --libs once for each corner")

    lines = [f"clock report of {args.level}", ""]
    faults = []
    limits_of = {corner: read_limits(libs) for corner, libs in zip(args.corners, args.libs)}
    for mode in args.modes:
        for corner in args.corners:
            limits, defaults = limits_of[corner]
            stem = f"{mode}_{corner}"
            session = args.dir / f"session_{stem}.txt"
            if not session.exists():
                faults.append(f"{mode} at {corner}: no session summary at {session}")
                continue
            summary = read_pairs(session)
            if int(summary.get("tree_pins", "0")) == 0:
                faults.append(f"{mode} at {corner}: no clock tree found from the clock ports")
            lines.append(f"{mode} at {corner} ({summary.get('parasitics', '?')} parasitics)")

            # SKEW AND INSERTION DELAY
            arrivals = {}
            for row in read_table(args.dir / f"arrivals_{stem}.tsv"):
                arrivals.setdefault((row["clock"], row["kind"]), []).append(float(row["arrival_ps"]))
            if not arrivals:
                faults.append(f"{mode} at {corner}: no register has a clock arrival")
            for (clock, kind), values in sorted(arrivals.items()):
                lines.append(f"  {clock:7s} {kind:5s} {len(values):6d} pins, insertion mean {statistics.mean(values):7.1f}"
                             f" min {min(values):7.1f} max {max(values):7.1f} ps, skew {max(values) - min(values):6.1f} ps")

            # SLEW
            worst = {}
            over = []
            unknown = set()
            untimed = []
            for row in read_table(args.dir / f"slews_{stem}.tsv"):
                if row["kind"] == "port":
                    continue
                cell = row["cell"]
                bus, bit = port_name(row["pin"])
                limit = limits.get((cell, bit), limits.get((cell, bus), defaults.get(cell)))
                if limit is None:
                    unknown.add(cell)
                    continue
                if row["slew_ps"] == "none":
                    untimed.append(row["pin"])
                    continue
                slew = float(row["slew_ps"])
                margin = limit - slew
                kind = row["kind"]
                if kind not in worst or margin < worst[kind][0]:
                    worst[kind] = (margin, slew, limit, row["pin"])
                if slew > limit:
                    over.append((slew - limit, f"{row['pin']} {slew:.1f} ps over its {limit:.1f} ps limit"))
            for kind, (margin, slew, limit, pin) in sorted(worst.items()):
                lines.append(f"  slew {kind:8s} worst {slew:6.1f} ps against {limit:6.1f} ps at {pin}")
            if untimed:
                faults.append(f"{mode} at {corner}: no slew at {len(untimed)} clock pins, such as {untimed[0]}")
            for cell in sorted(unknown):
                faults.append(f"{mode} at {corner}: no slew limit for {cell} in the corner's Liberty")
            if over:
                worst_pins = "; ".join(text for _, text in sorted(over, reverse=True)[:5])
                faults.append(f"{mode} at {corner}: {len(over)} clock pins over their slew limit, worst {worst_pins}")

            # PORT REGISTERS
            if int(summary.get("port_faults", "0")):
                faults.append(f"{mode} at {corner}: {summary['port_faults']} port register groups outside the window")
            window = args.dir / f"port_clock_{stem}.txt"
            if window.exists():
                for line in window.read_text().splitlines():
                    if line.startswith("over the"):
                        lines.append("  " + line)
                    elif " port registers " in line or " west registers " in line or " east registers " in line \
                            or (" clock pin " in line and mode == args.modes[0]):
                        lines.append("  " + line.split(" ", 1)[1])
            elif args.level == "pld_top":
                faults.append(f"{mode} at {corner}: no port register report at {window}")
            lines.append("")

    lines += [f"FAIL {fault}" for fault in faults]
    lines.append(f"{args.level} clocks: {'FAIL' if faults else 'PASS'}")
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
