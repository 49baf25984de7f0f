#!/usr/bin/env python3
"""Check the spare cell islands of a layout against the plan in flow/settings.tcl: every island
whole, fixed and unused (inputs on its tie net, outputs open), the spares' share of placed cells,
the Manhattan distance from each logic cell to the nearest spare of each kind and from each macro
data pin to the nearest spare of each data kind, and that no clock buffer serves spare flops alone."""

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|FILL)")
SPARE = re.compile(r"^spare_(\d+)_(\w+)$")
DATA_PIN = re.compile(r"^(wd_in|rd_out)\[\d+\]$")


def tcl_setting(text, name):
    match = re.search(r"^set %s\s+(\{.*?\}|\S+)" % re.escape(name), text, re.M | re.S)
    if not match:
        sys.exit("check_spares: FAIL no setting %s in the plan" % name)
    return match.group(1).strip("{}").split()


def read_lef(paths):
    sizes = {}
    inputs = defaultdict(list)
    outputs = defaultdict(list)
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:1] == ["PIN"]:
                    pin = words[1]
                elif pin and words[:2] == ["DIRECTION", "INPUT"]:
                    inputs[macro].append(pin)
                elif pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                    outputs[macro].append(pin)
    return sizes, inputs, outputs


def read_macro_pins(folder):
    paths = sorted(glob.glob(os.path.join(folder, "lef", "*.lef")))
    if not paths:
        sys.exit("check_spares: FAIL no macro LEF in %s" % folder)
    macros = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"] and len(words) == 2:
                    macro = words[1]
                    macros[macro] = [None, {}]
                elif macro and words[:1] == ["SIZE"]:
                    macros[macro][0] = (float(words[1]), float(words[3]))
                elif macro and words[:1] == ["PIN"]:
                    pin = words[1] if DATA_PIN.match(words[1]) else None
                elif pin and words[:1] == ["RECT"] and pin not in macros[macro][1]:
                    x0, y0, x1, y1 = (float(value) for value in words[1:5])
                    macros[macro][1][pin] = ((x0 + x1) / 2, (y0 + y1) / 2)
    return macros


