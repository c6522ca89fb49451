#!/usr/bin/env python3
"""Fails when the standard cells' idle power exceeds its share of the peak workload's."""

import argparse
import json
import re
import sys
from pathlib import Path

import numpy

ROOT = Path(__file__).resolve().parent.parent
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
MODULE = re.compile(r"^module\s+(\w+)", re.M)

# Output pin of each state-holding cell, and whether it is inverted.
STATE_PINS = [("SDFH", "QN", True), ("DFFHQN", "QN", True), ("DFFLQN", "QN", True),
              ("DFFHQx", "Q", False), ("DFFLQx", "Q", False), ("DHL", "Q", False), ("DLL", "Q", False)]

# Output pin of each cell that the RTL instantiates itself.
INSTANTIATED = {"ICG": "GCLK", "fakeram": "rd_out"}


# FILE LIST
def write_files(args):
    design = json.loads((ROOT / "designs" / f"{args.design}.json").read_text())
    models = [macro["model"] for macro in design["macros"] if macro.get("model")]
    files = args.cell_models + models + design["files"] + design["bench"]["files"]
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("".join(f"{name}\n" for name in files))
    return 0


# NETLISTS
# Cell instances of each module, as (cell, instance) with the escape taken off.
def read_cells(path):
    text = Path(path).read_text()
    modules = {}
    for block in re.split(r"^endmodule", text, flags=re.M):
        name = MODULE.search(block)
        if not name:
            continue
        cells = []
        for cell, instance in INSTANCE.findall(block[name.end():]):
            if cell in ("module", "input", "output", "wire", "inout", "assign"):
                continue
            cells.append((cell, instance.lstrip("\\").strip()))
        modules[name.group(1)] = cells
    return modules


# A flat register name such as u_ctrl.count[3]$_SDFF_PP0_ gives the scope
# u_ctrl, the signal count and the bit 3. An unpacked array element
# (queue[2][7]) is the signal queue[2], bit 7.
def register_bit(instance):
    name = instance.split("$", 1)[0]
    match = re.match(r"^(.*?)((?:\[\d+\])*)$", name)
    path, indices = match.group(1), re.findall(r"\[(\d+)\]", match.group(2))
    parts = re.findall(r"(?:[^.\[\]]+(?:\[\d+\])*)", path)
    scope, signal = parts[:-1], parts[-1] if parts else ""
    if not indices:
        return scope, signal, None
    return scope, signal + "".join(f"[{index}]" for index in indices[:-1]), int(indices[-1])


# VALUE CHANGE DUMP
def read_header(stream):
    variables = {}
    scope = []
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            width, code, name = int(words[2]), words[3], words[4]
            low = 0
            if len(words) > 6 and words[5].startswith("["):
                bounds = words[5].strip("[]").split(":")
                low = min(int(bounds[0]), int(bounds[-1]))
            variables[".".join(scope + [name])] = (code, width, low)
        elif words[0] == "$enddefinitions":
            break
    return variables


# A signal that changes more than once in one instant keeps its last value,
# so that steps of the simulator between events make no toggle.
def read_changes(stream, wanted):
    changes = {code: [] for code in wanted}
    time = 0
    for line in stream:
        head = line[0]
        if head == "#":
            time = int(line[1:])
            continue
        if head == "b":
            value, code = line[1:].split()
        elif head in "01xzXZ":
            value, code = head, line[1:].strip()
        else:
            continue
        if code in changes:
            signal = changes[code]
            if signal and signal[-1][0] == time:
                signal[-1] = (time, value)
            else:
                signal.append((time, value))
    return changes


# Toggles and time high of every bit of one signal within the window.
def bit_activity(changes, width, start_ps, end_ps):
    if not changes:
        return numpy.zeros(width), numpy.zeros(width)
    times = numpy.array([time for time, _ in changes], dtype=numpy.int64)
    rows = b"".join(value.lower().replace("x", "0").replace("z", "0").rjust(width, "0")[-width:].encode()
                    for _, value in changes)
    bits = (numpy.frombuffer(rows, dtype=numpy.uint8).reshape(len(changes), width) == ord("1"))[:, ::-1]
    first = max(numpy.searchsorted(times, start_ps, side="right") - 1, 0)
    times, bits = times[first:], bits[first:]
    counted = (times[1:] > start_ps) & (times[1:] <= end_ps)
    toggles = numpy.count_nonzero((bits[1:] != bits[:-1]) & counted[:, None], axis=0)
    times = numpy.clip(times, start_ps, end_ps)
    spans = numpy.diff(numpy.append(times, end_ps))
    high = (bits * spans[:, None]).sum(axis=0)
    return toggles, high


