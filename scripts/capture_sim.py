#!/usr/bin/env python3
import argparse
import concurrent.futures
import random
import re
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import clamp_list  # noqa: E402
import scan_shift  # noqa: E402

BENCH = ROOT / "tb" / "capture" / "capture_tb.sv"
CASES = ROOT / "tests" / "cases" / "capture_cases.txt"
SHIFT_NS = 10.0
CAPTURE_NS = 0.909
SETTLE_NS = 10.0

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
MACRO = re.compile(r"^fake")

# flops of the slice controls, and the probes shown in both capture cycles
CONTROL_FLOPS = [r"u_ring\.u_ctrl_sync\.(meta|sync_out)\[[2-7]\]"]
ISOLATION_FLOPS = r"u_clamp[23]\.g_group\[\d+\]\.u_isolate"
SYNC = "u_ring.u_ctrl_sync"
SLICES = {2: {"enable": 2, "isolate": 4, "reset": 6}, 3: {"enable": 3, "isolate": 5, "reset": 7}}

# Loaded values of slices 2 and 3 in each profile, as Q. Enable and isolation give the synchronizer's second
# and first stage, reset gives the second stage one edge before the load and at the load, and the last value
# is the isolation registers, which are off the chains and take the isolation stage one edge before the load.
# The clamps follow isolation one cycle late, and the slice reset one cycle later.
PROFILES = {
    "on": {2: ((1, 1), (0, 0), (0, 0), 0), 3: ((1, 1), (0, 0), (0, 0), 0)},
    "off": {2: ((0, 0), (1, 1), (1, 1), 1), 3: ((0, 0), (1, 1), (1, 1), 1)},
    "turning": {2: ((0, 1), (0, 0), (1, 0), 1), 3: ((1, 0), (1, 1), (0, 1), 0)},
    "random": {},
}


class CheckError(Exception):
    def __init__(self, stage, message):
        super().__init__(message)
        self.stage = stage


def log(message):
    print(message, flush=True)


# flat netlist of the top and its slices

class Flat:
    def __init__(self):
        self.net_ids = {}
        self.net_names = []
        self.cells = []
        self.driver = {}
        self.loads = {}
        self.ports = {}

    def net(self, name):
        if name not in self.net_ids:
            self.net_ids[name] = len(self.net_names)
            self.net_names.append(name)
        return self.net_ids[name]


class Cell:
    def __init__(self, name, master, base, pins):
        self.name = name
        self.master = master
        self.base = base
        self.pins = pins
        self.kind = None


def flatten(top_path, block_path, liberty, directions):
    modules = scan_shift.read_modules(top_path)
    block_modules = scan_shift.read_modules(block_path)
    block_name = scan_shift.top_module(block_modules, block_path)
    top_name = scan_shift.top_module(modules, top_path)
    modules.setdefault(block_name, block_modules[block_name])
    top = scan_shift.Design(modules, top_name, directions)
    block = scan_shift.Design(block_modules, block_name, directions)
    flat = Flat()
    for constant in ("1'b0", "1'b1", "1'bx", "1'bz"):
        flat.net(constant)

    module = top.top
    for port, direction in module.directions.items():
        for bit in module.bits_of(port):
            flat.ports[bit] = (direction, flat.net(module.resolve(bit)))

    def add(name, master, pins, pin_direction):
        if not pins:
            return
        base = scan_shift.kit_base(master) or master
        cell = Cell(name, master, base, {})
        for pin, net in pins.items():
            direction = pin_direction(master, pin)
            if direction is None:
                raise CheckError("netlist", f"no direction for pin {pin} of {master} {name}")
            cell.pins[pin] = (direction, net)
        index = len(flat.cells)
        flat.cells.append(cell)
        for pin, (direction, net) in cell.pins.items():
            if direction == "output":
                if net in flat.driver:
                    raise CheckError("netlist", f"net {flat.net_names[net]} has two drivers")
                flat.driver[net] = (index, pin)
            else:
                flat.loads.setdefault(net, []).append((index, pin))

    slices = []
    for instance in module.instances:
        if instance.master == block_name:
            slices.append(instance.name)
            outer = {}
            inner_module = block.top
            for pin, net in instance.pins.items():
                outer[inner_module.resolve(pin)] = flat.net(net)
            for inner in inner_module.instances:
                pins = {}
                for pin, net in inner.pins.items():
                    pins[pin] = outer[net] if net in outer else (
                        flat.net(net) if net.startswith("1'b") else flat.net(f"{instance.name}/{net}"))
                add(f"{instance.name}/{inner.name}", inner.master, pins, block.pin_direction)
        elif instance.master in modules and instance.master != top_name:
            raise CheckError("input", f"{instance.name} is a {instance.master}, not the block {block_name}")
        else:
            pins = {pin: flat.net(net) for pin, net in instance.pins.items()}
            add(instance.name, instance.master, pins, top.pin_direction)
    if not slices:
        raise CheckError("input", f"{top_name} has no instance of {block_name}")
    flat.slices = slices
    flat.top = module
    flat.block_name = block_name
    return flat


# kinds and functions of the cells

