#!/usr/bin/env python3
"""Open the pin band of a block abstract.

write_abstract_lef -bloat_occupied_layers covers every occupied layer with
one obstruction over the core. The slice's pins stand on M5 along the die's
north edge, inside that box, so the top's router finds no access point for
them (DRT-0073). This script keeps the whole-core obstruction below the pin
band and, inside the band, puts in the obstructions of an exact abstract
(write_abstract_lef -bloat_factor): every shape there stays obstructed and
the pins can be reached from outside the block on their own layer.

usage: abstract_edge.py OCCUPIED_LEF EXACT_LEF OUT_LEF [--band UM] [--layers M6]
"""
import argparse
import re
import sys

RECT = re.compile(r"^\s*RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;\s*$")


def fail(message):
    sys.stderr.write(f"abstract_edge: {message}\n")
    sys.exit(1)


def parse_macro(lines):
    """Return the macro's pins {layer: [rects]} and the OBS section's span."""
    pins = {}
    obs_start = obs_end = None
    section = None
    layer = None
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN" and len(words) == 2:
            section = ("pin", words[1])
            layer = None
        elif words[0] == "OBS":
            section = ("obs", None)
            obs_start = index
            layer = None
        elif words[0] == "END" and section is not None and section[0] == "obs" and len(words) == 1:
            obs_end = index
            section = None
        elif words[0] == "END" and section is not None and section[0] == "pin" and len(words) == 2 and words[1] == section[1]:
            section = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            match = RECT.match(line)
            if not match:
                fail(f"unparsed line {index + 1}: {line.strip()}")
            rect = tuple(float(value) for value in match.groups())
            if section is not None and section[0] == "pin" and section[1] not in ("VDD", "VSS"):
                pins.setdefault(layer, []).append(rect)
        elif words[0] == "POLYGON":
            fail(f"polygon at line {index + 1}: not handled")
    if obs_start is None or obs_end is None:
        fail("no OBS section")
    return pins, obs_start, obs_end


def obstructions(lines, start, end):
    layers = {}
    layer = None
    for line in lines[start + 1:end]:
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
            layers.setdefault(layer, [])
        elif words[0] == "RECT":
            match = RECT.match(line)
            if not match:
                fail(f"unparsed obstruction: {line.strip()}")
            layers[layer].append(tuple(float(value) for value in match.groups()))
        else:
            fail(f"unexpected obstruction line: {line.strip()}")
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("occupied")
    parser.add_argument("exact")
    parser.add_argument("out")
    parser.add_argument("--band", type=float, default=1.0,
                        help="distance kept open below the lowest pin, in um")
    parser.add_argument("--layers", default="",
                        help="comma-separated layers opened besides the pins' own")
    args = parser.parse_args()

    occupied = open(args.occupied).read().splitlines()
    exact = open(args.exact).read().splitlines()
    pins, start, end = parse_macro(occupied)
    exact_pins, exact_start, exact_end = parse_macro(exact)
    if pins != exact_pins:
        fail("the two abstracts have different signal pins")
    if not pins:
        fail("no signal pins")
    whole = obstructions(occupied, start, end)
    shapes = obstructions(exact, exact_start, exact_end)

    pin_rects = [rect for rects in pins.values() for rect in rects]
    open_layers = set(pins) | {layer for layer in args.layers.split(",") if layer}
    for layer in open_layers:
        if layer not in whole:
            fail(f"{layer}: no obstruction to open")
    out = occupied[:start + 1]
    opened = []
    for layer, rects in whole.items():
        out.append(f"    LAYER {layer} ;")
        if layer not in open_layers:
            out.extend(f"     RECT  {x1:g} {y1:g} {x2:g} {y2:g} ;" for x1, y1, x2, y2 in rects)
            continue
        if len(rects) != 1:
            fail(f"{layer}: expected one whole-core obstruction, found {len(rects)}")
        x1, y1, x2, y2 = rects[0]
        low = min(rect[1] for rect in pin_rects)
        if any(rect[3] < y2 for rect in pin_rects):
            fail(f"{layer}: a pin does not reach the obstruction's north edge {y2:g}")
        cut = round(low - args.band, 3)
        if cut <= y1:
            fail(f"{layer}: band {args.band:g} um reaches below the obstruction")
        out.append(f"     RECT  {x1:g} {y1:g} {x2:g} {cut:g} ;")
        kept = 0
        for sx1, sy1, sx2, sy2 in shapes.get(layer, []):
            if sy2 <= cut:
                continue
            out.append(f"     RECT  {sx1:g} {max(sy1, cut):g} {sx2:g} {sy2:g} ;")
            kept += 1
        opened.append(f"{layer} above {cut:g} um: {kept} obstructions kept, {len(pins.get(layer, []))} pins")
    out.extend(occupied[end:])
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    for line in opened:
        print(f"abstract_edge: {line}")


if __name__ == "__main__":
    main()
