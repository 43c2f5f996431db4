#!/usr/bin/env python3
"""Final-netlist simulation of ppb_top with the outputs of slices 2 and 3 unknown while VDD_SW is off."""

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "xsim"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_MODELS = FLOW_HOME / "platforms" / "asap7" / "verilog" / "stdcell"
CELL_MODEL_FILES = [
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "empty.v",
]
TIMED_MODELS = ROOT / "sim" / "cells_timed"
SELFTEST_CASES = ROOT / "tests" / "cases" / "final_selftest.txt"
VECTORS = ROOT / "tests" / "cases" / "rewrite_vectors.hex"

CLAMP_BITS = 278
# Each start is run twice: with VDD_SW on at power-up, and in the half-port profile with VDD_SW off and clk
# held until the resets have been low for 99 ns.
RAIL_STARTS = [("", []), ("_vdd_sw_off", ["+rail_start=off", "+clock_start_ns=100"])]
SLICE_INSTANCES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]
KIT_BLACKBOXES = ["ICGx1_ASAP7_75t_R", "DFFASRHQNx1_ASAP7_75t_R", "AND2x2_ASAP7_75t_R"]
MACRO_BLACKBOXES = ["fakeram7_64x256", "fakeram_256x64", "fakeram7_256x32", "fakeregfile_128x64"]

# port and width of the clamp bus, from its top bit down
CLAMP_ORDER = [("free_valid", 1), ("free_slot", 8), ("out_valid", 1), ("out_hdr", 256), ("out_port", 4),
               ("scan_out", 8)]

# netlist syntax
IDENTIFIER = r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*"
BIT_REFERENCE = re.compile(rf"({IDENTIFIER})(?:\s*\[(\d+)(?::(\d+))?\])?")
CONSTANT = re.compile(r"\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+")
INSTANCE_HEAD = re.compile(rf"\s*({IDENTIFIER})\s+(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?({IDENTIFIER})\s*\(")
NOT_CELLS = ("assign", "always", "if", "else", "initial", "module", "endmodule")

COMPILE_TIMEOUT = 1200
RUN_TIMEOUT = 3600


class CheckError(Exception):
    pass


def log(message):
    print(message, flush=True)


def run_tool(command, log_path, timeout, cwd=ROOT, env=None):
    start = time.monotonic()
    with open(log_path, "w") as handle:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=env)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {log_path}")
        except FileNotFoundError:
            raise CheckError(f"missing tool: {command[0]}")
    return result.returncode, time.monotonic() - start


def require_tools(names):
    for name in names:
        if shutil.which(name) is None:
            raise CheckError(f"missing tool: {name}")


# netlists

def synthesize_rtl(work, jobs):
    require_tools(["yosys"])
    rtl = sorted(str(path.relative_to(ROOT)) for path in (ROOT / "rtl").rglob("*.sv") if path.name != "ppb_pkg.sv")
    models = sorted(str(path.relative_to(ROOT)) for folder in ("macros", "cells")
                    for path in (ROOT / "sim" / folder).glob("*.sv"))
    sources = " ".join(["rtl/ppb_pkg.sv"] + rtl + models)
    common = "-D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions"
    blackboxes = " ".join(f"--blackboxed-module {name}" for name in KIT_BLACKBOXES + MACRO_BLACKBOXES)
    # Enables and synchronous resets become logic in front of plain flops, as in the kit's netlists. Left in the
    # flops, they would be written as if statements, which take an unknown reset or enable for false.
    scripts = {}
    for top, extra in (("ppb_slice", ""), ("ppb_top", "--blackboxed-module ppb_slice")):
        netlist = work / f"{top}.v"
        scripts[top] = (work / f"{top}.ys", netlist, work / f"{top}_yosys.log")
        scripts[top][0].write_text(
            f"read_slang {common} {blackboxes} {extra} --top {top} {sources}\n"
            "setattr -unset init\n"
            f"hierarchy -top {top}\n"
            f"synth -top {top} -flatten\n"
            "dfflegalize -cell $_DFF_P_ 01 -cell $_DFF_PN1_ 01\n"
            "opt_clean -purge\n"
            "stat\n"
            f"write_verilog -noattr {netlist}\n")
    env = dict(os.environ, TMPDIR="/tmp")
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {top: pool.submit(run_tool, ["yosys", "-q", "-l", str(log_path), str(script)],
                                    work / f"{top}_yosys.out", COMPILE_TIMEOUT, ROOT, env)
                   for top, (script, _, log_path) in scripts.items()}
        for top, future in futures.items():
            code, seconds = future.result()
            if code != 0:
                raise CheckError(f"yosys failed on {top}, see {scripts[top][2]}")
            log(f"synthesized {top} from the RTL in {seconds:.0f} s")
    return scripts["ppb_top"][1], scripts["ppb_slice"][1]