def dual(tree, ones_of, zeros_of):
    kind = tree[0]
    if kind == "const":
        return ("M", "0") if tree[1] else ("0", "M")
    if kind == "pin":
        return ones_of(tree[1]), zeros_of(tree[1])
    if kind == "not":
        ones, zeros = dual(tree[1], ones_of, zeros_of)
        return zeros, ones
    parts = [dual(item, ones_of, zeros_of) for item in tree[1]]
    ones = "(" + ("&" if kind == "and" else "|").join(part[0] for part in parts) + ")"
    zeros = "(" + ("|" if kind == "and" else "&").join(part[1] for part in parts) + ")"
    return ones, zeros


def template(text):
    return dual(clamp_list.parse_function(text), lambda pin: f"O[{{{pin}}}]", lambda pin: f"Z[{{{pin}}}]")


def pin_function(text):
    ones, zeros = dual(clamp_list.parse_function(text), lambda pin: f"O[p['{pin}']]", lambda pin: f"Z[p['{pin}']]")
    return eval(f"lambda O, Z, M, p: ({ones}, {zeros})")


def classify(flat, liberty):
    templates = {}
    for cell in flat.cells:
        entry = liberty.get(cell.base)
        if MACRO.match(cell.base):
            cell.kind = "macro"
        elif CLOCK_GATE.match(cell.base):
            cell.kind = "gate"
        elif entry and entry["ff"]:
            if entry["functions"].get("QN") != entry["ff"]["state"] or "next_state" not in entry["ff"]:
                raise CheckError("netlist", f"{cell.master} is not a flop with its state on QN")
            cell.kind = "flop"
        elif entry and entry["functions"]:
            cell.kind = "logic"
            if cell.base not in templates:
                templates[cell.base] = {pin: template(text) for pin, text in entry["functions"].items()}
        else:
            raise CheckError("netlist", f"no model for {cell.master} {cell.name}")
    return templates


def levelize(flat):
    ready = set(range(4))
    ready |= {net for direction, net in flat.ports.values() if direction == "input"}
    waiting = {}
    order = []
    pending = []
    for index, cell in enumerate(flat.cells):
        if cell.kind != "logic":
            for direction, net in cell.pins.values():
                if direction == "output":
                    ready.add(net)
            continue
        inputs = {net for direction, net in cell.pins.values() if direction == "input"}
        waiting[index] = len(inputs)
        for net in inputs:
            pending.append((net, index))
    users = {}
    for net, index in pending:
        users.setdefault(net, []).append(index)
    queue = []
    for index in waiting:
        waiting[index] = sum(1 for direction, net in flat.cells[index].pins.values()
                             if direction == "input" and net not in ready)
        if waiting[index] == 0:
            queue.append(index)
    counted = {index: {net for direction, net in flat.cells[index].pins.values()
                       if direction == "input" and net not in ready} for index in waiting}
    while queue:
        index = queue.pop()
        order.append(index)
        for direction, net in flat.cells[index].pins.values():
            if direction != "output":
                continue
            for user in users.get(net, []):
                if net in counted[user]:
                    counted[user].discard(net)
                    if not counted[user]:
                        queue.append(user)
    if len(order) != len(waiting):
        stuck = next(index for index in waiting if counted[index])
        raise CheckError("netlist", f"combinational loop or undriven input at {flat.cells[stuck].name}")
    return order


def compile_logic(flat, templates, order):
    lines = []
    for index in order:
        cell = flat.cells[index]
        nets = {pin: net for pin, (direction, net) in cell.pins.items()}
        for pin, (ones, zeros) in templates[cell.base].items():
            if pin not in nets:
                continue
            target = nets[pin]
            lines.append(f"O[{target}]={ones.format(**nets)};Z[{target}]={zeros.format(**nets)}")
    functions = []
    for start in range(0, len(lines), 4000):
        body = "\n".join("    " + line for line in lines[start:start + 4000])
        scope = {}
        exec(f"def run(O, Z, M):\n{body}\n    return\n", scope)
        functions.append(scope["run"])
    return functions


def trace_clocks(flat):
    # the clock port and the clock gates behind every register
    roots = {}
    for index, cell in enumerate(flat.cells):
        if cell.kind not in ("flop", "gate"):
            continue
        gates, inversions = [], 0
        net = cell.pins["CLK"][1]
        for _ in range(256):
            name = flat.net_names[net]
            if name in flat.ports and flat.ports[name][0] == "input":
                break
            if net not in flat.driver:
                raise CheckError("clock", f"clock of {cell.name} is undriven at {name}")
            driver, pin = flat.driver[net]
            source = flat.cells[driver]
            if BUFFER.match(source.base):
                net = source.pins["A"][1]
            elif INVERTER.match(source.base):
                inversions += 1
                net = source.pins["A"][1]
            elif source.kind == "gate":
                gates.append(driver)
                net = source.pins["CLK"][1]
            else:
                raise CheckError("clock", f"clock of {cell.name} passes {source.master} {source.name}")
        else:
            raise CheckError("clock", f"clock of {cell.name} does not reach a port")
        if inversions % 2:
            raise CheckError("clock", f"{cell.name} is clocked on the falling edge")
        roots[index] = (name, gates)
    return roots


