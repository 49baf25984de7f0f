#!/usr/bin/env python3
"""Two slices at a chip top, from one outline's hand-off views: chip_top.py prepare|obstruction|wires|timing"""
import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from check_handoff import liberty_ports, netlist_ports  # noqa: E402
from liberty_ports import CLOCKS, SIDES, UNTIMED, Driver, cell_pins, parse_liberty, read_sdc  # noqa: E402

SLICES = ("slice0", "slice1")
# The ring runs from the first slice's outputs into the second's inputs, as on the chip's ring
RING = {"rng_out_valid": "rng_in_valid", "rng_scan_out": "rng_scan_in"}
RING.update({f"rng_out_data[{bit}]": f"rng_in_data[{bit}]" for bit in range(8)})
RING_NETS = {"rng_out_valid": "ring_valid", "rng_in_valid": "ring_valid", "rng_out_data": "ring_data",
             "rng_in_data": "ring_data", "rng_scan_out": "ring_scan", "rng_scan_in": "ring_scan"}
# The chip's side for each port group, from the integration notes; clocks and resets sit south.
# Each slice takes its clocks from pins of its own, which stand for the leaves of the chip's tree.
CHIP_SIDES = {"west": "left", "east": "right", "north": "top", "south": "bottom", "scan": "bottom"}
# Ports whose chip pins lie beyond the other slice: the second slice's west ports and the first's
# east ports run round the other slice, some 500 um unbuffered
CROSSING = {(SLICES[1], "west"), (SLICES[0], "east")}
# Routing room around and between the slices, in um, and the grid that keeps every layer's tracks
# in step with the slices' own: the least common multiple of the M2 to M7 pitches and the row height
MARGIN = 25.92
GAP = 17.28
GRID = 8.64


def side_of(port):
    if port in CLOCKS or port in ("rst_n", "rng_rst_n"):
        return "south"
    for side, prefixes in SIDES:
        if port.startswith(prefixes):
            return side
    raise ValueError(f"port {port} fits no side of the integration notes")


def read_lef(path, cell):
    """Size, pins (direction and shapes by layer) and obstructions of the block's abstract."""
    lines = open(path).read().splitlines()
    macro, size, pins, obstructions = False, None, {}, {}
    target, layer, pin = None, None, None
    for number, raw in enumerate(lines, 1):
        line = raw.split("#")[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        if words[0] == "MACRO":
            macro = words[1] == cell
            continue
        if not macro:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "shapes": []}
            target = None
        elif words[0] == "DIRECTION" and pin:
            pins[pin]["direction"] = words[1].lower()
        elif words[0] == "PORT":
            target = pins[pin]["shapes"]
        elif words[0] == "OBS":
            pin, target = None, "obs"
        elif words[0] == "LAYER" and target is not None:
            layer = words[1]
        elif words[0] == "RECT" and target is not None:
            box = tuple(float(value) for value in words[-4:])
            if target == "obs":
                obstructions.setdefault(layer, []).append(box)
            else:
                target.append((layer, box))
        elif words[0] == "POLYGON":
            raise ValueError(f"{path}:{number}: polygon shapes are not read")
        elif words[0] == "END" and len(words) > 1 and words[1] == cell:
            macro = False
        elif words[0] == "END" and pin and len(words) > 1 and words[1] == pin:
            pin, target = None, None
        elif words[0] == "END" and target == "obs" and len(words) == 1:
            target = None
    if size is None or not pins:
        raise ValueError(f"{path}: no MACRO {cell} with a size and pins")
    return size, pins, obstructions


def snap(value):
    return math.ceil(value / GRID - 1e-9) * GRID


def chip_port(slice_name, port):
    """The chip pin that a slice's port goes to, or None where the ring joins the slices."""
    if slice_name == SLICES[0] and port in RING:
        return None
    if slice_name == SLICES[1] and port in RING.values():
        return None
    return f"{slice_name}_{port}"