def write_from_database(database, netlist, log_path):
    require_tools(["openroad"])
    script = netlist.with_suffix(".tcl")
    script.write_text(f"read_db {database}\nwrite_verilog {netlist}\n")
    code, _ = run_tool(["openroad", "-no_splash", "-exit", "-threads", "1", str(script)], log_path, COMPILE_TIMEOUT)
    if code != 0 or not netlist.exists():
        raise CheckError(f"openroad could not write the netlist of {database}, see {log_path}")


def take_netlist(path, name, work):
    path = Path(path).resolve()
    if not path.exists():
        raise CheckError(f"missing netlist or database: {path}")
    if path.suffix == ".odb":
        netlist = work / f"{name}_written.v"
        write_from_database(path, netlist, work / f"{name}_openroad.log")
        log(f"wrote {netlist.name} from {path}")
        return netlist
    return path


def module_names(text):
    return set(re.findall(r"^\s*module\s+\\?([A-Za-z0-9_$]+)", text, re.M))


def instances(text):
    # cell type and instance name of every instance in a netlist
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?"
                         r"(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]\.]*)\s*\(", re.M)
    keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "always", "if", "else", "begin",
                "end", "case", "endcase", "initial", "function", "task"}
    for match in pattern.finditer(text):
        if match.group(1) not in keywords:
            yield match.group(1), match.group(2)


def prepare_top(source, target, probes):
    text = Path(source).read_text()
    if "ppb_top" not in module_names(text):
        raise CheckError(f"{source} does not define ppb_top")

    # every threshold voltage flavour shares the RVT model
    text = re.sub(r"_ASAP7_75t_(?:L|SL)\b", "_ASAP7_75t_R", text)

    tree = clock_tree_cells(text)

    # the slice is a macro here, replaced by the supply wrapper, so parameter overrides go
    text = re.sub(r"^(\s*)ppb_slice\s*#\s*\((?:[^()]|\([^()]*\))*\)\s*", r"\1ppb_slice ", text, flags=re.M)
    slices = sorted(name for cell, name in instances(text) if cell == "ppb_slice")
    if slices != SLICE_INSTANCES:
        raise CheckError(f"{source}: slice instances {slices}, expected {SLICE_INSTANCES}")
    target.write_text(text)

    # clamp gates by group and bit
    lines = []
    for group in (2, 3):
        found = {}
        for cell, name in instances(text):
            match = re.fullmatch(rf"\\?u_clamp{group}\.g_bit\[(\d+)\]\.u_and", name)
            if match:
                if not cell.startswith("AND2"):
                    raise CheckError(f"clamp gate {name} is a {cell}")
                found[int(match.group(1))] = name
        if sorted(found) != list(range(CLAMP_BITS)):
            raise CheckError(f"{source}: {len(found)} clamp gates for slice {group}, expected {CLAMP_BITS}")
        for bit in range(CLAMP_BITS):
            name = found[bit]
            reference = f"dut.{name if name.startswith(chr(92)) else chr(92) + name} "
            for pin in ("A", "B", "Y"):
                lines.append(f"assign clamp{group}_{pin.lower()}[{bit}] = {reference}.{pin};")
    probes.write_text("\n".join(lines) + "\n")
    return text, tree