# scan chains

class Chain:
    def __init__(self, bit):
        self.bit = bit
        self.flops = []
        self.links = []
        self.out_inversion = 0


def lead_back(flat, net):
    for _ in range(64):
        name = flat.net_names[net]
        if name in flat.ports:
            return flat.ports[name][0] == "input" and name.startswith("scan_in")
        if net not in flat.driver:
            return False
        driver, pin = flat.driver[net]
        cell = flat.cells[driver]
        if cell.kind == "flop":
            return pin == "QN" and "SI" in cell.pins
        if not (BUFFER.match(cell.base) or INVERTER.match(cell.base)):
            return False
        net = cell.pins["A"][1]
    return False


def trace_chains(flat):
    width = len(flat.top.bits_of("scan_in"))
    chains = []
    for bit in range(width):
        chain = Chain(bit)
        net = flat.ports[f"scan_out[{bit}]"][1]
        inversion = 0
        reverse = []
        seen = set()
        while True:
            if net in seen:
                raise CheckError("chain", f"chain {bit} runs in a loop")
            seen.add(net)
            name = flat.net_names[net]
            if name in flat.ports and flat.ports[name][0] == "input":
                if name != f"scan_in[{bit}]":
                    raise CheckError("chain", f"chain {bit} starts at {name}")
                break
            if net not in flat.driver:
                raise CheckError("chain", f"chain {bit} is undriven at {name}")
            driver, pin = flat.driver[net]
            cell = flat.cells[driver]
            if cell.kind == "flop" and pin == "QN" and "SI" in cell.pins:
                if reverse:
                    reverse[-1][1] = inversion
                else:
                    chain.out_inversion = inversion
                reverse.append([driver, 0])
                inversion = 0
                net = cell.pins["SI"][1]
            elif BUFFER.match(cell.base):
                net = cell.pins["A"][1]
            elif INVERTER.match(cell.base):
                inversion ^= 1
                net = cell.pins["A"][1]
            elif cell.base.startswith("AND2"):
                leads = [cell.pins[pin][1] for pin in ("A", "B") if lead_back(flat, cell.pins[pin][1])]
                if len(leads) != 1:
                    raise CheckError("chain", f"chain {bit} meets {cell.name} with {len(leads)} chain inputs")
                net = leads[0]
            else:
                raise CheckError("chain", f"chain {bit} is driven by {cell.master} {cell.name}")
        if reverse:
            reverse[-1][1] = inversion
        reverse.reverse()
        chain.flops = [item[0] for item in reverse]
        chain.links = [item[1] for item in reverse]
        chains.append(chain)
    return chains


def chain_positions(chains):
    positions = {}
    for chain in chains:
        parity = 0
        for position, (flop, link) in enumerate(zip(chain.flops, chain.links)):
            parity ^= link ^ 1
            if flop in positions:
                raise CheckError("chain", f"flop on chains {positions[flop][0]} and {chain.bit}")
            positions[flop] = (chain.bit, position, parity)
    return positions


def find_flop(flat, pattern):
    found = [index for index, cell in enumerate(flat.cells)
             if cell.kind == "flop" and re.fullmatch(pattern + r"(\$\S*)?", cell.name)]
    return found


# patterns

def build_patterns(flat, chains, positions, profiles, seed, report):
    load = max(len(chain.flops) for chain in chains)
    generator = random.Random(seed)
    patterns = []
    for name in profiles:
        stream = [[generator.getrandbits(1) for _ in chains] for _ in range(load)]
        fixed = {}

        def set_bit(flop, cycle_offset, value, why):
            if flop not in positions:
                report.append(f"  pattern {name}: {why} is on no chain and stays unset")
                return
            bit, position, parity = positions[flop]
            cycle = load - 1 - cycle_offset - position
            if cycle < 0:
                report.append(f"  pattern {name}: {why} falls before the load and stays random")
                return
            wanted = value ^ parity
            if (bit, cycle) in fixed and fixed[(bit, cycle)][0] != wanted:
                report.append(f"  pattern {name}: {why} conflicts with {fixed[(bit, cycle)][1]}")
                return
            fixed[(bit, cycle)] = (wanted, why)
            stream[cycle][bit] = wanted

        # values are given as Q, the flops hold QN
        settings = [[], [], []]
        for slice_number, (enable, isolate, reset, register) in PROFILES[name].items():
            for signal, values in (("enable", enable), ("isolate", isolate), ("reset", reset)):
                bit = SLICES[slice_number][signal]
                second = find_flop(flat, re.escape(f"{SYNC}.sync_out[{bit}]"))[0]
                first = find_flop(flat, re.escape(f"{SYNC}.meta[{bit}]"))[0]
                if signal == "reset":
                    # the slice reset flop is off the chains, so it takes the second stage one shift edge early
                    settings[0].append((second, 0, values[1], f"reset of slice {slice_number}"))
                    settings[1].append((second, 1, values[0], f"early reset of slice {slice_number}"))
                    settings[2].append((first, 0, values[1], f"next reset of slice {slice_number}"))
                else:
                    settings[0].append((second, 0, values[0], f"{signal} of slice {slice_number}"))
                    settings[0].append((first, 0, values[1], f"next {signal} of slice {slice_number}"))
                if signal == "isolate":
                    settings[1].append((second, 1, register, f"isolation registers of slice {slice_number}"))
        for flop, offset, value, why in settings[0] + settings[1] + settings[2]:
            set_bit(flop, offset, 1 - value, why)
        patterns.append((name, stream))
    return load, patterns


