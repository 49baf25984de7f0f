#!/usr/bin/env python3
"""Copy a hand-off view with one port taken out: break_view.py lef|liberty|netlist IN OUT PORT"""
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
else:
    sys.exit(f"unknown view kind {kind}")

if not count:
    sys.exit(f"no port {port} in {source}")
open(target, "w").write(text)
