#!/usr/bin/env python3
"""Derive a functional netlist edit of orford_txg from the synthesis of the patched RTL and the
netlist of the released routed database.

Every net of both netlists gets a signature, its values under the same random patterns on the leaves
(registers, clock gates and macros by instance and pin, and input ports), which keep their names. A
net of the new netlist whose signature, or its complement, a net of the routed netlist has is taken
from there once the SMT solver proves the two equal; the gates of the new netlist without such a
match form the cone. A register or macro pin
whose input changed is fixed where possible at the gate that drives it, by moving one input of that
gate onto a proven signal. Failing that, it is fixed by composition, an AND or OR of its present net
with one existing net or a small gate of two or three existing nets, and only then is the pin itself
rewired to the new netlist's cone. With the base DEF (--def), nets routed on
the lower layers are taken before nets that reach above --top-layer. The layout renames and restructures
gates (an inverter pair may take a buffer's name), so signals are found in the routed netlist itself,
never by a synthesis name. The equivalence checks then prove the result. The edit is written as Tcl
calls of the ECO stage, which find every object by name in the database, and as data (--data) for
the mapping of a metal-only change onto spare cells (scripts/spare_map.py). Spare cells of the base
layout (instances named spare_<island>_<kind>) are neither leaves nor signals here.
"""

import argparse
import glob
import gzip
import hashlib
import json
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(100000)

LEAF = re.compile(r"^(DFF|SDF|ICG|DLL|DHL|fakeram)")
BUFFER = re.compile(r"^(BUF|HB)")
SPARE = re.compile(r"^spare_\d+_")
SCAN_FLOP = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}


def base_function(cell):
    match = re.match(r"^([A-Z0-9]+?)(x|xp)\d+[a-z]*_ASAP7_75t_\w+$", cell)
    return match.group(1) if match else cell


def read_liberty(paths):
    """Pin directions and bus widths of every cell."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell_match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)", text):
            name = cell_match.group(1)
            start = cell_match.end()
            end = text.find("\n  cell", start)
            end = len(text) if end < 0 else end
            body = text[start:end]
            pins = {}
            starts = [match for match in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body)]
            for index, pin_match in enumerate(starts):
                kind, pin = pin_match.group(1), pin_match.group(2)
                stop = starts[index + 1].start() if index + 1 < len(starts) else len(body)
                tail = body[pin_match.end():stop]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", tail)
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", tail)
                width = None
                if kind == "bus":
                    bus_type = re.search(r"bus_type\s*:\s*\"?(\w+)", tail)
                    bounds = re.search(r"type\s*\(\s*\"?%s\"?\s*\).*?bit_from\s*:\s*(\d+).*?bit_to\s*:\s*(\d+)"
                                       % re.escape(bus_type.group(1)), text, re.S)
                    width = abs(int(bounds.group(1)) - int(bounds.group(2))) + 1
                if direction and pin not in pins:
                    pins[pin] = (direction.group(1), width, function.group(1) if function else None)
            cells[name] = pins
    return cells


def read_net_layers(path):
    """Highest metal layer of each net's routed wiring in a DEF, vias included (0 for a net without wires)."""
    via_layers = {}
    layers = {}
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("VIAS"):
                    section = "vias"
                elif line.startswith("NETS"):
                    section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "vias":
                match = re.match(r"^\s*- (\S+)", line)
                if match:
                    via_layers[match.group(1)] = max(int(value) for value in re.findall(r"\bM(\d+)\b", line))
                continue
            match = re.match(r"^\s*- (\S+)", line)
            if match:
                net = match.group(1).replace("\\", "")
                layers[net] = 0
            if net is None:
                continue
            top = [int(value) for value in re.findall(r"\b(?:ROUTED|NEW|FIXED|COVER|NOSHIELD)\s+M(\d+)\b", line)]
            for via in re.findall(r"\)\s+([A-Za-z]\w*)", line):
                if via in ("RECT", "MASK", "VIRTUAL"):
                    continue
                if via in via_layers:
                    top.append(via_layers[via])
                    continue
                digits = re.match(r"^(?:VIA|via)(\d)_?(\d)", via)
                if not digits:
                    raise SystemExit("netlist_patch: layers of via %s unknown" % via)
                top.append(max(int(digits.group(1)), int(digits.group(2))))
            if top:
                layers[net] = max([layers[net]] + top)
            if line.rstrip().endswith(";"):
                net = None
    return layers


