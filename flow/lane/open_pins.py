#!/usr/bin/env python3
"""Moves each signal pin's own metal out of a block abstract's obstructions and into the pin."""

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
                pins.append((layer, *map(float, words[1:5]), match.group(1)))
    if not pins:
        sys.exit("open_pins: no signal pin found")

    # OBSTRUCTIONS
    # The abstract keeps the real shapes near the edges, so a shape that
    # overlaps a pin on its layer is the pin's own wire. It is taken out of
    # the obstructions, so that the top's wire reaches the pin from outside,
    # and its part beyond the pin joins the pin's port. As an obstruction
    # that part sat in the end-of-line keep-out of every top wire that ended
    # on the pin, and the router's checker flagged each such end.
    start = text.index("\n  OBS")
    end = text.index("\n  END", start)
    kept = []
    layer = None
    opened = 0
    extensions = {}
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
                if len({pin[5] for pin in hits}) > 1:
                    sys.exit(f"open_pins: an obstruction on {layer} at {x0:g} {y0:g} joins pins {sorted({pin[5] for pin in hits})}")
                top = max(pin[4] for pin in hits)
                if y1 > top:
                    extensions.setdefault(hits[0][5], []).append((layer, x0, top, x1, y1))
                continue
        kept.append(line)
    text = text[:start] + "\n".join(kept) + text[end:]

    # PIN PORTS
    for name, shapes in extensions.items():
        match = re.search(r"(\n  PIN " + re.escape(name) + r"\n.*?\n    PORT\n)(.*?)(\n    END\n)", text, re.S)
        if not match:
            sys.exit(f"open_pins: pin {name} has no port to extend")
        added = "".join(f"\n      LAYER {layer} ;\n        RECT  {x0:g} {y0:g} {x1:g} {y1:g} ;" for layer, x0, y0, x1, y1 in shapes)
        text = text[:match.end(2)] + added + text[match.end(2):]
    open(args.lef_out, "w").write(text)
    print(f"open_pins: {opened} obstructions opened at {len(pins)} pin shapes, {len(extensions)} pins extended by their own wire")


if __name__ == "__main__":
    main()
