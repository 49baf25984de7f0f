#!/usr/bin/env python3
"""Map a derived netlist edit (scripts/netlist_patch.py --data) onto the spare cells of the base layout,
as metal edit calls that change only wires.

A spare input that stays on its island's tie net is a constant 0, so a spare can also stand for a
smaller function (an AO22 with B1 and B2 tied is an AND2). A gate that no single spare makes is
split into two spares, else by Shannon expansion on one input into a multiplexer of two parts.
"""

import argparse
import glob
import itertools
import json
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_patch import Netlist, read_liberty, read_net_layers  # noqa: E402

SPARE = re.compile(r"^spare_(\d+)_(\w+)$")
VARIABLES = 6
TABLE_BITS = 1 << VARIABLES
MASK = (1 << TABLE_BITS) - 1
PATTERNS = [sum(1 << row for row in range(TABLE_BITS) if row >> index & 1) for index in range(VARIABLES)]
TIE = ("tie",)


def compile_function(text):
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: "v[%r]" % match.group(1), text)
    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "MASK", expression)
    return eval("lambda v: (%s) & MASK" % expression, {"MASK": MASK})


def tcl(word):
    return word if re.match(r"^[\w.]+$", word) else "{%s}" % word


# Layout: component origins, port positions and macro pin offsets

def read_def(path):
    components = {}
    ports = {}
    section = None
    port = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("PINS"):
                section = "pins"
            elif line.startswith("END "):
                section = None
            elif section == "components":
                match = re.match(r"^\s*- (\S+) (\S+) .*(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    components[name] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
            elif section == "pins":
                match = re.match(r"^\s*- (\S+)", line)
                if match:
                    port = match.group(1).replace("\\", "")
                match = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match and port and port not in ports:
                    ports[port] = (int(match.group(1)), int(match.group(2)))
    return components, ports


def read_lef(paths, units=1000):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"size": (0, 0), "pins": {}}
                    macros[words[1]] = macro
                elif words[0] == "SIZE" and macro is not None:
                    macro["size"] = (float(words[1]) * units, float(words[3]) * units)
                elif words[0] == "PIN" and macro is not None:
                    pin = words[1]
                elif words[0] == "RECT" and pin and pin not in macro["pins"]:
                    x1, y1, x2, y2 = (float(value) * units for value in words[1:5])
                    macro["pins"][pin] = ((x1 + x2) / 2, (y1 + y2) / 2)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return macros


class Layout:
    def __init__(self, def_path, lef_paths):
        self.components, self.ports = read_def(def_path)
        self.macros = read_lef(lef_paths)

    def position(self, inst, pin=None):
        if inst == "port":
            return self.ports.get(pin)
        if inst not in self.components:
            raise SystemExit("spare_map: %s is not in the base layout" % inst)
        master, x, y, orient = self.components[inst]
        macro = self.macros.get(master)
        if macro is None or pin not in macro["pins"]:
            return (x, y)
        width, height = macro["size"]
        px, py = macro["pins"][pin]
        if orient in ("S", "FN"):
            px = width - px
        if orient in ("S", "FS"):
            py = height - py
        return (x + px, y + py)


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# Decomposition onto spare kinds

class Kinds:
    def __init__(self, spares, liberty):
        self.kinds = {}
        for name, (island, kind, master) in sorted(spares.items()):
            if kind in self.kinds:
                continue
            pins = liberty[master]
            inputs = [pin for pin, entry in pins.items() if entry[0] == "input"]
            outputs = [pin for pin, entry in pins.items() if entry[0] == "output" and entry[2]]
            if len(outputs) != 1:
                raise SystemExit("spare_map: spare kind %s (%s) has not exactly one output" % (kind, master))
            self.kinds[kind] = {"master": master, "inputs": inputs, "output": outputs[0],
                                "function": compile_function(pins[outputs[0]][2])}
        self.order = sorted(self.kinds, key=lambda kind: (len(self.kinds[kind]["inputs"]), kind))

    def evaluate(self, kind, tables):
        entry = self.kinds[kind]
        return entry["function"](dict(zip(entry["inputs"], tables)))


