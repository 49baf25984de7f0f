#!/usr/bin/env python3
"""Write the context bank map for hand-off from the localparams of rtl/txg_ctx_cache.v."""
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
        [("zero", "63:34"), ("flow_failed", "33"), ("record_open", "32"),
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default="rtl/txg_ctx_cache.v")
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

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w", newline="") as handle:
        handle.write(f"# generated by scripts/bank_map.py from {args.rtl}\n")
        writer = csv.writer(handle)
        writer.writerow(["bank", "instance", "field", "bits"])
        writer.writerows(rows)
    print(f"bank map: {values['BANKS']} banks, {len(rows)} rows, written to {args.out}")


if __name__ == "__main__":
    main()
