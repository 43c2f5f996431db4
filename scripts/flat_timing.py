#!/usr/bin/env python3
"""Flat timing of ppb_top with the slice netlist linked under u_slice0 to u_slice3, every mode and corner.

Exit 0 when no slack is below the limit in any mode and corner, 1 when one is, 2 when the check cannot run.
"""

import argparse
import csv
import os
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"
SLICE_RESULTS = ROOT / "build" / "ppb_slice" / "results" / "asap7" / "ppb_slice" / "base"
TOP_RESULTS = ROOT / "build" / "ppb_top" / "results" / "asap7" / "ppb_top" / "base"
MODES = ("func", "func_half", "shift")
CORNERS = ("slow", "fast")
SLICES = ("u_slice0", "u_slice1", "u_slice2", "u_slice3")
LIBRARY_SETTING = {"slow": "SLOW_LIB_FILES", "fast": "FAST_LIB_FILES"}
# a slack beyond a millisecond means the timer is in a broken state, not that the path is slow
IMPLAUSIBLE_PS = 1e9

# RC of each level, as its flow sets it for placement
RC_TCL = {
    "ppb_slice": f"source {PLATFORM}/setRC.tcl\nset_wire_rc -clock -layer M5\n",
    "ppb_top": f"source {ROOT}/flow/ppb_top/set_rc.tcl\n",
}

PREPARE_TCL = """
foreach lib $::env(PREPARE_LIBERTY) { read_liberty $lib }
read_db $::env(PREPARE_ODB)
%(rc)s
create_clock -name clk -period 909 [get_ports clk]
if {[llength [get_ports -quiet ring_clk]]} { create_clock -name ring_clk -period 10000 [get_ports ring_clk] }
# nets of an ideal clock get no estimate
set_propagated_clock [all_clocks]
# taps, fill and decaps have no signal pin and no timing
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals [lsearch -all -not -inline [lmap mterm [$master getMTerms] { $mterm getSigType }] {[PG]*}]
        if {![llength $signals]} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $::env(PREPARE_NETLIST)
if {$::env(PREPARE_SPEF) ne ""} {
    estimate_parasitics -placement -spef_file $::env(PREPARE_SPEF)
}
"""


class CannotRun(Exception):
    pass


def flow_setting(level, name):
    """A variable as the flow sees it for one level's configuration."""
    config = ROOT / "flow" / level / "config.mk"
    command = ["make", "--no-print-directory", "-C", str(FLOW_HOME), f"DESIGN_CONFIG={config}",
               f"WORK_HOME=/tmp/flat_timing_{os.getpid()}", f"print-{name}"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    for line in result.stdout.splitlines():
        if line.startswith(f"{name}:"):
            return line.split(":", 1)[1].split()
    raise CannotRun(f"the flow gives no {name} for {level}: {result.stderr.strip()[-300:]}")


def liberty(corner):
    """Both levels' Liberty of the corner without the slice's abstract, since the slice is linked flat."""
    files = []
    for level in ("ppb_slice", "ppb_top"):
        for path in flow_setting(level, LIBRARY_SETTING[corner]):
            if Path(path).name.startswith("ppb_slice"):
                continue
            if path not in files:
                files.append(path)
    missing = [path for path in files if not Path(path).is_file()]
    if missing or not files:
        raise CannotRun(f"Liberty of the {corner} corner missing: {missing[:3]}")
    return files


def prepare(level, source, spef, out, log):
    """The netlist and parasitics of one level. A database gets its netlist written, and with 'estimate'
    its parasitics estimated from placement."""
    source = Path(source)
    if not source.is_file():
        raise CannotRun(f"no {level} input {source}")
    if source.suffix == ".odb":
        netlist = out / f"{level}.v"
        estimated = out / f"{level}.estimated.spef" if spef == "estimate" else None
        script = out / f"prepare_{level}.tcl"
        script.write_text(PREPARE_TCL % {"rc": RC_TCL[level]})
        environment = dict(os.environ, PREPARE_ODB=str(source), PREPARE_NETLIST=str(netlist),
                           PREPARE_SPEF=str(estimated or ""), PREPARE_LIBERTY=" ".join(liberty("slow")),
                           PLATFORM_DIR=str(PLATFORM))
        with open(out / f"prepare_{level}.log", "w") as stream:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
                                    stdout=stream, stderr=subprocess.STDOUT, env=environment, timeout=3600)
        if result.returncode != 0 or not netlist.is_file() or (estimated and not estimated.is_file()):
            raise CannotRun(f"openroad could not prepare {level} from {source}; see {out / f'prepare_{level}.log'}")
        log.append(f"{level}: netlist written from {source}")
    elif source.suffix == ".v":
        netlist = source
        estimated = None
        if spef == "estimate":
            raise CannotRun(f"{level}: parasitics can be estimated from a database only, not from {source}")
    else:
        raise CannotRun(f"{level}: {source} is neither a netlist (.v) nor a database (.odb)")

    if estimated:
        log.append(f"{level}: parasitics ESTIMATED from placement ({estimated})")
        return netlist, estimated, "estimated"
    if spef == "none":
        log.append(f"{level}: NO parasitics")
        return netlist, None, "none"
    if spef == "auto":
        spef = source.with_suffix(".spef")
    spef = Path(spef)
    if not spef.is_file():
        raise CannotRun(f"{level}: no SPEF {spef}; give --{'top' if level == 'ppb_top' else 'slice'}-spef")
    log.append(f"{level}: parasitics from {spef}")
    return netlist, spef, "spef"


