#!/usr/bin/env python3
"""Adds the lane's via cuts near its edges to its abstract's obstructions."""

import argparse
import re
import sys

import klayout.db as db

# Cut layers of the kit's GDS map, as (name, layer).
CUTS = [("V1", 21), ("V2", 25), ("V3", 35), ("V4", 45), ("V5", 55)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef_in")
    parser.add_argument("lef_out")
    parser.add_argument("--gds", required=True, help="the routed lane's GDS")
    parser.add_argument("--edge", type=float, default=1.0, help="width of the edge strip in um")
    args = parser.parse_args()
    text = open(args.lef_in).read()

    # OUTLINE
    size = re.search(r"\n  SIZE (\S+) BY (\S+) ;", text)
    if not size:
        sys.exit("edge_cuts: the abstract has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    dbu = layout.dbu
    outline = db.Box(0, 0, round(width / dbu), round(height / dbu))
    inner = db.Region(outline.enlarged(-round(args.edge / dbu), -round(args.edge / dbu)))

    # CUTS IN THE EDGE STRIP
    # The abstract keeps the metal near the edges but no cut, so the top's
    # router can place its own via within a cut spacing of the lane's via on
    # a pin. Every cut in the strip is written out as an obstruction of its
    # layer.
    lines = []
    counts = []
    for name, number in CUTS:
        index = layout.find_layer(number, 0)
        if index is None:
            sys.exit(f"edge_cuts: {args.gds} has no layer {number} ({name})")
        cuts = db.Region(top.begin_shapes_rec(index))
        strip = cuts - cuts.inside(inner)
        counts.append(f"{strip.count()} {name}")
        if strip.is_empty():
            continue
        lines.append(f"    LAYER {name} ;")
        for box in sorted(strip.each(), key=lambda polygon: (polygon.bbox().left, polygon.bbox().bottom)):
            area = box.bbox()
            if not box.is_box():
                sys.exit(f"edge_cuts: a {name} shape at {area.to_dtype(dbu)} is not a rectangle")
            lines.append(f"      RECT  {area.left * dbu:.4f} {area.bottom * dbu:.4f} {area.right * dbu:.4f} {area.top * dbu:.4f} ;")
    if not lines:
        sys.exit("edge_cuts: no cut found near the edges")

    start = text.index("\n  OBS")
    end = text.index("\n  END", start + 1)
    text = text[:end] + "\n" + "\n".join(lines) + text[end:]
    open(args.lef_out, "w").write(text)
    print(f"edge_cuts: {', '.join(counts)} cuts within {args.edge:g} um of the edges added as obstructions")


if __name__ == "__main__":
    main()
