#!/usr/bin/env python3
"""Holds a ppb_top database to its floorplan targets.

Usage: check_top_floorplan.py DATABASE.odb [--config flow/ppb_top/config.mk]

Exits 0 when every target holds, 1 on a miss, 2 when the check cannot run.
"""
import argparse
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

KEEPOUT = 35.0
CHANNEL_MAX = 10.0
BAND_MIN = 55.0
LOW_LAYERS = {f"M{n}" for n in range(1, 8)}
SUPPLIES = ("VDD", "VDD_SW", "VSS")

PIN_SIDES = [
    (r"^prs_", "west"),
    (r"^scan_", "west"),
    (r"^srq_", "north"),
    (r"^srs_", "north"),
    (r"^clk$", "north"),
    (r"^tmd_", "east"),
    (r"^ring_", "south"),
]

DUMP_TCL = r"""
read_db $::env(CHECK_TOP_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {v} { return [expr {double($v) / $::dbu}] }
proc box {b} { return "[um [$b xMin]] [um [$b yMin]] [um [$b xMax]] [um [$b yMax]]" }
set out [open $::env(CHECK_TOP_FACTS) w]
puts $out "die [box [$block getDieArea]]"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [expr {[$master isBlock] ? "block" : "cell"}]
    puts $out "inst [$inst getName] [$master getName] $kind [$inst getOrient] [$inst isPlaced] [box [$inst getBBox]]"
}
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        foreach b [$pin getBoxes] {
            puts $out "pin [$term getName] [[$b getTechLayer] getName] [box $b]"
        }
    }
}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set step [odb::dbWirePathShape]
foreach net [$block getNets] {
    set special [$net isSpecial]
    foreach swire [$net getSWires] {
        foreach b [$swire getWires] {
            if {[$b isVia]} {
                set via [$b getTechVia]
                if {$via eq "NULL"} { set via [$b getBlockVia] }
                set layer [[$via getBottomLayer] getName]
                puts $out "shape [$net getName] $special via $layer [box $b]"
            } else {
                puts $out "shape [$net getName] $special wire [[$b getTechLayer] getName] [box $b]"
            }
        }
    }
    # routed wires, shape by shape along each path
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $step]} {
                set seg [$step cget -shape]
                if {[$seg isVia]} {
                    set via [$seg getTechVia]
                    if {$via eq "NULL"} { set via [$seg getVia] }
                    set layer [[$via getBottomLayer] getName]
                    puts $out "shape [$net getName] 0 via $layer [box $seg]"
                } else {
                    puts $out "shape [$net getName] 0 wire [[$step cget -layer] getName] [box $seg]"
                }
            }
        }
    }
}
foreach row [$block getRows] {
    puts $out "row [$row getName] [box [$row getBBox]]"
}
close $out
"""


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def read_database(odb):
    with tempfile.TemporaryDirectory() as tmp:
        script = Path(tmp) / "dump.tcl"
        facts = Path(tmp) / "facts.txt"
        script.write_text(DUMP_TCL)
        environment = dict(os.environ, CHECK_TOP_ODB=str(odb), CHECK_TOP_FACTS=str(facts))
        run = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
                             capture_output=True, text=True, timeout=1800, env=environment)
        if run.returncode != 0 or not facts.exists():
            sys.stderr.write(run.stdout[-2000:] + run.stderr[-2000:])
            raise RuntimeError("openroad could not read the database")
        lines = facts.read_text().splitlines()
    design = {"insts": {}, "pins": [], "shapes": [], "rows": []}
    for line in lines:
        word = line.split()
        if word[0] == "die":
            design["die"] = tuple(map(float, word[1:5]))
        elif word[0] == "inst":
            design["insts"][word[1]] = {"master": word[2], "block": word[3] == "block", "orient": word[4],
                                        "placed": word[5] == "1", "box": tuple(map(float, word[6:10]))}
        elif word[0] == "pin":
            design["pins"].append((word[1], word[2], tuple(map(float, word[3:7]))))
        elif word[0] == "shape":
            design["shapes"].append((word[1], word[2] == "1", word[3], word[4], tuple(map(float, word[5:9]))))
        elif word[0] == "row":
            design["rows"].append((word[1], tuple(map(float, word[2:6]))))
    return design


def config_value(config, name):
    for line in Path(config).read_text().splitlines():
        match = re.match(rf"\s*(?:export\s+)?{name}\s*[:?]?=\s*(.*)$", line)
        if match:
            return match.group(1).strip()
    return None


