#!/usr/bin/env python3

import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SIM = os.environ.get("SIM", "poppy")
THREADS = os.environ.get("TOOL_THREADS", "4")
KIT_MODELS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
CELL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
MACRO_MODELS = ["sim/fakeram_256x128.v", "sim/fakeram_256x64.v"]
# The sign-off testbench, with the watcher of the lanes' macro enables,
# which the sign-off command's bench may not hold, since it binds into the
# macro models.
# The design file names the top's RTL and testbench, which are patched
# copies for the functional ECO (--design pld_top_eco).
DESIGN = "pld_top"


def testbench():
    files = design(DESIGN)["bench"]["files"]
    return files + [str(Path(files[0]).parent / "pld_tb_macros.sv")]


BENCHES = {
    "reset": ("reset_x_tb", lambda: ["tests/reset_x_tb.sv"]),
    "isolation": ("isolation_tb", lambda: ["tests/isolation_tb.sv"]),
    "netbench": ("pld_tb", testbench),
}
PROBE = ("pld_probe_tb", "tests/pld_probe_tb.sv")

# Output pin of each state-holding cell of the kit, by name prefix.
STATE_PINS = [
    ("SDFH", "QN"),
    ("DFFHQN", "QN"),
    ("DFFLQN", "QN"),
    ("DFFHQx", "Q"),
    ("DFFLQx", "Q"),
    ("DFFASRHQN", "QN"),
    ("DHL", "Q"),
    ("DLL", "Q"),
    ("ICG", "GCLK"),
]


def design(name):
    return json.loads((ROOT / "designs" / f"{name}.json").read_text())


def design_files(name):
    return [ROOT / path for path in design(name)["files"]]


# CELL MODELS
# The kit's behavioural models come in RVT only. The netlist also uses the LVT
# and SLVT cells, whose function is the same, so each model used in those
# flavours is copied under the other name. The primitives stay in the RVT file.
def write_flavour_models(netlist, out):
    used = set(re.findall(r"^\s*(\w+)_ASAP7_75t_(L|SL)\s", netlist, re.M))
    text = ["`timescale 1ns/10ps\n"]
    for file in CELL_FILES:
        source = (KIT_MODELS / file).read_text()
        for match in re.finditer(r"^module (\w+)_ASAP7_75t_R\b.*?^endmodule", source, re.M | re.S):
            for flavour in ("L", "SL"):
                if (match.group(1), flavour) in used:
                    body = match.group(0)
                    text.append(body.replace(f"{match.group(1)}_ASAP7_75t_R", f"{match.group(1)}_ASAP7_75t_{flavour}", 1))
                    text.append("\n\n")
    out.write_text("".join(text))
    return len(used)


# STATE OF THE TOP
# One bit per state-holding cell of the top netlist, read through its output pin.
def write_state_list(netlist, out):
    pattern = re.compile(r"^\s*((?:%s)\w*_ASAP7_75t_\w+)\s+(\\\S+ |\w+)\s*\(" %
                         "|".join(prefix for prefix, _ in STATE_PINS), re.M)
    cells = []
    for match in pattern.finditer(netlist):
        cell, instance = match.group(1), match.group(2)
        pin = next(pin for prefix, pin in STATE_PINS if cell.startswith(prefix))
        cells.append((instance, pin))
    lines = [f"localparam int STATE_COUNT = {len(cells)};",
             "wire [STATE_COUNT-1:0] top_state;"]
    for index, (instance, pin) in enumerate(cells):
        lines.append(f"assign top_state[{index}] = dut.{instance}.{pin};")
    lines.append("function automatic string state_name(int index);")
    lines.append("  case (index)")
    for index, (instance, pin) in enumerate(cells):
        name = instance.strip().lstrip("\\").replace("\\", "\\\\").replace('"', '\\"')
        lines.append(f'    {index}: return "{name}/{pin}";')
    lines.append('    default: return "?";')
    lines.append("  endcase")
    lines.append("endfunction")
    out.write_text("\n".join(lines) + "\n")
    return len(cells)


