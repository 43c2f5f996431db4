#!/usr/bin/env python3
"""Holds the slice and top databases to the physical targets that sign-off does not measure.

Exit 0 when every target holds, 1 on a miss, 2 when the check cannot run.
"""

import argparse
import csv
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"
SLICE_RESULTS = ROOT / "build" / "ppb_slice" / "results" / "asap7" / "ppb_slice" / "base"
TOP_RESULTS = ROOT / "build" / "ppb_top" / "results" / "asap7" / "ppb_top" / "base"
SLICES = ("u_slice0", "u_slice1", "u_slice2", "u_slice3")
LOW_LAYERS = {f"M{n}" for n in range(1, 8)}
SUPPLY_TYPES = {"POWER", "GROUND"}
VT_SUFFIX = {"_SL": "SLVT", "_L": "LVT", "_R": "RVT", "_SRAM": "SRAM"}
CORNER_SETTING = {"slow": "SLOW_LIB_FILES", "fast": "FAST_LIB_FILES"}

# The slice's port budgets allow 30 ps of clock skew between the levels (slice constraints, inputs from top
# registers), so the top's registers must land within that of the slice registers.
LEVEL_SKEW_PS = 30.0

RC_TCL = {
    "ppb_slice": f"source {PLATFORM}/setRC.tcl\nset_wire_rc -clock -layer M5\n",
    "ppb_top": f"source {ROOT}/flow/ppb_top/set_rc.tcl\n",
}

GEOMETRY_TCL = r"""
if {[string match *.def $::env(TARGETS_ODB)]} {
    foreach lef $::env(TARGETS_LEFS) { read_lef $lef }
    read_def $::env(TARGETS_ODB)
} else {
    read_db $::env(TARGETS_ODB)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
proc box {shape} { return "[um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]" }
set out [open $::env(TARGETS_FACTS) w]
set die [$block getDieArea]
puts $out "die [box $die]"
puts $out "core [box [$block getCoreArea]]"

# instances
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    puts $out "inst [$inst getName] [$master getName] [$master isBlock] $signals [$inst isPlaced] [box [$inst getBBox]]"
}

# shapes in the keep-out
if {$::env(TARGETS_KEEPOUT) ne ""} {
    set side [expr {round($::env(TARGETS_KEEPOUT) * $dbu)}]
    set ko [list [expr {[$die xMax] - $side}] [expr {[$die yMax] - $side}] [$die xMax] [$die yMax]]
    puts $out "keepout [um [lindex $ko 0]] [um [lindex $ko 1]] [um [lindex $ko 2]] [um [lindex $ko 3]]"
    proc inside {shape} {
        lassign $::ko x0 y0 x1 y1
        return [expr {[$shape xMin] < $x1 && $x0 < [$shape xMax] && [$shape yMin] < $y1 && $y0 < [$shape yMax]}]
    }
    proc via_layers {via} {
        return "[[$via getBottomLayer] getName],[[$via getTopLayer] getName]"
    }
    set shapes 0
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set step [odb::dbWirePathShape]
    foreach net [$block getNets] {
        set type [$net getSigType]
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                incr shapes
                if {![inside $shape]} continue
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} { set via [$shape getBlockVia] }
                    puts $out "shape [$net getName] $type special [via_layers $via] [box $shape]"
                } else {
                    puts $out "shape [$net getName] $type special [[$shape getTechLayer] getName] [box $shape]"
                }
            }
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $step]} {
                incr shapes
                set shape [$step cget -shape]
                if {![inside $shape]} continue
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} { set via [$shape getVia] }
                    puts $out "shape [$net getName] $type routed [via_layers $via] [box $shape]"
                } else {
                    puts $out "shape [$net getName] $type routed [[$step cget -layer] getName] [box $shape]"
                }
            }
        }
    }
    puts $out "shapes_seen $shapes"
    foreach term [$block getBTerms] {
        foreach pin [$term getBPins] {
            foreach shape [$pin getBoxes] {
                if {[inside $shape]} {
                    puts $out "pin [$term getName] [[$shape getTechLayer] getName] [box $shape]"
                }
            }
        }
    }
}
puts $out "end"
close $out
"""

