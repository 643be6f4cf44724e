#!/usr/bin/env python3
import argparse
import os
import sys


class InputError(Exception):
    pass


def read_hold(path):
    slacks = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror or error}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] != "slack" or len(fields) < 2 or fields[1] != "min":
            continue
        if len(fields) < 6:
            raise InputError(f"{path}:{number}: unparsed slack line: {line[:120]}")
        try:
            slack = float(fields[4]) * 1000.0
        except ValueError:
            raise InputError(f"{path}:{number}: unparsed slack: {line[:120]}")
        endpoint = fields[5]
        slacks[endpoint] = min(slack, slacks.get(endpoint, float("inf")))
    if not slacks:
        raise InputError(f"{path}: no hold slack lines")
    return slacks


def main():
    parser = argparse.ArgumentParser(description="Hold slack of two sign-off runs of one netlist, compared endpoint "
                                                 "by endpoint.")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["FF", "TT", "SS"])
    parser.add_argument("--guard", type=float, default=10.0, help="ps of hold before, under which a loss fails")
    parser.add_argument("--tolerance", type=float, default=0.01, help="ps that an endpoint may lose")
    parser.add_argument("--count", type=int, default=5)
    args = parser.parse_args()

    failed = False
    try:
        for mode in args.modes:
            for corner in args.corners:
                before = read_hold(os.path.join(args.before, mode, corner, "sta.tsv"))
                after = read_hold(os.path.join(args.after, mode, corner, "sta.tsv"))
                failures = []
                missing = sorted(set(before) ^ set(after))
                if missing:
                    failures.append(f"{len(missing)} endpoints in one run only, first {missing[0]}")
                losses = sorted(((before[end] - after[end], end) for end in before if end in after), reverse=True)
                lost = [(loss, end) for loss, end in losses if loss > args.tolerance]
                guarded = [(loss, end) for loss, end in lost if before[end] < args.guard]
                worst_before = min(before.values())
                worst_after = min(after.values())
                print(f"hold {mode} {corner}: worst {worst_before:.2f} ps before, {worst_after:.2f} ps after; "
                      f"{len(lost)} of {len(before)} endpoints lost more than {args.tolerance} ps, "
                      f"{len(guarded)} of them under {args.guard} ps before")
                for loss, end in lost[:args.count]:
                    print(f"  {end}: {before[end]:.2f} -> {after[end]:.2f} ps ({-loss:+.2f})")
                if worst_after < worst_before - args.tolerance:
                    failures.append(f"worst hold fell from {worst_before:.2f} to {worst_after:.2f} ps")
                if worst_after < 0:
                    failures.append(f"hold misses by {-worst_after:.2f} ps")
                for loss, end in guarded:
                    failures.append(f"{end} lost {loss:.2f} ps from {before[end]:.2f} ps")
                name = f"hold_{mode}_{corner}"
                if failures:
                    failed = True
                    print(f"FAIL {name}: {len(failures)} findings")
                    for failure in failures:
                        print(f"  {failure}")
                else:
                    print(f"PASS {name}: worst {worst_after:.2f} ps, no loss under {args.guard} ps")
    except InputError as error:
        print(f"error: {error}")
        print("hold_compare: FAIL")
        return 1
    print("END hold_compare")
    print("hold_compare: FAIL" if failed else "hold_compare: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