# reference evaluation, two rails over the patterns

class Reference:
    def __init__(self, flat, liberty, templates, order, roots, width):
        self.flat = flat
        self.mask = (1 << width) - 1
        self.functions = compile_logic(flat, templates, order)
        self.roots = roots
        self.flops = [index for index, cell in enumerate(flat.cells) if cell.kind == "flop"]
        self.state_nets = [flat.cells[index].pins["QN"][1] for index in self.flops]
        self.next_state = {}
        for index in self.flops:
            cell = flat.cells[index]
            if cell.base not in self.next_state:
                entry = liberty[cell.base]["ff"]
                self.next_state[cell.base] = [pin_function(entry[key]) if key in entry else None
                                              for key in ("next_state", "clear", "preset")]
        size = len(flat.net_names)
        self.ones = [0] * size
        self.zeros = [0] * size
        self.zeros[0] = self.mask
        self.ones[1] = self.mask

    def set_port(self, name, value):
        net = self.flat.ports[name][1]
        self.ones[net] = value & self.mask
        self.zeros[net] = ~value & self.mask

    def settle(self):
        for function in self.functions:
            function(self.ones, self.zeros, self.mask)

    def value(self, net):
        return self.ones[net], self.zeros[net]

    def edge(self, clocks):
        self.settle()
        ones, zeros, mask = self.ones, self.zeros, self.mask
        gate_enable = {}
        updates = []
        for index in self.flops:
            cell = self.flat.cells[index]
            root, gates = self.roots[index]
            pins = {pin: net for pin, (direction, net) in cell.pins.items()}
            state = pins["QN"]
            old_ones, old_zeros = ones[state], zeros[state]
            next_state, clear, preset = self.next_state[cell.base]
            if root in clocks:
                enable_ones, enable_zeros = mask, 0
                for gate in gates:
                    if gate not in gate_enable:
                        gate_pins = self.flat.cells[gate].pins
                        enable, test = gate_pins["ENA"][1], gate_pins["SE"][1]
                        gate_enable[gate] = (ones[enable] | ones[test], zeros[enable] & zeros[test])
                    enable_ones &= gate_enable[gate][0]
                    enable_zeros |= gate_enable[gate][1]
                # An unknown clock-gate enable gives an unknown state even where the old and new values agree,
                # as the cell models simulate it.
                new_ones, new_zeros = next_state(ones, zeros, mask, pins)
                value_ones = (enable_ones & new_ones) | (enable_zeros & old_ones)
                value_zeros = (enable_ones & new_zeros) | (enable_zeros & old_zeros)
            else:
                value_ones, value_zeros = old_ones, old_zeros
            # clear drives the state to 0 and preset to 1, both asynchronous
            for function, forced in ((clear, 0), (preset, 1)):
                if function is None:
                    continue
                active_ones, active_zeros = function(ones, zeros, mask, pins)
                forced_ones = mask if forced else 0
                forced_zeros = 0 if forced else mask
                value_ones, value_zeros = ((active_ones & forced_ones) | (active_zeros & value_ones)
                                           | (forced_ones & value_ones),
                                           (active_ones & forced_zeros) | (active_zeros & value_zeros)
                                           | (forced_zeros & value_zeros))
            updates.append((state, value_ones, value_zeros))
        for state, value_ones, value_zeros in updates:
            ones[state], zeros[state] = value_ones, value_zeros
        self.settle()

    def snapshot(self):
        return [(self.ones[net], self.zeros[net]) for net in self.state_nets]


def bit_of(pair, pattern):
    ones, zeros = pair
    if ones >> pattern & 1:
        return "1"
    if zeros >> pattern & 1:
        return "0"
    return "x"


def probe_nets(flat):
    probes = []
    for slice_number in SLICES:
        for group in range(64):
            name = f"u_clamp{slice_number}.pass[{group}]"
            if name not in flat.net_ids:
                break
            probes.append((f"clamp enable {slice_number}.{group}", flat.net_ids[name]))
        instance = f"u_slice{slice_number}"
        pins = next((item.pins for item in flat.top.instances if item.name == instance), {})
        if "rst_n" not in pins:
            raise CheckError("probe", f"no reset pin of {instance}")
        probes.append((f"slice reset {slice_number}", flat.net_ids[pins["rst_n"]]))
        for signal in ("enable", "isolate", "reset"):
            bit = SLICES[slice_number][signal]
            for stage in ("sync_out", "meta"):
                found = find_flop(flat, re.escape(f"{SYNC}.{stage}[{bit}]"))
                if len(found) != 1:
                    raise CheckError("probe", f"{SYNC}.{stage}[{bit}] matches {len(found)} flops")
                probes.append((f"{signal} {stage} {slice_number} (QN)", flat.cells[found[0]].pins["QN"][1]))
    return probes