CLOCK_TCL = r"""
foreach lib $::env(TARGETS_LIBERTY) { read_liberty $lib }
read_db $::env(TARGETS_ODB)
%(rc)s
if {$::env(TARGETS_SPEF) ne "estimate"} {
    read_spef $::env(TARGETS_SPEF)
}
set ::env(SIGNOFF_MODE) func
set ::env(SLICE_VIEW_TYPICAL) 0
set ::clock_tree_built 1
read_sdc $::env(TARGETS_SDC)
set_propagated_clock [all_clocks]
if {$::env(TARGETS_SPEF) eq "estimate"} {
    estimate_parasitics -placement
}
set out [open $::env(TARGETS_FACTS) w]

proc middle {pin} {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]
        || abs($late) > 1e9 || abs($early) > 1e9} { return "-" }
    return [format %%.2f [expr {($late + $early) / 2.0}]]
}

# registers on clk, clock gates aside
foreach pin [sta::all_registers -clock_pins] {
    set names [lmap clock [get_property $pin clocks] { get_name $clock }]
    if {"clk" ni $names} continue
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master] || [regexp {^(ppb_slice|fakeram|fakeregfile)} $master]} continue
    puts $out "reg [get_full_name $pin] [middle $pin]"
}

# an unbuffered clock port net means no tree yet
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
puts $out "port_fanout [llength [$clock_net getITerms]]"

# macros and slices at their clock pins
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clocked 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {![string match -nocase *clk [$mterm getName]]} continue
        set pin [get_pins -quiet "[$inst getName]/[$mterm getName]"]
        if {![llength $pin]} continue
        puts $out "macro [$inst getName]/[$mterm getName] [[$inst getMaster] getName] [middle $pin]"
        incr clocked
    }
    if {!$clocked} {
        puts $out "macro [$inst getName] [[$inst getMaster] getName] noclock"
    }
}
puts $out "end"
close $out
"""


class CannotRun(Exception):
    pass


def flow_setting(level, name):
    config = ROOT / "flow" / level / "config.mk"
    command = ["make", "--no-print-directory", "-C", str(FLOW_HOME), f"DESIGN_CONFIG={config}",
               f"WORK_HOME=/tmp/check_targets_{os.getpid()}", f"print-{name}"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    for line in result.stdout.splitlines():
        if line.startswith(f"{name}:"):
            return line.split(":", 1)[1].split()
    raise CannotRun(f"the flow gives no {name} for {level}: {result.stderr.strip()[-300:]}")


def openroad(script, environment, log, timeout):
    environment = dict(os.environ, PLATFORM_DIR=str(PLATFORM), **environment)
    with open(log, "w") as stream:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
                                stdout=stream, stderr=subprocess.STDOUT, env=environment, timeout=timeout)
    facts = Path(environment["TARGETS_FACTS"])
    if result.returncode != 0 or not facts.is_file():
        raise CannotRun(f"openroad stopped (exit {result.returncode}); see {log}")
    lines = facts.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise CannotRun(f"{facts} is cut short; see {log}")
    return lines[:-1]


