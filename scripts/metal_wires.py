#!/usr/bin/env python3
"""Wiring of a net in a DEF as shapes: wires, patches and vias with their metal rectangles, the
pins they land on, and which shapes connect to which."""
import re
from collections import defaultdict

ORIENTS = ("N", "S", "FN", "FS")


def layer_index(name):
    match = re.search(r"(\d+)", name)
    return int(match.group(1)) if match else 0


def mask_of(token):
    """Mask of a routing layer (M3) or of a via (VIA34 is on V3)."""
    match = re.match(r"^(?:VIA|via)(\d)", token)
    return "V" + match.group(1) if match else token


def allowed_masks(top_layer):
    """Masks that a revision up to metal layer top_layer may change: M1 to it, and the vias below it."""
    top = layer_index(top_layer)
    return {f"M{layer}" for layer in range(1, top + 1)} | {f"V{layer}" for layer in range(1, top)}


class Tech:
    """Default wire widths, via shapes and cell pin shapes from LEF, in DEF units."""

    def __init__(self, lef_paths, units=1000):
        self.units = units
        self.widths = {}
        self.areas = {}
        self.directions = {}
        self.vias = {}
        self.macros = {}
        for path in lef_paths:
            self.read(path)

    def scale(self, value):
        return int(round(float(value) * self.units))

    def read(self, path):
        section = layer = via = macro = pin = None
        shape_layer = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                key = words[0]
                if key == "PROPERTYDEFINITIONS":
                    section = "properties"
                elif section == "properties":
                    if key == "END":
                        section = None
                elif key == "LAYER" and len(words) >= 2 and section is None and macro is None and via is None:
                    layer = words[1]
                    section = "layer"
                elif section == "layer" and key == "WIDTH" and layer not in self.widths and len(words) >= 2:
                    self.widths[layer] = self.scale(words[1])
                elif section == "layer" and key == "AREA" and len(words) >= 2:
                    self.areas[layer] = float(words[1]) * self.units * self.units
                elif section == "layer" and key == "DIRECTION" and len(words) >= 2:
                    self.directions[layer] = words[1]
                elif section == "layer" and key == "END" and len(words) > 1 and words[1] == layer:
                    section = layer = None
                elif key == "VIA" and section is None and macro is None:
                    via = words[1]
                    self.vias[via] = []
                    section = "via"
                elif section == "via" and key == "LAYER":
                    shape_layer = words[1]
                elif section == "via" and key == "RECT":
                    box = [self.scale(value) for value in words[1:5]]
                    self.vias[via].append((shape_layer, box))
                elif section == "via" and key == "END" and len(words) > 1 and words[1] == via:
                    section = via = None
                elif key == "MACRO" and section is None:
                    macro = words[1]
                    self.macros[macro] = {"size": (0, 0), "pins": defaultdict(list)}
                elif macro and key == "SIZE":
                    self.macros[macro]["size"] = (self.scale(words[1]), self.scale(words[3]))
                elif macro and key == "PIN" and pin is None:
                    pin = words[1]
                elif macro and pin and key == "LAYER":
                    shape_layer = words[1]
                elif macro and pin and key == "RECT":
                    box = [self.scale(value) for value in words[1:5]]
                    self.macros[macro]["pins"][pin].append((shape_layer, box))
                elif macro and pin and key == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif macro and key == "END" and len(words) > 1 and words[1] == macro:
                    macro = None

    def pin_shapes(self, master, orient, origin, pin):
        """Shapes of a placed cell's pin, as (layer, [x1, y1, x2, y2])."""
        if master not in self.macros:
            raise SystemExit(f"metal_wires: no LEF for {master}")
        if orient not in ORIENTS:
            raise SystemExit(f"metal_wires: orientation {orient} of a {master} is not handled")
        width, height = self.macros[master]["size"]
        shapes = []
        for layer, (x1, y1, x2, y2) in self.macros[master]["pins"].get(pin, []):
            if orient in ("S", "FN"):
                x1, x2 = width - x2, width - x1
            if orient in ("S", "FS"):
                y1, y2 = height - y2, height - y1
            shapes.append((layer, [x1 + origin[0], y1 + origin[1], x2 + origin[0], y2 + origin[1]]))
        return shapes


def read_components(def_path, names=None):
    """Master, orientation and origin of the placed components, of those named if a set is given."""
    found = {}
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
                continue
            if inside and line.startswith("END COMPONENTS"):
                break
            if inside and line.startswith("    - "):
                words = line.split()
                if names is not None and words[1] not in names:
                    continue
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    found[words[1]] = (words[2], match.group(3), (int(match.group(1)), int(match.group(2))))
    return found


class Element:
    """One wire, patch or via of a net, with the text that writes it back into the DEF."""

    def __init__(self, kind, layer, text, rects, masks):
        self.kind = kind
        self.layer = layer
        self.text = text
        self.rects = rects
        self.masks = masks

    def low(self, allowed):
        return self.masks <= allowed

    def length(self):
        if self.kind != "wire":
            return 0.0
        layer, (x1, y1, x2, y2) = self.rects[0]
        return max(x2 - x1, y2 - y1) / 1000.0

    def key(self):
        return (self.kind, self.layer, tuple(tuple([layer] + box) for layer, box in self.rects))