def cone_sources(flat, net):
    found, pending, seen = [], [net], set()
    while pending:
        net = pending.pop()
        if net in seen or net not in flat.driver:
            continue
        seen.add(net)
        index, _ = flat.driver[net]
        cell = flat.cells[index]
        if cell.kind == "logic":
            pending += [other for direction, other in cell.pins.values() if direction == "input"]
        elif index not in found:
            found.append(index)
    return sorted(found, key=lambda index: flat.cells[index].name)


def describe_source(flat, index, positions):
    cell = flat.cells[index]
    name = re.sub(r"\$\S*", "", cell.name)
    if index in positions:
        bit, position, _ = positions[index]
        return f"{name} (chain {bit}, {position})"
    if cell.kind != "flop":
        return f"{name} ({cell.kind})"
    behind = cone_sources(flat, cell.pins["D"][1]) if "D" in cell.pins else []
    return f"{name} (off the chains, loads " + ", ".join(
        re.sub(r"\$\S*", "", flat.cells[other].name) + (f" chain {positions[other][0]}, {positions[other][1]}"
                                                        if other in positions else " off the chains")
        for other in behind) + ")"


def reference_run(flat, reference, chains, positions, load, patterns, shift_edges, probes):
    count = len(patterns)
    reference.ones = [0] * len(flat.net_names)
    reference.zeros = [0] * len(flat.net_names)
    reference.zeros[0] = reference.mask
    reference.ones[1] = reference.mask
    for name, (direction, net) in flat.ports.items():
        if direction == "input":
            value = reference.mask if name.split("[")[0] in ("rst_n", "ring_rst_n") else 0
            reference.ones[net], reference.zeros[net] = value, reference.mask & ~value

    # chain flops as the stream leaves them before the last shift edges
    for chain in chains:
        for position, flop in enumerate(chain.flops):
            _, _, parity = positions[flop]
            cycle = load - shift_edges - 1 - position
            net = flat.cells[flop].pins["QN"][1]
            ones = zeros = 0
            if cycle >= 0:
                for pattern, (_, stream) in enumerate(patterns):
                    if stream[cycle][chain.bit] ^ parity:
                        ones |= 1 << pattern
                    else:
                        zeros |= 1 << pattern
            reference.ones[net], reference.zeros[net] = ones, zeros

    reference.set_port("scan_en", reference.mask)
    for cycle in range(load - shift_edges, load):
        for chain in chains:
            value = sum(stream[cycle][chain.bit] << pattern for pattern, (_, stream) in enumerate(patterns))
            reference.set_port(f"scan_in[{chain.bit}]", value)
        reference.edge({"clk", "ring_clk"})
    loaded = reference.snapshot()

    reference.set_port("scan_en", 0)
    reference.settle()
    launch = [reference.value(net) for _, net in probes]
    reference.edge({"clk"})
    between = reference.snapshot()
    capture = [reference.value(net) for _, net in probes]
    reference.edge({"clk"})
    captured = reference.snapshot()
    return loaded, between, captured, launch, capture, count


# simulation

