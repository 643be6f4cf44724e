#!/usr/bin/env python3
"""The flow's timing of a layout against sign-off's timing of the same layout, endpoint by endpoint.

--flow is the layout stage's endpoint_slacks.tsv (flow/lib/reports.tcl, write_endpoint_slacks); --signoff is the
timing folder of a sign-off run, whose MODE/CORNER/sta.tsv rows 'slack' are read. For each scene the ten worst
endpoints of either side are printed with both slacks. The flow lists its worst endpoints only, so a sign-off
endpoint that it does not list is shown as over the flow's last listed slack. Exits 1 on a missing file or an
unparsed line.
"""
import argparse
import os
import sys

SCENES = [("setup", "ss_func", "func", "SS", "max"), ("hold", "ff_func", "func", "FF", "min"),
          ("setup", "ss_shift", "shift", "SS", "max"), ("hold", "ff_shift", "shift", "FF", "min")]


class InputError(Exception):
    pass


def read_flow(path):
    slacks = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror or error}")
    if not lines or lines[0].split("\t")[:3] != ["check", "scene", "slack_ps"]:
        raise InputError(f"{path}: no header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 5:
            raise InputError(f"{path}:{number}: unparsed line: {line[:120]}")
        check, scene, slack, endpoint, _ = fields
        table = slacks.setdefault((check, scene), {})
        table[endpoint] = min(float(slack), table.get(endpoint, float("inf")))
    return slacks


def read_signoff(path, delay):
    slacks = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror or error}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != delay:
            continue
        # slack, max|min, kind (setup, hold, output setup, output hold), path index, slack (ns), endpoint, startpoint
        values = fields[2:]
        if len(values) < 4:
            raise InputError(f"{path}:{number}: unparsed slack line: {line[:120]}")
        try:
            slack = float(values[2]) * 1000.0
        except ValueError:
            raise InputError(f"{path}:{number}: unparsed slack: {line[:120]}")
        endpoint = values[3]
        slacks[endpoint] = min(slack, slacks.get(endpoint, float("inf")))
    if not slacks:
        raise InputError(f"{path}: no {delay} slack lines")
    return slacks


def show(value, floor):
    if value is None:
        return f">{floor:.1f}"
    return f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--count", type=int, default=10)
    args = parser.parse_args()
    try:
        flow = read_flow(args.flow)
        status = 0
        for check, scene, mode, corner, delay in SCENES:
            signoff = read_signoff(os.path.join(args.signoff, mode, corner, "sta.tsv"), delay)
            ours = flow.get((check, scene))
            if not ours:
                raise InputError(f"{args.flow}: no {check} endpoints of {scene}")
            floor = max(ours.values())
            worst_signoff = sorted(signoff, key=signoff.get)[:args.count]
            worst_flow = sorted(ours, key=ours.get)[:args.count]
            print(f"{check} {mode} {corner}: worst flow {min(ours.values()):.1f} ps, "
                  f"sign-off {min(signoff.values()):.1f} ps")
            print(f"  {'endpoint':70s} {'sign-off':>9s} {'flow':>9s} {'flow-so':>8s}  worst of")
            largest = 0.0
            for endpoint in list(dict.fromkeys(worst_signoff + worst_flow)):
                theirs = signoff.get(endpoint)
                mine = ours.get(endpoint)
                side = ",".join(name for name, group in (("sign-off", worst_signoff), ("flow", worst_flow))
                                if endpoint in group)
                difference = "" if theirs is None or mine is None else f"{mine - theirs:+.1f}"
                if difference:
                    largest = max(largest, abs(mine - theirs))
                print(f"  {endpoint[:70]:70s} {show(theirs, 0):>9s} {show(mine, floor):>9s} {difference:>8s}  {side}")
            print(f"  largest difference among these: {largest:.1f} ps")
        return status
    except InputError as error:
        print(f"slack_compare: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
