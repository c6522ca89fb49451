#!/usr/bin/env python3
import argparse
import csv
import json
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

GAP_PIXELS = 2
DROP_COLUMNS = ["Instance", "X location", "Y location", "Voltage"]
BUMP_COLUMNS = ["net", "x_um", "y_um", "pad_um", "region", "column"]


class InputError(Exception):
    pass


# FONT
# 5 x 7 glyphs, one string of rows each
GLYPHS = {
    "0": "01110 10001 10011 10101 11001 10001 01110",
    "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111",
    "3": "11111 00010 00100 00010 00001 10001 01110",
    "4": "00010 00110 01010 10010 11111 00010 00010",
    "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110",
    "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110",
    "9": "01110 10001 10001 01111 00001 00010 01100",
    "A": "01110 10001 10001 10001 11111 10001 10001",
    "B": "11110 10001 10001 11110 10001 10001 11110",
    "C": "01110 10001 10000 10000 10000 10001 01110",
    "D": "11100 10010 10001 10001 10001 10010 11100",
    "E": "11111 10000 10000 11110 10000 10000 11111",
    "F": "11111 10000 10000 11110 10000 10000 10000",
    "G": "01110 10001 10000 10111 10001 10001 01111",
    "H": "10001 10001 10001 11111 10001 10001 10001",
    "I": "01110 00100 00100 00100 00100 00100 01110",
    "J": "00111 00010 00010 00010 00010 10010 01100",
    "K": "10001 10010 10100 11000 10100 10010 10001",
    "L": "10000 10000 10000 10000 10000 10000 11111",
    "M": "10001 11011 10101 10101 10001 10001 10001",
    "N": "10001 10001 11001 10101 10011 10001 10001",
    "O": "01110 10001 10001 10001 10001 10001 01110",
    "P": "11110 10001 10001 11110 10000 10000 10000",
    "Q": "01110 10001 10001 10001 10101 10010 01101",
    "R": "11110 10001 10001 11110 10100 10010 10001",
    "S": "01111 10000 10000 01110 00001 00001 11110",
    "T": "11111 00100 00100 00100 00100 00100 00100",
    "U": "10001 10001 10001 10001 10001 10001 01110",
    "V": "10001 10001 10001 10001 10001 01010 00100",
    "W": "10001 10001 10001 10101 10101 10101 01010",
    "X": "10001 10001 01010 00100 01010 10001 10001",
    "Y": "10001 10001 10001 01010 00100 00100 00100",
    "Z": "11111 00001 00010 00100 01000 10000 11111",
    "a": "00000 00000 01110 00001 01111 10001 01111",
    "b": "10000 10000 10110 11001 10001 10001 11110",
    "c": "00000 00000 01110 10000 10000 10001 01110",
    "d": "00001 00001 01101 10011 10001 10001 01111",
    "e": "00000 00000 01110 10001 11111 10000 01110",
    "f": "00110 01001 01000 11100 01000 01000 01000",
    "g": "00000 01111 10001 10001 01111 00001 01110",
    "h": "10000 10000 10110 11001 10001 10001 10001",
    "i": "00100 00000 01100 00100 00100 00100 01110",
    "j": "00010 00000 00110 00010 00010 10010 01100",
    "k": "10000 10000 10010 10100 11000 10100 10010",
    "l": "01100 00100 00100 00100 00100 00100 01110",
    "m": "00000 00000 11010 10101 10101 10001 10001",
    "n": "00000 00000 10110 11001 10001 10001 10001",
    "o": "00000 00000 01110 10001 10001 10001 01110",
    "p": "00000 00000 11110 10001 11110 10000 10000",
    "q": "00000 00000 01101 10011 01111 00001 00001",
    "r": "00000 00000 10110 11001 10000 10000 10000",
    "s": "00000 00000 01110 10000 01110 00001 11110",
    "t": "01000 01000 11100 01000 01000 01001 00110",
    "u": "00000 00000 10001 10001 10001 10011 01101",
    "v": "00000 00000 10001 10001 10001 01010 00100",
    "w": "00000 00000 10001 10001 10101 10101 01010",
    "x": "00000 00000 10001 01010 00100 01010 10001",
    "y": "00000 00000 10001 10001 01111 00001 01110",
    "z": "00000 00000 11111 00010 00100 01000 11111",
    ".": "00000 00000 00000 00000 00000 01100 01100",
    ",": "00000 00000 00000 00000 01100 00100 01000",
    "%": "11000 11001 00010 00100 01000 10011 00011",
    "_": "00000 00000 00000 00000 00000 00000 11111",
    "-": "00000 00000 00000 11111 00000 00000 00000",
    "+": "00000 00100 00100 11111 00100 00100 00000",
    "=": "00000 00000 11111 00000 11111 00000 00000",
    "(": "00010 00100 01000 01000 01000 00100 00010",
    ")": "01000 00100 00010 00010 00010 00100 01000",
    ":": "00000 01100 01100 00000 01100 01100 00000",
    "/": "00000 00001 00010 00100 01000 10000 00000",
    "?": "01110 10001 00001 00010 00100 00000 00100",
    " ": "00000 00000 00000 00000 00000 00000 00000",
}


