#!/usr/bin/env python3
"""Copy hand-off views written under the layout's cell name into a folder under another cell name.

Each view FROM<suffix> becomes OUT/TO<suffix>. Only the statements that name the block change: the
GDS structure name, the LEF macro, the Liberty library and cell, the netlist's top module, the SPEF
design and the SDC title line. Everything else is copied byte for byte.
"""
import argparse
import os
import re
import struct
import sys

# GDS record types
STRNAME = 0x0606
SNAME = 0x1206
ENDLIB = 0x0400


def text_rules(suffix, old, new):
    """(pattern, replacement, count) for each statement of a text view that names the block"""
    name = re.escape(old)
    if suffix == ".lef":
        return [
            (rf"^MACRO {name}$", f"MACRO {new}", 1),
            (rf"^(\s*FOREIGN) {name}( .*)$", rf"\1 {new}\2", 1),
            (rf"^END {name}$", f"END {new}", 1),
        ]
    if suffix.endswith(".lib"):
        return [
            (rf"^library \({name}(_\w+)\) \{{$", rf"library ({new}\1) {{", 1),
            (rf'^(\s*cell) \("{name}"\) \{{$', rf'\1 ("{new}") {{', 1),
        ]
    if suffix == ".v":
        return [(rf"^module {name} \(", f"module {new} (", 1)]
    if suffix.endswith(".spef"):
        return [(rf'^\*DESIGN "{name}"$', f'*DESIGN "{new}"', 1)]
    if suffix.endswith(".sdc"):
        return [(rf"^# {name} constraints ", f"# {new} constraints ", 1)]
    raise ValueError(f"no rename rule for views ending in {suffix}")


def rename_text(source, suffix, old, new):
    text = open(source, encoding="latin-1", newline="").read()
    for pattern, replacement, expected in text_rules(suffix, old, new):
        text, count = re.subn(pattern, replacement, text, flags=re.M)
        if count != expected:
            raise ValueError(f"{source}: {count} statements match {pattern}, expected {expected}")
    if old != new:
        stray = rf"(?<![\w$]){re.escape(old)}"
        if new.startswith(old):
            stray += rf"(?!{re.escape(new[len(old):])})"
        left = len(re.findall(stray, text))
        if left:
            raise ValueError(f"{source}: {left} occurrences of {old} outside the statements that name the block")
    return text.encode("latin-1")


def gds_string(name):
    data = name.encode()
    return data + b"\0" * (len(data) % 2)


def rename_gds(source, old, new):
    """Rewrite the structure name and every reference to it; all other records are kept as read"""
    data = open(source, "rb").read()
    old_bytes = gds_string(old)
    new_bytes = gds_string(new)
    out = bytearray()
    position = 0
    start = 0
    renamed = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{source}: record header cut off at byte {position}")
        length, kind = struct.unpack_from(">HH", data, position)
        if length < 4 or position + length > len(data):
            raise ValueError(f"{source}: bad record length {length} at byte {position}")
        if kind in (STRNAME, SNAME) and data[position + 4:position + length] == old_bytes:
            out += data[start:position]
            out += struct.pack(">HH", 4 + len(new_bytes), kind) + new_bytes
            start = position + length
            renamed += kind == STRNAME
        position += length
        if kind == ENDLIB:
            break
    out += data[start:]
    if renamed != 1:
        raise ValueError(f"{source}: {renamed} structures named {old}, expected 1")
    return bytes(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", nargs="+")
    parser.add_argument("--from", dest="old", required=True, help="cell name of the views as written")
    parser.add_argument("--to", dest="new", required=True, help="cell name of the hand-off")
    parser.add_argument("--out", required=True, help="folder, or a file name where one view is given")
    args = parser.parse_args()

    for view in args.views:
        base = os.path.basename(view)
        if not base.startswith(args.old):
            sys.exit(f"{view}: name does not begin with {args.old}")
        suffix = base[len(args.old):]
        target = os.path.join(args.out, args.new + suffix) if os.path.isdir(args.out) else args.out
        try:
            if suffix == ".gds":
                data = rename_gds(view, args.old, args.new)
            else:
                data = rename_text(view, suffix, args.old, args.new)
        except (ValueError, OSError) as error:
            sys.exit(f"rename_views: {error}")
        with open(target, "wb") as out:
            out.write(data)
        print(f"rename_views: {view} -> {target}")


if __name__ == "__main__":
    main()
