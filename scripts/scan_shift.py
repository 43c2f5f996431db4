#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
STDCELL = FLOW_HOME / "platforms" / "asap7" / "verilog" / "stdcell"
SRAM_MODELS = sorted((ROOT / "sim" / "macros").glob("*.sv"))
BENCH = ROOT / "tb" / "scan" / "scan_shift_tb.sv"
CASES = ROOT / "tests" / "cases"
THREADS = 2

# flops get a clock-to-output delay in simulation, so that a clock edge that reaches
# two flops of a chain a few delta cycles apart still shifts exactly one stage
CLOCK_TO_OUTPUT_NS = 0.05
PERIOD_NS = 10.0

KIT_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(?:R|L|SL)$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")
SCAN_FLOP = re.compile(r"^SDF")
LATCH = re.compile(r"^(DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
AND_GATE = re.compile(r"^AND2x")


class CheckError(Exception):
    def __init__(self, stage, message):
        super().__init__(message)
        self.stage = stage


def kit_base(master):
    match = KIT_CELL.match(master)
    return match.group(1) if match else None


def bit_key(name, index):
    return f"{name}[{index}]"


# netlist reading

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


def tokenize(text):
    text = re.sub(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", " ", text, flags=re.S)
    return TOKEN.findall(text)


def constant_bits(token):
    size, value = token.split("'")
    value = value.lstrip("sS")
    base, digits = value[0].lower(), value[1:].replace("_", "").lower()
    if base == "b":
        bits = list(digits)
    elif base == "h":
        bits = []
        for digit in digits:
            bits += list(digit * 4) if digit in "xz?" else list(format(int(digit, 16), "04b"))
    elif base == "o":
        bits = []
        for digit in digits:
            bits += list(digit * 3) if digit in "xz?" else list(format(int(digit, 8), "03b"))
    else:
        bits = list(format(int(digits), "b"))
    width = int(size) if size else len(bits)
    pad = bits[0] if bits and bits[0] in "xz" else "0"
    bits = ([pad] * max(0, width - len(bits)) + bits)[-width:]
    return ["1'b" + bit.replace("?", "z") for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.aliases = {}

    def bits_of(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [bit_key(name, index) for index in range(msb, lsb + step, step)]
        return [name]

    def resolve(self, key):
        path = []
        while key in self.aliases and self.aliases[key] != key:
            path.append(key)
            key = self.aliases[key]
        for item in path:
            self.aliases[item] = key
        return key

    def join(self, first, second):
        first, second = self.resolve(first), self.resolve(second)
        if first == second:
            return
        if first.startswith("1'b"):
            first, second = second, first
        self.aliases[first] = second


class Instance:
    def __init__(self, master, name, connections):
        self.master = master
        self.name = name
        self.connections = connections
        self.pins = {}


class Parser:
    def __init__(self, tokens, source):
        self.tokens = tokens
        self.position = 0
        self.source = source

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise CheckError("netlist", f"{self.source}: unexpected end of file")
        if expected is not None and token != expected:
            raise CheckError("netlist", f"{self.source}: expected '{expected}', found '{token}'")
        self.position += 1
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            raise CheckError("netlist", f"{self.source}: expected a number, found '{token}'")
        return int(token)

    def name(self):
        token = self.take()
        return token[1:] if token.startswith("\\") else token

    def modules(self):
        found = {}
        while self.peek() is not None:
            token = self.take()
            if token in ("module", "macromodule"):
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.name())
        if self.peek() == "#":
            self.skip_group()
        if self.peek() == "(":
            self.port_list(module)
        self.take(";")
        while True:
            token = self.peek()
            if token == "endmodule":
                self.take()
                return module
            if token in ("input", "output", "inout", "wire", "reg", "logic", "tri", "supply0", "supply1"):
                self.declaration(module)
            elif token == "assign":
                self.assignment(module)
            elif token in ("parameter", "localparam", "specify", "initial", "always"):
                raise CheckError("netlist", f"{self.source}: '{token}' in module {module.name} is not structural")
            else:
                self.instance(module)

    def skip_group(self):
        self.take()
        self.take("(")
        depth = 1
        while depth:
            token = self.take()
            depth += {"(": 1, ")": -1}.get(token, 0)

    def port_list(self, module):
        self.take("(")
        direction = None
        span = None
        while self.peek() != ")":
            token = self.peek()
            if token in ("input", "output", "inout"):
                direction = self.take()
                span = None
            elif token in ("wire", "logic", "reg", "signed", ","):
                self.take()
            elif token == "[":
                span = self.range()
            else:
                name = self.name()
                module.port_order.append(name)
                if direction:
                    module.directions[name] = direction
                if direction and span:
                    module.ranges[name] = span
        self.take(")")

    def range(self):
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def declaration(self, module):
        kind = self.take()
        span = None
        while self.peek() in ("wire", "logic", "reg", "signed"):
            self.take()
        if self.peek() == "[":
            span = self.range()
        while True:
            name = self.name()
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
                if name not in module.port_order:
                    module.port_order.append(name)
            if span:
                module.ranges[name] = span
            if self.peek() == "=":
                raise CheckError("netlist", f"{self.source}: initial value on {name}")
            if self.take() == ";":
                return

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take()
            if self.peek().isdigit() and self.tokens[self.position + 1] == "{":
                count = self.number()
                self.take("{")
                inner = self.expression_list(module)
                self.take("}")
                self.take("}")
                return inner * count
            bits = self.expression_list(module)
            self.take("}")
            return bits
        if "'" in token:
            return constant_bits(self.take())
        name = self.name()
        if self.peek() == "[":
            self.take()
            msb = self.number()
            if self.peek() == ":":
                self.take()
                lsb = self.number()
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [bit_key(name, index) for index in range(msb, lsb + step, step)]
            self.take("]")
            return [bit_key(name, msb)]
        return module.bits_of(name)

    def expression_list(self, module):
        bits = self.expression(module)
        while self.peek() == ",":
            self.take()
            bits += self.expression(module)
        return bits

    def assignment(self, module):
        self.take("assign")
        left = self.expression(module)
        self.take("=")
        right = self.expression(module)
        self.take(";")
        if len(left) != len(right):
            raise CheckError("netlist", f"{self.source}: assign of {len(right)} bits to {len(left)} bits")
        for target, value in zip(left, right):
            module.join(target, value)

    def instance(self, module):
        master = self.name()
        if self.peek() == "#":
            self.skip_group()
        name = self.name()
        self.take("(")
        connections = []
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            if self.peek() != ".":
                raise CheckError("netlist", f"{self.source}: {name} has positional connections")
            self.take(".")
            pin = self.name()
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            connections.append((pin, bits))
        self.take(")")
        self.take(";")
        module.instances.append(Instance(master, name, connections))


def read_modules(path):
    text = Path(path).read_text()
    return Parser(tokenize(text), path).modules()


def cell_directions():
    directions = {}
    for path in sorted(STDCELL.glob("asap7sc7p5t_*.v")) + SRAM_MODELS:
        tokens = tokenize(path.read_text())
        module = None
        direction = None
        for token in tokens:
            if token == "module":
                module = ""
                continue
            if module == "":
                module = token
                directions[module] = {}
                continue
            if token in ("endmodule", "primitive"):
                module = None
            if module is None:
                continue
            if token in ("input", "output", "inout"):
                direction = token
            elif token in (";", ")") or token in ("endmodule", "wire", "reg", "always", "always_ff", "assign"):
                direction = None
            elif direction and re.match(r"^[A-Za-z_]\w*$", token) and token not in ("logic", "signed"):
                directions[module][token] = direction
    return directions


class Design:
    def __init__(self, modules, top, directions):
        self.modules = modules
        self.top = modules[top]
        self.directions = directions
        self.net_pins = {}
        self.instances = {}
        self.clock_roots = {}
        self.enables = {}
        module = self.top
        self.ports = {module.resolve(bit): bit for port, direction in module.directions.items()
                      if direction == "input" for bit in module.bits_of(port)}
        for instance in module.instances:
            self.instances[instance.name] = instance
            for pin, bits in instance.connections:
                for key, net in self.pin_bits(instance.master, pin, bits):
                    net = module.resolve(net)
                    instance.pins[key] = net
                    self.net_pins.setdefault(net, []).append((instance, key))

    def pin_bits(self, master, pin, bits):
        inner = self.modules.get(master)
        if len(bits) == 1 and (inner is None or pin not in inner.ranges):
            return [(pin, bits[0])]
        if inner is not None and pin in inner.ranges:
            names = inner.bits_of(pin)
        else:
            names = [bit_key(pin, index) for index in range(len(bits) - 1, -1, -1)]
        if len(names) != len(bits):
            raise CheckError("netlist", f"pin {pin} of {master} has {len(names)} bits, {len(bits)} connected")
        return list(zip(names, bits))

    def pin_direction(self, master, pin):
        base = pin.split("[")[0]
        inner = self.modules.get(master)
        if inner is not None:
            return inner.directions.get(base)
        name = master
        if kit_base(master):
            name = kit_base(master) + "_ASAP7_75t_R"
        return self.directions.get(name, {}).get(base)

    def net(self, key):
        return self.top.resolve(key)

    def drivers(self, net):
        found = [(None, self.ports[net])] if net in self.ports else []
        for instance, pin in self.net_pins.get(net, []):
            if self.pin_direction(instance.master, pin) == "output":
                found.append((instance, pin))
        return found


# structural trace

class Chain:
    def __init__(self, bit):
        self.bit = bit
        self.flops = []
        self.length = 0
        self.inversions = 0
        self.gates = 0
        self.blocks = []
        self.clocks = set()
        self.start = None


class Block:
    def __init__(self, name, chains, flops):
        self.name = name
        self.chains = chains
        self.flops = flops


def driver_of(design, net, ports, where):
    if net.startswith("1'b"):
        raise CheckError("trace", f"{where} is tied to {net}")
    drivers = design.drivers(net)
    if len(drivers) != 1:
        text = "no driver" if not drivers else f"{len(drivers)} drivers"
        raise CheckError("trace", f"{where} (net {net}) has {text}")
    return drivers[0]


def clock_root(design, net, ports):
    if net in design.clock_roots:
        return design.clock_roots[net]
    start = net
    for _ in range(256):
        instance, pin = driver_of(design, net, ports, f"clock net {net}")
        if instance is None:
            design.clock_roots[start] = pin
            return pin
        base = kit_base(instance.master) or ""
        if BUFFER.match(base) or INVERTER.match(base):
            net = instance.pins["A"]
        elif CLOCK_GATE.match(base):
            net = instance.pins["CLK"]
        else:
            raise CheckError("trace", f"clock net {net} is driven by {instance.master} {instance.name}")
    raise CheckError("trace", f"clock net {net} does not end at a port")


def lead_back(design, net, ports, blocks):
    for _ in range(256):
        if net in ports:
            return True
        drivers = design.drivers(net)
        if len(drivers) != 1 or drivers[0][0] is None:
            return False
        instance, pin = drivers[0]
        base = kit_base(instance.master) or ""
        if BUFFER.match(base) or INVERTER.match(base):
            net = instance.pins.get("A", "")
            continue
        return bool(SCAN_FLOP.match(base)) or (instance.master in blocks and pin.startswith("scan_out"))
    return False


def trace_chain(design, bit, scan_in, scan_out, blocks, scan_enable):
    chain = Chain(bit)
    ports = design.ports
    net = design.net(bit_key(scan_out, bit))
    seen = set()
    while True:
        if net in seen:
            raise CheckError("trace", f"chain {bit} runs in a loop at net {net}")
        seen.add(net)
        instance, pin = driver_of(design, net, ports, f"chain {bit}")
        if instance is None:
            chain.start = pin
            break
        base = kit_base(instance.master) or ""
        if SEQUENTIAL.match(base) and not LATCH.match(base):
            chain.flops.append(instance.name)
            chain.length += 1
            if pin == "QN":
                chain.inversions += 1
            clock = instance.pins.get("CLK")
            chain.clocks.add(clock_root(design, clock, ports) if clock else "none")
            if SCAN_FLOP.match(base):
                enable = instance.pins.get("SE", "1'bz")
                if enable.startswith("1'b") or not enable_reaches(design, enable, ports, scan_enable):
                    raise CheckError("trace", f"scan enable of {instance.name} does not come from {scan_enable}")
                net = instance.pins["SI"]
            else:
                net = instance.pins["D"]
        elif BUFFER.match(base):
            net = instance.pins["A"]
        elif INVERTER.match(base):
            chain.inversions += 1
            net = instance.pins["A"]
        elif AND_GATE.match(base):
            leads = [instance.pins[name] for name in ("A", "B")
                     if lead_back(design, instance.pins[name], ports, blocks)]
            if len(leads) != 1:
                raise CheckError("trace", f"chain {bit} meets gate {instance.name} with {len(leads)} chain inputs")
            chain.gates += 1
            net = leads[0]
        elif instance.master in blocks and pin.startswith("scan_out["):
            block = blocks[instance.master]
            inner_bit = int(pin[len("scan_out["):-1])
            inner = block.chains[inner_bit]
            chain.length += inner.length
            chain.inversions += inner.inversions
            chain.blocks.append(f"{instance.name}:{inner_bit}")
            clock = instance.pins.get(next(iter(inner.clocks)))
            chain.clocks.add(clock_root(design, clock, ports) if clock else "none")
            net = instance.pins[bit_key("scan_in", inner_bit)]
        else:
            raise CheckError("trace", f"chain {bit} is driven by {instance.master} {instance.name} pin {pin}")
    if chain.start != bit_key(scan_in, bit):
        raise CheckError("trace", f"chain {bit} starts at {chain.start}, not at {bit_key(scan_in, bit)}")
    if len(chain.clocks) != 1:
        raise CheckError("trace", f"chain {bit} mixes clocks {sorted(chain.clocks)}")
    return chain


def enable_reaches(design, net, ports, scan_enable):
    if net in design.enables:
        return design.enables[net]
    start = net
    for _ in range(64):
        if net in ports:
            design.enables[start] = ports[net] == scan_enable
            return design.enables[start]
        drivers = design.drivers(net)
        if len(drivers) != 1 or drivers[0][0] is None:
            return False
        instance, _ = drivers[0]
        base = kit_base(instance.master) or ""
        if not BUFFER.match(base):
            return False
        net = instance.pins["A"]
    return False


def flow_setting(config, name):
    if config is None or not config.is_file():
        return None
    text = config.read_text().replace("\\\n", " ")
    match = re.search(rf"^\s*(?:export\s+)?{name}\s*[?:]?=\s*(.*)$", text, flags=re.M)
    return match.group(1).strip() if match else None


def analyse(design, name, config, blocks, report, exclude=None):
    module = design.top
    scan_in, scan_out, scan_enable = "scan_in", "scan_out", "scan_en"
    for port in (scan_in, scan_out, scan_enable):
        if port not in module.directions:
            raise CheckError("trace", f"{name} has no port {port}")
    width = len(module.bits_of(scan_in))
    if len(module.bits_of(scan_out)) != width:
        raise CheckError("trace", f"{name} has {width} scan inputs and {len(module.bits_of(scan_out))} outputs")

    if exclude is None:
        exclude = (flow_setting(config, "SCAN_EXCLUDE") or "").split()
    expected_clock = {}
    for domain in re.findall(r"\{(\w+)\s+(\d+)\s+(\d+)\}", flow_setting(config, "SCAN_CHAINS") or ""):
        clock, count, first = domain[0], int(domain[1]), int(domain[2])
        for bit in range(first, first + count):
            expected_clock[bit] = clock

    # chains
    longest = int(flow_setting(config, "SCAN_MAX_LENGTH") or 0)
    chains = {}
    for bit in range(width):
        chains[bit] = trace_chain(design, bit, scan_in, scan_out, blocks, scan_enable)
        clock = next(iter(chains[bit].clocks))
        if bit in expected_clock and clock != expected_clock[bit]:
            raise CheckError("trace", f"chain {bit} is on {clock}, the flow puts it on {expected_clock[bit]}")
        if longest and len(chains[bit].flops) > longest:
            raise CheckError("trace", f"chain {bit} holds {len(chains[bit].flops)} flops, more than {longest}")

    # every flop on a chain
    on_chain = {}
    for bit, chain in chains.items():
        for flop in chain.flops:
            if flop in on_chain:
                raise CheckError("coverage", f"flop {flop} is on chains {on_chain[flop]} and {bit}")
            on_chain[flop] = bit
    used_blocks = {}
    for chain in chains.values():
        for segment in chain.blocks:
            if segment in used_blocks:
                raise CheckError("coverage", f"block chain {segment} is used twice")
            used_blocks[segment] = chain.bit
    for instance in module.instances:
        if instance.master in blocks:
            for inner in blocks[instance.master].chains:
                if f"{instance.name}:{inner}" not in used_blocks:
                    raise CheckError("coverage", f"chain {inner} of {instance.name} reaches no scan output")

    flops = [instance for instance in module.instances if SEQUENTIAL.match(kit_base(instance.master) or "")]
    excluded = {}
    missing = []
    for instance in flops:
        if instance.name in on_chain:
            continue
        pattern = next((item for item in exclude if fnmatch.fnmatchcase(instance.name, item)), None)
        if pattern:
            excluded[pattern] = excluded.get(pattern, 0) + 1
        else:
            missing.append(instance)
    unscanned_on_chain = [name for name in on_chain
                          if not SCAN_FLOP.match(kit_base(design.instances[name].master))]

    report.append(f"{name}: {width} chains, {len(flops)} flops, {len(on_chain)} on chains, "
                  f"{sum(excluded.values())} excluded")
    for pattern in exclude:
        report.append(f"  excluded by {pattern}: {excluded.get(pattern, 0)}")
    if unscanned_on_chain:
        report.append(f"  flops without scan on a chain (through D): {len(unscanned_on_chain)}")
    for bit, chain in chains.items():
        clock = next(iter(chain.clocks))
        parts = []
        if chain.blocks:
            parts.append("through " + ", ".join(chain.blocks))
        if chain.gates:
            parts.append(f"{chain.gates} clamp gate" + ("s" if chain.gates > 1 else ""))
        extra = f" ({'; '.join(parts)})" if parts else ""
        report.append(f"  chain {bit:2d} {clock:9s} length {chain.length:5d} "
                      f"parity {'inverting' if chain.inversions % 2 else 'true':9s}{extra}")
    if missing:
        sample = ", ".join(f"{item.name} ({item.master})" for item in missing[:8])
        raise CheckError("coverage", f"{len(missing)} flops of {name} are on no chain: {sample}")
    return Block(name, chains, on_chain)


# simulation

def prepare_netlist(source, target):
    text = Path(source).read_text()
    used = set()

    def rename(match):
        base = match.group(2)
        master = base + "_ASAP7_75t_R"
        if SEQUENTIAL.match(base):
            used.add(master)
            master += "_sim"
        return match.group(1) + master + match.group(3)

    text = re.sub(r"^(\s*)(\w+?)_ASAP7_75t_(?:R|L|SL)(\s)", rename, text, flags=re.M)
    Path(target).write_text(text)
    return used


def sequential_wrappers(masters, target, directions):
    lines = ["`timescale 1ns/1ps"]
    for master in sorted(masters):
        pins = directions.get(master)
        if not pins:
            raise CheckError("simulation", f"no cell model for {master}")
        outputs = [pin for pin, direction in pins.items() if direction == "output"]
        inputs = [pin for pin, direction in pins.items() if direction == "input"]
        lines.append(f"module {master}_sim ({', '.join(outputs + inputs)});")
        lines.append(f"  output {', '.join(outputs)};")
        lines.append(f"  input {', '.join(inputs)};")
        for pin in outputs:
            lines.append(f"  wire {pin}_cell;")
        connections = [f".{pin}({pin}_cell)" for pin in outputs] + [f".{pin}({pin})" for pin in inputs]
        lines.append(f"  {master} u_cell ({', '.join(connections)});")
        for pin in outputs:
            lines.append(f"  assign #{CLOCK_TO_OUTPUT_NS} {pin} = {pin}_cell;")
        lines.append("endmodule")
    Path(target).write_text("\n".join(lines) + "\n")


def harness(module, target, clocks):
    width = len(module.bits_of("scan_in"))
    lines = ["module scan_dut (",
             "  input  logic clk,",
             "  input  logic ring_clk,",
             "  input  logic scan_en,",
             f"  input  logic [{width - 1}:0] scan_in,",
             f"  output logic [{width - 1}:0] scan_out",
             ");",
             ""]
    connections = []
    for port in module.port_order:
        direction = module.directions.get(port)
        if port in ("scan_en", "scan_in", "scan_out") or port in clocks:
            value = port
        elif direction == "input":
            # resets are held high during test
            value = "'1" if port in ("rst_n", "ring_rst_n") else "'0"
        else:
            value = ""
        connections.append(f"    .{port}({value})")
    lines.append(f"  {module.name} u_design (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    lines.append("endmodule")
    Path(target).write_text("\n".join(lines) + "\n")


COMPILE_NOTE = re.compile(r"^\S+: sorry: ifnone with an edge-sensitive path is not supported\.$")
FINISH = re.compile(r"^\S+:\d+: \$finish called at \d+ \(1ps\)$")


def stray_lines(log, *patterns):
    lines = [line for line in Path(log).read_text().splitlines()
             if line.strip() and not any(pattern.match(line) for pattern in patterns)]
    if lines:
        raise CheckError("simulation", f"{len(lines)} unexpected lines in {log}, the first: {lines[0]}")


def run(command, log, timeout):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=dict(os.environ, TMPDIR="/tmp"))
        except subprocess.TimeoutExpired:
            raise CheckError("simulation", f"{command[0]} ran out of its {timeout} s, see {log}")
        except FileNotFoundError:
            raise CheckError("tool", f"{command[0]} is not installed")
    return result.returncode


def simulate(netlists, module, chains, work, extra, seed, timeout, directions):
    if shutil.which("iverilog") is None or shutil.which("vvp") is None:
        raise CheckError("tool", "iverilog and vvp are needed")
    models = sorted(STDCELL.glob("asap7sc7p5t_*.v")) + [STDCELL / "empty.v"]
    for path in models + SRAM_MODELS + [BENCH]:
        if not path.is_file():
            raise CheckError("tool", f"missing {path}")

    used = set()
    sources = []
    for index, netlist in enumerate(netlists):
        target = work / f"netlist_{index}.v"
        used |= prepare_netlist(netlist, target)
        sources.append(str(target))
    sequential_wrappers(used, work / "cells_sim.v", directions)
    clocks = [port for port in ("clk", "ring_clk") if port in module.directions]
    harness(module, work / "harness.v", clocks)

    width = len(chains)
    with open(work / "chain_length.hex", "w") as lengths, open(work / "chain_parity.hex", "w") as parities:
        for bit in range(width):
            lengths.write(f"{chains[bit].length:08x}\n")
            parities.write(f"{chains[bit].inversions % 2:x}\n")
    cycles = max(chain.length for chain in chains.values()) + extra

    compile_command = ["iverilog", "-g2012", "-o", str(work / "scan.vvp"), "-s", "scan_shift_tb",
                       f"-Pscan_shift_tb.CHAINS={width}", f"-Pscan_shift_tb.CYCLES={cycles}",
                       f"-Pscan_shift_tb.PATTERN={extra}", f"-Pscan_shift_tb.PERIOD={PERIOD_NS}",
                       str(BENCH), str(work / "harness.v"), str(work / "cells_sim.v")] + sources
    compile_command += [str(path) for path in models + SRAM_MODELS]
    if run(compile_command, work / "compile.log", timeout) != 0:
        raise CheckError("simulation", f"iverilog failed, see {work / 'compile.log'}")
    stray_lines(work / "compile.log", COMPILE_NOTE)
    status = run(["vvp", "-n", str(work / "scan.vvp"), f"+lengths={work / 'chain_length.hex'}",
                  f"+parities={work / 'chain_parity.hex'}", f"+seed={seed}"], work / "sim.log", timeout)

    results = {}
    verdict = None
    for line in (work / "sim.log").read_text().splitlines():
        match = re.match(r"^chain (\d+) length (\d+) parity (\d+) compared (\d+) errors (\d+) early (\d+)"
                         r"(?: first (\d+))?$", line)
        if match:
            results[int(match.group(1))] = [int(value) if value else None for value in match.groups()[1:]]
        elif line in ("SCAN PASS", "SCAN FAIL"):
            verdict = line
    if status != 0 or verdict is None:
        raise CheckError("simulation", f"vvp ended without a verdict (status {status}), see {work / 'sim.log'}")
    stray_lines(work / "sim.log", FINISH, re.compile(r"^chain \d+ length "), re.compile(r"^SCAN (PASS|FAIL)$"))
    failed = []
    for bit in range(width):
        if bit not in results:
            raise CheckError("simulation", f"no result for chain {bit}, see {work / 'sim.log'}")
        length, parity, compared, errors, early, first = results[bit]
        if length != chains[bit].length or compared < extra:
            raise CheckError("simulation", f"chain {bit} was compared over {compared} cycles only")
        if errors or early:
            failed.append(f"chain {bit}: {errors} wrong bits, {early} known bits before its length"
                          + (f", first at cycle {first}" if first is not None else ""))
    if failed or verdict != "SCAN PASS":
        raise CheckError("simulation", "; ".join(failed) or "bench reported SCAN FAIL")
    return cycles


# inputs

def netlist_from(path, work, timeout):
    path = Path(path)
    if not path.is_file():
        raise CheckError("input", f"no file {path}")
    if path.suffix == ".v":
        return path
    if path.suffix != ".odb":
        raise CheckError("input", f"{path} is neither an .odb nor a .v netlist")
    if shutil.which("openroad") is None:
        raise CheckError("tool", "openroad is not installed")
    # databases of both levels share their file and variant names
    stem = "_".join([path.parent.parent.name, path.parent.name, path.stem])
    target = work / f"{stem}.v"
    script = work / f"write_{stem}.tcl"
    script.write_text(f"read_db {{{path.resolve()}}}\nwrite_verilog {{{target}}}\n")
    log = work / f"write_{stem}.log"
    status = run(["openroad", "-no_splash", "-exit", "-threads", str(THREADS), str(script)], log, timeout)
    if status != 0 or not target.is_file():
        raise CheckError("input", f"openroad could not write a netlist from {path}, see {log}")
    return target


def top_module(modules, source):
    instantiated = {instance.master for module in modules.values() for instance in module.instances}
    tops = [name for name in modules if name not in instantiated]
    if len(tops) != 1:
        raise CheckError("netlist", f"{source} has {len(tops)} top modules")
    return tops[0]


def check(design_path, block_paths, work, extra, seed, timeout, exclude=None, report=None, length_error=0):
    work.mkdir(parents=True, exist_ok=True)
    report = report if report is not None else []
    directions = cell_directions()

    blocks = {}
    netlists = []
    for block_path in block_paths:
        netlist = netlist_from(block_path, work, timeout)
        modules = read_modules(netlist)
        name = top_module(modules, netlist)
        design = Design(modules, name, directions)
        blocks[name] = analyse(design, name, config_for(name), {}, report, exclude)
        blocks[name].module = modules[name]
        netlists.append(netlist)

    netlist = netlist_from(design_path, work, timeout)
    modules = read_modules(netlist)
    name = top_module(modules, netlist)
    for block_name, block in blocks.items():
        modules.setdefault(block_name, block.module)
    design = Design(modules, name, directions)
    result = analyse(design, name, config_for(name), blocks, report, exclude)
    for instance in design.top.instances:
        master = modules.get(instance.master)
        if master is not None and instance.master not in blocks and master is not design.top:
            raise CheckError("input", f"{instance.name} is a {instance.master}, give its netlist with --block")
    instantiated = {instance.master for instance in design.top.instances}
    for block_name in blocks:
        if block_name not in instantiated:
            raise CheckError("input", f"{name} has no instance of block {block_name}")

    # the self-test gives chain 0 a wrong length to see the bench catch it
    result.chains[0].length += length_error
    cycles = simulate([netlist] + netlists, design.top, result.chains, work, extra, seed, timeout, directions)
    report.append(f"simulation: {len(result.chains)} chains shifted over {cycles} cycles of {PERIOD_NS:g} ns, "
                  f"every chain matched")
    return report


def config_for(name):
    path = ROOT / "flow" / name / "config.mk"
    return path if path.is_file() else None


# self-test on the small cases

# case, its blocks, length error given to chain 0, expected stage and words of the message
SELF_TEST = [
    ("scan_case_good.v", [], 0, None, []),
    ("scan_case_good.v", [], 1, "simulation", ["chain 0:", "1 known bits before its length", "first at cycle 4"]),
    ("scan_case_good.v", [], -1, "simulation", ["chain 0:", "first at cycle 3"]),
    ("scan_case_cut.v", [], 0, "trace", ["chain 1 starts at d_in"]),
    ("scan_case_swapped.v", [], 0, "coverage", ["flop4"]),
    ("scan_case_gate.v", [], 0, "simulation", ["chain 1:"]),
    ("scan_case_top.v", ["scan_case_good.v"], 0, None, []),
    ("scan_case_top_crossed.v", ["scan_case_good.v"], 0, "trace", ["chain 2 starts at scan_in[3]"]),
]
CASE_EXCLUDE = ["*u_status_sync.meta*"]


def self_test(work, timeout):
    misses = 0
    for case, blocks, length_error, expected, words in SELF_TEST:
        path = CASES / case
        name = Path(case).stem + (f"_length{length_error:+d}" if length_error else "")
        try:
            check(path, [CASES / block for block in blocks], work / name, 16, 1, timeout, exclude=CASE_EXCLUDE,
                  length_error=length_error)
            outcome, message = None, "passed"
        except CheckError as error:
            outcome, message = error.stage, str(error)
        ok = outcome == expected and all(word in message for word in words)
        misses += not ok
        wanted = "pass" if expected is None else f"fail in {expected}"
        print(f"self-test {name}: {'ok' if ok else 'MISS'}, wanted {wanted}, got "
              f"{'pass' if outcome is None else 'fail in ' + outcome} ({message})")
    return misses == 0


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("--design", help="database (.odb) or netlist (.v) of the level to check")
    parser.add_argument("--block", action="append", default=[],
                        help="database or netlist of a block that the design instantiates (repeatable)")
    parser.add_argument("--work", default=str(ROOT / "build" / "dft" / "scan"))
    parser.add_argument("--extra", type=int, default=64, help="random bits shifted into each chain ahead of zeros")
    parser.add_argument("--seed", type=int, default=20240601)
    parser.add_argument("--timeout", type=int, default=1500, help="limit in seconds for each tool run")
    parser.add_argument("--self-test-only", action="store_true")
    parser.add_argument("--skip-self-test", action="store_true")
    args = parser.parse_args()

    work = Path(args.work)
    start = time.time()
    if not args.skip_self_test:
        if not self_test(work / "self_test", args.timeout):
            print("SCAN SHIFT FAIL: the self-test did not give the expected results")
            return 1
    if args.self_test_only:
        print(f"SCAN SHIFT SELF-TEST PASS ({time.time() - start:.0f} s)")
        return 0
    if not args.design:
        parser.error("--design is needed")

    report = []
    try:
        check(Path(args.design), [Path(path) for path in args.block], work / "run", args.extra, args.seed,
              args.timeout, report=report)
    except CheckError as error:
        print("\n".join(report))
        print(f"SCAN SHIFT FAIL in {error.stage}: {error}")
        return 1
    print("\n".join(report))
    print(f"SCAN SHIFT PASS ({time.time() - start:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