def text_width(text, scale):
    return len(text) * 6 * scale


def draw_text(canvas, x, y, text, colour, scale=1):
    for position, char in enumerate(text):
        rows = GLYPHS.get(char, GLYPHS.get(char.upper(), GLYPHS["?"])).split()
        for row, bits in enumerate(rows):
            for column, bit in enumerate(bits):
                if bit == "1":
                    left = x + (position * 6 + column) * scale
                    top = y + row * scale
                    canvas[top:top + scale, left:left + scale] = colour


# PALETTE
# Indices 0 to LEVELS - 1 hold the colour scale, the rest fixed colours.
LEVELS = 64
SCALE_ANCHORS = [(0.00, (48, 18, 59)), (0.15, (65, 105, 225)), (0.35, (30, 190, 200)),
                 (0.55, (120, 220, 90)), (0.75, (250, 200, 40)), (0.90, (240, 110, 30)),
                 (1.00, (180, 20, 20))]
FIXED = {
    "white": (255, 255, 255),
    "empty": (222, 222, 222),
    "black": (0, 0, 0),
    "grey": (110, 110, 110),
    "lane": (236, 236, 228),
    "spine": (214, 226, 240),
    "channel": (255, 255, 255),
    "VDD": (200, 40, 40),
    "VDD_DEC": (235, 150, 20),
    "VSS": (40, 80, 200),
    "other": (120, 60, 160),
}
INDEX = {name: LEVELS + number for number, name in enumerate(FIXED)}


def palette():
    positions = np.linspace(0.0, 1.0, LEVELS)
    stops = [anchor for anchor, _ in SCALE_ANCHORS]
    colours = []
    for channel in range(3):
        colours.append(np.interp(positions, stops, [rgb[channel] for _, rgb in SCALE_ANCHORS]))
    scale = [tuple(int(round(colours[channel][level])) for channel in range(3)) for level in range(LEVELS)]
    return scale + list(FIXED.values())


# PNG
# Eight-bit indexed colour, so that a heat map stays small.
def write_png(path, canvas, colours, notes):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    height, width = canvas.shape
    rows = np.zeros((height, width + 1), dtype=np.uint8)
    rows[:, 1:] = canvas
    data = b"\x89PNG\r\n\x1a\n"
    data += chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0))
    data += chunk(b"PLTE", bytes(value for rgb in colours for value in rgb))
    for key, value in notes.items():
        data += chunk(b"tEXt", key.encode("latin-1") + b"\0" + value.encode("latin-1", "replace"))
    data += chunk(b"IDAT", zlib.compress(rows.tobytes(), 9))
    data += chunk(b"IEND", b"")
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_bytes(data)
    return len(data)


# INPUTS
def read_table(path, columns):
    try:
        stream = open(path, newline="")
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    with stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if not header:
            raise InputError(f"{path}: empty file")
        header = [name.strip() for name in header]
        missing = [name for name in columns if name not in header]
        if missing:
            raise InputError(f"{path}: no column {', '.join(missing)} (header {','.join(header)})")
        where = [header.index(name) for name in columns]
        for number, row in enumerate(reader, start=2):
            if not row:
                continue
            if len(row) != len(header):
                raise InputError(f"{path}:{number}: {len(row)} fields, the header has {len(header)}")
            yield number, [row[index].strip() for index in where]


def number(text, path, line):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{path}:{line}: '{text}' is not a number")
    if not np.isfinite(value):
        raise InputError(f"{path}:{line}: '{text}' is not a finite number")
    return value


