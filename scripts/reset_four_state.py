#!/usr/bin/env python3
import argparse
import re
import shutil
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import (COMPILE_NOTE, FINISH, CheckError, FLOW_HOME, ROOT, SEQUENTIAL, SRAM_MODELS,  # noqa: E402
                        STDCELL, THREADS, cell_directions, kit_base, netlist_from, prepare_netlist, read_modules,
                        run, sequential_wrappers, stray_lines)

BENCH = ROOT / "tb" / "reset" / "reset_four_state_tb.sv"
CASES = ROOT / "tests" / "cases" / "reset_cases.txt"
LIBRARY = FLOW_HOME / "platforms" / "asap7" / "lib" / "NLDM"
CELL_LIBRARIES = [LIBRARY / name for name in (
    "asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib")]
SLICE_MACROS = ["fakeram7_64x256", "fakeram_256x64"]
TOP_MACROS = ["fakeram7_256x32", "fakeregfile_128x64"]
CONTROLS = ["prs_ready", "srq_valid", "srs_credit", "tmd_valid", "ring_out_valid"]
CLAMP_GATE = re.compile(r"^\\?u_clamp([23])\.g_bit\[(\d+)\]\.u_and$")


# own synthesis

def synthesize(work, timeout):
    if shutil.which("yosys") is None:
        raise CheckError("tool", "yosys is not installed")
    rtl = ROOT / "rtl"
    common = [rtl / "ppb_pkg.sv"] + sorted((rtl / "lib").glob("*.sv"))
    slice_files = common + sorted((rtl / "slice").glob("*.sv"))
    top_files = common + sorted((rtl / "top").glob("*.sv"))
    for path in CELL_LIBRARIES + slice_files + top_files:
        if not path.is_file():
            raise CheckError("tool", f"missing {path}")

    slice_netlist = work / "ppb_slice_synth.v"
    top_netlist = work / "ppb_top_synth.v"
    runs = [("ppb_slice", slice_files, SLICE_MACROS, [], slice_netlist),
            ("ppb_top", top_files, TOP_MACROS, [slice_netlist], top_netlist)]
    for design, files, macros, blocks, netlist in runs:
        libraries = " ".join(str(path) for path in CELL_LIBRARIES)
        macro_libraries = " ".join(str(LIBRARY / f"{name}.lib") for name in macros)
        mapping = " ".join(f"-liberty {path}" for path in CELL_LIBRARIES)
        lines = [f"read_liberty -lib -overwrite {libraries} {macro_libraries}"]
        lines += [f"read_verilog -lib {path}" for path in blocks]
        lines += [f"read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --top {design} "
                  + " ".join(str(path) for path in files),
                  # slang can give registers initial values, and flops must start unknown here
                  "setattr -unset init",
                  f"hierarchy -check -top {design}",
                  f"synth -flatten -top {design}",
                  f"dfflibmap -liberty {LIBRARY / 'asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib'} "
                  "-dont_use SDF* -dont_use ICG* -dont_use DFFHQx4*",
                  f"abc {mapping} -dont_use *x1p* -dont_use *xp* -dont_use SDF* -dont_use ICG* -dont_use DFF*",
                  "opt_clean -purge",
                  "stat",
                  f"write_verilog -noattr -noexpr -nohex -nodec {netlist}"]
        script = work / f"{design}_synth.ys"
        script.write_text("\n".join(lines) + "\n")
        log = work / f"{design}_synth.log"
        if run(["yosys", "-q", "-l", str(log), str(script)], work / f"{design}_synth.out", timeout) != 0:
            raise CheckError("synthesis", f"yosys failed on {design}, see {log}")
        if not netlist.is_file():
            raise CheckError("synthesis", f"yosys wrote no netlist for {design}")
    return top_netlist, [slice_netlist]


# simulation

def count_state(netlists):
    flops = 0
    modules = {}
    for netlist in netlists:
        modules.update(read_modules(netlist))
    for module in modules.values():
        for instance in module.instances:
            base = kit_base(instance.master) or ""
            if SEQUENTIAL.match(base):
                flops += 1
            elif instance.master.startswith("$"):
                raise CheckError("netlist", f"{module.name} holds the unmapped cell {instance.master}")
    return modules, flops


# every clamp gate's output, by slice and bit
def clamp_probes(modules, target):
    gates = {2: {}, 3: {}}
    for instance in modules["ppb_top"].instances:
        match = CLAMP_GATE.match(instance.name)
        if match:
            if not (kit_base(instance.master) or "").startswith("AND2"):
                raise CheckError("netlist", f"clamp gate {instance.name} is a {instance.master}")
            gates[int(match.group(1))][int(match.group(2))] = instance.name.lstrip("\\")
    width = len(gates[2])
    for group, found in gates.items():
        if not found or sorted(found) != list(range(width)):
            raise CheckError("netlist", f"ppb_top holds {len(found)} clamp gates of slice {group}, bits "
                                        f"{min(found, default=0)} to {max(found, default=-1)}, and "
                                        f"{width} of slice 2")
    lines = [f"localparam int CLAMP_BITS = {width};"]
    for group, found in gates.items():
        lines.append(f"wire [CLAMP_BITS-1:0] clamp{group}_y;")
        lines += [f"assign clamp{group}_y[{bit}] = u_dut.\\{found[bit]} .Y;" for bit in range(width)]
    target.write_text("\n".join(lines) + "\n")
    return width


