#!/usr/bin/env python3
"""Open the pin band of a block abstract.

write_abstract_lef -bloat_occupied_layers covers every occupied layer with
one obstruction over the core. The slice's pins stand on M5 along the die's
north edge, inside that box, so the top's router finds no access point for
them (DRT-0073). This script keeps the whole-core obstruction below the pin
band and, inside the band, puts in the obstructions of an exact abstract
(write_abstract_lef -bloat_factor): every shape there stays obstructed and
the pins can be reached from outside the block on their own layer.

An exact shape on the pin's own track that runs into the pin is the block's
wire of that pin's net. It is written as part of the pin, not as an
obstruction: an obstruction over the pin's own metal is a shape of no net on
the pin, and the top's router marks an end-of-line keep-out between it and
every wire that lands on the pin. Any other exact shape is kept as an
obstruction outside the pins' rectangles. The exact abstract's shapes are
merged, so one of them can span the tracks of several pins; such a shape is
not joined to a pin.

usage: abstract_edge.py OCCUPIED_LEF EXACT_LEF OUT_LEF [--band UM] [--layers M6]
"""
import argparse
import re
import sys

RECT = re.compile(r"^\s*RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;\s*$")


PIN_OWNER = {}


def overlaps(a, b):
    """True when two rectangles share some area."""
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def subtract(a, b):
    """The parts of rectangle a outside rectangle b, as rectangles."""
    if not overlaps(a, b):
        return [a]
    parts = []
    if a[1] < b[1]:
        parts.append((a[0], a[1], a[2], b[1]))
    if b[3] < a[3]:
        parts.append((a[0], b[3], a[2], a[3]))
    low, high = max(a[1], b[1]), min(a[3], b[3])
    if a[0] < b[0]:
        parts.append((a[0], low, b[0], high))
    if b[2] < a[2]:
        parts.append((b[2], low, a[2], high))
    return parts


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
                PIN_OWNER.setdefault((layer, rect), section[1])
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


def join_pins(lines, joined):
    """Add the joined shapes to the first port of their pins."""
    out = []
    pin = None
    done = set()
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"] and len(words) == 2:
            pin = words[1]
        if words[:1] == ["END"] and len(words) == 1 and pin in joined and pin not in done:
            # the first port's END: its shapes go in before it
            indent = line[:len(line) - len(line.lstrip())]
            for layer, shape in joined[pin]:
                out.append(f"{indent}  LAYER {layer} ;")
                out.append(f"{indent}    RECT  {shape[0]:g} {shape[1]:g} {shape[2]:g} {shape[3]:g} ;")
            done.add(pin)
        out.append(line)
    missing = set(joined) - done
    if missing:
        fail(f"no port found for {len(missing)} pins with joined shapes, e.g. {sorted(missing)[0]}")
    return out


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
    joined = {}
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
        band = [(sx1, max(sy1, cut), sx2, sy2) for sx1, sy1, sx2, sy2 in shapes.get(layer, []) if sy2 > cut]
        layer_pins = pins.get(layer, [])
        joined_here = 0
        kept = 0
        for shape in band:
            own = [pin for pin in layer_pins
                   if shape[0] == pin[0] and shape[2] == pin[2] and overlaps(shape, pin)]
            if own:
                # the block's wire on the pin's own track, running into the pin
                joined.setdefault(PIN_OWNER[(layer, own[0])], []).append((layer, shape))
                joined_here += 1
                continue
            pieces = [shape]
            for pin in layer_pins:
                pieces = [part for piece in pieces for part in subtract(piece, pin)]
            for piece in pieces:
                out.append("     RECT  {:g} {:g} {:g} {:g} ;".format(*piece))
                kept += 1
        opened.append(f"{layer} above {cut:g} um: {kept} obstructions kept, "
                      f"{joined_here} shapes joined to their pins, {len(pins.get(layer, []))} pins")
    out.extend(occupied[end:])
    out = join_pins(out, joined)
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    for line in opened:
        print(f"abstract_edge: {line}")


if __name__ == "__main__":
    main()
