#!/usr/bin/env python3
import argparse
import fnmatch
import json
import re
import tomllib

# TRACKS OF THE HORIZONTAL PIN LAYERS (offset, pitch, width in um)
TRACKS = {"M2": (0.045, 0.036, 0.018), "M4": (0.012, 0.048, 0.024), "M6": (0.016, 0.064, 0.032)}
# and of the vertical ones (offset, pitch, width in um)
VERTICAL_TRACKS = {"M5": (0.012, 0.048, 0.024), "M7": (0.016, 0.064, 0.032)}


def ports(netlist, top):
    text = open(netlist).read()
    body = re.search(rf"\bmodule\s+{top}\b(.*?)\bendmodule\b", text, re.S)
    if not body:
        raise SystemExit(f"{netlist}: no module {top}")
    found = []
    pattern = r"\b(input|output|inout)\b\s*(?:wire|logic|reg)?\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]*);"
    for direction, _, msb, lsb, names in re.findall(pattern, body.group(1)):
        for name in names.replace("\\", "").split(","):
            name = name.strip()
            if not name:
                continue
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                found += [(f"{name}[{i}]", name, i, direction) for i in range(low, high + 1)]
            else:
                found.append((name, name, 0, direction))
    return found


def under_strap(y, width, straps, clearance):
    """Whether a pin of this width at y comes nearer than clearance to a
    supply strap pair (offset, pitch, span) of its layer."""
    if not straps:
        return False
    offset, pitch, span = straps
    start = offset + pitch * ((y - offset) // pitch)
    for low in (start - pitch, start, start + pitch):
        if y + width / 2 + clearance > low and y - width / 2 - clearance < low + span:
            return True
    return False


def slots(low, high, layers, spacing, straps, clearance):
    """Pin centres on every spacing-th track of each layer, merged by height,
    without the tracks beside the grid's straps on that layer."""
    places = []
    for layer in layers:
        offset, pitch, width = TRACKS[layer]
        first = int((low - offset) / pitch) + 1
        index = first
        while offset + index * pitch <= high:
            y = offset + index * pitch
            if (index - first) % spacing == 0 and not under_strap(y, width, straps.get(layer), clearance):
                places.append((round(y, 3), layer))
            index += 1
    return sorted(places)


def spread(places, count):
    if count > len(places):
        raise SystemExit(f"{count} pins for {len(places)} places")
    step = len(places) / count
    return [places[int(i * step + step / 2)] for i in range(count)]


def group(found, patterns):
    chosen, order = set(), []
    for pattern in patterns:
        members = [p for p in found if fnmatch.fnmatchcase(p[1], pattern) and p[0] not in chosen]
        chosen.update(p[0] for p in members)
        order.append((pattern, members))
    return order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="pld_top")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--table")
    args = parser.parse_args()

    settings = tomllib.load(open(args.settings, "rb"))["pins"]
    plan = json.load(open(args.plan))
    found = ports(args.netlist, args.top)
    die_w = plan["die"][2]
    low = plan["spine"][1] + settings["margin_um"]
    high = plan["spine"][3] - settings["margin_um"]
    places = slots(low, high, settings["layers"], settings["track_spacing"], settings.get("straps", {}),
                   settings["strap_clearance_um"])

    west = group(found, settings["west"])
    east = group(found, settings["east"])
    north = group(found, settings.get("north", []))
    placed = {p[0] for _, members in west + east + north for p in members}
    missing = [p[0] for p in found if p[0] not in placed]
    if missing:
        raise SystemExit(f"ports on no edge: {missing[:8]}")

    # EAST EDGE, BY SLOT FROM NORTH TO SOUTH
    east_pins = [p for _, members in east for p in members]
    width = max(1, len([p for p in east_pins if p[1] == "res_valid"]))
    per_slot = {}
    for pin in east_pins:
        bits = {"res_valid": 1, "res_count": 3, "res_data": 128}.get(pin[1], 1)
        per_slot.setdefault(min(pin[2] // bits, width - 1), []).append(pin)
    east_order = []
    for slot in sorted(per_slot):
        east_order += sorted(per_slot[slot], key=lambda p: (p[1] != "res_valid", p[1] != "res_count", p[2]))
    east_places = spread(places, len(east_order))[::-1]

    # WEST EDGE, GROUPS FROM NORTH TO SOUTH
    west_order = [p for _, members in west for p in members]
    west_places = spread(places, len(west_order))[::-1]

    # CLOCK ON THE NORTH EDGE
    # The clock comes down the channel between the two middle columns, on the
    # vertical layer's track nearest the channel's centre.
    north_pins = [p for _, members in north for p in members]
    columns = plan["columns"]
    middle = len(columns) // 2
    centre = (columns[middle - 1][1] + columns[middle][0]) / 2
    offset, pitch, wire = VERTICAL_TRACKS[settings["north_layer"]]
    if len(north_pins) > 1:
        raise SystemExit(f"north edge holds one pin, not {len(north_pins)}")

    rows = []
    with open(args.tcl, "w") as tcl:
        for pin in north_pins:
            x = offset + pitch * round((centre - offset) / pitch)
            length = settings["length_um"]
            y = plan["die"][3] - length / 2
            tcl.write(f"place_pin -pin_name {{{pin[0]}}} -layer {settings['north_layer']} "
                      f"-location {{{x:.3f} {y:.3f}}} -pin_size {{{wire:.3f} {length:.3f}}}\n")
            rows.append(("north", pin[0], settings["north_layer"], x))
        for edge, order, spots in (("west", west_order, west_places), ("east", east_order, east_places)):
            for pin, (y, layer) in zip(order, spots):
                _, _, wire = TRACKS[layer]
                length = settings["length_um"]
                x = length / 2 if edge == "west" else die_w - length / 2
                tcl.write(f"place_pin -pin_name {{{pin[0]}}} -layer {layer} "
                          f"-location {{{x:.3f} {y:.3f}}} -pin_size {{{length:.3f} {wire:.3f}}}\n")
                rows.append((edge, pin[0], layer, y))
    if args.table:
        with open(args.table, "w") as table:
            table.write("edge,pin,layer,position_um\n")
            for row in rows:
                table.write(f"{row[0]},{row[1]},{row[2]},{row[3]:.3f}\n")
    for row in rows:
        if row[0] == "north":
            print(f"PINS north: {row[1]} on {row[2]} at x {row[3]:.3f} um")
    for edge in ("west", "east"):
        mine = [r for r in rows if r[0] == edge]
        layers = {layer: sum(1 for r in mine if r[2] == layer) for layer in settings["layers"]}
        print(f"PINS {edge}: {len(mine)} from y {min(r[3] for r in mine):.3f} "
              f"to {max(r[3] for r in mine):.3f} um, {layers}")


if __name__ == "__main__":
    main()