class Decomposer:
    """Gates of one cone cell output as a list of (kind, inputs), each input ("var", i), TIE or
    ("gate", k) for an earlier gate of the list; the last gate drives the output."""

    def __init__(self, kinds, available):
        self.kinds = kinds
        self.available = available

    def usable(self, reserved):
        return [kind for kind in self.kinds.order if self.available[kind] - reserved.get(kind, 0) > 0]

    def find(self, target, options, reserved, needed=None):
        """First spare kind and wiring, from options (label, table), that gives target."""
        for kind in self.usable(reserved):
            width = len(self.kinds.kinds[kind]["inputs"])
            for choice in itertools.product(options, repeat=width):
                if needed is not None and needed not in [label for label, _ in choice]:
                    continue
                if self.kinds.evaluate(kind, [table for _, table in choice]) == target:
                    return kind, [label for label, _ in choice]
        return None

    def single(self, target, variables, reserved):
        options = [(("var", index), PATTERNS[index]) for index in variables] + [(TIE, 0)]
        found = self.find(target, options, reserved)
        return [found] if found else None

    def double(self, target, variables, reserved):
        options = [(("var", index), PATTERNS[index]) for index in variables] + [(TIE, 0)]
        inner = {}
        for kind in self.usable(reserved):
            width = len(self.kinds.kinds[kind]["inputs"])
            for choice in itertools.product(options, repeat=width):
                table = self.kinds.evaluate(kind, [table for _, table in choice])
                if table not in (0, MASK) and table not in inner:
                    inner[table] = (kind, [label for label, _ in choice])
        for table, (inner_kind, inner_choice) in inner.items():
            found = self.find(target, [(("gate", 0), table)] + options, count(reserved, [(inner_kind, None)]),
                              needed=("gate", 0))
            if found:
                return [(inner_kind, inner_choice), found]
        return None

    def decompose(self, target, variables, reserved):
        variables = [index for index in variables if cofactor(target, index, 0) != cofactor(target, index, 1)]
        if not variables:
            raise SystemExit("spare_map: constant cone output")
        for method in (self.single, self.double):
            gates = method(target, variables, reserved)
            if gates:
                return gates

        # Shannon expansion on the first input, x ? f1 : f0, as one spare of x, the parts and, where the
        # wiring needs it, an inverter of x. A constant part leaves an AND or OR with x.
        pivot = variables[0]
        rest = [index for index in variables if index != pivot]
        gates = []
        parts = []
        for value in (1, 0):
            part = cofactor(target, pivot, value)
            if part in (0, MASK):
                parts.append(part)
                continue
            sub = self.decompose(part, rest, count(reserved, gates))
            offset = len(gates)
            gates += [(kind, [("gate", item[1] + offset) if item[0] == "gate" else item for item in inputs])
                      for kind, inputs in sub]
            parts.append(("gate", len(gates) - 1))
        x, inverse = PATTERNS[0], ~PATTERNS[0] & MASK
        high = PATTERNS[1] if isinstance(parts[0], tuple) else parts[0]
        low = PATTERNS[2] if isinstance(parts[1], tuple) else parts[1]
        options = [("x", x), ("tie", 0)]
        options += [("high", high)] if isinstance(parts[0], tuple) else []
        options += [("low", low)] if isinstance(parts[1], tuple) else []
        wanted = (x & high) | (inverse & low)
        labels = {"x": ("var", pivot), "tie": TIE, "high": parts[0], "low": parts[1]}
        mux = self.find(wanted, options, count(reserved, gates))
        if not mux:
            inverter = self.single(~PATTERNS[pivot] & MASK, [pivot], count(reserved, gates))
            if not inverter:
                raise SystemExit("spare_map: no free spare for an inverter")
            gates += inverter
            labels["inverse"] = ("gate", len(gates) - 1)
            mux = self.find(wanted, options + [("inverse", inverse)], count(reserved, gates))
        if not mux:
            raise SystemExit("spare_map: no free spare for a multiplexer")
        gates.append((mux[0], [labels[label] for label in mux[1]]))
        return gates


def cofactor(table, index, value):
    result = 0
    for row in range(TABLE_BITS):
        source = row | (1 << index) if value else row & ~(1 << index)
        if table >> source & 1:
            result |= 1 << row
    return result


def count(reserved, gates):
    result = dict(reserved)
    for kind, _ in gates:
        result[kind] = result.get(kind, 0) + 1
    return result


