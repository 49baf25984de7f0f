#!/usr/bin/env python3
"""Check the hand-off views: every file is there and not empty, carries the cell name in its file
name and in every statement that names the block, and the LEF, each Liberty file and the netlist
have exactly the ports of the final DEF, with the same directions."""
import argparse
import os
import re
import sys

SUPPLIES = {"VDD", "VSS"}


def def_ports(path):
    text = open(path).read()
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, flags=re.M | re.S)
    if not section:
        raise ValueError(f"{path} has no PINS section")
    ports = {}
    for statement in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+\S+(.*)$", statement, flags=re.S)
        if not match:
            if statement.strip():
                raise ValueError(f"{path}: unread pin statement '{statement.strip()[:60]}'")
            continue
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", match.group(2))
        if not direction:
            raise ValueError(f"{path}: pin {match.group(1)} has no direction")
        ports[match.group(1).replace("\\", "")] = direction.group(1).lower()
    return ports


def lef_ports(path, macro):
    text = open(path).read()
    body = re.search(rf"^MACRO\s+{re.escape(macro)}\s*$(.*?)^END\s+{re.escape(macro)}\s*$", text, flags=re.M | re.S)
    if not body:
        raise ValueError(f"{path} has no MACRO {macro}")
    ports = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body.group(1), flags=re.M | re.S):
        direction = re.search(r"^\s*DIRECTION\s+(\w+)\s*;", match.group(2), flags=re.M)
        if not direction:
            raise ValueError(f"{path}: pin {match.group(1)} has no direction")
        if not re.search(r"^\s*(RECT|POLYGON)\b", match.group(2), flags=re.M):
            raise ValueError(f"{path}: pin {match.group(1)} has no shape")
        ports[match.group(1)] = direction.group(1).lower()
    declared = len(re.findall(r"^\s*PIN\s+\S+\s*$", body.group(1), flags=re.M))
    if declared != len(ports):
        raise ValueError(f"{path}: {declared} PIN statements, {len(ports)} of them closed")
    return ports


def liberty_ports(path, cell):
    text = open(path).read()
    match = re.search(rf'\bcell\s*\(\s*"?{re.escape(cell)}"?\s*\)\s*{{', text)
    if not match:
        raise ValueError(f"{path} has no cell {cell}")
    types = {}
    for item in re.finditer(r'\btype\s*\(\s*"?(\w+)"?\s*\)\s*{(.*?)}', text, flags=re.S):
        bits = re.search(r"bit_from\s*:\s*(\d+)\s*;.*?bit_to\s*:\s*(\d+)\s*;", item.group(2), flags=re.S)
        if bits:
            types[item.group(1)] = (int(bits.group(1)), int(bits.group(2)))
    body = text[match.end():]
    ports = {}
    for pin in re.finditer(r'\bpin\s*\(\s*"?([^")]+?)"?\s*\)\s*{\s*direction\s*:\s*(\w+)\s*;', body):
        ports[pin.group(1)] = pin.group(2).lower()
    for bus in re.finditer(r'\bbus\s*\(\s*"?(\w+)"?\s*\)\s*{\s*bus_type\s*:\s*"?(\w+)"?\s*;\s*direction\s*:\s*(\w+)\s*;', body):
        name, bus_type, direction = bus.groups()
        if any(port.startswith(f"{name}[") for port in ports):
            continue
        if bus_type not in types:
            raise ValueError(f"{path}: bus {name} has no type {bus_type}")
        first, last = types[bus_type]
        for bit in range(min(first, last), max(first, last) + 1):
            ports[f"{name}[{bit}]"] = direction.lower()
    for pg_pin in re.finditer(r'\bpg_pin\s*\(\s*"?(\w+)"?\s*\)', body):
        ports[pg_pin.group(1)] = "inout"
    if not ports:
        raise ValueError(f"{path}: cell {cell} has no pins")
    return ports


