#!/usr/bin/env python3
"""Derive a broken DEF from a good placed one, for the floorplan check's negative test.

    break_floorplan.py CHANGE GOOD.def BROKEN.def

CHANGE is one of:
  macro_turned     u_cache.u_bank03 stands R0 instead of MX
  cell_in_keepout  one standard cell moves into the monitor keep-out
  pin_moved        dsc_valid moves from the west edge to the east edge
  macro_shifted    u_cache.u_bank03 moves 1 um south, off its row's line
"""
import re
import sys


def macro_turned(text):
    pattern = re.compile(r"(- u_cache\.u_bank03\.u_ram fakeram_256x64 .*?\) )FS( ;)")
    text, count = pattern.subn(r"\1N\2", text)
    return text, count


def cell_in_keepout(text):
    # The keep-out's lower left corner is the one placement blockage that is not over a channel;
    # any cell moved a little inside it will do.
    blockages = re.search(r"^BLOCKAGES.*?^END BLOCKAGES", text, re.M | re.S).group(0)
    rects = [tuple(int(value) for value in match) for match in
             re.findall(r"- PLACEMENT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", blockages)]
    keepout = min(rects, key=lambda rect: (rect[2] - rect[0]) * (rect[3] - rect[1]))
    x, y = keepout[0] + 2000, keepout[1] + 2160
    pattern = re.compile(r"(- \S+ (?:AND|NAND|NOR|OR|XOR|XNOR)\w* \+ PLACED \( )\d+ \d+( \))")
    return pattern.subn(rf"\g<1>{x} {y}\2", text, count=1)


def pin_moved(text):
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    right = int(die.group(3))
    pattern = re.compile(r"(- dsc_valid \+ NET .*?\+ PLACED \( )\d+( \d+ \) )\w+", re.S)
    return pattern.subn(rf"\g<1>{right}\2W", text, count=1)


def macro_shifted(text):
    pattern = re.compile(r"(- u_cache\.u_bank03\.u_ram fakeram_256x64 .*?\( )(\d+) (\d+)( \))")
    return pattern.subn(lambda match: f"{match.group(1)}{match.group(2)} {int(match.group(3)) - 1000}{match.group(4)}",
                        text, count=1)


CHANGES = {"macro_turned": macro_turned, "cell_in_keepout": cell_in_keepout, "pin_moved": pin_moved,
           "macro_shifted": macro_shifted}


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in CHANGES:
        sys.exit(__doc__)
    change, good, broken = sys.argv[1:]
    text, count = CHANGES[change](open(good).read())
    if count != 1:
        sys.exit(f"{change}: expected one edit, made {count}")
    open(broken, "w").write(text)


if __name__ == "__main__":
    main()