def bus_of(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def write_netlist(path, cell, ports):
    """Chip netlist: both slices, the ring between them, every other port on a chip pin."""
    buses = {}
    for port in ports:
        base, bit = bus_of(port)
        buses.setdefault(base, []).append(bit)
    declarations, chip_ports, connections = [], [], {name: [] for name in SLICES}
    for slice_name in SLICES:
        for base, bits in sorted(buses.items()):
            direction = ports[f"{base}[{bits[0]}]" if bits[0] is not None else base]
            if direction == "inout":
                continue
            width = "" if bits[0] is None else f"[{max(bits)}:{min(bits)}] "
            first = f"{base}[{bits[0]}]" if bits[0] is not None else base
            target = chip_port(slice_name, first)
            if target is None:
                net = RING_NETS[base]
                if slice_name == SLICES[0]:
                    declarations.append(f"  wire {width}{net};")
            else:
                net = bus_of(target)[0]
                if net not in chip_ports:
                    chip_ports.append(net)
                    declarations.append(f"  {direction} {width}{net};")
            connections[slice_name].append(f"    .{base}({net})")
    text = [f"module chip_top ({', '.join(chip_ports)});"] + declarations + [""]
    for slice_name in SLICES:
        text.append(f"  {cell} {slice_name} (")
        text.append(",\n".join(connections[slice_name]))
        text.append("  );")
    text.append("endmodule")
    with open(path, "w") as stream:
        stream.write("\n".join(text) + "\n")


def tcl_list(items):
    return "{" + " ".join(items) + "}"


def translate_sdc(source, cell, ports, offsets, clock_pins):
    """The slice's constraints of one grade and mode at the chip top, for one corner. Port delays
    count from the slice's clock pin (-reference_pin), the mean arrival there being the SDC's
    mean less the driving cell's delay into the slice's clock pin."""

    def chip_objects(patterns, slices=SLICES):
        found = []
        for slice_name in slices:
            for pattern in patterns:
                base = pattern.replace("[*]", "")
                members = [port for port in ports if port == pattern or (pattern.endswith("[*]") and bus_of(port)[0] == base)]
                if not members:
                    raise ValueError(f"{source}: {pattern} names no port of the slice")
                targets = {chip_port(slice_name, port) for port in members}
                targets.discard(None)
                if not targets:
                    continue
                found.append(f"{slice_name}_{pattern}")
        return sorted(set(found))

    out = [f"# Chip top of two slices, translated from {os.path.basename(source)}"]
    for line in open(source).read().splitlines():
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        ports_arg = re.search(r"\[get_ports \{([^}]*)\}\]$", text)
        patterns = ports_arg.group(1).split() if ports_arg else []
        head = text[:ports_arg.start()].rstrip() if ports_arg else text
        delay = re.fullmatch(r"set_(input|output)_delay -clock (\S+) -reference_pin \[get_pins \{[^}]*\}\] -(max|min) ([-\d.]+)", head)
        if text.startswith(("set_clock_uncertainty", "set_propagated_clock")):
            out.append(text)
        elif re.fullmatch(r"create_clock -name \S+ -period [\d.]+", head) and ports_arg:
            out.append(f"{head} [get_ports {tcl_list(chip_objects(patterns))}]")
        elif delay:
            direction, clock, bound, value = delay.groups()
            for slice_name in SLICES:
                objects = chip_objects(patterns, [slice_name])
                if not objects:
                    continue
                offset = offsets[clock]
                shifted = float(value) + offset if direction == "input" else float(value) - offset
                out.append(f"set_{direction}_delay -clock {clock} -reference_pin [get_pins {{{slice_name}/{clock_pins[clock]}}}] "
                           f"-{bound} {shifted:.1f} [get_ports {tcl_list(objects)}]")
        elif re.fullmatch(r"set_input_delay [-\d.]+ -clock \S+", head) and ports_arg:
            out.append(f"{head} [get_ports {tcl_list(chip_objects(patterns))}]")
        elif re.fullmatch(r"set_(driving_cell -lib_cell \S+ -pin \S+|load [\d.]+|case_analysis [01])", head) and ports_arg:
            out.append(f"{head} [get_ports {tcl_list(chip_objects(patterns))}]")
        elif re.fullmatch(r"set_(max_delay -ignore_clock_latency [\d.]+|false_path -hold) -from", head) and ports_arg:
            out.append(f"{head} [get_ports {tcl_list(chip_objects(patterns))}]")
        elif re.fullmatch(r"set_(max_delay -ignore_clock_latency [\d.]+|false_path -hold) -from \[get_clocks \{\S+\}\] "
                          r"-to \[get_clocks \{\S+\}\]", text):
            out.append(text)
        elif re.fullmatch(r"set_timing_derate -(early|late) [\d.]+", text):
            # The slice's arcs carry the derate already, so only the chip's wires and repeaters take
            # it. Clock paths take none: the budgets count from the clock's arrival at the slice's
            # own pin, which a derate would set apart from itself.
            bound, value = text.split()[1:]
            out.append(f"set_timing_derate -data {bound} {value}")
            out.append(f"set_timing_derate -cell_delay {bound} 1.0 [get_lib_cells {{*/{cell}}}]")
        elif re.fullmatch(r"set_timing_derate -cell_delay -(early|late) [\d.]+ \[get_lib_cells \{fakeram[^}]*\}\]", text):
            continue
        else:
            raise ValueError(f"{source}: unparsed line '{text[:80]}'")
    return "\n".join(out) + "\n"


def prepare(args):
    views = {
        "lef": f"{args.handoff}/{args.cell}.lef",
        "gds": f"{args.handoff}/{args.cell}.gds",
        "netlist": f"{args.handoff}/{args.cell}.v",
    }
    for corner in ("ss", "ff"):
        views[f"lib_{corner}"] = f"{args.handoff}/{args.cell}_func_{corner}.lib"
    for grade in args.grades:
        views[f"sdc_{grade}"] = f"{args.handoff}/{args.cell}_{grade}_func.sdc"
    for key in ("lef", "lib_ss", "lib_ff"):
        if getattr(args, key) is not None:
            views[key] = getattr(args, key)
    absent = [path for path in views.values() if not os.path.isfile(path) or os.path.getsize(path) == 0]
    if absent:
        raise ValueError(f"missing or empty views: {' '.join(absent)}")

    # Ports: the netlist's, and the same names and directions in the LEF and both Liberty files
    ports = netlist_ports(views["netlist"], args.cell)
    size, pins, obstructions = read_lef(views["lef"], args.cell)
    pin_directions = {name: pin["direction"] for name, pin in pins.items()}
    for label, found in [("LEF", pin_directions)] + [(views[f"lib_{corner}"], liberty_ports(views[f"lib_{corner}"], args.cell))
                                                    for corner in ("ss", "ff")]:
        signals = {name: direction for name, direction in found.items() if name not in ("VDD", "VSS")}
        if signals != ports:
            differ = sorted(set(signals) ^ set(ports)) or sorted(name for name in ports if signals[name] != ports[name])
            raise ValueError(f"{label}: ports differ from the netlist's ({', '.join(differ[:5])})")

    # Every pin on its side's edge of the block
    width, height = size
    for name in ports:
        side = side_of(name)
        edges = {"west": lambda box: box[0] <= 1e-6, "east": lambda box: box[2] >= width - 1e-6,
                 "north": lambda box: box[3] >= height - 1e-6}
        edge = edges.get(side, lambda box: box[1] <= 1e-6)
        off_edge = [layer for layer, box in pins[name]["shapes"] if not edge(box)]
        if off_edge:
            raise ValueError(f"{views['lef']}: pin {name} has a shape off the {side} edge")

    # Floorplan: two slices side by side, the routing room around them on the kit's track grid
    first_x, first_y = MARGIN, MARGIN
    second_x = snap(first_x + width + GAP)
    die = (0.0, 0.0, snap(second_x + width + MARGIN), snap(first_y + height + MARGIN))
    sides = {edge: [] for edge in CHIP_SIDES.values()}
    for slice_name in SLICES:
        for name in sorted(ports):
            target = chip_port(slice_name, name)
            if target is not None:
                sides[CHIP_SIDES[side_of(name)]].append(target)

    os.makedirs(args.out, exist_ok=True)
    write_netlist(f"{args.out}/chip_top.v", args.cell, ports)
    with open(f"{args.out}/chip_floorplan.tcl", "w") as stream:
        stream.write(f"set chip_cell {args.cell}\n")
        stream.write(f"set chip_lef {views['lef']}\n")
        stream.write(f"set chip_die {{{' '.join(f'{value:.3f}' for value in die)}}}\n")
        stream.write(f"set chip_slices {{{SLICES[0]} {{{first_x:.3f} {first_y:.3f}}} {SLICES[1]} {{{second_x:.3f} {first_y:.3f}}}}}\n")
        for edge, names in sides.items():
            stream.write(f"set chip_pins_{edge} {tcl_list(names)}\n")
        crossing = [chip_port(slice_name, name) for slice_name in SLICES for name in sorted(ports)
                    if (slice_name, side_of(name)) in CROSSING and chip_port(slice_name, name) is not None]
        stream.write(f"set chip_crossing_pins {tcl_list(crossing)}\n")

    # Constraints for each grade and corner
    clock_pins = {}
    for line in open(views[f"sdc_{args.grades[0]}"]):
        match = re.match(r"create_clock -name (\S+) -period \S+ \[get_ports \{(\S+)\}\]", line)
        if match:
            clock_pins[match.group(1)] = match.group(2)
    kit = dict(driver.split("=", 1) for driver in args.driver)
    if sorted(kit) != ["ff", "ss"]:
        raise ValueError("--driver must give the kit's Liberty file of the driving cell at ss and at ff")
    library_pins = {corner: cell_pins(parse_liberty(views[f"lib_{corner}"]), views[f"lib_{corner}"]) for corner in ("ss", "ff")}
    summary = []
    for grade in args.grades:
        constraints = read_sdc(views[f"sdc_{grade}"])
        cell_name, pin_name, _ = constraints["driver"]
        for corner in ("ss", "ff"):
            driver = Driver(kit[corner], cell_name, pin_name)
            offsets = {}
            for clock, port in clock_pins.items():
                if (clock, corner) not in constraints["means"]:
                    raise ValueError(f"{views[f'sdc_{grade}']}: no mean arrival of {clock} at {corner}")
                _, driver_delay = driver.drive("rise", float(library_pins[corner][port].value("rise_capacitance")))
                offsets[clock] = constraints["means"][(clock, corner)] - driver_delay
                summary.append(f"{grade} {corner} {clock}: mean arrival {constraints['means'][(clock, corner)]:.1f} ps, "
                               f"driver {driver_delay:.1f} ps, {offsets[clock]:.1f} ps from the slice's pin")
            with open(f"{args.out}/chip_{grade}_{corner}.sdc", "w") as stream:
                stream.write(translate_sdc(views[f"sdc_{grade}"], args.cell, ports, offsets, clock_pins))

    # Endpoints that the timing must reach: every slice input but the clocks, and every chip output,
    # except the ports without an arc by design
    with open(f"{args.out}/endpoints.txt", "w") as stream:
        for slice_name in SLICES:
            for name, direction in sorted(ports.items()):
                if name in CLOCKS or name in UNTIMED:
                    continue
                side = "reset" if name in ("rst_n", "rng_rst_n") else side_of(name)
                route = "crossing" if (slice_name, side) in CROSSING else "direct"
                if direction == "input":
                    kind = "ring" if chip_port(slice_name, name) is None else side
                    stream.write(f"pin {slice_name}/{name} {kind} {route}\n")
                elif chip_port(slice_name, name) is not None:
                    stream.write(f"port {chip_port(slice_name, name)} {side} {route}\n")
    print(f"chip top: {args.cell} twice, die {die[2]:.2f} x {die[3]:.2f} um, slices at x = {first_x:.2f} and "
          f"{second_x:.2f} um, {sum(len(names) for names in sides.values())} chip pins")
    print("\n".join(summary))


def kit_layers(platform):
    """GDS layer and datatype of each metal's drawing, from the kit's layer properties."""
    text = open(f"{platform}/KLayout/asap7.lyp").read()
    layers = {match.group(3): (int(match.group(1)), int(match.group(2)))
              for match in re.finditer(r"<name>(\d+)\s*/\s*(\d+)\s+(M\d)\s+drawing</name>", text)}
    if len(layers) < 7:
        raise ValueError(f"{platform}: no drawing layers of M1 to M7 in the layer properties")
    return layers


def obstruction(args):
    """Every shape of the block's own layout on a metal layer must lie under the LEF's obstruction
    or pins on that layer, so that a chip's wires can't meet it."""
    import klayout.db as db

    _, pins, obstructions = read_lef(args.lef, args.cell)
    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell for cell in layout.top_cells() if cell.name == args.cell]
    if not tops:
        raise ValueError(f"{args.gds}: no top cell {args.cell}")
    top, unit = tops[0], layout.dbu

    def box(rect):
        return db.Box(*(round(value / unit) for value in rect))

    store = db.DeepShapeStore()
    store.threads = args.threads
    failed = False
    for name, (number, datatype) in sorted(kit_layers(args.platform).items()):
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        shapes = db.Region(top.begin_shapes_rec(index), store)
        if shapes.is_empty():
            continue
        cover = db.Region([box(rect) for rect in obstructions.get(name, [])])
        cover += db.Region([box(rect) for pin in pins.values() for layer, rect in pin["shapes"] if layer == name])
        outside = shapes - cover
        area = outside.area() * unit * unit
        if outside.is_empty():
            print(f"ok   {name}: every shape of the layout lies under the LEF's obstruction or pins")
        else:
            failed = True
            where = outside.bbox()
            print(f"FAIL {name}: {area:.2f} um2 of the layout's shapes lie outside the LEF's obstruction and pins, "
                  f"within x = {where.left * unit:.2f} to {where.right * unit:.2f} um, "
                  f"y = {where.bottom * unit:.2f} to {where.top * unit:.2f} um")
    if failed:
        sys.exit(1)


