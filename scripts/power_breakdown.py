#!/usr/bin/env python3
"""Power of a signed-off layout by group, unit, clock gate and SRAM, written as a run record."""
import argparse
import gzip
import hashlib
import itertools
import json
import os
import re
import shlex
import sys
import textwrap
import tomllib

UNITS = [
    (r"u_walker\.", "Walker"),
    (r"u_cache\.u_inflight\.", "In-flight table"),
    (r"u_cache\.", "Context cache"),
    (r"u_stitcher\.", "Stitcher"),
    (r"u_cipher\.unit\[\d+\]\.u_aes\.key_(previous|round)\[", "Key expansion"),
    (r"u_cipher\.issue_key\[", "Key expansion"),
    (r"u_cipher\.unit\[(\d+)\]\.u_aes\.", "AES unit {0}"),
    (r"u_cipher\.", "Cipher sequencer"),
    (r"u_tag\.u_ghash\.", "GHASH"),
    (r"u_tag\.", "Tag inserter"),
    (r"u_ring\.", "Register ring"),
    (r"u_core_reset\.", "Top and other"),
]
UNIT_ORDER = ["Walker", "Context cache", "In-flight table", "Stitcher", "Cipher sequencer",
              "AES unit 0", "AES unit 1", "AES unit 2", "Key expansion", "GHASH", "Tag inserter",
              "Register ring", "Top and other"]