def kit_lefs(extra):
    """The kit's LEFs for a DEF, technology first, and any of the project's own."""
    names = ["asap7_tech_1x_201209.lef"] + [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
    names += ["fakeram7_64x256.lef", "fakeram_256x64.lef", "fakeram7_256x32.lef", "fakeregfile_128x64.lef"]
    return [str(PLATFORM / "lef" / name) for name in names] + list(extra)


def geometry(level, odb, out, keepout, timeout, lefs=()):
    script = out / "geometry.tcl"
    script.write_text(GEOMETRY_TCL)
    facts = out / f"{level}.geometry.txt"
    lines = openroad(script, {"TARGETS_ODB": str(odb), "TARGETS_FACTS": str(facts),
                              "TARGETS_LEFS": " ".join(kit_lefs(lefs)),
                              "TARGETS_KEEPOUT": "" if keepout is None else str(keepout)},
                     out / f"{level}.geometry.log", timeout)
    design = {"insts": {}, "shapes": [], "pins": [], "keepout": None, "shapes_seen": 0}
    for line in lines:
        word = line.split()
        try:
            if word[0] in ("die", "core", "keepout"):
                design[word[0]] = tuple(map(float, word[1:5]))
            elif word[0] == "inst":
                design["insts"][word[1]] = {"master": word[2], "block": word[3] == "1", "signals": int(word[4]),
                                            "placed": word[5] == "1", "box": tuple(map(float, word[6:10]))}
            elif word[0] == "shape":
                design["shapes"].append({"net": word[1], "type": word[2], "kind": word[3],
                                         "layers": word[4].split(","), "box": tuple(map(float, word[5:9]))})
            elif word[0] == "pin":
                design["pins"].append((word[1], word[2], tuple(map(float, word[3:7]))))
            elif word[0] == "shapes_seen":
                design["shapes_seen"] = int(word[1])
            else:
                raise ValueError(word[0])
        except (IndexError, ValueError) as error:
            raise CannotRun(f"{level}: unreadable line '{line}' ({error})")
    if "die" not in design or "core" not in design:
        raise CannotRun(f"{level}: no die or core area in {odb}")
    return design


def clocks(level, odb, spef, corner, out, views, timeout):
    libraries = []
    for name in flow_setting(level, CORNER_SETTING[corner]):
        if Path(name).name.startswith("ppb_slice"):
            continue
        libraries.append(name)
    if level == "ppb_top":
        view = Path(views) / f"ppb_slice_{corner}.lib"
        if not view.is_file():
            raise CannotRun(f"no slice view {view} for the top's clock arrivals")
        libraries.append(str(view))
    script = out / f"clocks_{level}.tcl"
    script.write_text(CLOCK_TCL % {"rc": RC_TCL[level]})
    facts = out / f"{level}.clocks_{corner}.txt"
    sdc = ROOT / "constraints" / f"{level}.sdc"
    lines = openroad(script, {"TARGETS_ODB": str(odb), "TARGETS_FACTS": str(facts), "TARGETS_SPEF": str(spef),
                              "TARGETS_SDC": str(sdc), "TARGETS_LIBERTY": " ".join(libraries)},
                     out / f"{level}.clocks_{corner}.log", timeout)
    registers = {}
    macros = {}
    port_fanout = None
    for line in lines:
        word = line.split()
        if word[0] == "port_fanout" and len(word) == 2:
            port_fanout = int(word[1])
        elif word[0] == "reg" and len(word) == 3:
            registers[word[1]] = None if word[2] == "-" else float(word[2])
        elif word[0] == "macro" and len(word) == 4:
            macros[word[1]] = (word[2], None if word[3] in ("-", "noclock") else float(word[3]))
        else:
            raise CannotRun(f"{level} {corner}: unreadable line '{line}'")
    if port_fanout is None:
        raise CannotRun(f"{level} {corner}: no fanout of the clock port")
    return {"registers": registers, "macros": macros, "port_fanout": port_fanout}


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def threshold(master):
    for suffix, kind in VT_SUFFIX.items():
        if master.endswith(f"_ASAP7_75t{suffix}"):
            return kind
    return None


class Results:
    def __init__(self):
        self.rows = []
        self.misses = []
        self.notes = []

    def item(self, level, name, value, limit, ok, text):
        self.rows.append((level, name, value, limit, "pass" if ok else "MISS", text))
        if not ok:
            self.misses.append(f"{level} {name}: {text}")


def cell_counts(design):
    """Logic cells (taps, fill and decaps aside) by threshold, their area, tap area and macro area."""
    counts = {}
    logic_area = tap_area = macro_area = 0.0
    odd = []
    for name, inst in design["insts"].items():
        if inst["block"]:
            macro_area += area(inst["box"])
            continue
        if inst["signals"] == 0:
            if inst["master"].startswith("TAPCELL"):
                tap_area += area(inst["box"])
            continue
        kind = threshold(inst["master"])
        if kind is None:
            odd.append(inst["master"])
            continue
        counts[kind] = counts.get(kind, 0) + 1
        logic_area += area(inst["box"])
    return counts, logic_area, tap_area, macro_area, sorted(set(odd))


def check_slice_area(design, results, args):
    counts, logic_area, tap_area, macro_area, odd = cell_counts(design)
    core = design["core"]
    core_area = area(core)
    # The specification's 53% counts macros and cells over the core (section Floorplan).
    spec = 100.0 * (logic_area + tap_area + macro_area) / core_area
    free = 100.0 * (logic_area + tap_area) / (core_area - macro_area)
    results.item("ppb_slice", "utilization", f"{spec:.1f}", f"{args.utilization:g} +- {args.utilization_tolerance:g}",
                 abs(spec - args.utilization) <= args.utilization_tolerance,
                 f"{spec:.1f}% = (cells {logic_area:.0f} + taps {tap_area:.0f} + macros {macro_area:.0f} um2) "
                 f"/ core {core_area:.0f} um2")
    results.item("ppb_slice", "cell_utilization", f"{free:.1f}", "reported", True,
                 f"{free:.1f}% = (cells {logic_area:.0f} + taps {tap_area:.0f} um2) / (core {core_area:.0f} "
                 f"- macros {macro_area:.0f} um2)")
    if odd:
        results.notes.append(f"ppb_slice: cells of no known threshold, not counted: {', '.join(odd[:5])}")
    return counts


def check_top_floorplan(design, results, args):
    insts = design["insts"]
    counts, logic_area, tap_area, macro_area, odd = cell_counts(design)
    if odd:
        results.notes.append(f"ppb_top: cells of no known threshold, not counted: {', '.join(odd[:5])}")
    core_area = area(design["core"])
    slices = {}
    for name in SLICES:
        if name not in insts or not insts[name]["placed"]:
            results.item("ppb_top", "slices", name, "placed", False, f"{name} is missing or not placed")
            continue
        slices[name] = insts[name]["box"]
    free = core_area - macro_area
    shown = f"{100 * (logic_area + tap_area) / free:.1f}" if free > 0 else "n/a"
    results.item("ppb_top", "cell_utilization", shown, "reported", True,
                 f"top cells {logic_area:.0f} + taps {tap_area:.0f} um2 over the core less the slices and "
                 f"macros ({free:.0f} um2)")

    # channels
    if len(slices) == 4:
        s0, s1, s2, s3 = (slices[name] for name in SLICES)
        gaps = {"column channel, north row": s1[0] - s0[2], "column channel, south row": s3[0] - s2[2],
                "row channel, west column": s0[1] - s2[3], "row channel, east column": s1[1] - s3[3]}
        for label, gap in gaps.items():
            results.item("ppb_top", "channel", f"{gap:.3f}", f"0 to {args.channel:g}",
                         -1e-6 <= gap <= args.channel + 1e-6, f"{label} {gap:.3f} um")

    # keep-out
    keepout = design["keepout"]
    inside = sorted(name for name, inst in insts.items() if overlaps(inst["box"], keepout))
    results.item("ppb_top", "keepout_cells", str(len(inside)), "0", not inside,
                 f"{len(inside)} instances in the keep-out {keepout}" + (f", e.g. {inside[:3]}" if inside else ""))
    signal = [shape for shape in design["shapes"] if shape["type"] not in SUPPLY_TYPES
              and set(shape["layers"]) & LOW_LAYERS and overlaps(shape["box"], keepout)]
    supply = [shape for shape in design["shapes"] if shape["type"] in SUPPLY_TYPES
              and set(shape["layers"]) & LOW_LAYERS and overlaps(shape["box"], keepout)]
    example = lambda found: f", e.g. {found[0]['net']} on {'/'.join(found[0]['layers'])} at {found[0]['box']}" if found else ""
    results.item("ppb_top", "keepout_signal_routing", str(len(signal)), "0", not signal,
                 f"{len(signal)} signal wires and vias on M1 to M7 in the keep-out{example(signal)}")
    results.item("ppb_top", "keepout_supply_routing", str(len(supply)), "0", not supply,
                 f"{len(supply)} supply wires and vias on M1 to M7 in the keep-out{example(supply)}")
    pins = [pin for pin in design["pins"] if pin[1] in LOW_LAYERS]
    results.item("ppb_top", "keepout_pins", str(len(pins)), "0", not pins,
                 f"{len(pins)} pin shapes on M1 to M7 in the keep-out" + (f", e.g. {pins[0][0]}" if pins else ""))
    if design["shapes_seen"] == 0:
        results.notes.append("ppb_top: the database holds no wires, so the keep-out was checked for cells and pins only")
    return counts


def check_slvt(slice_counts, top_counts, results, args):
    shares = {}
    for level, counts in (("ppb_slice", slice_counts), ("ppb_top", top_counts)):
        if counts is None:
            continue
        total = sum(counts.values())
        slvt = counts.get("SLVT", 0)
        share = 100.0 * slvt / total if total else 0.0
        shares[level] = (slvt, total)
        results.item(level, "slvt_share", f"{share:.1f}", f"<= {args.slvt:g}", total > 0 and share <= args.slvt,
                     f"{slvt} of {total} cells SLVT ({share:.1f}%), "
                     + ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())))
    if len(shares) == 2:
        slvt = shares["ppb_top"][0] + 4 * shares["ppb_slice"][0]
        total = shares["ppb_top"][1] + 4 * shares["ppb_slice"][1]
        share = 100.0 * slvt / total
        results.item("block", "slvt_share", f"{share:.1f}", f"<= {args.slvt:g}", share <= args.slvt,
                     f"{slvt} of {total} cells SLVT, each slice counted four times ({share:.1f}%)")