def compile_bench(top, blocks, work, timeout):
    if shutil.which("iverilog") is None or shutil.which("vvp") is None:
        raise CheckError("tool", "iverilog and vvp are needed")
    models = sorted(STDCELL.glob("asap7sc7p5t_*.v")) + [STDCELL / "empty.v"]
    for path in models + SRAM_MODELS + [BENCH]:
        if not path.is_file():
            raise CheckError("tool", f"missing {path}")
    used = set()
    sources = []
    for index, netlist in enumerate([top] + blocks):
        target = work / f"netlist_{index}.v"
        used |= prepare_netlist(netlist, target)
        sources.append(str(target))
    sequential_wrappers(used, work / "cells_sim.v", cell_directions())
    command = ["iverilog", "-g2012", "-I", str(work), "-o", str(work / "reset.vvp"), "-s", "reset_four_state_tb",
               str(BENCH), str(work / "cells_sim.v")] + sources + [str(path) for path in models + SRAM_MODELS]
    if run(command, work / "compile.log", timeout) != 0:
        raise CheckError("simulation", f"iverilog failed, see {work / 'compile.log'}")
    stray_lines(work / "compile.log", COMPILE_NOTE)


def simulate(work, case, timeout):
    log = work / f"sim_{case['name']}.log"
    command = ["vvp", "-n", str(work / "reset.vvp")]
    command += [f"+{field}={case[field]}" for field in ("core_reset", "ring_reset", "reset_ns", "clock_ns",
                                                          "headers", "check_cycles")]
    command.append(f"+vdd_sw_off={int(not case['vdd_sw'])}")
    status = run(command, log, timeout)
    outputs = {}
    clamps = None
    verdict = None
    accepted = None
    for line in log.read_text().splitlines():
        match = re.match(r"^clamps samples (\d+) unknown (\d+) high (\d+) first_unknown_ns (-?[\d.]+) "
                         r"first_unknown_bit (-?\d+)$", line)
        if match:
            clamps = tuple(int(item) for item in match.group(1, 2, 3)) + (float(match.group(4)),
                                                                          int(match.group(5)))
            continue
        match = re.match(r"^headers (\d+) accepted (\d+)$", line)
        if match:
            accepted = int(match.group(2))
            continue
        match = re.match(r"^output (\w+) samples (\d+) unknown (\d+) high_in_reset (\d+) "
                         r"first_unknown_ns (-?[\d.]+) first_high_cycle (-?\d+)$", line)
        if match:
            outputs[match.group(1)] = (int(match.group(2)), int(match.group(3)), int(match.group(4)),
                                       float(match.group(5)), int(match.group(6)))
        elif line in ("RESET PASS", "RESET FAIL"):
            verdict = line
    if status != 0 or verdict is None:
        raise CheckError("simulation", f"vvp ended without a verdict (status {status}), see {log}")
    stray_lines(log, FINISH, re.compile(r"^(output \w+ samples|clamps samples|headers \d+ accepted|"
                                        r"RESET (PASS|FAIL)$)"))
    if accepted is None:
        raise CheckError("simulation", f"the bench reported no header count, see {log}")
    if sorted(outputs) != sorted(CONTROLS):
        raise CheckError("simulation", f"the bench reported {sorted(outputs)}, see {log}")
    if clamps is None:
        raise CheckError("simulation", f"the bench reported no clamp samples, see {log}")
    passed = all(samples and not unknown and not high for samples, unknown, high, _, _ in outputs.values())
    passed = passed and clamps[0] > 0 and not clamps[1] and not clamps[2]
    if passed != (verdict == "RESET PASS"):
        raise CheckError("simulation", f"the bench's verdict disagrees with its counts, see {log}")
    return passed, outputs, clamps, accepted


def timed(function, *args):
    start = time.time()
    result = function(*args)
    return time.time() - start, result


FIELDS = ["name", "core_reset", "ring_reset", "reset_ns", "clock_ns", "vdd_sw", "headers", "check_cycles",
          "expected"]
NUMBERS = ["core_reset", "ring_reset", "reset_ns", "clock_ns", "headers", "check_cycles"]