class Netlist:
    def __init__(self, path, liberty):
        self.ports = {}
        self.insts = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.liberty = liberty
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in self.statements(body):
            self.parse(statement)
        for name, (cell, pins) in self.insts.items():
            for pin, net in pins.items():
                direction = self.direction(cell, pin)
                if direction == "output":
                    self.driver[net] = ("inst", name, pin)
                else:
                    self.loads[net].append((name, pin))
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("port", name)

    @staticmethod
    def statements(body):
        token = ""
        for part in re.split(r"(;)", body):
            if part == ";":
                yield token.strip()
                token = ""
            else:
                token += part

    @staticmethod
    def name(word):
        word = word.strip()
        return word[1:].strip() if word.startswith("\\") else word

    def direction(self, cell, pin):
        bus = re.sub(r"\[\d+\]$", "", pin)
        pins = self.liberty.get(cell)
        if pins is None:
            raise SystemExit("netlist_patch: no Liberty for cell %s" % cell)
        entry = pins.get(pin) or pins.get(bus)
        if entry is None:
            raise SystemExit("netlist_patch: no pin %s on %s" % (pin, cell))
        return entry[0]

    def parse(self, statement):
        words = statement.split(None, 1)
        if not words:
            return
        keyword = words[0]
        if keyword in ("input", "output", "inout"):
            rest = words[1]
            bounds = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest)
            names = bounds.group(3) if bounds else rest
            for name in names.split(","):
                name = self.name(name)
                if bounds:
                    high, low = int(bounds.group(1)), int(bounds.group(2))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports["%s[%d]" % (name, bit)] = keyword
                else:
                    self.ports[name] = keyword
            return
        if keyword in ("wire", "reg", "module"):
            return
        if keyword == "assign":
            raise SystemExit("netlist_patch: assign statements are not expected: %s" % statement[:80])
        match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit("netlist_patch: unparsed statement: %s" % statement[:120])
        cell, inst, connections = match.group(1), self.name(match.group(2)), match.group(3)
        pins = {}
        for pin_match in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)\s*(,|$)", connections, re.S):
            pin, expression = pin_match.group(1), pin_match.group(2).strip()
            if expression == "":
                continue
            if expression.startswith("{"):
                parts = [self.name(part) for part in expression[1:-1].split(",")]
                width = len(parts)
                for index, part in enumerate(parts):
                    pins["%s[%d]" % (pin, width - 1 - index)] = part
            else:
                entry = self.liberty.get(cell, {}).get(pin)
                if entry and entry[1]:
                    raise SystemExit("netlist_patch: bus pin %s of %s is not split" % (pin, inst))
                pins[pin] = self.name(expression)
        self.insts[inst] = (cell, pins)


WIDTH = 1024
MASK = (1 << WIDTH) - 1
# Shares of ones in each 128-pattern group of a leaf's random signature. The skewed groups reach
# wide compares and all-zero words, which even patterns never hit.
BIASES = (0.5, 0.5, 0.5, 0.5, 0.03, 0.97, 0.005, 0.995)
# Signals of the routed netlist tried for one signature before the gate goes into the cone
CANDIDATES = 8
# Nearest nets of the base, on the lower layers, that a composed signal of two or three nets is made of
COMPOSE_NETS = 40


def leaf_name(inst):
    return inst.split("$")[0]


