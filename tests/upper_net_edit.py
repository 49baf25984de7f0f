#!/usr/bin/env python3
"""Bad metal edits for a base layout, on a net that its final DEF routes above the top layer."""

import argparse
import glob
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from metal_def import connections, read_def  # noqa: E402
from netlist_patch import read_net_layers  # noqa: E402

SWAPPABLE = re.compile(r"^(AND2|OR2|NAND2|NOR2|XOR2|XNOR2)x")
PLAIN = re.compile(r"^[A-Za-z_]\w*$")


def output_pins(paths):
    outputs = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                    outputs[macro] = set()
                elif macro and words[:1] == ["PIN"]:
                    pin = words[1]
                elif pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                    outputs[macro].add(pin)
    return outputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the base layout")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files (globs)")
    parser.add_argument("--top-layer", type=int, default=4)
    parser.add_argument("--out", required=True, help="folder for the cases")
    args = parser.parse_args()

    paths = sorted(path for pattern in args.lef for path in glob.glob(pattern))
    outputs = output_pins(paths)
    if not outputs:
        sys.exit("upper_net_edit: no LEF macros in %s" % " ".join(args.lef))
    layers = read_net_layers(args.def_file)
    head, order, nets, tail = read_def(args.def_file)
    masters = dict(re.findall(r"^    - (\S+) (\S+) \+", "".join(head), re.M))

    # Driver of each net, and the nets on each input of the two-input gates
    driver = {}
    gate_inputs = {}
    for name in order:
        for inst, pin in connections(nets[name]):
            master = masters.get(inst)
            if master is None:
                continue
            if pin in outputs.get(master, ()):
                driver[name] = (inst.replace("\\", ""), pin)
            elif SWAPPABLE.match(master) and pin in ("A", "B") and not inst.startswith("spare_"):
                gate_inputs.setdefault(inst, {})[pin] = name

    # First gate, by name, with one input on a net above the top layer and the other input elsewhere.
    # Where no signal net runs above the top layer, the first gate with an input on the top layer
    # is taken, and that net gets a copy of one of its top-layer wires on the layer above.
    found = None
    for lowest in (args.top_layer + 1, args.top_layer):
        for gate in sorted(gate_inputs):
            pins = gate_inputs[gate]
            if len(pins) != 2 or pins["A"] == pins["B"] or not PLAIN.match(gate):
                continue
            for pin, other in (("A", "B"), ("B", "A")):
                high, low = pins[pin], pins[other]
                if layers.get(high, 0) >= lowest and high in driver and low in driver \
                        and PLAIN.match(high) and PLAIN.match(low):
                    found = (gate, pin, high, other, low)
                    break
            if found:
                break
        if found:
            break
    if not found:
        sys.exit("upper_net_edit: no two-input gate of the base has an input routed on M%d or above" % args.top_layer)
    gate, pin, high, other, low = found
    os.makedirs(args.out, exist_ok=True)

    # Base of the cases
    base_def = os.path.join(args.out, "upper_base.def")
    if os.path.lexists(base_def):
        os.remove(base_def)
    if layers[high] > args.top_layer:
        os.symlink(os.path.abspath(args.def_file), base_def)
    else:
        wire = re.search(r"(?:ROUTED|NEW) M%d (\( -?\d+ -?\d+ \) \( [-\d*]+ [-\d*]+ \))" % args.top_layer, nets[high])
        if not wire:
            sys.exit("upper_net_edit: %s has no wire on M%d" % (high, args.top_layer))
        nets[high] = nets[high].replace(wire.group(0), "%s\n      NEW M%d %s" % (wire.group(0), args.top_layer + 1,
                                                                               wire.group(1)), 1)
        layers[high] = args.top_layer + 1
        with open(base_def, "w") as handle:
            handle.writelines(head)
            for name in order:
                handle.write(nets[name])
            handle.writelines(tail)

    # Route case: the gate's inputs swapped
    with open(os.path.join(args.out, "upper_swap.tcl"), "w") as handle:
        handle.write("# Inputs of %s swapped; %s is routed on M%d in %s\n" % (gate, high, layers[high], base_def))
        handle.write("metal_connect %s %s %s\n" % (gate, pin, low))
        handle.write("metal_connect %s %s %s\n" % (gate, other, high))

    # Comparison case: the base DEF with the same swap in its net entries and every wire kept
    nets[high] = nets[high].replace("( %s %s )" % (gate, pin), "( %s %s )" % (gate, other), 1)
    nets[low] = nets[low].replace("( %s %s )" % (gate, other), "( %s %s )" % (gate, pin), 1)
    with open(os.path.join(args.out, "upper_swap.def"), "w") as handle:
        handle.writelines(head)
        for name in order:
            handle.write(nets[name])
        handle.writelines(tail)

    # Mapping case: the gate's input fed from the same net through a spare buffer
    data = {
        "cone": [{"name": "eco_cell_1", "cell": "BUFx2_ASAP7_75t_L",
                  "inputs": {"A": {"net": high, "driver": list(driver[high])}},
                  "outputs": {"Y": "eco_net_1"}}],
        "connections": [{"inst": gate, "pin": pin, "net_before": high, "register": False,
                         "ref": {"cone": "eco_net_1"}}],
        "new_registers": []}
    with open(os.path.join(args.out, "upper_edit.json"), "w") as handle:
        json.dump(data, handle, indent=1, sort_keys=True)
        handle.write("\n")

    print("upper_net_edit: %s/%s on %s (M%d), %s/%s on %s (M%d)"
          % (gate, pin, high, layers[high], gate, other, low, layers[low]))


if __name__ == "__main__":
    main()
