#!/usr/bin/env python3
"""Copy a hand-off view with one fault: break_view.py lef|liberty|netlist IN OUT PORT takes a port out,
break_view.py shape_moved IN.gds OUT.gds moves one wire, break_view.py instance_changed IN.v OUT.v
turns the buffer on out_tvalid into an inverter"""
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
else:
    sys.exit(f"unknown view kind {kind}")

if not count:
    sys.exit(f"no port {port} in {source}")
open(target, "w").write(text)
