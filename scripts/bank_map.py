#!/usr/bin/env python3
"""Write the context bank map for hand-off from the localparams of rtl/txg_ctx_cache.v, with each
macro's placed position from the final DEF."""
import argparse
import ast
import csv
import os
import re
import sys

# Each field's layout, bank by bank from its first bank: (name, bits in the bank).
FIELDS = [
    ("BANK_KEY", [
        [("key[255:192]", "63:0")],
        [("key[191:128]", "63:0")],
        [("key[127:64]", "63:0")],
        [("key[63:0]", "63:0")],
    ]),
    ("BANK_HASH", [
        [("hash_subkey[127:64]", "63:0")],
        [("hash_subkey[63:0]", "63:0")],
    ]),
    ("BANK_IV", [
        [("static_iv[95:32]", "63:0")],
        [("static_iv[31:0]", "63:32"), ("zero", "31:1"), ("key_length", "0")],
    ]),
    ("BANK_SEQ", [
        [("sequence_number[63:0]", "63:0")],
    ]),
    ("BANK_COUNTS", [
        [("zero", "63:35"), ("flow_exhausted", "34"), ("flow_failed", "33"), ("record_open", "32"),
         ("record_bytes_done[15:0]", "31:16"), ("record_length[15:0]", "15:0")],
    ]),
    ("BANK_GHASH", [
        [("running_ghash[127:64]", "63:0")],
        [("running_ghash[63:0]", "63:0")],
    ]),
    ("BANK_OPEN", [
        [("open_block[127:64]", "63:0")],
        [("open_block[63:0]", "63:0")],
    ]),
]

REQUIRED = [name for name, _ in FIELDS] + ["BANKS"]

# The other seven macros, by instance and RTL file: (name, bits in the macro).
OTHER_MACROS = [
    (f"u_cache.u_tag{way}", "rtl/txg_ctx_cache.v",
     [(f"way {way} valid", "27"), (f"way {way} dirty", "26"), (f"way {way} flow[31:6]", "25:0")])
    for way in range(4)
] + [
    ("u_stitcher.u_stage_lo", "rtl/txg_stitcher.v", [("staged beat[127:64]", "63:0")]),
    ("u_stitcher.u_stage_hi", "rtl/txg_stitcher.v", [("staged beat[63:0]", "63:0")]),
    ("u_walker.u_lookup_queue", "rtl/txg_walker.v",
     [("zero", "63:61"), ("fragment record length[14:0]", "60:46"), ("fragment first", "45"),
      ("fragment length[12:0]", "44:32"), ("flow[31:0]", "31:0")]),
]

MACRO_COUNT = 21

# DEF orientations under the names that the floorplan uses
ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}

NUMBER = re.compile(r"^(?:\d+)?\s*'\s*([sS]?)([dDhHbBoO])\s*([0-9a-fA-F_xXzZ]+)$")
BASES = {"d": 10, "h": 16, "b": 2, "o": 8}


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def split_top_level(text):
    parts = []
    depth = 0
    start = 0
    for index, char in enumerate(text):
        if char in "([{":
            depth += 1
        elif char in ")]}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return parts


def evaluate(expression, known):
    def literal(match):
        value = match.group(0)
        based = NUMBER.match(value.replace(" ", ""))
        if not based:
            return value
        digits = based.group(3).replace("_", "")
        return str(int(digits, BASES[based.group(2).lower()]))

    text = re.sub(r"(?:\d+)?\s*'\s*[sS]?[dDhHbBoO]\s*[0-9a-fA-F_]+", literal, expression)
    text = re.sub(r"(?<=\d)_(?=\d)", "", text)
    tree = ast.parse(text.strip(), mode="eval")

    def walk(node):
        if isinstance(node, ast.Expression):
            return walk(node.body)
        if isinstance(node, ast.Constant) and isinstance(node.value, int):
            return node.value
        if isinstance(node, ast.Name) and node.id in known:
            return known[node.id]
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.USub):
            return -walk(node.operand)
        if isinstance(node, ast.BinOp):
            left = walk(node.left)
            right = walk(node.right)
            if isinstance(node.op, ast.Add):
                return left + right
            if isinstance(node.op, ast.Sub):
                return left - right
            if isinstance(node.op, ast.Mult):
                return left * right
            if isinstance(node.op, (ast.Div, ast.FloorDiv)):
                return left // right
        raise ValueError(f"cannot evaluate '{expression.strip()}'")

    return walk(tree)


