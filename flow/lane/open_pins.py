#!/usr/bin/env python3
"""Takes each signal pin's own metal out of a block abstract's obstructions."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef_in")
    parser.add_argument("lef_out")
    args = parser.parse_args()
    text = open(args.lef_in).read()

    # PINS
    pins = []
    for match in re.finditer(r"\n  PIN (\S+)\n(.*?)\n  END \1", text, re.S):
        if "USE SIGNAL" not in match.group(2) and "USE CLOCK" not in match.group(2):
            continue
        layer = None
        for line in match.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                pins.append((layer, *map(float, words[1:5])))
    if not pins:
        sys.exit("open_pins: no signal pin found")

    # OBSTRUCTIONS
    # The abstract keeps the real shapes near the edges, so a shape that
    # overlaps a pin on its layer is the pin's own wire. Its part level with
    # the pin is dropped, so that the top's wire reaches the pin from outside,
    # and the rest of it stays closed.
    start = text.index("\n  OBS")
    end = text.index("\n  END", start)
    kept = []
    layer = None
    opened = 0
    for line in text[start:end].splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            x0, y0, x1, y1 = map(float, words[1:5])
            hits = [pin for pin in pins if pin[0] == layer and pin[1] < x1 and x0 < pin[3] and pin[2] < y1 and y0 < pin[4]]
            if hits:
                opened += 1
                if any(x1 - x0 > 4 * (pin[3] - pin[1]) for pin in hits):
                    sys.exit(f"open_pins: an obstruction of {x1 - x0:.3f} um on {layer} covers a pin, so it is more than the pin's wire")
                top = max(pin[4] for pin in hits)
                if y1 > top:
                    kept.append(f"     RECT  {x0:g} {top:g} {x1:g} {y1:g} ;")
                continue
        kept.append(line)
    open(args.lef_out, "w").write(text[:start] + "\n".join(kept) + text[end:])
    print(f"open_pins: {opened} obstructions opened at {len(pins)} pin shapes")


if __name__ == "__main__":
    main()
