#!/usr/bin/env python3
"""SLVT share of the placed standard cells: check_vt.py NETLIST [--max PERCENT]

Counts every instance of a kit standard cell in a flat Verilog netlist, leaving out taps, fillers and decaps,
and fails when the SLVT flavour (cells ending in _SL) exceeds the limit.
"""
import argparse
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*_ASAP7_75t_(L|SL|R|SRAM))\s+\\?[\w$.\[\]]+\s*\(", re.M)

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--max", type=float, default=28.0)
options = parser.parse_args()

counts = {}
for match in CELL.finditer(open(options.netlist).read()):
    if PHYSICAL.match(match.group(1)):
        continue
    counts[match.group(2)] = counts.get(match.group(2), 0) + 1

total = sum(counts.values())
if total == 0:
    sys.exit(f"FAIL: no standard cells found in {options.netlist}")
share = 100.0 * counts.get("SL", 0) / total
print("instances by flavour: " + ", ".join(f"{k} {v}" for k, v in sorted(counts.items())))
print(f"slvt_share_pct {share:.2f} (limit {options.max:.1f})")
if share > options.max:
    sys.exit(f"FAIL: SLVT share {share:.2f}% is over {options.max:.1f}%")
print("PASS")
