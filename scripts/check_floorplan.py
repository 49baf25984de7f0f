#!/usr/bin/env python3
"""Hold a placed or routed DEF of orford_txg to the floorplan and scan targets.

    check_floorplan.py PLACED.def [--floorplan FLOORPLAN.def] [--release build/release]

Checks the outline, the starting utilization (from the floorplan DEF, which holds the scan
netlist before any placement buffers), the monitor keep-out, pin sides, macro rows and
orientations, the scan chains once they are stitched, and that no signal wire runs above the
top signal layer. Every failure prints a FAIL line; the exit code is 1 if there was any.
"""
import argparse
import json
import os
import re
import subprocess
import sys

# Starting utilization may lie this far from the target before the outline must be sized again
UTILIZATION_TOLERANCE = 0.01

# Monitor keep-out of the specification (Targets), held apart from the flow's settings
KEEPOUT_SIZE = 12.0
KEEPOUT_LAYERS = ("M1", "M2", "M3")

DEF_ORIENT = {"N": "R0", "S": "R180", "FS": "MX", "FN": "MY", "E": "R270", "W": "R90",
              "FE": "MYR90", "FW": "MXR90"}
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


class Check:
    def __init__(self):
        self.failures = 0

    def fail(self, message):
        print(f"FAIL: {message}")
        self.failures += 1

    def ok(self, message):
        print(f"ok: {message}")

    def expect(self, condition, good, bad):
        if condition:
            self.ok(good)
        else:
            self.fail(bad)
        return condition


def load_settings(root):
    """Evaluate flow/settings.tcl in tclsh and return its variables."""
    script = f"""
        source {os.path.join(root, 'flow', 'settings.tcl')}
        foreach name [info vars] {{
            if {{$name in {{argv argv0 argc env tcl_interactive tcl_library tcl_version tcl_patchLevel
                         auto_path tcl_pkgPath auto_index errorCode errorInfo tcl_platform}}}} continue
            if {{[array exists $name]}} continue
            puts "$name\\t[string map {{"\\n" " "}} [set $name]]"
        }}
    """
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def tcl_list(value):
    return value.split()


def floats(value):
    return [float(item) for item in value.split()]


# LEF: sizes and pin directions of masters, default widths of layers
def read_lef(paths):
    masters = {}
    widths = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^LAYER (\S+)(.*?)^END \1", text, re.M | re.S):
            width = re.search(r"^\s*WIDTH ([\d.]+)", match.group(2), re.M)
            if width:
                widths[match.group(1)] = float(width.group(1))
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            pins = {}
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INPUT"
            klass = re.search(r"CLASS (\w+)", body)
            masters[match.group(1)] = {
                "size": (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0),
                "pins": pins,
                "class": klass.group(1) if klass else "",
            }
    return masters, widths


def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS)\s+\d+\s*;(.*?)^END \1", text, re.M | re.S):
        found[match.group(1)] = match.group(2)
    return found


def statements(body):
    for chunk in body.split(";"):
        chunk = chunk.strip()
        if chunk.startswith("-"):
            yield chunk[1:].strip()