def read_drops(path, supply, ground):
    names, xs, ys, volts = [], [], [], []
    ideal = 0.0 if ground else supply
    for line, (name, x, y, voltage) in read_table(path, DROP_COLUMNS):
        value = number(voltage, path, line)
        # A pin far from the net's ideal level means a ground net read as power or the reverse.
        if abs(value - ideal) > 0.1 * supply:
            raise InputError(f"{path}:{line}: {value} V is not within 10% of the supply from {ideal} V"
                             f" ({'ground' if ground else 'power'} net)")
        names.append(name)
        xs.append(number(x, path, line))
        ys.append(number(y, path, line))
        volts.append(value)
    if not volts:
        raise InputError(f"{path}: no pin rows")
    drops = np.array(volts) - ideal if ground else ideal - np.array(volts)
    return names, np.array(xs), np.array(ys), 100.0 * drops / supply


def read_bumps(path):
    bumps = []
    for line, (net, x, y, pad, region, column) in read_table(path, BUMP_COLUMNS):
        bumps.append({"net": net, "x": number(x, path, line), "y": number(y, path, line),
                      "pad": number(pad, path, line), "region": region, "column": column})
    if not bumps:
        raise InputError(f"{path}: no bump rows")
    return bumps


def read_plan(path):
    try:
        plan = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise InputError(f"{path}: no floorplan ({error})")
    try:
        die = [float(value) for value in plan["die"]]
        lanes = [(entry["name"], float(entry["x"]), float(entry["y"]), int(entry["column"])) for entry in plan["lanes"]]
        size = (float(plan["lane"]["width"]), float(plan["lane"]["height"]))
        spine = [float(value) for value in plan["spine"]]
    except (KeyError, TypeError, ValueError) as error:
        raise InputError(f"{path}: floorplan without die, lanes or spine ({error!r})")
    return {"die": die, "lanes": lanes, "lane_size": size, "spine": spine}


def read_die(path):
    try:
        with open(path) as stream:
            units = None
            for line in stream:
                words = line.replace("(", " ").replace(")", " ").split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[:1] == ["DIEAREA"] and units:
                    return [float(value) / units for value in words[1:5]]
                elif words[:1] == ["COMPONENTS"]:
                    break
    except (OSError, ValueError, IndexError) as error:
        raise InputError(f"{path}: {error}")
    raise InputError(f"{path}: no UNITS and DIEAREA ahead of the components")


# MAP
# Die coordinates in um to pixels, y upwards
class Frame:
    def __init__(self, die, width, left, top):
        self.x0, self.y0, self.x1, self.y1 = die
        self.scale = width / (self.x1 - self.x0)
        self.width = width
        self.height = int(round((self.y1 - self.y0) * self.scale))
        self.left, self.top = left, top

    def column(self, x):
        return self.left + np.clip(((np.asarray(x) - self.x0) * self.scale).astype(int), 0, self.width - 1)

    def row(self, y):
        return self.top + np.clip(((self.y1 - np.asarray(y)) * self.scale).astype(int), 0, self.height - 1)

    def box(self, canvas, x0, y0, x1, y1, colour, fill=False):
        left, right = int(self.column(x0)), int(self.column(x1))
        upper, lower = int(self.row(y1)), int(self.row(y0))
        if fill:
            canvas[upper:lower + 1, left:right + 1] = colour
        else:
            canvas[upper, left:right + 1] = colour
            canvas[lower, left:right + 1] = colour
            canvas[upper:lower + 1, left] = colour
            canvas[upper:lower + 1, right] = colour


def draw_regions(canvas, frame, plan):
    width, height = plan["lane_size"]
    for name, x, y, column in plan["lanes"]:
        frame.box(canvas, x, y, x + width, y + height, INDEX["lane"], fill=True)
        frame.box(canvas, x, y, x + width, y + height, INDEX["grey"])
        text = f"{name.replace('u_lane', 'lane ')}, column {column}"
        draw_text(canvas, int(frame.column(x)) + 4, int(frame.row(y + height)) + 4, text, INDEX["grey"])
    frame.box(canvas, *plan["spine"], INDEX["spine"], fill=True)
    frame.box(canvas, *plan["spine"], INDEX["grey"])
    draw_text(canvas, int(frame.column(plan["spine"][0])) + 4, int(frame.row(plan["spine"][3])) + 4, "spine",
              INDEX["grey"])


def draw_bump(canvas, frame, bump, colour, fill=False):
    half = bump["pad"] / 2.0
    frame.box(canvas, bump["x"] - half, bump["y"] - half, bump["x"] + half, bump["y"] + half, colour, fill)