def hierarchical(flat, index, pin):
    name = flat.cells[index].name
    parts = name.split("/", 1)
    path = []
    for part in parts:
        path.append(part if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", part) else f"\\{part} ")
    return "u_dut.u_design." + ".".join(path) + f".{pin}"


def write_probes(flat, reference, probes, target):
    lines = [f"wire [{len(reference.flops) - 1}:0] flop_state;"]
    for position, index in enumerate(reference.flops):
        lines.append(f"assign flop_state[{position}] = {hierarchical(flat, index, 'QN')};")
    lines.append(f"wire [{len(probes) - 1}:0] probe_state;")
    for position, (name, net) in enumerate(probes):
        if net not in flat.driver:
            raise CheckError("probe", f"probe {name} has no driver")
        driver, pin = flat.driver[net]
        lines.append(f"assign probe_state[{position}] = {hierarchical(flat, driver, pin)};")
    Path(target).write_text("\n".join(lines) + "\n")


def compile_bench(top_netlist, block_netlist, flat, chains, load, work, timeout, directions):
    if scan_shift.shutil.which("iverilog") is None or scan_shift.shutil.which("vvp") is None:
        raise CheckError("tool", "iverilog and vvp are needed")
    if not BENCH.is_file():
        raise CheckError("tool", f"missing {BENCH}")
    models = sorted(scan_shift.STDCELL.glob("asap7sc7p5t_*.v")) + [scan_shift.STDCELL / "empty.v"]
    used = set()
    sources = []
    for index, netlist in enumerate((top_netlist, block_netlist)):
        target = work / f"netlist_{index}.v"
        used |= scan_shift.prepare_netlist(netlist, target)
        sources.append(str(target))
    scan_shift.sequential_wrappers(used, work / "cells_sim.v", directions)
    scan_shift.harness(flat.top, work / "harness.v", ["clk", "ring_clk"])
    image = work / "capture.vvp"
    command = ["iverilog", "-g2012", "-o", str(image), "-s", "capture_tb", "-I", str(work),
               f"-Pcapture_tb.CHAINS={len(chains)}", f"-Pcapture_tb.LOAD={load}",
               f"-Pcapture_tb.SHIFT={SHIFT_NS}", f"-Pcapture_tb.CAPTURE={CAPTURE_NS}",
               f"-Pcapture_tb.SETTLE={SETTLE_NS}",
               str(BENCH), str(work / "harness.v"), str(work / "cells_sim.v")] + sources
    command += [str(path) for path in models + scan_shift.SRAM_MODELS]
    if scan_shift.run(command, work / "compile.log", timeout) != 0:
        raise CheckError("simulation", f"iverilog failed, see {work / 'compile.log'}")
    scan_shift.stray_lines(work / "compile.log", scan_shift.COMPILE_NOTE)
    return image


def flipped(stream, flat, positions, load, name):
    # the self-test of the comparison loads one flop with the other value than the reference expects
    if not name:
        return stream
    found = [index for index in find_flop(flat, re.escape(name)) if index in positions]
    if len(found) != 1:
        raise CheckError("case", f"{name} matches {len(found)} chain flops")
    bit, position, _ = positions[found[0]]
    stream = [list(bits) for bits in stream]
    stream[load - 1 - position][bit] ^= 1
    return stream


def simulate(image, work, name, stream, timeout):
    stream_file = work / f"stream_{name}.txt"
    stream_file.write_text("".join("".join(str(bits[bit]) for bit in reversed(range(len(bits)))) + "\n"
                                   for bits in stream))
    log_path = work / f"sim_{name}.log"
    status = scan_shift.run(["vvp", "-n", str(image), f"+stream={stream_file}"], log_path, timeout)
    result = {"out": {}}
    for line in log_path.read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] in ("loaded", "captured", "launch", "capture"):
            result[fields[0]] = fields[1][::-1]
        elif fields[0] == "out":
            result["out"][int(fields[1])] = fields[2][::-1]
        elif fields[0] == "CAPTURE" and fields[1:] == ["DONE"]:
            result["done"] = True
        elif not scan_shift.FINISH.match(line):
            raise CheckError("simulation", f"unexpected line in {log_path}: {line[:80]}")
    if status != 0 or not result.get("done"):
        raise CheckError("simulation", f"vvp ended without its last line (status {status}), see {log_path}")
    return result


# comparison

def compare(label, expected, seen, pattern, names):
    wrong, unknown, masked = [], [], 0
    for position, pair in enumerate(expected):
        want = bit_of(pair, pattern)
        got = seen[position]
        if want == "x":
            masked += 1
        elif got not in "01":
            unknown.append(names(position))
        elif got != want:
            wrong.append(names(position))
    return wrong, unknown, masked


