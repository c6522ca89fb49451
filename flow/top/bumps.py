#!/usr/bin/env python3
import argparse
import json
import tomllib


def edges(plan, axis):
    """Lines that no pad may cross: lane-spine edges along y, channels along x."""
    if axis == "y":
        return [(plan["spine"][1], plan["spine"][1]), (plan["spine"][3], plan["spine"][3])]
    spans = plan["columns"]
    return [(spans[k][1], spans[k + 1][0]) for k in range(len(spans) - 1)]


def best_offset(length, keepouts, pitch, pad, step, depopulate=False):
    """Offset of a pitch grid with the most pads inside [0, length] clear of
    every keep-out, and among those the widest clearance. With depopulate, a
    place whose pad would cross a keep-out is kept but marked, so that its
    bumps can be left out where the keep-out applies."""
    best = None
    for i in range(int(pitch / step)):
        offset = i * step
        centres = []
        crossing = []
        clearance = pitch
        c = offset
        while c + pad / 2 <= length:
            if c - pad / 2 >= 0:
                gaps = [min(abs(c - a), abs(c - b)) if not (a <= c <= b) else 0 for a, b in keepouts]
                near = min(gaps) - pad / 2 if gaps else pitch
                if near < 0 and not depopulate:
                    centres = None
                    break
                if near < 0:
                    crossing.append(round(c, 3))
                else:
                    clearance = min(clearance, near)
                clearance = min(clearance, c - pad / 2, length - c - pad / 2)
                centres.append(round(c, 3))
            c += pitch
        if not centres:
            continue
        score = (len(centres) - len(crossing), clearance)
        if best is None or score > best[0]:
            best = (score, clearance, centres, crossing)
    if best is None:
        raise SystemExit("no bump grid fits the floorplan")
    return best[1], best[2], best[3]


def region(plan, x, y):
    if plan["spine"][1] < y < plan["spine"][3]:
        return "spine", None
    for k, (a, b) in enumerate(plan["columns"]):
        if a < x < b:
            return ("upper" if y > plan["spine"][3] else "lower"), k
    return "channel", None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--csv", required=True)
    parser.add_argument("--vsrc-prefix", required=True)
    args = parser.parse_args()

    settings = tomllib.load(open(args.settings, "rb"))
    bump = settings["bumps"]
    volts = settings["grid"]["supply_volts"]
    plan = json.load(open(args.plan))
    pitch, pad = bump["pitch_um"], bump["pad_um"]
    die_w, die_h = plan["die"][2], plan["die"][3]

    # A lane of 212.544 um on a 218.304 um step leaves no 50 um grid whose
    # pads all clear the three channels, so a column over a channel keeps its
    # spine bumps and loses those over the lanes.
    clear_x, xs, over_channel = best_offset(die_w, edges(plan, "x"), pitch, pad, bump["search_step_um"],
                                            depopulate=True)
    clear_y, ys, _ = best_offset(die_h, edges(plan, "y"), pitch, pad, bump["search_step_um"])
    print(f"BUMPS: {len(xs)} columns from x {xs[0]} and {len(ys)} rows from y {ys[0]} "
          f"on a {pitch} um pitch, {pad} um pads, least clearance "
          f"{clear_x:.2f} um in x and {clear_y:.2f} um in y")
    if over_channel:
        print(f"  columns at x {over_channel} cross a channel and hold spine bumps only")

    # NETS IN A CHECKERBOARD, PER REGION
    bumps = []
    for j, y in enumerate(ys):
        for i, x in enumerate(xs):
            where, column = region(plan, x, y)
            if x in over_channel and where != "spine":
                continue
            if where == "channel":
                raise SystemExit(f"bump at {x} {y} lies in a channel")
            nets = bump["spine_nets"] if where == "spine" else bump["lane_nets"]
            bumps.append({"net": nets[(i + j) % 2], "x": x, "y": y, "region": where, "column": column})

    with open(args.csv, "w") as out:
        out.write("net,x_um,y_um,pad_um,region,column\n")
        for b in bumps:
            column = "" if b["column"] is None else b["column"]
            out.write(f"{b['net']},{b['x']:.3f},{b['y']:.3f},{pad},{b['region']},{column}\n")
    for net in sorted({b["net"] for b in bumps}):
        with open(f"{args.vsrc_prefix}{net}.loc", "w") as out:
            for b in bumps:
                if b["net"] == net:
                    out.write(f"{b['x']:.3f},{b['y']:.3f},{pad},{volts}\n")
        count = sum(1 for b in bumps if b["net"] == net)
        print(f"  {net}: {count} bumps")
    for k in range(len(plan["columns"])):
        for row in ("upper", "lower"):
            count = sum(1 for b in bumps if b["column"] == k and b["region"] == row and b["net"] == bump["lane_nets"][0])
            print(f"  lane column {k} {row}: {count} {bump['lane_nets'][0]} bumps")


if __name__ == "__main__":
    main()
