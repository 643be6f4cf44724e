#!/usr/bin/env python3
"""The flow's timing of a layout against sign-off's timing of the same layout, endpoint by endpoint.

--flow is the layout stage's endpoint_slacks.tsv (flow/lib/reports.tcl, write_endpoint_slacks); --signoff is the
timing folder of a sign-off run, whose MODE/CORNER/sta.tsv rows 'slack' are read. For each scene the ten worst
endpoints of either side are printed with both slacks. The flow lists its worst endpoints only, so a sign-off
endpoint that it does not list is shown as over the flow's last listed slack. Exits 1 on a missing file or an
unparsed line.

With --ports FOLDER in place of --flow, the flow's side is FOLDER/CORNER_MODE.tsv of flow/txd/port_timing.tcl,
one corner a session, and only port paths are compared: setup at SS and hold at FF in each mode, inputs and
outputs apart. Endpoints in both reads are matched, and the check fails when any of the --count worst of either
side differs by more than --tolerance ps.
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


def read_ports(path):
    slacks = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror or error}")
    if not lines or lines[0].split("\t")[:6] != ["check", "corner", "mode", "side", "slack_ps", "endpoint"]:
        raise InputError(f"{path}: no header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 8:
            raise InputError(f"{path}:{number}: unparsed line: {line[:120]}")
        check, _, _, side, slack, endpoint = fields[:6]
        table = slacks.setdefault((check, side), {})
        table[endpoint] = min(float(slack), table.get(endpoint, float("inf")))
    return slacks


def compare_ports(folder, signoff_folder, count, tolerance):
    failed = False
    for check, corner, delay in (("setup", "SS", "max"), ("hold", "FF", "min")):
        for mode in ("func", "shift"):
            ours = read_ports(os.path.join(folder, f"{corner}_{mode}.tsv"))
            theirs_all = read_signoff(os.path.join(signoff_folder, mode, corner, "sta.tsv"), delay)
            for side in ("input", "output"):
                mine = ours.get((check, side), {})
                if not mine:
                    raise InputError(f"{folder}/{corner}_{mode}.tsv: no {check} paths of the {side}s")
                theirs = {end: slack for end, slack in theirs_all.items() if end in mine}
                if not theirs:
                    raise InputError(f"sign-off's {mode} {corner} timing has none of the {side} endpoints")
                worst = list(dict.fromkeys(sorted(mine, key=mine.get)[:count] + sorted(theirs, key=theirs.get)[:count]))
                largest = max(abs(mine[end] - theirs[end]) for end in worst if end in theirs)
                verdict = "PASS" if largest <= tolerance else "FAIL"
                failed |= verdict == "FAIL"
                print(f"{check} {mode} {corner} {side}s: worst flow {min(mine.values()):.1f} ps, sign-off "
                      f"{min(theirs.values()):.1f} ps over {len(theirs)} endpoints in both")
                print(f"  {'endpoint':70s} {'sign-off':>9s} {'flow':>9s} {'flow-so':>8s}")
                for end in worst[:count]:
                    if end in theirs:
                        print(f"  {end[:70]:70s} {theirs[end]:9.1f} {mine[end]:9.1f} {mine[end] - theirs[end]:+8.1f}")
                print(f"  largest difference among the {len(worst)} worst: {largest:.1f} ps (limit {tolerance:g}) {verdict}")
    print("slack_compare: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


def show(value, floor):
    if value is None:
        return f">{floor:.1f}"
    return f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow")
    parser.add_argument("--ports")
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--tolerance", type=float, default=5.0)
    args = parser.parse_args()
    if (args.flow is None) == (args.ports is None):
        parser.error("give one of --flow and --ports")
    if args.ports is not None:
        try:
            return compare_ports(args.ports, args.signoff, args.count, args.tolerance)
        except InputError as error:
            print(f"slack_compare: {error}")
            return 1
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