def place_pin(origin, orient, size, pin):
    """A pin's place in the layout from its place in the LEF and the cell's DEF orientation."""
    x, y = origin
    width, height = size
    px, py = pin
    dx, dy = {"N": (px, py), "S": (width - px, height - py), "FN": (width - px, py),
              "FS": (px, height - py), "W": (height - py, px), "E": (py, width - px),
              "FW": (py, px), "FE": (height - py, width - px)}[orient]
    return x + dx, y + dy


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    orients = {}
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    for statement in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        components[name.replace("\\", "")] = (master, place.group(1) if place else None,
                                             int(place.group(2)) / units if place else None,
                                             int(place.group(3)) / units if place else None)
        if place:
            orients[name.replace("\\", "")] = place.group(4)
    pins = {}
    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S).group(1)
    for statement in section.split(";\n"):
        match = re.search(r"-\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        net, rest = match.groups()
        connections = rest.split("\n  +")[0].split(" + ")[0]
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
            if inst != "PIN":
                pins[(inst.replace("\\", ""), pin)] = net.replace("\\", "")
    return components, pins, orients


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--lef", nargs="+")
    parser.add_argument("--release", default="build/release", help="memory release, for the macro LEFs")
    parser.add_argument("--used", action="store_true",
                        help="spares may be in use (a revision); used ones are listed, not failed")
    args = parser.parse_args()

    settings = open(args.settings).read()
    kinds = tcl_setting(settings, "spare_kinds")
    kinds = dict(zip(kinds[0::2], kinds[1::2]))
    vt = tcl_setting(settings, "vt_base")[0]
    tie = tcl_setting(settings, "spare_tie")[0]
    reach = float(tcl_setting(settings, "spare_reach")[0])
    data_kinds = tcl_setting(settings, "spare_data_kinds")
    share_low, share_high = (float(value) for value in tcl_setting(settings, "spare_share"))
    lefs = args.lef or [os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef", name) for name in
                        ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
                         "asap7sc7p5t_28_R_1x_220121a.lef")]
    sizes, inputs, outputs = read_lef(lefs)
    macros = read_macro_pins(args.release)
    components, pins, orients = read_def(args.def_file)
    failures = []
    for kind in data_kinds:
        if kind not in kinds:
            failures.append("data kind %s is no spare kind" % kind)

    def centre(name):
        master, _, x, y = components[name]
        width, height = sizes.get(master, (0.0, 0.0))
        return x + width / 2, y + height / 2

    # Islands
    islands = defaultdict(dict)
    for name, (master, status, _, _) in components.items():
        match = SPARE.match(name)
        if match:
            islands[int(match.group(1))][match.group(2)] = name
    used = []
    for island, members in sorted(islands.items()):
        expected = dict((kind, "%s_ASAP7_75t_%s" % (cell, vt)) for kind, cell in kinds.items())
        expected["tie"] = "%s_ASAP7_75t_%s" % (tie, vt)
        for kind, master in expected.items():
            name = members.get(kind)
            if name is None:
                failures.append("island %d has no %s" % (island, kind))
                continue
            if components[name][0] != master:
                failures.append("%s is %s, planned %s" % (name, components[name][0], master))
            if components[name][1] != "FIXED":
                failures.append("%s is not fixed" % name)
        tie_net = pins.get((members.get("tie", ""), "L"))
        for kind in kinds:
            name = members.get(kind)
            if name is None:
                continue
            connected = pins_by_inst(pins, name)
            tied = [pin for pin in inputs[components[name][0]] if connected.get(pin) == tie_net]
            output = "QN" if kind == "flop" else "Y"
            floating = [pin for pin in inputs[components[name][0]] if pin not in connected]
            if floating:
                failures.append("%s: input %s left open" % (name, " ".join(floating)))
                continue
            state = None
            if kind == "flop":
                if connected.get("D") != tie_net:
                    state = "D not on the tie net"
                elif "CLK" not in connected or "SE" not in connected or "SI" not in connected:
                    state = "clock or scan pin open"
            else:
                if output in connected:
                    state = "output connected"
                elif len(tied) != len(inputs[components[name][0]]) or not tied:
                    state = "input not on the tie net"
            if state:
                if args.used:
                    used.append("%s (%s)" % (name, state))
                else:
                    failures.append("%s: %s" % (name, state))

    # Share of placed cells
    logic = [name for name, (master, status, _, _) in components.items()
             if status and not PHYSICAL.match(master) and master in sizes]
    spares = [name for name in logic if SPARE.match(name) and not name.endswith("_tie")]
    share = 100.0 * len(spares) / len(logic)
    print("spares: %d islands, %d spare cells (%s each), %.2f%% of %d placed cells"
          % (len(islands), len(spares), len(kinds), share, len(logic)))
    if not share_low <= share <= share_high:
        failures.append("share %.2f%% outside %.1f to %.1f%%" % (share, share_low, share_high))

    # Reach of each kind
    logic_cells = [centre(name) for name in logic if not SPARE.match(name)]
    places = {}
    for kind in kinds:
        places[kind] = [centre(members[kind]) for members in islands.values() if kind in members]
    for kind in kinds:
        if not places[kind]:
            failures.append("no spare %s" % kind)
            continue
        worst = 0.0
        worst_at = None
        for x, y in logic_cells:
            nearest = min(abs(x - sx) + abs(y - sy) for sx, sy in places[kind])
            if nearest > worst:
                worst, worst_at = nearest, (x, y)
        print("spares: %-6s %3d, farthest logic cell %.1f um away at (%.1f, %.1f)"
              % (kind, len(places[kind]), worst, worst_at[0], worst_at[1]))
        if worst > reach:
            failures.append("a logic cell at (%.1f, %.1f) is %.1f um from the nearest %s, over %.1f"
                            % (worst_at[0], worst_at[1], worst, kind, reach))

    # Reach of each data kind from the macro data pins
    data_pins = []
    for name, (master, status, x, y) in sorted(components.items()):
        if master in macros and status:
            size, macro_pins = macros[master]
            for pin, place in sorted(macro_pins.items()):
                data_pins.append(("%s/%s" % (name, pin), place_pin((x, y), orients[name], size, place)))
    print("spares: %d macro data pins (wd_in, rd_out)" % len(data_pins))
    if not data_pins:
        failures.append("no macro data pins in the layout")
    for kind in data_kinds:
        if not places.get(kind) or not data_pins:
            continue
        distances = [(min(abs(x - sx) + abs(y - sy) for sx, sy in places[kind]), pin)
                     for pin, (x, y) in data_pins]
        worst, worst_pin = max(distances)
        over = sum(1 for distance, _ in distances if distance > reach)
        print("spares: %-6s farthest macro data pin %.1f um away at %s, %d over %.1f"
              % (kind, worst, worst_pin, over, reach))
        if over:
            failures.append("%d macro data pins are over %.1f um from the nearest %s, %s at %.1f um"
                            % (over, reach, kind, worst_pin, worst))

    # Clock nets of the spare flops: each must also clock a register. Those that lie within the
    # clock reach of an ungated register must be on such a register's leaf.
    nets = defaultdict(list)
    for (inst, pin), net in pins.items():
        nets[net].append((inst, pin))
    clock_reach = float(tcl_setting(settings, "spare_clock_reach")[0])

    def driver_of(net):
        for inst, pin in nets.get(net, []):
            if inst in components and pin in outputs[components[inst][0]]:
                return inst
        return None

    def ungated(inst):
        net = pins.get((inst, "CLK"))
        for _ in range(64):
            driver = driver_of(net)
            if driver is None:
                return net == "clk"
            master = components[driver][0]
            if master.startswith("ICG"):
                return False
            if not re.match(r"^(BUF|INV|CKINV|HB)", master):
                return False
            net = pins.get((driver, "A"))
        return False

    registers = [centre(name) for name, (master, _, _, _) in components.items()
                 if master.startswith("SDFH") and not SPARE.match(name) and ungated(name)]
    clock_nets = sorted(set(net for (inst, pin), net in pins.items()
                            if pin == "CLK" and SPARE.match(inst) and SPARE.match(inst).group(2) == "flop"))
    alone = 0
    for net in clock_nets:
        drivers = [inst for inst, pin in nets[net]
                   if inst in components and pin in outputs[components[inst][0]]]
        loads = sorted(inst for inst, pin in nets[net] if inst not in drivers and inst in components)
        if drivers and loads and all(SPARE.match(inst) for inst in loads):
            alone += 1
            near = [(min(abs(x - rx) + abs(y - ry) for rx, ry in registers), inst)
                    for inst, (x, y) in ((inst, centre(inst)) for inst in loads)]
            distance, inst = min(near)
            print("spares: %s clocks only spare flops (%s), the nearest ungated register %.1f um from %s"
                  % (drivers[0], " ".join(loads), distance, inst))
            failures.append("%s drives only spare flops (%s on %s), %s with an ungated register %.1f um away"
                            % (drivers[0], " ".join(loads), net, inst, distance))
    # Measured between placement origins, as the flow picks the hosts
    origins = [components[name][2:4] for name, (master, _, _, _) in components.items()
               if master.startswith("SDFH") and not SPARE.match(name) and ungated(name)]
    gated = 0
    free = []
    for name, (master, _, x, y) in sorted(components.items()):
        match = SPARE.match(name)
        if not match or match.group(2) != "flop":
            continue
        if ungated(name):
            free.append(name)
            continue
        gated += 1
        distance = min(abs(x - rx) + abs(y - ry) for rx, ry in origins)
        if distance <= clock_reach:
            failures.append("%s is behind a clock gate, though an ungated register is %.1f um away"
                            % (name, distance))
    print("spares: spare flops on the ungated clock: %s" % " ".join(free))
    print("spares: spare flops on %d clock nets, %d of them with spare flops alone; %d spare flops behind "
          "a clock gate; %d ungated registers" % (len(clock_nets), alone, gated, len(registers)))

    for line in used:
        print("spares: in use %s" % line)
    for line in failures:
        print("check_spares: FAIL %s" % line)
    if failures:
        return 1
    print("check_spares: PASS")
    return 0


def pins_by_inst(pins, name):
    if not hasattr(pins_by_inst, "index"):
        index = defaultdict(dict)
        for (inst, pin), net in pins.items():
            index[inst][pin] = net
        pins_by_inst.index = index
    return pins_by_inst.index.get(name, {})


if __name__ == "__main__":
    sys.exit(main())
