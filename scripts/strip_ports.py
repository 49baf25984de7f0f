#!/usr/bin/env python3
"""Copy a flat netlist without the named output ports (the scan outputs), for an equivalence check in
functional mode: strip_ports.py IN OUT PORT..."""
import re
import sys

source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(source).read()
for port in ports:
    name = re.escape(port)
    # port list entry
    text, listed = re.subn(r"(\(\s*|,\s*)\\?" + name + r"\b\s*(?=[,)])", lambda m: m.group(1), text, count=1)
    # the declaration becomes a wire, so its drivers stay connected to nothing outside
    text, declared = re.subn(r"^(\s*)output(\s+(?:wire\s+)?)((?:\[[^\]]*\]\s*)?\\?" + name + r"\s*;)",
                             r"\1wire \3", text, count=1, flags=re.M)
    if not declared:
        sys.exit(f"no output declaration of {port} in {source}")
# repair a port list left with a doubled or trailing comma
text = re.sub(r",\s*,", ",", text)
text = re.sub(r",\s*\)", ")", text)
text = re.sub(r"\(\s*,", "(", text)
open(target, "w").write(text)
