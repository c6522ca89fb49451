#!/usr/bin/env python3
"""Proves a level's last netlist equal to its RTL reference with eqcheck."""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

LEVELS = {
    "pld_lane": {"clocks": ["clk"], "constants": {"scan_en": 0}, "control_rule": None, "scan_outputs": ["scan_out"]},
    # Two clocks: eqcheck then checks no glitches or crossings, which the crossing
    # check of sign-off covers.
    "pld_top": {"clocks": ["clk", "pm_clk"], "constants": {"scan_en": 0, "scan_mode": 0}, "control_rule": "off",
                "scan_outputs": ["scan_out"]},
}


def drop_output(path, port):
    # The RTL ties the scan outputs low and the stitched netlist drives them
    # from the chains, so both copies lose them as ports and keep them as
    # wires. A scan output is then compared nowhere, and the run says so.
    text = path.read_text()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        sys.exit(f"equiv: {path.name} has no port {port}")
    kept = ", ".join(name for name in ports if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
    wire = re.compile(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;", re.M)
    if wire.search(text):
        text = declaration.sub("", text, count=1)
    else:
        text = declaration.sub(r"\1wire\2", text, count=1)
    path.write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("netlist")
    parser.add_argument("--synth", required=True, help="the synthesis folder with the reference and stages")
    parser.add_argument("--out", required=True)
    parser.add_argument("--libs", required=True, help="Liberty files, space separated")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--wall", default="1800")
    args = parser.parse_args()

    settings = LEVELS[args.level]
    synth = Path(args.synth)
    reference = synth / f"{args.level}.ref.v"

    # eqcheck refuses a path through a link and inputs in its working folder.
    work = Path(os.path.realpath(args.out))
    if work.exists():
        shutil.rmtree(work)
    inputs = work / "in"
    inputs.mkdir(parents=True)
    shutil.copy(reference, inputs / "ref.v")
    shutil.copy(f"{reference}.boxes", inputs / "ref.v.boxes")
    shutil.copy(args.netlist, inputs / "net.v")
    shutil.copytree(synth / "stages", inputs / "stages")
    for port in settings["scan_outputs"]:
        drop_output(inputs / "ref.v", port)
        drop_output(inputs / "net.v", port)
        print(f"{args.level}: {port} not compared, as the RTL ties it low and the chains drive it")

    libs = ", ".join(f"'{lib}'" for lib in args.libs.split())
    constants = ", ".join(f"{name}: {value}" for name, value in settings["constants"].items())
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.level}'",
        f"verilog_design2_top: '{args.level}'",
        f"liberty_files: [{libs}]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: [{', '.join(repr(clock) for clock in settings['clocks'])}]",
        f"constants: {{{constants}}}",
        "hints: ['in/stages']",
        f"budget_wall_s: {args.wall}",
        f"threads: {args.threads}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    if settings["control_rule"]:
        lines.append(f"control_rule: {settings['control_rule']}")
    (work / "job.yaml").write_text("\n".join(lines) + "\n")

    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work, capture_output=True, text=True)
    output = (result.stdout + result.stderr).splitlines()
    (work / "run.log").write_text("\n".join(output) + "\n")
    verdict = [line for line in output if "Verdict:" in line]
    print(f"{args.level}: {verdict[-1].split('Verdict:', 1)[1].strip() if verdict else 'no verdict in the log'}")
    # Only exit 0 is a proof; 2 is no answer and fails too.
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
