#!/usr/bin/env python3
"""Print a list of a design file (design.json unless named), one item a line: `rtl` (the design's
Verilog), `bench` (the testbench's files) or `plusargs` (the testbench's runs)."""
import json
import sys

design = json.load(open(sys.argv[2] if len(sys.argv) > 2 else "design.json"))
kind = sys.argv[1] if len(sys.argv) > 1 else "rtl"
lists = {"rtl": design["files"], "bench": design["bench"]["files"], "plusargs": design["bench"]["plusargs"]}
if kind not in lists:
    sys.exit(f"design_files.py: unknown list {kind!r}, not one of {', '.join(lists)}")
print("\n".join(lists[kind]))