def expression_bits(expression, widths):
    bits = []
    for match in BIT_REFERENCE.finditer(CONSTANT.sub(" ", expression)):
        name, high, low = match.group(1).lstrip("\\"), match.group(2), match.group(3)
        if high is None and name in widths:
            high, low = widths[name]
        if high is None:
            bits.append(name)
        elif low is None:
            bits.append(f"{name}[{high}]")
        else:
            step = -1 if int(high) >= int(low) else 1
            bits += [f"{name}[{index}]" for index in range(int(high), int(low) + step, step)]
    return bits


def pin_connections(text):
    pins = {}
    position = 0
    while True:
        start = text.find(".", position)
        if start < 0:
            return pins
        match = re.match(r"\.\s*(\w+)\s*\(", text[start:])
        if not match:
            position = start + 1
            continue
        depth, index = 1, start + match.end()
        while depth:
            depth += {"(": 1, ")": -1}.get(text[index], 0)
            index += 1
        pins[match.group(1)] = text[start + match.end():index - 1]
        position = index


def parse_netlist(text):
    # widths and directions of the ports and wires, and every use of every net bit by instance and pin
    netlist = {"widths": {}, "inputs": set(), "outputs": set(), "loads": {}, "instances": {}}
    widths = netlist["widths"]
    for statement in text.split(";"):
        statement = statement.strip()
        declaration = re.match(r"(wire|input|output|inout|reg)\b\s*(?:\[(\d+):(\d+)\])?(.*)", statement, re.S)
        if declaration:
            for name in declaration.group(4).split(","):
                name = name.strip().lstrip("\\")
                if declaration.group(2) is not None:
                    widths[name] = (declaration.group(2), declaration.group(3))
                if declaration.group(1) in ("input", "output"):
                    netlist[declaration.group(1) + "s"].add(name)
            continue
        if not statement or statement.startswith(("module", "endmodule")):
            continue
        head = INSTANCE_HEAD.match(statement)
        if head and head.group(1) not in NOT_CELLS and statement.endswith(")"):
            cell, name = head.group(1), head.group(2).lstrip("\\")
            pins = pin_connections(statement[head.end() - 1:])
            netlist["instances"][name] = (cell, pins)
            for pin, expression in pins.items():
                for bit in expression_bits(expression, widths):
                    netlist["loads"].setdefault(bit, []).append((cell, name, pin))
        else:
            used = statement.split("=", 1)[-1] if statement.startswith("assign") else statement
            for bit in expression_bits(used, widths):
                netlist["loads"].setdefault(bit, []).append(("statement", statement[:60], ""))
    return netlist


def clock_tree_cells(text):
    # buffers, inverters and clock gates reached from the clock ports, all kept in the simulated netlist
    netlist = parse_netlist(text)
    loads, instances = netlist["loads"], netlist["instances"]
    frontier = [root for root in ("clk", "ring_clk") if root in netlist["inputs"]]
    visited = set(frontier)
    cells = {"buffers": 0, "inverters": 0, "clock gates": 0}
    while frontier:
        net = frontier.pop()
        for cell, name, pin in loads.get(net, []):
            if pin == "A" and re.match(r"(BUF|HB)", cell):
                output, kind = instances[name][1].get("Y", ""), "buffers"
            elif pin == "A" and re.match(r"(CKINV|INV)", cell):
                output, kind = instances[name][1].get("Y", ""), "inverters"
            elif pin == "CLK" and cell.startswith("ICG"):
                output, kind = instances[name][1].get("GCLK", ""), "clock gates"
            else:
                continue
            bits = expression_bits(output, netlist["widths"])
            if len(bits) != 1 or bits[0] in visited:
                continue
            visited.add(bits[0])
            cells[kind] += 1
            frontier.append(bits[0])
    return cells