def drop_map(args):
    names, xs, ys, percents = read_drops(args.table, args.supply, args.ground)
    plan = read_plan(args.plan) if args.plan else None
    die = plan["die"] if plan else read_die(args.def_file) if args.def_file else None
    if die is None:
        raise InputError("give the die as --plan or --def")
    slack = 0.5
    outside = (xs < die[0] - slack) | (xs > die[2] + slack) | (ys < die[1] - slack) | (ys > die[3] + slack)
    if outside.any():
        first = int(np.argmax(outside))
        raise InputError(f"{args.table}: {names[first]} at ({xs[first]}, {ys[first]}) lies outside the die {die}")
    bumps = None
    if args.bumps:
        bumps = [bump for bump in read_bumps(args.bumps) if bump["net"] == args.net]
        if not bumps:
            raise InputError(f"{args.bumps}: no bump of {args.net}")

    worst = int(np.argmax(percents))
    top = max(percents[worst], 1e-6) if args.range is None else args.range
    frame = Frame(die, args.width, 10, 28)
    bar_left = frame.left + frame.width + 16
    canvas = np.full((frame.top + frame.height + 34, bar_left + 90), INDEX["white"], dtype=np.uint8)
    canvas[frame.top:frame.top + frame.height, frame.left:frame.left + frame.width] = INDEX["empty"]

    # Worst drop of every pixel; a sparse net is drawn as squares.
    levels = np.clip(np.round(percents / top * (LEVELS - 1)), 0, LEVELS - 1).astype(np.int16)
    grid = np.full((frame.height, frame.width), -1, dtype=np.int16)
    rows, columns = frame.row(ys) - frame.top, frame.column(xs) - frame.left
    spread = int(min(12, 0.25 * np.sqrt(frame.width * frame.height / len(levels))))
    for dy in range(-spread, spread + 1):
        for dx in range(-spread, spread + 1):
            np.maximum.at(grid, (np.clip(rows + dy, 0, frame.height - 1), np.clip(columns + dx, 0, frame.width - 1)),
                          levels)
    # Supply pins sit on the rails, every second row, so rows between them are
    # filled from their neighbours. Wider gaps, such as macros, stay empty.
    for _ in range(GAP_PIXELS):
        empty = grid < 0
        if not empty.any():
            break
        padded = np.pad(grid, 1, constant_values=-1)
        nearest = np.maximum.reduce([padded[:-2, 1:-1], padded[2:, 1:-1], padded[1:-1, :-2], padded[1:-1, 2:]])
        grid = np.where(empty, nearest, grid)
    area = canvas[frame.top:frame.top + frame.height, frame.left:frame.left + frame.width]
    area[grid >= 0] = grid[grid >= 0]

    for bump in bumps or []:
        draw_bump(canvas, frame, bump, INDEX["black"])
    if plan:
        width, height = plan["lane_size"]
        for _, x, y, _ in plan["lanes"]:
            frame.box(canvas, x, y, x + width, y + height, INDEX["grey"])
    frame.box(canvas, *die, INDEX["black"])

    # Worst pin, ringed
    row, column = int(frame.row(ys[worst])), int(frame.column(xs[worst]))
    for radius, colour in ((7, "white"), (6, "black"), (5, "white")):
        canvas[max(row - radius, 0):row + radius + 1, max(column - radius, 0)] = INDEX[colour]
        canvas[max(row - radius, 0):row + radius + 1, min(column + radius, canvas.shape[1] - 1)] = INDEX[colour]
        canvas[max(row - radius, 0), max(column - radius, 0):column + radius + 1] = INDEX[colour]
        canvas[min(row + radius, canvas.shape[0] - 1), max(column - radius, 0):column + radius + 1] = INDEX[colour]

    # Colour bar, 0 at the bottom
    bar = np.linspace(LEVELS - 1, 0, frame.height).round().astype(np.uint8)
    canvas[frame.top:frame.top + frame.height, bar_left:bar_left + 14] = bar[:, None]
    canvas[frame.top:frame.top + frame.height, bar_left - 1] = INDEX["black"]
    canvas[frame.top:frame.top + frame.height, bar_left + 14] = INDEX["black"]
    for fraction in (0.0, 0.5, 1.0):
        row = frame.top + int(round((1.0 - fraction) * (frame.height - 1)))
        canvas[row, bar_left + 14:bar_left + 18] = INDEX["black"]
        draw_text(canvas, bar_left + 21, min(max(row - 3, frame.top), frame.top + frame.height - 7),
                  f"{fraction * top:.3f}%", INDEX["black"])

    label = f"{args.label} {args.net}" if args.label else args.net
    kind = "ground" if args.ground else "supply"
    draw_text(canvas, frame.left, 8, f"{label}: static drop, % of {args.supply:g} V", INDEX["black"], 2)
    millivolts = percents[worst] * args.supply * 10.0
    summary = (f"{label}: worst drop {percents[worst]:.5f} % ({millivolts:.2f} mV) at {names[worst]}"
               f" ({xs[worst]:.3f}, {ys[worst]:.3f}), {len(percents)} pins, {kind} net,"
               f" scale 0 to {top:.3f} %")
    draw_text(canvas, frame.left, frame.top + frame.height + 12,
              f"worst {percents[worst]:.3f}% ({millivolts:.2f} mV) at {names[worst]} ({xs[worst]:.1f}, {ys[worst]:.1f}),"
              f" ringed", INDEX["black"])
    size = write_png(args.out, canvas, palette(), {"Title": f"{label} static drop",
                                                   "Description": summary, "Source": str(args.table)})
    print(f"{summary}; {args.out}, {size // 1024} kB")


