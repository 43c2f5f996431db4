#!/usr/bin/env python3
import argparse
import functools
import gzip
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import scan_shift  # noqa: E402

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBERTY = FLOW_HOME / "platforms" / "asap7" / "lib" / "NLDM"
LIBERTY_GROUPS = ["AO", "OA", "INVBUF", "SIMPLE", "SEQ"]
UPF = ROOT / "upf" / "ppb_top.upf"
CASES = ROOT / "tests" / "cases"

KIT_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(?:R|L|SL)$")
CLAMP_CELL = re.compile(r"^AND2x\d+$")
BUFFER = re.compile(r"^(BUF|HB)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")


class CheckError(Exception):
    def __init__(self, stage, message):
        super().__init__(message)
        self.stage = stage


def kit_base(master):
    match = KIT_CELL.match(master)
    return match.group(1) if match else None


# liberty functions

def liberty_files():
    files = []
    for group in LIBERTY_GROUPS:
        found = sorted(LIBERTY.glob(f"asap7sc7p5t_{group}_RVT_TT_nldm_*.lib*"))
        if not found:
            raise CheckError("tool", f"no RVT TT liberty for {group} in {LIBERTY}")
        files.append(found[-1])
    return files


@functools.lru_cache(maxsize=None)
def read_liberty():
    cells = {}
    cell = pin = None
    for path in liberty_files():
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+?)_ASAP7_75t_R\"?\s*\)", line)
                if match:
                    cell = cells.setdefault(match.group(1), {"pins": {}, "functions": {}, "ff": {}})
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match and pin:
                    cell["pins"][pin] = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and pin:
                    cell["functions"][pin] = match.group(1)
                    continue
                match = re.match(r"\s*ff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)", line)
                if match:
                    cell["ff"]["state"] = match.group(1)
                    pin = None
                    continue
                match = re.match(r"\s*(next_state|clocked_on|clear|preset)\s*:\s*\"([^\"]*)\"", line)
                if match and "state" in cell["ff"]:
                    cell["ff"][match.group(1)] = match.group(2)
    if not cells:
        raise CheckError("tool", "no cells read from the liberty files")
    return cells


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+()^&|']|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def sum_of():
        terms = [product()]
        while peek() in ("+", "|"):
            take()
            terms.append(product())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def product():
        factors = [factor()]
        while peek() in ("*", "&"):
            take()
            factors.append(factor())
        return factors[0] if len(factors) == 1 else ("and", factors)

    def factor():
        token = take()
        if token == "!":
            return ("not", factor())
        if token == "(":
            inner = sum_of()
            if take() != ")":
                raise CheckError("liberty", f"unbalanced function {text}")
            node = inner
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            raise CheckError("liberty", f"cannot read function {text}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = sum_of()
    if position != len(tokens):
        raise CheckError("liberty", f"cannot read function {text}")
    return tree


def evaluate_function(tree, values):
    kind = tree[0]
    if kind == "const":
        return tree[1]
    if kind == "pin":
        return values[tree[1]]
    if kind == "not":
        return 1 - evaluate_function(tree[1], values)
    results = [evaluate_function(item, values) for item in tree[1]]
    return int(all(results)) if kind == "and" else int(any(results))


# netlist as a graph of instances, pins and nets

class Netlist:
    def __init__(self):
        self.instances = {}
        self.ports = {}
        self.loads = {}
        self.drivers = {}
        self.blocks = set()

    def add(self, name, master, pins, block=False, location=None):
        self.instances[name] = {"master": master, "pins": pins, "block": block, "location": location}
        if block:
            self.blocks.add(name)
        for pin, (direction, net, _) in pins.items():
            if net is None:
                continue
            if direction == "output":
                self.drivers.setdefault(net, []).append((name, pin))
            elif direction == "input":
                self.loads.setdefault(net, []).append((name, pin))

    def add_port(self, port, direction, net):
        self.ports.setdefault(net, []).append((port, direction))
        if direction == "input":
            self.drivers.setdefault(net, []).append((None, port))
        else:
            self.loads.setdefault(net, []).append((None, port))


DUMP_TCL = r"""
read_db {%s}
set block [ord::get_db_block]
set out [open {%s} w]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  puts $out "B [$bterm getName] [$bterm getIoType] [expr {$net eq "NULL" ? "-" : [$net getName]}]"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  puts $out "I [$inst getName] [$master getName] [$master isBlock] $x $y"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set mterm [$iterm getMTerm]
    puts $out "P [$mterm getName] [$mterm getIoType] [$mterm getSigType] [expr {$net eq "NULL" ? "-" : [$net getName]}]"
  }
}
close $out
"""


def unescape(name):
    return name.replace("\\", "")


def netlist_from_database(path, work, timeout):
    if scan_shift.shutil.which("openroad") is None:
        raise CheckError("tool", "openroad is not installed")
    work.mkdir(parents=True, exist_ok=True)
    dump = work / "top_dump.txt"
    script = work / "dump.tcl"
    script.write_text(DUMP_TCL % (Path(path).resolve(), dump))
    log = work / "dump.log"
    with open(log, "w") as output:
        try:
            status = subprocess.run(["openroad", "-no_splash", "-exit", "-threads", "1", str(script)],
                                    stdout=output, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise CheckError("input", f"openroad ran out of its {timeout} s, see {log}")
    if status != 0 or not dump.is_file():
        raise CheckError("input", f"openroad could not read {path}, see {log}")

    netlist = Netlist()
    current = None
    for number, line in enumerate(dump.read_text().splitlines(), 1):
        fields = line.split()
        if fields[0] == "B":
            netlist.add_port(unescape(fields[1]), fields[2].lower(), None if fields[3] == "-" else unescape(fields[3]))
        elif fields[0] == "I":
            if current:
                netlist.add(*current)
            current = [unescape(fields[1]), fields[2], {}, fields[3] == "1", (int(fields[4]), int(fields[5]))]
        elif fields[0] == "P" and current:
            direction = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}.get(fields[2], fields[2].lower())
            supply = fields[3] in ("POWER", "GROUND")
            net = None if fields[4] == "-" else unescape(fields[4])
            current[2][fields[1]] = ("supply" if supply else direction, net, fields[3])
        else:
            raise CheckError("input", f"{dump} line {number} is not understood: {line[:80]}")
    if current:
        netlist.add(*current)
    return netlist, True


def netlist_from_verilog(path, blocks):
    modules = scan_shift.read_modules(path)
    for block in blocks:
        for name, module in scan_shift.read_modules(block).items():
            modules.setdefault(name, module)
    top = scan_shift.top_module(modules, path)
    directions = scan_shift.cell_directions()
    module = modules[top]
    design = scan_shift.Design(modules, top, directions)

    netlist = Netlist()
    for port, direction in module.directions.items():
        for bit in module.bits_of(port):
            netlist.add_port(bit, direction, module.resolve(bit))
    for instance in module.instances:
        inner = modules.get(instance.master)
        pins = {}
        for pin, net in instance.pins.items():
            direction = design.pin_direction(instance.master, pin)
            if direction is None:
                raise CheckError("netlist", f"no direction for pin {pin} of {instance.master} {instance.name}")
            pins[pin] = (direction, None if net.startswith("1'b") else net, "SIGNAL")
        netlist.add(instance.name, instance.master, pins, block=inner is not None)
    return netlist, False


# upf

def read_upf(path):
    if not Path(path).is_file():
        raise CheckError("upf", f"no file {path}")
    text = Path(path).read_text().replace("\\\n", " ")
    domains = {}
    strategies = []
    cells = {}
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = shlex.split(line.replace("{", '"').replace("}", '"'))
        options = {}
        index = 2
        while index < len(words):
            if words[index].startswith("-"):
                value = words[index + 1] if index + 1 < len(words) and not words[index + 1].startswith("-") else ""
                options[words[index]] = value
                index += 2 if value else 1
            else:
                index += 1
        if words[0] == "create_power_domain":
            domains[words[1]] = options.get("-elements", "").split()
        elif words[0] == "set_isolation":
            options["name"] = words[1]
            strategies.append(options)
        elif words[0] == "use_interface_cell":
            cells[options.get("-strategy")] = options.get("-lib_cells", "").split()
    if not strategies:
        raise CheckError("upf", f"{path} sets no isolation")
    rules = []
    blocks = []
    for strategy in strategies:
        for key in ("-domain", "-elements", "-applies_to", "-clamp_value", "-isolation_signal",
                    "-isolation_sense", "-isolation_power_net", "-location"):
            if key not in strategy:
                raise CheckError("upf", f"isolation {strategy['name']} has no {key}")
        if strategy["-applies_to"] != "outputs" or strategy["-clamp_value"] != "0" \
                or strategy["-isolation_sense"] not in ("high", "low") or strategy["-location"] != "parent":
            raise CheckError("upf", f"isolation {strategy['name']} is not a clamp to 0 on outputs in the parent")
        lib_cells = cells.get(strategy["name"])
        if not lib_cells:
            raise CheckError("upf", f"isolation {strategy['name']} names no interface cell")
        bases = {kit_base(cell) for cell in lib_cells}
        if not all(base and CLAMP_CELL.match(base) for base in bases):
            raise CheckError("upf", f"isolation {strategy['name']} uses {lib_cells}, not an AND2 clamp")

        # an element is a block of the domain, one of its ports or one bit of a port
        elements = []
        for element in strategy["-elements"].split():
            block, _, port = element.partition("/")
            if block not in domains.get(strategy["-domain"], []):
                raise CheckError("upf", f"{element} is not in domain {strategy['-domain']}")
            elements.append((block, port))
        blocks += [block for block in domains[strategy["-domain"]] if block not in blocks]
        signal = strategy["-isolation_signal"]
        rules.append({"strategy": strategy["name"], "elements": elements, "signal": signal,
                      "sense": strategy["-isolation_sense"], "owner": re.split(r"[./]", signal)[0],
                      "power": strategy["-isolation_power_net"], "ground": strategy.get("-isolation_ground_net")})
    return rules, blocks


def covering(rules, block, pin):
    base = pin.split("[")[0]
    return [rule for rule in rules if (block, "") in rule["elements"] or (block, pin) in rule["elements"]
            or (block, base) in rule["elements"]]


# checks

def only_driver(netlist, net, where):
    drivers = netlist.drivers.get(net, [])
    if len(drivers) != 1:
        raise CheckError("clamp", f"{where} (net {net}) has {len(drivers)} drivers")
    return drivers[0]


def sources(netlist, net, liberty, limit=64):
    # registers and ports behind a net, through combinational cells
    found, cone, pending, seen = set(), [], [net], set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if len(seen) > limit:
            raise CheckError("clamp", f"cone of {net} is larger than {limit} nets")
        instance, pin = only_driver(netlist, net, "enable")
        if instance is None:
            found.add(("port", pin))
            continue
        master = netlist.instances[instance]["master"]
        base = kit_base(master) or master
        if SEQUENTIAL.match(base) or netlist.instances[instance]["block"]:
            found.add((instance, pin))
            continue
        if base not in liberty or pin not in liberty[base]["functions"]:
            raise CheckError("clamp", f"no function for {master} {instance} pin {pin}")
        cone.append((instance, pin))
        for other, (direction, other_net, _) in netlist.instances[instance]["pins"].items():
            if direction == "input":
                if other_net is None:
                    raise CheckError("clamp", f"{instance} pin {other} is tied or open")
                pending.append(other_net)
    return found, cone


def evaluate(netlist, net, liberty, given, memo=None):
    memo = {} if memo is None else memo
    if net in memo:
        return memo[net]
    instance, pin = only_driver(netlist, net, "enable")
    key = ("port", pin) if instance is None else (instance, pin)
    if key in given:
        value = given[key]
    else:
        record = netlist.instances[instance]
        base = kit_base(record["master"])
        values = {other: evaluate(netlist, other_net, liberty, given, memo)
                  for other, (direction, other_net, _) in record["pins"].items() if direction == "input"}
        value = evaluate_function(parse_function(liberty[base]["functions"][pin]), values)
    memo[net] = value
    return value


def clamp_rows(netlist, rules, blocks, liberty, supplies):
    rows, failures = [], []
    scan_enable = ("port", "scan_en")
    isolation_sources = {}
    enabled = {rule["strategy"]: set() for rule in rules}
    for element in blocks:
        if element not in netlist.instances or not netlist.instances[element]["block"]:
            raise CheckError("clamp", f"no block instance {element} in the top")
        outputs = [(pin, net) for pin, (direction, net, _) in netlist.instances[element]["pins"].items()
                   if direction == "output"]
        if not outputs:
            raise CheckError("clamp", f"{element} has no outputs")
        for pin, net in sorted(outputs, key=lambda item: bit_order(item[0])):
            where = f"{element}.{pin}"
            row = {"slice": element, "bit": pin, "clamp": "", "cell": "", "enable": "", "register": "",
                   "before": "", "after": "", "supply": "", "result": ""}
            rows.append(row)
            try:
                found = covering(rules, element, pin)
                if len(found) != 1:
                    raise CheckError("upf", f"{where} is covered by {len(found)} isolation strategies"
                                     + (" (" + ", ".join(rule["strategy"] for rule in found) + ")" if found else ""))
                rule = found[0]
                owner = rule["owner"]
                if net is None:
                    raise CheckError("clamp", f"{where} is not connected")
                if net in netlist.ports:
                    raise CheckError("clamp", f"{where} reaches the top port {netlist.ports[net][0][0]} unclamped")

                # only load is one AND2 clamp of the owner
                clamps, others, before = [], [], []
                pending = [net]
                while pending:
                    current = pending.pop()
                    for instance, load_pin in netlist.loads.get(current, []):
                        if instance == element:
                            continue
                        base = kit_base(netlist.instances[instance]["master"]) if instance else None
                        if base and CLAMP_CELL.match(base) and instance.startswith(owner + "."):
                            clamps.append((instance, load_pin))
                        elif base and BUFFER.match(base) and not before:
                            before.append(instance)
                            pending.append(netlist.instances[instance]["pins"]["Y"][1])
                        else:
                            others.append((instance, load_pin))
                row["before"] = " ".join(before)
                for instance, load_pin in clamps:
                    enabled[rule["strategy"]].add((instance, "B" if load_pin == "A" else "A"))
                if others:
                    instance, load_pin = others[0]
                    text = f"port {load_pin}" if instance is None else \
                        f"{netlist.instances[instance]['master']} {instance} pin {load_pin}"
                    raise CheckError("clamp", f"{where} reaches {text}, which is not a clamp of {owner}"
                                     + (f" ({len(others)} such loads)" if len(others) > 1 else ""))
                if len(clamps) != 1:
                    raise CheckError("clamp", f"{where} reaches {len(clamps)} clamps of {owner}")
                clamp, data_pin = clamps[0]
                record = netlist.instances[clamp]
                row["clamp"], row["cell"] = clamp, record["master"]
                enable_pin = "B" if data_pin == "A" else "A"
                enable = record["pins"][enable_pin][1]
                if enable is None:
                    raise CheckError("clamp", f"enable of {clamp} is tied or open")
                row["enable"] = enable

                # enable from the owner's isolation register and scan_en only
                found, cone = sources(netlist, enable, liberty)
                registers = sorted(item for item in found if item != scan_enable)
                if len(registers) != 1 or scan_enable not in found:
                    names = ", ".join(sorted(item[0] if item[0] != "port" else item[1] for item in found))
                    raise CheckError("clamp", f"enable of {clamp} comes from {names}, not from one isolation "
                                              f"register of {owner} and scan_en")
                register = registers[0][0]
                group = re.search(r"g_bit\[(\d+)\]", clamp)
                expected = f"{owner}.g_group[{int(group.group(1)) // 32}].u_isolate" if group else None
                if not register.startswith(owner + ".") or (expected and register != expected):
                    raise CheckError("clamp", f"enable of {clamp} comes from {register}, not from "
                                              f"{expected or 'a register of ' + owner}")
                row["register"] = register
                register_pin = registers[0][1]
                for scan, stored, wanted in ((0, 0, 0), (0, 1, 1), (1, 0, 1), (1, 1, 1)):
                    given = {scan_enable: scan, registers[0]: stored}
                    if evaluate(netlist, enable, liberty, given) != wanted:
                        raise CheckError("clamp", f"enable of {clamp} is {1 - wanted} with scan_en {scan} and "
                                                  f"{register}.{register_pin} {stored}")

                # isolation register loaded from the slice's isolation enable
                data = netlist.instances[register]["pins"].get("D", (None, None, None))[1]
                if data is None:
                    raise CheckError("clamp", f"{register} has no D")
                behind, _ = sources(netlist, data, liberty)
                isolation_sources.setdefault(owner, set()).add(tuple(sorted(behind)))

                # the strategy's isolation signal is the gate's enable, active at its sense
                signal = rule["signal"]
                if signal not in netlist.drivers and signal not in netlist.loads:
                    raise CheckError("upf", f"isolation signal {signal} of {rule['strategy']} is no net of the "
                                            f"netlist")
                if enable != signal:
                    raise CheckError("upf", f"enable of {clamp} is net {enable}, not the isolation signal {signal} "
                                            f"of {rule['strategy']}")
                function = parse_function(liberty[kit_base(record["master"])]["functions"]["Y"])
                active = 1 if rule["sense"] == "high" else 0
                for data_value in (0, 1):
                    values = {data_pin: data_value, enable_pin: active}
                    if evaluate_function(function, values) != 0:
                        raise CheckError("upf", f"{clamp} passes {data_value} while {signal} is {active}, the "
                                                f"sense {rule['sense']} of {rule['strategy']}")
                    values[enable_pin] = 1 - active
                    if evaluate_function(function, values) != data_value:
                        raise CheckError("upf", f"{clamp} does not pass {data_value} while {signal} is "
                                                f"{1 - active}")

                # always-on supply
                if supplies:
                    nets = {pin_type: net_name for _, (direction, net_name, pin_type) in record["pins"].items()
                            if direction == "supply"}
                    power, ground = nets.get("POWER"), nets.get("GROUND")
                    if power != rule["power"] or (rule["ground"] and ground != rule["ground"]):
                        raise CheckError("clamp", f"{clamp} is on {power} and {ground}, not on {rule['power']}")
                    row["supply"] = f"{power}/{ground}"
                else:
                    row["supply"] = "not checked"

                # buffers after the clamp are the flow's repair and allowed
                output = record["pins"]["Y"][1]
                after = 0
                pending = [output]
                while pending:
                    current = pending.pop()
                    for instance, load_pin in netlist.loads.get(current, []):
                        if instance and BUFFER.match(kit_base(netlist.instances[instance]["master"]) or ""):
                            after += 1
                            pending.append(netlist.instances[instance]["pins"]["Y"][1])
                row["after"] = str(after)

                # A buffer in front of the clamp is an always-on load on the switched output, so it floats
                # while VDD_SW is off. Logically the clamp still holds, so the row is filled in first.
                if before:
                    raise CheckError("clamp", f"{where} reaches {netlist.instances[before[0]]['master']} "
                                              f"{before[0]} before its clamp {clamp}")
                row["result"] = "ok"
            except CheckError as error:
                row["result"] = str(error)
                failures.append(str(error))

    # an isolation signal enables the gates of its strategy and nothing else
    for rule in rules:
        others = [(instance, pin) for instance, pin in netlist.loads.get(rule["signal"], [])
                  if (instance, pin) not in enabled[rule["strategy"]]]
        if others:
            instance, pin = others[0]
            text = f"port {pin}" if instance is None else f"{instance} pin {pin}"
            failures.append(f"isolation signal {rule['signal']} of {rule['strategy']} also reaches {text}, which "
                            f"the strategy does not cover" + (f" ({len(others)} such loads)" if len(others) > 1
                                                              else ""))

    # one isolation signal a slice, each its own
    for owner, found in isolation_sources.items():
        if len(found) != 1:
            failures.append(f"isolation registers of {owner} are loaded from {len(found)} different cones")
    owners = {owner: next(iter(found)) for owner, found in isolation_sources.items() if len(found) == 1}
    if len(set(owners.values())) != len(owners):
        failures.append("isolation registers of " + " and ".join(sorted(owners)) + " share one isolation signal")
    return rows, failures, owners


def bit_order(pin):
    match = re.match(r"(\w+)\[(\d+)\]$", pin)
    return (match.group(1), int(match.group(2))) if match else (pin, -1)


def check(design, blocks, upf, work, timeout, skip_supply=False):
    path = Path(design)
    if not path.is_file():
        raise CheckError("input", f"no file {path}")
    if path.suffix == ".odb":
        netlist, supplies = netlist_from_database(path, work, timeout)
    elif path.suffix == ".v":
        if not skip_supply:
            raise CheckError("input", f"{path} is a Verilog netlist without supply pins; give the database, "
                                      f"or --skip-supply to leave the supply of the clamps unchecked")
        netlist, supplies = netlist_from_verilog(path, blocks)
    else:
        raise CheckError("input", f"{path} is neither an .odb nor a .v netlist")
    rules, blocks = read_upf(upf)
    liberty = read_liberty()
    rows, failures, owners = clamp_rows(netlist, rules, blocks, liberty, supplies)
    return rows, failures, owners, supplies


def write_list(rows, owners, target, design, upf, supplies):
    lines = [f"# generated by scripts/clamp_list.py from {design} and {upf}, do not edit",
             "slice,port_bit,clamp,cell,enable_net,isolation_register,buffer_before,buffers_after,supply,result"]
    for row in rows:
        fields = [row["slice"], row["bit"], row["clamp"], row["cell"], row["enable"], row["register"],
                  row["before"], row["after"], row["supply"], row["result"]]
        lines.append(",".join(f'"{field}"' if "," in field else field for field in fields))
    Path(target).parent.mkdir(parents=True, exist_ok=True)
    Path(target).write_text("\n".join(lines) + "\n")


def summary(rows, failures, owners, supplies):
    report = []
    for owner, found in sorted(owners.items()):
        names = ", ".join(item[0] if item[0] != "port" else "port " + item[1] for item in found)
        report.append(f"isolation registers of {owner} load from: {names}")
    by_slice = {}
    for row in rows:
        entry = by_slice.setdefault(row["slice"], {"outputs": 0, "ok": 0, "sized": 0, "buffered": 0,
                                                   "before": 0})
        entry["outputs"] += 1
        entry["ok"] += row["result"] == "ok"
        entry["sized"] += bool(row["cell"]) and kit_base(row["cell"]) != "AND2x2"
        entry["buffered"] += row["after"] not in ("", "0")
        entry["before"] += bool(row["before"])
    for name, entry in sorted(by_slice.items()):
        report.append(f"{name}: {entry['outputs']} outputs, {entry['ok']} clamped as the UPF asks, "
                      f"{entry['sized']} clamps sized, {entry['buffered']} clamp outputs buffered, "
                      f"{entry['before']} outputs buffered ahead of their clamp")
    if not supplies:
        report.append("supply of the clamps not checked (Verilog input)")
    kinds = {}
    for failure in failures:
        key = re.sub(r"\S*\d\S*", "#", failure)
        kinds.setdefault(key, []).append(failure)
    for key, items in sorted(kinds.items(), key=lambda item: -len(item[1])):
        report.append(f"  {len(items)} x {items[0]}")
    return report


# self-test on small netlists

SELF_TEST = [
    ("clamp_good.v", "clamp_good.upf", None, []),
    ("clamp_unclamped.v", "clamp_good.upf", "clamp", ["u_slice3.out_port[1] reaches", "u_unclamped_use"]),
    ("clamp_wrong_enable.v", "clamp_good.upf", "clamp",
     ["enable of u_clamp2.g_bit[1].u_and comes from u_clamp3.g_group[0].u_isolate"]),
    ("clamp_missing.v", "clamp_good.upf", "clamp", ["u_slice2.scan_out[0] reaches the top port scan_out[0] unclamped"]),
    ("clamp_good.v", "clamp_signal_missing.upf", "clamp",
     ["isolation signal u_clamp2/isolate of iso_slice2_group0 is no net of the netlist"]),
    ("clamp_good.v", "clamp_signal_other.upf", "clamp",
     ["isolation signal u_clamp3.pass[0] of iso_slice2_group0 also reaches u_clamp3.g_bit[0].u_and pin B"]),
    ("clamp_enable_buffered.v", "clamp_good.upf", "clamp",
     ["enable of u_clamp3.g_bit[1].u_and is net enable_buffered, not the isolation signal u_clamp3.pass[0]"]),
    ("clamp_good.v", "clamp_sense_high.upf", "clamp",
     ["u_clamp2.g_bit[0].u_and passes 1 while u_clamp2.pass[0] is 1, the sense high of iso_slice2_group0"]),
    ("clamp_good.v", "clamp_uncovered.upf", "clamp", ["u_slice3.out_port[1] is covered by 0 isolation strategies"]),
]


def self_test(work, timeout):
    misses = 0
    for case, upf, expected, words in SELF_TEST:
        name = Path(case).stem if upf == "clamp_good.upf" else Path(upf).stem
        try:
            rows, failures, owners, _ = check(CASES / case, [], CASES / upf, work / name, timeout, skip_supply=True)
            outcome, message = (None, "passed") if not failures else ("clamp", "; ".join(failures))
        except CheckError as error:
            outcome, message = error.stage, str(error)
        ok = outcome == expected and all(word in message for word in words)
        misses += not ok
        wanted = "pass" if expected is None else f"fail in {expected}"
        print(f"self-test {name}: {'ok' if ok else 'MISS'}, wanted {wanted}, got "
              f"{'pass' if outcome is None else 'fail in ' + outcome} ({message})")
    return misses == 0


def main():
    parser = argparse.ArgumentParser(description="List the isolation clamps of the top and check them "
                                                 "against the UPF.")
    parser.add_argument("--design", help="top database (.odb) or netlist (.v)")
    parser.add_argument("--block", action="append", default=[], help="netlist of a block, for a .v design")
    parser.add_argument("--upf", default=str(UPF))
    parser.add_argument("--out", help="clamp list to write (csv)")
    parser.add_argument("--work", default=str(ROOT / "build" / "dft" / "clamp"))
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--skip-supply", action="store_true", help="accept a .v design without supply pins")
    parser.add_argument("--self-test-only", action="store_true")
    parser.add_argument("--skip-self-test", action="store_true")
    args = parser.parse_args()

    work = Path(args.work)
    start = time.time()
    try:
        if not args.skip_self_test and not self_test(work / "self_test", args.timeout):
            print("CLAMP LIST FAIL: the self-test did not give the expected results")
            return 1
        if args.self_test_only:
            print(f"CLAMP LIST SELF-TEST PASS ({time.time() - start:.0f} s)")
            return 0
        if not args.design:
            parser.error("--design is needed")
        rows, failures, owners, supplies = check(args.design, args.block, args.upf, work / "run", args.timeout,
                                                 args.skip_supply)
    except CheckError as error:
        print(f"CLAMP LIST FAIL in {error.stage}: {error}")
        return 1
    if args.out:
        write_list(rows, owners, args.out, args.design, os.path.relpath(args.upf, ROOT), supplies)
    print("\n".join(summary(rows, failures, owners, supplies)))
    clamped = sum(row["result"] == "ok" for row in rows)
    print(f"clamp list: {clamped} passed, {len(rows) - clamped} failed")
    if failures:
        print(f"CLAMP LIST FAIL: {len(rows) - clamped} of {len(rows)} slice outputs not clamped as the UPF asks, "
              f"{len(failures)} failures in all")
        return 1
    print(f"CLAMP LIST PASS ({time.time() - start:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