def decompose_cell(decomposer, liberty, cell, inputs, outputs, reserved):
    """Spares for each output pin of a cone cell. inputs maps each input pin to a signal key or to a
    constant 0 or 1; pins on one signal share a variable."""
    keys = []
    for pin in sorted(inputs):
        if inputs[pin] not in (0, 1) and inputs[pin] not in keys:
            keys.append(inputs[pin])
    if len(keys) > VARIABLES:
        raise SystemExit("spare_map: %s has more than %d inputs" % (cell, VARIABLES))
    values = {pin: (MASK if key == 1 else 0) if key in (0, 1) else PATTERNS[keys.index(key)]
              for pin, key in inputs.items()}
    parts = []
    for pin in sorted(outputs):
        target = compile_function(liberty[cell][pin][2])(values)
        sub = decomposer.decompose(target, list(range(len(keys))), reserved)
        reserved = count(reserved, sub)
        parts.append((pin, sub))
    return keys, parts, reserved


def free_spare(name, cell, pins, liberty):
    """Every input on the island's tie net and no output connected (a flop: its D on the tie net)."""
    match = SPARE.match(name)
    tie = "spare_%s_tie_net" % match.group(1)
    if match.group(2) == "flop":
        return pins.get("D") == tie
    inputs = [pin for pin, entry in liberty[cell].items() if entry[0] == "input"]
    outputs = [pin for pin, entry in liberty[cell].items() if entry[0] == "output"]
    return all(pins.get(pin) == tie for pin in inputs) and not any(pins.get(pin) for pin in outputs)


def free_spares(netlist, liberty):
    """Free spare gates of a base netlist, by name: (island, kind, master)."""
    result = {}
    for name, (cell, pins) in netlist.insts.items():
        match = SPARE.match(name)
        if match and match.group(2) not in ("tie", "flop") and free_spare(name, cell, pins, liberty):
            result[name] = (int(match.group(1)), match.group(2), cell)
    return result


