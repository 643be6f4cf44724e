#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="turn the findings of one routing into reroutes and keep-outs for the next")
    parser.add_argument("--def", dest="def_path", required=True, help="the DEF before routing, for the clock nets")
    parser.add_argument("--nets", required=True, help="the changed nets")
    parser.add_argument("--neighbours", required=True, help="held nets to route anew, appended to")
    parser.add_argument("--keepouts", required=True, help="routing blockages, appended to")
    parser.add_argument("--drc", help="rule violations: layer, box, nets, kind")
    parser.add_argument("--touching", help="touching shapes: x, y, routed net, held net, layer")
    parser.add_argument("--near", help="held signal nets on the cells round the violations, to route anew")
    args = parser.parse_args()

    changed = {line.strip() for line in open(args.nets) if line.strip()}
    neighbours = set()
    try:
        neighbours = {line.strip() for line in open(args.neighbours) if line.strip()}
    except FileNotFoundError:
        pass
    text = open(args.def_path).read()
    start = text.index("\nNETS ")
    clocks = {match.group(1).replace("\\", "") for match in
              re.finditer(r"^    - (\S+) [^;]*?\+ USE CLOCK", text[start:], re.M | re.S)}
    special = set()
    at = text.find("\nSPECIALNETS ")
    if at >= 0:
        special = {match.group(1) for match in re.finditer(r"^    - (\S+)", text[at:text.index("\nEND SPECIALNETS", at)], re.M)}

    added, blocked = [], []

    def place(net, box):
        # A held signal net is routed anew beside the changed ones; a clock or supply gets a keep-out
        if net in changed or net in neighbours:
            return
        if net in clocks or net in special or not net:
            blocked.append(box)
        else:
            neighbours.add(net)
            added.append(net)

    if args.drc:
        for line in open(args.drc):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                sys.exit(f"clear neighbours: unparsed line {line.strip()}")
            layer, x1, y1, x2, y2, nets, kind = fields
            others = [net for net in nets.split(",") if net not in changed and net not in neighbours]
            for net in others:
                place(net, (layer, x1, y1, x2, y2))
    if args.touching:
        for line in open(args.touching):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                sys.exit(f"clear neighbours: unparsed line {line.strip()}")
            x, y, net, other, layer = fields
            place(other.replace("\\", ""), (layer, x, y, x, y))
    if args.near:
        for line in open(args.near):
            net = line.strip()
            if net and net not in changed and net not in neighbours and net not in clocks:
                neighbours.add(net)
                added.append(net)
    with open(args.neighbours, "a") as out:
        for net in added:
            out.write(net + "\n")
    with open(args.keepouts, "a") as out:
        for box in blocked:
            out.write("\t".join(box) + "\n")
    print(f"clear neighbours: {len(added)} held nets to route anew, {len(blocked)} keep-outs")


if __name__ == "__main__":
    main()