def spread(values):
    values = [value for value in values if value is not None]
    if not values:
        return None
    return min(values), sum(values) / len(values), max(values)


def check_clocks(slice_clocks, top_clocks, results, args):
    """Insertion delay and skew of each level, macros early, and the top's registers one slice insertion late."""
    insertion = {}
    for level, per_corner in (("ppb_slice", slice_clocks), ("ppb_top", top_clocks)):
        if per_corner is None:
            continue
        for corner, found in per_corner.items():
            registers = spread(found["registers"].values())
            if registers is None:
                results.item(level, f"clock_{corner}", "none", "a built tree", False, "no register reached by clk")
                continue
            low, mean, high = registers
            missing = sum(1 for value in found["registers"].values() if value is None)
            # The tree's root is a buffer at the port, so a port net with many loads has no tree yet.
            built = found["port_fanout"] <= args.root_fanout
            results.item(level, f"clock_tree_{corner}", f"{mean:.1f}", "a built tree", built and not missing,
                         f"{len(found['registers'])} registers, insertion {low:.1f} to {high:.1f} ps, mean {mean:.1f} ps, "
                         f"skew {high - low:.1f} ps" + (f", {missing} without arrival" if missing else "")
                         + ("" if built else f", no tree: the clk port drives {found['port_fanout']} pins"))
            if built:
                insertion[(level, corner)] = mean
            pins = {name: value for name, value in found["macros"].items() if value[0] != "ppb_slice"}
            if not built:
                results.item(level, f"macro_clock_{corner}", "n/a", "< 0 (early)", False,
                             f"{len(pins)} macro clock pins not judged without a tree")
                continue
            for name, (master, arrival) in sorted(pins.items()):
                if arrival is None:
                    results.item(level, f"macro_clock_{corner}", name, "clocked", False, f"{name} ({master}) has no clock arrival")
                    continue
                results.item(level, f"macro_clock_{corner}", f"{arrival - mean:+.1f}", "< 0 (early)", arrival < mean,
                             f"{name} ({master}) at {arrival:.1f} ps, {arrival - mean:+.1f} ps from the register mean")

    # the top's registers against the slice pins plus the slice's own insertion
    if top_clocks is None or slice_clocks is None:
        return
    for corner in top_clocks:
        top_mean = insertion.get(("ppb_top", corner))
        slice_mean = insertion.get(("ppb_slice", corner))
        if top_mean is None or slice_mean is None:
            results.item("block", f"level_alignment_{corner}", "none", f"+- {args.level_skew:g}", False,
                         "a level has no built tree, so the levels were not compared")
            continue
        for name in SLICES:
            master, pin = top_clocks[corner]["macros"].get(f"{name}/clk", ("ppb_slice", None))
            if pin is None:
                results.item("block", f"level_alignment_{corner}", name, f"+- {args.level_skew:g}", False,
                             f"{name}/clk has no clock arrival")
                continue
            offset = top_mean - (pin + slice_mean)
            results.item("block", f"level_alignment_{corner}", f"{offset:+.1f}", f"+- {args.level_skew:g}",
                         abs(offset) <= args.level_skew,
                         f"top registers {top_mean:.1f} ps against {name}/clk {pin:.1f} + slice insertion "
                         f"{slice_mean:.1f} ps = {pin + slice_mean:.1f} ps ({offset:+.1f} ps)")