def read_cases(path):
    cases = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        fields = line.split()
        case = dict(zip(FIELDS, fields))
        if len(fields) != len(FIELDS) or case["expected"] not in ("pass", "fail") \
                or case["vdd_sw"] not in ("on", "off") or not all(case[key].isdigit() for key in NUMBERS):
            raise CheckError("input", f"{path}:{number}: cannot read '{line}'")
        case.update({key: int(case[key]) for key in NUMBERS})
        case["vdd_sw"] = case["vdd_sw"] == "on"
        case["expected"] = case["expected"] == "pass"
        cases.append(case)
    if not any(case["expected"] for case in cases) or all(case["expected"] for case in cases):
        raise CheckError("input", f"{path} needs a passing case and a failing one")
    return cases


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of ppb_top at gate level.")
    parser.add_argument("--top", help="netlist (.v) or database (.odb) of ppb_top, own synthesis if not given")
    parser.add_argument("--block", action="append", default=[], help="netlist or database of ppb_slice")
    parser.add_argument("--work", default=str(ROOT / "build" / "dft" / "reset"))
    parser.add_argument("--cases", default=str(CASES))
    parser.add_argument("--skip-self-test", action="store_true", help="run only the cases expected to pass")
    parser.add_argument("--timeout", type=int, default=1500, help="limit in seconds for each tool run")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    start = time.time()
    try:
        cases = read_cases(Path(args.cases))
        if args.top:
            if not args.block:
                raise CheckError("input", "the slice netlist is needed with --top")
            top = netlist_from(args.top, work, args.timeout)
            blocks = [netlist_from(path, work, args.timeout) for path in args.block]
            source = f"{args.top} with {', '.join(args.block)}"
        else:
            top, blocks = synthesize(work, args.timeout)
            source = "own synthesis of the RTL (ASAP7 RVT cells)"
        synthesis_time = time.time() - start

        modules, flops = count_state([top] + blocks)
        if "ppb_top" not in modules:
            raise CheckError("netlist", f"{top} holds no module ppb_top")
        if "ppb_slice" not in modules:
            raise CheckError("netlist", "no netlist holds module ppb_slice")
        clamp_bits = clamp_probes(modules, work / "clamp_probes.svh")
        compile_bench(top, blocks, work, args.timeout)

        print(f"netlists: {source}")
        print(f"state elements: {flops} flops and latches in ppb_top and one ppb_slice")
        print(f"clamp outputs watched: {clamp_bits} of each of slices 2 and 3")
        misses = 0
        chosen = [case for case in cases if case["expected"] or not args.skip_self_test]
        with ThreadPoolExecutor(max_workers=THREADS) as pool:
            results = list(pool.map(lambda case: timed(simulate, work, case, args.timeout), chosen))
        for case, (seconds, (passed, outputs, clamps, accepted)) in zip(chosen, results):
            if case["expected"] and accepted != case["headers"]:
                raise CheckError("simulation", f"case {case['name']} took {accepted} of {case['headers']} headers")
            ok = passed == case["expected"]
            misses += not ok
            resets = " and ".join(name for name, field in (("rst_n", "core_reset"), ("ring_rst_n", "ring_reset"))
                                  if case[field]) or "no reset"
            clock = f", clk from {case['clock_ns']} ns" if case["clock_ns"] else ""
            rail = "on" if case["vdd_sw"] else "off, outputs of slices 2 and 3 unknown"
            print(f"case {case['name']}: {resets} low for {case['reset_ns']} ns{clock}, VDD_SW {rail}, "
                  f"{case['headers']} headers, {case['check_cycles']} cycles checked, "
                  f"{'no unknown control or clamp output' if passed else 'unknown control or clamp output seen'}, "
                  f"expected {'pass' if case['expected'] else 'fail'}: {'ok' if ok else 'MISS'} "
                  f"({seconds:.0f} s)")
            for output in CONTROLS:
                samples, unknown, high, first_unknown, first_high = outputs[output]
                detail = f"unknown in {unknown} of {samples} samples"
                if unknown:
                    detail += f", first at {first_unknown:.3f} ns"
                if high:
                    detail += f", 1 in {high} samples while its reset was asserted"
                if first_high >= 0:
                    detail += f", first 1 in cycle {first_high}"
                print(f"  {output:15s} {detail}")
            samples, unknown, high, first_unknown, first_bit = clamps
            detail = f"unknown in {unknown} of {samples} samples"
            if unknown:
                slice_number, bit = (2, first_bit) if first_bit < clamp_bits else (3, first_bit - clamp_bits)
                detail += f", first at {first_unknown:.3f} ns (slice {slice_number} bit {bit})"
            if high:
                detail += f", 1 in {high} samples"
            print(f"  {'clamp outputs':15s} {detail}")
    except CheckError as error:
        print(f"RESET FOUR-STATE FAIL in {error.stage}: {error}")
        return 1
    total = time.time() - start
    if misses:
        print(f"RESET FOUR-STATE FAIL: {misses} cases did not give the expected result ({total:.0f} s)")
        return 1
    print(f"RESET FOUR-STATE PASS (synthesis or netlist writing {synthesis_time:.0f} s, total {total:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
