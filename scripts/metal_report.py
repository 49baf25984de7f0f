#!/usr/bin/env python3
"""Record of a metal-only revision: its cuts, taps, dead stubs and new wires, from the plan and the
final DEF."""
import argparse
import json
import sys
from collections import defaultdict

from metal_def import connections, read_def
from metal_wires import Tech, allowed_masks, component, graph, parse_routing, read_components, spanning


def lengths(elements):
    found = defaultdict(float)
    for element in elements:
        found[element.layer] += element.length()
    return " ".join(f"{layer} {value:.2f}" for layer, value in sorted(found.items())) or "none"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--base", required=True, help="base final DEF")
    parser.add_argument("--final", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--top-layer", default="M4")
    args = parser.parse_args()

    tech = Tech(args.lef)
    allowed = allowed_masks(args.top_layer)
    with open(args.plan) as handle:
        plan = json.load(handle)
    _, _, base_nets, _ = read_def(args.base)
    _, _, final_nets, _ = read_def(args.final)
    names = sorted(plan["nets"])
    instances = {inst for name in names for inst, _ in connections(final_nets[name])}
    components = read_components(args.final, instances)

    print("\nmetal cuts, by net and pin: removed wire by layer, and what the cut left")
    for name in names:
        for cut in plan["nets"][name]["cuts"]:
            removed = " ".join(f"{layer} {value:.3f}" for layer, value in cut["length"].items()) or "vias only"
            print(f"cut {name} at {cut['pin']}: {len(cut['removed'])} shapes removed ({removed}); "
                  f"left {'; '.join(cut['left'][:2]) or 'nothing'}")
        for wire in plan["nets"][name].get("pad_wires", []):
            print(f"pad {name}: {wire}")
        cleared = plan["nets"][name]["cleared"]
        if cleared:
            print(f"cleared {name}: {len(cleared)} wires over pins connected anew: {'; '.join(cleared[:3])}")
        if plan["nets"][name]["kind"] not in ("kept", "new"):
            print(f"net {name}: {plan['nets'][name]['kind']}")

    print("\nmetal taps: net, pins joined, ports on kept wires, distance from the nearest port")
    for tap in plan["taps"]:
        ports = "; ".join(port["wire"] for port in tap["ports"])
        print(f"tap {tap['net']}: {' '.join(tap['pins']) or 'pieces only'} on {ports} ({tap['distance']:.2f} um)")

    # Dead stubs: wiring of the final net that joins no two of its pins
    print("\nmetal stubs: wiring that serves no pin, by net")
    stubs = 0
    base_keys = set()
    for name in names:
        base_keys |= {element.key() for element in parse_routing(base_nets.get(name, ""), tech)}
    new, kept, dead_high = [], [], []
    for name in names:
        elements = parse_routing(final_nets[name], tech)
        pins = {f"{inst}/{pin}": tech.pin_shapes(*components[inst], pin) for inst, pin in connections(final_nets[name])}
        neighbours = graph(elements, pins)
        live = spanning(neighbours, elements, set(pins))
        dead = [index for index in range(len(elements)) if index not in live and elements[index].kind == "wire"]
        groups, seen = [], set()
        for index in dead:
            if index not in seen:
                group = component(neighbours, index, set(dead))
                seen |= group
                groups.append(sorted(group))
        for group in groups:
            members = [elements[index] for index in group]
            high = [element for element in members if not element.low(allowed)]
            dead_high += high
            stubs += 1
            print(f"stub {name}: {lengths(members)} um from {members[0].text}"
                  f"{' (above ' + args.top_layer + ')' if high else ''}")
        for element in elements:
            (kept if element.key() in base_keys else new).append(element)
    if not stubs:
        print("none")
    print(f"\nmetal new wires: {lengths(new)} um; kept wires of the touched nets: {lengths(kept)} um")
    print(f"metal stubs: {stubs}, {len(dead_high)} of their wires above {args.top_layer}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