def bump_map(args):
    bumps = read_bumps(args.table)
    plan = read_plan(args.plan)
    frame = Frame(plan["die"], args.width, 10, 28)
    canvas = np.full((frame.top + frame.height + 34, frame.left + frame.width + 10), INDEX["white"], dtype=np.uint8)
    frame.box(canvas, *plan["die"], INDEX["channel"], fill=True)
    draw_regions(canvas, frame, plan)

    # Pads filled by net, so that a pad over a channel or an edge shows.
    nets = sorted({bump["net"] for bump in bumps})
    for bump in bumps:
        draw_bump(canvas, frame, bump, INDEX.get(bump["net"], INDEX["other"]), fill=True)
    frame.box(canvas, *plan["die"], INDEX["black"])

    pads = "/".join(f"{pad:g}" for pad in sorted({bump["pad"] for bump in bumps}))
    draw_text(canvas, frame.left, 8, f"{args.label}: {len(bumps)} bumps, {pads} um pads", INDEX["black"], 2)
    left = frame.left
    counts = []
    for net in nets:
        colour = INDEX.get(net, INDEX["other"])
        count = sum(1 for bump in bumps if bump["net"] == net)
        counts.append(f"{net} {count}")
        canvas[frame.top + frame.height + 12:frame.top + frame.height + 21, left:left + 9] = colour
        draw_text(canvas, left + 13, frame.top + frame.height + 13, f"{net} {count}", INDEX["black"])
        left += 13 + text_width(f"{net} {count}", 1) + 18
    size = write_png(args.out, canvas, palette(), {"Title": f"{args.label} bump map",
                                                   "Source": str(args.table)})
    print(f"{args.label} bump map: {len(bumps)} bumps ({', '.join(counts)}); {args.out}, {size // 1024} kB")


def main():
    parser = argparse.ArgumentParser(description="Pictures of sign-off's static drop and of the bump map.")
    commands = parser.add_subparsers(dest="command", required=True)

    drop = commands.add_parser("drop", help="heat map of one net's drop table")
    drop.add_argument("table", type=Path, help="NET.voltage.csv of the sign-off ir check")
    drop.add_argument("--net", required=True)
    drop.add_argument("--supply", type=float, default=0.7, help="supply voltage in V")
    drop.add_argument("--ground", action="store_true", help="the net's ideal level is 0 V")
    drop.add_argument("--plan", help="floorplan summary of the top (die, lanes and spine)")
    drop.add_argument("--def", dest="def_file", help="DEF whose DIEAREA gives the die")
    drop.add_argument("--bumps", help="bump table, whose bumps of the net are drawn")
    drop.add_argument("--range", type=float, help="top of the colour scale in %% (default: the worst drop)")
    drop.add_argument("--label", default="")
    drop.add_argument("--width", type=int, default=800, help="map width in pixels")
    drop.add_argument("--out", required=True, type=Path)

    bumps = commands.add_parser("bumps", help="bump map over the lanes, spine and channels")
    bumps.add_argument("table", type=Path, help="bump table")
    bumps.add_argument("--plan", required=True)
    bumps.add_argument("--label", default="pld_top")
    bumps.add_argument("--width", type=int, default=900)
    bumps.add_argument("--out", required=True, type=Path)

    args = parser.parse_args()
    if args.width < 100:
        parser.error("--width must be at least 100 pixels")
    try:
        if args.command == "drop":
            if args.range is not None and args.range <= 0:
                raise InputError("--range must be above 0")
            drop_map(args)
        else:
            bump_map(args)
    except InputError as error:
        print(f"drop_picture: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