def main_check(args, work, report, edit=None, skip_chain_check=False, simulate_patterns=True):
    work.mkdir(parents=True, exist_ok=True)
    directions = scan_shift.cell_directions()
    liberty = clamp_list.read_liberty()
    top_netlist = scan_shift.netlist_from(args.design, work, args.timeout)
    block_netlist = scan_shift.netlist_from(args.block, work, args.timeout)
    flat = flatten(top_netlist, block_netlist, liberty, directions)
    templates = classify(flat, liberty)
    if edit:
        edit(flat)
    order = levelize(flat)
    roots = trace_clocks(flat)
    chains = trace_chains(flat)
    positions = chain_positions(chains)
    flops = [index for index, cell in enumerate(flat.cells) if cell.kind == "flop"]
    report.append(f"{len(flat.cells)} cells, {len(flops)} flops, {len(positions)} on {len(chains)} chains, "
                  f"{sum(cell.kind == 'gate' for cell in flat.cells)} clock gates, "
                  f"{sum(cell.kind == 'macro' for cell in flat.cells)} SRAMs")

    # control flops on chains, isolation registers off them
    controls = [index for pattern in CONTROL_FLOPS for index in find_flop(flat, pattern)]
    if len(controls) != 12:
        raise CheckError("control", f"{len(controls)} control flops found, 12 expected")
    isolation = find_flop(flat, ISOLATION_FLOPS)
    if len(isolation) != 2 * 9:
        raise CheckError("control", f"{len(isolation)} isolation registers found, 18 expected")
    if not skip_chain_check:
        for index in controls:
            if index not in positions:
                raise CheckError("control", f"control flop {flat.cells[index].name} is off its chain")
    for index in controls + isolation:
        if roots[index][0] != "clk":
            raise CheckError("control", f"control flop {flat.cells[index].name} is on {roots[index][0]}")
    for index in isolation:
        if index in positions:
            raise CheckError("control", f"isolation register {flat.cells[index].name} is on chain "
                                        f"{positions[index][0]}, where rst_n cannot set it")

    probes = probe_nets(flat)
    report.append("sources of the controls of slices 2 and 3 (chain and position from scan_in):")
    for probe, net in probes:
        if "meta" in probe:
            continue
        report.append(f"  {probe}: " + ", ".join(describe_source(flat, index, positions)
                                                  for index in cone_sources(flat, net)))
    profiles = list(PROFILES)[:args.patterns]
    load, patterns = build_patterns(flat, chains, positions, profiles, args.seed, report)
    reference = Reference(flat, liberty, templates, order, roots, len(patterns))
    start = time.time()
    loaded, between, captured, launch, capture, count = reference_run(
        flat, reference, chains, positions, load, patterns, args.shift_edges, probes)
    report.append(f"reference: {args.shift_edges} shift edges and 2 capture edges for {count} patterns "
                  f"in {time.time() - start:.0f} s")

    # the reference must load what the patterns ask and know every control
    failures = []
    flop_slot = {index: slot for slot, index in enumerate(reference.flops)}
    for pattern, (name, stream) in enumerate(patterns):
        for flop, (bit, position, parity) in positions.items():
            want = str(stream[load - 1 - position][bit] ^ parity)
            if bit_of(loaded[flop_slot[flop]], pattern) != want:
                failures.append(f"reference of pattern {name} loads {flat.cells[flop].name} wrong")
                break
        for cycle, values in (("launch", launch), ("capture", capture)):
            for (probe, _), pair in zip(probes, values):
                if bit_of(pair, pattern) == "x":
                    failures.append(f"{probe} is unknown in the {cycle} cycle of pattern {name}")
    if failures:
        raise CheckError("reference", "; ".join(failures[:6]) + (f" (and {len(failures) - 6} more)"
                                                                 if len(failures) > 6 else ""))

    # controls of each pattern
    report.append("control values from the reference, launch cycle / capture cycle:")
    for pattern, (name, _) in enumerate(patterns):
        cells = []
        for slice_number in SLICES:
            values = {}
            for (probe, _), first, second in zip(probes, launch, capture):
                pair = bit_of(first, pattern) + "/" + bit_of(second, pattern)
                values[probe] = pair.translate(str.maketrans("01", "10")) if probe.endswith("(QN)") else pair
            enables = sorted({values[probe] for probe in values if probe.startswith(f"clamp enable {slice_number}.")})
            enable = values[f"enable sync_out {slice_number} (QN)"]
            isolate = values[f"isolate sync_out {slice_number} (QN)"]
            cells.append(f"slice {slice_number}: clamps pass {','.join(enables)}, enable {enable}, "
                         f"isolation {isolate}, rst_n {values[f'slice reset {slice_number}']}")
        report.append(f"  {name:8s} " + "; ".join(cells))

    # coverage of the chains by the reference
    names = [flat.cells[index].name for index in reference.flops]
    on_chain = [slot for slot, index in enumerate(reference.flops) if index in positions]
    for pattern, (name, _) in enumerate(patterns):
        known = sum(bit_of(captured[slot], pattern) != "x" for slot in on_chain)
        launched = sum(bit_of(loaded[slot], pattern) != bit_of(between[slot], pattern) != "x" for slot in on_chain)
        caught = sum(bit_of(between[slot], pattern) != bit_of(captured[slot], pattern) != "x" for slot in on_chain)
        report.append(f"  pattern {name}: {known} of {len(on_chain)} chain flops capture a known value, "
                      f"{launched} change at the launch edge and {caught} at the capture edge")
    never = [slot for slot in on_chain if all(bit_of(captured[slot], pattern) == "x" for pattern in range(count))]
    held = [slot for slot in on_chain if all(bit_of(captured[slot], pattern) == bit_of(between[slot], pattern)
                                             == bit_of(loaded[slot], pattern) for pattern in range(count))]
    report.append(f"  unknown in every pattern: {len(never)} chain flops (behind SRAM outputs), "
                  f"never changed: {len(held)}")
    by_unit = {}
    for slot in never:
        unit = re.sub(r"\$.*|\[\d+\]", "", names[slot].split("/")[-1]).split(".")[0]
        key = ("slice " if "/" in names[slot] else "top ") + unit
        by_unit[key] = by_unit.get(key, 0) + 1
    for key, value in sorted(by_unit.items(), key=lambda item: -item[1])[:8]:
        report.append(f"    {key}: {value}")
    ring = sum(roots[reference.flops[slot]][0] != "clk" for slot in on_chain)
    report.append(f"  chain flops on other clocks than clk, which hold through the capture: {ring}")
    off_chain = [names[slot] for slot, index in enumerate(reference.flops) if index not in positions]
    report.append(f"  flops off the chains, set by the reference's shift edges: {len(off_chain)}")

    if not simulate_patterns:
        return report

    # the tester's view
    write_probes(flat, reference, probes, work / "capture_probes.svh")
    image = compile_bench(top_netlist, block_netlist, flat, chains, load, work, args.timeout, directions)
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = [(name, pool.submit(simulate, image, work, name, flipped(stream, flat, positions, load, args.flip),
                                      args.timeout))
                   for name, stream in patterns]
        results = [(name, future.result()) for name, future in futures]

    probe_names = [name for name, _ in probes]
    misses = []
    for pattern, (name, result) in enumerate(results):
        lines = []
        for label, expected, key, names_of in (
                ("loaded state", loaded, "loaded", lambda slot: names[slot]),
                ("launch-cycle controls", launch, "launch", lambda slot: probe_names[slot]),
                ("capture-cycle controls", capture, "capture", lambda slot: probe_names[slot]),
                ("captured state", captured, "captured", lambda slot: names[slot])):
            if key not in result or len(result[key]) != len(expected):
                raise CheckError("simulation", f"pattern {name}: no {label} in the log")
            wrong, unknown, masked = compare(label, expected, result[key], pattern, names_of)
            lines.append(f"{label} {len(expected) - masked - len(wrong) - len(unknown)} match, {len(wrong)} "
                         f"differ, {len(unknown)} unknown, {masked} not known to the reference")
            for item in (wrong + unknown)[:3]:
                misses.append(f"pattern {name}: {label} of {item}")
            if wrong or unknown:
                misses.append(f"pattern {name}: {label} has {len(wrong)} wrong and {len(unknown)} unknown")

        # shift-out against the captured state through each chain
        compared = wrong = 0
        for chain in chains:
            length = len(chain.flops)
            last_parity = positions[chain.flops[-1]][2] if length else 0
            for position, flop in enumerate(chain.flops):
                cycle = length - 1 - position
                want = bit_of(captured[flop_slot[flop]], pattern)
                if want == "x":
                    continue
                expected_bit = int(want) ^ last_parity ^ positions[flop][2] ^ chain.out_inversion
                got = result["out"].get(cycle, "")[chain.bit:chain.bit + 1]
                compared += 1
                if got != str(expected_bit):
                    wrong += 1
                    if wrong <= 3:
                        misses.append(f"pattern {name}: chain {chain.bit} shifts out {got or 'nothing'} at "
                                      f"cycle {cycle} for {flat.cells[flop].name}, {expected_bit} expected")
        lines.append(f"shift-out {compared - wrong} of {compared} known bits match")
        report.append(f"simulation {name}: " + "; ".join(lines))
    if misses:
        raise CheckError("simulation", "; ".join(misses[:8]))
    return report


