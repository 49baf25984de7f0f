#!/usr/bin/env python3
"""Broken revisions for the metal-only stage's own checks."""
import argparse
import re
import sys

PITCH = {"M5": 48, "M6": 64, "M7": 64}


def upper_moved(args):
    """The final DEF with the first wire on the layer of a touched net moved over by one track."""
    touched = {line.strip() for line in open(args.touched) if line.strip()}
    wire = re.compile(r"(NEW|ROUTED) %s \( (\d+) (\d+) \) \( (\*|\d+) (\*|\d+) \)" % args.layer)
    lines = open(args.def_file).read().split("\n")
    net = None
    for number, line in enumerate(lines):
        if line.startswith("    - "):
            net = line.split()[1]
        match = wire.search(line)
        if net in touched and match:
            keyword, x1, y1, x2, y2 = match.groups()
            step = PITCH[args.layer]
            if x2 == "*" or x2 == x1:
                x2 = x2 if x2 == "*" else int(x2) + step
                moved = f"{keyword} {args.layer} ( {int(x1) + step} {y1} ) ( {x2} {y2} )"
            else:
                y2 = y2 if y2 == "*" else int(y2) + step
                moved = f"{keyword} {args.layer} ( {x1} {int(y1) + step} ) ( {x2} {y2} )"
            lines[number] = line[:match.start()] + moved + line[match.end():]
            with open(args.out, "w") as handle:
                handle.write("\n".join(lines))
            print(f"metal_cases: {net} {match.group(0)} -> {moved}")
            return 0
    sys.exit(f"metal_cases: no touched net has a wire on {args.layer}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    moved = commands.add_parser("upper_moved")
    moved.add_argument("--def", dest="def_file", required=True)
    moved.add_argument("--touched", required=True)
    moved.add_argument("--layer", default="M5")
    moved.add_argument("--out", required=True)
    args = parser.parse_args()
    return upper_moved(args)


if __name__ == "__main__":
    sys.exit(main())