TOP = "Top and other"
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SCAN_PINS = {"SI", "SE"}
TOP_GROUPS = 20
WIDE_GROUP = 256


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def need(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    return path


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(need(path), "rt") as handle:
        return handle.read()


def sha256(path):
    digest = hashlib.sha256()
    with open(need(path), "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Boolean expressions of Liberty

def parse_expression(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[!()*&|+^']|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take() if peek() else fail(f"short expression {text!r}")
        if token == "!":
            inner = primary()
            node = lambda values: not inner(values)
        elif token == "(":
            node = disjunction()
            if take() != ")":
                fail(f"unbalanced expression {text!r}")
        elif token in ("0", "1"):
            node = lambda values, constant=token == "1": constant
        elif re.match(r"[A-Za-z_]\w*$", token):
            node = lambda values, name=token: values[name]
        else:
            fail(f"unparsed expression {text!r}")
        while peek() == "'":
            take()
            node = lambda values, inner=node: not inner(values)
        return node

    def conjunction():
        node = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            right = primary()
            node = lambda values, left=node, right=right: left(values) and right(values)
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|", "^"):
            operator = take()
            right = conjunction()
            if operator == "^":
                node = lambda values, left=node, right=right: left(values) != right(values)
            else:
                node = lambda values, left=node, right=right: left(values) or right(values)
        return node

    tree = disjunction()
    if position != len(tokens):
        fail(f"unparsed expression {text!r}")
    return tree, sorted(set(t for t in tokens if re.match(r"[A-Za-z_]\w*$", t)))


def probability(expression, duties):
    # Pins are taken as independent, as the timer's power analysis takes them.
    tree, names = expression
    total = 0.0
    for values in itertools.product((False, True), repeat=len(names)):
        weight = 1.0
        for name, value in zip(names, values):
            weight *= duties[name] if value else 1.0 - duties[name]
        if weight and tree(dict(zip(names, values))):
            total += weight
    return total


# Liberty

class Library:
    def __init__(self):
        self.cells = {}
        self.energy_unit = None
        self.time_unit = None
        self.voltage = None


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.sequential = False
        self.latch = False
        self.clock_pin = None
        self.clock_gate = False
        self.memory = False


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.capacitance = 0.0
        self.function = None
        self.clock = False
        self.powers = []


UNIT_SCALE = {"ff": 1e-15, "pf": 1e-12, "ps": 1e-12, "ns": 1e-9}
PARSED_GROUPS = {"library", "cell", "pin", "bus", "ff", "latch", "internal_power", "rise_power", "fall_power"}


def parse_liberty(path):
    text = re.sub(r"/\*.*?\*/", "", read_text(path), flags=re.S).replace("\\\n", " ")
    library = Library()
    stack = []
    skip = 0
    cell = pin = power = lookup = None
    for number, raw in enumerate(text.split("\n"), 1):
        line = raw.strip()
        if skip:
            skip += line.count("{") - line.count("}")
            continue
        if not line:
            continue
        opened = re.match(r"([A-Za-z_]\w*)\s*\(([^)]*)\)\s*\{(.*)$", line)
        if opened:
            kind, argument = opened.group(1), opened.group(2).strip().strip('"')
            parent = stack[-1] if stack else None
            if kind == "memory" and parent == "cell":
                cell.memory = True
            wanted = kind in PARSED_GROUPS and not (
                kind == "internal_power" and not (pin and pin.clock)) and not (
                kind in ("rise_power", "fall_power") and parent != "internal_power") and not (
                kind in ("pin", "bus") and parent != "cell")
            rest = opened.group(3)
            if not wanted:
                skip = 1 + rest.count("{") - rest.count("}")
                continue
            if rest.strip():
                fail(f"{path}:{number}: unparsed Liberty line {line[:80]!r}")
            stack.append(kind)
            if kind == "cell":
                cell = library.cells.setdefault(argument, Cell(argument))
            elif kind in ("pin", "bus"):
                pin = cell.pins.setdefault(argument, Pin(argument))
            elif kind in ("ff", "latch"):
                cell.sequential = True
                cell.latch = kind == "latch"
            elif kind == "internal_power":
                power = {"when": None, "rise": None, "fall": None}
                pin.powers.append(power)
            elif kind in ("rise_power", "fall_power"):
                lookup = {"index": None, "values": None}
                power[kind[:4]] = lookup
            continue
        if re.match(r"\}\s*;?$", line):
            if not stack:
                fail(f"{path}:{number}: unbalanced brace")
            kind = stack.pop()
            if kind == "cell":
                cell = None
            elif kind in ("pin", "bus"):
                pin = None
            continue
        simple = re.match(r"([A-Za-z_]\w*)\s*:\s*(.*?)\s*;?$", line)
        complex_ = re.match(r"([A-Za-z_]\w*)\s*\((.*)\)\s*;?$", line)
        if not (simple or complex_):
            fail(f"{path}:{number}: unparsed Liberty line {line[:80]!r}")
        context = stack[-1] if stack else None
        if simple:
            name, value = simple.group(1), simple.group(2).strip('"')
            if context == "library" and name == "time_unit":
                unit = re.match(r"1(ps|ns)$", value) or fail(f"{path}: time_unit {value}")
                library.time_unit = UNIT_SCALE[unit.group(1)]
            elif context == "library" and name == "voltage_unit" and value != "1V":
                fail(f"{path}: voltage_unit {value}")
            elif context == "library" and name == "nom_voltage":
                library.voltage = float(value)
            elif context == "cell" and name == "clock_gating_integrated_cell":
                cell.clock_gate = True
            elif context in ("ff", "latch") and name == "clocked_on":
                cell.clock_pin = value
            elif context in ("pin", "bus"):
                if name == "direction":
                    pin.direction = value
                elif name == "capacitance":
                    pin.capacitance = float(value)
                elif name == "function":
                    pin.function = value
                elif name == "clock":
                    pin.clock = value == "true"
            elif context == "internal_power" and name == "when":
                power["when"] = parse_expression(value)
        else:
            name, value = complex_.group(1), complex_.group(2)
            numbers = [float(v) for v in re.findall(r"[-+0-9.eE]+", value.replace('"', " "))] \
                if name in ("index_1", "values") else None
            if context == "library" and name == "capacitive_load_unit":
                unit = re.match(r"\s*1\s*,\s*(ff|pf)\s*$", value) or fail(f"{path}: capacitive_load_unit {value}")
                library.energy_unit = UNIT_SCALE[unit.group(1)]
            elif context in ("rise_power", "fall_power") and name == "index_1":
                lookup["index"] = numbers
            elif context in ("rise_power", "fall_power") and name == "values":
                lookup["values"] = numbers
            elif context in ("rise_power", "fall_power") and name in ("index_2", "index_3"):
                fail(f"{path}:{number}: two-dimensional power table on a clock pin")
    if stack or skip:
        fail(f"{path}: unbalanced braces at the end")
    if library.energy_unit is None or library.time_unit is None or library.voltage is None:
        fail(f"{path}: no capacitive_load_unit, time_unit or nom_voltage")
    return library


def table_value(lookup, slew):
    index, values = lookup["index"], lookup["values"]
    if values is None:
        fail("power table without values")
    if index is None or len(values) == 1:
        return values[0]
    if len(index) != len(values):
        fail("power table with a mismatched index")
    for left in range(len(index) - 1):
        if slew <= index[left + 1] or left == len(index) - 2:
            x0, x1 = index[left], index[left + 1]
            return values[left] + (values[left + 1] - values[left]) * (slew - x0) / (x1 - x0)


def pin_energy(library, pin, slew_s, duties):
    """Energy per transition of an input pin in J, weighted by each group's condition."""
    slew = slew_s / library.time_unit
    total = 0.0
    for power in pin.powers:
        energies = [table_value(power[edge], slew) for edge in ("rise", "fall") if power[edge]]
        if not energies:
            continue
        weight = probability(power["when"], duties) if power["when"] else 1.0
        total += sum(energies) / len(energies) * weight
    return total * library.energy_unit


# Netlist

def load_netlist(path):
    text = re.sub(r"/\*.*?\*/", "", read_text(path), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, flags=re.S)
    if len(modules) != 1:
        fail(f"{path}: expected one module, found {len(modules)}")
    body = modules[0][2]
    ports = {}
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        declared = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, flags=re.S)
        if declared:
            if declared.group(1) == "wire":
                continue
            names = [n.strip().lstrip("\\") for n in declared.group(5).split(",")]
            if declared.group(2):
                high, low = int(declared.group(3)), int(declared.group(4))
                bits = range(min(high, low), max(high, low) + 1)
                names = [f"{n}[{b}]" for n in names for b in bits]
            for port in names:
                ports[port] = declared.group(1)
            continue
        instance = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*)\)$", statement, flags=re.S)
        if not instance:
            fail(f"{path}: unparsed statement {statement[:100]!r}")
        cell, label, connections = instance.group(1), instance.group(2).lstrip("\\"), instance.group(3)
        pins = {}
        consumed = 0
        for match in re.finditer(r"\s*\.\s*([A-Za-z_]\w*)\s*\(\s*(\{[^{}]*\}|[^(){}]*?)\s*\)\s*(,|$)", connections):
            if match.start() != consumed:
                break
            consumed = match.end()
            value = match.group(2)
            parts = value[1:-1].split(",") if value.startswith("{") else [value]
            pins[match.group(1)] = [p.strip().lstrip("\\").strip() for p in parts if p.strip()]
        if consumed != len(connections):
            fail(f"{path}: unparsed connections of {label}")
        if label in instances:
            fail(f"{path}: instance {label} appears twice")
        instances[label] = (cell, pins)
    return ports, instances


# Sign-off results

def load_activity(path):
    activity = {}
    trailer = False
    for number, line in enumerate(read_text(path).split("\n"), 1):
        if trailer or not line.strip():
            continue
        match = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$', line)
        if match:
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            activity[name] = (float(match.group(2)), float(match.group(3)))
        elif line.startswith("foreach "):
            trailer = True
        else:
            fail(f"{path}:{number}: unparsed activity line {line[:80]!r}")
    if not activity:
        fail(f"{path}: no activity")
    return activity


def load_instance_power(path):
    rows = {}
    lines = read_text(path).split("\n")
    if lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path}: unexpected header {lines[0]!r}")
    for number, line in enumerate(lines[1:], 2):
        if not line:
            continue
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number}: unparsed line {line[:80]!r}")
        try:
            internal, switching, leakage, total = (float(v) for v in fields[2:])
        except ValueError:
            fail(f"{path}:{number}: unparsed line {line[:80]!r}")
        if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
            fail(f"{path}:{number}: parts do not add up to the total")
        rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    return rows


def load_power_script(path, power_dir):
    text = read_text(path)
    here = re.search(r'set ::so::here "([^"]*)"', text)
    libs = re.search(r"set ::so::libs \[list (.*?)\]\n", text)
    if not (here and libs):
        fail(f"{path}: no ::so::here or ::so::libs")
    paths = []
    for lib in re.findall(r'"([^"]*)"', libs.group(1)):
        # The run's own folder is emptied by the next sign-off, so its macro views are read from the copy.
        if os.path.dirname(lib) == here.group(1):
            lib = os.path.join(power_dir, os.path.basename(lib))
        paths.append(need(lib))
    return paths