def constraints_state(path):
    """The commit that last changed the constraints, and whether the file differs from it."""
    try:
        last = subprocess.run(["git", "-C", str(ROOT), "log", "-1", "--format=%h", "--", str(path)],
                              capture_output=True, text=True, timeout=60).stdout.strip()
        changed = subprocess.run(["git", "-C", str(ROOT), "diff", "--quiet", "HEAD", "--", str(path)],
                                 capture_output=True, timeout=60).returncode
    except (OSError, subprocess.TimeoutExpired):
        return "commit unknown"
    if not last:
        return "not in git"
    return f"last changed in {last}" + (", with uncommitted edits" if changed else "")


def session(mode, corner, inputs, args, out):
    """One sta session; returns the parsed summary, or raises CannotRun."""
    folder = out / f"{mode}_{corner}"
    folder.mkdir(parents=True, exist_ok=True)
    summary = folder / "summary.tsv"
    if summary.exists():
        summary.unlink()
    environment = dict(os.environ,
                       FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_OUT=str(folder),
                       FLAT_LIBERTY=" ".join(liberty(corner)),
                       FLAT_TOP_NETLIST=str(inputs["ppb_top"][0]), FLAT_SLICE_NETLIST=str(inputs["ppb_slice"][0]),
                       FLAT_TOP_SPEF=str(inputs["ppb_top"][1] or "none"),
                       FLAT_SLICE_SPEF=str(inputs["ppb_slice"][1] or "none"),
                       FLAT_PARASITICS=f"top {inputs['ppb_top'][2]}, slice {inputs['ppb_slice'][2]}",
                       FLAT_SDC=str(args.sdc), FLAT_CLOCKS=args.clocks, FLAT_PATHS=str(args.paths))
    start = time.time()
    with open(folder / "sta.log", "w") as stream:
        try:
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit",
                                     str(ROOT / "scripts" / "flat_timing.tcl")],
                                    stdout=stream, stderr=subprocess.STDOUT, env=environment, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{mode} {corner}: sta timed out after {args.timeout} s")
    seconds = time.time() - start
    if not summary.is_file():
        raise CannotRun(f"{mode} {corner}: sta wrote no summary (exit {result.returncode}); see {folder / 'sta.log'}")
    rows = [line.split("\t") for line in summary.read_text().splitlines() if line]
    if not rows or rows[-1][:2] != ["end", "ok"] or result.returncode != 0:
        log = (folder / "sta.log").read_text().splitlines()
        tail = [line for line in log if line.startswith("Error")] or log[-3:]
        raise CannotRun(f"{mode} {corner}: sta stopped early (exit {result.returncode}): {' | '.join(tail)}")
    return {"mode": mode, "corner": corner, "rows": rows, "seconds": seconds, "folder": folder}


