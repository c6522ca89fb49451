#!/usr/bin/env python3
import argparse
import collections
import re
import sys

VT_SUFFIX = {"_L": "LVT", "_R": "RVT", "_SL": "SLVT"}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def physical_only(paths):
    # Fill, decap and tap cells carry no logic and stay out of the counts.
    masters = set()
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and words[:2] == ["CLASS", "CORE"] and len(words) >= 3 and words[2].rstrip(";") in ("SPACER", "WELLTAP"):
                masters.add(macro)
    return masters


def netlist_cells(path, top):
    # A flat netlist: one module, instances as "MASTER NAME (" at line start.
    cells = collections.Counter()
    in_top = False
    keywords = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "module":
            in_top = words[1].split("(")[0] == top
            continue
        if not in_top or words[0] in keywords or words[0].startswith(("//", "(*", ".")):
            continue
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", line)
        if match:
            cells[match.group(1)] += 1
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    skipped = physical_only(args.lef)
    cells = netlist_cells(args.netlist, args.top)
    physical = sum(count for name, count in cells.items() if name in skipped)
    cells = collections.Counter({name: count for name, count in cells.items() if name not in skipped})
    if not cells:
        sys.exit(f"cell_mix: no cells found in {args.netlist}")

    macros = {name: count for name, count in cells.items() if not name.endswith(tuple(f"ASAP7_75t{s}" for s in VT_SUFFIX))}
    standard = {name: count for name, count in cells.items() if name not in macros}
    unknown = [name for name in cells if name not in sizes and name in standard]
    if unknown:
        sys.exit(f"cell_mix: no LEF size for {' '.join(sorted(unknown)[:5])}")

    by_vt = collections.Counter()
    for name, count in standard.items():
        for suffix, vt in VT_SUFFIX.items():
            if name.endswith("ASAP7_75t" + suffix):
                by_vt[vt] += count
    total = sum(standard.values())
    flops = sum(count for name, count in standard.items() if name.startswith(("DFF", "SDF")))
    gates = sum(count for name, count in standard.items() if name.startswith("ICG"))
    area = sum(sizes[name] * count for name, count in standard.items())
    macro_area = sum(sizes.get(name, 0.0) * count for name, count in macros.items())

    print(f"standard cells       {total:8d}  (fill, decap and taps left out: {physical})")
    print(f"  flops              {flops:8d}")
    print(f"  clock gates        {gates:8d}")
    for vt in ("LVT", "RVT", "SLVT"):
        print(f"  {vt:<5}              {by_vt[vt]:8d}  {100.0 * by_vt[vt] / total:5.1f}%")
    print(f"standard cell area   {area:10.1f} um2")
    for name, count in sorted(macros.items()):
        print(f"macro {name:<15}{count:4d}  {sizes.get(name, 0.0) * count:10.1f} um2")
    print(f"macro area           {macro_area:10.1f} um2")


if __name__ == "__main__":
    main()
