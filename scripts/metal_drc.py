#!/usr/bin/env python3
"""The kit's DRC deck around the touched nets of a metal-only revision, against the same windows
of its base: no rule may have more markers in the revision than in the base."""
import argparse
import collections
import os
import re
import subprocess
import sys

import klayout.db as kdb

MARGIN_UM = 2.0

# Layers of the windows: the local interconnect (LIG, LISD), V0 and every metal and via above.
# Wells, fins, gates, diffusion and the implant and threshold layers are left out, because a
# metal-only revision can't change them, and their rules took most of the deck's time.
WINDOW_LAYERS = set(range(16, 96)) - {88}


def touched_boxes(def_file, touched):
    """A box around each wire and via of the touched nets, MARGIN_UM wider on every side."""
    with open(def_file) as handle:
        text = handle.read()
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    boxes = []
    for entry in nets.split("\n    - ")[1:]:
        if entry.split()[0] not in touched:
            continue
        for statement in re.split(r"\bNEW\b|\+ ROUTED", entry)[1:]:
            statement = re.sub(r"RECT\s*\([^)]*\)", "", statement)
            points = []
            for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)", statement):
                previous = points[-1] if points else (0, 0)
                points.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
            if points:
                xs, ys = zip(*points)
                boxes.append(kdb.DBox(min(xs) / 1000 - MARGIN_UM, min(ys) / 1000 - MARGIN_UM,
                                      max(xs) / 1000 + MARGIN_UM, max(ys) / 1000 + MARGIN_UM))
    return boxes


def clip(gds, window, out, top_name, plant=None):
    """The layout's shapes inside the window region, flat, in a layout of their own."""
    layout = kdb.Layout()
    layout.read(gds)
    top = layout.top_cell()
    target = kdb.Layout()
    target.dbu = layout.dbu
    target_top = target.create_cell(top_name)
    region = kdb.Region([kdb.Box.from_dbox(box.transformed(kdb.DCplxTrans(1 / layout.dbu))) for box in window])
    region.merge()
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        if info.layer not in WINDOW_LAYERS:
            continue
        shapes = kdb.Region()
        for polygon in region.each():
            shapes.insert(top.begin_shapes_rec_overlapping(layer, polygon.bbox()))
        shapes &= region
        if not shapes.is_empty():
            target_top.shapes(target.layer(info)).insert(shapes)

    # A planted fault: an M3 square of 10 nm, under the minimum width and area
    if plant:
        target_top.shapes(target.layer(30, 0)).insert(kdb.DBox(plant.x, plant.y, plant.x + 0.01, plant.y + 0.01))
    target.write(out)
    return region.count(), region.area() * layout.dbu ** 2


def markers(deck, gds, report):
    log = report + ".log"
    with open(log, "w") as handle:
        result = subprocess.run(["klayout", "-b", "-r", deck, "-rd", f"in_gds={os.path.abspath(gds)}",
                                 "-rd", f"report_file={os.path.abspath(report)}"], stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(report):
        sys.exit(f"metal drc: the deck failed on {gds}, see {log}")
    with open(report) as handle:
        text = handle.read()
    return collections.Counter(re.findall(r"<item>\s*<tags/>\s*<category>'?([^<']+?)'?</category>", text))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base-gds", required=True)
    parser.add_argument("--gds", required=True, help="the revision's GDS")
    parser.add_argument("--def", dest="def_file", required=True, help="the revision's DEF")
    parser.add_argument("--base-def", required=True, help="the base's DEF")
    parser.add_argument("--touched", required=True, help="file of touched net names")
    parser.add_argument("--deck", required=True)
    parser.add_argument("--out", required=True, help="folder for the windows and reports")
    parser.add_argument("--top", default="orford_txg")
    parser.add_argument("--plant", action="store_true", help="add a fault to the revision's windows, which must fail")
    args = parser.parse_args()

    # The windows cover the touched nets' wires in the revision and their old wires in the base
    touched = {line.strip() for line in open(args.touched) if line.strip()}
    boxes = touched_boxes(args.def_file, touched) + touched_boxes(args.base_def, touched)
    if not boxes:
        sys.exit("metal drc: no wires of the touched nets in either DEF")
    os.makedirs(args.out, exist_ok=True)
    counts = {}
    for name, gds in (("base", args.base_gds), ("revision", args.gds)):
        windows = os.path.join(args.out, f"{name}_windows.gds")
        plant = boxes[0].center() if args.plant and name == "revision" else None
        count, area = clip(gds, boxes, windows, args.top, plant=plant)
        counts[name] = markers(args.deck, windows, os.path.join(args.out, f"{name}.lyrdb"))

    print(f"metal drc: {count} windows of {area:.0f} um2 around {len(touched)} touched nets, "
          f"{sum(counts['base'].values())} markers in the base, {sum(counts['revision'].values())} in the revision")
    worse = {rule: (counts["base"].get(rule, 0), count) for rule, count in counts["revision"].items()
             if count > counts["base"].get(rule, 0)}
    for rule, (base, revision) in sorted(worse.items()):
        print(f"FAIL {rule}: {base} markers in the base, {revision} in the revision")
    if worse:
        print(f"metal drc: FAIL, {len(worse)} rules with new markers")
        return 1
    print("metal drc: PASS, no rule has more markers than in the base")
    return 0


if __name__ == "__main__":
    sys.exit(main())