def check(design, config):
    misses = []
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    keepout = (die[2] - KEEPOUT, die[3] - KEEPOUT, die[2], die[3])
    insts = design["insts"]

    # slices
    slices = {}
    for name in ("u_slice0", "u_slice1", "u_slice2", "u_slice3"):
        if name not in insts:
            misses.append(f"slice {name} is missing")
            continue
        slices[name] = insts[name]["box"]
        if not insts[name]["placed"]:
            misses.append(f"slice {name} is not placed")
        if insts[name]["orient"] != "R0":
            misses.append(f"slice {name} is {insts[name]['orient']}, its pins must face north (R0)")
    if len(slices) < 4:
        return misses
    s0, s1, s2, s3 = (slices[f"u_slice{n}"] for n in range(4))
    if not (s0[2] <= s1[0] and s2[2] <= s3[0]):
        misses.append("slices 0 and 2 must be west of slices 1 and 3")
    if not (s2[3] <= s0[1] and s3[3] <= s1[1]):
        misses.append("slices 0 and 1 must be the north row, 2 and 3 the south row")
    for label, gap in (("between slices 0 and 1", s1[0] - s0[2]), ("between slices 2 and 3", s3[0] - s2[2]),
                       ("between the rows", min(s0[1] - s2[3], s1[1] - s3[3]))):
        if gap > CHANNEL_MAX + 1e-6 or gap < 0:
            misses.append(f"channel {label} is {gap:.3f} um, the limit is {CHANNEL_MAX} um")
    band_bottom = max(s0[3], s1[3])
    band = die[3] - band_bottom
    if band < BAND_MIN:
        misses.append(f"band above the slices is {band:.1f} um high")
    if abs(s0[3] - s1[3]) > 1e-3:
        misses.append("north slices do not share one north edge")

    # keep-out
    for name, inst in insts.items():
        if overlaps(inst["box"], keepout):
            misses.append(f"instance {name} lies in the keep-out")
    for net, special, kind, layer, box in design["shapes"]:
        if layer in LOW_LAYERS and overlaps(box, keepout):
            misses.append(f"{kind} of {net} on {layer} lies in the keep-out")
    for name, layer, box in design["pins"]:
        if layer in LOW_LAYERS and overlaps(box, keepout):
            misses.append(f"pin {name} on {layer} lies in the keep-out")
    for name, box in design["rows"]:
        if overlaps(box, keepout):
            misses.append(f"row {name} reaches into the keep-out")

    # top cells on VDD
    switched_top = max(s2[3], s3[3])
    for name, inst in insts.items():
        if inst["block"] or not inst["placed"]:
            continue
        box = inst["box"]
        if box[1] < switched_top - 1e-6:
            misses.append(f"cell {name} lies south of the row channel, outside VDD")
        elif s0[1] - 1e-6 <= box[1] < band_bottom - 1e-6 and not (box[0] >= s0[2] - 1e-6 and box[2] <= s1[0] + 1e-6):
            misses.append(f"cell {name} lies beside the north slices outside their channel")

    # pins by interface
    tolerance = 1e-3
    for name, layer, box in design["pins"]:
        if name in SUPPLIES:
            continue
        if box[0] <= die[0] + tolerance:
            side = "west"
        elif box[2] >= die[2] - tolerance:
            side = "east"
        elif box[1] <= die[1] + tolerance:
            side = "south"
        elif box[3] >= die[3] - tolerance:
            side = "north"
        else:
            misses.append(f"pin {name} is not on the die edge")
            continue
        for pattern, wanted in PIN_SIDES:
            if re.match(pattern, name) and side != wanted:
                misses.append(f"pin {name} is on the {side} edge, its interface is {wanted}")
        if side == "west" and re.match(r"^(prs_|scan_)", name) and box[1] < band_bottom - tolerance:
            misses.append(f"pin {name} is below the band")
        if re.match(r"^(srq_|srs_)", name) and box[2] > keepout[0] + tolerance:
            misses.append(f"pin {name} is east of the keep-out's west edge")
        if name.startswith("tmd_") and not (band_bottom - tolerance <= box[1] and box[3] <= keepout[1] + tolerance):
            misses.append(f"pin {name} is not in the band below the keep-out")
        if name == "clk" and abs((box[0] + box[2]) / 2 - width / 2) > 5.0:
            misses.append(f"pin clk is {(box[0] + box[2]) / 2:.1f} um from the west edge, not at the band's midpoint")
        if name == "ring_clk" and side != "south":
            misses.append("pin ring_clk is not on the south edge")
        if layer not in LOW_LAYERS:
            misses.append(f"pin {name} is on {layer}, above M7")

    # routing layers
    for net, special, kind, layer, box in design["shapes"]:
        if not special and kind == "wire" and layer in ("M8", "M9"):
            misses.append(f"signal net {net} has a wire on {layer}")
            break
    if config:
        top_layer = config_value(config, "MAX_ROUTING_LAYER")
        if top_layer != "M7":
            misses.append(f"MAX_ROUTING_LAYER is {top_layer}, not M7")
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("--config", default=str(Path(__file__).resolve().parent.parent / "flow/ppb_top/config.mk"))
    args = parser.parse_args()
    try:
        if not Path(args.odb).is_file():
            raise RuntimeError(f"no database {args.odb}")
        if args.config and not Path(args.config).is_file():
            raise RuntimeError(f"no flow configuration {args.config}")
        design = read_database(args.odb)
    except (RuntimeError, subprocess.TimeoutExpired, OSError) as error:
        print(f"check_top_floorplan: cannot run: {error}")
        return 2
    misses = check(design, args.config)
    for miss in misses[:200]:
        print(f"MISS {miss}")
    if len(misses) > 200:
        print(f"MISS ... {len(misses) - 200} more")
    print(f"check_top_floorplan: {'FAIL' if misses else 'PASS'} ({len(misses)} misses)")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
