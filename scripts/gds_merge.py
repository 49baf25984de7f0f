#!/usr/bin/env python3
"""Stream the routed DEF out to GDS and merge the kit's cell layouts into it.

Memory macros have no layout in the kit; they stay in the GDS as empty cells of their own
name, to be filled from the memory release where it ships one.
"""
import argparse
import glob
import os
import sys

import klayout.db as kdb

SHAPES = ("fakeram_256x64", "fakeram7_128x64", "fakeram7_64x28")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--release", required=True, help="memory release folder (lef/, lib/)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="orford_txg")
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    tech = kdb.Technology()
    tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))

    # LEF paths in the technology count from the DEF's folder, so absolute paths are given instead
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "SL")]
    lefs += [os.path.join(args.release, "lef", f"{shape}.lef") for shape in SHAPES]
    for path in lefs:
        if not os.path.exists(path):
            sys.exit(f"missing LEF {path}")
    options = tech.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]

    layout = kdb.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    if top.name != args.top:
        sys.exit(f"top cell is {top.name}, expected {args.top}")

    cells = kdb.Layout()
    for path in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
        cells.read(path)

    merged = 0
    black_boxes = []
    missing = []
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
            continue
        source = cells.cell(cell.name)
        if source is not None:
            cell.clear()
            cell.copy_tree(source)
            merged += 1
        elif cell.name in SHAPES:
            cell.clear()
            black_boxes.append(cell.name)
        elif not cell.is_empty():
            missing.append(cell.name)

    if missing:
        sys.exit(f"no layout for cells: {' '.join(sorted(missing))}")
    layout.write(args.out, tech.save_layout_options)
    print(f"gds: {merged} cells merged, black boxes: {' '.join(sorted(black_boxes))}, wrote {args.out}")


if __name__ == "__main__":
    main()