def write_activity(args):
    lane_cells = read_cells(args.lane_netlist).get("pld_lane", [])
    top_cells = read_cells(args.top_netlist).get("pld_top", [])
    lanes = [instance for cell, instance in top_cells if cell == "pld_lane"]

    with open(args.vcd) as stream:
        variables = read_header(stream)

        # PINS TO ANNOTATE
        # Registers by their kept names, and cells that stand as such in the
        # RTL (clock gates, macros) by their output pins.
        pins = []
        missed = []
        registers = []
        cells_missed = []

        def place(rtl_scope, cell_pins, netlist_scope, cell, instance):
            for prefix, pin, inverted in STATE_PINS:
                if cell.startswith(prefix):
                    registers.append(instance)
                    scope, signal, bit = register_bit(instance)
                    path = ".".join([rtl_scope] + scope + [signal])
                    found = variables.get(path)
                    if found and (bit is None or found[2] <= bit < found[2] + found[1]):
                        pins.append((f"{netlist_scope}{instance}/{pin}", found, 0 if bit is None else bit - found[2], inverted))
                    else:
                        missed.append(f"{netlist_scope}{instance}")
                    return
            if cell.startswith(tuple(INSTANTIATED)) and instance not in cell_pins:
                cells_missed.append(f"{netlist_scope}{instance}")
            for name in cell_pins.get(instance, []):
                pins.append((f"{netlist_scope}{instance}/{name[0]}", name[1], name[2], False))

        def outputs(rtl_scope):
            found = {}
            for path, entry in variables.items():
                if not path.startswith(rtl_scope + "."):
                    continue
                instance, _, pin = path[len(rtl_scope) + 1:].rpartition(".")
                if instance and pin in INSTANTIATED.values():
                    for bit in range(entry[1]):
                        name = pin if entry[1] == 1 else f"{pin}[{bit + entry[2]}]"
                        found.setdefault(instance, []).append((name, entry, bit))
            return found

        top_outputs = outputs(args.scope)
        for cell, instance in top_cells:
            if cell != "pld_lane":
                place(args.scope, top_outputs, "", cell, instance)
        for lane in lanes:
            lane_outputs = outputs(f"{args.scope}.{lane}")
            for cell, instance in lane_cells:
                place(f"{args.scope}.{lane}", lane_outputs, f"{lane}/", cell, instance)
        inputs = set(re.findall(r"^\s*input\s+(?:\[[\d:]+\]\s+)?(\w+)\s*;", Path(args.top_netlist).read_text(), re.M))
        ports = [(name, variables[f"{args.scope}.{name}"]) for name in sorted(inputs) if f"{args.scope}.{name}" in variables]

        # ACTIVITY
        codes = {entry[0] for _, entry, _, _ in pins} | {entry[0] for _, entry in ports}
        changes = read_changes(stream, codes)
    last = max((change[-1][0] for change in changes.values() if change), default=0)
    start_ps = int(args.from_ns * 1000)
    end_ps = int(args.to_ns * 1000) if args.to_ns else last

    # Each power run prints its window as FIGURE NAME_from_ns and NAME_to_ns.
    if args.window_from_log:
        text = Path(args.window_from_log).read_text()
        found = [re.search(rf"^FIGURE \w+_{side}_ns ([\d.]+)$", text, re.M) for side in ("from", "to")]
        if not all(found):
            raise SystemExit(f"{args.window_from_log} gives no window (FIGURE NAME_from_ns and NAME_to_ns)")
        start_ps, end_ps = (int(float(match.group(1)) * 1000) for match in found)
    span_ns = (end_ps - start_ps) / 1000.0
    if span_ns <= 0:
        raise SystemExit(f"the window from {start_ps} to {end_ps} ps is empty")

    widths = {entry[0]: entry[1] for _, entry, _, _ in pins} | {entry[0]: entry[1] for _, entry in ports}
    bits = {code: bit_activity(changes[code], widths[code], start_ps, end_ps) for code in codes}
    groups = {}
    for pin, entry, bit, inverted in pins:
        toggles, high = bits[entry[0]]
        duty = high[bit] / (end_ps - start_ps)
        key = (f"{toggles[bit] / span_ns:.4g}", f"{1 - duty if inverted else duty:.3g}")
        groups.setdefault(("pins", key), []).append(pin)
    for name, entry in ports:
        toggles, high = bits[entry[0]]
        for bit in range(entry[1]):
            port = name if entry[1] == 1 else f"{name}[{bit + entry[2]}]"
            key = (f"{toggles[bit] / span_ns:.4g}", f"{high[bit] / (end_ps - start_ps):.3g}")
            groups.setdefault(("input_ports", key), []).append(port)

    # Names go in braces with their brackets escaped, so that the timer takes
    # them as they are rather than as patterns.
    lines = ["set_cmd_units -time ns"]
    for (kind, (density, duty)), names in sorted(groups.items()):
        for at in range(0, len(names), 2000):
            quoted = " ".join("{" + name.replace("[", "\\[").replace("]", "\\]") + "}" for name in names[at:at + 2000])
            finder = "get_pins" if kind == "pins" else "get_ports"
            lines.append(f"set_power_activity -{kind} [{finder} {{{quoted}}}] -density {density} -duty {duty}")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    summary = {"window_ns": [start_ps / 1000.0, end_ps / 1000.0], "pins": len(pins),
               "registers_missed": len(missed), "registers": len(registers), "cells_missed": len(cells_missed),
               "missed_examples": (missed + cells_missed)[:10]}
    args.out.with_suffix(".json").write_text(json.dumps(summary, indent=1) + "\n")
    print(f"activity: {len(pins)} pins from {args.vcd}, {len(missed)} of {len(registers)} registers without an RTL signal,"
          f" window {start_ps / 1000.0:g} to {end_ps / 1000.0:g} ns")
    return 0