def read_localparams(path):
    text = strip_comments(open(path).read())
    values = {}
    for statement in re.finditer(r"\blocalparam\b(.*?);", text, flags=re.S):
        for item in split_top_level(statement.group(1)):
            match = re.search(r"(\w+)\s*=\s*(.+)$", item.strip(), flags=re.S)
            if not match:
                continue
            try:
                values[match.group(1)] = evaluate(match.group(2), values)
            except (ValueError, SyntaxError):
                pass
    return values, text


def build_rows(values):
    banks = values["BANKS"]
    owner = {}
    for name, layout in FIELDS:
        first = values[name]
        for offset in range(len(layout)):
            bank = first + offset
            if bank < 0 or bank >= banks:
                raise ValueError(f"{name} = {first} puts bank {bank} outside 0 to {banks - 1}")
            if bank in owner:
                raise ValueError(f"bank {bank} is claimed by {owner[bank]} and {name}")
            owner[bank] = name
    unused = sorted(set(range(banks)) - set(owner))
    if unused:
        raise ValueError(f"banks {unused} hold no field")

    rows = []
    for name, layout in FIELDS:
        for offset, parts in enumerate(layout):
            bank = values[name] + offset
            for field, bits in parts:
                rows.append((bank, f"u_cache.u_bank{bank:02d}", field, bits))
    rows.sort(key=lambda row: row[0])
    return rows


def read_macros(path):
    """Placed macros of a DEF: {instance: (master, x, y, orientation)}, in microns."""
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, flags=re.M)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, flags=re.M | re.S)
    if not units or not section:
        raise ValueError(f"{path} has no UNITS or COMPONENTS section")
    scale = int(units.group(1))
    macros = {}
    for statement in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(fakeram\S*)\s+(.*)$", statement, flags=re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        placed = re.search(r"\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
        if not placed:
            raise ValueError(f"{path}: macro {name} is not placed")
        x, y, orient = placed.groups()
        macros[name.replace("\\", "")] = (master, int(x) / scale, int(y) / scale, ORIENTATIONS[orient])
    return macros


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default="rtl/txg_ctx_cache.v")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the layout")
    parser.add_argument("--out", default="build/handoff/bank_map.csv")
    args = parser.parse_args()

    if not os.path.exists(args.rtl):
        sys.exit(f"FAIL: no {args.rtl}")
    values, text = read_localparams(args.rtl)
    missing = [name for name in REQUIRED if name not in values]
    if missing:
        sys.exit(f"FAIL: {args.rtl} lacks localparam {', '.join(missing)}")

    try:
        rows = build_rows(values)
    except ValueError as error:
        sys.exit(f"FAIL: {error}")

    # The macro names go to integration and the floorplan, so a bank without its instance is an error.
    absent = sorted({row[1] for row in rows if not re.search(rf"\b{row[1].split('.')[-1]}\b", text)})
    if absent:
        sys.exit(f"FAIL: {args.rtl} has no instance {', '.join(absent)}")

    for instance, rtl, parts in OTHER_MACROS:
        if not os.path.exists(rtl) or not re.search(rf"\b{instance.split('.')[-1]}\b", strip_comments(open(rtl).read())):
            sys.exit(f"FAIL: {rtl} has no instance {instance}")
        rows.extend(("", instance, field, bits) for field, bits in parts)

    # Each wrapper holds one macro, u_ram, and the map must name every macro of the layout
    if not os.path.exists(args.def_file):
        sys.exit(f"FAIL: no {args.def_file}")
    try:
        placed = read_macros(args.def_file)
    except ValueError as error:
        sys.exit(f"FAIL: {error}")
    wrappers = sorted({row[1] for row in rows})
    unplaced = [wrapper for wrapper in wrappers if f"{wrapper}.u_ram" not in placed]
    unmapped = sorted(set(placed) - {f"{wrapper}.u_ram" for wrapper in wrappers})
    if unplaced or unmapped or len(placed) != MACRO_COUNT:
        sys.exit(f"FAIL: {len(placed)} macros in {args.def_file}, {MACRO_COUNT} planned; "
                 f"not placed: {unplaced}; not in the map: {unmapped}")

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w", newline="") as handle:
        handle.write(f"# generated by scripts/bank_map.py from {args.rtl} and {args.def_file}\n")
        writer = csv.writer(handle)
        writer.writerow(["bank", "instance", "field", "bits", "macro", "master", "x_um", "y_um", "orientation"])
        for bank, wrapper, field, bits in rows:
            master, x, y, orient = placed[f"{wrapper}.u_ram"]
            writer.writerow([bank, wrapper, field, bits, f"{wrapper}.u_ram", master, f"{x:.3f}", f"{y:.3f}", orient])
    print(f"bank map: {values['BANKS']} banks and {len(placed) - values['BANKS']} other macros, "
          f"{len(rows)} rows, written to {args.out}")


if __name__ == "__main__":
    main()
