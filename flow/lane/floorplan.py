#!/usr/bin/env python3
import argparse
import collections
import math
import os
import pathlib
import re
import sys
import tomllib

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "common"))
from cell_mix import lef_sizes, netlist_cells  # noqa: E402


def snap_up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


def snap(value, grid):
    return round(value / grid) * grid


def layer_directions(tech_lef):
    directions = {}
    layer = None
    for line in open(tech_lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif layer and len(words) >= 2 and words[0] == "DIRECTION":
            directions[layer] = words[1].lower()
    return directions


def layer_spacing(tech_lef, name):
    layer = None
    for line in open(tech_lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif layer == name and len(words) >= 2 and words[0] == "SPACING":
            return float(words[1])
    sys.exit(f"floorplan: no spacing for {name}")


def wide_spacing(tech_lef, name):
    # The last entry of the layer's spacing table, for its widest metal.
    layer = None
    table = False
    values = []
    for line in open(tech_lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
            table = False
        elif layer == name and words[:1] == ["SPACINGTABLE"]:
            table = True
        elif layer == name and table and words[:1] == ["WIDTH"]:
            values.append(float([word for word in words if word != ";"][-1].rstrip(";")))
            table = not line.rstrip().endswith(";")
    if not values:
        sys.exit(f"floorplan: no spacing table for {name}")
    return values[-1]


def tracks_per_um(track_script, directions):
    # Tracks of the preferred direction only. M2 is made of several patterns
    # a row, so the patterns of a layer add up.
    density = collections.Counter()
    for line in open(track_script):
        match = re.match(r"\s*make_tracks\s+(\S+)\s+.*-x_pitch\s+(\S+).*-y_pitch\s+(\S+)", line)
        if match and match.group(1) in directions:
            layer, x_pitch, y_pitch = match.group(1), float(match.group(2)), float(match.group(3))
            density[layer] += 1 / (y_pitch if directions[layer] == "horizontal" else x_pitch)
    return density


def signal_pins(lef_paths, masters):
    pins = collections.Counter()
    for path in lef_paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro in masters and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif pin and len(words) >= 2 and words[0] == "USE":
                if words[1].rstrip(";") in ("SIGNAL", "CLOCK"):
                    pins[macro] += 1
                pin = None
    return pins


def pin_directions(lef_paths, masters):
    directions = collections.defaultdict(collections.Counter)
    for path in lef_paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro in masters and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif pin and len(words) >= 2 and words[0] == "DIRECTION":
                direction = words[1].rstrip(";").lower()
            elif pin and len(words) >= 2 and words[0] == "USE":
                if words[1].rstrip(";") == "SIGNAL":
                    directions[macro][direction] += 1
                pin = None
    return directions


def macro_nets(netlist, masters):
    # Instance, master and the nets on each pin of every macro.
    macros = {}
    current = None
    for line in open(netlist):
        words = line.split()
        if len(words) >= 2 and words[0] in masters:
            current = words[1].replace("\\", "")
            macros[current] = (words[0], {})
        elif current and words and words[0].startswith("."):
            match = re.match(r"\s*\.(\w+)\((.*)\),?\s*$", line)
            if match:
                macros[current][1][match.group(1)] = re.findall(r"[\\\w$.\[\]]+", match.group(2))
        elif current and words and words[0].startswith(")"):
            current = None
    return macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--plan", required=True)
    args = parser.parse_args()

    settings = tomllib.load(open(args.settings, "rb"))
    plan = settings["floorplan"]
    routing = settings["routing"]
    grid_settings = settings["power_grid"]
    sizes = lef_sizes(args.lef)
    cells = netlist_cells(args.netlist, args.top)
    macro_names = set(plan["macro_masters"])
    standard_area = sum(sizes[name] * count for name, count in cells.items() if name not in macro_names)
    macro_area = sum(sizes[name] * count for name, count in cells.items() if name in macro_names)
    grid = plan["grid_um"]

    # AREA
    grown_area = standard_area * (1 + plan["growth"])
    lane_area = (grown_area + macro_area) / plan["utilization"]
    print(f"synthesized standard cells  {standard_area:10.1f} um2")
    print(f"after growth of {plan['growth']:.0%}         {grown_area:10.1f} um2")
    print(f"macros                      {macro_area:10.1f} um2")
    print(f"lane at {plan['utilization']:.0%} utilization     {lane_area:10.1f} um2")

    # ROUTING SUPPLY
    # Tracks a micron across a cut, from the platform's tracks and the global
    # router's capacity cut of each layer. A channel's nets leave it on the
    # vertical layers, and the strip above the macros carries its nets on the
    # horizontal ones.
    directions = layer_directions(os.environ["TECH_LEF"])
    density = tracks_per_um(os.path.join(os.environ["PLATFORM"], "openRoad", "make_tracks.tcl"), directions)
    # The M5 strap pairs, and the M2 to M5 via stacks under them, take the
    # vertical tracks across their width and one track on either side.
    strap = grid_settings["m5_strap"]
    pair = 2 * strap["width_um"] + strap["spacing_um"]
    adjustment = routing["layer_adjustment"]
    supply = collections.Counter()
    for layer, cut in adjustment.items():
        strap_share = (pair + 2 / density[layer]) / strap["pitch_um"] if directions[layer] == "vertical" else 0.0
        supply[directions[layer]] += density[layer] * (1 - cut) * (1 - strap_share)
    usage = routing["usage"]
    for direction in ("vertical", "horizontal"):
        print(f"{direction} supply {supply[direction]:.1f} tracks/um, {usage:.0%} of it planned")

    # CHANNELS
    # Every net on the pins that face a channel must leave it towards the
    # logic, so a channel is as wide as those nets need on the vertical
    # layers. The two halves share their write data, which leaves as one net.
    # Pins face east on an MY macro and west on an R0 one.
    slots = plan["slot"]
    macros = macro_nets(args.netlist, macro_names)
    pins_of = signal_pins(args.lef, macro_names)

    def members(slot):
        found = [name for name in macros for key in slot["match"] if key in name]
        if len(found) != len(slot["match"]):
            sys.exit(f"floorplan: slot {slot['name']} matches {len(found)} macros")
        return found

    directions_of = pin_directions(args.lef, macro_names)
    channel_of = {}
    channels = []
    densities = []
    for index, slot in enumerate(slots):
        if not slot.get("channel_after"):
            channels.append(0.0)
            densities.append(0)
            continue
        facing = [name for name in members(slot) if slot["orient"] == "MY"]
        if index + 1 < len(slots) and slots[index + 1]["orient"] == "R0":
            facing += members(slots[index + 1])
        for name in facing:
            channel_of[name] = index
        pins = sum(pins_of[macros[name][0]] for name in facing)
        nets = len({net for name in facing for pin_nets in macros[name][1].values() for net in pin_nets})
        width = snap_up(nets / (supply["vertical"] * usage), plan["site_um"])
        channels.append(width)
        # The channel keeps room for the read register of each output and a
        # hold buffer on each input of its macros. Any more logic there brings
        # nets that the channel has no tracks for.
        own_area = sum(directions_of[macros[name][0]]["output"] * sizes[plan["channel_register"]]
                       + directions_of[macros[name][0]]["input"] * sizes[plan["channel_buffer"]]
                       for name in facing)
        row_area = (width - 2 * plan["macro_halo_um"]) * plan["macro_height_um"]
        channel_density = math.ceil(100 * own_area / row_area)
        densities.append(channel_density)
        print(f"channel after {slot['name']:<22} {pins:4} pins on {nets:3} nets  {width:7.3f} um,"
              f" {own_area:6.1f} um2 of its own cells, at most {channel_density}% dense")

    # STRIP ABOVE THE MACROS
    # Nets that join macros of different channels cross between them. Each
    # has its driver below the row, so it reaches the far channel across the
    # top of the row or through the logic, whichever is shorter, and the
    # strip takes about half of the most that cross one cut between channels
    # (the clock has its own tree).
    reach = collections.defaultdict(set)
    for name, (master, pins) in macros.items():
        for pin, nets in pins.items():
            if pin != plan["clock_pin"] and name in channel_of:
                for net in nets:
                    reach[net].add(channel_of[name])
    crossing = collections.Counter()
    for net, touched in reach.items():
        for cut in range(min(touched), max(touched)):
            crossing[cut] += 1
    strip_nets = max(crossing.values(), default=0)
    north_margin = snap_up(strip_nets / 2 / (supply["horizontal"] * usage), grid)
    print(f"strip above the macros: {strip_nets} nets at the busiest cut, {north_margin:.3f} um")

    # WIDTH FROM THE MACRO ROW
    column = plan["macro_column_um"]
    row_width = len(slots) * column + sum(channels) + 2 * plan["edge_um"]
    width = snap_up(row_width, grid)
    print(f"macro row: {len(slots)} columns of {column} um, {sum(channels):.2f} um of channels,"
          f" two {plan['edge_um']} um edges = {row_width:.2f} um")
    print(f"width on the {grid} um grid        {width:10.3f} um")

    # HEIGHT FROM THE AREA
    height = snap_up(lane_area / width, grid)
    print(f"height {lane_area:.1f} / {width:.3f}   {lane_area / width:10.3f} um, on the grid {height:.3f} um")

    # FROZEN OUTLINE
    # The outline was fixed at RTL freeze, and the top is built around it, so
    # a later netlist keeps it. Its macro row must still fit.
    if "frozen_outline_um" in plan:
        frozen_width, frozen_height = plan["frozen_outline_um"]
        if width > frozen_width + 1e-6:
            sys.exit(f"floorplan: the macro row needs {width:.3f} um, wider than the frozen {frozen_width:.3f} um")
        print(f"frozen outline {frozen_width:.3f} x {frozen_height:.3f} um in place of {width:.3f} x {height:.3f} um")
        width = frozen_width
        height = frozen_height
    print(f"outline {width:.3f} x {height:.3f} um = {width * height:.1f} um2")
    planned = 100.0 * (grown_area + macro_area) / (width * height)
    print(f"planned utilization after growth {planned:.1f}%")
    print(f"utilization as synthesized {100.0 * (standard_area + macro_area) / (width * height):.1f}%")

    # PIN KEEP-OUTS
    # The M5 straps of the grid run to the south edge, so no signal pin may
    # sit within two tracks of a strap pair, the spacing that the wide strap
    # needs. The offset is the centre line of the first strap of a pair.
    clearance = 2 / density[plan["pin_layer"]]
    keepouts = []
    left = strap["offset_um"] - strap["width_um"] / 2
    while left < width:
        keepouts.append((max(0.0, left - clearance), min(width, left + pair + clearance)))
        left += strap["pitch_um"]
    free_tracks = (width - 2 * plan["pin_corner_um"] - sum(b - a for a, b in keepouts)) * density[plan["pin_layer"]]

    # MACRO SLOTS
    # Columns from the west edge; the spare width of the grid goes to the edges.
    macro_height = plan["macro_height_um"]
    spacing = layer_spacing(os.environ["TECH_LEF"], plan["macro_obstruction_layer"])
    x = snap((width - row_width) / 2 + plan["edge_um"], plan["site_um"])
    top = snap(height - north_margin - macro_height, grid)
    lines = [
        f"set plan_width {width:.3f}",
        f"set plan_height {height:.3f}",
        f"set plan_macro_bottom {top:.3f}",
        f"set plan_macro_top {top + macro_height:.3f}",
        f"set plan_macro_halo {plan['macro_halo_um']:.3f}",
        f"set plan_strap_m5 [list {strap['width_um']} {strap['spacing_um']} {strap['pitch_um']} {strap['offset_um']}]",
        f"set plan_pin_keepouts [list {' '.join(f'{a:.3f}-{b:.3f}' for a, b in keepouts)}]",
        f"set plan_pin_free_tracks {int(free_tracks)}",
        "set plan_slots {}",
        "set plan_channels {}",
    ]
    for slot, channel, channel_density in zip(slots, channels, densities):
        # A stack holds its macros one above the other in the same column.
        # Their obstructions are wide metal, so they stand the wide spacing
        # apart, rounded up to a whole M4 track pitch to keep the pins on
        # their tracks. The stack ends level with the row's top.
        levels = len(slot["match"])
        obstruction_layer = plan["macro_obstruction_layer"]
        gap = snap_up(wide_spacing(os.environ["TECH_LEF"], obstruction_layer),
                      round(1 / density[obstruction_layer], 6))
        for level, pattern in enumerate(slot["match"]):
            y = top - (levels - 1) * gap + level * (macro_height / levels + gap)
            lines.append(f"lappend plan_slots [list {{{pattern}}} {x:.3f} {y:.3f} {slot['orient']}]")
            print(f"slot {slot['name']:<22} {slot['orient']:<3} x {x:8.3f} y {y:8.3f}  {pattern}")
        if channel:
            lines.append(f"lappend plan_channels [list {x + column:.3f} {x + column + channel:.3f} {channel_density}]")
        # Macros back to back keep the spacing of their M4 obstructions.
        x = snap_up(x + column + (channel or spacing), plan["site_um"])
    pathlib.Path(args.plan).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