def netlist_ports(path, module):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    match = re.search(rf"\bmodule\s+{re.escape(module)}\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, flags=re.S)
    if not match:
        raise ValueError(f"{path} has no module {module}")
    listed = {name.strip().lstrip("\\") for name in match.group(1).split(",") if name.strip()}
    ports = {}
    for item in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", match.group(2), flags=re.M):
        direction, first, last, names = item.groups()
        for name in names.split(","):
            name = name.strip().lstrip("\\")
            if name not in listed:
                raise ValueError(f"{path}: {name} is declared but not in the port list")
            if first is None:
                ports[name] = direction
            else:
                for bit in range(min(int(first), int(last)), max(int(first), int(last)) + 1):
                    ports[f"{name}[{bit}]"] = direction
    undeclared = listed - {re.sub(r"\[\d+\]$", "", port) for port in ports}
    if undeclared:
        raise ValueError(f"{path}: ports {sorted(undeclared)} have no direction")
    return ports


# File names of the hand-off folder after the cell name
VIEW_SUFFIX = r"(\.lef|\.v|\.gds|\.(ss|ff)\.spef|_(func|shift)_(ss|ff)\.lib|_\d+_(func|shift)\.sdc)"
UNNAMED_VIEWS = {"bank_map.csv"}

# Statements that name the block, by the view's suffix
NAME_STATEMENTS = {
    ".lef": (r"^\s*MACRO\s+(\S+)", "MACRO"),
    ".lib": (r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', "cell"),
    ".v": (r"^\s*module\s+([^\s(;]+)", "module"),
    ".spef": (r'^\*DESIGN\s+"?([^"\s]+)"?', "*DESIGN"),
    ".sdc": (r"^#\s*(\S+)\s+constraints\b", "title line"),
}


def name_faults(path, cell):
    """Why a view's file name or contents do not name the cell, or an empty list"""
    base = os.path.basename(path)
    if base in UNNAMED_VIEWS:
        return []
    faults = []
    if not re.fullmatch(re.escape(cell) + VIEW_SUFFIX, base):
        faults.append(f"file name is not {cell} followed by a view's suffix")
    suffix = next((suffix for suffix in NAME_STATEMENTS if base.endswith(suffix)), None)
    if suffix is None:
        return faults
    pattern, statement = NAME_STATEMENTS[suffix]
    # the SPEF names the design in its header, which is all that is read of it
    text = open(path, encoding="latin-1").read(4096 if suffix == ".spef" else None)
    names = re.findall(pattern, text, flags=re.M)
    if names != [cell]:
        faults.append(f"{statement} names {', '.join(names) or 'nothing'}, expected {cell}")
    if suffix == ".lib":
        library = re.search(r'^\s*library\s*\(\s*"?([^")\s]+)"?\s*\)', text, flags=re.M)
        if not library or library.group(1) != base[:-len(suffix)]:
            faults.append(f"library is {library.group(1) if library else 'unnamed'}, expected {base[:-len(suffix)]}")
    return faults


def compare(label, ports, reference, supplies):
    expected = {name: direction for name, direction in reference.items() if supplies or name not in SUPPLIES}
    missing = sorted(set(expected) - set(ports))
    extra = sorted(set(ports) - set(expected))
    turned = sorted(name for name in set(ports) & set(expected) if ports[name] != expected[name])
    faults = []
    if missing:
        faults.append(f"{len(missing)} DEF ports missing ({', '.join(missing[:5])})")
    if extra:
        faults.append(f"{len(extra)} ports not in the DEF ({', '.join(extra[:5])})")
    if turned:
        faults.append(f"{len(turned)} directions differ ({', '.join(turned[:5])})")
    if faults:
        print(f"FAIL {label}: " + "; ".join(faults))
        return False
    print(f"ok   {label}: {len(ports)} ports as in the DEF")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--cell", required=True, help="cell name that every view must carry")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--other", nargs="*", default=[], help="further views that must be there and not empty")
    args = parser.parse_args()

    views = [args.def_file, args.lef, *args.liberty, args.netlist, *args.other]
    absent = [view for view in views if not os.path.isfile(view) or os.path.getsize(view) == 0]
    for view in absent:
        print(f"FAIL {view}: missing or empty")
    if absent:
        sys.exit(1)

    passed = True
    misnamed = set()
    for view in views[1:]:
        faults = name_faults(view, args.cell)
        if faults:
            print(f"FAIL {view}: " + "; ".join(faults))
            misnamed.add(view)
            passed = False
    try:
        reference = def_ports(args.def_file)
        if args.lef not in misnamed:
            passed &= compare(args.lef, lef_ports(args.lef, args.cell), reference, True)
        for liberty in args.liberty:
            if liberty not in misnamed:
                passed &= compare(liberty, liberty_ports(liberty, args.cell), reference, True)
        if args.netlist not in misnamed:
            passed &= compare(args.netlist, netlist_ports(args.netlist, args.cell), reference, False)
    except (ValueError, OSError) as error:
        print(f"FAIL {error}")
        sys.exit(1)
    if not passed:
        sys.exit(1)
    print(f"hand-off views: {len(views)} files named {args.cell}, and the LEF, Liberty and netlist match the "
          f"{len(reference)} ports of the DEF")


if __name__ == "__main__":
    main()
