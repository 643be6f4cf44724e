#!/usr/bin/env python3
import argparse
import bisect
import collections
import re
import sys

import held_wires


def via_rects(text, tech_lef, widths):
    """{via: {layer: [(x1, y1, x2, y2)]}} in database units, from the LEF's fixed vias and the DEF's VIAS."""
    lef = open(tech_lef).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    rects = {}
    for match in re.finditer(r"^VIA (\S+).*?\n(.*?)^END \1", lef, re.S | re.M):
        shapes = collections.defaultdict(list)
        layer = None
        for line in match.group(2).splitlines():
            named = re.match(r"\s*LAYER (\S+) ;", line)
            if named:
                layer = named.group(1)
                continue
            rect = re.match(r"\s*RECT (\S+) (\S+) (\S+) (\S+) ;", line)
            if rect and layer:
                shapes[layer].append(tuple(round(float(value) * units) for value in rect.groups()))
        rects[match.group(1)] = shapes
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    if section:
        for item in re.split(r"(?m)^    - ", section.group(1))[1:]:
            name = item.split(None, 1)[0]
            shapes = collections.defaultdict(list)
            for layer, x1, y1, x2, y2 in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item):
                shapes[layer].append((int(x1), int(y1), int(x2), int(y2)))
            if shapes:
                rects[name] = shapes
    return rects


def merge(intervals):
    merged = []
    for left, right in sorted(intervals):
        if merged and left <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], right)
        else:
            merged.append([left, right])
    return merged


def unreached(args):
    text = open(args.def_path).read()
    if args.unreached:
        log = open(args.unreached).read()
        names = sorted(set(re.findall(r"DRT-007[34]\] No access point for (\S+)/\S+ \((\S+)\)", log)))
        if not names:
            raise held_wires.DefError(f"{args.unreached} names no pin without an access point")
    else:
        names = set()
        lef = open(args.cell_lef).read()
        units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
        spares = []
        for name, master, x, y in re.findall(r"^    - (spare_\S+) (\S+) .*?\( (-?\d+) (-?\d+) \)", text, re.M):
            size = re.search(rf"^MACRO {re.escape(master)}\n.*?SIZE ([\d.]+) BY ([\d.]+)", lef, re.S | re.M)
            if not size:
                raise held_wires.DefError(f"no size of {master} in {args.cell_lef}")
            spares.append((name, master, int(x), int(y), int(x) + round(float(size.group(1)) * units),
                           int(y) + round(float(size.group(2)) * units)))
        points = [line.split("\t") for line in open(args.touching).read().splitlines() if line]
        if not points:
            raise held_wires.DefError(f"{args.touching} holds no touching shape")
        # A shape on a spare, or within --near of one, is laid to the nearest spare's pin access: that spare is
        # placed again
        away = []
        for fields in points:
            x, y = int(fields[0]), int(fields[1])
            nearest = None
            for name, master, x1, y1, x2, y2 in spares:
                distance = max(x1 - x, 0, x - x2) + max(y1 - y, 0, y - y2)
                if distance <= args.near * units and (nearest is None or distance < nearest[0]):
                    nearest = (distance, name, master)
            if nearest:
                names.add(nearest[1:])
            else:
                away.append((fields[4], x, y, fields[2], fields[3]))
        names = sorted(names)
        # A touching shape away from the spares becomes a keep-out for the next routing, as a rule violation does
        if away:
            if not args.keepouts:
                raise held_wires.DefError(f"touching shapes away from the spares, first at ({away[0][1]}, {away[0][2]}), "
                                          "and no --keepouts")
            with open(args.keepouts, "a") as handle:
                for layer, x, y, net, other in away:
                    handle.write(f"{layer}\t{x - 50}\t{y - 50}\t{x + 50}\t{y + 50}\t{net},{other}\ttouching\n")
            print(f"route_room: {len(away)} touching shapes away from the spares kept out")
        if not names:
            return
    lef = open(args.cell_lef).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    lines = []
    for name, master in names:
        match = re.search(rf"^    - {re.escape(name)} {re.escape(master)} .*?\( (-?\d+) (-?\d+) \)", text, re.M)
        if not match:
            raise held_wires.DefError(f"{name} ({master}) is not placed in {args.def_path}")
        size = re.search(rf"^MACRO {re.escape(master)}\n.*?SIZE ([\d.]+) BY", lef, re.S | re.M)
        if not size:
            raise held_wires.DefError(f"no size of {master} in {args.cell_lef}")
        x, y = int(match.group(1)), int(match.group(2))
        lines.append(f"{y}\t{x}\t{x + round(float(size.group(1)) * units)}\n")
    with open(args.output, "a") as handle:
        handle.writelines(lines)
    print(f"route_room: {len(lines)} cells without pin access closed: {', '.join(name for name, _ in names)}")


