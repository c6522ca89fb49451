#!/usr/bin/env python3
import argparse
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

# SURVIVORS
# Each edit is (file, module, text, replacement); the copy gets the module's
# name with _mutant, and the text must occur exactly once.
SURVIVORS = {
    "collect_slot6_load": {
        "number": 12,
        "miter": "formal/collect_survivor.sv",
        "top": "collect_survivor",
        "files": ["pld_pkg.sv", "pld_clock_gate.sv", "pld_clamp.sv", "pld_relay.sv", "pld_collect.sv"],
        "edits": [("pld_collect.sv", "pld_collect",
                   "end else if (in_valid[k]) begin",
                   "end else if (in_valid[k] || k == 6) begin")],
        "bad": [("pld_collect.sv", "pld_collect",
                 "end else if (in_valid[k]) begin",
                 "end else if (1'b1) begin")],
        "engine": "smtbmc z3",
        "multiclock": False,
    },
    "alive_sync_reset": {
        "number": 23,
        "miter": "formal/power_seq_survivor.sv",
        "top": "power_seq_survivor",
        "files": ["pld_pkg.sv", "pld_sync.sv", "pld_power_seq.sv"],
        "edits": [("pld_sync.sv", "pld_sync",
                   "      meta <= RESET_VALUE;\n",
                   "      meta <= d;\n"),
                  ("pld_power_seq.sv", "pld_power_seq",
                   "  pld_sync u_sync_alive (",
                   "  pld_sync_mutant u_sync_alive (")],
        "bad": [("pld_sync.sv", "pld_sync",
                 "      q <= meta;\n",
                 "      q <= 1'b1;\n"),
                ("pld_power_seq.sv", "pld_power_seq",
                 "  pld_sync u_sync_alive (",
                 "  pld_sync_mutant u_sync_alive (")],
        "engine": "abc pdr",
        "multiclock": True,
    },
}


def mutant_copy(source, module, edits):
    text = source.read_text()
    for old, new in edits:
        count = text.count(old)
        if count != 1:
            sys.exit(f"survivor_proofs: {source}: {old.strip()!r} occurs {count} times")
        text = text.replace(old, new)
    header = re.compile(rf"\bmodule\s+{module}\b")
    if len(header.findall(text)) != 1:
        sys.exit(f"survivor_proofs: {source}: no single module {module}")
    return header.sub(f"module {module}_mutant", text)


def run(name, survivor, rtl, work, eco, bad):
    folder = work / (name + ("_bad" if bad else ""))
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)

    # SOURCES
    sources = []
    for file in survivor["files"]:
        shutil.copy(rtl / file, folder / file)
        sources.append(file)
    by_file = {}
    for file, module, old, new in survivor["bad" if bad else "edits"]:
        by_file.setdefault((file, module), []).append((old, new))
    for (file, module), edits in by_file.items():
        copy = f"{module}_mutant.sv"
        (folder / copy).write_text(mutant_copy(rtl / file, module, edits))
        sources.append(copy)
    miter = ROOT / survivor["miter"]
    shutil.copy(miter, folder / miter.name)
    sources.append(miter.name)

    # PROOF
    defines = " -DECO" if eco else ""
    script = [
        "[options]",
        "mode prove",
        "multiclock on" if survivor["multiclock"] else "depth 6",
        "",
        "[engines]",
        survivor["engine"],
        "",
        "[script]",
        "read_verilog -lib -sv icg_blackbox.v",
        f"read_slang{defines} " + " ".join(sources),
        f"prep -top {survivor['top']}",
        "zinit -all",
        "",
        "[files]",
        "icg_blackbox.v",
    ] + sources
    (folder / "icg_blackbox.v").write_text(
        "(* blackbox *)\nmodule ICGx1_ASAP7_75t_R(input CLK, input ENA, input SE, output GCLK);\nendmodule\n")
    (folder / "proof.sby").write_text("\n".join(script) + "\n")
    result = subprocess.run(["sby", "-f", "proof.sby"], cwd=folder, capture_output=True, text=True,
                            timeout=1800)
    (folder / "sby.log").write_text(result.stdout + result.stderr)
    done = [line for line in result.stdout.splitlines() if "DONE (" in line]
    if not done:
        return "ERROR"
    verdict = re.search(r"DONE \((\w+)", done[-1]).group(1)
    return verdict


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--work", default="build/formal")
    parser.add_argument("--eco", action="store_true", help="the collector has the ECO's end_free output")
    parser.add_argument("--bad", action="store_true", help="put copies that do change the outputs in place of the survivors")
    args = parser.parse_args()
    rtl = pathlib.Path(args.rtl).resolve()
    work = pathlib.Path(args.work).resolve()

    failed = 0
    for name, survivor in SURVIVORS.items():
        verdict = run(name, survivor, rtl, work, args.eco, args.bad)
        status = "PASS" if verdict == "PASS" else "FAIL"
        failed += status != "PASS"
        what = "copy that differs, in place of survivor" if args.bad else "survivor"
        print(f"{status}  {what} {survivor['number']} ({name}), proof {verdict}, {args.rtl}")
    print(f"survivor proofs: {len(SURVIVORS) - failed} of {len(SURVIVORS)} proved equivalent")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
