#!/usr/bin/env python3
"""Map of the global router's overflowing cells over the floorplan, as a PNG drawn by ImageMagick."""

import argparse
import re
import subprocess
import sys

SCALE = 4.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--report", required=True, help="the global router's congestion report")
    parser.add_argument("--lef", nargs="+", required=True, help="macro LEFs")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = {}
    for path in args.lef:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))

    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    macros = []
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text):
        if master in sizes:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros.append((int(x) / units, int(y) / units, width, height))
    if not macros:
        sys.exit("congestion_map: FAIL no macro of the given LEFs in the DEF")

    cells = []
    report = open(args.report).read()
    for usage, capacity, box in re.findall(
            r"capacity:(\d+) usage:(\d+) congestion:\d+\s*\n\s*bbox = (\([^)]*\) - \([^)]*\))", report):
        numbers = [float(value) for value in re.findall(r"[\d.]+", box)]
        cells.append((numbers, int(capacity) - int(usage)))
    blocks = re.findall(r"violation type:", report)
    if len(blocks) != len(cells):
        sys.exit(f"congestion_map: FAIL {len(blocks)} violations in the report, {len(cells)} parsed")

    width = int(die[2] * SCALE)
    height = int(die[3] * SCALE)

    def pixel(x, y):
        return x * SCALE, (die[3] - y) * SCALE

    draw = ["-fill", "#d8d8d8", "-stroke", "#808080"]
    for x, y, w, h in macros:
        x0, y1 = pixel(x, y)
        x1, y0 = pixel(x + w, y + h)
        draw += ["-draw", f"rectangle {x0:.0f},{y0:.0f} {x1:.0f},{y1:.0f}"]
    draw += ["-fill", "#e02020", "-stroke", "#e02020"]
    for (x0, y0, x1, y1), _ in cells:
        px0, py1 = pixel(x0, y0)
        px1, py0 = pixel(x1, y1)
        cx, cy = (px0 + px1) / 2, (py0 + py1) / 2
        draw += ["-draw", f"circle {cx:.0f},{cy:.0f} {cx + 4:.0f},{cy:.0f}"]
    command = ["convert", "-size", f"{width}x{height}", "xc:white", "-strokewidth", "1"] + draw + \
        ["-fill", "none", "-stroke", "black", "-draw", f"rectangle 0,0 {width - 1},{height - 1}",
         "-colors", "16", "PNG8:" + args.out]
    subprocess.run(command, check=True)
    print(f"congestion_map: {len(cells)} overflowing cells drawn, {len(macros)} macros, {args.out}")


if __name__ == "__main__":
    main()