def resolve_spef(odb, spef):
    if spef == "estimate":
        return "estimate"
    path = Path(odb).with_suffix(".spef") if spef == "auto" else Path(spef)
    if not path.is_file():
        raise CannotRun(f"no SPEF {path} for {odb}; give one, or 'estimate' for a placed database")
    return str(path)


def write_report(out, results):
    with open(out / "targets.csv", "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["level", "target", "value", "limit", "status", "detail"])
        writer.writerows(results.rows)
    lines = [f"{status:5} {level:9} {name:24} {value:>10} {limit:>14}  {text}"
             for level, name, value, limit, status, text in results.rows]
    lines += [f"note: {note}" for note in results.notes]
    lines.append(f"check_targets: {'FAIL' if results.misses else 'PASS'} ({len(results.misses)} misses)")
    (out / "targets.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


def self_test(out):
    """The hand-made layouts of tests/cases/targets_bad, each target broken once, clocks left out."""
    case = ROOT / "tests" / "cases" / "targets_bad"
    command = [sys.executable, __file__, "--slice", str(case / "ppb_slice.def"), "--top", str(case / "ppb_top.def"),
               "--lef", str(case / "ppb_slice.lef"), "--no-clocks", "--out", str(out / "self_test")]
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    passed = failed = 0
    for line in (case / "expect").read_text().splitlines():
        if not line.strip():
            continue
        if line.startswith("exit "):
            ok = result.returncode == int(line.split()[1])
        else:
            ok = line in result.stdout
        passed += ok
        failed += not ok
        print(f"{'ok ' if ok else 'BAD'} {line}")
    if failed:
        print(result.stdout[-4000:] + result.stderr[-2000:])
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--slice", default=str(SLICE_RESULTS / "6_final.odb"), help="slice database")
    parser.add_argument("--top", default=str(TOP_RESULTS / "6_final.odb"), help="top database, or 'none'")
    parser.add_argument("--slice-spef", default="auto", help="SPEF, 'auto' (beside the database) or 'estimate'")
    parser.add_argument("--top-spef", default="auto", help="SPEF, 'auto' (beside the database) or 'estimate'")
    parser.add_argument("--slice-views", default=str(ROOT / "build" / "ppb_slice" / "views"),
                        help="folder of the slice's Liberty views, for the top's clock arrivals")
    parser.add_argument("--corners", default="slow,fast")
    parser.add_argument("--utilization", type=float, default=53.0, help="slice target in percent")
    parser.add_argument("--utilization-tolerance", type=float, default=3.0, help="points either side")
    parser.add_argument("--channel", type=float, default=10.0, help="widest channel in um")
    parser.add_argument("--keepout", type=float, default=35.0, help="side of the keep-out in um")
    parser.add_argument("--slvt", type=float, default=28.0, help="largest SLVT share in percent")
    parser.add_argument("--level-skew", type=float, default=LEVEL_SKEW_PS, help="ps between the levels' registers")
    parser.add_argument("--root-fanout", type=int, default=16, help="most loads on the clk port's net of a built tree")
    parser.add_argument("--no-clocks", action="store_true", help="leave the clock arrivals out (counts as a miss)")
    parser.add_argument("--lef", action="append", default=[], help="extra LEF for a DEF input")
    parser.add_argument("--self-test", action="store_true", help="run the case in tests/cases/targets_bad")
    parser.add_argument("--out", default=str(ROOT / "build" / "sta" / "targets"))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for one openroad session")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    if args.self_test:
        return self_test(out)
    for stale in out.glob("*.txt"):
        stale.unlink()
    results = Results()
    corners = args.corners.split(",")
    try:
        if set(corners) - set(CORNER_SETTING):
            raise CannotRun(f"corners are {', '.join(CORNER_SETTING)}")
        if not Path(args.slice).is_file():
            raise CannotRun(f"no slice database {args.slice}")
        top = None if args.top == "none" else args.top
        if top is not None and not Path(top).is_file():
            raise CannotRun(f"no top database {top}")
        with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            slice_geometry = pool.submit(geometry, "ppb_slice", args.slice, out, None, args.timeout, args.lef)
            top_geometry = pool.submit(geometry, "ppb_top", top, out, args.keepout, args.timeout, args.lef) if top else None
            slice_clocks = top_clocks = None
            if not args.no_clocks:
                slice_spef = resolve_spef(args.slice, args.slice_spef)
                slice_clocks = {corner: pool.submit(clocks, "ppb_slice", args.slice, slice_spef, corner, out,
                                                    args.slice_views, args.timeout) for corner in corners}
                if top:
                    top_spef = resolve_spef(top, args.top_spef)
                    top_clocks = {corner: pool.submit(clocks, "ppb_top", top, top_spef, corner, out,
                                                      args.slice_views, args.timeout) for corner in corners}
            slice_design = slice_geometry.result()
            top_design = top_geometry.result() if top_geometry else None
            slice_clocks = {corner: job.result() for corner, job in slice_clocks.items()} if slice_clocks else None
            top_clocks = {corner: job.result() for corner, job in top_clocks.items()} if top_clocks else None
    except (CannotRun, OSError, subprocess.TimeoutExpired) as error:
        print(f"check_targets: cannot run: {error}")
        return 2

    slice_counts = check_slice_area(slice_design, results, args)
    top_counts = check_top_floorplan(top_design, results, args) if top_design else None
    check_slvt(slice_counts, top_counts, results, args)
    if args.no_clocks:
        results.item("block", "clocks", "not run", "measured", False, "clock arrivals left out (--no-clocks)")
    else:
        check_clocks(slice_clocks, top_clocks, results, args)
    if top_design is None:
        results.item("ppb_top", "database", "none", "given", False,
                     "no top database: channels, keep-out, the top's SLVT share and the level alignment not checked")
    write_report(out, results)
    return 1 if results.misses else 0


if __name__ == "__main__":
    sys.exit(main())
