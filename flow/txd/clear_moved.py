#!/usr/bin/env python3
import argparse
import re
import sys

from held_wires import split_sections


def main():
    parser = argparse.ArgumentParser(description="list the held nets whose wiring the router moved, and stop on a clock net")
    parser.add_argument("--before", required=True, help="the DEF before routing")
    parser.add_argument("--after", required=True, help="the routed DEF")
    parser.add_argument("--nets", required=True, help="the nets that the change touched")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    changed = {line.strip() for line in open(args.nets) if line.strip()}
    before_head, before_items, before_tail = split_sections(open(args.before).read())
    after_head, after_items, after_tail = split_sections(open(args.after).read())
    if before_head != after_head or before_tail != after_tail:
        sys.exit("clear moved: the sections round NETS differ, so cells, pins or special wiring changed")
    before = {item.split(None, 2)[1].replace("\\", ""): item for item in before_items}
    after = {item.split(None, 2)[1].replace("\\", ""): item for item in after_items}
    if set(before) != set(after):
        sys.exit("clear moved: the two DEFs hold different nets")
    moved = sorted(name for name in before if name not in changed and before[name] != after[name])
    clocks = [name for name in moved if re.search(r"\+ USE CLOCK\b", before[name])]
    with open(args.output, "w") as out:
        for name in moved:
            out.write(name + "\n")
    print(f"clear moved: {len(moved)} held nets moved to make way, {len(clocks)} of them clock nets")
    if clocks:
        sys.exit(f"clear moved: clock net {clocks[0]} was moved")


if __name__ == "__main__":
    main()