def leaf_signature(key):
    import random
    generator = random.Random(hashlib.sha1(key.encode()).digest())
    value = 0
    for group, bias in enumerate(BIASES):
        for bit in range(WIDTH // len(BIASES)):
            if generator.random() < bias:
                value |= 1 << (group * (WIDTH // len(BIASES)) + bit)
    return value


class Simulator:
    """Signature of every net under random patterns on the leaves, which are named alike in both
    netlists: registers, clock gates and macros (by instance and pin) and input ports."""

    functions = {}

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    @classmethod
    def function(cls, cell, pin, text):
        key = (cell, pin)
        if key not in cls.functions:
            expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: "v[%r]" % match.group(1), text)
            expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
            expression = re.sub(r"\b1\b", "MASK", expression)
            cls.functions[key] = eval("lambda v: (%s) & MASK" % expression, {"MASK": MASK})
        return cls.functions[key]

    def of(self, net):
        if net in self.memo:
            return self.memo[net]
        value = self.compute(net)
        self.memo[net] = value
        return value

    def compute(self, net):
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return MASK
        driver = self.netlist.driver.get(net)
        if driver is None:
            raise SystemExit("netlist_patch: net %s has no driver" % net)
        if driver[0] == "port":
            return leaf_signature("port:" + driver[1])
        _, inst, pin = driver
        cell, pins = self.netlist.insts[inst]
        if LEAF.match(cell):
            return leaf_signature("leaf:%s:%s" % (leaf_name(inst), pin))
        text = self.netlist.liberty[cell][pin][2]
        if text is None:
            raise SystemExit("netlist_patch: no function for %s/%s" % (cell, pin))
        values = {name: self.of(value) for name, value in pins.items()
                  if self.netlist.direction(cell, name) != "output"}
        return self.function(cell, pin, text)(values)


def endpoints(netlist, hasher):
    """Every input pin of a register, clock gate or macro, and every output port, with its hash."""
    result = {}
    for inst, (cell, pins) in netlist.insts.items():
        if not LEAF.match(cell) or SPARE.match(inst):
            continue
        for pin, net in pins.items():
            if netlist.direction(cell, pin) != "output":
                result[(leaf_name(inst), pin)] = hasher.of(net)
    for port, direction in netlist.ports.items():
        if direction == "output":
            result[("port", port)] = hasher.of(port)
    return result


class Prover:
    """Proof by the SMT solver that a net of the new netlist equals a net of the routed one (or its
    complement, or a constant), both as functions of the leaves. Equal signatures alone are not
    enough: a rare condition, such as a fill beat with no write-back outstanding, can be 0 in every
    pattern and so look like the signal that it is ORed with."""

    def __init__(self, old, new, solver="z3", timeout=120):
        self.netlists = {"old": old, "new": new}
        self.solver = solver
        self.timeout = timeout
        self.results = {}
        self.refuted = []
        self.calls = 0

    @staticmethod
    def expression(text, operands):
        tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!()*&+|^']", text)
        position = [0]

        def peek():
            return tokens[position[0]] if position[0] < len(tokens) else None

        def take():
            position[0] += 1
            return tokens[position[0] - 1]

        def any_of():
            terms = [xor_of()]
            while peek() in ("+", "|"):
                take()
                terms.append(xor_of())
            return terms[0] if len(terms) == 1 else "(or %s)" % " ".join(terms)

        def xor_of():
            terms = [and_of()]
            while peek() == "^":
                take()
                terms.append(and_of())
            result = terms[0]
            for term in terms[1:]:
                result = "(xor %s %s)" % (result, term)
            return result

        def and_of():
            terms = [unary()]
            while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")", "'")):
                if peek() in ("*", "&"):
                    take()
                terms.append(unary())
            return terms[0] if len(terms) == 1 else "(and %s)" % " ".join(terms)

        def unary():
            if peek() == "!":
                take()
                return "(not %s)" % unary()
            token = take()
            if token == "(":
                result = any_of()
                take()
            elif token == "0":
                result = "false"
            elif token == "1":
                result = "true"
            else:
                result = operands[token]
            while peek() == "'":
                take()
                result = "(not %s)" % result
            return result

        return any_of()

    def cone(self, side, net, lines, seen):
        """Definitions of net and its fanin down to the leaves, in order."""
        netlist = self.netlists[side]
        stack = [(net, False)]
        while stack:
            current, ready = stack.pop()
            symbol = "|%s:%s|" % (side, current)
            if symbol in seen and not ready:
                continue
            if current in ("1'b0", "1'h0", "1'b1", "1'h1"):
                seen.add(symbol)
                lines.append("(define-fun %s () Bool %s)" % (symbol, "true" if current.endswith("1") else "false"))
                continue
            driver = netlist.driver.get(current)
            if driver is None:
                raise SystemExit("netlist_patch: net %s has no driver" % current)
            if driver[0] == "port":
                leaf = "|port:%s|" % driver[1]
            else:
                cell, pins = netlist.insts[driver[1]]
                leaf = "|leaf:%s:%s|" % (leaf_name(driver[1]), driver[2]) if LEAF.match(cell) else None
            if leaf:
                seen.add(symbol)
                if leaf not in seen:
                    seen.add(leaf)
                    lines.append("(declare-const %s Bool)" % leaf)
                lines.append("(define-fun %s () Bool %s)" % (symbol, leaf))
                continue
            inputs = {pin: value for pin, value in pins.items() if netlist.direction(cell, pin) != "output"}
            if not ready:
                seen.add(symbol)
                stack.append((current, True))
                for value in inputs.values():
                    if "|%s:%s|" % (side, value) not in seen:
                        stack.append((value, False))
                continue
            operands = {pin: "|%s:%s|" % (side, value) for pin, value in inputs.items()}
            lines.append("(define-fun %s () Bool %s)" % (
                symbol, self.expression(netlist.liberty[cell][driver[2]][2], operands)))

    def equal(self, new_net, old_net, complement=False):
        key = (new_net, old_net, complement)
        if key in self.results:
            return self.results[key]
        lines = ["(set-option :timeout %d)" % (self.timeout * 1000)]
        seen = set()
        self.cone("new", new_net, lines, seen)
        target = "|new:%s|" % new_net
        if old_net in ("0", "1"):
            other = "true" if old_net == "1" else "false"
        else:
            self.cone("old", old_net, lines, seen)
            other = "|old:%s|" % old_net
        if complement:
            other = "(not %s)" % other
        return self.check(key, lines, target, other, (new_net, old_net, complement))

    def rewired(self, new_net, gate, pin, side, net, complement=False):
        """Proof that the routed gate, with its input pin on net of side (old or new), gives new_net."""
        key = ("rewired", new_net, gate, pin, side, net, complement)
        if key in self.results:
            return self.results[key]
        old = self.netlists["old"]
        cell, pins = old.insts[gate]
        lines = ["(set-option :timeout %d)" % (self.timeout * 1000)]
        seen = set()
        self.cone("new", new_net, lines, seen)
        operands = {}
        output = None
        for name, value in pins.items():
            if old.direction(cell, name) == "output":
                output = name
            elif name == pin:
                self.cone(side, net, lines, seen)
                operands[name] = "|%s:%s|" % (side, net)
                if complement:
                    operands[name] = "(not %s)" % operands[name]
            else:
                self.cone("old", value, lines, seen)
                operands[name] = "|old:%s|" % value
        other = self.expression(old.liberty[cell][output][2], operands)
        label = "%s/%s on %s%s:%s" % (gate, pin, "not " if complement else "", side, net)
        return self.check(key, lines, "|new:%s|" % new_net, other, (new_net, label, False))

    def term(self, tree, lines, seen):
        """SMT term of a signal tree: ("lit", side, net, negated) or (operation, left, right)."""
        if tree[0] == "lit":
            _, side, net, negated = tree
            self.cone(side, net, lines, seen)
            symbol = "|%s:%s|" % (side, net)
            return "(not %s)" % symbol if negated else symbol
        return "(%s %s %s)" % (tree[0], self.term(tree[1], lines, seen), self.term(tree[2], lines, seen))

    def implies(self, premises, conclusion):
        """Proof that the conjunction of premises implies conclusion, each a signal tree."""
        key = ("implies", tuple(premises), conclusion)
        if key in self.results:
            return self.results[key]
        lines = ["(set-option :timeout %d)" % (self.timeout * 1000)]
        seen = set()
        given = "(and true %s)" % " ".join(self.term(tree, lines, seen) for tree in premises)
        result = self.term(conclusion, lines, seen)
        label = "%s -> %s" % (" & ".join(tree_text(tree) for tree in premises), tree_text(conclusion))
        return self.check(key, lines, given, "(and %s %s)" % (given, result), ("implication", label, False))

    def check(self, key, lines, target, other, record):
        import subprocess
        lines = lines + ["(assert (distinct %s %s))" % (target, other), "(check-sat)"]
        self.calls += 1
        result = subprocess.run([self.solver, "-smt2", "-in"], input="\n".join(lines) + "\n",
                                capture_output=True, text=True)
        self.results[key] = result.stdout.strip() == "unsat"
        if not self.results[key]:
            self.refuted.append(record + (result.stdout.strip() or result.stderr.strip(),))
        return self.results[key]


