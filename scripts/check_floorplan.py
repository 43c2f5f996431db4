#!/usr/bin/env python3
"""Hold a placed ppb_slice and its flow settings to the floorplan and scan targets.

Run inside OpenROAD:
    openroad -python -no_splash -exit scripts/check_floorplan.py build/slice_flow/.../3_place.odb
A DEF is read with the kit's LEFs. The exit status is 1 on any miss and 2 when
the inputs can't be read.
"""

import argparse
import os
import re
import sys
import tomllib

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
BANK = "fakeram7_64x256"
STORE = "fakeram_256x64"
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")

# macros whose pins sit on the left edge in R0 face west in R0 and MX
FACES_WEST = {"R0", "MX"}
FACES_EAST = {"MY", "R180"}

failures = []


def check(ok, message):
    print(("ok    " if ok else "MISS  ") + message)
    if not ok:
        failures.append(message)


def load(path):
    if not os.path.isfile(path):
        raise RuntimeError(f"no file {path}")
    db = odb.dbDatabase.create()
    if path.endswith(".odb"):
        odb.read_db(db, path)
    else:
        lefs = ["asap7_tech_1x_201209.lef"]
        lefs += [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
        lefs += [f"{BANK}.lef", f"{STORE}.lef"]
        for lef in lefs:
            odb.read_lef(db, os.path.join(PLATFORM, "lef", lef))
        odb.read_def(db.getTech(), path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError(f"no design in {path}")
    return chip.getBlock()


def flow_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*:?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def check_area(block, target, tolerance, max_side):
    die = block.getDieArea()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts())
    utilization = 100.0 * cell_area / core_area
    check(abs(utilization - target) <= tolerance,
          f"utilization {utilization:.1f}% against {target}% (within {tolerance} points)")
    width, height = microns(block, die.dx()), microns(block, die.dy())
    check(max(width, height) <= max_side, f"die {width:.2f} x {height:.2f} um, at most {max_side} um a side")


def center_x(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2


def center_y(inst):
    box = inst.getBBox()
    return (box.yMin() + box.yMax()) / 2


def pins_face(orient):
    if orient in FACES_WEST:
        return "west"
    if orient in FACES_EAST:
        return "east"
    return "turned"


def check_macros(block):
    die = block.getDieArea()
    core = block.getCoreArea()
    middle_x = (die.xMin() + die.xMax()) / 2
    banks, stores = [], []
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if name == BANK:
            banks.append(inst)
        elif name == STORE:
            stores.append(inst)
    check(len(banks) == 4 and len(stores) == 1, f"{len(banks)} header banks and {len(stores)} action store")

    for inst in banks + stores:
        box = inst.getBBox()
        inside = core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and \
            core.yMin() <= box.yMin() and box.yMax() <= core.yMax()
        check(inst.isFixed() and inside, f"{inst.getName()} fixed inside the core")

    west = [inst for inst in banks if center_x(inst) < middle_x]
    east = [inst for inst in banks if center_x(inst) >= middle_x]
    check(len(west) == 2 and len(east) == 2, "header banks in two columns of two")
    for inst in banks:
        orient = inst.getOrient()
        wanted = "east" if inst in west else "west"
        check(pins_face(orient) == wanted,
              f"{inst.getName()} in {orient} has its pins facing {pins_face(orient)}, towards the spine ({wanted})")
    # each column stands on the core's south edge, within one row of it
    row = round(0.27 * block.getDbUnitsPerMicron())
    for side, column in (("west", west), ("east", east)):
        if column:
            lowest = min(inst.getBBox().yMin() for inst in column)
            check(0 <= lowest - core.yMin() < row, f"{side} bank column on the core's south edge")
    if banks and stores:
        bank_top = max(inst.getBBox().yMax() for inst in banks)
        for inst in stores:
            check(inst.getBBox().yMin() >= bank_top, f"{inst.getName()} north of the header banks")
            wanted = "west" if center_x(inst) >= middle_x else "east"
            check(pins_face(inst.getOrient()) == wanted,
                  f"{inst.getName()} in {inst.getOrient()} has its pins facing {pins_face(inst.getOrient())}")


def check_pins(block, top_layer):
    tech_layers = {layer.getName(): layer.getRoutingLevel() for layer in block.getTech().getLayers()}
    top_level = tech_layers[top_layer]
    die_top = block.getDieArea().yMax()
    off_edge, too_high, unplaced = [], [], []
    supply = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            supply += 1
            continue
        pins = bterm.getBPins()
        if not pins:
            unplaced.append(bterm.getName())
            continue
        for pin in pins:
            for box in pin.getBoxes():
                if box.yMax() != die_top:
                    off_edge.append(bterm.getName())
                if box.getTechLayer().getRoutingLevel() > top_level:
                    too_high.append(bterm.getName())
    signals = len(block.getBTerms()) - supply
    check(not unplaced, f"{signals} signal pins placed ({len(unplaced)} unplaced)")
    check(not off_edge, f"signal pins on the north edge ({len(set(off_edge))} elsewhere, e.g. {sorted(set(off_edge))[:3]})")
    check(not too_high, f"signal pins at or below {top_layer} ({len(set(too_high))} above)")


def check_layers(block, settings, limits):
    routing = limits.get("routing", {})
    top_layer = routing.get("top_layer")
    supply_layer = routing.get("top_supply_layer")
    check(settings.get("MAX_ROUTING_LAYER") == top_layer,
          f"MAX_ROUTING_LAYER {settings.get('MAX_ROUTING_LAYER')} against the top layer {top_layer}")
    levels = {layer.getName(): layer.getRoutingLevel() for layer in block.getTech().getLayers()}
    highest = None
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                if layer is not None and (highest is None or layer.getRoutingLevel() > levels[highest]):
                    highest = layer.getName()
    check(highest == supply_layer, f"power grid tops out on {highest}, against {supply_layer}")
    return top_layer


def successors(net, seen, scan_out):
    """Scan inputs and scan outputs reached from a net through buffers and inverters."""
    found = []
    pending = [net]
    while pending:
        current = pending.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith(scan_out + "["):
                found.append(("port", bterm.getName()))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if master.startswith("SDF") and iterm.getMTerm().getName() == "SI":
                found.append(("flop", inst))
            elif PASS_THROUGH.match(master):
                output = inst.getFirstOutput()
                if output is not None:
                    pending.append(output.getNet())
    return found


def check_scan(block, chains, scan_in, scan_out, max_length):
    scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")}
    plain_flops = [inst.getName() for inst in block.getInsts()
                   if re.match(r"^DFF", inst.getMaster().getName())]
    check(not plain_flops, f"every flop is a scan flop ({len(plain_flops)} are not)")
    on_chain = set()
    lengths = []
    for chain in range(chains):
        port = block.findBTerm(f"{scan_in}[{chain}]")
        if port is None or port.getNet() is None:
            check(False, f"chain {chain}: {scan_in}[{chain}] drives nothing")
            continue
        seen = set()
        net = port.getNet()
        length = 0
        end = None
        while True:
            found = successors(net, seen, scan_out)
            if len(found) != 1:
                end = f"{len(found)} successors after {length} flops"
                break
            kind, item = found[0]
            if kind == "port":
                end = item
                break
            if item.getName() in on_chain:
                end = f"{item.getName()} twice"
                break
            on_chain.add(item.getName())
            length += 1
            net = item.findITerm("QN").getNet()
        lengths.append(length)
        wanted = f"{scan_out}[{chain}]"
        check(end == wanted and 0 < length <= max_length,
              f"chain {chain}: {length} flops from {scan_in}[{chain}] to {end}, at most {max_length}")
    missing = scan_flops - on_chain
    check(not missing, f"{len(on_chain)} of {len(scan_flops)} scan flops on the {chains} chains")
    return lengths


def check_legal_and_supplies(block):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    overlaps = []
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            a, b = first.getBBox(), second.getBBox()
            if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
                overlaps.append(f"{first.getName()} and {second.getName()}")
    check(not overlaps, "no macros overlap" + (": " + ", ".join(overlaps) if overlaps else ""))

    unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
    check(not unplaced, f"every instance placed ({len(unplaced)} unplaced)")

    # every supply pin of every instance on a supply net of its own kind
    loose = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            kind = iterm.getSigType()
            if kind not in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            if net is None or net.getSigType() != kind:
                loose.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    check(not loose, f"every supply pin on a supply net ({len(loose)} not)" +
          (": " + ", ".join(loose[:5]) if loose else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("design", help="placed .odb, or .def read with the kit's LEFs")
    parser.add_argument("--config", default=os.path.join(ROOT, "flow", "ppb_slice", "config.mk"))
    parser.add_argument("--limits", default=os.path.join(ROOT, "signoff", "ppb_slice.limits.toml"))
    parser.add_argument("--utilization-tolerance", type=float, default=3.0)
    parser.add_argument("--max-side", type=float, default=150.0)
    args = parser.parse_args()

    try:
        settings = flow_settings(args.config)
        with open(args.limits, "rb") as limits_file:
            limits = tomllib.load(limits_file)
        block = load(args.design)
        chains = int(settings["SCAN_CHAINS"].strip("{}").split()[1])
        target = float(settings["SLICE_UTILIZATION"])
        max_length = int(settings["SCAN_MAX_LENGTH"])
    except (OSError, KeyError, ValueError, IndexError, RuntimeError, tomllib.TOMLDecodeError) as error:
        print(f"ERROR {error}")
        return 2

    check_area(block, target, args.utilization_tolerance, args.max_side)
    check_macros(block)
    check_legal_and_supplies(block)
    top_layer = check_layers(block, settings, limits)
    check_pins(block, top_layer)
    check_scan(block, chains, settings["SCAN_IN_PORT"], settings["SCAN_OUT_PORT"], max_length)

    if failures:
        print(f"FAIL {len(failures)} misses")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
