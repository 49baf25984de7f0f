#!/usr/bin/env python3
"""Check that each hand-off view equals the layout folder's view of the same suffix but for the cell name.

A text view must give back the layout's view byte for byte once its cell name is mapped back to the
layout's, and must hold the new name exactly where the layout's view held the old one. A GDS must have
the new name as its only top cell, compare equal cell by cell with the top renamed back, and leave an
empty XOR on every layer of the flattened top.
"""
import argparse
import multiprocessing
import os
import re
import sys

import klayout.db as kdb


def name_pattern(name, longer=""):
    """The name where it opens an identifier; a longer name that begins with it is not counted"""
    pattern = rf"(?<![\w$]){re.escape(name)}"
    if longer.startswith(name) and longer != name:
        pattern += rf"(?!{re.escape(longer[len(name):])})"
    return pattern


def check_text(view, original, cell, layout_cell):
    renamed_text = open(view, encoding="latin-1", newline="").read()
    original_text = open(original, encoding="latin-1", newline="").read()
    faults = []
    if cell != layout_cell:
        stray = len(re.findall(name_pattern(layout_cell, cell), renamed_text))
        if stray:
            faults.append(f"{stray} occurrences of {layout_cell} left")
    renamed = len(re.findall(name_pattern(cell), renamed_text))
    expected = len(re.findall(name_pattern(layout_cell), original_text))
    if renamed != expected:
        faults.append(f"{renamed} occurrences of {cell} where {os.path.basename(original)} has {expected} of {layout_cell}")
    mapped = re.sub(name_pattern(cell), layout_cell, renamed_text)
    if mapped != original_text:
        mapped_lines = mapped.split("\n")
        original_lines = original_text.split("\n")
        differing = [index for index in range(max(len(mapped_lines), len(original_lines)))
                     if index >= len(mapped_lines) or index >= len(original_lines)
                     or mapped_lines[index] != original_lines[index]]
        first = differing[0]
        shown = [lines[first][:80] if first < len(lines) else "(end of file)" for lines in (original_lines, mapped_lines)]
        faults.append(f"{len(differing)} {'lines differ' if len(differing) != 1 else 'line differs'} with the name mapped back, first at line {first + 1}: "
                      f"'{shown[0]}' in the layout's view, '{shown[1]}' in the hand-off")
    if not expected:
        faults.append(f"{os.path.basename(original)} never names {layout_cell}")
    statements = f"{renamed} statement{'s' if renamed != 1 else ''}"
    if cell == layout_cell:
        return faults, f"equal to {original} byte for byte, {statements} naming {cell}"
    return faults, f"equal to {original} but for {statements} naming {cell} in place of {layout_cell}"


def layer_xor(job):
    view, original, layers = job
    renamed = kdb.Layout()
    renamed.read(view)
    layout = kdb.Layout()
    layout.read(original)
    store = kdb.DeepShapeStore()
    counts = {}
    for layer, datatype in layers:
        info = kdb.LayerInfo(layer, datatype)
        regions = []
        for gds in (renamed, layout):
            index = gds.find_layer(info)
            if index is None:
                regions.append(kdb.Region())
            else:
                regions.append(kdb.Region(gds.top_cell().begin_shapes_rec(index), store))
        counts[(layer, datatype)] = (regions[0] ^ regions[1]).count()
    return counts


def check_gds(view, original, cell, layout_cell, processes):
    faults = []
    renamed = kdb.Layout()
    renamed.read(view)
    layout = kdb.Layout()
    layout.read(original)
    renamed_tops = [top.name for top in renamed.top_cells()]
    layout_tops = [top.name for top in layout.top_cells()]
    if renamed_tops != [cell]:
        faults.append(f"top cells {renamed_tops}, expected [{cell}]")
    if layout_tops != [layout_cell]:
        faults.append(f"{original} has top cells {layout_tops}, expected [{layout_cell}]")
    if faults:
        return faults, ""

    # Cell by cell: names, instances, shapes, texts and properties
    renamed.rename_cell(renamed.top_cell().cell_index(), layout_cell)
    if not kdb.LayoutDiff().compare(layout, renamed, 0):
        faults.append(f"differs from {original} cell by cell with the top named {layout_cell}")

    # XOR of the flattened top on every layer of either file
    layers = sorted({(info.layer, info.datatype) for gds in (renamed, layout)
                     for info in (gds.get_info(index) for index in gds.layer_indexes())})
    shares = [layers[start::processes] for start in range(processes)]
    with multiprocessing.Pool(processes) as pool:
        results = pool.map(layer_xor, [(view, original, share) for share in shares if share])
    counts = {}
    for result in results:
        counts.update(result)
    if set(counts) != set(layers):
        faults.append(f"XOR ran on {len(counts)} of {len(layers)} layers")
    differing = {layer: count for layer, count in counts.items() if count}
    if differing:
        listed = ", ".join(f"{layer}/{datatype}: {count}" for (layer, datatype), count in sorted(differing.items()))
        faults.append(f"XOR against {original} leaves polygons on {len(differing)} layer{'s' if len(differing) != 1 else ''} ({listed})")
    return faults, f"equal to {original} cell by cell with the top named {layout_cell}, XOR empty on {len(layers)} layers"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", nargs="+", help="hand-off views, each named CELL<suffix>")
    parser.add_argument("--cell", required=True, help="cell name of the hand-off")
    parser.add_argument("--layout-cell", required=True, help="cell name of the layout's own views")
    parser.add_argument("--layout", required=True, help="layout folder, holding LAYOUT_CELL<suffix> for each view")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    passed = True
    for view in args.views:
        base = os.path.basename(view)
        if not base.startswith(args.cell):
            print(f"FAIL {view}: file name does not begin with {args.cell}")
            passed = False
            continue
        original = os.path.join(args.layout, args.layout_cell + base[len(args.cell):])
        missing = [path for path in (view, original) if not os.path.isfile(path) or not os.path.getsize(path)]
        if missing:
            print(f"FAIL {view}: {' and '.join(missing)} missing or empty")
            passed = False
            continue
        if base.endswith(".gds"):
            faults, summary = check_gds(view, original, args.cell, args.layout_cell, args.threads)
        else:
            faults, summary = check_text(view, original, args.cell, args.layout_cell)
        if faults:
            print(f"FAIL {view}: " + "; ".join(faults))
            passed = False
        else:
            print(f"ok   {view}: {summary}")
    if not passed:
        sys.exit(1)
    print(f"renamed views: {len(args.views)} files equal the layout's views of {args.layout} but for the name {args.cell}")


if __name__ == "__main__":
    main()
