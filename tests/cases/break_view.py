#!/usr/bin/env python3
"""Copy a hand-off view with one fault: break_view.py KIND IN OUT [NAME]

lef, liberty, netlist: the port NAME taken out; pin_shape: the shapes of LEF pin NAME; obstruction: the
LEF's obstruction on layer NAME; arc: a Liberty timing group, NAME given as PIN:TIMING_TYPE;
shape_moved: one M3 wire of a GDS moved; instance_changed: the buffer on out_tvalid turned into an
inverter; slice_moved: instance NAME of a routed DEF placed 1 um further north, its routes left in place"""
import re
import sys

kind, source, target = sys.argv[1:4]

# One M3 shape of the top cell, the lowest and then leftmost, moved 0.1 um east
if kind == "shape_moved":
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(source)
    top = layout.top_cell()
    layer = layout.find_layer(kdb.LayerInfo(30, 0))
    if layer is None:
        sys.exit(f"no M3 layer (30/0) in {source}")
    shapes = [shape for shape in top.shapes(layer).each() if not shape.is_text()]
    if not shapes:
        sys.exit(f"no M3 shape in the top cell of {source}")
    shape = min(shapes, key=lambda item: (item.bbox().bottom, item.bbox().left, item.bbox().top, item.bbox().right))
    print(f"break_view: moved the M3 shape at {shape.dbbox()} by 0.1 um")
    shape.transform(kdb.DTrans(kdb.DVector(0.1, 0)))
    layout.write(target)
    sys.exit(0)

text = open(source).read()

# The output buffer of out_tvalid becomes an inverter of the same size and threshold
if kind == "instance_changed":
    pattern = r"^(\s*)BUF(x\d+\w*_ASAP7_75t_\w+)(\s+)(\S+)(\s*\([^;]*\.Y\(out_tvalid\)\);)"
    match = re.search(pattern, text, flags=re.M)
    if not match:
        sys.exit(f"no buffer drives out_tvalid in {source}")
    print(f"break_view: instance {match.group(4)} changed from BUF{match.group(2)} to INV{match.group(2)}")
    text = text[:match.start()] + re.sub(pattern, r"\1INV\2\3\4\5", match.group(0), flags=re.M) + text[match.end():]
    open(target, "w").write(text)
    sys.exit(0)

# Instance NAME of a routed DEF placed 1 um north, every wire left where it was
if kind == "slice_moved":
    instance = sys.argv[4]
    scale = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, flags=re.M).group(1))
    pattern = rf"^(\s*-\s+{re.escape(instance)}\s+\S+\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*-?\d+\s+)(-?\d+)\s*\)"
    match = re.search(pattern, text, flags=re.M)
    if not match:
        sys.exit(f"no placed instance {instance} in {source}")
    y = int(match.group(2))
    print(f"break_view: instance {instance} moved from y = {y / scale:.3f} to {(y + scale) / scale:.3f} um")
    text = text[:match.start(2)] + str(y + scale) + text[match.end(2):]
    open(target, "w").write(text)
    sys.exit(0)

port = sys.argv[4]
name = re.escape(port)

if kind == "lef":
    text, count = re.subn(rf"^\s*PIN\s+{name}\s*$.*?^\s*END\s+{name}\s*\n", "", text, count=1, flags=re.M | re.S)
elif kind == "liberty":
    match = re.search(rf'^\s*pin\s*\(\s*"?{name}"?\s*\)\s*{{', text, flags=re.M)
    count = 0
    if match:
        depth = 0
        for end in range(match.end() - 1, len(text)):
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            if depth == 0:
                text = text[:match.start()] + text[end + 1:]
                count = 1
                break
elif kind == "netlist":
    text, listed = re.subn(rf"(\(\s*|,\s*)\\?{name}\b\s*(?=[,)])", lambda m: m.group(1), text, count=1)
    text, declared = re.subn(rf"^\s*(input|output)\s+\\?{name}\s*;\n", "", text, count=1, flags=re.M)
    text = re.sub(r",\s*,", ",", text)
    text = re.sub(r",\s*\)", ")", text)
    text = re.sub(r"\(\s*,", "(", text)
    count = min(listed, declared)
elif kind == "pin_shape":
    pin = re.search(rf"^\s*PIN\s+{name}\s*$.*?^\s*END\s+{name}\s*$", text, flags=re.M | re.S)
    count = 0
    if pin:
        stripped, count = re.subn(r"^\s*PORT\s*$.*?^\s*END\s*$\n", "", pin.group(0), flags=re.M | re.S)
        text = text[:pin.start()] + stripped + text[pin.end():]
elif kind == "obstruction":
    obstruction = re.search(r"^\s*OBS\s*$.*?^\s*END\s*$", text, flags=re.M | re.S)
    count = 0
    if obstruction:
        stripped, count = re.subn(rf"^\s*LAYER\s+{name}\s*;\s*$(\s*^\s*RECT\b[^;]*;\s*$)*\n?", "",
                                  obstruction.group(0), flags=re.M)
        text = text[:obstruction.start()] + stripped + text[obstruction.end():]
elif kind == "arc":
    pin_name, timing_type = port.split(":")
    match = re.search(rf'^\s*pin\s*\(\s*"?{re.escape(pin_name)}"?\s*\)\s*{{', text, flags=re.M)
    count = 0
    position = match.end() if match else len(text)
    depth = 1
    while match and depth and position < len(text):
        group = re.compile(r"timing\s*\(\s*\)\s*{|[{}]").search(text, position)
        if not group:
            break
        if group.group(0) == "}":
            depth -= 1
        elif group.group(0) == "{":
            depth += 1
        else:
            inner, end = 1, group.end()
            while inner:
                inner += {"{": 1, "}": -1}.get(text[end], 0)
                end += 1
            if re.search(rf"timing_type\s*:\s*{timing_type}\s*;", text[group.start():end]) and not count:
                text = text[:group.start()] + text[end:]
                count = 1
                continue
            position = end
            continue
        position = group.end()
else:
    sys.exit(f"unknown view kind {kind}")

if not count:
    sys.exit(f"no port {port} in {source}")
open(target, "w").write(text)
