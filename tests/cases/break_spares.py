#!/usr/bin/env python3
"""Derive a broken DEF from a good one, for the spare check's negative test.

    break_spares.py CHANGE GOOD.def BROKEN.def

CHANGE is one of:
  island_removed  every island within 30 um of (15, 62) um, in the west band, is taken out
  input_cut       the first spare NAND2's input A is left open
  edge_removed    the islands in the two rows along the core's north and south edges, at the
                  far ends of the pin channels, are taken out
  clock_alone     a spare flop that shares a register's leaf gets a clock buffer of its own
"""
import re
import sys


def island_removed(text):
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    ties = re.findall(r"- spare_(\d+)_tie \S+ \+ (?:SOURCE \S+ \+ )?FIXED \( (\d+) (\d+) \)", text)
    # every island within the reach of a point in the west band, so that its logic loses them all
    islands = [tie[0] for tie in ties if abs(int(tie[1]) / units - 15) + abs(int(tie[2]) / units - 62) <= 30]
    if not islands:
        return text, 0
    pattern = re.compile(r"^\s*- spare_(?:%s)_\w+ [^;]*;\n" % "|".join(islands), re.M)
    return pattern.subn("", text)


def input_cut(text):
    return re.subn(r" \( spare_\d+_nand2 A \)", "", text, count=1)


def edge_removed(text):
    rows = sorted(set(int(y) for y in re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+) ", text, re.M)))
    edges = set(rows[:2] + rows[-2:])
    ties = re.findall(r"- spare_(\d+)_tie \S+ \+ (?:SOURCE \S+ \+ )?FIXED \( -?\d+ (-?\d+) \)", text)
    islands = [island for island, y in ties if int(y) in edges]
    if not islands:
        return text, 0
    pattern = re.compile(r"^\s*- spare_(?:%s)_\w+ [^;]*;\n" % "|".join(islands), re.M)
    return pattern.subn("", text)


def clock_alone(text):
    # the spare flop nearest to a register on its own clock net, so that an ungated register is in
    # reach of it
    places = dict((name.replace("\\", ""), (int(x), int(y))) for name, x, y in re.findall(
        r"\n    - (\S+) \S+ \+ (?:SOURCE \S+ \+ )?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text))
    shared = None
    best = None
    for statement in re.findall(r"\n    - \S+ ([^;]*\( spare_\d+_flop CLK \)[^;]*);", text):
        flops = re.findall(r"\( (spare_\d+_flop) CLK \)", statement)
        others = [inst.replace("\\", "") for inst, pin in re.findall(r"\( (\S+) (\S+) \)", statement)
                  if pin == "CLK" and not inst.startswith("spare_")]
        for flop in flops:
            fx, fy = places[flop]
            for other in others:
                if other in places:
                    distance = abs(places[other][0] - fx) + abs(places[other][1] - fy)
                    if best is None or distance < best:
                        best, shared = distance, flop
    if shared is None:
        return text, 0
    match = re.search(r"- %s \S+ \+ (?:SOURCE \S+ \+ )?FIXED \( (-?\d+) (-?\d+) \) (\S+)" % shared, text)
    if not match:
        return text, 0
    flop = shared
    text, count = re.subn(r"\( %s CLK \)" % flop, "( spare_clock_buffer A )", text, count=1)
    if count == 0:
        return text, 0
    count = int(re.search(r"\nCOMPONENTS (\d+) ;", text).group(1))
    text = text.replace("\nCOMPONENTS %d ;" % count, "\nCOMPONENTS %d ;\n    - spare_clock_buffer "
                        "BUFx4_ASAP7_75t_L + PLACED ( %s %s ) %s ;" % (count + 1, match.group(1),
                                                                      match.group(2), match.group(3)), 1)
    count = int(re.search(r"\nNETS (\d+) ;", text).group(1))
    text = text.replace("\nNETS %d ;" % count, "\nNETS %d ;\n    - spare_clock_leaf ( spare_clock_buffer Y ) "
                        "( %s CLK ) + USE CLOCK ;" % (count + 1, flop), 1)
    return text, 1


def main():
    change, good, broken = sys.argv[1:4]
    text = open(good).read()
    changes = {"island_removed": island_removed, "input_cut": input_cut, "edge_removed": edge_removed,
               "clock_alone": clock_alone}
    text, count = changes[change](text)
    if count == 0:
        sys.exit("break_spares: %s found nothing to change" % change)
    open(broken, "w").write(text)


if __name__ == "__main__":
    main()