def check_clamp_structure(text):
    # Every output bit of slices 2 and 3 must reach its own clamp gate, through buffers at most, and nothing else.
    netlist = parse_netlist(text[text.index("ppb_top"):])
    widths, outputs, loads = netlist["widths"], netlist["outputs"], netlist["loads"]
    slice_pins = {name: pins for name, (cell, pins) in netlist["instances"].items() if cell == "ppb_slice"}
    buffer_outputs = {name: pins.get("Y", "") for name, (cell, pins) in netlist["instances"].items()
                      if re.match(r"(BUF|HB)", cell)}

    reached = 0
    for group in (2, 3):
        instance = f"u_slice{group}"
        if instance not in slice_pins:
            raise CheckError(f"no {instance} in the top netlist")
        gate = CLAMP_BITS
        for port, width in CLAMP_ORDER:
            bits = expression_bits(slice_pins[instance].get(port, ""), widths)
            if len(bits) != width:
                raise CheckError(f"{instance}.{port} connects {len(bits)} bits, expected {width}")
            for offset, net in enumerate(bits):
                gate -= 1
                expected = f"u_clamp{group}.g_bit[{gate}].u_and"
                source = f"{instance}.{port}[{width - 1 - offset}]"
                frontier, gates = [(net, instance, port)], []
                while frontier:
                    current, driver, driver_pin = frontier.pop()
                    if current in outputs:
                        raise CheckError(f"{source} reaches the top port {current} without a clamp")
                    for cell, name, pin in loads.get(current, []):
                        if name == driver and pin == driver_pin:
                            continue
                        if name == expected and pin in ("A", "B"):
                            gates.append(name)
                        elif re.match(r"(BUF|HB)", cell) and pin == "A":
                            frontier += [(bit, name, "Y") for bit in expression_bits(buffer_outputs[name], widths)]
                        else:
                            raise CheckError(f"{source} drives {cell} {name} pin {pin}, which is not its clamp "
                                             f"gate {expected}")
                if len(gates) != 1:
                    raise CheckError(f"{source} reaches {len(gates)} clamp gates, expected one ({expected})")
                reached += 1
    return reached


def add_load(text, target):
    # a gate on the net of a slice output pin, for the structural self-test
    instance, port = target.split(".")
    match = re.search(rf"^\s*ppb_slice\s+{instance}\s*\(", text, re.M)
    if not match:
        raise CheckError(f"no {instance} in the top netlist")
    net = pin_connections(text[match.end() - 1:text.index(";", match.end())]).get(port)
    if net is None:
        raise CheckError(f"{instance} has no pin {port}")
    gate = f"  AND2x2_ASAP7_75t_R xsim_extra_load (.A({net}), .B(1'b1), .Y(xsim_extra_net));\n"
    end = text.rindex("endmodule")
    return text[:end] + gate + text[end:]


def prepare_slice(source, target):
    text = Path(source).read_text()
    if "ppb_slice" not in module_names(text):
        raise CheckError(f"{source} does not define ppb_slice")
    text = re.sub(r"_ASAP7_75t_(?:L|SL)\b", "_ASAP7_75t_R", text)
    text = re.sub(r"^(\s*module\s+)ppb_slice\b", r"\1ppb_slice_netlist", text, flags=re.M)
    tree = clock_tree_cells(text)
    target.write_text(text)
    return tree


def check_models(netlists, model_files):
    defined = set()
    for path in model_files:
        defined |= module_names(Path(path).read_text())
    for text in netlists:
        defined |= module_names(text)
    defined |= {"ppb_slice"}
    missing = set()
    for text in netlists:
        missing |= {cell for cell, _ in instances(text) if cell not in defined and not cell.startswith("$")}
    if missing:
        raise CheckError("no simulation model for " + ", ".join(sorted(missing)))


# simulation

