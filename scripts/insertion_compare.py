#!/usr/bin/env python3
import argparse
import re
import sys

LINE = re.compile(r"^(\S+)\s+(\S+)\s+(\S+)\s+sinks\s+(\d+)\s+pins\s+(\d+)\s+late insertion\s+(\S+)\s+(\S+)\s+(\S+) ps")


def read(path):
    found = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ValueError(f"cannot read {path}: {error.strerror or error}")
    for line in lines:
        match = LINE.match(line)
        if match:
            mode, corner, clock = match.group(1, 2, 3)
            found[(mode, corner, clock)] = tuple(float(value) for value in match.group(6, 7, 8))
    if not found:
        raise ValueError(f"{path}: no insertion line")
    return found


def main():
    parser = argparse.ArgumentParser(description="Clock insertion of two layouts from the logs of "
                                                 "scripts/clock_tree.tcl, compared mode by mode and corner by corner.")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--tolerance", type=float, required=True,
                        help="ps that the smallest, mean or largest late insertion may move")
    args = parser.parse_args()
    try:
        before = read(args.before)
        after = read(args.after)
    except ValueError as error:
        print(f"error: {error}")
        print("insertion_compare: FAIL")
        return 1
    failed = False
    for key in sorted(set(before) | set(after)):
        if key not in before or key not in after:
            print(f"FAIL {' '.join(key)}: in one log only")
            failed = True
            continue
        moves = [b - a for a, b in zip(before[key], after[key])]
        worst = max(abs(move) for move in moves)
        verdict = "PASS" if worst <= args.tolerance else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} {' '.join(key)}: min/mean/max {before[key][0]:.1f}/{before[key][1]:.1f}/{before[key][2]:.1f} -> "
              f"{after[key][0]:.1f}/{after[key][1]:.1f}/{after[key][2]:.1f} ps, largest move {worst:.1f} ps "
              f"(limit {args.tolerance:g})")
    print("insertion_compare: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
