#!/usr/bin/env python3
"""DEF work of the metal-only revision: splice the routed nets into the patched DEF, and compare
the revision's final DEF with its base."""
import argparse
import json
import re
import sys
from collections import defaultdict

from metal_wires import (Tech, allowed_masks, component, graph, layer_index, mask_of, open_pins, parse_routing,
                         read_components, routing_text, spanning, touches)


def read_def(path):
    """Sections of a DEF: a list of (name, text) with every NETS entry kept apart, by net name."""
    with open(path) as handle:
        lines = handle.readlines()
    head, nets, tail = [], {}, []
    order = []
    part = head
    current = None
    for line in lines:
        if part is head and line.startswith("NETS "):
            part = nets
            head.append(line)
            continue
        if part is nets:
            if line.startswith("END NETS"):
                part = tail
                tail.append(line)
                continue
            if line.startswith("    - "):
                current = line.split()[1]
                order.append(current)
                nets[current] = []
            nets[current].append(line)
            continue
        part.append(line)
    return head, order, {name: "".join(text) for name, text in nets.items()}, tail


def sections(lines):
    """Text of each top-level section (VIAS, COMPONENTS, SPECIALNETS and so on) and of the header."""
    found = {}
    name = "header"
    text = []
    for line in lines:
        match = re.match(r"^([A-Z]+)\s+\d+\s*;", line)
        if match and name == "header":
            found.setdefault(name, []).extend(text)
            name, text = match.group(1), []
        if line.startswith("END ") and line.split()[1] == name:
            found[name] = text + [line]
            name, text = "header", []
            continue
        text.append(line)
    found.setdefault("header", []).extend(text)
    return {key: "".join(value) for key, value in found.items()}


def connections(entry):
    head = entry.split("+")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def routing(entry):
    """Wire length by layer (um at 1000 units) and via count by name, from a NETS entry."""
    lengths = defaultdict(float)
    vias = defaultdict(int)
    body = entry.split("+ ROUTED", 1)
    if len(body) < 2:
        return lengths, vias
    for statement in re.split(r"\bNEW\b", body[1]):
        tokens = statement.replace(";", " ").split()
        if not tokens:
            continue
        layer = tokens[0]
        points = []
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                previous = points[-1] if points else (0, 0)
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                points.append((x, y))
                index = close + 1
            elif token == "RECT":
                lengths[layer] += 0.0
                index = tokens.index(")", index) + 1
            elif re.match(r"^(VIA|via)", token) or token.startswith("VIAGEN"):
                vias[token] += 1
                index += 1
            else:
                index += 1
        for first, second in zip(points, points[1:]):
            lengths[layer] += (abs(second[0] - first[0]) + abs(second[1] - first[1])) / 1000.0
    return lengths, vias


def shapes(entry):
    """Every wire, patch and via of a NETS entry, as (mask, geometry) with absolute coordinates."""
    found = defaultdict(int)
    body = entry.split("+ ROUTED", 1)
    if len(body) < 2:
        return found
    for statement in re.split(r"\bNEW\b", body[1].split(";")[0]):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer = tokens[0]
        points = []
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                previous = points[-1] if points else (0, 0)
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                points.append((x, y))
                index = close + 1
            elif token == "RECT":
                close = tokens.index(")", index)
                found[(layer, "rect %s at %s" % (" ".join(tokens[index + 2:close]), points[-1]))] += 1
                index = close + 1
            elif re.match(r"^(VIA|via)\d", token):
                # A via is a cut with its landing shapes on the metals below and above
                cut = mask_of(token)
                for mask in (cut, "M" + cut[1:], "M%d" % (int(cut[1:]) + 1)):
                    found[(mask, "%s at %s" % (token, points[-1]))] += 1
                index += 1
            else:
                index += 1
        for first, second in zip(points, points[1:]):
            found[(layer, "wire %s %s" % (first, second))] += 1
    return found


def net_head(entry):
    """A NETS entry's name and connections, without its wiring and closing semicolon."""
    head = entry.split("+ ROUTED", 1)[0].rstrip()
    if head.endswith(";"):
        head = head[:-1].rstrip()
    return head