# self-test on edited netlists

def bypass(name):
    # the flop's successor on its chain takes the flop's scan input, and the flop shifts its own output
    def edit(flat):
        found = find_flop(flat, re.escape(name))
        if len(found) != 1:
            raise CheckError("case", f"{name} matches {len(found)} flops")
        flop = found[0]
        for chain in trace_chains(flat):
            if flop in chain.flops[:-1]:
                successor = chain.flops[chain.flops.index(flop) + 1]
                break
        else:
            raise CheckError("case", f"{name} is not inside a chain")
        cell, user = flat.cells[flop], flat.cells[successor]
        source, output = cell.pins["SI"][1], cell.pins["QN"][1]
        for target, net in ((user, source), (cell, output)):
            index = flat.cells.index(target)
            flat.loads[target.pins["SI"][1]].remove((index, "SI"))
            target.pins["SI"] = ("input", net)
            flat.loads.setdefault(net, []).append((index, "SI"))
    return edit


def read_cases():
    if not CASES.is_file():
        raise CheckError("case", f"missing {CASES}")
    cases = []
    for number, line in enumerate(CASES.read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = [field.strip() for field in line.split("|")]
        if len(fields) != 4 or fields[1] not in ("off-chain", "off-chain-unchecked"):
            raise CheckError("case", f"{CASES.name} line {number} is not 'name | edit | flop | expected words'")
        cases.append(fields)
    return cases


def self_test(args, work):
    misses = 0
    for name, kind, flop, expected in read_cases():
        report = []
        try:
            main_check(args, work, report, edit=bypass(flop), skip_chain_check=kind == "off-chain-unchecked",
                       simulate_patterns=False)
            outcome = "passed"
            ok = False
        except CheckError as error:
            outcome = f"fail in {error.stage} ({error})"
            ok = expected in str(error)
        misses += not ok
        log(f"self-test {name}: {'ok' if ok else 'MISS'}, wanted a failure naming '{expected}', got {outcome}")
    return misses == 0


def main():
    parser = argparse.ArgumentParser(description="Launch-off-capture patterns on the final netlist.")
    parser.add_argument("--design", required=True, help="top database (.odb) or netlist (.v)")
    parser.add_argument("--block", required=True, help="slice database (.odb) or netlist (.v)")
    parser.add_argument("--work", default=str(ROOT / "build" / "dft" / "capture"))
    parser.add_argument("--patterns", type=int, default=len(PROFILES))
    parser.add_argument("--seed", type=int, default=20240601)
    parser.add_argument("--shift-edges", type=int, default=4, help="last shift edges that the reference runs")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--flip", help="load this chain flop with the wrong value in the simulation, to see the "
                                       "comparison fail")
    parser.add_argument("--self-test-only", action="store_true")
    parser.add_argument("--skip-self-test", action="store_true")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    start = time.time()
    try:
        if not args.skip_self_test and not self_test(args, work / "self_test"):
            log("CAPTURE FAIL: the self-test did not give the expected results")
            return 1
        if args.self_test_only:
            log(f"CAPTURE SELF-TEST PASS ({time.time() - start:.0f} s)")
            return 0
        report = []
        main_check(args, work / "run", report)
    except CheckError as error:
        log(f"CAPTURE FAIL in {error.stage}: {error}")
        return 1
    log("\n".join(report))
    log(f"CAPTURE PASS ({time.time() - start:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