def load_clock_groups(path):
    groups = {"clock": set(), "sequential": set()}
    clocks = {}
    for number, line in enumerate(read_text(path).split("\n"), 1):
        group = re.match(r"GROUP (clock|sequential) (\S+)$", line)
        clock = re.match(r"CLOCK (\S+) (\S+) (\d+)$", line)
        if group:
            groups[group.group(1)].add(group.group(2))
        elif clock:
            clocks[clock.group(1)] = (float(clock.group(2)), int(clock.group(3)))
        elif line and line != "SCRIPT FINISHED":
            fail(f"{path}:{number}: unparsed line {line[:80]!r}")
    if not clocks or not groups["clock"]:
        fail(f"{path}: no clocks or clock group")
    return groups, clocks


def load_run_log(path):
    text = read_text(path)
    window = re.search(r"window: (\d+) payload bytes, (\d+) tags, (\d+) cycles from first to last beat", text)
    figure = re.search(r"FIGURE cycles_per_block ([\d.]+)", text)
    if not (window and figure):
        fail(f"{path}: no window or cycles_per_block line")
    payload, tags, cycles = (int(v) for v in window.groups())
    return payload, tags, cycles, float(figure.group(1))


def load_plusargs(path):
    text = read_text(path)
    found = {}
    for name in ("so_from_ns", "so_to_ns"):
        match = re.search(rf"\+{name}=(\S+)", text)
        found[name] = float(match.group(1)) if match else None
    return found


# Formatting