def spare_count(entries, spares, liberty):
    """Spares that cone cells (as netlist_patch.py builds them) take on the free spares given."""
    kinds = Kinds(spares, liberty)
    available = defaultdict(int)
    for island, kind, master in spares.values():
        available[kind] += 1
    decomposer = Decomposer(kinds, available)
    reserved = {}
    total = 0
    for entry in entries:
        cell = entry["cell"]
        inputs = {pin: int(ref[1]) if ref[0] == "const" else repr(ref)
                  for pin, ref in entry["pins"].items() if liberty[cell][pin][0] != "output"}
        outputs = [pin for pin in entry["pins"] if liberty[cell][pin][0] == "output"]
        try:
            _, parts, reserved = decompose_cell(decomposer, liberty, cell, inputs, outputs, reserved)
        except SystemExit:
            return total + len(spares) + 1
        total += sum(len(sub) for _, sub in parts)
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--data", required=True, help="derived edit of scripts/netlist_patch.py --data")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the base layout")
    parser.add_argument("--netlist", required=True, help="netlist of the base layout")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="*", default=[], help="macro LEF, for pin positions")
    parser.add_argument("--out", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--top-layer", type=int, default=4,
                        help="highest metal layer that the metal-only revision may change")
    args = parser.parse_args()

    paths = []
    for pattern in args.liberty:
        paths.extend(sorted(glob.glob(pattern)))
    liberty = read_liberty(paths)
    lef_paths = []
    for pattern in args.lef:
        lef_paths.extend(sorted(glob.glob(pattern)))
    layout = Layout(args.def_file, lef_paths)
    base = Netlist(args.netlist, liberty)
    with open(args.data) as handle:
        data = json.load(handle)

    # Free spares: every input on the island's tie net, no output connected (a flop only its D)
    spares = {}
    free_flops = set()
    for name, (master, x, y, orient) in layout.components.items():
        match = SPARE.match(name)
        if not match or match.group(2) == "tie":
            continue
        island, kind = int(match.group(1)), match.group(2)
        if name not in base.insts:
            raise SystemExit("spare_map: spare %s of the DEF is not in the netlist" % name)
        cell, pins = base.insts[name]
        if cell != master:
            raise SystemExit("spare_map: %s is %s in the DEF and %s in the netlist" % (name, master, cell))
        if not free_spare(name, cell, pins, liberty):
            continue
        if kind == "flop":
            free_flops.add(name)
        else:
            spares[name] = (island, kind, master)
    if not spares:
        raise SystemExit("spare_map: the base layout has no free spare cells")
    kinds = Kinds(spares, liberty)
    available = defaultdict(int)
    for island, kind, master in spares.values():
        available[kind] += 1

    # New registers onto the nearest free spare flop on their clock
    def register_of(inst):
        return inst.split("$")[0]

    # A register between cone gates is placed by the cells around those gates
    cone_by_output = {net: cell for cell in data["cone"] for net in cell["outputs"].values()}

    def around(cell):
        points = [layout.position(*ref["driver"]) for ref in cell["inputs"].values() if "driver" in ref]
        points += [layout.position(connection["inst"], connection["pin"]) for connection in data["connections"]
                   if connection["ref"].get("cone") in cell["outputs"].values() and not connection["register"]]
        return points

    register_flop = {}
    register_net = {}
    new_nets = []
    for register in data["new_registers"]:
        name = register["name"]
        points = []
        for connection in data["connections"]:
            ref = connection["ref"]
            if connection["register"] and register_of(connection["inst"]) == name:
                if "driver" in ref:
                    points.append(layout.position(*ref["driver"]))
                elif "cone" in ref:
                    points += around(cone_by_output[ref["cone"]])
            if ref.get("register") == name and not connection["register"]:
                points.append(layout.position(connection["inst"], connection["pin"]))
        for cell in data["cone"]:
            if any(ref.get("register") == name for ref in cell["inputs"].values()):
                points += around(cell)
        points = [point for point in points if point]
        candidates = sorted(flop for flop in register["spares"] if flop in free_flops)
        if not candidates:
            raise SystemExit("spare_map: no free spare flop on the clock of the new register %s" % name)
        flop = min(candidates, key=lambda flop: (sum(distance(layout.position(flop), point) for point in points), flop))
        free_flops.remove(flop)
        register_flop[name] = flop
        register_net[flop] = base.insts[flop][1].get("QN")
        if register_net[flop] is None:
            register_net[flop] = "metal_%s_QN" % flop
            new_nets.append((flop, "QN", register_net[flop]))

    def settle(ref):
        if "register" not in ref:
            return ref
        flop = register_flop[ref["register"]]
        return {"net": register_net[flop], "driver": [flop, ref["pin"]]}

    for cell in data["cone"]:
        cell["inputs"] = {pin: settle(ref) for pin, ref in cell["inputs"].items()}
    for connection in data["connections"]:
        connection["ref"] = settle(connection["ref"])
        if connection["register"]:
            flop = register_flop[register_of(connection["inst"])]
            connection["inst"] = flop
            connection["net_before"] = base.insts[flop][1].get(connection["pin"])

    # Decomposition of every cone cell output
    decomposer = Decomposer(kinds, available)
    reserved = {}
    gates = []
    cone_driver = {}
    signal_keys = {}
    methods = []
    for cell in data["cone"]:
        inputs = {pin: ref["const"] if "const" in ref else json.dumps(ref, sort_keys=True)
                  for pin, ref in cell["inputs"].items()}
        keys, parts, reserved = decompose_cell(decomposer, liberty, cell["cell"], inputs, cell["outputs"], reserved)
        for pin, sub in parts:
            net = cell["outputs"][pin]
            offset = len(gates)
            for kind, choice in sub:
                wired = []
                for item in choice:
                    if item[0] == "gate":
                        wired.append(("gate", item[1] + offset))
                    elif item[0] == "var":
                        wired.append(("ref", json.loads(keys[item[1]])))
                    else:
                        wired.append(TIE)
                gates.append({"kind": kind, "inputs": wired, "cell": cell["name"], "output": None})
            gates[-1]["output"] = net
            cone_driver[net] = len(gates) - 1
            methods.append((cell["name"], cell["cell"], pin, [kind for kind, _ in sub]))
            signal_keys[net] = keys

    # Signals of the cone resolve to the gate that drives them
    for gate in gates:
        gate["inputs"] = [("gate", cone_driver[item[1]["cone"]]) if item[0] == "ref" and "cone" in item[1]
                          else item for item in gate["inputs"]]
        for item in gate["inputs"]:
            if item[0] == "ref" and "net" not in item[1]:
                raise SystemExit("spare_map: unsupported signal %s" % item[1])

    # Cells that each gate connects to
    anchors = defaultdict(list)
    neighbours = defaultdict(set)
    for index, gate in enumerate(gates):
        for item in gate["inputs"]:
            if item[0] == "ref":
                driver = item[1]["driver"]
                position = layout.position(driver[0], driver[1])
                if position:
                    anchors[index].append(("driver", driver[0], driver[1], position))
            elif item[0] == "gate":
                neighbours[index].add(item[1])
                neighbours[item[1]].add(index)
    loads = defaultdict(list)
    for connection in data["connections"]:
        ref = connection["ref"]
        if "cone" not in ref:
            continue
        index = cone_driver[ref["cone"]]
        position = layout.position(connection["inst"], connection["pin"])
        anchors[index].append(("load", connection["inst"], connection["pin"], position))
        loads[index].append(connection)

    # Position estimates, then the nearest free spare, gates with most anchors first
    estimate = {}
    for index in range(len(gates)):
        points = [anchor[3] for anchor in anchors[index]]
        if points:
            estimate[index] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    for _ in range(len(gates)):
        for index in range(len(gates)):
            if index in estimate:
                continue
            points = [estimate[other] for other in neighbours[index] if other in estimate]
            if points:
                estimate[index] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    placed = {}
    free = dict(spares)
    for index in sorted(range(len(gates)), key=lambda index: (-len(anchors[index]), index)):
        gate = gates[index]
        points = [anchor[3] for anchor in anchors[index]]
        for other in neighbours[index]:
            if other in placed:
                points.append(layout.position(placed[other]))
            elif other in estimate:
                points.append(estimate[other])
        candidates = sorted(name for name, entry in free.items() if entry[1] == gate["kind"])
        if not candidates:
            raise SystemExit("spare_map: no free spare %s left" % gate["kind"])
        best = min(candidates, key=lambda name: (sum(distance(layout.position(name), point) for point in points), name))
        placed[index] = best
        del free[best]

    # Check of the mapping: each cone output again from the spares' own functions
    tables = {}

    def table_of(index, keys):
        gate = gates[index]
        values = []
        for item in gate["inputs"]:
            if item == TIE:
                values.append(0)
            elif item[0] == "gate" and gates[item[1]]["output"]:
                values.append(PATTERNS[keys.index(json.dumps({"cone": gates[item[1]]["output"]}))])
            elif item[0] == "gate":
                values.append(table_of(item[1], keys))
            else:
                values.append(PATTERNS[keys.index(json.dumps(item[1], sort_keys=True))])
        return kinds.evaluate(gate["kind"], values)

    for cell in data["cone"]:
        for pin, net in cell["outputs"].items():
            keys = signal_keys[net]
            values = {}
            for input_pin, ref in cell["inputs"].items():
                values[input_pin] = (MASK if ref["const"] else 0) if "const" in ref else \
                    PATTERNS[keys.index(json.dumps(ref, sort_keys=True))]
            tables[net] = compile_function(liberty[cell["cell"]][pin][2])(values)
            if table_of(cone_driver[net], keys) != tables[net]:
                raise SystemExit("spare_map: mapping of %s/%s differs from its function" % (cell["name"], pin))

    # Metal edit
    islands = sorted({entry[0] for entry in spares.values()})
    output_net = {index: "metal_%s_%s" % (placed[index], kinds.kinds[gates[index]["kind"]]["output"])
                  for index in placed}
    lines = [
        "# Metal edit, generated by scripts/spare_map.py from the derived netlist edit (scripts/netlist_patch.py)",
        "# and the base layout. Made by make; do not edit by hand.",
        "# Base: %d free spares in islands %s" % (len(spares), " ".join(str(island) for island in islands)),
        "",
        "# Outputs of the used spares",
    ]
    for index in sorted(placed, key=lambda index: placed[index]):
        spare = placed[index]
        pin = kinds.kinds[gates[index]["kind"]]["output"]
        lines.append("metal_net %s" % output_net[index])
        lines.append("metal_connect %s %s %s" % (spare, pin, output_net[index]))
    for flop, pin, net in new_nets:
        lines.append("metal_net %s" % net)
        lines.append("metal_connect %s %s %s" % (flop, pin, net))
    lines += ["", "# Inputs of the used spares; inputs not listed stay on the island's tie net"]
    touched = defaultdict(list)
    for index in sorted(placed, key=lambda index: placed[index]):
        spare = placed[index]
        for pin, item in zip(kinds.kinds[gates[index]["kind"]]["inputs"], gates[index]["inputs"]):
            if item == TIE:
                continue
            net = output_net[item[1]] if item[0] == "gate" else item[1]["net"]
            lines.append("metal_disconnect %s %s" % (spare, pin))
            lines.append("metal_connect %s %s %s" % (spare, pin, tcl(net)))
            touched[net].append("load %s/%s" % (spare, pin))
            touched[base.insts[spare][1][pin]].append("load removed %s/%s" % (spare, pin))
        touched[output_net[index]].append("driver %s/%s" % (spare, kinds.kinds[gates[index]["kind"]]["output"]))
    lines += ["", "# Pins whose input changed"]
    for connection in data["connections"]:
        ref = connection["ref"]
        if "cone" in ref:
            net = output_net[cone_driver[ref["cone"]]]
        elif "net" in ref:
            net = ref["net"]
        else:
            raise SystemExit("spare_map: pin %s/%s needs a constant" % (connection["inst"], connection["pin"]))
        lines.append("metal_disconnect %s %s" % (tcl(connection["inst"]), tcl(connection["pin"])))
        lines.append("metal_connect %s %s %s" % (tcl(connection["inst"]), tcl(connection["pin"]), tcl(net)))
        touched[connection["net_before"]].append("load removed %s/%s" % (connection["inst"], connection["pin"]))
        touched[net].append("load %s/%s" % (connection["inst"], connection["pin"]))
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Summary
    used = defaultdict(list)
    for index, spare in placed.items():
        used[gates[index]["kind"]].append(spare)
    report = ["spares_free %d" % len(spares), "spares_used %d" % len(placed),
              "spare_flops_used %d" % len(register_flop), ""]
    for name, flop in sorted(register_flop.items()):
        report.append("register %s -> %s" % (name, flop))
    report.append("%-8s %-6s %s" % ("kind", "count", "spares"))
    for kind in sorted(used):
        report.append("%-8s %-6d %s" % (kind, len(used[kind]), " ".join(sorted(used[kind]))))
    by_island = defaultdict(list)
    for index, spare in placed.items():
        by_island[spares[spare][0]].append(gates[index]["kind"])
    for flop in register_flop.values():
        by_island[int(SPARE.match(flop).group(1))].append("flop")
    report += ["", "%-8s %-6s %s" % ("island", "count", "kinds")]
    for island in sorted(by_island):
        report.append("%-8d %-6d %s" % (island, len(by_island[island]), " ".join(sorted(by_island[island]))))
    report += ["", "cone cell, function, spares"]
    for name, cell, pin, sequence in methods:
        report.append("%s %s/%s -> %s" % (name, cell, pin, " + ".join(sequence)))
    # Touched nets with their top layer in the base; a net keeps its wiring above the top layer
    layers = read_net_layers(args.def_file)
    upper = []
    report += ["", "nets touched: base top layer, pins gained and lost"]
    for net in sorted(touched):
        gained = [entry for entry in touched[net] if not entry.startswith("load removed")]
        lost = [entry for entry in touched[net] if entry.startswith("load removed")]
        change = " and ".join(word for word, items in (("gains", gained), ("loses", lost)) if items)
        layer = "new" if net not in layers else "M%d" % layers[net] if layers[net] else "none"
        report.append("%-28s %-5s %-15s %s" % (net, layer, change, ", ".join(touched[net])))
        if layers.get(net, 0) > args.top_layer:
            upper.append("%s (M%d)" % (net, layers[net]))
    if upper:
        report += ["", "routed above M%d in the base, kept there: %s" % (args.top_layer, ", ".join(upper))]
    report += ["", "spare, connected pin, distance in um (Manhattan, from the spare's origin)"]
    for index in sorted(placed, key=lambda index: placed[index]):
        spare = placed[index]
        origin = layout.position(spare)
        for role, inst, pin, position in sorted(set(anchors[index])):
            report.append("%s %s %s/%s %.2f" % (spare, role, inst, pin, distance(origin, position) / 1000))
        for other in sorted(neighbours[index]):
            report.append("%s spare %s %.2f" % (spare, placed[other], distance(origin, layout.position(placed[other])) / 1000))
    with open(args.summary, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("spare_map: %d cone cells on %d spares (%s), %d nets touched" % (
        len(data["cone"]), len(placed), ", ".join("%s %d" % (kind, len(used[kind])) for kind in sorted(used)),
        len(touched)))


if __name__ == "__main__":
    main()
