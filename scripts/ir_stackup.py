#!/usr/bin/env python3
"""Adds the static IR drop inside a slice to the top's drop at that slice's supply pins, per rail.

Reads NET.voltage.csv of the slice's and the top's sign-off ir runs. Exit 0 when every rail is within the
limit, 1 on a miss, 2 when the check cannot run.
"""

import argparse
import csv
import gzip
import json
import math
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RAILS = ("VDD", "VDD_SW", "VSS")
SLICES = ("u_slice0", "u_slice1", "u_slice2", "u_slice3")
# slices 0 and 1 are on VDD, 2 and 3 on VDD_SW, all four on VSS
SLICE_RAILS = {
    "VDD": ("u_slice0", "u_slice1"),
    "VDD_SW": ("u_slice2", "u_slice3"),
    "VSS": SLICES,
}
# the slice's own run knows its supply as VDD whichever rail feeds the copy
SLICE_NET = {"VDD": "VDD", "VDD_SW": "VDD", "VSS": "VSS"}
POWER = {"VDD", "VDD_SW"}
COLUMNS = ("Instance", "Voltage")
LIMIT_PCT = 2.4
SLICE_SHARE_PCT = 0.3
TOP_SHARE_PCT = 2.1
TYPICAL_LIBERTY = "asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz"


class CannotRun(Exception):
    pass


def nominal_volts():
    """The typical corner's supply, which the sign-off ir check analyses at."""
    flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    path = Path(flow) / "platforms" / "asap7" / "lib" / "NLDM" / TYPICAL_LIBERTY
    if not path.is_file():
        raise CannotRun(f"no {path} to read the supply voltage from; give --volts")
    with gzip.open(path, "rt") as liberty:
        for line in liberty:
            match = re.search(r"voltage_map\s*\(\s*VDD\s*,\s*([\d.]+)\s*\)", line)
            if match:
                return float(match.group(1))
    raise CannotRun(f"{path} has no voltage_map for VDD; give --volts")


def read_voltages(path):
    """{instance: worst voltage row} of one NET.voltage.csv, as the solver wrote it."""
    if not path.is_file():
        raise CannotRun(f"no file {path}")
    rows = {}
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        if reader.fieldnames is None or any(column not in reader.fieldnames for column in COLUMNS):
            raise CannotRun(f"{path}: header {reader.fieldnames} lacks {', '.join(COLUMNS)}")
        for number, row in enumerate(reader, start=2):
            try:
                voltage = float(row["Voltage"])
            except (TypeError, ValueError):
                raise CannotRun(f"{path}:{number}: no voltage in {row}")
            if not math.isfinite(voltage):
                raise CannotRun(f"{path}:{number}: voltage {row['Voltage']}")
            name = (row["Instance"] or "").replace("\\", "")
            if not name:
                raise CannotRun(f"{path}:{number}: no instance")
            rows.setdefault(name, []).append(voltage)
    if not rows:
        raise CannotRun(f"{path} holds no instance")
    return rows


def drop_of(voltages, rail, volts):
    """Worst drop in volts over the given voltages of one rail."""
    if rail in POWER:
        return max(volts - value for value in voltages)
    return max(value for value in voltages)


def figures_of(report_path):
    """ir_drop_mv and ir_drop_pct of a sign-off report.json, where it holds them."""
    if not report_path.is_file():
        return None
    found = {}

    def walk(node):
        if isinstance(node, dict):
            for key, value in node.items():
                if key in ("ir_drop_mv", "ir_drop_pct") and isinstance(value, (int, float)):
                    found.setdefault(key, float(value))
                else:
                    walk(value)
        elif isinstance(node, list):
            for item in node:
                walk(item)

    try:
        walk(json.loads(report_path.read_text()))
    except (OSError, json.JSONDecodeError) as error:
        raise CannotRun(f"{report_path}: {error}")
    return found or None


