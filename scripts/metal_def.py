#!/usr/bin/env python3
"""DEF work of the metal-only revision: splice the routed nets into the patched DEF, and compare
the revision's final DEF with its base."""
import argparse
import re
import sys
from collections import defaultdict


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


def mask_of(token):
    """Mask of a routing layer (M3) or of a via (VIA34 is on V3)."""
    match = re.match(r"^(?:VIA|via)(\d)", token)
    return "V" + match.group(1) if match else token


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


def layer_index(name):
    match = re.search(r"(\d+)", name)
    return int(match.group(1)) if match else 0


def splice(args):
    head, order, patched, tail = read_def(args.patched)
    _, _, routed, _ = read_def(args.routed)
    touched = [line.strip() for line in open(args.touched) if line.strip()]
    for name in touched:
        if name not in patched or name not in routed:
            sys.exit(f"splice: net {name} missing from the patched or routed DEF")
        if connections(patched[name]) != connections(routed[name]):
            sys.exit(f"splice: net {name} connects differently in the routed DEF")
        patched[name] = routed[name]
    with open(args.out, "w") as out:
        out.writelines(head)
        for name in order:
            out.write(patched[name])
        out.writelines(tail)
    print(f"splice: {len(touched)} routed nets into {args.out}")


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

    top = layer_index(args.top_layer)
    print(f"metal: base {args.base}, revision {args.final}")
    print(f"metal: {len(touched)} touched nets, {len(rerouted)} other nets changed")
    print(f"{'net':<28} {'pins':>4} {'length um':>10}  layers and vias")
    for name in touched:
        entry = final_nets.get(name, "")
        lengths, vias = routing(entry)
        base_lengths, base_vias = routing(base_nets.get(name, ""))
        base_high = [layer for layer in base_lengths if layer_index(layer) > top]
        base_high += [via for via in base_vias if layer_index(via) // 10 >= top]
        if base_high:
            failures.append(f"net {name} was routed on {' '.join(sorted(base_high))} in the base")
        used = [layer for layer in lengths] + [via for via in vias]
        high = [layer for layer in lengths if layer_index(layer) > top]
        high += [via for via in vias if layer_index(via) // 10 >= top]
        layers = " ".join(f"{layer} {lengths[layer]:.2f}" for layer in sorted(lengths, key=layer_index))
        cuts = " ".join(f"{via} {vias[via]}" for via in sorted(vias))
        total = sum(lengths.values())
        print(f"{name:<28} {len(connections(entry)):>4} {total:>10.2f}  {layers}; {cuts}")
        if len(connections(entry)) > 1 and not used:
            failures.append(f"net {name} has no wiring")
        if high:
            failures.append(f"net {name} uses {' '.join(high)} above {args.top_layer}")
    for name in rerouted[:20]:
        failures.append(f"untouched net {name} changed")

    # Masks that the revision changes: every layer on which a touched net's shapes differ
    changed = set()
    for name in touched:
        before, after = shapes(base_nets.get(name, "")), shapes(final_nets.get(name, ""))
        changed |= {key[0] for key in set(before) | set(after) if before.get(key, 0) != after.get(key, 0)}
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
    splice_parser = commands.add_parser("splice", help="put the routed nets into the patched DEF")
    splice_parser.add_argument("--patched", required=True)
    splice_parser.add_argument("--routed", required=True)
    splice_parser.add_argument("--touched", required=True, help="file of touched net names")
    splice_parser.add_argument("--out", required=True)
    compare_parser = commands.add_parser("compare", help="the revision's DEF against its base")
    compare_parser.add_argument("--base", required=True)
    compare_parser.add_argument("--final", required=True)
    compare_parser.add_argument("--touched", help="file of touched net names, checked against the DEFs")
    compare_parser.add_argument("--top-layer", default="M4")
    compare_parser.add_argument("--masks", help="file for the masks that the revision changes")
    args = parser.parse_args()
    if args.command == "splice":
        splice(args)
        return 0
    return compare(args)


if __name__ == "__main__":
    sys.exit(main())