def parse_routing(entry, tech):
    """The elements of a NETS entry's ROUTED wiring, one for each wire, patch and via."""
    body = entry.split("+ ROUTED", 1)
    if len(body) < 2:
        return []
    text = body[1].rsplit(";", 1)[0]
    elements = []
    for statement in re.split(r"\bNEW\b", text):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer = tokens[0]
        start = f"{layer} TAPER" if tokens[1:2] == ["TAPER"] else layer
        points = []
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                previous = points[-1] if points else (0, 0, None)
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else None
                points.append((x, y, extension))
                index = close + 1
            elif token == "RECT":
                close = tokens.index(")", index)
                dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:close])
                x, y = points[-1][:2]
                box = [x + dx1, y + dy1, x + dx2, y + dy2]
                elements.append(Element("patch", layer, f"{start} ( {x} {y} ) RECT ( {dx1} {dy1} {dx2} {dy2} )",
                                        [(layer, box)], {layer}))
                index = close + 1
            elif token == "TAPER" and index == 1:
                index += 1
            elif re.match(r"^(VIA|via)\d", token):
                x, y = points[-1][:2]
                shapes = tech.vias.get(token)
                if shapes is None:
                    raise SystemExit(f"metal_wires: no via {token} in the LEF")
                cut = mask_of(token)
                rects = [(name, [x + box[0], y + box[1], x + box[2], y + box[3]]) for name, box in shapes
                         if name.startswith("M")]
                masks = {cut} | {name for name, _ in rects}
                elements.append(Element("via", layer, f"{start} ( {x} {y} ) {token}", rects, masks))
                index += 1
            else:
                raise SystemExit(f"metal_wires: unread token {token} in {statement.strip()}")
        width = tech.widths.get(layer)
        for first, second in zip(points, points[1:]):
            if width is None:
                raise SystemExit(f"metal_wires: no width for {layer}")
            half = width // 2
            head = half if first[2] is None else first[2]
            tail = half if second[2] is None else second[2]
            (x1, y1), (x2, y2) = first[:2], second[:2]
            if x1 == x2:
                low, high = (y1, head), (y2, tail)
                if y2 < y1:
                    low, high = high, low
                box = [x1 - half, low[0] - low[1], x1 + half, high[0] + high[1]]
            elif y1 == y2:
                low, high = (x1, head), (x2, tail)
                if x2 < x1:
                    low, high = high, low
                box = [low[0] - low[1], y1 - half, high[0] + high[1], y1 + half]
            else:
                raise SystemExit(f"metal_wires: diagonal wire in {statement.strip()}")

            def point(value):
                return f"( {value[0]} {value[1]}{'' if value[2] is None else ' %d' % value[2]} )"

            elements.append(Element("wire", layer, f"{start} {point(first)} {point(second)}", [(layer, box)], {layer}))
    return elements


def routing_text(elements):
    """A ROUTED clause for the elements, in the layout of the router's own output."""
    if not elements:
        return ""
    lines = [f"      + ROUTED {elements[0].text}"]
    lines += [f"      NEW {element.text}" for element in elements[1:]]
    return "\n".join(lines)


def touches(first, second):
    """Whether two lists of (layer, box) share a layer where boxes overlap or abut."""
    for layer, a in first:
        for other, b in second:
            if layer == other and a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]:
                return True
    return False


def graph(elements, pins):
    """Neighbours of each node; nodes are element indices and pin names (pins: name -> shapes)."""
    neighbours = defaultdict(set)
    for index in range(len(elements)):
        neighbours[index]
    for index, element in enumerate(elements):
        for other in range(index + 1, len(elements)):
            if touches(element.rects, elements[other].rects):
                neighbours[index].add(other)
                neighbours[other].add(index)
        for name, shapes in pins.items():
            if touches(element.rects, shapes):
                neighbours[index].add(name)
                neighbours[name].add(index)
    for name in pins:
        neighbours[name]
    return neighbours


def component(neighbours, start, allowed_nodes):
    seen = {start}
    stack = [start]
    while stack:
        node = stack.pop()
        for other in neighbours[node]:
            if other not in seen and other in allowed_nodes:
                seen.add(other)
                stack.append(other)
    return seen


def spanning(neighbours, elements, terminals):
    """Elements on the paths between terminals: what is left after pruning every dangling element."""
    alive = set(range(len(elements)))
    changed = True
    while changed:
        changed = False
        for index in list(alive):
            degree = sum(1 for other in neighbours[index] if other in alive or other in terminals)
            if degree <= 1:
                alive.discard(index)
                changed = True
    return alive


def open_pins(neighbours, elements, terminals):
    """Terminals not joined to the first one by the elements."""
    terminals = sorted(terminals)
    if len(terminals) < 2:
        return []
    nodes = set(range(len(elements))) | set(terminals)
    reached = component(neighbours, terminals[0], nodes)
    return [name for name in terminals if name not in reached]