def parse(result):
    """Counts, slacks, paths, crossings and clock arrivals of one session."""
    found = {"count": {}, "info": {}, "slack": {}, "path": [], "cross": [], "clock": {}, "time": {}}
    for row in result["rows"]:
        kind = row[0]
        try:
            if kind == "count":
                found["count"][row[1]] = int(row[2])
            elif kind == "info" and row[1] == "reference":
                found.setdefault("reference", []).append(row[2])
            elif kind == "info":
                found["info"][row[1]] = row[2]
            elif kind == "slack":
                found["slack"][row[1]] = None if row[2] == "none" else (float(row[2]), float(row[3]), int(row[4]))
            elif kind == "path":
                found["path"].append((row[1], int(row[2]), float(row[3]), row[4], row[5], row[6], row[7]))
            elif kind == "cross":
                found["cross"].append((row[1], row[2], row[3], None if row[4] == "none" else float(row[4]),
                                       row[5], row[6]))
            elif kind == "clock":
                found["clock"][row[1]] = (int(row[2]), *(None if value == "-" else float(value) for value in row[3:6]))
            elif kind == "time":
                found["time"][row[1]] = int(row[2]) / 1000.0
            elif kind != "end":
                raise ValueError(kind)
        except (IndexError, ValueError) as error:
            raise CannotRun(f"{result['mode']} {result['corner']}: unreadable summary line {row}: {error}")
    for check in ("setup", "hold"):
        if check not in found["slack"]:
            raise CannotRun(f"{result['mode']} {result['corner']}: no {check} slack in the summary")
    return found


def judge(results, args, notes):
    """Misses over every session, and the rows of the summary table."""
    misses = []
    table = []
    crossings = []
    for result in results:
        found = parse(result)
        label = f"{result['mode']} {result['corner']}"
        counts = found["count"]
        if counts.get("unclocked_register_pins", 0):
            misses.append(f"{label}: {counts['unclocked_register_pins']} register clock pins have no clock")
        parasitics = found["info"].get("parasitics", "")
        if "none" not in parasitics and counts.get("unannotated_drivers", 0):
            misses.append(f"{label}: {counts['unannotated_drivers']} loaded drivers have no parasitics")
        if "none" not in parasitics and counts.get("partially_annotated_drivers", 0):
            misses.append(f"{label}: {counts['partially_annotated_drivers']} drivers are partly annotated")
        for check in ("setup", "hold"):
            slack = found["slack"][check]
            if slack is None:
                table.append((result["mode"], result["corner"], check, None, 0.0, 0))
                misses.append(f"{label}: no constrained {check} path, so {check} is undecided")
                continue
            wns, tns, count = slack
            table.append((result["mode"], result["corner"], check, wns, tns, count))
            if abs(wns) > IMPLAUSIBLE_PS:
                misses.append(f"{label}: {check} WNS {wns:+.1f} ps is no timing result")
            elif wns < args.min_slack:
                misses.append(f"{label}: {check} WNS {wns:+.1f} ps below {args.min_slack:+.1f} ps "
                              f"(TNS {tns:.1f} ps, {count} endpoints)")
        for check, slice_name, direction, slack, start, end in found["cross"]:
            # only the clamped outputs of the switched slices may be without a timed path
            clamped = result["mode"] == "func_half" and slice_name in ("u_slice2", "u_slice3") and direction == "out"
            if slack is None and not clamped:
                misses.append(f"{label}: no {check} path {direction} of {slice_name}, so that boundary is untimed")
            if slack is not None and clamped:
                misses.append(f"{label}: a {check} path leaves {slice_name} through its clamps in func_half "
                              f"({start} -> {end})")
            if slack is not None and abs(slack) > IMPLAUSIBLE_PS:
                misses.append(f"{label}: {check} slack {slack:+.1f} ps {direction} of {slice_name} is no timing result")
            crossings.append((result["mode"], result["corner"], check, slice_name, direction, slack, start, end))
        result["found"] = found
    return misses, table, crossings


