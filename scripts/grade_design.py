#!/usr/bin/env python3
"""Writes the design file of a speed grade: design.json with the core clock at the grade's period."""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="the design file of the specification's grade")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as source:
        design = json.load(source)
    clocks = [clock for clock in design["clocks"] if clock["port"] == args.clock]
    if len(clocks) != 1:
        sys.exit(f"FAIL: {args.design} has {len(clocks)} clocks on port {args.clock}")
    clocks[0]["period_ns"] = args.period_ns
    clocks[0]["target_ns"] = args.period_ns
    with open(args.out, "w") as out:
        out.write(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
