#!/usr/bin/env python3
"""Print a file list of design.json: `rtl` (the design's Verilog) or `bench` (the bench's files)."""
import json
import sys

design = json.load(open("design.json"))
kind = sys.argv[1] if len(sys.argv) > 1 else "rtl"
files = design["files"] if kind == "rtl" else design["bench"]["files"]
print("\n".join(files))