def wires(args):
    """Routed chip wires against the slices' LEF: each slice pin reached by its own net, and no
    wire or via on an obstructed layer over a slice except on the pin that it joins."""
    import klayout.db as db

    _, pins, obstructions = read_lef(args.lef, args.cell)
    report = open(args.drc).read().strip()
    if report:
        first = report.splitlines()[0]
        raise ValueError(f"{args.drc}: the router left violations ({first.strip()[:80]})")
    kit_lefs = open(args.kit_lefs).read().split()
    if not kit_lefs:
        raise ValueError(f"{args.kit_lefs}: no LEF files")
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in kit_lefs + [args.lef]]
    config.read_lef_with_def = False
    config.produce_net_names = True
    config.net_property_name = "net"
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(args.def_file, options)
    top, unit = layout.top_cell(), layout.dbu

    # Connections of the slices' pins, from the DEF's nets
    text = open(args.def_file).read()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, flags=re.M | re.S)
    if not section:
        raise ValueError(f"{args.def_file}: no NETS section")
    connected = {}
    for statement in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)", statement)
        if match:
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+ ROUTED")[0]):
                connected[(instance, pin.replace("\\", ""))] = match.group(1).replace("\\", "")
    placed = r"^\s*-\s+(\S+)\s+" + re.escape(args.cell) + r"\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+N\s*;"
    placements = {name: (int(x), int(y)) for name, x, y in re.findall(placed, text, flags=re.M)}
    if sorted(placements) != list(SLICES):
        raise ValueError(f"{args.def_file}: expected {' and '.join(SLICES)} placed unrotated, found {sorted(placements)}")
    scale = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, flags=re.M).group(1))

    # Routed metal by layer: wires with their net, vias without
    layer_names = sorted({layer for pin in pins.values() for layer, rect in pin["shapes"]} | set(obstructions))
    wires_by_net, via_metal = {}, {}
    for name in layer_names:
        index = layout.find_layer(name)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            net = shape.property("net")
            polygon = db.Region(shape.polygon) if shape.polygon else db.Region()
            wires_by_net.setdefault(name, {}).setdefault(net, db.Region()).insert(polygon)
    for instance in top.each_inst():
        if instance.cell.name.startswith("VIA"):
            for name in layer_names:
                index = layout.find_layer(name)
                if index is not None and not instance.cell.shapes(index).is_empty():
                    metal = db.Region(instance.cell.begin_shapes_rec(index)).transformed(instance.trans)
                    via_metal.setdefault(name, db.Region()).insert(metal)

    def box(rect, origin):
        return db.Box(*(round(value / unit) for value in rect)).moved(*origin)

    failures, over_obstruction = [], []
    reached = 0
    for slice_name, (x, y) in placements.items():
        origin = (round(x / scale / unit), round(y / scale / unit))
        pin_cover = {}
        for pin_name, pin in sorted(pins.items()):
            for layer, rect in pin["shapes"]:
                pin_cover.setdefault(layer, db.Region()).insert(box(rect, origin))
            net = connected.get((slice_name, pin_name))
            if net is None:
                continue
            if not pin["shapes"]:
                failures.append(f"{slice_name}/{pin_name}: the LEF gives the pin no shape, so net {net} can't reach it")
                continue
            found = False
            for layer, rect in pin["shapes"]:
                area = db.Region(box(rect, origin))
                if not (wires_by_net.get(layer, {}).get(net, db.Region()) & area).is_empty():
                    found = True
                    break
                landing = via_metal.get(layer, db.Region()) & area
                if not landing.is_empty():
                    others = [wires_by_net.get(other, {}).get(net) for other in wires_by_net if other != layer]
                    if any(region is not None and not region.interacting(landing.sized(round(0.1 / unit))).is_empty() for region in others):
                        found = True
                        break
            if found:
                reached += 1
            else:
                failures.append(f"{slice_name}/{pin_name}: no routed metal of net {net} on the pin's shape")

        # Metal over the slice on an obstructed layer, away from its pins
        for layer, rects in sorted(obstructions.items()):
            blocked = db.Region([box(rect, origin) for rect in rects])
            metal = via_metal.get(layer, db.Region()).dup()
            for region in wires_by_net.get(layer, {}).values():
                metal += region
            over = (metal & blocked) - pin_cover.get(layer, db.Region())
            if not over.is_empty():
                where = over.bbox()
                over_obstruction.append(f"{slice_name} {layer}: {over.area() * unit * unit:.4f} um2 of routed metal over the "
                                f"obstruction, within x = {where.left * unit:.2f} to {where.right * unit:.2f} um, "
                                f"y = {where.bottom * unit:.2f} to {where.top * unit:.2f} um")
    for failure in over_obstruction:
        print(f"FAIL {failure}")
    for failure in failures[:10]:
        print(f"FAIL {failure}")
    if len(failures) > 10:
        print(f"FAIL and {len(failures) - 10} more slice pins not reached")
    if over_obstruction or failures or not reached:
        sys.exit(1)
    print(f"wires: {reached} slice pins reached by their nets, no routed metal over an obstruction")


