#!/usr/bin/env python3
"""Runs the integration checks in two parallel groups and prints a pass/fail line for each."""

import argparse
import subprocess
import sys
import threading
import time
from pathlib import Path

# CHECKS
# Each group runs in order; the two groups run side by side. A check after a failed
# check of its group is not run and counts as failed, because its inputs are missing.
FUNCTION = [
    ("eco-sources", "make eco-sources"),
    ("model", "python3 -m unittest discover -s model"),
    ("lane-function", "signoff run signoff/pld_lane.toml --only {function} --out build/signoff/function_lane"),
    ("top-function", "signoff run signoff/pld_top.toml --only {function} --out build/signoff/function_top"),
    ("eco-function", "signoff run signoff/pld_top_eco.toml --only {function} --out build/signoff/function_eco"),
    ("survivor-proofs", "make survivor-proofs"),
]
FLOW = [
    ("flow", "make lane-gds lane-abstract top-gds"),
    ("lane-early", "signoff run signoff/pld_lane.toml --early build/pld_lane/place/pld_lane.def --out build/signoff/early_lane"),
    ("top-early", "signoff run signoff/pld_top.toml --early build/pld_top/place/pld_top.def --out build/signoff/early_top"),
    ("eco", "make eco-gds"),
    ("floorplan", "make check-floorplan check-power-sources check-eco-frozen"),
    ("slack", "make check-slack"),
    ("vt-mix", "make check-vt"),
    ("equiv", "make equiv EQUIV_STAGE=final"),
    ("four-state", "make -k xsim XSIM_STAGE=final"),
    ("scan-shift", "make scan-shift SCAN_SHIFT_STAGE=final"),
]


def run_group(checks, function_checks, log_dir, results):
    broken = False
    for name, command in checks:
        command = command.format(function=function_checks)
        log = log_dir / f"{name}.log"
        if broken:
            results.append((name, "FAIL", 0.0, "not run: an earlier check of its group failed"))
            continue
        start = time.time()
        with open(log, "w") as out:
            code = subprocess.call(command, shell=True, stdout=out, stderr=subprocess.STDOUT)
        seconds = time.time() - start
        try:
            last = log.read_text(errors="replace").strip().splitlines()
        except OSError as error:
            last = [f"no log: {error}"]
            code = code or 1
        verdict = last[-1] if last else ""
        # A sign-off run with --only or --early ends PARTIAL at best, and OPEN when every
        # failure is on the pending list; both exit 0.
        if code == 0:
            results.append((name, "PASS", seconds, verdict))
        else:
            results.append((name, "FAIL", seconds, verdict))
            broken = True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--function", default="lock,design,bench,coverage,mutants")
    parser.add_argument("--log-dir", default="build/ci")
    args = parser.parse_args()

    log_dir = Path(args.log_dir)
    log_dir.mkdir(parents=True, exist_ok=True)
    results = []
    threads = [
        threading.Thread(target=run_group, args=(FUNCTION, args.function, log_dir, results)),
        threading.Thread(target=run_group, args=(FLOW, args.function, log_dir, results)),
    ]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()

    # A check whose group stopped without a result counts as failed.
    reported = {result[0] for result in results}
    for name, _ in FUNCTION + FLOW:
        if name not in reported:
            results.append((name, "FAIL", 0.0, "no result: its group stopped"))
    passed = sum(1 for result in results if result[1] == "PASS")
    failed = len(results) - passed
    for name, verdict, seconds, line in results:
        print(f"{verdict}  {name:14s} {seconds:7.0f} s  {line[:150]}")
    print(f"checks: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
