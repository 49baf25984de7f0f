#!/usr/bin/env python3
"""Copy a hand-off view with one thing taken out: break_view.py KIND IN OUT NAME

lef, liberty, netlist: the port NAME; pin_shape: the shapes of LEF pin NAME; obstruction: the LEF's
obstruction on layer NAME; arc: a Liberty timing group, NAME given as PIN:TIMING_TYPE"""
import re
import sys

kind, source, target, port = sys.argv[1:5]
text = open(source).read()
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
