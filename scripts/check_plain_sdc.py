#!/usr/bin/env python3
"""Fails where a written SDC still needs the helper or times differently from its source."""

import argparse
import csv
import math
import re
import sys
from pathlib import Path

SUMMARY_KEYS = ("setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps")
COUNT_KEYS = ("endpoints", "unconstrained_endpoints")
SOURCE = re.compile(r"^\s*source\b")
UNITS = re.compile(r"^set_units -time ps -capacitance fF$")
TIMING_COMMAND = re.compile(r"^(create_clock|create_generated_clock|set_input_delay|set_output_delay)\b")
REFERENCE = re.compile(r"-clock \[get_clocks \{([^}]*)\}\].*-reference_pin \[get_pins \{([^}]*)\}\]")


def read_summary(path):
    pairs = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) != 2:
            raise ValueError(f"{path}: unread line '{line}'")
        pairs[words[0]] = words[1]
    return pairs


def read_slacks(path):
    slacks = {}
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            key = (row["kind"], row["pin"])
            if key in slacks:
                raise ValueError(f"{path}: {row['kind']} {row['pin']} listed twice")
            slacks[key] = (row["setup_ps"], row["hold_ps"])
    if not slacks:
        raise ValueError(f"{path}: no pins")
    return slacks


def difference(first, second):
    """The gap between two slacks in ps, infinite where only one is timed."""
    if first == second:
        return 0.0
    try:
        return abs(float(first) - float(second))
    except ValueError:
        return math.inf


# WRITTEN FILE
def sdc_faults(path):
    faults = []
    references = {}
    units_line = None
    first_timing = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if UNITS.match(line) and units_line is None:
            units_line = number
        if TIMING_COMMAND.match(line) and first_timing is None:
            first_timing = number
        if SOURCE.match(line):
            faults.append(f"{path.name} line {number} sources a file")
        if "at_mean_arrival" in line:
            faults.append(f"{path.name} line {number} calls at_mean_arrival")
        match = REFERENCE.search(line)
        if match:
            references.setdefault(match.group(1), set()).add(match.group(2))
    if not references:
        faults.append(f"{path.name} gives no port budget a reference pin")
    if units_line is None:
        faults.append(f"{path.name} has no 'set_units -time ps -capacitance fF' line")
    elif first_timing is not None and first_timing < units_line:
        faults.append(f"{path.name} states its units on line {units_line}, after a timing command on line {first_timing}")
    return faults, references


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--label", required=True, help="level, mode and corner, for the report")
    parser.add_argument("--sdc", required=True, type=Path, help="the written SDC")
    parser.add_argument("--original", required=True, type=Path, help="stem of the tables under the source SDC")
    parser.add_argument("--written", required=True, type=Path, help="stem of the tables under the written SDC")
    parser.add_argument("--tolerance-ps", type=float, default=0.1)
    parser.add_argument("--report", required=True, type=Path)
    args = parser.parse_args()

    try:
        faults, references = sdc_faults(args.sdc)
        original = read_summary(args.original.with_suffix(".txt"))
        written = read_summary(args.written.with_suffix(".txt"))
        before = read_slacks(args.original.with_suffix(".tsv"))
        after = read_slacks(args.written.with_suffix(".tsv"))
    except (OSError, ValueError, KeyError) as error:
        return finish(args, [f"{args.label}: unread input"], [str(error)])
    for key in SUMMARY_KEYS + COUNT_KEYS:
        if key not in original or key not in written:
            faults.append(f"{key} missing from the summaries")
            continue
        gap = difference(original[key], written[key])
        if (key in COUNT_KEYS and original[key] != written[key]) or gap > args.tolerance_ps:
            faults.append(f"{key} {original[key]} under the source SDC, {written[key]} under the written one")

    # EVERY INPUT AND ENDPOINT
    for kind, pin in sorted(set(before) ^ set(after)):
        faults.append(f"{kind} {pin} is timed in only one session")
    largest = 0.0
    apart = []
    for key in sorted(set(before) & set(after)):
        for side, old, new in zip(("setup", "hold"), before[key], after[key]):
            gap = difference(old, new)
            largest = max(largest, gap)
            if gap > args.tolerance_ps:
                apart.append((gap, f"{key[0]} {key[1]} {side} slack {old} against {new} ps"))
    if apart:
        shown = "; ".join(text for _, text in sorted(apart, reverse=True)[:5])
        faults.append(f"{len(apart)} slacks differ by more than {args.tolerance_ps} ps, such as {shown}")

    pins = ", ".join(f"{clock} from {' '.join(sorted(names))}" for clock, names in sorted(references.items()))
    lines = [f"{args.label}: setup WNS {original.get('setup_wns_ps', '?')} ps, hold WNS "
             f"{original.get('hold_wns_ps', '?')} ps, {original.get('unconstrained_endpoints', '?')} unconstrained "
             f"of {original.get('endpoints', '?')} endpoints, {len(before)} pins compared, largest difference "
             f"{largest:.3f} ps; reference {pins or 'none'}"]
    return finish(args, lines, faults)


def finish(args, lines, faults):
    lines = lines + [f"FAIL {fault}" for fault in faults]
    lines.append(f"{args.label} plain constraints: {'FAIL' if faults else 'PASS'}")
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