def tree_text(tree):
    if tree[0] == "lit":
        return "%s%s" % ("!" if tree[3] else "", tree[2])
    return "(%s %s %s)" % (tree_text(tree[1]), "&" if tree[0] == "and" else "|", tree_text(tree[2]))


def tcl_word(text):
    return "{%s}" % text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--routed", required=True, help="netlist of the released routed database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--scan-outputs", nargs="*", default=[],
                        help="output ports that scan stitching drives in the layout alone (bus names)")
    parser.add_argument("--out", help="edit as calls of the functional ECO stage")
    parser.add_argument("--data", help="edit as JSON, with every signal by its net in the routed netlist")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--def", dest="def_file", help="final DEF of the base layout, for the layers of its nets")
    parser.add_argument("--top-layer", type=int, default=4,
                        help="highest metal layer that the metal-only route may change")
    args = parser.parse_args()

    paths = []
    for pattern in args.liberty:
        paths.extend(sorted(glob.glob(pattern)))
    liberty = read_liberty(paths)
    old = Netlist(args.routed, liberty)
    new = Netlist(args.new, liberty)
    old_signal = Simulator(old)
    new_signal = Simulator(new)
    old_ends = endpoints(old, old_signal)
    new_ends = endpoints(new, new_signal)
    old_leaves = {leaf_name(inst): inst for inst, (cell, _) in old.insts.items()
                  if LEAF.match(cell) and not SPARE.match(inst)}
    new_leaves = {leaf_name(inst): inst for inst, (cell, _) in new.insts.items() if LEAF.match(cell)}

    # Nets that the base routes above the top layer. A touched net is routed again from scratch, so
    # touching one of these changes the upper masks.
    layers = read_net_layers(args.def_file) if args.def_file else {}

    def upper(net):
        return layers.get(net, 0) > args.top_layer

    # Signals of the routed database, by signature: nets on the lower layers first, ports before
    # leaves and gates, and buffer outputs (hold and repair buffers among them) last
    existing = {}
    ranked = sorted(old.driver.items(), key=lambda item: (
        upper(item[0]),
        item[1][0] != "port",
        item[1][0] == "inst" and bool(BUFFER.match(base_function(old.insts[item[1][1]][0]))),
        item[0]))
    for net, driver in ranked:
        if driver[0] == "inst" and SPARE.match(driver[1]):
            continue
        value = old_signal.of(net)
        if value in (0, MASK):
            continue
        if driver[0] == "port":
            existing.setdefault(value, []).append(("port", driver[1], net))
        else:
            existing.setdefault(value, []).append(("pin", driver[1], driver[2], net))

    # Scan pins and scan outputs are the layout's alone
    def scan_output(key):
        return key[0] == "port" and re.sub(r"\[\d+\]$", "", key[1]) in args.scan_outputs

    for key in [key for key in new_ends if scan_output(key)]:
        del new_ends[key]
    removed_ends = sorted(key for key in old_ends
                          if key not in new_ends and key[1] not in ("SI", "SE") and not scan_output(key))
    if removed_ends:
        raise SystemExit("netlist_patch: endpoints gone from the new netlist: %s" % removed_ends[:5])
    new_registers = sorted({name for (name, pin) in new_ends if name != "port" and name not in old_leaves})
    changed = sorted(key for key, value in new_ends.items()
                     if key[0] not in new_registers and old_ends.get(key) != value)

    cells = []
    references = {}
    inverters = {}
    prover = Prover(old, new)

    # Nets whose driver an earlier rectification rewired: their signatures are stale, so no later
    # fix may read them
    altered = set()

    def new_cell(cell, pins):
        index = len(cells) + 1
        entry = {"name": "eco_cell_%d" % index, "cell": cell, "pins": pins}
        cells.append(entry)
        return index

    def proven(net, value, complement=False, lower=False):
        """First signal of the routed netlist with this signature that the solver proves equal."""
        candidates = [candidate for candidate in existing.get(value, [])
                      if not (lower and upper(candidate[-1])) and candidate[-1] not in altered]
        for candidate in candidates[:CANDIDATES]:
            if prover.equal(net, candidate[-1], complement):
                return candidate[:-1]
        return None

    def inverted(match):
        if match not in inverters:
            index = new_cell("INVx1_ASAP7_75t_L", {})
            inverters[match] = ("net", "eco_net_%d" % index)
            cells[-1]["pins"] = {"A": match, "Y": inverters[match]}
        return inverters[match]

    # An equal net on the lower layers, else its complement there through an inverter, before a net
    # that reaches the upper layers
    def reference(net):
        if net in references:
            return references[net]
        value = new_signal.of(net)
        if value in (0, MASK) and prover.equal(net, "1" if value else "0"):
            return ("const", "1" if value else "0")
        match = proven(net, value, lower=True)
        if match:
            return match
        driver = new.driver[net]
        complement = ~value & MASK
        gate = driver[0] == "inst" and not LEAF.match(new.insts[driver[1]][0])
        match = gate and proven(net, complement, complement=True, lower=True)
        if match:
            references[net] = inverted(match)
            return references[net]
        match = proven(net, value)
        if match:
            return match
        if driver[0] == "port":
            raise SystemExit("netlist_patch: port %s not found in the released netlist" % driver[1])
        _, inst, pin = driver
        cell, pins = new.insts[inst]
        if LEAF.match(cell):
            if leaf_name(inst) not in new_registers:
                raise SystemExit("netlist_patch: %s/%s has no match in the released netlist" % (inst, pin))
            references[net] = ("pin", leaf_name(inst), pin)
            return references[net]
        match = proven(net, complement, complement=True)
        if match:
            references[net] = inverted(match)
            return references[net]
        index = new_cell(cell, {})
        entry = cells[-1]
        for pin_name, pin_net in sorted(pins.items()):
            if new.direction(cell, pin_name) == "output":
                suffix = "" if pin_net == net else "_%s" % pin_name
                references[pin_net] = ("net", "eco_net_%d%s" % (index, suffix))
                entry["pins"][pin_name] = references[pin_net]
        for pin_name, pin_net in sorted(pins.items()):
            if new.direction(cell, pin_name) != "output":
                entry["pins"][pin_name] = reference(pin_net)
        return references[net]

    def word(ref):
        if ref[0] == "pin":
            return "{pin %s %s}" % (tcl_word(old_leaves.get(ref[1], new_leaves.get(ref[1], ref[1]))), ref[2])
        if ref[0] == "port":
            return "{port %s}" % tcl_word(ref[1])
        if ref[0] == "const":
            return "{const %s}" % ref[1]
        return "{net %s}" % ref[1]

    def existing_net(ref):
        if ref[0] == "port":
            return ref[1]
        if ref[0] == "pin":
            return old.insts[old_leaves.get(ref[1], ref[1])][1].get(ref[2])
        return None

    def fanout(net):
        """Nets that net reaches through gates, up to the leaves."""
        seen = {net}
        stack = [net]
        while stack:
            for inst, _ in old.loads.get(stack.pop(), []):
                cell, pins = old.insts[inst]
                if LEAF.match(cell):
                    continue
                for name, value in pins.items():
                    if old.direction(cell, name) == "output" and value not in seen:
                        seen.add(value)
                        stack.append(value)
        return seen

    def fanin(net):
        """Gate outputs of the new netlist in the cone of net, nearest first."""
        order = []
        seen = {net}
        queue = [net]
        while queue:
            current = queue.pop(0)
            driver = new.driver.get(current)
            if not driver or driver[0] != "inst":
                continue
            cell, pins = new.insts[driver[1]]
            if LEAF.match(cell):
                continue
            if current != net:
                order.append(current)
            for name, value in sorted(pins.items()):
                if new.direction(cell, name) != "output" and value not in seen:
                    seen.add(value)
                    queue.append(value)
        return order

    spare_estimate = {}

    def spares_for(first):
        """Spares that the cone cells from index first take, or one each without spares in the base."""
        from spare_map import free_spares, spare_count
        if "free" not in spare_estimate:
            spare_estimate["free"] = free_spares(old, liberty)
        entries = cells[first:]
        if not spare_estimate["free"]:
            return len(entries)
        return spare_count(entries, spare_estimate["free"], liberty)

    # Rectification at the existing driver: one input pin of the gate that drives a changed pin goes
    # onto a new signal, an existing net (or its complement through an inverter) or a net of the new
    # netlist built as a cone. The solver proves the rewired gate equal to the pin's new net. Of the
    # proven choices the one that touches fewest nets routed above the top layer wins, then the one
    # with fewest spares. With lower_only, a choice that touches any such net is dropped.
    def edit_reads():
        refs = [ref for entry in cells for ref in entry["pins"].values()] + [item[2] for item in connections]
        return {existing_net(ref) for ref in refs} - {None}

    def rectify(inst, pin, target, lower_only=False):
        net_before = old.insts[inst][1][pin]
        driver = old.driver.get(net_before)
        if net_before in old.ports or not driver or driver[0] != "inst":
            return None

        # A net that the edit already reads keeps its function, so its driver stays as it is
        if net_before in edit_reads():
            return None
        gate = driver[1]
        cell, pins = old.insts[gate]
        if LEAF.match(cell) or SPARE.match(gate):
            return None
        for load, load_pin in old.loads[net_before]:
            key = (leaf_name(load), load_pin)
            if key not in changed or new.insts[new_leaves[key[0]]][1][load_pin] != target:
                return None
        output = [name for name in pins if old.direction(cell, name) == "output"]
        if len(output) != 1:
            return None
        function = Simulator.function(cell, output[0], liberty[cell][output[0]][2])
        values = {name: old_signal.of(value) for name, value in pins.items() if name not in output}
        wanted_value = new_signal.of(target)
        blocked = fanout(net_before)
        signals = [net for net, source in old.driver.items()
                   if not (source[0] == "inst" and SPARE.match(source[1])) and net not in blocked
                   and net not in altered]
        options = []
        for input_pin in sorted(values):
            low = function(dict(values, **{input_pin: 0}))
            high = function(dict(values, **{input_pin: MASK}))
            care = low ^ high
            if (low ^ wanted_value) & ~care & MASK:
                continue
            wanted = ~(high ^ wanted_value) & care & MASK
            current = pins[input_pin]
            direct = [("old", net, False) for net in signals
                      if net != current and old_signal.of(net) & care == wanted]
            inverse = [("old", net, True) for net in signals
                       if net != current and ~old_signal.of(net) & care == wanted]
            rank = (lambda option: (upper(option[1]), option[1]))
            candidates = sorted(direct, key=rank)[:CANDIDATES] + sorted(inverse, key=rank)[:CANDIDATES]
            candidates += [("new", net, False) for net in fanin(target)
                           if new_signal.of(net) & care == wanted][:CANDIDATES]
            for side, net, complement in candidates:
                if not prover.rewired(target, gate, input_pin, side, net, complement):
                    continue
                mark = (len(cells), dict(references), dict(inverters))
                if side == "old":
                    source = old.driver[net]
                    ref = ("port", net) if source[0] == "port" else ("pin", source[1], source[2])
                    ref = inverted(ref) if complement else ref
                else:
                    try:
                        ref = reference(net)
                    except SystemExit:
                        ref = None
                added = cells[mark[0]:]
                used = [existing_net(item) for entry in added for item in entry["pins"].values()]
                used += [existing_net(ref)]
                used = {net for net in used if net}
                if ref and not used & blocked:
                    options.append(((len([net for net in used | {current} if upper(net)]), spares_for(mark[0]),
                                     len(added), len(options)), input_pin, side, net, complement))
                del cells[mark[0]:]
                references.clear()
                references.update(mark[1])
                inverters.clear()
                inverters.update(mark[2])
        options = [option for option in options if not (lower_only and option[0][0])]
        if not options:
            return None
        cost, input_pin, side, net, complement = min(options)
        if side == "old":
            source = old.driver[net]
            ref = ("port", net) if source[0] == "port" else ("pin", source[1], source[2])
            ref = inverted(ref) if complement else ref
        else:
            ref = reference(net)
        rectifications.append((inst, pin, gate, input_pin, cost))
        return (gate, input_pin, ref)

    def cone_nets(side, starts):
        """Nets in the fan-in of the start nets on one side, through gates to the leaves, nearest
        first, with their distance in gates."""
        netlist = old if side == "old" else new
        depth = {}
        queue = []
        for start in starts:
            if start not in depth:
                depth[start] = 0
                queue.append(start)
        while queue:
            current = queue.pop(0)
            driver = netlist.driver.get(current)
            if not driver or driver[0] != "inst" or LEAF.match(netlist.insts[driver[1]][0]):
                continue
            cell, pins = netlist.insts[driver[1]]
            for name, value in sorted(pins.items()):
                if netlist.direction(cell, name) != "output" and value not in depth \
                        and value not in ("1'b0", "1'h0", "1'b1", "1'h1"):
                    depth[value] = depth[current] + 1
                    queue.append(value)
        return depth

    def source_ref(net):
        source = old.driver[net]
        return ("port", net) if source[0] == "port" else ("pin", source[1], source[2])

    def evaluate(tree):
        if tree[0] == "lit":
            value = (old_signal if tree[1] == "old" else new_signal).of(tree[2])
            return ~value & MASK if tree[3] else value
        left, right = evaluate(tree[1]), evaluate(tree[2])
        return left & right if tree[0] == "and" else left | right

    def tree_literals(tree):
        return [tree] if tree[0] == "lit" else tree_literals(tree[1]) + tree_literals(tree[2])

    def within(value, low, high):
        return not (low & ~value & MASK or value & ~high & MASK)

    # Signals between low and high: one net of either netlist's cones, else an AND or OR of two or
    # three nets of the base that stay on the lower layers, fewest nets and nearest first
    def signals_between(low, high, old_depth, new_depth):
        found = []
        for side, depth in (("old", old_depth), ("new", new_depth)):
            for negated in (False, True):
                singles = []
                for net in depth:
                    if side == "old" and net in altered:
                        continue
                    tree = ("lit", side, net, negated)
                    if within(evaluate(tree), low, high):
                        singles.append(((side == "old" and upper(net), depth[net], net), tree))
                singles.sort(key=lambda item: item[0])
                found += [((1, side != "old") + rank, tree) for rank, tree in singles[:CANDIDATES]]
        nets = [net for net in old_depth if not upper(net) and net not in altered][:COMPOSE_NETS]
        literals = [(("lit", "old", net, negated), evaluate(("lit", "old", net, negated)), old_depth[net])
                    for net in nets for negated in (False, True)]
        pairs = []
        for first in range(len(literals)):
            for second in range(first + 1, len(literals)):
                (left, left_value, left_depth), (right, right_value, right_depth) = literals[first], literals[second]
                if left[2] == right[2]:
                    continue
                for operation in ("and", "or"):
                    value = left_value & right_value if operation == "and" else left_value | right_value
                    pairs.append(((operation, left, right), value, left_depth + right_depth))
        doubles = [((2, False, False, depth, tree_text(tree)), tree) for tree, value, depth in pairs
                   if within(value, low, high)]
        found += sorted(doubles, key=lambda item: item[0])[:CANDIDATES]
        triples = []
        for operation in ("and", "or"):
            if operation == "and":
                inner = [pair for pair in pairs if not low & ~pair[1] & MASK]
                last = [literal for literal in literals if not low & ~literal[1] & MASK]
            else:
                inner = [pair for pair in pairs if not pair[1] & ~high & MASK]
                last = [literal for literal in literals if not literal[1] & ~high & MASK]
            for tree, value, depth in inner:
                for literal, literal_value, literal_depth in last:
                    if literal[2] in (tree[1][2], tree[2][2]):
                        continue
                    combined = value & literal_value if operation == "and" else value | literal_value
                    if within(combined, low, high):
                        whole = (operation, tree, literal)
                        triples.append(((3, False, False, depth + literal_depth, tree_text(whole)), whole))
        found += sorted(triples, key=lambda item: item[0])[:CANDIDATES]
        return [tree for rank, tree in sorted(found, key=lambda item: item[0])]

    # Spare kinds for a two-input AND or OR by input polarity; a single inverted input takes an
    # inverter in front of an AND2 or OR2
    GATES = {("or", False): "OR2x2_ASAP7_75t_L", ("and", False): "AND2x2_ASAP7_75t_L",
             ("or", True): "NAND2xp5_ASAP7_75t_L", ("and", True): "NOR2xp33_ASAP7_75t_L"}
    gates = {}

    def gate(operation, left, right):
        """Output of a two-input AND or OR of (ref, negated) inputs, shared between endpoints."""
        key = (operation, left, right)
        if key in gates:
            return gates[key]
        (left_ref, left_negated), (right_ref, right_negated) = left, right
        if left_negated and right_negated:
            cell = GATES[(operation, True)]
        else:
            cell = GATES[(operation, False)]
            left_ref = inverted(left_ref) if left_negated else left_ref
            right_ref = inverted(right_ref) if right_negated else right_ref
        index = new_cell(cell, {})
        gates[key] = ("net", "eco_net_%d" % index)
        cells[-1]["pins"] = {"A": left_ref, "B": right_ref, "Y": gates[key]}
        return gates[key]

    def build(tree):
        if tree[0] == "lit":
            return (source_ref(tree[2]) if tree[1] == "old" else reference(tree[2]), tree[3])
        return (gate(tree[0], build(tree[1]), build(tree[2])), False)

    # An OR of the present net with an AND is one AO21, so one AO22 spare
    def composed_cell(operation, present, signal):
        if operation == "or" and signal[0] == "and" and not present[1]:
            left, right = build(signal[1]), build(signal[2])
            if not left[1] and not right[1]:
                index = new_cell("AO21x1_ASAP7_75t_L", {})
                output = ("net", "eco_net_%d" % index)
                cells[-1]["pins"] = {"A1": left[0], "A2": right[0], "B": present[0], "Y": output}
                return output
        return gate(operation, present, build(signal))

    def snapshot():
        return (len(cells), dict(references), dict(inverters), dict(gates))

    def restore(mark):
        del cells[mark[0]:]
        for table, saved in zip((references, inverters, gates), mark[1:]):
            table.clear()
            table.update(saved)

    # Rectification by composition: the pin's new function as g(old, s), an AND or OR of the pin's
    # present net (either polarity) with one signal s. For new = old | s any s between new & !old and
    # new works, and for new = old & s any s between new and new | !old, so candidates are tested
    # against that interval and not for equality. The solver proves the three implications that make
    # g(old, s) equal to the new net. The present net keeps its driver and gains the spare's input.
    def compose(inst, pin, target, lower_only=False):
        net_before = old.insts[inst][1][pin]
        if net_before in old.ports:
            return None
        old_value = old_signal.of(net_before)
        wanted = new_signal.of(target)
        ends = [(old.insts[old_leaves[name]][1][end_pin], new.insts[new_leaves[name]][1][end_pin])
                for name, end_pin in changed if name != "port"]
        ends.sort(key=lambda end: end[0] != net_before)
        old_depth = cone_nets("old", [end[0] for end in ends])
        new_depth = cone_nets("new", [end[1] for end in ends])
        old_depth.pop(net_before, None)
        target_tree = ("lit", "new", target, False)
        options = []
        for operation in ("or", "and"):
            for old_negated in (False, True):
                present = ("lit", "old", net_before, old_negated)
                absent = ("lit", "old", net_before, not old_negated)
                present_value = evaluate(present)
                if operation == "or":
                    if present_value & ~wanted & MASK or not prover.implies([present], target_tree):
                        continue
                    low, high = wanted & ~present_value & MASK, wanted
                else:
                    if wanted & ~present_value & MASK or not prover.implies([target_tree], present):
                        continue
                    low, high = wanted, wanted | (~present_value & MASK)
                for signal in signals_between(low, high, old_depth, new_depth):
                    if operation == "or":
                        proofs = [([signal], target_tree), ([target_tree, absent], signal)]
                    else:
                        proofs = [([target_tree], signal), ([signal, present], target_tree)]
                    if not all(prover.implies(*proof) for proof in proofs):
                        continue
                    mark = snapshot()
                    try:
                        composed_cell(operation, (source_ref(net_before), old_negated), signal)
                    except SystemExit:
                        restore(mark)
                        continue
                    added = cells[mark[0]:]
                    used = {existing_net(item) for entry in added for item in entry["pins"].values()}
                    used = {net for net in used if net} | {net_before}
                    literals = tree_literals(signal)
                    options.append(((len([net for net in used if upper(net)]), spares_for(mark[0]),
                                     len(literals), any(literal[1] == "new" for literal in literals),
                                     len(options)), operation, old_negated, signal))
                    restore(mark)
        options = [option for option in options if not (lower_only and option[0][0])]
        if not options:
            return None
        cost, operation, old_negated, signal = min(options)
        output = composed_cell(operation, (source_ref(net_before), old_negated), signal)
        compositions.append((inst, pin, net_before, operation, old_negated, signal, cost))
        return (inst, pin, output)

    compositions = []
    rectifications = []
    connections = []
    for name in new_registers:
        cell, pins = new.insts[new_leaves[name]]
        for pin, net in sorted(pins.items()):
            if new.direction(cell, pin) != "output" and pin != "CLK":
                connections.append((new_leaves[name], pin, reference(net)))
    rectified = {}
    composed = {}
    for key in changed:
        name, pin = key
        if name == "port":
            raise SystemExit("netlist_patch: output port %s changed; ports are frozen" % pin)
        target = new.insts[new_leaves[name]][1][pin]
        net_before = old.insts[old_leaves[name]][1][pin]
        if net_before in rectified and rectified[net_before] == target:
            continue
        if (net_before, target) in composed:
            connections.append((old_leaves[name], pin, composed[(net_before, target)]))
            continue

        # A fix that keeps off the upper layers goes first, whatever it costs in spares, because a
        # rectification at the driver always reroutes the input's present net.
        for lower_only in (True, False):
            solution = rectify(old_leaves[name], pin, target, lower_only)
            if solution:
                rectified[net_before] = target
                altered.add(net_before)
                connections.append(solution)
                break
            solution = compose(old_leaves[name], pin, target, lower_only)
            if solution:
                composed[(net_before, target)] = solution[2]
                connections.append(solution)
                break
        else:
            connections.append((old_leaves[name], pin, reference(target)))

    def resolve(ref):
        if ref[0] == "const":
            return {"const": int(ref[1])}
        if ref[0] == "net":
            return {"cone": ref[1]}
        if ref[0] == "port":
            return {"net": ref[1], "driver": ["port", ref[1]]}
        if ref[1] in new_registers:
            return {"register": ref[1], "pin": ref[2]}
        inst = old_leaves.get(ref[1], ref[1])
        return {"net": old.insts[inst][1][ref[2]], "driver": [inst, ref[2]]}

    if args.data:
        # Spare flops of the base that a new register can take: same kind of flop, on a clock that the
        # solver proves to be the register's own
        spare_flops = sorted(inst for inst, (cell, pins) in old.insts.items()
                             if SPARE.match(inst) and LEAF.match(cell) and "CLK" in pins)
        registers = []
        for name in new_registers:
            cell, pins = new.insts[new_leaves[name]]
            scan = SCAN_FLOP.get(re.sub(r"_ASAP7_75t_\w+$", "", cell))
            spares = [flop for flop in spare_flops
                      if scan and base_function(old.insts[flop][0]) == base_function(scan + "_ASAP7_75t_L")
                      and prover.equal(pins["CLK"], old.insts[flop][1]["CLK"])]
            registers.append({"name": name, "cell": cell, "spares": spares})
        data = {"cone": [], "connections": [], "new_registers": registers}
        for entry in cells:
            cell = entry["cell"]
            data["cone"].append({
                "name": entry["name"], "cell": cell,
                "inputs": {pin: resolve(ref) for pin, ref in sorted(entry["pins"].items())
                           if new.direction(cell, pin) != "output"},
                "outputs": {pin: ref[1] for pin, ref in sorted(entry["pins"].items())
                            if new.direction(cell, pin) == "output"}})
        for inst, pin, ref in connections:
            registered = leaf_name(inst) in new_registers
            data["connections"].append({
                "inst": inst, "pin": pin, "register": registered,
                "net_before": None if registered else old.insts[inst][1].get(pin), "ref": resolve(ref)})
        with open(args.data, "w") as handle:
            json.dump(data, handle, indent=1, sort_keys=True)
            handle.write("\n")

    lines = [
        "# Netlist edit, generated by scripts/netlist_patch.py from the synthesis of the patched RTL and",
        "# the netlist of the routed layout. Made by make; do not edit by hand.",
        "",
        "# New registers, each on the clock of a released register behind the same clock gate",
    ]
    for name in new_registers:
        cell, pins = new.insts[new_leaves[name]]
        clock_value = new_signal.of(pins["CLK"])
        siblings = sorted(other for other, (other_cell, other_pins) in old.insts.items()
                          if other_cell.startswith("SDF") and old_signal.of(other_pins["CLK"]) == clock_value)
        if not siblings:
            raise SystemExit("netlist_patch: no released register shares the clock of %s" % name)
        stem = re.sub(r"\[\d+\]", "", name)
        sibling = next((other for other in siblings if re.sub(r"\[\d+\]", "", leaf_name(other)) == stem),
                       siblings[0])
        master = SCAN_FLOP[re.sub(r"_ASAP7_75t_\w+$", "", cell)] + re.search(r"_ASAP7_75t_\w+$", cell).group(0)
        lines.append("eco_register %s %s %s" % (tcl_word(new_leaves[name]), master, tcl_word(sibling)))
    lines += ["", "# Cone of the patched logic: %d cells" % len(cells)]
    for entry in cells:
        pins = " ".join("%s %s" % (pin, word(ref)) for pin, ref in sorted(entry["pins"].items()))
        lines.append("eco_cell %s %s {%s}" % (entry["name"], entry["cell"], pins))
    lines += ["", "# Inputs of the new registers, and pins whose input changed"]
    for inst, pin, ref in connections:
        lines.append("eco_connect %s %s %s" % (tcl_word(inst), pin, word(ref)))
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    with open(args.summary, "w") as handle:
        handle.write("new_registers %d\n" % len(new_registers))
        handle.write("cone_cells %d\n" % len(cells))
        handle.write("rewired_pins %d\n" % len(changed))
        for name in new_registers:
            handle.write("register %s\n" % name)
        for name, pin in changed:
            handle.write("rewired %s/%s\n" % (name, pin))
        for inst, pin, gate, input_pin, cost in rectifications:
            handle.write("rectified %s/%s at its driver %s/%s (upper nets %d, spares %d)\n"
                         % (inst, pin, gate, input_pin, cost[0], cost[1]))
        for inst, pin, net_before, operation, old_negated, signal, cost in compositions:
            handle.write("composed %s/%s = %s%s %s %s (upper nets %d, spares %d)\n"
                         % (inst, pin, "!" if old_negated else "", net_before, "&" if operation == "and" else "|",
                            tree_text(signal), cost[0], cost[1]))
        handle.write("proofs %d\n" % prover.calls)
        for new_net, old_net, complement, answer in prover.refuted:
            handle.write("refuted %s %s%s (%s)\n" % (new_net, "not " if complement else "", old_net, answer))
    print("netlist_patch: %d new registers, %d cone cells, %d rewired pins (%d at their driver, %d by composition), "
          "%d proofs" % (len(new_registers), len(cells), len(changed), len(rectifications), len(compositions),
                         prover.calls))


if __name__ == "__main__":
    main()