def timing(args):
    """Chip-level slack of every slice port and the ring hop: setup at SS, hold at FF, each grade."""
    failures, rows = [], []
    for grade in args.grades:
        worst = {}
        for corner, check in (("ss", "setup"), ("ff", "hold")):
            path = f"{args.dir}/slack_{grade}_{corner}.txt"
            lines = [line.split() for line in open(path) if line.strip()]
            if not lines:
                raise ValueError(f"{path}: no endpoints")
            for words in lines:
                if len(words) != 4:
                    raise ValueError(f"{path}: unparsed line '{' '.join(words)}'")
                name, side, route, value = words
                untimed = value.upper() == "INF" or abs(float(value)) >= 1e29
                if untimed:
                    # The constraints take the resets off hold, like the slice's own
                    if not (side == "reset" and check == "hold"):
                        failures.append(f"{grade} {corner}: {name} has no {check} check")
                    continue
                slack = float(value)
                if slack < 0 and (check == "hold" or route == "direct"):
                    failures.append(f"{grade} {corner}: {name} misses {check} by {-slack:.1f} ps")
                group = "crossing" if route == "crossing" else side
                key = (group, check)
                if key not in worst or slack < worst[key][0]:
                    worst[key] = (slack, name)

            # Slew and load limits of the slices' pins and the chip's repeaters
            limits = f"{args.dir}/limits_{grade}_{corner}.rpt"
            for line in open(limits):
                match = re.match(r"^(\S+)\s+[-\d.]+\s+[-\d.]+\s+([-\d.]+) \(VIOLATED\)", line)
                if match and route_of(match.group(1)) == "direct":
                    failures.append(f"{grade} {corner}: {match.group(1)} breaks its slew or load limit by {-float(match.group(2)):.1f}")

        for group in ("west", "east", "north", "south", "scan", "ring", "reset", "crossing"):
            setup = worst.get((group, "setup"))
            hold = worst.get((group, "hold"))
            if setup or hold:
                rows.append((grade, group, setup, hold))
    print(f"{'grade':6} {'ports':9} {'setup SS':>9}  {'worst setup':28} {'hold FF':>8}  worst hold")
    for grade, group, setup, hold in rows:
        setup_text = (f"{setup[0]:+9.1f}", setup[1]) if setup else ("        -", "")
        hold_text = (f"{hold[0]:+8.1f}", hold[1]) if hold else ("       -", "")
        print(f"{grade:6} {group:9} {setup_text[0]}  {setup_text[1]:28} {hold_text[0]}  {hold_text[1]}")
    for failure in failures[:30]:
        print(f"FAIL {failure}")
    if len(failures) > 30:
        print(f"FAIL and {len(failures) - 30} more")
    if failures:
        sys.exit(1)
    print("timing: every slice port has its checks, and the direct ports and the ring hop meet them")