# ONE RUN
def run(check, level, netlist, lane_netlist, out, plusargs):
    top, bench_files = BENCHES[check]
    bench = bench_files()
    out.mkdir(parents=True, exist_ok=True)
    files = []
    options = []
    if level == "rtl":
        files += design_files(DESIGN)
        files.append(KIT_MODELS / "asap7sc7p5t_SEQ_RVT_TT_220101.v")
    else:
        if not netlist.is_file():
            return False, f"netlist {netlist} is missing"
        if lane_netlist and not lane_netlist.is_file():
            return False, f"lane netlist {lane_netlist} is missing"
        text = netlist.read_text()
        states = write_state_list(text, out / "top_state.svh")
        if lane_netlist:
            text += lane_netlist.read_text()
        flavours = write_flavour_models(text, out / "cells_flavours.v")
        lanes = f"lanes {lane_netlist}" if lane_netlist else "lanes as RTL"
        print(f"{check} {level}: {netlist}, {lanes}, {flavours} LVT or SLVT cell types, {states} state cells")
        if states == 0:
            return False, f"no state cells found in {netlist}"
        if lane_netlist:
            files += [ROOT / "rtl/pld_pkg.sv", lane_netlist.resolve()]
        else:
            files += design_files("pld_lane")
        files.append(netlist.resolve())
        files += [KIT_MODELS / file for file in CELL_FILES]
        files.append(out / "cells_flavours.v")
        options += ["-nospecify", "+define+TOP_STATE", f"+incdir+{out}"]
    files += [ROOT / path for path in MACRO_MODELS]
    files += [ROOT / path for path in bench]
    file_list = out / "files.f"
    file_list.write_text("".join(f"{path}\n" for path in files))

    command = [SIM, "sim", "-f", str(file_list), "--top", top, "--timescale", "1ns/1ps",
               "--threads", THREADS, "--build-threads", THREADS] + options + [f"+{arg}" for arg in plusargs]
    (out / "command.txt").write_text(" ".join(command) + "\n")
    start = time.time()
    try:
        with open(out / "sim.log", "w") as log:
            code = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT)
    except OSError as error:
        return False, f"the simulator did not start: {error}"

    seconds = time.time() - start
    lines = (out / "sim.log").read_text(errors="replace").splitlines()
    passed = code == 0 and any(line.startswith(("XSIM PASS", "BENCH PASS")) for line in lines) \
        and not any(line.startswith(("XSIM FAIL", "BENCH FAIL")) for line in lines)
    notes = [line for line in lines if line.startswith(top.replace("_tb", "") + ":")]
    shown = notes if len(notes) <= 12 else notes[:8] + ["..."] + notes[-4:]
    for line in shown:
        print(f"  {line}")
    if not passed and not notes:
        for line in lines[-15:]:
            print(f"  {line}")
    return passed, f"{seconds:.0f} s, exit {code}, log {out / 'sim.log'}"


# TESTBENCH WITH PROBES
# The top's testbench, wrapped by the probe bench, in every run that the design
# file lists. Four states by default; two states in Verilator as sign-off runs it.
def bench_runs():
    stated = design(DESIGN)
    period = stated["clocks"][0]["period_ns"]
    runs = []
    for entry in stated["bench"]["plusargs"]:
        words = entry.split() + [f"+period_ns={period:g}"]
        runs.append((",".join(word.lstrip("+") for word in entry.split()), words))
    return runs


def bench_verdict(log, code):
    lines = log.read_text(errors="replace").splitlines()
    failures = [line for line in lines if line.startswith("BENCH FAIL") or "%Error" in line or "Assertion failed" in line]
    passed = code == 0 and not failures and any(line.strip() == "BENCH PASS" for line in lines)
    return passed, failures[:3] if failures else lines[-3:]


