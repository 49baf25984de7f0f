#!/usr/bin/env python3
"""Figures of one layout for the comparison of the outlines: outline, cell density by region,
global-route overflow, wire length and the clock tree."""

import argparse
import os
import re
import subprocess
import sys

NOT_LOGIC = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def fail(message):
    sys.exit("layout_figures: FAIL " + message)


def load_settings(root):
    script = f"source {os.path.join(root, 'flow', 'settings.tcl')}\n" \
             "foreach name {die_area core_area macro_edge_gap macro_halo_y} {puts \"$name=[set $name]\"}\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, env=os.environ)
    if result.returncode != 0:
        fail("flow/settings.tcl: " + result.stderr.strip())
    settings = dict(line.split("=", 1) for line in result.stdout.splitlines() if "=" in line)
    return {name: [float(word) for word in value.split()] for name, value in settings.items()}


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x = (int(match.group(index)) for index in (2, 3, 4, 5, 6))
        rows.append((x / units, y / units, (x + count_x * step_x) / units))
    components = []
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if not section:
        fail(f"{path}: no COMPONENTS")
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section.group(1)):
        components.append((match.group(2), int(match.group(3)) / units, int(match.group(4)) / units))
    return rows, components


def regions(settings, floorplan):
    die = settings["die_area"]
    core = settings["core_area"]
    gap = settings["macro_edge_gap"][0]
    row_x0, row_x1 = floorplan["macro_rows"]
    band_y0 = core[1] + gap + 42.0
    band_y1 = core[3] - gap - 42.0
    return [
        ("west band", (core[0], core[1], row_x0, core[3])),
        ("east band", (row_x1, core[1], core[2], core[3])),
        ("logic band", (row_x0, band_y0, row_x1, band_y1)),
        ("edge rows and channels", None),
    ], die, core


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan", required=True, help="floorplan.txt of the layout")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--route-log", help="the routing stage's log (global-route overflow, wire length)")
    parser.add_argument("--cts-log", help="the clock tree stage's log")
    args = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    settings = load_settings(root)
    floorplan = {}
    for line in open(args.floorplan):
        words = line.split()
        if words and words[0] == "macro_rows":
            floorplan["macro_rows"] = (float(words[1]), float(words[2]))
    if "macro_rows" not in floorplan:
        fail(f"{args.floorplan}: no macro_rows line")
    sizes = read_lef_sizes(args.lef)
    rows, components = read_def(args.def_file)
    boxes, die, core = regions(settings, floorplan)
    row_height = 0.27

    def region_of(x, y):
        for name, box in boxes:
            if box and box[0] <= x < box[2] and box[1] <= y < box[3]:
                return name
        return "edge rows and channels"

    row_area = {}
    for x0, y, x1 in rows:
        # split each row at the region borders
        cuts = sorted({x0, x1} | {edge for _, box in boxes if box for edge in (box[0], box[2]) if x0 < edge < x1})
        for left, right in zip(cuts, cuts[1:]):
            name = region_of((left + right) / 2, y + row_height / 2)
            row_area[name] = row_area.get(name, 0.0) + (right - left) * row_height
    cell_area = {}
    missing = set()
    for master, x, y in components:
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if height > 1.0 or NOT_LOGIC.match(master):
            continue
        name = region_of(x + width / 2, y + height / 2)
        cell_area[name] = cell_area.get(name, 0.0) + width * height
    if missing:
        fail("no LEF size for " + ", ".join(sorted(missing)[:5]))

    print(f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, {(die[2] - die[0]) * (die[3] - die[1]):,.0f} um2")
    print(f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, {(core[2] - core[0]) * (core[3] - core[1]):,.0f} um2")
    total_cells = sum(cell_area.values())
    total_rows = sum(row_area.values())
    print(f"cells (no taps, fill or decap) {total_cells:,.0f} um2 on {total_rows:,.0f} um2 of rows, {100 * total_cells / total_rows:.1f}%")
    for name, _ in boxes:
        area = row_area.get(name, 0.0)
        cells = cell_area.get(name, 0.0)
        density = f"{100 * cells / area:.1f}%" if area else "no rows"
        print(f"density {name}: {cells:,.0f} um2 on {area:,.0f} um2, {density}")

    if args.route_log:
        text = open(args.route_log).read()
        total = re.findall(r"^Total\s+\d+\s+\d+\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)", text, re.M)
        if not total:
            fail(f"{args.route_log}: no global-route congestion report")
        usage, max_h, max_v, overflow = total[0]
        print(f"global route: usage {usage}%, overflow {overflow} (max H {max_h}, max V {max_v})")
        tight = re.search(r"Tightest area .*?: (\d+)% of what detailed routing can fill; ([\d.]+)% of the die is above 100%", text)
        if tight:
            print(f"global route: tightest area {tight.group(1)}%, {tight.group(2)}% of the die above 100%")
        wire = re.findall(r"^Total wire length = (\d+) um", text, re.M)
        if not wire:
            fail(f"{args.route_log}: no detailed-route wire length")
        print(f"wire length, detailed route: {int(wire[-1]):,} um")

    if args.cts_log:
        text = open(args.cts_log).read()
        for clock in ("clk", "rng_clk"):
            block = re.search(r'Clock net "%s" has (\d+) sinks.*?Created (\d+) clock buffers.*?Latency ([\d.]+) - ([\d.]+) ps, skew ([\d.]+) ps'
                              % re.escape(clock), text, re.S)
            if not block:
                fail(f"{args.cts_log}: no tree figures for {clock}")
            sinks, buffers, low, high, skew = block.groups()
            print(f"clock tree {clock}: {sinks} sinks, {buffers} buffers, insertion {low} to {high} ps, skew {skew} ps (SS, placement)")


if __name__ == "__main__":
    main()