def write_reports(out, results, table, crossings, misses, notes, inputs_log, args):
    with open(out / "flat_timing.csv", "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["mode", "corner", "check", "wns_ps", "tns_ps", "violating_endpoints"])
        for mode, corner, check, wns, tns, count in table:
            writer.writerow([mode, corner, check, "" if wns is None else f"{wns:.1f}", f"{tns:.1f}", count])
    with open(out / "flat_crossing.csv", "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["mode", "corner", "check", "slice", "direction", "slack_ps", "startpoint", "endpoint"])
        for mode, corner, check, slice_name, direction, slack, start, end in crossings:
            writer.writerow([mode, corner, check, slice_name, direction, "" if slack is None else f"{slack:.1f}",
                             start, end])

    lines = ["Flat timing of ppb_top with four linked slices", ""]
    lines += inputs_log
    lines += [f"clocks {args.clocks}, limit {args.min_slack:+.1f} ps", ""]
    lines.append(f"{'mode':10} {'corner':6} {'check':6} {'WNS ps':>9} {'TNS ps':>11} {'endpoints':>9}")
    for mode, corner, check, wns, tns, count in table:
        shown = "none" if wns is None else f"{wns:+.1f}"
        lines.append(f"{mode:10} {corner:6} {check:6} {shown:>9} {tns:11.1f} {count:9d}")
    lines += ["", "Worst path into and out of each slice (ps)"]
    lines.append(f"{'mode':10} {'corner':6} {'check':6} " + " ".join(f"{name[2:] + ' ' + way:>13}"
                                                                   for name in SLICES for way in ("in", "out")))
    keyed = {(c[0], c[1], c[2], c[3], c[4]): c[5] for c in crossings}
    for result in results:
        for check in ("setup", "hold"):
            cells = []
            for name in SLICES:
                for way in ("in", "out"):
                    value = keyed.get((result["mode"], result["corner"], check, name, way))
                    cells.append(f"{'none' if value is None else f'{value:+.1f}':>13}")
            lines.append(f"{result['mode']:10} {result['corner']:6} {check:6} " + " ".join(cells))
    if args.clocks == "ideal":
        lines += ["", "Clock arrival at the registers not measured, since the clocks were ideal"]
    else:
        lines += ["", "Clock arrival at the registers on clk, midway between early and late (ps)"]
        lines.append(f"{'mode':10} {'corner':6} {'level':9} {'count':>6} {'min':>8} {'mean':>8} {'max':>8}")
    for result in results if args.clocks != "ideal" else []:
        for level, (count, low, mean, high) in result["found"]["clock"].items():
            values = " ".join(f"{'-' if value is None else f'{value:.1f}':>8}" for value in (low, mean, high))
            lines.append(f"{result['mode']:10} {result['corner']:6} {level:9} {count:6d} {values}")
    for result in results:
        for reference in result["found"].get("reference", []):
            lines.append(f"{result['mode']} {result['corner']}: port budgets count from {reference}")
    for result in results:
        lines += ["", f"Worst endpoints, {result['mode']} {result['corner']} (slack ps, from, to)"]
        for check, rank, slack, start_level, end_level, start, end in result["found"]["path"]:
            if rank <= args.paths:
                crossing = "" if start_level == end_level else f"  [{start_level} -> {end_level}]"
                lines.append(f"{check:5} {slack:+9.1f}  {start} -> {end}{crossing}")
    lines += ["", "Sessions"]
    for result in results:
        marks = ", ".join(f"{name} {value:.0f}" for name, value in result["found"]["time"].items())
        lines.append(f"{result['mode']} {result['corner']}: {result['seconds']:.0f} s ({marks} s from the start), "
                     f"{result['folder']}")
    lines += [""] + [f"note: {note}" for note in notes]
    lines += [f"MISS {miss}" for miss in misses]
    lines.append(f"flat_timing: {'FAIL' if misses else 'PASS'} ({len(misses)} misses)")
    (out / "flat_timing.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


def self_test(out):
    """The small hand-made design of tests/cases/sta_small, once passing and once with each fault."""
    case = ROOT / "tests" / "cases" / "sta_small"
    common = ["--top", str(case / "ppb_top.v"), "--top-spef", str(case / "ppb_top.spef"),
              "--slice-spef", str(case / "ppb_slice.spef"), "--modes", "func", "--corners", "slow"]
    runs = [
        ("pass", ["--slice", str(case / "ppb_slice.v"), "--sdc", str(case / "pass.sdc")], 0, "flat_timing: PASS"),
        ("negative setup slack", ["--slice", str(case / "ppb_slice.v"), "--sdc", str(case / "fail.sdc")], 1,
         "MISS func slow: setup WNS"),
        ("negative hold slack", ["--slice", str(case / "ppb_slice.v"), "--sdc", str(case / "hold.sdc")], 1,
         "MISS func slow: hold WNS"),
        ("net missing from the SPEF", ["--slice", str(case / "ppb_slice.v"), "--sdc", str(case / "pass.sdc"),
                                       "--slice-spef", str(case / "ppb_slice_cut.spef")], 1,
         "loaded drivers have no parasitics"),
        ("no clock", ["--slice", str(case / "ppb_slice.v"), "--sdc", str(case / "noclock.sdc")], 1,
         "no constrained setup path, so setup is undecided"),
        ("switched slices not clamped", ["--slice", str(case / "ppb_slice.v"), "--sdc", str(case / "pass.sdc"),
                                         "--modes", "func_half"], 1, "leaves u_slice3 through its clamps in func_half"),
        ("tightened limit", ["--slice", str(case / "ppb_slice.v"), "--sdc", str(case / "pass.sdc"),
                             "--min-slack", "700"], 1, "below +700.0 ps"),
        ("slice not linked", ["--slice", str(case / "renamed_slice.v"), "--sdc", str(case / "pass.sdc")], 2,
         "so the slice netlist was not linked"),
        ("SPEF missing", ["--slice", str(case / "ppb_slice.v"), "--sdc", str(case / "pass.sdc"),
                          "--slice-spef", str(case / "no_such.spef")], 2, "no SPEF"),
    ]
    passed = failed = 0
    for number, (name, extra, status, text) in enumerate(runs):
        command = [sys.executable, __file__, *common, *extra, "--out", str(out / f"self_test_{number}")]
        result = subprocess.run(command, capture_output=True, text=True, timeout=600)
        ok = result.returncode == status and text in result.stdout
        passed += ok
        failed += not ok
        print(f"{'ok ' if ok else 'BAD'} {name}: exit {result.returncode}, wanted {status} with '{text}'")
        if not ok:
            print(result.stdout[-3000:] + result.stderr[-3000:])
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", default=str(TOP_RESULTS / "6_final.v"), help="top netlist (.v) or database (.odb)")
    parser.add_argument("--slice", default=str(SLICE_RESULTS / "6_final.v"), help="slice netlist (.v) or database (.odb)")
    parser.add_argument("--top-spef", default="auto", help="SPEF, 'auto' (beside the input), 'estimate' or 'none'")
    parser.add_argument("--slice-spef", default="auto", help="SPEF, 'auto' (beside the input), 'estimate' or 'none'")
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--clocks", choices=("propagated", "ideal"), default="propagated")
    parser.add_argument("--sdc", default=str(ROOT / "constraints" / "ppb_top.sdc"))
    parser.add_argument("--min-slack", type=float, default=0.0, help="least slack in ps that passes")
    parser.add_argument("--paths", type=int, default=10, help="worst endpoints listed per check")
    parser.add_argument("--out", default=str(ROOT / "build" / "sta" / "flat"))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for one session")
    parser.add_argument("--self-test", action="store_true", help="run the cases of tests/cases/sta_small")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    if args.self_test:
        return self_test(out)
    for stale in ("flat_timing.txt", "flat_timing.csv", "flat_crossing.csv"):
        (out / stale).unlink(missing_ok=True)
    modes = args.modes.split(",")
    corners = args.corners.split(",")
    notes = []
    inputs_log = []
    try:
        if set(modes) - set(MODES) or set(corners) - set(CORNERS):
            raise CannotRun(f"modes are {', '.join(MODES)} and corners {', '.join(CORNERS)}")
        if not Path(args.sdc).is_file():
            raise CannotRun(f"no constraints {args.sdc}")
        # Every session reads one copy, so that an edit during the run can't split the modes and corners.
        snapshot = out / "constraints.sdc"
        snapshot.write_bytes(Path(args.sdc).read_bytes())
        inputs_log.append(f"constraints {args.sdc}, {constraints_state(Path(args.sdc))}, read from {snapshot}")
        args.sdc = snapshot
        inputs = {"ppb_slice": prepare("ppb_slice", args.slice, args.slice_spef, out, inputs_log),
                  "ppb_top": prepare("ppb_top", args.top, args.top_spef, out, inputs_log)}
        if any(item[1] is None for item in inputs.values()):
            notes.append("a level was timed without parasitics, so these figures are not sign-off figures")
        if any(item[2] == "estimated" for item in inputs.values()):
            notes.append("parasitics of a level were estimated from placement, so these are not sign-off figures")
        if args.clocks == "ideal":
            notes.append("clocks were ideal, so skew and insertion delay are not in these figures")
        jobs = [(mode, corner) for corner in corners for mode in modes]
        with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            futures = [pool.submit(session, mode, corner, inputs, args, out) for mode, corner in jobs]
            results = [future.result() for future in futures]
        misses, table, crossings = judge(results, args, notes)
    except (CannotRun, OSError, subprocess.TimeoutExpired) as error:
        print(f"flat_timing: cannot run: {error}")
        return 2
    write_reports(out, results, table, crossings, misses, notes, inputs_log, args)
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