# With dump, the testbench alone is built with DUMP_WINDOW and each run writes
# the activity of its power window to RUN.vcd, ending with the window.
def run_bench(out, verilator, only, dump=False):
    top, probe = ("pld_tb", None) if dump else PROBE
    out.mkdir(parents=True, exist_ok=True)
    files = design_files(DESIGN) + [KIT_MODELS / "asap7sc7p5t_SEQ_RVT_TT_220101.v"]
    files += [ROOT / path for path in MACRO_MODELS + testbench()] + ([ROOT / probe] if probe else [])
    file_list = out / "files.f"
    file_list.write_text("".join(f"{path}\n" for path in files))
    runs = [run for run in bench_runs() if not only or run[0] in only]
    if not runs:
        print(f"FAIL xsim-bench: no run named {', '.join(only)}")
        return 1

    if verilator:
        build = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
                 "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
                 "--x-initial", "unique", "--x-assign", "unique", "-j", THREADS, "--Mdir", str(out / "obj"),
                 "--top-module", top, "-o", "bench", "-f", str(file_list)]
        build += ["-DDUMP_WINDOW", "--trace", "--trace-underscore"] if dump else []
        (out / "command.txt").write_text(" ".join(build) + "\n")
        with open(out / "build.log", "w") as log:
            code = subprocess.call(build, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT)
        if code != 0:
            print(f"FAIL xsim-bench: the build failed, log {out / 'build.log'}")
            return 1

    failed = 0
    for name, words in runs:
        log_file = out / f"{name}.log"
        if dump:
            words = words + [f"+dump_file={out / name}.vcd"]
        if verilator:
            command = [str(out / "obj" / "bench")] + words
        else:
            command = [SIM, "sim", "-f", str(file_list), "--top", top, "--timescale", "1ns/1ps",
                       "--threads", THREADS, "--build-threads", THREADS, "--cache", str(out / "cache")] + words
            command += ["+define+DUMP_WINDOW"] if dump else []
        start = time.time()
        with open(log_file, "w") as log:
            code = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT)
        passed, shown = bench_verdict(log_file, code)
        print(f"{'PASS' if passed else 'FAIL'} xsim-bench {name}: {time.time() - start:.0f} s, exit {code}, log {log_file}")
        if not passed:
            for line in shown:
                print(f"  {line}")
        failed += not passed
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=sorted(BENCHES) + ["bench"])
    parser.add_argument("--level", choices=["rtl", "netlist"], action="append")
    parser.add_argument("--netlist", type=Path, default=ROOT / "build/pld_top/place/pld_top.v")
    parser.add_argument("--lane-netlist", type=Path, help="lanes as this netlist in place of their RTL")
    parser.add_argument("--out", type=Path, default=ROOT / "build/xsim")
    parser.add_argument("--name", default="", help="suffix of the run folder")
    parser.add_argument("--plusarg", action="append", default=[])
    parser.add_argument("--verilator", action="store_true", help="bench: two states, in Verilator")
    parser.add_argument("--run", action="append", default=[], help="bench: only this run, by name")
    parser.add_argument("--dump", action="store_true", help="bench: write the power window of each run")
    parser.add_argument("--design", default="pld_top", help="design file of the top, by name")
    args = parser.parse_args()
    global DESIGN
    DESIGN = args.design

    if args.check == "bench":
        engine = "verilator" if args.verilator else "four_state"
        kind = "window" if args.dump else "bench"
        return run_bench(args.out / f"{kind}_{engine}{args.name}", args.verilator, args.run, args.dump)

    failed = 0
    if args.check == "netbench":
        # Every run of the design file, one folder each, on the netlist.
        for name, words in bench_runs():
            if args.run and name not in args.run:
                continue
            folder = args.out / f"netbench_{name}{args.name}"
            passed, detail = run(args.check, "netlist", args.netlist, args.lane_netlist, folder,
                                 [word.lstrip("+") for word in words])
            if not passed and (folder / "sim.log").is_file():
                detail += "; " + "; ".join(bench_verdict(folder / "sim.log", 1)[1])
            print(f"{'PASS' if passed else 'FAIL'} xsim-netbench {name}: {detail}")
            failed += not passed
        return 1 if failed else 0
    for level in args.level or ["netlist"]:
        folder = args.out / f"{args.check}_{level}{args.name}"
        passed, detail = run(args.check, level, args.netlist, args.lane_netlist, folder, args.plusarg)
        print(f"{'PASS' if passed else 'FAIL'} xsim-{args.check} {level}: {detail}")
        failed += not passed
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