def route_of(name):
    """direct or crossing, for a slice's pin (slice0/dsc_valid) or a chip pin (slice0_dsc_valid)."""
    match = re.fullmatch(r"(slice\d)[/_](.+)", name)
    if not match or match.group(1) not in SLICES:
        return "direct"
    port = re.sub(r"\[\d+\]$", "", match.group(2))
    try:
        return "crossing" if (match.group(1), side_of(port)) in CROSSING else "direct"
    except ValueError:
        return "direct"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("prepare", help="chip netlist, floorplan and constraints from the views")
    command.add_argument("--handoff", required=True)
    command.add_argument("--cell", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--grades", nargs="+", default=["1100", "1250"])
    command.add_argument("--driver", nargs=2, required=True, metavar="CORNER=LIBERTY",
                         help="the kit's Liberty file with the SDC's driving cell, at ss and at ff")
    command.add_argument("--lef", help="a LEF in place of the hand-off's")
    command.add_argument("--lib-ss", help="an SS Liberty file in place of the hand-off's")
    command.add_argument("--lib-ff", help="an FF Liberty file in place of the hand-off's")
    command = commands.add_parser("obstruction", help="the LEF's obstruction against the block's GDS")
    command.add_argument("--lef", required=True)
    command.add_argument("--gds", required=True)
    command.add_argument("--cell", required=True)
    command.add_argument("--platform", required=True)
    command.add_argument("--threads", type=int, default=4)
    command = commands.add_parser("wires", help="routed chip wires against the slices' pins and obstructions")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--lef", required=True)
    command.add_argument("--cell", required=True)
    command.add_argument("--kit-lefs", required=True, help="file naming the kit's LEF files that the router read")
    command.add_argument("--drc", required=True, help="the router's violation report")
    command = commands.add_parser("timing", help="verdict on the slack files of the timing runs")
    command.add_argument("--dir", required=True)
    command.add_argument("--grades", nargs="+", default=["1100", "1250"])
    args = parser.parse_args()
    try:
        {"prepare": prepare, "obstruction": obstruction, "wires": wires, "timing": timing}[args.command](args)
    except (ValueError, OSError, KeyError, RuntimeError) as error:
        print(f"FAIL chip top: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