def compile_bench(work, top, slice_netlist, kit_models):
    require_tools(["iverilog", "vvp"])
    timescale = work / "timescale.v"
    timescale.write_text("`timescale 1ns/1ps\n")
    macros = sorted((ROOT / "sim" / "macros").glob("*.sv"))
    sources = ([timescale, ROOT / "rtl" / "ppb_pkg.sv"] + sorted((ROOT / "tb" / "final").glob("*.sv")) +
               [top, slice_netlist] + macros + kit_models)
    check_models([Path(top).read_text(), Path(slice_netlist).read_text()], macros + kit_models)
    image = work / "ppb_final_tb.vvp"
    command = ["iverilog", "-g2012", "-s", "ppb_final_tb", "-I", str(work), "-o", str(image)]
    command += [str(path) for path in sources]
    code, seconds = run_tool(command, work / "compile.log", COMPILE_TIMEOUT)
    if code != 0 or not image.exists():
        raise CheckError(f"iverilog failed, see {work / 'compile.log'}")
    log(f"compiled the bench in {seconds:.0f} s")
    return image


def simulate(image, work, name, plusargs):
    log_path = work / f"{name}.log"
    command = ["vvp", "-n", str(image)] + plusargs
    code, seconds = run_tool(command, log_path, RUN_TIMEOUT)
    text = log_path.read_text(errors="replace")
    failures = [line for line in text.splitlines() if line.startswith("XSIM FAIL")]
    passed = code == 0 and "XSIM PASS" in text.splitlines() and not failures
    return {"name": name, "code": code, "seconds": seconds, "passed": passed, "failures": failures,
            "log": log_path, "text": text}