def table(headers, rows):
    cells = [[str(c) for c in headers]] + [[str(c) for c in row] for row in rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(headers))]
    rule = " ".join("=" * w for w in widths)
    lines = [rule, " ".join(c.ljust(w) for c, w in zip(cells[0], widths)).rstrip(), rule]
    lines += [" ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip() for row in cells[1:]]
    lines.append(rule)
    return "\n".join(lines) + "\n"


def mw(value):
    return f"{value * 1e3:.3f}"


def uw(value):
    return f"{value * 1e6:.1f}"


def pct(value):
    return f"{value * 100:.1f}"


def heading(text, mark):
    return f"{text}\n{mark * len(text)}\n\n"


def short_gate(name):
    return name[:-len(".u_icg")] if name.endswith(".u_icg") else name


def register_group(name):
    base = re.sub(r"\$.*$", "", name)
    while re.search(r"\[\d+\]$", base):
        base = re.sub(r"\[\d+\]$", "", base)
    return base


def unit_of(name):
    for pattern, unit in UNITS:
        match = re.match(pattern, name)
        if match:
            return unit.format(*match.groups())
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off result folder (report.json, power/, activity/)")
    parser.add_argument("--netlist", required=True, help="final netlist without fill cells")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF, checked against the report's inputs")
    parser.add_argument("--limits", required=True, help="limits file with [power] macro_mw")
    parser.add_argument("--title", default="Power breakdown")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    signoff = options.signoff
    report = json.loads(read_text(os.path.join(signoff, "report.json")))
    figures = report.get("figures", {})
    for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns",
                "workload_energy_nj", "clock_slew_ps", "period_clk_ns"):
        if key not in figures:
            fail(f"report.json has no figure {key}")
    with open(need(options.limits), "rb") as handle:
        estimates = tomllib.load(handle).get("power", {}).get("macro_mw")
    if not estimates:
        fail(f"{options.limits}: no [power] macro_mw")

    def_hash = sha256(options.def_file)
    signed_hash = next((v for k, v in report.get("inputs", {}).items() if k.endswith("6_final.def")), None)
    if signed_hash != def_hash:
        fail(f"{options.def_file} is not the DEF that sign-off judged")

    power_dir = os.path.join(signoff, "power")
    activity_dir = os.path.join(signoff, "activity")
    lib_paths = load_power_script(os.path.join(power_dir, "power.tcl"), power_dir)
    cell_library = {}
    for lib_path in lib_paths:
        library = parse_liberty(lib_path)
        for name, cell in library.cells.items():
            cell_library.setdefault(name, (library, cell))
    power = load_instance_power(os.path.join(power_dir, "instances.tsv"))
    activity = load_activity(os.path.join(activity_dir, "activity.tcl"))
    clock_groups, clocks = load_clock_groups(os.path.join(power_dir, "clocks.log"))
    payload, tags, window_cycles, cycles_per_block = load_run_log(os.path.join(activity_dir, "run.log"))
    plusargs = load_plusargs(os.path.join(activity_dir, "run.log.cmd"))
    ports, instances = load_netlist(options.netlist)

    # Instances against the power table
    logic = {n for n, row in power.items() if not PHYSICAL.match(row[0])}
    physical = set(power) - logic
    if any(power[n][4] != 0.0 for n in physical):
        fail("a fill, decap or tap cell carries power")
    missing = logic - set(instances)
    extra = {n for n, (cell, _) in instances.items() if not PHYSICAL.match(cell)} - logic
    if missing or extra:
        fail(f"netlist and power table differ: {len(missing)} only in the table (such as {sorted(missing)[:3]}), "
             f"{len(extra)} only in the netlist (such as {sorted(extra)[:3]})")
    for name in logic:
        if instances[name][0] != power[name][0]:
            fail(f"{name} is {instances[name][0]} in the netlist and {power[name][0]} in the power table")
        if instances[name][0] not in cell_library:
            fail(f"no Liberty cell {instances[name][0]} for {name}")

    def density(key):
        if key not in activity:
            fail(f"no activity for {key}")
        return activity[key][0]

    def duty(key):
        if key not in activity:
            fail(f"no activity for {key}")
        return activity[key][1]

    # Connectivity
    drivers = {}
    loads = {}
    for port, direction in ports.items():
        if direction == "input":
            drivers[port] = ("", port)
        elif direction == "output":
            loads.setdefault(port, []).append(("", port))
        else:
            fail(f"inout port {port}")
    for name in logic:
        cell_name, pins = instances[name]
        cell = cell_library[cell_name][1]
        for pin_name, nets in pins.items():
            pin = cell.pins.get(pin_name) or fail(f"{cell_name} has no pin {pin_name}")
            for net in nets:
                if re.match(r"\d+'[bh]", net):
                    continue
                if pin.direction == "output":
                    if net in drivers:
                        fail(f"net {net} has two drivers")
                    drivers[net] = (name, pin_name)
                elif pin.direction == "input":
                    loads.setdefault(net, []).append((name, pin_name))
                else:
                    fail(f"{cell_name}/{pin_name} is {pin.direction}")

    def outputs(name):
        cell_name, pins = instances[name]
        cell = cell_library[cell_name][1]
        return [net for p, nets in pins.items() if cell.pins[p].direction == "output" for net in nets]

    def kind(name):
        cell = cell_library[instances[name][0]][1]
        if cell.memory:
            return "macro"
        if cell.clock_gate:
            return "gate"
        if cell.sequential:
            return "register"
        inputs = [p for p in cell.pins.values() if p.direction == "input"]
        outs = [p for p in cell.pins.values() if p.direction == "output"]
        if len(inputs) == 1 and len(outs) == 1 and outs[0].function:
            function = outs[0].function.replace(" ", "").strip("()")
            if function == inputs[0].name:
                return "buffer"
            if function in (f"!{inputs[0].name}", f"{inputs[0].name}'"):
                return "inverter"
        if not outs:
            fail(f"{name} ({instances[name][0]}) fits no group")
        return "logic"

    kinds = {name: kind(name) for name in logic}

    # Clock trace
    clock_tree = {}
    clocked = {}
    gate_parent = {}
    for root in clocks:
        if ports.get(root) != "input":
            fail(f"clock {root} is not an input port of the netlist")
        queue = [(root, None)]
        seen = set()
        while queue:
            net, gate = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin_name in loads.get(net, []):
                if not name:
                    continue
                cell = cell_library[instances[name][0]][1]
                role = kinds[name]
                if role == "gate" and cell.pins[pin_name].clock:
                    clock_tree[name] = (root, "gate")
                    gate_parent[name] = gate
                    queue += [(n, name) for n in outputs(name)]
                elif role in ("buffer", "inverter"):
                    clock_tree[name] = (root, role)
                    queue += [(n, gate) for n in outputs(name)]
                elif role == "register" and pin_name == cell.clock_pin:
                    clocked[name] = (root, gate)
                elif role == "macro" and cell.pins[pin_name].clock:
                    clocked[name] = (root, gate)
                else:
                    fail(f"clock {root} reaches {name}/{pin_name}, which is no clock pin, buffer or gate")
    for name in logic:
        if kinds[name] in ("register", "macro") and name not in clocked:
            fail(f"{name} has no clock from {', '.join(clocks)}")
        if kinds[name] == "gate" and name not in clock_tree:
            fail(f"clock gate {name} is on no clock")
    registers = sorted(n for n in logic if kinds[n] == "register")
    macros = sorted(n for n in logic if kinds[n] == "macro")
    gates = sorted(n for n in clock_tree if clock_tree[n][1] == "gate")

    # Units of named instances, and of the rest by the registers they feed
    anchor = {}
    for name in logic:
        if name in clock_tree and kinds[name] != "gate":
            anchor[name] = TOP
        elif "." in name:
            anchor[name] = unit_of(name) or fail(f"{name} fits no unit")
        elif kinds[name] in ("register", "macro", "gate"):
            fail(f"{name} has no hierarchical name to give its unit")
    functional = {}
    scan = {}

    def fanout(name):
        return [load for net in outputs(name) for load, _ in loads.get(net, []) if load and load not in anchor]

    for start in logic:
        if start in anchor or start in functional:
            continue
        stack = [(start, iter(fanout(start)))]
        open_names = {start}
        while stack:
            name, pending = stack[-1]
            for load in pending:
                if load in functional:
                    continue
                if load in open_names:
                    fail(f"combinational loop through {load}")
                open_names.add(load)
                stack.append((load, iter(fanout(load))))
                break
            else:
                stack.pop()
                open_names.discard(name)
                units, scan_units = set(), set()
                for net in outputs(name):
                    for load, pin_name in loads.get(net, []):
                        if not load:
                            continue
                        if load in anchor:
                            (scan_units if pin_name in SCAN_PINS else units).add(anchor[load])
                        else:
                            units |= functional[load]
                            scan_units |= scan[load]
                functional[name] = frozenset(units)
                scan[name] = frozenset(scan_units)

    sources = {}

    def source_units(start):
        stack, result, visited = [start], set(), set()
        while stack:
            name = stack.pop()
            if name in visited:
                continue
            visited.add(name)
            for pin_name, nets in instances[name][1].items():
                if cell_library[instances[name][0]][1].pins[pin_name].direction != "input":
                    continue
                for net in nets:
                    driver = drivers.get(net, ("", ""))[0]
                    if driver in anchor:
                        result.add(anchor[driver])
                    elif driver:
                        stack.append(driver)
        return frozenset(result)

    unit = dict(anchor)
    glue = set()
    for name in functional:
        reached = functional[name] or scan[name]
        if not reached:
            reached = sources.setdefault(name, source_units(name))
        if len(reached) == 1:
            unit[name] = next(iter(reached))
        else:
            unit[name] = TOP
            glue.add(name)

    # Groups
    def group_of(name):
        role = kinds[name]
        if name in clock_tree:
            return "Clock gates" if role == "gate" else "Clock buffers and inverters"
        if role == "gate":
            fail(f"clock gate {name} is off the clock tree")
        return "Sequential" if role == "register" else "Combinational"

    slew = figures["clock_slew_ps"] * 1e-12
    macro_clock = {}
    macro_energy = {}
    for name in macros:
        library, cell = cell_library[instances[name][0]]
        clock_pins = [p for p in cell.pins.values() if p.clock]
        if len(clock_pins) != 1:
            fail(f"{instances[name][0]} has {len(clock_pins)} clock pins")
        pin = clock_pins[0]
        energy = pin_energy(library, pin, slew, {})
        macro_energy[instances[name][0]] = energy
        macro_clock[name] = energy * density(f"{name}.{pin.name}")
        if macro_clock[name] > power[name][1] * (1 + 1e-6):
            fail(f"{name}: clock pin power is more than the internal power")

    estimate = {}
    for name in macros:
        cell_name = instances[name][0]
        if cell_name not in estimates:
            fail(f"no macro estimate for {cell_name}")
        estimate[name] = estimates[cell_name] * 1e-3

    sums = {}

    def add(key, name):
        entry = sums.setdefault(key, [0.0, 0.0, 0.0, 0.0, 0])
        for i in range(4):
            entry[i] += power[name][i + 1]
        entry[4] += 1

    for name in logic:
        if kinds[name] != "macro":
            add(group_of(name), name)
    macro_internal = sum(power[n][1] for n in macros)
    clock_part = sum(macro_clock.values())
    macro_rows = {
        "Macro clock pins": [clock_part, 0.0, 0.0, clock_part, len(macros)],
        "Macro other pins and leakage": [macro_internal - clock_part, sum(power[n][2] for n in macros),
                                         sum(power[n][3] for n in macros), 0.0, len(macros)],
        "Macro estimates": [0.0, 0.0, 0.0, sum(estimate.values()), len(macros)],
    }
    macro_rows["Macro other pins and leakage"][3] = sum(macro_rows["Macro other pins and leakage"][:3])
    sums.update(macro_rows)
    group_order = ["Clock buffers and inverters", "Clock gates", "Sequential", "Combinational",
                   "Macro clock pins", "Macro other pins and leakage", "Macro estimates"]
    total = sum(sums[g][3] for g in group_order)
    liberty_total = sum(row[4] for row in power.values())
    report_total = figures["power_mw"] * 1e-3

    # Sign-off's own clock group and register counts
    if not clock_groups["clock"] <= set(power):
        fail("clocks.log names an instance that the power table lacks")
    ours_clock = set(clock_tree)
    clock_match = ours_clock == clock_groups["clock"]
    clock_counts = {root: sum(1 for n in clocked if clocked[n][0] == root) for root in clocks}
    count_match = all(clock_counts[root] == clocks[root][1] for root in clocks)

    # Clock pins of registers
    register_clock_power = {}
    idle_ratios = []
    for name in registers:
        library, cell = cell_library[instances[name][0]]
        pin = cell.pins[cell.clock_pin]
        names = set()
        for power_group in pin.powers:
            if power_group["when"]:
                names.update(power_group["when"][1])
        if not pin.powers:
            fail(f"{instances[name][0]} has no internal power on its clock pin")
        duties = {n: duty(f"{name}.{n}") for n in names}
        toggles = density(f"{name}.{cell.clock_pin}")
        internal = pin_energy(library, pin, slew, duties) * toggles
        load = 0.5 * pin.capacitance * library.energy_unit * library.voltage ** 2 * toggles
        register_clock_power[name] = (internal, load)
        others = [p for p, info in cell.pins.items() if p != cell.clock_pin and info.direction in ("input", "output")
                  and p != "SE"]
        if power[name][1] > 0 and all(density(f"{name}.{p}") == 0 for p in others):
            idle_ratios.append(internal / power[name][1])

    # A register whose other pins never toggle spends its whole internal power at the clock pin, which
    # checks the clock pin model against the timer's own figure.
    if not idle_ratios:
        fail("no idle register to check the clock pin model against")
    idle_mean = sum(idle_ratios) / len(idle_ratios)
    if abs(idle_mean - 1.0) > 0.05:
        fail(f"clock pin model is {idle_mean:.3f} times sign-off's internal power on idle registers")

    root_density = {root: density(root) for root in clocks}
    if "clk" not in root_density:
        fail("no clock named clk")
    cycle_time = 2.0 / root_density["clk"]

    # Units
    unit_rows = {}
    for name in logic:
        row = unit_rows.setdefault(unit[name], {"cells": 0, "registers": 0, "logic": 0.0, "macro": 0.0,
                                                "estimate": 0.0, "macros": 0})
        if kinds[name] == "macro":
            row["macro"] += power[name][4]
            row["estimate"] += estimate[name]
            row["macros"] += 1
        else:
            row["cells"] += 1
            row["logic"] += power[name][4]
            row["registers"] += kinds[name] == "register"
    for name in unit_rows:
        if name not in UNIT_ORDER:
            fail(f"unit {name} has no place in the table")
    glue_power = sum(power[n][4] for n in glue)
    glue_sets = {}
    for name in glue:
        key = " and ".join(sorted(functional[name] or scan[name] or sources.get(name) or ["ports alone"]))
        glue_sets[key] = glue_sets.get(key, 0.0) + power[name][4]
    glue_top = sorted(glue_sets.items(), key=lambda item: -item[1])[:3]
    tree_power = sum(power[n][4] for n in clock_tree if kinds[n] != "gate")

    # What drives each chip enable
    def cone_sources(net):
        found, stack, seen = set(), [net], set()
        while stack:
            current = stack.pop()
            if current in seen or re.match(r"\d+'[bh]", current):
                continue
            seen.add(current)
            driver, pin_name = drivers.get(current) or fail(f"net {current} has no driver")
            if not driver:
                found.add(("port", pin_name))
            elif driver in anchor:
                found.add((kinds[driver], driver))
            else:
                stack += [n for p, nets in instances[driver][1].items()
                          if cell_library[instances[driver][0]][1].pins[p].direction == "input" for n in nets]
        return found

    enable_ports = set()
    for name in macros:
        nets = instances[name][1].get("ce_in") or fail(f"{name} has no ce_in")
        enable_ports |= {n for k, n in cone_sources(nets[0]) if k == "port"}

    # Energy window
    blocks = payload / 16 + tags
    window_s = window_cycles * cycle_time
    per_block = window_s / blocks

    # Write
    out = []
    w = out.append

    def say(text):
        out.append(textwrap.fill(text, 100, break_on_hyphens=False, break_long_words=False) + "\n\n")

    w(f"{options.title}\n{'=' * len(options.title)}\n\n")
    say("This record is generated by ``scripts/power_breakdown.py``, and a later layout's sign-off results "
        "can be run through it for comparison. This one was written by::")
    arguments = sys.argv[1:]
    command = [sys.argv[0]]
    while arguments:
        if arguments[0].startswith("--") and len(arguments) > 1:
            command.append(f"{arguments[0]} {shlex.quote(arguments[1])}")
            arguments = arguments[2:]
        else:
            command.append(shlex.quote(arguments.pop(0)))
    w("    " + " \\\n      ".join(command) + "\n\n")
    w(table(["Input", "Path"], [
        ["Sign-off results", signoff],
        ["Netlist", options.netlist],
        ["Layout (SHA-256 as in report.json)", f"{options.def_file} ({def_hash[:12]})"],
        ["Macro estimates", options.limits],
    ]))
    w("\n")
    say(f"Power is sign-off's, at the typical corner in mode func with the activity of the workload "
        f"simulation ({figures['power_mw']:.2f} mW). Every table is built from the power of each instance "
        "(``power/instances.tsv``), the toggle density and time-high share of each pin "
        "(``activity/activity.tcl``) and the Liberty views that sign-off's power script read. The SRAMs "
        "have abstract views, so every macro figure is an estimate.")
    macro_total = sum(sums[g][3] for g in group_order[4:])
    cell_total = sum(sums[g][3] for g in group_order[:4])
    ranked_units = sorted(unit_rows.items(), key=lambda item: -(item[1]["logic"] + item[1]["macro"] + item[1]["estimate"]))
    first_name, first = ranked_units[0]
    ranked_logic = sorted(((r["logic"], n) for n, r in unit_rows.items() if n != TOP), reverse=True)
    say(f"The SRAM macros take {pct(macro_total / total)}% of the total. Their clock pins alone take "
        f"{mw(clock_part)} mW ({pct(clock_part / total)}%), because the fakeram views charge a fixed energy "
        f"on every clock edge whatever the chip enable does, and the specification's estimates add "
        f"{mw(sums[group_order[6]][3])} mW. The standard cells take {mw(cell_total)} mW, of which "
        f"{mw(sums['Combinational'][3])} mW is combinational logic. {first_name} is the largest unit at "
        f"{mw(first['logic'] + first['macro'] + first['estimate'])} mW, of which "
        f"{mw(first['macro'] + first['estimate'])} mW is in its macros. Of the logic alone, "
        + ", ".join(f"{n} ({mw(v)} mW)" for v, n in ranked_logic[:3])
        + f" and {ranked_logic[3][1]} ({mw(ranked_logic[3][0])} mW) take the most.")

    w(heading("Power by group", "-"))
    rows = []
    for group in group_order:
        entry = sums[group]
        rows.append([group, entry[4], mw(entry[0]), mw(entry[1]), mw(entry[2]), mw(entry[3]), pct(entry[3] / total)])
    rows.append(["Total", sum(sums[g][4] for g in group_order[:4]) + len(macros),
                 mw(sum(sums[g][0] for g in group_order)), mw(sum(sums[g][1] for g in group_order)),
                 mw(sum(sums[g][2] for g in group_order)), mw(total), "100.0"])
    w(table(["Group", "Instances", "Internal, mW", "Switching, mW", "Leakage, mW", "Total, mW", "Share, %"], rows))
    w("\n")
    latches = sum(1 for n in registers if cell_library[instances[n][0]][1].latch)
    macro_energies = sorted(set(macro_energy.values()))
    say("Leakage is counted inside each group, and its column shows how much of each group it is. The clock "
        "tree is every buffer and inverter that the trace from the clock ports passes, and every clock gate. "
        f"The sequential group is {len(registers) - latches} flip-flops"
        + (f" and {latches} latches. " if latches else ", and the netlist has no latches outside the clock gates. ")
        + f"The {len(physical)} fill, decap and tap cells carry no power in sign-off's table. A macro's clock "
        "pin power is the clock pin's internal energy in its Liberty view (rise and fall averaged, "
        + " or ".join(f"{e * 1e12:.3f} pJ" for e in macro_energies)
        + " an edge) times the toggle density at the pin, and the rest of its Liberty power is its other pins "
        "and its leakage.")
    say(f"Check: the rows add up to {mw(total)} mW against sign-off's {figures['power_mw']:.3f} mW "
        f"(difference {(total - report_total) * 1e3:+.4f} mW). The instance table alone sums to "
        f"{mw(liberty_total)} mW and the estimates to {mw(sum(estimate.values()))} mW.")
    reconcile = [
        ["power_mw", figures["power_mw"], total * 1e3],
        ["internal_power_mw", figures["internal_power_mw"], sum(power[n][1] for n in logic) * 1e3],
        ["switching_power_mw", figures["switching_power_mw"], sum(power[n][2] for n in logic) * 1e3],
        ["leakage_power_mw", figures["leakage_power_mw"], sum(power[n][3] for n in logic) * 1e3],
        ["clock_power_mw", figures["clock_power_mw"], (sums[group_order[0]][3] + sums[group_order[1]][3]) * 1e3],
        ["sequential_power_mw", figures["sequential_power_mw"], sums["Sequential"][3] * 1e3],
        ["combinational_power_mw", figures["combinational_power_mw"], sums["Combinational"][3] * 1e3],
        ["macro_power_mw", figures["macro_power_mw"], macro_total * 1e3],
    ]
    w(table(["report.json figure", "Sign-off, mW", "This breakdown, mW", "Difference, mW"],
            [[k, f"{a:.4f}", f"{b:.4f}", f"{round(b - a, 4) + 0.0:+.4f}"] for k, a, b in reconcile]))
    w("\n")
    say("Sign-off's internal, switching and leakage figures cover the instances alone, without the macro "
        f"estimates. Its clock group lists {len(clock_groups['clock'])} instances (``power/clocks.log``), "
        + ("the same set as the clock trace here. " if clock_match else
           f"and the clock trace here finds {len(ours_clock)}, of which "
           f"{len(ours_clock & clock_groups['clock'])} are in both. ")
        + "The trace reaches " + " and ".join(f"{clock_counts[r]} registers and macros on {r}" for r in clocks)
        + (", as many as sign-off's timer counts." if count_match else
           ", where sign-off's timer counts " + " and ".join(f"{clocks[r][1]}" for r in clocks) + "."))

    w(heading("Power by unit", "-"))
    say("Registers, clock gates and macros belong to the unit in their instance name. A cell that synthesis "
        "left without a hierarchical name goes to the unit whose registers, gates or macros it feeds, through "
        "other such cells, and scan inputs count only where nothing else is fed. A cell that reaches only "
        "output ports goes to the unit that drives it. The key expansion is the round-key registers of the AES "
        "units and the issue key register, with the key S-boxes and XORs in front of them. The clock buffers "
        f"({mw(tree_power)} mW) are under top and other, and so are the {len(glue)} cells that feed more than "
        f"one unit ({mw(glue_power)} mW)."
        + (" Most of those lie between " + ", ".join(f"{k} ({mw(v)} mW)" for k, v in glue_top[:-1])
           + (" and " if len(glue_top) > 1 else "") + f"{glue_top[-1][0]} ({mw(glue_top[-1][1])} mW)."
           if glue_top else ""))
    rows = []
    for name in UNIT_ORDER:
        if name not in unit_rows:
            continue
        row = unit_rows[name]
        whole = row["logic"] + row["macro"] + row["estimate"]
        rows.append([name, row["cells"], row["registers"], mw(row["logic"]), row["macros"] or "",
                     mw(row["macro"]) if row["macros"] else "", mw(row["estimate"]) if row["macros"] else "",
                     mw(whole), pct(whole / total), f"{whole * per_block * 1e12:.1f}"])
    rows.append(["Total", sum(r["cells"] for r in unit_rows.values()), len(registers),
                 mw(sum(r["logic"] for r in unit_rows.values())), len(macros),
                 mw(sum(r["macro"] for r in unit_rows.values())), mw(sum(estimate.values())),
                 mw(total), "100.0", f"{total * per_block * 1e12:.1f}"])
    w(table(["Unit", "Cells", "Registers", "Logic, mW", "Macros", "Macro Liberty, mW", "Macro estimate, mW",
             "Total, mW", "Share, %", "pJ per block"], rows))
    w("\n")

    w(heading("Clock gating as built", "-"))
    gated = [n for n in registers if clocked[n][1]]
    ungated = [n for n in registers if not clocked[n][1]]
    nested = [g for g in gates if gate_parent[g]]
    rtl_gates = [g for g in gates if re.search(r"\.u_cg_\w+\.u_icg$", g)]
    all_pins = sum(sum(v) for v in register_clock_power.values())
    say(f"The netlist has {len(gates)} clock gates, "
        + ("all of them instantiated in the RTL (``txg_clock_gate``). " if len(rtl_gates) == len(gates) else
           f"{len(rtl_gates)} of them instantiated in the RTL (``txg_clock_gate``) and "
           f"{len(gates) - len(rtl_gates)} added by synthesis. ")
        + f"{len(gated)} of the {len(registers)} registers are behind one and {len(ungated)} are clocked on "
        "every cycle. " + (f"{len(nested)} gates hang behind another gate. " if nested else
                           "No gate hangs behind another. ")
        + "A gate's pulses are the toggle density at its GCLK pin over that of its clock port, that is the "
          "share of cycles in which it passes a clock pulse. The registers' clock pins are the Liberty energy "
          "of each flop's clock pin, weighted by the state of its other pins as the timer weights it, and "
          "the pin's own capacitance. The wire and the buffers that drive it are left out.")
    say(f"The clock pin model was checked on the {len(idle_ratios)} registers whose data and output never "
        "toggle, where the timer puts all internal power at the clock pin. It gives "
        f"{min(idle_ratios):.3f} to {max(idle_ratios):.3f} times sign-off's figure, {idle_mean:.3f} on average, "
        f"because it reads every table at {figures['clock_slew_ps']:.1f} ps, sign-off's clock slew figure "
        "(``clock_slew_ps``), and not at each pin's own slew.")
    rows = []
    for name in UNIT_ORDER:
        members = [r for r in registers if unit[r] == name]
        if not members:
            continue
        gated_members = [r for r in members if clocked[r][1]]
        rows.append([name, len(members), len(gated_members), len(members) - len(gated_members),
                     uw(sum(sum(register_clock_power[r]) for r in gated_members)),
                     uw(sum(sum(register_clock_power[r]) for r in members if not clocked[r][1]))])
    rows.append(["Total", len(registers), len(gated), len(ungated),
                 uw(sum(sum(register_clock_power[r]) for r in gated)),
                 uw(sum(sum(register_clock_power[r]) for r in ungated))])
    w(table(["Unit", "Registers", "Gated", "Ungated", "Gated clock pins, uW", "Ungated clock pins, uW"], rows))
    w("\n")
    rows = []
    for gate in gates:
        root = clock_tree[gate][0]
        members = [r for r in registers if clocked[r][1] == gate]
        gclk = [p for p in instances[gate][1] if cell_library[instances[gate][0]][1].pins[p].direction == "output"]
        pulses = density(f"{gate}.{gclk[0]}") / root_density[root]
        rows.append([short_gate(gate), root, len(members), pct(pulses), uw(power[gate][4]),
                     uw(sum(sum(register_clock_power[r]) for r in members))])
    w(table(["Clock gate", "Clock", "Registers", "Pulses, % of cycles", "Gate, uW", "Clock pins, uW"], rows))
    w("\n")

    groups = {}
    for name in registers:
        groups.setdefault(register_group(name), []).append(name)
    pins_of = {g: sum(sum(register_clock_power[r]) for r in members) for g, members in groups.items()}
    by_cost = sorted(groups, key=lambda g: (-pins_of[g], g))
    chosen = set(by_cost[:TOP_GROUPS]) | {g for g, members in groups.items() if len(members) >= WIDE_GROUP}
    rows = []
    for name in sorted(chosen, key=lambda g: (-pins_of[g], g)):
        members = groups[name]
        member_gates = {clocked[r][1] for r in members}
        cycles_density = root_density[clocked[members[0]][0]]
        output_pin = next(p for p, pin in cell_library[instances[members[0]][0]][1].pins.items()
                          if pin.direction == "output")
        q_rate = sum(density(f"{r}.{output_pin}") for r in members) / len(members) / (cycles_density / 2)
        if member_gates == {None}:
            gate_text, loads_text = "none", f">= {pct(q_rate)}"
        else:
            clock_share = sum(density(f"{r}.{cell_library[instances[r][0]][1].clock_pin}")
                              for r in members) / len(members) / cycles_density
            gate_text = ", ".join(sorted(short_gate(g).split(".")[-1] if g else "none" for g in member_gates))
            loads_text = pct(clock_share)
        rows.append([name, len(members), gate_text, loads_text, pct(q_rate), uw(pins_of[name]),
                     uw(sum(power[r][4] for r in members))])
    say(f"The registers fall into {len(groups)} groups by name. The table holds the {TOP_GROUPS} groups whose "
        f"clock pins cost most and every group of {WIDE_GROUP} bits or more. For a gated group the loads are "
        "the cycles in which its clock pulses. For an ungated group the share of cycles in which any bit "
        "changes can't be had from toggle densities, so the Q toggle rate per bit and cycle stands in as a "
        "lower bound (marked >=). The last column is the registers' whole power in sign-off's table, which "
        "holds the clock pins' internal part but not their load.")
    w(table(["Register group", "Bits", "Gate", "Loads, % of cycles", "Q toggles per bit, % of cycles",
             "Clock pins, uW", "Registers, uW"], rows))
    w("\n")
    ungated_groups = {g: m for g, m in groups.items() if all(not clocked[r][1] for r in m)}
    if ungated_groups:
        widest = max(ungated_groups, key=lambda g: (len(ungated_groups[g]), pins_of[g]))
        rest = [g for g in ungated_groups if g != widest]
        rest_bits = sum(len(ungated_groups[g]) for g in rest)
        say(f"The widest ungated group, ``{widest}`` ({len(ungated_groups[widest])} bits), costs "
            f"{uw(pins_of[widest])} uW at its clock pins. The other {rest_bits} ungated registers fall into "
            f"{len(rest)} groups of at most {max((len(ungated_groups[g]) for g in rest), default=0)} bits, "
            f"which cost {uw(sum(pins_of[g] for g in rest))} uW together.")

    w(heading("SRAM macros", "-"))
    macro_roots = {clocked[n][0] for n in macros}
    same_clock_gates = [g for g in gates if clock_tree[g][0] in macro_roots]
    gate_cost = sum(power[g][4] for g in same_clock_gates) / len(same_clock_gates)
    rows = []
    saving_total = 0.0
    for name in macros:
        ce = duty(f"{name}.ce_in")
        saving = macro_clock[name] * (1.0 - ce)
        saving_total += saving
        rows.append([name, instances[name][0], unit[name], pct(ce), mw(macro_clock[name]),
                     mw(power[name][4] - macro_clock[name]), mw(estimate[name]), mw(saving)])
    rows.append(["Total", "", "", "", mw(clock_part), mw(sum(power[n][4] for n in macros) - clock_part),
                 mw(sum(estimate.values())), mw(saving_total)])
    w(table(["Macro", "Cell", "Unit", "ce_in high, % of cycles", "Clock pin, mW", "Other Liberty, mW",
             "Estimate, mW", "Saved by gating clk with ce_in, mW"], rows))
    w("\n")
    say("The simulation has no cell delays, so a signal that only registers drive changes at clock edges and "
        "holds for whole cycles. "
        + ("Every ce_in is driven from registers and macros alone, so its time-high share is the share of "
           "cycles in which the macro is enabled at the edge. " if not enable_ports else
           f"Some ce_in pins are also driven from the ports {', '.join(sorted(enable_ports))}, so their "
           "time-high share is only close to the share of enabled cycles. ")
        + "The fakeram views charge the same energy on every clk edge whatever ce_in is. The saving assumes "
          "that a clock gate passes clk only in cycles with ce_in high and that the view holds for a gated "
          f"clock. Each such gate would cost about {uw(gate_cost)} uW, the mean of the design's "
          f"{len(same_clock_gates)} gates on the same clock. A real SRAM draws far less on an edge without "
          "an access, so the saving is a figure of the model, not of silicon.")

    w(heading("Energy per block", "-"))
    unwindowed = plusargs["so_from_ns"] is None and plusargs["so_to_ns"] is None
    window_text = "the whole simulation" if unwindowed else \
        f"{plusargs['so_from_ns']} to {plusargs['so_to_ns']} ns of the simulation"
    w(table(["Quantity", "Value"], [
        ["Payload in the window", f"{payload} bytes, {tags} tags"],
        ["Blocks (payload / 16 + tags)", f"{blocks:.0f}"],
        ["Window, first to last beat", f"{window_cycles} cycles"],
        ["Cycles per block (bench)", f"{cycles_per_block:.3f}"],
        ["Simulated clock period", f"{cycle_time * 1e12:.1f} ps"],
        ["Window time", f"{window_s * 1e9:.1f} ns"],
        ["Sign-off's power window", f"{window_text}, {figures['workload_ns']:.1f} ns"],
        ["Energy per block, window", f"{total * per_block * 1e12:.1f} pJ"],
        ["Energy per block, whole run", f"{figures['workload_energy_nj'] * 1e3 / blocks:.1f} pJ"],
    ]))
    w("\n")
    say(f"Sign-off's power is the mean over {window_text} ({figures['workload_ns']:.1f} ns), "
        + ("which holds reset, the warm-up fills and the drain as well, since the activity was counted "
           "without a window. " if unwindowed else "")
        + f"We multiply that mean by the window's {window_s * 1e9:.1f} ns and divide by the {blocks:.0f} "
          "blocks, as if the mean held inside the window. "
        + (f"The whole run's {figures['workload_energy_nj']:.1f} nJ over the same blocks is an upper bound. "
           if unwindowed else "")
        + f"The bench ran the clock at {cycle_time * 1e12:.1f} ps, where sign-off's period is "
          f"{figures['period_clk_ns'] * 1e3:.1f} ps. The activity and so the power are per simulated second, so "
          "the window is timed at the simulated period, and energy per cycle does not depend on it.")
    rows = [[g, f"{sums[g][3] * per_block * 1e12:.1f}"] for g in group_order]
    rows.append(["Total", f"{total * per_block * 1e12:.1f}"])
    w(table(["Group", "pJ per block"], rows))
    w("\n")

    w(heading("Not covered", "-"))
    say("Glitch power is left out, because the activity comes from a simulation without cell delays. The "
        "macro figures rest on abstract views and the specification's full-activity estimates. The clock "
        "pin energies are read at one slew, as said above, and the clock wire beyond the pin is not split "
        "by register group.")

    with open(options.output, "w") as handle:
        handle.write("".join(out).rstrip("\n") + "\n")

if __name__ == "__main__":
    main()