def main():
    parser = argparse.ArgumentParser(
        description="Site ranges of a routed DEF's rows where a new cell could not reach its pins without moving a "
                    "released wire, one line a range: row y, left x, right x (database units).")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tech-lef")
    parser.add_argument("--m2-blocked", type=int, help="Metal2 tracks of a row that released wires may take")
    parser.add_argument("--margin", type=int, help="database units added to each side of a wire")
    parser.add_argument("--mask-n", type=lambda text: [int(value) for value in text.split(",")],
                        help="offsets in a row of orientation N of the Metal2 tracks that a cell's own shapes take")
    parser.add_argument("--unreached", metavar="LOG")
    parser.add_argument("--touching", metavar="FILE", help="the touching shapes of flow/txd/held_wires.py splice")
    parser.add_argument("--cell-lef", help="the LEF of the spares' masters, with --unreached")
    parser.add_argument("--keepouts", help="with --touching: where touching shapes away from the spares are kept out")
    parser.add_argument("--clock-clearance", metavar="LAYER=UNITS,...",
                        help="clock wires count this much wider on every side, by layer, so that a new cell keeps clear "
                             "of the clock tree")
    parser.add_argument("--near", type=float, default=0.0,
                        help="with --touching: um from a spare's outline within which a shape is laid to that spare")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    if args.unreached or args.touching:
        try:
            if not args.cell_lef:
                raise held_wires.DefError("--unreached and --touching need --cell-lef")
            unreached(args)
        except (held_wires.DefError, OSError) as error:
            print(f"route_room: {error}")
            return 1
        return 0
    if args.tech_lef is None or (args.m2_blocked is None) == (args.mask_n is None) or args.margin is None:
        parser.error("--tech-lef, --margin and one of --m2-blocked and --mask-n are needed")
    try:
        text = open(args.def_path).read()
        widths_um, lef_vias = held_wires.read_lef_layers(args.tech_lef)
        units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
        widths = {layer: round(width * units) for layer, width in widths_um.items()}
        layers_of_via = held_wires.def_vias(text, lef_vias, widths)
        rects_of_via = via_rects(text, args.tech_lef, widths)
        row_ys = sorted({int(y) for y in re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+) ", text, re.M)})
        if len(row_ys) < 2:
            raise held_wires.DefError("fewer than two rows")
        height = min(b - a for a, b in zip(row_ys, row_ys[1:]))
        rows = [(y, height) for y in row_ys]
        tracks = []
        for start, count, step in re.findall(r"^TRACKS Y (\d+) DO (\d+) STEP (\d+) LAYER M2 ;", text, re.M):
            tracks += [int(start) + index * int(step) for index in range(int(count))]
        tracks = sorted(set(tracks))
        if not tracks:
            raise held_wires.DefError("no Metal2 tracks")
        _, items, _ = held_wires.split_sections(text)
        metal1 = collections.defaultdict(list)
        metal2 = collections.defaultdict(list)
        bottom = rows[0][0]

        def row_of(y):
            return (y - bottom) // height

        clearance = {}
        for pair in (args.clock_clearance or "").split(","):
            if pair:
                layer, value = pair.split("=")
                clearance[layer] = int(value)

        def add(layer, x1, y1, x2, y2, clock=False):
            x1 -= args.margin
            x2 += args.margin
            if clock:
                grow = clearance.get(layer, 0)
                x1, y1, x2, y2 = x1 - grow, y1 - grow, x2 + grow, y2 + grow
            if layer == "M1":
                for index in range(row_of(y1), row_of(y2 - 1) + 1):
                    metal1[index].append((x1, x2))
            elif layer == "M2":
                for track in tracks[bisect.bisect_right(tracks, y1):bisect.bisect_left(tracks, y2)]:
                    metal2[track].append((x1, x2))

        for item in items:
            at = item.find("+ ROUTED")
            if at < 0:
                continue
            name = item.split(None, 2)[1]
            clock = bool(re.search(r"\+ USE CLOCK\b", item[:at]))
            try:
                shapes = held_wires.special_wiring(item[at:], widths, layers_of_via, lambda layer: widths[layer])
            except (held_wires.DefError, IndexError, ValueError) as error:
                raise held_wires.DefError(f"net {name}: {error}")
            for layer, width, start, end in shapes:
                if isinstance(end, str):
                    if end not in rects_of_via:
                        raise held_wires.DefError(f"net {name}: no shapes for via {end}")
                    for via_layer, boxes in rects_of_via[end].items():
                        for x1, y1, x2, y2 in boxes:
                            add(via_layer, start[0] + x1, start[1] + y1, start[0] + x2, start[1] + y2, clock)
                    continue
                half = width // 2
                if start[1] == end[1]:
                    add(layer, start[0], start[1] - half, end[0], start[1] + half, clock)
                else:
                    add(layer, start[0] - half, start[1], start[0] + half, end[1], clock)
        closed = collections.defaultdict(list)
        for index, intervals in metal1.items():
            closed[index] += intervals
        # Metal2: a sweep over each row's tracks counts how many are taken at each x. With a mask, the tracks at
        # the mask's offsets in the row, by the row's orientation, are the cell's own, and any of them taken
        # closes the range.
        orients = dict((int(y), orient) for y, orient in re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+) (\S+) ", text, re.M))
        for y, _ in rows:
            index = row_of(y)
            row_tracks = tracks[bisect.bisect_right(tracks, y):bisect.bisect_left(tracks, y + height)]
            limit = args.m2_blocked
            if args.mask_n is not None:
                offsets = args.mask_n if orients[y] == "N" else [height - offset for offset in args.mask_n]
                row_tracks = [track for track in row_tracks if track - y in offsets]
                if len(row_tracks) != len(offsets):
                    raise held_wires.DefError(f"row at {y}: the mask's offsets {offsets} are not all on tracks")
                limit = 0
            events = []
            for track in row_tracks:
                for left, right in merge(metal2.get(track, [])):
                    events += [(left, 1), (right, -1)]
            taken = 0
            opened = None
            for x, step in sorted(events):
                taken += step
                if taken > limit and opened is None:
                    opened = x
                elif taken <= limit and opened is not None:
                    closed[index].append((opened, x))
                    opened = None
        lines = 0
        with open(args.output, "w") as handle:
            for y, _ in rows:
                for left, right in merge(closed.get(row_of(y), [])):
                    handle.write(f"{y}\t{left}\t{right}\n")
                    lines += 1
        rule = (f"any of the tracks at {args.mask_n} (N rows) taken" if args.mask_n is not None
                else f"more than {args.m2_blocked} taken")
        print(f"route_room: {lines} closed ranges in {len(rows)} rows, {len(tracks)} Metal2 tracks, {rule} closes a range")
    except (held_wires.DefError, OSError, AttributeError) as error:
        print(f"route_room: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
