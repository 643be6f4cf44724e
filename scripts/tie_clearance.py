#!/usr/bin/env python3
import argparse
import collections
import re
import sys

WIDTHS = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32}
ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SEGMENT = re.compile(r"(?:ROUTED|NEW) (M\d)(?: \d+)? \( (-?\d+) (-?\d+)(?: \d+)? \) \( (\*|-?\d+) (\*|-?\d+)(?: \d+)? \)")


def rectangles(block):
    out = []
    for layer, x1, y1, x2, y2 in SEGMENT.findall(block):
        x1, y1 = int(x1), int(y1)
        x2 = x1 if x2 == "*" else int(x2)
        y2 = y1 if y2 == "*" else int(y2)
        half = WIDTHS.get(layer, 18) // 2
        out.append((layer, min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
    return out


def main():
    parser = argparse.ArgumentParser(description="How near the spares' tie wires come to the clock tree in a routed "
                                                 "DEF, as a report.")
    parser.add_argument("def_path")
    parser.add_argument("--reach", type=int, default=200, help="largest spacing reported, nm")
    args = parser.parse_args()
    text = open(args.def_path).read()
    start = text.find("\nNETS ")
    end = text.find("END NETS", start)
    if start < 0 or end < 0:
        print("tie_clearance: no NETS section")
        return 1
    clock, ties = [], []
    for block in text[start:end].split("\n    - ")[1:]:
        name = block.split(None, 1)[0]
        if name.startswith("clknet"):
            clock += rectangles(block)
        elif re.fullmatch(r"spare_g\d+_(lo|hi)", name):
            ties += rectangles(block)
    if not clock or not ties:
        print(f"tie_clearance: {len(clock)} clock and {len(ties)} tie wire pieces; nothing to compare")
        return 1
    cell = 2000
    grid = collections.defaultdict(list)
    for piece in clock:
        _, x1, y1, x2, y2 = piece
        for gx in range((x1 - args.reach) // cell, (x2 + args.reach) // cell + 1):
            for gy in range((y1 - args.reach) // cell, (y2 + args.reach) // cell + 1):
                grid[(gx, gy)].append(piece)
    beside = collections.Counter()
    crossings = collections.Counter()
    for layer, x1, y1, x2, y2 in ties:
        seen = set()
        for gx in range((x1 - args.reach) // cell, (x2 + args.reach) // cell + 1):
            for gy in range((y1 - args.reach) // cell, (y2 + args.reach) // cell + 1):
                for piece in grid[(gx, gy)]:
                    if id(piece) in seen:
                        continue
                    seen.add(id(piece))
                    other, a1, b1, a2, b2 = piece
                    if other == layer:
                        dx, dy = max(a1 - x2, x1 - a2, 0), max(b1 - y2, y1 - b2, 0)
                        spacing = dy if dx == 0 else dx if dy == 0 else None
                        if spacing and spacing <= args.reach:
                            beside[(layer, spacing)] += 1
                    elif abs(ORDER.index(other) - ORDER.index(layer)) == 1:
                        if a1 < x2 and x1 < a2 and b1 < y2 and y1 < b2:
                            crossings[(layer, other)] += 1
    print(f"tie_clearance: {len(ties)} tie wire pieces, {len(clock)} clock wire pieces in {args.def_path}")
    for layer in ORDER:
        spacings = sorted((spacing, count) for (name, spacing), count in beside.items() if name == layer)
        if spacings:
            print(f"  {layer} beside a clock wire: nearest {spacings[0][0]} nm; "
                  + ", ".join(f"{count} at {spacing} nm" for spacing, count in spacings))
    for (layer, other), count in sorted(crossings.items()):
        print(f"  {layer} tie wire over or under a {other} clock wire: {count}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
