#!/usr/bin/env python3
"""Copy a DEF with its die one placement site wider: every DIEAREA point on the east edge moves east."""
import re
import sys

SITE_WIDTH_UM = 0.054


def main():
    if len(sys.argv) != 3:
        print("usage: widen_outline.py IN.def OUT.def")
        return 2
    source, target = sys.argv[1:]
    text = open(source).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    area = re.search(r"^DIEAREA((?:\s+\(\s*-?\d+\s+-?\d+\s*\))+)\s*;\s*$", text, re.M)
    if not units or not area:
        print(f"FAIL: no UNITS or DIEAREA line in {source}")
        return 1
    site = round(SITE_WIDTH_UM * int(units.group(1)))
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1))]
    east = max(x for x, _ in points)
    widened = [(x + site if x == east else x, y) for x, y in points]
    line = "DIEAREA " + " ".join(f"( {x} {y} )" for x, y in widened) + " ;"
    open(target, "w").write(text[:area.start()] + line + text[area.end():])
    print(f"DIEAREA {east} -> {east + site} on the east edge ({len(points)} points)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