# JUDGEMENT
def read_power(path):
    figures = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 2:
            figures[words[0]] = float(words[1])
    return figures


def compare(args):
    failures = []
    runs = {}
    for name, path in (("peak", args.peak), ("idle", args.idle)):
        if not Path(path).exists():
            failures.append(f"no power report of the {name} run at {path}")
            continue
        runs[name] = read_power(path)
        activity = Path(path).parent / f"activity_{name}.json"
        if activity.exists():
            record = json.loads(activity.read_text())
            runs[name]["annotated_pct"] = 100.0 * (1 - record["registers_missed"] / max(record["registers"], 1))
            runs[name]["window"] = "{:g} to {:g} ns".format(*record["window_ns"])
            if record.get("cells_missed"):
                failures.append(f"the {name} run gives no activity for {record['cells_missed']} clock gates or macros")
        if "cells_mw" not in runs[name] or runs[name]["cells_mw"] <= 0:
            failures.append(f"the {name} run's report {path} gives no standard-cell power")
        if runs[name].get("annotated_pct", 0.0) < args.annotated_pct:
            failures.append(f"the {name} run sets the activity of only {runs[name].get('annotated_pct', 0.0):.1f}%"
                            f" of the register outputs, under {args.annotated_pct:g}%")
    lines = [f"standard-cell power at the typical corner, idle against the peak workload (at most {args.limit_pct:g}%)", ""]
    if not failures:
        lines.append(f"{'run':10s} {'top mW':>10s} {'lanes mW':>10s} {'total mW':>10s} {'macros mW':>10s}  annotated, window")
        for name, figures in runs.items():
            lines.append(f"{name:10s} {figures['top_cells_mw']:10.3f} {figures['lane_cells_mw']:10.3f}"
                         f" {figures['cells_mw']:10.3f} {figures.get('macros_mw', 0.0):10.3f}"
                         f"  {figures.get('annotated_pct', 0.0):.1f}% of register outputs, {figures.get('window', '?')}")
        share = 100.0 * runs["idle"]["cells_mw"] / runs["peak"]["cells_mw"]
        lines.append("")
        lines.append(f"idle share {share:.1f}% of peak")
        if share > args.limit_pct:
            failures.append(f"idle power is {share:.1f}% of peak, over {args.limit_pct:g}%")
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append(f"idle power: {'FAIL' if failures else 'PASS'}")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    files = commands.add_parser("files", help="file list of the testbench on the RTL")
    files.add_argument("--cell-models", nargs="*", default=[])
    files.add_argument("--design", default="pld_top", help="design file of the top, by name")
    files.add_argument("--out", required=True, type=Path)
    activity = commands.add_parser("activity", help="activity of a run, for the routed netlists")
    activity.add_argument("--vcd", required=True)
    activity.add_argument("--scope", default="pld_tb.dut")
    activity.add_argument("--top-netlist", required=True)
    activity.add_argument("--lane-netlist", required=True)
    activity.add_argument("--from-ns", type=float, default=0.0)
    activity.add_argument("--to-ns", type=float, default=None)
    activity.add_argument("--window-from-log", help="take the window that the run prints in its log")
    activity.add_argument("--out", required=True, type=Path)
    judge = commands.add_parser("compare", help="idle power against peak")
    judge.add_argument("--peak", required=True)
    judge.add_argument("--idle", required=True)
    judge.add_argument("--limit-pct", type=float, default=15.0)
    judge.add_argument("--annotated-pct", type=float, default=95.0)
    judge.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()
    return {"files": write_files, "activity": write_activity, "compare": compare}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
