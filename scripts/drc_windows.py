#!/usr/bin/env python3
"""Counts the die windows that sign-off DRC runs checked, alone and together."""

import argparse
import sys
from pathlib import Path

import klayout.db as kdb


def window_boxes(folder):
    boxes = set()
    for path in sorted(folder.glob("window*.gds")):
        layout = kdb.Layout()
        layout.read(str(path))
        top = layout.top_cell()
        # A window keeps every shape that reaches into it, so long wires
        # span the die. The middle of the layers' small boxes is its centre,
        # and windows lie 10 um apart, so the centre to 5 um names it.
        xs = []
        ys = []
        for index in layout.layer_indexes():
            box = kdb.Region(top.begin_shapes_rec(index)).bbox().to_dtype(layout.dbu)
            if box.empty() or box.width() > 20 or box.height() > 20:
                continue
            xs.append(box.center().x)
            ys.append(box.center().y)
        if not xs:
            raise ValueError(f"{path}: no layer lies within one window")
        xs.sort()
        ys.sort()
        boxes.add((round(xs[len(xs) // 2] / 5), round(ys[len(ys) // 2] / 5)))
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--windows", type=int, required=True, help="windows of the die, from the check's note")
    parser.add_argument("folders", nargs="+", type=Path, help="drc folders of sign-off runs")
    args = parser.parse_args()
    union = set()
    for folder in args.folders:
        try:
            boxes = window_boxes(folder)
        except (OSError, ValueError, RuntimeError) as error:
            print(f"drc windows: FAIL {error}")
            return 1
        if not boxes:
            print(f"drc windows: FAIL no window in {folder}")
            return 1
        union |= boxes
        print(f"{folder}: {len(boxes)} windows")
    share = 100.0 * len(union) / args.windows
    print(f"union: {len(union)} of {args.windows} windows, {share:.1f}% of the die")
    return 0


if __name__ == "__main__":
    sys.exit(main())