def stack(slice_dir, top_dir, volts, limit):
    """Rows of the report and the misses."""
    misses = []
    rows = []
    notes = []

    slice_files = {net: read_voltages(slice_dir / f"{net}.voltage.csv") for net in sorted(set(SLICE_NET.values()))}
    top_files = {rail: read_voltages(top_dir / f"{rail}.voltage.csv") for rail in RAILS}

    # worst drop anywhere inside the slice, per net of its own run
    inside = {}
    for net, voltages in slice_files.items():
        rail = "VSS" if net == "VSS" else "VDD"
        worst = max(voltages, key=lambda name: drop_of(voltages[name], rail, volts))
        inside[net] = (drop_of(voltages[worst], rail, volts), worst)

    # each level's worst against the figure in its own report.json, where there is one
    for label, folder, drops in (("slice", slice_dir, [value for value, _ in inside.values()]),
                                 ("top", top_dir, [drop_of(v, rail, volts) for rail, f in top_files.items()
                                                   for v in f.values()])):
        figures = figures_of(folder.parent / "report.json")
        if figures is None or "ir_drop_mv" not in figures:
            notes.append(f"{label}: no ir_drop_mv in {folder.parent / 'report.json'}, so the files were not compared with it")
            continue
        # The files also hold taps and fill, which the sign-off leaves out, so they may only read higher.
        mine = 1e3 * max(drops)
        margin = 0.01 + 1e-3 * figures["ir_drop_mv"]
        if mine < figures["ir_drop_mv"] - margin:
            raise CannotRun(f"{label}: worst drop read from the files is {mine:.3f} mV, below the "
                            f"{figures['ir_drop_mv']:.3f} mV of its report.json")
        relation = "agrees with" if mine <= figures["ir_drop_mv"] + margin else "is above"
        notes.append(f"{label}: worst drop {mine:.3f} mV {relation} the {figures['ir_drop_mv']:.3f} mV of its report.json")

    for rail in RAILS:
        voltages = top_files[rail]
        own = {name: value for name, value in voltages.items() if name not in SLICES}
        stray = [name for name in SLICES if name in voltages and name not in SLICE_RAILS[rail]]
        for name in stray:
            misses.append(f"{rail}: {name} is on {rail}, which is not its rail")
        if own:
            worst = max(own, key=lambda name: drop_of(own[name], rail, volts))
            value = drop_of(own[worst], rail, volts)
            rows.append((rail, "top cells", worst, "", value, 0.0, value))
        rail_worst = max((row[6] for row in rows if row[0] == rail), default=0.0)
        for name in SLICE_RAILS[rail]:
            if name not in voltages:
                raise CannotRun(f"{top_dir / (rail + '.voltage.csv')} has no row for {name}")
            at_pins = drop_of(voltages[name], rail, volts)
            within, where = inside[SLICE_NET[rail]]
            total = at_pins + within
            rows.append((rail, name, f"{name}/{where}", SLICE_NET[rail], at_pins, within, total))
            rail_worst = max(rail_worst, total)
        share = 100 * rail_worst / volts
        if share > limit:
            misses.append(f"{rail}: {share:.3f}% of {volts:g} V, over {limit:g}%")
    return rows, misses, notes, inside


def write_report(path, rows, volts, limit):
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["rail", "part", "worst instance", "slice net", "top drop mV", "slice drop mV",
                         "total mV", "total pct", "limit pct"])
        for rail, part, where, net, top, inside, total in rows:
            writer.writerow([rail, part, where, net, f"{1e3 * top:.3f}", f"{1e3 * inside:.3f}",
                             f"{1e3 * total:.3f}", f"{100 * total / volts:.3f}", f"{limit:g}"])


def run(args):
    volts = args.volts if args.volts else nominal_volts()
    rows, misses, notes, inside = stack(Path(args.slice_dir), Path(args.top_dir), volts, args.limit)
    print(f"supply {volts:g} V, limit {args.limit:g}% per rail at the workload's power")
    for net, (value, where) in sorted(inside.items()):
        share = 100 * value / volts
        flag = "over" if share > SLICE_SHARE_PCT else "within"
        print(f"slice {net}: {1e3 * value:.3f} mV ({share:.3f}%) at {where}, {flag} the slice's share of {SLICE_SHARE_PCT}%")
    print(f"{'rail':7} {'part':10} {'top mV':>9} {'slice mV':>9} {'total mV':>9} {'total %':>8}")
    for rail, part, where, net, top, within, total in rows:
        print(f"{rail:7} {part:10} {1e3 * top:9.3f} {1e3 * within:9.3f} {1e3 * total:9.3f} {100 * total / volts:8.3f}")
        if part == "top cells" and 100 * top / volts > TOP_SHARE_PCT:
            print(f"note: the top's own cells on {rail} are over its share of {TOP_SHARE_PCT}%")
    for note in notes:
        print(f"note: {note}")
    if args.report:
        write_report(args.report, rows, volts, args.limit)
        print(f"report {args.report}")
    for miss in misses:
        print(f"MISS {miss}")
    print(f"ir_stackup: {'FAIL' if misses else 'PASS'} ({len(misses)} misses)")
    return 1 if misses else 0


def self_test():
    """Runs every tests/cases/ir_* case and compares its exit status with the one in its expect file."""
    cases = sorted(path for path in (ROOT / "tests" / "cases").glob("ir_*") if path.is_dir())
    if not cases:
        print("no ir_* cases")
        return 2
    passed = failed = 0
    for case in cases:
        expect = (case / "expect").read_text().split()
        wanted_status, wanted_text = int(expect[0]), " ".join(expect[1:])
        command = [sys.executable, __file__, "--slice-dir", str(case / "ppb_slice" / "ir"),
                   "--top-dir", str(case / "ppb_top" / "ir"), "--volts", "0.7"]
        limit = case / "limit"
        if limit.is_file():
            command += ["--limit", limit.read_text().strip()]
        result = subprocess.run(command, capture_output=True, text=True, timeout=60)
        ok = result.returncode == wanted_status and wanted_text in result.stdout
        passed += ok
        failed += not ok
        print(f"{'ok  ' if ok else 'BAD '} {case.name}: exit {result.returncode}, wanted {wanted_status} with '{wanted_text}'")
        if not ok:
            print(result.stdout + result.stderr)
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--slice-dir", default=str(ROOT / "build" / "signoff" / "ppb_slice" / "ir"))
    parser.add_argument("--top-dir", default=str(ROOT / "build" / "signoff" / "ppb_top" / "ir"))
    parser.add_argument("--volts", type=float, help="supply voltage; default the typical Liberty's")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="percent of the supply per rail")
    parser.add_argument("--report", help="CSV of every rail and slice")
    parser.add_argument("--self-test", action="store_true", help="run the cases in tests/cases/ir_*")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    try:
        return run(args)
    except (CannotRun, OSError) as error:
        print(f"ir_stackup: cannot run: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