def with_routing(head, routing):
    return head + ("\n" + routing if routing else "") + " ;\n"


def pin_name(pin):
    return "/".join(pin)


def pin_shapes_of(tech, components, pins):
    shapes = {}
    for inst, pin in pins:
        if inst == "PIN":
            raise SystemExit(f"plan: port {pin} on a touched net is not handled")
        master, orient, origin = components[inst]
        shapes[pin_name((inst, pin))] = tech.pin_shapes(master, orient, origin, pin)
    return shapes


def distance_to(box, point):
    dx = max(box[0] - point[0], 0, point[0] - box[2])
    dy = max(box[1] - point[1], 0, point[1] - box[3])
    return dx + dy


def centre(shapes):
    layer, box = shapes[0]
    return ((box[0] + box[2]) // 2, (box[1] + box[3]) // 2)


def box_of(shapes):
    return [min(box[0] for _, box in shapes), min(box[1] for _, box in shapes),
            max(box[2] for _, box in shapes), max(box[3] for _, box in shapes)]


def plan(args):
    """Cuts, clearings and taps of the touched nets, and the DEF that the route session starts from."""
    tech = Tech(args.lef)
    allowed = allowed_masks(args.top_layer)
    top = layer_index(args.top_layer)
    _, _, base_nets, _ = read_def(args.base)
    head, order, nets, tail = read_def(args.patched)
    touched = [line.strip() for line in open(args.touched) if line.strip()]
    instances = set()
    for name in touched:
        for entry in (base_nets.get(name, ""), nets[name]):
            instances |= {inst for inst, _ in connections(entry)}
    components = read_components(args.patched, instances)

    # Every pin that the revision connects anew, with the area over it that a route must reach
    gained_all = {}
    for name in touched:
        for pin in set(connections(nets[name])) - set(connections(base_nets.get(name, ""))):
            shapes = pin_shapes_of(tech, components, [pin])[pin_name(pin)]
            gained_all[pin_name(pin)] = [("M2" if layer == "M1" else layer, box)
                                         for layer, box in [(shapes[0][0], box_of(shapes))]]

    # Hand-over: a net that keeps only its driver and whose loads all move to one new net gives that net
    # its wiring, so that wires above the allowed masks go on serving the same pins and the cut falls on
    # the driver's side
    source = {name: base_nets.get(name, "") for name in touched}
    handed = {}
    for name in touched:
        before = set(connections(base_nets.get(name, "")))
        after = set(connections(nets[name]))
        lost = before - after
        owners = {other for other in touched if lost and lost <= set(connections(nets[other]))
                  and other not in base_nets}
        elements = parse_routing(base_nets.get(name, ""), tech)
        if len(before & after) == 1 and len(owners) == 1 and any(not element.low(allowed) for element in elements):
            owner = owners.pop()
            source[owner] = base_nets[name]
            source[name] = ""
            handed[owner] = name

    route, taps, records, failures = [], [], {}, []
    for name in touched:
        base_entry = source[name]
        before = set(connections(base_entry))
        after = set(connections(nets[name]))
        elements = parse_routing(base_entry, tech)
        record = {"kind": "new" if name not in base_nets else "kept", "lost": sorted(map(pin_name, before - after)),
                  "gained": sorted(map(pin_name, after - before)), "cuts": [], "cleared": [], "tap": None}
        if name in handed:
            record["kind"] = f"takes the wiring of {handed[name]}"
        elif name in handed.values():
            record["kind"] = "hands its wiring over"
        records[name] = record
        if not elements:
            if name in base_nets and name not in handed.values():
                record["kind"] = "unrouted"
            nets[name] = with_routing(net_head(nets[name]), "")
            route.append(name)
            continue
        kept = {pin_name(pin) for pin in before & after}
        lost = {pin_name(pin) for pin in before - after}
        shapes = pin_shapes_of(tech, components, before)
        neighbours = graph(elements, shapes)

        gained = after - before
        points = [centre(gained_all[pin_name(pin)]) for pin in gained]

        def candidates(indices):
            return [index for index in indices if isinstance(index, int) and elements[index].kind == "wire"
                    and 2 <= layer_index(elements[index].layer) <= top
                    and elements[index].length() >= args.tap_length
                    and not any(touches(elements[index].rects, area) for area in gained_all.values())
                    and not any(touches(elements[index].rects, shapes[pin]) for pin in lost)]

        def nearest(indices, targets):
            return min(indices, key=lambda index: (
                min(distance_to(elements[index].rects[0][1], point) for point in targets), index))

        # The tap's port, chosen before the cuts so that a wire of a lost pin's branch can serve
        first_port = None
        if gained and candidates(range(len(elements))):
            first_port = nearest(candidates(range(len(elements))), points)
        terminals = sorted(kept, key=str) + ([first_port] if first_port is not None else [])

        def pieces(removed):
            """Groups of the kept pins and the port that the elements left still join."""
            nodes = {node for node in neighbours if node not in removed and node not in lost}
            groups, seen = [], set()
            for terminal in terminals:
                if terminal not in seen and terminal in nodes:
                    group = component(neighbours, terminal, nodes)
                    seen |= group
                    groups.append(group)
            return groups

        def whole(removed):
            return first_port not in removed and len(pieces(removed)) <= 1

        if len(pieces(set())) > 1:
            failures.append(f"{name} joins its kept pins only through a lost pin's shape")
            continue

        # Cuts: from each lost pin, every element on the allowed masks whose removal leaves the kept
        # pins joined, going out from the pin through removed elements only
        removed = set()
        for pin in sorted(lost):
            flooded, tried = [], set()
            queue = [pin]
            while queue:
                node = queue.pop(0)
                for other in sorted(item for item in neighbours[node] if isinstance(item, int)):
                    if other in removed or other in tried or not elements[other].low(allowed):
                        continue
                    tried.add(other)
                    if whole(removed | {other}):
                        removed.add(other)
                        flooded.append(other)
                        queue.append(other)
            boundary = sorted({other for index in flooded for other in neighbours[index]
                               if isinstance(other, int) and other not in removed})
            record["cuts"].append({
                "pin": pin,
                "removed": [elements[index].text for index in sorted(flooded)],
                "length": {layer: round(sum(elements[index].length() for index in flooded
                                            if elements[index].layer == layer), 3)
                           for layer in sorted({elements[index].layer for index in flooded})},
                "left": [elements[index].text for index in boundary]})
        for pin in sorted(lost):
            held = [elements[index].text for index in range(len(elements))
                    if index not in removed and touches(elements[index].rects, shapes[pin])]
            if held:
                failures.append(f"the connection of {pin} to {name} cannot be opened on {args.top_layer} or below: "
                                f"{'; '.join(held)}")

        # A via above the allowed masks that a cut leaves bare keeps its lower pad below the layer's
        # minimum area, so the pad gets a short wire on the side away from the cut
        top_name = f"M{top}"
        for index in range(len(elements)):
            element = elements[index]
            if index in removed or element.kind != "via" or element.low(allowed):
                continue
            pads = [box for layer, box in element.rects if layer == top_name]
            cut = [other for other in neighbours[index] if isinstance(other, int) and other in removed
                   and any(layer == top_name for layer, _ in elements[other].rects)]
            if not pads or not cut or any(isinstance(other, int) and other not in removed
                                          and any(layer == top_name for layer, _ in elements[other].rects)
                                          for other in neighbours[index]):
                continue
            pad = pads[0]
            x, y = (pad[0] + pad[2]) // 2, (pad[1] + pad[3]) // 2
            width = tech.widths[top_name]
            horizontal = tech.directions.get(top_name, "HORIZONTAL") == "HORIZONTAL"
            half_pad = (pad[2] - pad[0]) // 2 if horizontal else (pad[3] - pad[1]) // 2
            length = int(-(-tech.areas.get(top_name, 0) // width)) - half_pad - width // 2 + 2 * tech.units // 1000 * 4
            away = sum(centre(elements[other].rects)[0 if horizontal else 1] for other in cut) / len(cut)
            sign = -1 if away > (x if horizontal else y) else 1
            end = (x + sign * length, y) if horizontal else (x, y + sign * length)
            first, second = sorted([(x, y), end])
            text = f"{top_name} ( {first[0]} {first[1]} ) ( {second[0]} {second[1]} )"
            extra = parse_routing(f"+ ROUTED {text} ;", tech)[0]
            elements.append(extra)
            neighbours[len(elements) - 1] = {index}
            neighbours[index].add(len(elements) - 1)
            record.setdefault("pad_wires", []).append(text)

        # Clearing: a kept wire that lies over a pin connected anew, on the layer that reaches the pin, is
        # taken out, and the pieces of its net are joined again by the tap
        clear = [index for index in range(len(elements)) if index not in removed and elements[index].low(allowed)
                 and any(touches(elements[index].rects, area) for pin, area in gained_all.items()
                         if pin not in kept)]
        removed |= set(clear)
        record["cleared"] = [elements[index].text for index in clear]
        groups = pieces(removed)

        # Elements that no longer join a kept pin go, where they are on the allowed masks
        joined = set().union(*groups) if groups else set()
        for index in range(len(elements)):
            if index not in removed and index not in joined:
                if elements[index].low(allowed):
                    removed.add(index)
                    record["cuts"].append({"pin": "floating", "removed": [elements[index].text], "length": {},
                                           "left": []})
                elif not groups:
                    pass
        if not gained and len(groups) <= 1:
            nets[name] = with_routing(net_head(nets[name]), routing_text(
                [elements[index] for index in range(len(elements)) if index not in removed]))
            record["remaining"] = [elements[index].text for index in range(len(elements)) if index not in removed]
            continue

        # Tap: the gained pins and the pieces join through a net of their own, whose ports are kept wires
        # on the allowed layers, the one nearest the gained pins and the cleared wires in each piece
        points += [centre(elements[index].rects) for index in clear]
        ports, moved = [], []
        for group in groups:
            if first_port is not None and first_port in group:
                ports.append(first_port)
                continue
            choices = candidates(index for index in group if index not in removed)
            if choices:
                ports.append(nearest(choices, points))
                continue
            members = [index for index in group if isinstance(index, int)]
            if any(not elements[index].low(allowed) for index in members):
                failures.append(f"a piece of {name} keeps wiring above {args.top_layer} but no wire to tap")
            removed |= set(members)
            moved += [pin for pin in group if not isinstance(pin, int)]
            if members:
                record["cuts"].append({"pin": "piece of " + " ".join(sorted(pin for pin in group
                                                                            if not isinstance(pin, int))),
                                       "removed": [elements[index].text for index in members], "length": {},
                                       "left": []})
        remaining = [index for index in range(len(elements)) if index not in removed]
        record["remaining"] = [elements[index].text for index in remaining]
        if not ports:
            if any(not elements[index].low(allowed) for index in remaining):
                failures.append(f"{name} keeps wiring above {args.top_layer} but no wire to tap")
            record["kind"] = "rerouted"
            record["remaining"] = []
            nets[name] = with_routing(net_head(nets[name]), "")
            route.append(name)
            continue
        tap = f"metal_tap_{len(taps)}"
        joins = sorted(gained) + sorted(tuple(pin.split("/", 1)) for pin in moved)
        taps.append({"net": name, "tap": tap, "pins": [pin_name(pin) for pin in joins],
                     "ports": [{"layer": elements[index].rects[0][0], "box": elements[index].rects[0][1],
                                "wire": elements[index].text} for index in ports],
                     "distance": round(min(distance_to(elements[index].rects[0][1], point)
                                           for index in ports for point in points) / 1000.0, 3) if points else 0.0})
        record["tap"] = taps[-1]
        route.append(tap)
        connection_text = " ".join(f"( PIN {tap}_{number} )" for number in range(len(ports)))
        connection_text += "".join(f" ( {inst} {pin} )" for inst, pin in joins)
        nets[tap] = f"    - {tap} {connection_text} + USE SIGNAL ;\n"
        order.append(tap)
        kept_text = net_head(nets[name])
        for inst, pin in joins:
            kept_text = kept_text.replace(f" ( {inst} {pin} )", "", 1)
        nets[name] = with_routing(kept_text, routing_text([elements[index] for index in remaining
                                                           if index not in ports]))

    if failures:
        for failure in failures:
            print(f"plan: FAIL {failure}")
        return 1

    # Route DEF: the taps' ports go into PINS, the tap nets into NETS
    text = "".join(head)
    count = int(re.search(r"^PINS (\d+) ;", text, re.M).group(1))
    ports = ""
    added = 0
    for tap in taps:
        for number, port in enumerate(tap["ports"]):
            x1, y1, x2, y2 = port["box"]
            cx, cy = (x1 + x2) // 2, (y1 + y2) // 2
            ports += (f"    - {tap['tap']}_{number} + NET {tap['tap']} + DIRECTION INPUT + USE SIGNAL\n"
                      f"      + PORT\n        + LAYER {port['layer']} ( {x1 - cx} {y1 - cy} ) ( {x2 - cx} {y2 - cy} )\n"
                      f"        + FIXED ( {cx} {cy} ) N ;\n")
            added += 1
    text = re.sub(r"^PINS \d+ ;", f"PINS {count + added} ;", text, count=1, flags=re.M)
    text = text.replace("END PINS\n", ports + "END PINS\n", 1)
    text = re.sub(r"^NETS \d+ ;", f"NETS {len(order)} ;", text, count=1, flags=re.M)
    with open(args.out, "w") as out:
        out.write(text)
        for name in order:
            out.write(nets[name])
        out.writelines(tail)
    with open(args.route, "w") as handle:
        handle.write("\n".join(route) + "\n")
    with open(args.plan, "w") as handle:
        json.dump({"top_layer": args.top_layer, "nets": records, "taps": taps, "route": route}, handle, indent=1)
    print(f"plan: {len(touched)} touched nets, {sum(len(r['cuts']) for r in records.values())} cuts, "
          f"{sum(len(r['cleared']) for r in records.values())} wires cleared, {len(taps)} taps, "
          f"{len(route)} nets to route: {' '.join(route)}")
    return 0


def axis(box):
    """Whether a wire runs along x, its track coordinate and its extent along the run."""
    along_x = box[2] - box[0] >= box[3] - box[1]
    return (along_x, (box[1] + box[3]) // 2, box[0], box[2]) if along_x else (along_x, (box[0] + box[2]) // 2,
                                                                              box[1], box[3])


def wire_text(layer, along_x, track, start, end):
    if along_x:
        return f"{layer} ( {start} {track} ) ( {end} {track} )"
    return f"{layer} ( {track} {start} ) ( {track} {end} )"


def beside_ports(element, ports, tech):
    """A routed wire that runs along a port on its track, less the part on the port."""
    if element.kind != "wire":
        return [element]
    layer, box = element.rects[0]
    run = axis(box)
    for port in ports:
        if port["layer"] != layer:
            continue
        port_run = axis(port["box"])
        if run[:2] != port_run[:2] or run[3] <= port_run[2] or port_run[3] <= run[2]:
            continue
        half = (port["box"][3] - port["box"][1]) // 2 if run[0] else (port["box"][2] - port["box"][0]) // 2
        start, end = run[2] + half, run[3] - half
        port_start, port_end = port_run[2] + half, port_run[3] - half
        pieces = []
        if start < port_start:
            pieces.append((start, port_start))
        if end > port_end:
            pieces.append((port_end, end))
        result = []
        for low, high in pieces:
            text = wire_text(layer, run[0], run[1], low, high)
            result += [item for item in parse_routing(f"+ ROUTED {text} ;", tech)]
        return result
    return [element]


def trim_port(element, ports, others, tech):
    """A port wire cut back to the span where the net's other wires and vias meet it, if the rest hangs
    free; kept whole where the trimmed wire would fall below the layer's minimum area."""
    for port in ports:
        if element.kind != "wire" or element.text != port["wire"]:
            continue
        layer, box = element.rects[0]
        along_x, track, low, high = axis(box)
        half = (box[3] - box[1]) // 2 if along_x else (box[2] - box[0]) // 2
        spots = []
        for other in others:
            if other is element or not touches(other.rects, element.rects):
                continue
            for other_layer, other_box in other.rects:
                if other_layer != layer:
                    continue
                first, second = (other_box[0], other_box[2]) if along_x else (other_box[1], other_box[3])
                spots.append(min(max((first + second) // 2, low + half), high - half))
        if not spots:
            return element.text
        start, end = min(spots), max(spots)
        if (end - start + 2 * half) * 2 * half < tech.areas.get(layer, 0):
            return element.text
        return wire_text(layer, along_x, track, start, end)
    return element.text


def splice(args):
    """The final DEF: each touched net with its kept wiring and the wires routed for it."""
    tech = Tech(args.lef)
    head, order, patched, tail = read_def(args.patched)
    _, _, routed, _ = read_def(args.routed)
    with open(args.plan) as handle:
        layout = json.load(handle)
    taps = {tap["net"]: tap for tap in layout["taps"]}
    for name, record in layout["nets"].items():
        if name not in patched:
            sys.exit(f"splice: net {name} missing from the patched DEF")
        if name in layout["route"]:
            if name not in routed or connections(patched[name]) != connections(routed[name]):
                sys.exit(f"splice: net {name} connects differently in the routed DEF")
            patched[name] = routed[name]
            continue
        lines = list(record["remaining"])
        if name in taps:
            tap = taps[name]
            expected = sorted(tuple(pin.split("/", 1)) for pin in tap["pins"])
            if sorted(pin for pin in connections(routed[tap["tap"]]) if pin[0] != "PIN") != expected:
                sys.exit(f"splice: tap net {tap['tap']} connects differently in the routed DEF")
            new = parse_routing(routed[tap["tap"]], tech)
            if not new:
                sys.exit(f"splice: tap net {tap['tap']} has no wiring")

            # The router draws over its ports, which the kept wires already are
            def inside(element):
                return element.kind != "via" and any(
                    all(layer == port["layer"] and port["box"][0] <= box[0] and port["box"][1] <= box[1]
                        and box[2] <= port["box"][2] and box[3] <= port["box"][3] for layer, box in element.rects)
                    for port in tap["ports"])
            kept = parse_routing("+ ROUTED " + " NEW ".join(lines) + " ;", tech)
            known = {element.key() for element in kept}
            new = [element for element in new if not inside(element) and element.key() not in known]
            new = [piece for element in new for piece in beside_ports(element, tap["ports"], tech)]
            lines = [trim_port(element, tap["ports"], kept + new, tech) for element in kept]
            lines += [element.text for element in new]
        if lines:
            routing = "      + ROUTED " + lines[0] + "".join("\n      NEW " + line for line in lines[1:])
        else:
            routing = ""
        patched[name] = with_routing(net_head(patched[name]), routing)
    with open(args.out, "w") as out:
        out.writelines(head)
        for name in order:
            out.write(patched[name])
        out.writelines(tail)
    print(f"splice: {len(layout['nets'])} touched nets, {len(taps)} taps into {args.out}")


def compare(args):
    base_head, _, base_nets, base_tail = read_def(args.base)
    final_head, _, final_nets, final_tail = read_def(args.final)
    failures = []

    # Everything outside NETS: cells, pins, rows, supply wiring, vias
    base_sections = sections(base_head + base_tail)
    final_sections = sections(final_head + final_tail)
    for name in sorted(set(base_sections) | set(final_sections)):
        if name == "NETS":
            continue
        if base_sections.get(name) != final_sections.get(name):
            failures.append(f"section {name} differs")

    # Touched nets are those whose connections changed
    touched = sorted(name for name in set(base_nets) | set(final_nets)
                     if name not in base_nets or name not in final_nets
                     or connections(base_nets[name]) != connections(final_nets[name]))
    if args.touched:
        listed = sorted(line.strip() for line in open(args.touched) if line.strip())
        if listed != touched:
            failures.append(f"touched nets {listed} but connections changed on {touched}")
    rerouted = sorted(name for name in base_nets
                      if name not in touched and base_nets[name] != final_nets.get(name))

    allowed = allowed_masks(args.top_layer)
    print(f"metal: base {args.base}, revision {args.final}")
    print(f"metal: {len(touched)} touched nets, {len(rerouted)} other nets changed")
    print(f"{'net':<28} {'pins':>4} {'length um':>10}  layers and vias")
    for name in touched:
        entry = final_nets.get(name, "")
        lengths, vias = routing(entry)
        used = [layer for layer in lengths] + [via for via in vias]
        layers = " ".join(f"{layer} {lengths[layer]:.2f}" for layer in sorted(lengths, key=layer_index))
        cuts = " ".join(f"{via} {vias[via]}" for via in sorted(vias))
        total = sum(lengths.values())
        print(f"{name:<28} {len(connections(entry)):>4} {total:>10.2f}  {layers}; {cuts}")
        if len(connections(entry)) > 1 and not used:
            failures.append(f"net {name} has no wiring")

    for name in rerouted[:20]:
        failures.append(f"untouched net {name} changed")

    # Masks that the revision changes: every layer on which the touched nets' shapes differ, taken
    # together, since a net may hand its wiring to another
    before, after = defaultdict(int), defaultdict(int)
    for name in touched:
        for key, count in shapes(base_nets.get(name, "")).items():
            before[key] += count
        for key, count in shapes(final_nets.get(name, "")).items():
            after[key] += count
    changed = {key[0] for key in set(before) | set(after) if before.get(key, 0) != after.get(key, 0)}
    for mask in sorted(changed - allowed, key=layer_index):
        moved = sorted(key[1] for key in set(before) | set(after)
                       if key[0] == mask and before.get(key, 0) != after.get(key, 0))
        failures.append(f"{mask} differs from the base above {args.top_layer}: {len(moved)} shapes, "
                        f"first {moved[0]}")
    masks = sorted(changed, key=lambda mask: (mask[0] == "V", layer_index(mask)))
    print(f"metal masks changed: {' '.join(masks) if masks else 'none'}")
    if args.masks:
        with open(args.masks, "w") as handle:
            handle.write(" ".join(masks) + "\n")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"metal compare: FAIL, {len(failures)} problems")
        return 1
    print("metal compare: PASS, cells, pins, supply and every untouched net as in the base")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    plan_parser = commands.add_parser("plan", help="cuts and taps of the touched nets, and the route DEF")
    plan_parser.add_argument("--base", required=True, help="base final DEF")
    plan_parser.add_argument("--patched", required=True, help="base DEF with the edit's connections")
    plan_parser.add_argument("--touched", required=True, help="file of touched net names")
    plan_parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    plan_parser.add_argument("--top-layer", default="M4")
    plan_parser.add_argument("--tap-length", type=float, default=0.1, help="shortest wire to tap, um")
    plan_parser.add_argument("--out", required=True, help="DEF for the route session")
    plan_parser.add_argument("--route", required=True, help="file for the nets to route")
    plan_parser.add_argument("--plan", required=True, help="JSON of the cuts and taps")
    splice_parser = commands.add_parser("splice", help="put the kept and routed wiring into the patched DEF")
    splice_parser.add_argument("--patched", required=True)
    splice_parser.add_argument("--routed", required=True)
    splice_parser.add_argument("--plan", required=True)
    splice_parser.add_argument("--lef", nargs="+", required=True)
    splice_parser.add_argument("--out", required=True)
    compare_parser = commands.add_parser("compare", help="the revision's DEF against its base")
    compare_parser.add_argument("--base", required=True)
    compare_parser.add_argument("--final", required=True)
    compare_parser.add_argument("--touched", help="file of touched net names, checked against the DEFs")
    compare_parser.add_argument("--top-layer", default="M4")
    compare_parser.add_argument("--masks", help="file for the masks that the revision changes")
    args = parser.parse_args()
    if args.command == "plan":
        return plan(args)
    if args.command == "splice":
        splice(args)
        return 0
    return compare(args)


if __name__ == "__main__":
    sys.exit(main())