class Design:
    def __init__(self, path, masters, widths):
        text = open(path).read()
        units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        self.scale = 1.0 / units
        die = [float(value) * self.scale for value in re.findall(r"-?\d+", re.search(r"DIEAREA(.*?);", text).group(1))]
        self.die = (min(die[0::2]), min(die[1::2]), max(die[0::2]), max(die[1::2]))
        self.masters = masters
        self.widths = widths
        parts = sections(text)
        self.components = {}
        for statement in statements(parts.get("COMPONENTS", "")):
            words = statement.split()
            name, master = words[0], words[1]
            place = re.search(r"\+ (PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
            location = None
            orient = None
            status = None
            if place:
                status = place.group(1)
                location = (float(place.group(2)) * self.scale, float(place.group(3)) * self.scale)
                orient = DEF_ORIENT.get(place.group(4), place.group(4))
            self.components[name] = {"master": master, "location": location, "orient": orient, "status": status}
        self.pins = {}
        for statement in statements(parts.get("PINS", "")):
            name = statement.split()[0]
            net = re.search(r"\+ NET (\S+)", statement)
            layer = re.search(r"\+ LAYER (\S+)", statement)
            direction = re.search(r"\+ DIRECTION (\w+)", statement)
            place = re.search(r"\+ (PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            self.pins[name] = {
                "net": net.group(1) if net else None,
                "layer": layer.group(1) if layer else None,
                "direction": direction.group(1) if direction else "INPUT",
                "location": (float(place.group(2)) * self.scale, float(place.group(3)) * self.scale) if place else None,
            }
        self.placement_blockages = []
        self.layer_blockages = []
        for statement in statements(parts.get("BLOCKAGES", "")):
            rect = [float(value) * self.scale for value in re.findall(r"-?\d+", statement.split("RECT", 1)[1])[:4]] if "RECT" in statement else None
            if rect is None:
                continue
            rect = (min(rect[0], rect[2]), min(rect[1], rect[3]), max(rect[0], rect[2]), max(rect[1], rect[3]))
            if statement.startswith("PLACEMENT"):
                soft = "+ SOFT" in statement or "+ PARTIAL" in statement
                self.placement_blockages.append((rect, soft))
            elif statement.startswith("LAYER"):
                self.layer_blockages.append((statement.split()[1], rect))
        self.special_shapes = list(self.route_shapes(parts.get("SPECIALNETS", ""), special=True))
        self.nets = {}
        self.net_layers = {}
        self.signal_shapes = []
        for statement in statements(parts.get("NETS", "")):
            name = statement.split()[0]
            head = statement.split("+", 1)[0]
            self.nets[name] = [(inst, pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
            for shape in self.route_shapes(" ".join(["-", statement]), special=False):
                self.signal_shapes.append((name,) + shape)
        self.inst_pins = {}
        for net, terms in self.nets.items():
            for inst, pin in terms:
                self.inst_pins.setdefault(inst, {})[pin] = net

    def route_shapes(self, body, special):
        """Yield (layer, rect) for every wire segment and via point of routed wiring."""
        for statement in statements(body):
            for part in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|\bNEW\b", statement)[1:]:
                part = part.split("+")[0]
                words = part.split()
                if not words:
                    continue
                layer = words[0]
                width = None
                if special and len(words) > 1 and re.fullmatch(r"\d+", words[1]):
                    width = float(words[1]) * self.scale
                if width is None:
                    width = self.widths.get(layer, 0.0)
                half = width / 2
                points = []
                last = [None, None]
                for x, y in POINT.findall(part):
                    x = last[0] if x == "*" else float(x) * self.scale
                    y = last[1] if y == "*" else float(y) * self.scale
                    last = [x, y]
                    points.append((x, y))
                for (x0, y0), (x1, y1) in zip(points, points[1:]):
                    extension = 0.0 if special else half
                    if y0 == y1:
                        rect = (min(x0, x1) - extension, y0 - half, max(x0, x1) + extension, y0 + half)
                    else:
                        rect = (x0 - half, min(y0, y1) - extension, x0 + half, max(y0, y1) + extension)
                    yield layer, rect
                if len(points) == 1:
                    x, y = points[0]
                    yield layer, (x - half, y - half, x + half, y + half)
                rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", part)
                if rect and points:
                    x, y = points[-1]
                    dx0, dy0, dx1, dy1 = (float(value) * self.scale for value in rect.groups())
                    yield layer, (x + dx0, y + dy0, x + dx1, y + dy1)

    def box(self, name):
        component = self.components[name]
        width, height = self.masters[component["master"]]["size"]
        if component["orient"] in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        x, y = component["location"]
        return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def area(rect):
    return (rect[2] - rect[0]) * (rect[3] - rect[1])


def is_tap(master):
    return master.startswith(("TAPCELL", "FILLER", "DECAP"))


def keepout_box(die):
    """The keep-out where a chip plan places it, one third of the die width in from the west edge and at mid-height."""
    x = die[0] + (die[2] - die[0]) / 3
    y = (die[1] + die[3]) / 2
    half = KEEPOUT_SIZE / 2
    return (x - half, y - half, x + half, y + half)


def check_outline(check, design, settings):
    die = floats(settings["die_area"])
    check.expect(all(abs(a - b) < 0.001 for a, b in zip(design.die, die)),
                 f"die {design.die} as set", f"die {design.die} is not the settings' {die}")
    width = design.die[2] - design.die[0]
    height = design.die[3] - design.die[1]
    check.expect(abs(width / height - 1.5) < 0.005, f"die aspect {width / height:.4f}",
                 f"die aspect {width / height:.4f} is not 3:2")


def check_utilization(check, floorplan, settings):
    core = floats(settings["core_area"])
    cells = 0.0
    macros = 0.0
    for name, component in floorplan.components.items():
        master = floorplan.masters.get(component["master"])
        if master is None:
            check.fail(f"no LEF for {component['master']}")
            continue
        width, height = master["size"]
        if master["class"] == "BLOCK":
            macros += width * height
        elif not is_tap(component["master"]):
            cells += width * height
    utilization = (cells + macros) / area(core)
    target = float(settings["target_utilization"])
    check.expect(abs(utilization - target) <= UTILIZATION_TOLERANCE,
                 f"utilization at floorplan {utilization:.4f} (cells {cells:.0f} um2, macros {macros:.0f} um2)",
                 f"utilization at floorplan {utilization:.4f} is off the target {target} by more than {UTILIZATION_TOLERANCE}")


def check_keepout(check, design):
    keepout = keepout_box(design.die)
    box = "({:.3f}, {:.3f}) to ({:.3f}, {:.3f})".format(*keepout)
    check.expect(any(covers(rect, keepout) and not soft for rect, soft in design.placement_blockages),
                 f"hard placement blockage over the keep-out {box}", f"no hard placement blockage covers the keep-out {box}")
    for layer in KEEPOUT_LAYERS:
        check.expect(any(name == layer and covers(rect, keepout) for name, rect in design.layer_blockages),
                     f"routing obstruction on {layer}", f"no routing obstruction on {layer} covers the keep-out {box}")
    inside = [name for name, component in design.components.items()
              if component["location"] and overlaps(design.box(name), keepout)]
    check.expect(not inside, "no cell in the keep-out", f"{len(inside)} cells in the keep-out, such as {inside[:3]}")
    layers = set(KEEPOUT_LAYERS)
    shapes = [(layer, rect) for layer, rect in design.special_shapes if layer in layers and overlaps(rect, keepout)]
    shapes += [(layer, rect) for _, layer, rect in design.signal_shapes if layer in layers and overlaps(rect, keepout)]
    check.expect(not shapes, "no M1 to M3 shape in the keep-out",
                 f"{len(shapes)} shapes on {sorted({layer for layer, _ in shapes})} in the keep-out")


def check_pins(check, design, settings):
    left, bottom, right, top = design.die
    sides = {"west": ("west_pins", lambda x, y: abs(x - left) < 0.5),
             "east": ("east_pins", lambda x, y: abs(x - right) < 0.5),
             "north": ("north_pins", lambda x, y: abs(y - top) < 0.5),
             "south": ("south_pins", lambda x, y: abs(y - bottom) < 0.5)}
    placed = 0
    for side, (key, on_side) in sides.items():
        patterns = [re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$") for pattern in tcl_list(settings[key])]
        wrong = []
        for name, pin in design.pins.items():
            if name in ("VDD", "VSS") or not any(pattern.match(name) for pattern in patterns):
                continue
            placed += 1
            if pin["location"] is None or not on_side(*pin["location"]):
                wrong.append(name)
        check.expect(not wrong, f"{side} pins on the {side} edge", f"{len(wrong)} {side} pins off their edge, such as {wrong[:3]}")
    signal_pins = [name for name in design.pins if name not in ("VDD", "VSS")]
    check.expect(placed == len(signal_pins), f"{placed} pins assigned to a side",
                 f"{len(signal_pins) - placed} pins belong to no side")


def check_macros(check, design, settings):
    core = floats(settings["core_area"])
    macros = {name[:-len(".u_ram")]: name for name, component in design.components.items()
              if design.masters.get(component["master"], {}).get("class") == "BLOCK"}
    north = tcl_list(settings["north_row"])
    south = tcl_list(settings["south_row"])
    tags = tcl_list(settings["tag_cluster"])
    queue = settings["lookup_queue"]
    expected = set(north + south + tags + [queue])
    check.expect(set(macros) == expected, f"{len(macros)} macros as planned",
                 f"macros differ from the plan: missing {sorted(expected - set(macros))}, extra {sorted(set(macros) - expected)}")
    if not expected <= set(macros):
        return
    channel = float(settings["macro_channel"])
    edge_gap = float(settings["macro_edge_gap"])
    for row, orients, edge in ((north, tcl_list(settings["north_orient"]), "north"),
                               (south, tcl_list(settings["south_orient"]), "south")):
        boxes = [design.box(macros[name]) for name in row]
        turned = [name for slot, name in enumerate(row) if design.components[macros[name]]["orient"] != orients[slot % 2]]
        check.expect(not turned, f"{edge} row orientations {'/'.join(orients)}", f"{edge} row macros turned: {turned}")
        # The floorplan puts each clock pin on an M4 track, away from the core edge, so a row may
        # stand up to one track pitch (0.048 um) further in than the gap.
        if edge == "north":
            inset = [core[3] - box[3] - edge_gap for box in boxes]
        else:
            inset = [box[1] - core[1] - edge_gap for box in boxes]
        depths = " to ".join(f"{value + edge_gap:.3f}" for value in sorted({min(inset), max(inset)}))
        check.expect(all(-0.001 < value < 0.05 for value in inset), f"{edge} row {edge_gap:.2f} um inside the {edge} core edge",
                     f"{edge} row is {depths} um inside the {edge} core edge, planned {edge_gap:.2f}")
        order = all(boxes[k][2] <= boxes[k + 1][0] for k in range(len(boxes) - 1))
        gaps = [boxes[k + 1][0] - boxes[k][2] for k in range(0, len(boxes) - 1, 2)]
        check.expect(order and all(abs(gap - channel) < 1.0 for gap in gaps),
                     f"{edge} row in order west to east, pin channels {min(gaps):.2f} to {max(gaps):.2f} um",
                     f"{edge} row out of order or pin channels {gaps} not about {channel} um")
        middle = (boxes[0][0] + boxes[-1][2]) / 2
        check.expect(abs(middle - (core[0] + core[2]) / 2) < 1.0, f"{edge} row centred",
                     f"{edge} row centre {middle:.2f} is off the core centre")
    tag_orients = {design.components[macros[name]]["orient"] for name in tags}
    check.expect(tag_orients <= set(tcl_list(settings["south_orient"])), "tag macros face each other",
                 f"tag macro orientations {sorted(tag_orients)}")
    tag_boxes = [design.box(macros[name]) for name in tags]
    cx = (min(box[0] for box in tag_boxes) + max(box[2] for box in tag_boxes)) / 2
    cy = (min(box[1] for box in tag_boxes) + max(box[3] for box in tag_boxes)) / 2
    check.expect(abs(cx - (core[0] + core[2]) / 2) < 2.0 and abs(cy - (core[1] + core[3]) / 2) < 2.0,
                 "tag cluster at the middle of the band", f"tag cluster centre ({cx:.1f}, {cy:.1f}) is off the middle")
    queue_box = design.box(macros[queue])
    check.expect(abs(queue_box[0] - core[0]) < 0.1 and abs(queue_box[3] - core[3]) < 0.1,
                 "lookup queue in the north-west corner", "lookup queue is not in the north-west corner")
    boxes = {name: design.box(macros[name]) for name in expected}
    names = sorted(boxes)
    clash = [(a, b) for i, a in enumerate(names) for b in names[i + 1:] if overlaps(boxes[a], boxes[b])]
    outside = [name for name in names if not covers(core, boxes[name])]
    loose = [name for name in names if design.components[macros[name]]["status"] not in ("FIXED", "FIRM", "COVER")
             and design.components[macros[name]]["status"] != "PLACED"]
    check.expect(not clash and not outside and not loose, "macros inside the core, apart and placed",
                 f"macros overlapping {clash[:2]}, outside the core {outside}, unplaced {loose}")


def clean(name):
    return name.replace("\\", "")


def driver(design, net):
    """The input port or cell output that drives a net."""
    for inst, pin in design.nets.get(net, []):
        if inst == "PIN":
            if design.pins[pin]["direction"] == "INPUT":
                return ("PIN", pin)
            continue
        master = design.masters.get(design.components[inst]["master"], {})
        if master.get("pins", {}).get(pin) == "OUTPUT":
            return (inst, pin)
    return None


def through_buffers(design, net, limit=64):
    """The driver of a net, followed back through buffers and inverters, and whether it arrives inverted."""
    inverted = False
    for _ in range(limit):
        source = driver(design, net)
        if source is None or source[0] == "PIN":
            return source, inverted
        inst = source[0]
        master = design.components[inst]["master"]
        if re.match(r"^(INV|CKINV)", master):
            inverted = not inverted
        elif not re.match(r"^(BUF|HB)", master):
            return source, inverted
        net = design.inst_pins[inst].get("A")
    return None, inverted


def clock_root(design, inst):
    """The clock port that a register's clock pin traces back to, through the tree and clock gates."""
    net = design.inst_pins.get(inst, {}).get("CLK")
    for _ in range(64):
        source = driver(design, net) if net else None
        if source is None:
            return None
        name, pin = source
        if name == "PIN":
            return pin
        master = design.components[name]["master"]
        if master.startswith("ICG"):
            net = design.inst_pins[name].get("CLK")
        elif re.match(r"^(BUF|HB|INV|CKINV)", master):
            net = design.inst_pins[name].get("A")
        else:
            return None
    return None


def check_scan(check, design, settings):
    flops = [name for name, component in design.components.items() if component["master"].startswith("SDFH")]
    plain = [name for name, component in design.components.items() if component["master"].startswith("DFFHQN")]
    first_stage = re.compile(settings["sync_first_stage"])
    swapped = [name for name in plain if not first_stage.search(clean(name))]
    check.expect(not swapped, f"{len(flops)} scan flops, {len(plain)} synchronizer first stages kept plain",
                 f"{len(swapped)} flops not swapped for scan flops, such as {swapped[:3]}")
    stuck = [name for name in flops if first_stage.search(clean(name))]
    check.expect(not stuck, "no synchronizer first stage is a scan flop", f"synchronizer first stages in scan: {stuck[:3]}")

    # Scan enable reaches every scan flop and clock gate through buffers alone
    enables = [name for name in flops] + [name for name, component in design.components.items()
                                          if component["master"].startswith("ICG")]
    loose = [name for name in enables
             if through_buffers(design, design.inst_pins.get(name, {}).get("SE")) != (("PIN", "scan_en"), False)]
    check.expect(not loose, f"scan_en on SE of {len(enables)} flops and clock gates",
                 f"{len(loose)} SE pins not on scan_en, such as {loose[:3]}")

    # Chains from their output port back to the input port, each through buffers alone
    chains = int(settings["scan_chains"])
    ends = [(f"scan_in[{k}]", f"scan_out[{k}]", "clk") for k in range(chains)]
    ends.append(("rng_scan_in", "rng_scan_out", "rng_clk"))
    seen = set()
    for scan_in, scan_out, clock in ends:
        pin = design.pins.get(scan_out)
        if pin is None or pin["net"] is None:
            check.fail(f"{scan_out} has no net")
            continue
        order = []
        source, _ = through_buffers(design, pin["net"])
        while source is not None and source[0] != "PIN":
            inst = source[0]
            if not design.components[inst]["master"].startswith("SDFH") or inst in order:
                break
            order.append(inst)
            source, _ = through_buffers(design, design.inst_pins[inst].get("SI"))
        if source != ("PIN", scan_in):
            check.fail(f"chain {scan_in} to {scan_out} is broken after {len(order)} flops (reached {source})")
            continue
        clocks = {clock_root(design, inst) for inst in order}
        check.expect(clocks == {clock}, f"chain {scan_in} to {scan_out}: {len(order)} flops on {clock}",
                     f"chain {scan_in} to {scan_out} mixes clocks {sorted(str(item) for item in clocks)}")
        seen.update(order)
    missing = [name for name in flops if name not in seen]
    check.expect(not missing, f"every scan flop on a chain ({len(seen)})", f"{len(missing)} scan flops on no chain, such as {missing[:3]}")


def check_layers(check, design, settings):
    top = settings["signal_layers"].split("-")[1]
    order = [f"M{k}" for k in range(1, 10)]
    allowed = set(order[:order.index(top) + 1])
    high = {layer for _, layer, _ in design.signal_shapes if layer.startswith("M") and layer not in allowed}
    check.expect(not high and settings["signal_layers"].split("-")[1] == "M7",
                 f"signal wires on {min(allowed)} to {top} only", f"signal wires on {sorted(high)}")
    pins = [name for name, pin in design.pins.items() if name not in ("VDD", "VSS") and pin["layer"] not in allowed]
    check.expect(not pins, "signal pins below M8", f"signal pins on upper layers: {pins[:3]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("def_file")
    parser.add_argument("--floorplan", help="floorplan DEF, for the starting utilization")
    parser.add_argument("--release", default="build/release")
    args = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    settings = load_settings(root)
    platform = settings["platform_dir"]
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in (settings["vt_base"], settings["vt_fast"])]
    lefs += [os.path.join(args.release, "lef", f"{shape}.lef") for shape in ("fakeram_256x64", "fakeram7_128x64", "fakeram7_64x28")]
    masters, widths = read_lef(lefs)

    check = Check()
    design = Design(args.def_file, masters, widths)
    check_outline(check, design, settings)
    if args.floorplan:
        check_utilization(check, Design(args.floorplan, masters, widths), settings)
    else:
        check.fail("no floorplan DEF given, so the starting utilization was not checked")
    check_keepout(check, design)
    check_pins(check, design, settings)
    check_macros(check, design, settings)
    stitched = design.pins.get("scan_in[0]", {}).get("net") and len(design.nets.get(design.pins["scan_in[0]"]["net"], [])) > 1
    if stitched:
        check_scan(check, design, settings)
    else:
        print("note: scan chains not stitched yet, not checked")
    check_layers(check, design, settings)

    print(f"check_floorplan: {check.failures} failures")
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