def read_selftest_cases():
    if not SELFTEST_CASES.exists():
        raise CheckError(f"missing self-test cases {SELFTEST_CASES}")
    cases = []
    for number, line in enumerate(SELFTEST_CASES.read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = [field.strip() for field in line.split("|")]
        if len(fields) != 3 or not all(fields):
            raise CheckError(f"{SELFTEST_CASES.name} line {number} is not 'name | bad input | expected failure'")
        name, bad_input, expected = fields
        if bad_input.startswith("load "):
            cases.append((name, "netlist", bad_input.split()[1], expected))
        else:
            arguments = [argument.replace("{cases}", str(SELFTEST_CASES.parent)) for argument in bad_input.split()]
            cases.append((name, "simulation", arguments, expected))
    if not cases:
        raise CheckError(f"no self-test cases in {SELFTEST_CASES}")
    return cases


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("top", nargs="?", help="top netlist (.v) or database (.odb)")
    parser.add_argument("slice", nargs="?", help="slice netlist (.v) or database (.odb)")
    parser.add_argument("--rtl", action="store_true", help="synthesize both levels from the RTL")
    parser.add_argument("--work", help="work folder, build/xsim/<label> by default")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--starts", default="random,ones",
                        help="start values of the netlist flops, two main runs each (random, ones, zeros or x)")
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args(argv)
    starts = [name.strip() for name in args.starts.split(",") if name.strip()]
    if not starts or any(name not in ("random", "ones", "zeros", "x") for name in starts):
        parser.error(f"--starts {args.starts}: give random, ones, zeros or x, separated by commas")
    if args.rtl == bool(args.top and args.slice) or bool(args.top) != bool(args.slice):
        parser.error("give either TOP and SLICE or --rtl")

    if args.work:
        work = Path(args.work).resolve()
    elif args.rtl:
        work = BUILD / "rtl"
    else:
        labels = []
        for path in (args.top, args.slice):
            path = Path(path).resolve()
            level = next((part for part in path.parts if part in ("ppb_top", "ppb_slice")), path.parent.name)
            labels.append(f"{level}-{path.stem}")
        work = BUILD / "_".join(labels)
    work.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()

    try:
        if args.rtl:
            top_source, slice_source = synthesize_rtl(work, args.jobs)
            kit_models = sorted((ROOT / "sim" / "cells").glob("*.sv"))
            starts = ["x"]
        else:
            top_source = take_netlist(args.top, "ppb_top", work)
            slice_source = take_netlist(args.slice, "ppb_slice", work)
            kit_models = [CELL_MODELS / name for name in CELL_MODEL_FILES]
            for path in kit_models:
                if not path.exists():
                    raise CheckError(f"missing cell model {path}")
            timed = sorted(TIMED_MODELS.glob("*.sv"))
            if not timed:
                raise CheckError(f"no timed cell models in {TIMED_MODELS}")
            kit_models = timed + kit_models
        top = work / "ppb_top_sim.v"
        slice_netlist = work / "ppb_slice_sim.v"
        top_text, top_tree = prepare_top(top_source, top, work / "clamp_probes.svh")
        cases = read_selftest_cases()
        clamp_bits = check_clamp_structure(top_text)
        structure_tests = []
        for name, kind, target, expected in cases:
            if kind == "netlist":
                try:
                    check_clamp_structure(add_load(top_text, target))
                    structure_tests.append((name, False, "the extra load was not reported"))
                except CheckError as error:
                    structure_tests.append((name, expected in str(error), str(error)))
        slice_tree = prepare_slice(slice_source, slice_netlist)
        image = compile_bench(work, top, slice_netlist, kit_models)

        common = [f"+vectors={VECTORS}", f"+seed={args.seed}"]
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            main_runs = [(f"flops starting {name}" + (", VDD_SW off at power-up" if suffix else ""),
                          pool.submit(simulate, image, work, f"main_{name}{suffix}",
                                      common + [f"+start={name}"] + rail))
                         for name in starts for suffix, rail in RAIL_STARTS]
            tests = [(name, expected, pool.submit(simulate, image, work, f"selftest_{name}",
                                                  plusargs + common + [f"+start={starts[0]}"]))
                     for name, kind, plusargs, expected in cases if kind == "simulation"]
            results = [(label, future.result()) for label, future in main_runs]
            selftests = [(name, expected, future.result()) for name, expected, future in tests]
    except CheckError as error:
        log(f"FINAL NETLIST SIMULATION FAIL: {error}")
        return 1

    summary = []
    for label, given, used in (("top", args.top, top_source), ("slice", args.slice, slice_source)):
        source = Path(given).resolve() if given else Path(used)
        stamp = time.strftime("%Y-%m-%d %H:%M:%S", time.localtime(source.stat().st_mtime))
        summary.append(f"{label}: {source} ({stamp})" + ("" if Path(used) == source else f", written to {used}"))
    for label, tree in (("top", top_tree), ("slice", slice_tree)):
        summary.append(f"clock tree kept in the {label}: " + ", ".join(f"{count} {kind}" for kind, count in tree.items()))
    summary.append(f"clamp structure: {clamp_bits} output bits of slices 2 and 3, each reaching only its own clamp gate")
    for label, result in results:
        summary.append(f"main run, {label}: {'pass' if result['passed'] else 'FAIL'} in "
                       f"{result['seconds']:.0f} s ({result['log']})")
        summary += [f"  {line}" for line in result["text"].splitlines() if line.startswith("INFO ")]
        summary += [f"  {failure}" for failure in result["failures"]]
        if not result["passed"] and not result["failures"]:
            summary.append(f"  exit {result['code']} without XSIM PASS")
    selftest_ok = True
    for name, caught, seen in structure_tests:
        selftest_ok &= caught
        summary.append(f"self-test {name}: {'failed as expected' if caught else 'NOT CAUGHT'} ({seen})")
    for name, expected, test in selftests:
        caught = test["code"] != 0 and not test["passed"] and any(expected in line for line in test["failures"])
        selftest_ok &= caught
        seen = test["failures"][0] if test["failures"] else f"exit {test['code']}, no failure reported"
        summary.append(f"self-test {name}: {'failed as expected' if caught else 'NOT CAUGHT'} in "
                       f"{test['seconds']:.0f} s ({seen})")
    passed = all(result["passed"] for _, result in results) and selftest_ok
    summary.append(f"{1 if passed else 0} passed, {0 if passed else 1} failed")
    summary.append(f"FINAL NETLIST SIMULATION {'PASS' if passed else 'FAIL'} in {time.monotonic() - start:.0f} s")
    (work / "summary.txt").write_text("\n".join(summary) + "\n")
    for line in summary:
        if not line.startswith("  INFO cycle"):
            log(line)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
