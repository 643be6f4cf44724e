#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys


class DefError(Exception):
    pass


def read_lef_layers(path):
    text = open(path).read()
    widths = {}
    for match in re.finditer(r"^LAYER (\S+)(.*?)^END \1", text, re.S | re.M):
        body = match.group(2)
        kind = re.search(r"TYPE (\w+)", body)
        width = re.search(r"^\s*WIDTH ([\d.]+) ;", body, re.M)
        if kind and kind.group(1) == "ROUTING" and width:
            widths[match.group(1)] = float(width.group(1))
    via_layers = {}
    for match in re.finditer(r"^VIA (\S+)(.*?)^END \1", text, re.S | re.M):
        layers = re.findall(r"^\s*LAYER (\S+) ;", match.group(2), re.M)
        via_layers[match.group(1)] = [layer for layer in layers if layer in widths]
    return widths, via_layers


def split_sections(text):
    """Returns (head, NETS items, tail) where head ends before 'NETS n ;' and tail starts at 'END NETS'."""
    start = re.search(r"^NETS (\d+) ;\n", text, re.M)
    if not start:
        raise DefError("no NETS section")
    end = text.index("\nEND NETS", start.end())
    body = text[start.end():end]
    items = ["    - " + item if item.endswith("\n") else "    - " + item + "\n" for item in re.split(r"(?m)^    - ", body)[1:]]
    if len(items) != int(start.group(1)):
        raise DefError(f"NETS declares {start.group(1)} nets and holds {len(items)}")
    return text[:start.start()], items, text[end + 1:]


def def_vias(text, via_layers, widths):
    layers = dict(via_layers)
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    if section:
        for item in re.split(r"(?m)^    - ", section.group(1))[1:]:
            name = item.split(None, 1)[0]
            named = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", item)
            if named:
                layers[name] = [named.group(1), named.group(2)]
            else:
                layers[name] = sorted({layer for layer in re.findall(r"\+ RECT (\S+)", item) if layer in widths})
    return layers


def def_ndr_widths(text, units):
    rules = {}
    section = re.search(r"^NONDEFAULTRULES \d+ ;(.*?)^END NONDEFAULTRULES", text, re.S | re.M)
    if section:
        for item in re.split(r"(?m)^    - ", section.group(1))[1:]:
            name = item.split(None, 1)[0]
            rules[name] = {layer: int(width) for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", item)}
    return rules


TOKEN = re.compile(r"\(|\)|[^\s()]+")


def special_wiring(routing, widths, via_layers, net_width):
    """Regular wiring text (from '+ ROUTED' on) -> list of special path statements."""
    statements = []
    tokens = TOKEN.findall(routing.replace(";", " "))
    index = 0

    def point(previous):
        nonlocal index
        if tokens[index] != "(":
            raise DefError(f"expected a point at {' '.join(tokens[index:index + 6])}")
        values = []
        index += 1
        while tokens[index] != ")":
            values.append(tokens[index])
            index += 1
        index += 1
        if len(values) not in (2, 3):
            raise DefError(f"point of {len(values)} values")
        if len(values) == 3:
            raise DefError("a point with an extension value")
        x = previous[0] if values[0] == "*" else int(values[0])
        y = previous[1] if values[1] == "*" else int(values[1])
        return (x, y)

    while index < len(tokens):
        word = tokens[index]
        if word in ("+", "NEW"):
            index += 1
            continue
        if word == "ROUTED":
            index += 1
            continue
        if word in ("FIXED", "COVER", "NOSHIELD"):
            raise DefError(f"wiring of type {word}")
        # a path: layer, options, points, vias and rects
        layer = word
        if layer not in widths:
            raise DefError(f"unknown layer {layer}")
        index += 1
        taper = False
        while index < len(tokens) and tokens[index] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
            if tokens[index] == "TAPER":
                taper = True
                index += 1
            else:
                raise DefError(f"{tokens[index]} in a path")
        previous = None
        while index < len(tokens) and tokens[index] not in ("NEW", "+"):
            word = tokens[index]
            if word == "(":
                here = point(previous if previous else (0, 0))
                if previous is not None:
                    width = widths[layer] if taper else net_width(layer)
                    half = width // 2
                    (x1, y1), (x2, y2) = previous, here
                    if x1 != x2 and y1 != y2:
                        raise DefError("a diagonal segment")
                    if y1 == y2:
                        left, right = min(x1, x2) - half, max(x1, x2) + half
                        statements.append((layer, width, (left, y1), (right, y1)))
                    else:
                        bottom, top = min(y1, y2) - half, max(y1, y2) + half
                        statements.append((layer, width, (x1, bottom), (x1, top)))
                previous = here
                continue
            if word == "RECT":
                if previous is None:
                    raise DefError("RECT before any point")
                if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                    raise DefError("unparsed RECT")
                dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:index + 6])
                index += 7
                x1, y1, x2, y2 = previous[0] + dx1, previous[1] + dy1, previous[0] + dx2, previous[1] + dy2
                # a RECT whose centre falls between two grid points grows by one unit, which only
                # widens the obstacle
                if x2 - x1 >= y2 - y1:
                    y2 += (y1 + y2) % 2
                    statements.append((layer, y2 - y1, (x1, (y1 + y2) // 2), (x2, (y1 + y2) // 2)))
                else:
                    x2 += (x1 + x2) % 2
                    statements.append((layer, x2 - x1, ((x1 + x2) // 2, y1), ((x1 + x2) // 2, y2)))
                continue
            if word in ("VIRTUAL", "MASK", "TAPER", "TAPERRULE", "STYLE"):
                raise DefError(f"{word} inside a path")
            # a via at the last point
            if previous is None or word not in via_layers:
                raise DefError(f"unknown via {word}")
            statements.append((layer, widths[layer], previous, word))
            index += 1
            others = [name for name in via_layers[word] if name != layer]
            if len(others) != 1:
                raise DefError(f"via {word} does not leave layer {layer}")
            layer = others[0]
    return statements


def widened(shapes, clearance, via_rects, widths):
    """The shapes of a held net grown by the clearance of their layer on every side, vias by their metal shapes."""
    out = []
    for layer, width, start, end in shapes:
        grow = clearance.get(layer, 0)
        if isinstance(end, str):
            out.append((layer, width, start, end))
            for via_layer, boxes in via_rects.get(end, {}).items():
                more = clearance.get(via_layer, 0)
                if via_layer not in widths or not more:
                    continue
                for x1, y1, x2, y2 in boxes:
                    x1, y1, x2, y2 = start[0] + x1 - more, start[1] + y1 - more, start[0] + x2 + more, start[1] + y2 + more
                    if x2 - x1 >= y2 - y1:
                        y2 += (y1 + y2) % 2
                        out.append((via_layer, y2 - y1, (x1, (y1 + y2) // 2), (x2, (y1 + y2) // 2)))
                    else:
                        x2 += (x1 + x2) % 2
                        out.append((via_layer, x2 - x1, ((x1 + x2) // 2, y1), ((x1 + x2) // 2, y2)))
        elif start[1] == end[1]:
            out.append((layer, width + 2 * grow, (start[0] - grow, start[1]), (end[0] + grow, end[1])))
        else:
            out.append((layer, width + 2 * grow, (start[0], start[1] - grow), (end[0], end[1] + grow)))
    return out


def shadowed(shapes, layers, margin, via_rects):
    """Blockages on the given layers round every shape of a net, grown by margin."""
    rects = []
    for layer, width, start, end in shapes:
        if isinstance(end, str):
            for via_layer, boxes in via_rects.get(end, {}).items():
                for x1, y1, x2, y2 in boxes:
                    rects.append((start[0] + x1, start[1] + y1, start[0] + x2, start[1] + y2))
            continue
        half = width // 2
        rects.append((min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                      max(start[0], end[0]) + half, max(start[1], end[1]) + half))
    return [(layer, x1 - margin, y1 - margin, x2 + margin, y2 + margin) for x1, y1, x2, y2 in rects for layer in layers]


def hold(args):
    text = open(args.input).read()
    widths_um, lef_vias = read_lef_layers(args.tech_lef)
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    widths = {layer: round(width * units) for layer, width in widths_um.items()}
    via_layers = def_vias(text, lef_vias, widths)
    rules = def_ndr_widths(text, units)
    head, items, tail = split_sections(text)
    via_rects = via_shapes(text, args.tech_lef)
    clearance = {}
    for pair in (args.clock_clearance or "").split(","):
        if pair:
            layer, value = pair.split("=")
            clearance[layer] = int(value)
    clocks = 0
    shadow_nets = set()
    if args.shadow_nets:
        for line in open(args.shadow_nets).read().splitlines():
            line = line.split("#", 1)[0].strip()
            if line:
                shadow_nets.add(line)
        if not shadow_nets:
            raise DefError(f"{args.shadow_nets} lists no net")
    shadows = []
    shadowed_nets = set()
    kept, held = [], []
    for item in items:
        name = item.split(None, 2)[1]
        if args.routes(name):
            if "+ ROUTED" in item:
                if not args.rerouted(name):
                    raise DefError(f"net {name} to be routed has wiring already")
                item = item[:item.find("+ ROUTED")].rstrip() + " ;\n"
            kept.append(item)
            continue
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", item)
        layer_widths = rules.get(rule.group(1), {}) if rule else {}
        at = item.find("+ ROUTED")
        connections = item if at < 0 else item[:at]
        connections = connections.rstrip().rstrip(";").rstrip()
        connections = re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", connections)
        lines = [connections]
        if at >= 0:
            try:
                shapes = special_wiring(item[at:], widths, via_layers,
                                        lambda layer: layer_widths.get(layer, widths[layer]))
                if name.replace("\\", "") in shadow_nets:
                    if not re.search(r"\+ USE CLOCK\b", connections):
                        raise DefError(f"{name} of {args.shadow_nets} is no clock net")
                    shadows += shadowed(shapes, args.shadow_layers, args.shadow_margin, via_rects)
                    shadowed_nets.add(name.replace("\\", ""))
                if clearance and re.search(r"\+ USE CLOCK\b", connections):
                    shapes = widened(shapes, clearance, via_rects, widths)
                    clocks += 1
            except (DefError, IndexError, ValueError) as error:
                raise DefError(f"net {name}: {error}")
            for number, (layer, width, start, end) in enumerate(shapes):
                word = "+ ROUTED" if number == 0 else "NEW"
                if isinstance(end, str):
                    lines.append(f"      {word} {layer} {width} ( {start[0]} {start[1]} ) {end}")
                else:
                    lines.append(f"      {word} {layer} {width} ( {start[0]} {start[1]} ) ( {end[0]} {end[1]} )")
        held.append("\n".join(lines) + " ;\n")
    special = re.search(r"^SPECIALNETS (\d+) ;\n", head + tail, re.M)
    if not special:
        raise DefError("no SPECIALNETS section")
    # the special nets come before NETS in the writer's order
    where = re.search(r"^SPECIALNETS (\d+) ;\n", head, re.M)
    if not where:
        raise DefError("SPECIALNETS does not come before NETS")
    end = head.index("\nEND SPECIALNETS", where.end())
    count = int(where.group(1)) + len(held)
    head = (head[:where.start()] + f"SPECIALNETS {count} ;\n" + head[where.end():end + 1] + "".join(held)
            + head[end + 1:])
    if shadow_nets - shadowed_nets:
        raise DefError(f"{len(shadow_nets - shadowed_nets)} nets of {args.shadow_nets} have no wiring in the DEF, "
                       f"first {sorted(shadow_nets - shadowed_nets)[0]}")
    keepouts = [f"    - LAYER {layer} RECT ( {x1} {y1} ) ( {x2} {y2} ) ;\n" for layer, x1, y1, x2, y2 in shadows]
    if shadow_nets:
        print(f"held_wires: {len(shadows)} blockages on {','.join(args.shadow_layers)} round the "
              f"{len(shadowed_nets)} clock nets of {args.shadow_nets}")
    if args.keepouts:
        for line in open(args.keepouts).read().splitlines():
            fields = line.split("\t")
            if len(fields) < 5:
                raise DefError(f"{args.keepouts}: unparsed line {line}")
            layer = fields[0]
            x1, y1, x2, y2 = (int(value) for value in fields[1:5])
            grow = args.keepout_margin
            layers = [layer]
            cut = re.fullmatch(r"V(\d+)", layer)
            if cut:
                layers += [f"M{cut.group(1)}", f"M{int(cut.group(1)) + 1}"]
            for name in layers:
                keepouts.append(f"    - LAYER {name} RECT ( {x1 - grow} {y1 - grow} ) ( {x2 + grow} {y2 + grow} ) ;\n")
    if keepouts:
        section = re.search(r"^BLOCKAGES (\d+) ;\n", head, re.M)
        if not section:
            raise DefError("no BLOCKAGES section to add the keep-outs to")
        end = head.index("END BLOCKAGES", section.end())
        head = (head[:section.start()] + f"BLOCKAGES {int(section.group(1)) + len(keepouts)} ;\n"
                + head[section.end():end] + "".join(keepouts) + head[end:])
    out = head + f"NETS {len(kept)} ;\n" + "".join(kept) + tail
    open(args.output, "w").write(out)
    if len(keepouts) > len(shadows):
        print(f"held_wires: {len(keepouts) - len(shadows)} keep-outs where the rule check found the routed nets too near a held wire")
    print(f"held_wires: {len(held)} nets held as special wiring, {clocks} clock nets of them widened, "
          f"{len(kept)} left to route")


def splice(args):
    base = open(args.input).read()
    routed = open(args.routed).read()
    head, items, tail = split_sections(base)
    _, routed_items, _ = split_sections(routed)
    fresh = {}
    for item in routed_items:
        name = item.split(None, 2)[1]
        if args.routes(name):
            if "+ ROUTED" not in item:
                raise DefError(f"net {name} is not routed in {args.routed}")
            fresh[name] = item
    out_items = []
    taken = 0
    for item in items:
        name = item.split(None, 2)[1]
        if args.routes(name):
            if name not in fresh:
                raise DefError(f"net {name} is missing from {args.routed}")
            if "+ ROUTED" in item and not args.rerouted(name):
                raise DefError(f"net {name} has wiring in {args.input} already")
            out_items.append(fresh.pop(name))
            taken += 1
        else:
            out_items.append(item)
    if fresh:
        raise DefError(f"{len(fresh)} routed nets are not in {args.input}, first {sorted(fresh)[0]}")
    open(args.output, "w").write(head + f"NETS {len(out_items)} ;\n" + "".join(out_items) + tail)
    print(f"held_wires: {taken} routed nets spliced into {len(out_items)}")
    if args.tech_lef:
        touching = overlaps(base, out_items, args)
        with open(args.touching, "w") as handle:
            for x, y, net, other, layer in touching:
                handle.write(f"{x}\t{y}\t{net}\t{other}\t{layer}\n")
        if touching:
            print(f"held_wires: {len(touching)} shapes of the routed nets touch held wires, "
                  f"first {touching[0][2]} and {touching[0][3]} on {touching[0][4]}")
            raise DefError("the routed nets touch held wires")
        print("held_wires: no routed shape touches a held wire")


def via_shapes(text, tech_lef):
    """{via: {layer: [(x1, y1, x2, y2)]}} from the LEF's fixed vias and the DEF's VIAS, in database units."""
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    rects = {}
    for match in re.finditer(r"^VIA (\S+).*?\n(.*?)^END \1", open(tech_lef).read(), re.S | re.M):
        shapes = {}
        layer = None
        for line in match.group(2).splitlines():
            named = re.match(r"\s*LAYER (\S+) ;", line)
            if named:
                layer = named.group(1)
                continue
            rect = re.match(r"\s*RECT (\S+) (\S+) (\S+) (\S+) ;", line)
            if rect and layer:
                shapes.setdefault(layer, []).append(tuple(round(float(value) * units) for value in rect.groups()))
        rects[match.group(1)] = shapes
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    if section:
        for item in re.split(r"(?m)^    - ", section.group(1))[1:]:
            shapes = {}
            for layer, x1, y1, x2, y2 in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item):
                shapes.setdefault(layer, []).append((int(x1), int(y1), int(x2), int(y2)))
            if shapes:
                rects[item.split(None, 1)[0]] = shapes
    return rects


def net_rects(item, widths, via_layers, via_rects):
    at = item.find("+ ROUTED")
    if at < 0:
        return []
    rects = []
    for layer, width, start, end in special_wiring(item[at:], widths, via_layers, lambda name: widths[name]):
        if isinstance(end, str):
            if end not in via_rects:
                raise DefError(f"no shapes for via {end}")
            for via_layer, boxes in via_rects[end].items():
                for x1, y1, x2, y2 in boxes:
                    rects.append((via_layer, start[0] + x1, start[1] + y1, start[0] + x2, start[1] + y2))
        elif start[1] == end[1]:
            rects.append((layer, start[0], start[1] - width // 2, end[0], start[1] + width // 2))
        else:
            rects.append((layer, start[0] - width // 2, start[1], start[0] + width // 2, end[1]))
    return rects


def overlaps(text, items, args):
    """Shapes of the routed nets that overlap a shape of another net on the same layer: (x, y, net, other, layer)."""
    widths_um, lef_vias = read_lef_layers(args.tech_lef)
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    widths = {layer: round(width * units) for layer, width in widths_um.items()}
    via_layers = def_vias(text, lef_vias, widths)
    via_rects = via_shapes(text, args.tech_lef)
    tile = 1000
    held = {}
    routed = []
    for item in items:
        name = item.split(None, 2)[1]
        try:
            rects = net_rects(item, widths, via_layers, via_rects)
        except (DefError, IndexError, ValueError) as error:
            raise DefError(f"net {name}: {error}")
        if args.routes(name):
            routed += [(name, rect) for rect in rects]
            continue
        for rect in rects:
            layer, x1, y1, x2, y2 = rect
            for gx in range(x1 // tile, x2 // tile + 1):
                for gy in range(y1 // tile, y2 // tile + 1):
                    held.setdefault((layer, gx, gy), []).append((name, rect))
    found = set()
    for name, (layer, x1, y1, x2, y2) in routed:
        for gx in range(x1 // tile, x2 // tile + 1):
            for gy in range(y1 // tile, y2 // tile + 1):
                for other, (_, a1, b1, a2, b2) in held.get((layer, gx, gy), []):
                    if a1 < x2 and a2 > x1 and b1 < y2 and b2 > y1:
                        found.add(((x1 + x2) // 2, (y1 + y2) // 2, name, other, layer))
    return sorted(found)


def main():
    parser = argparse.ArgumentParser(description="route only the new nets of a layout among its held wires, by way of DEF")
    parser.add_argument("action", choices=("hold", "splice"))
    parser.add_argument("--input", required=True)
    parser.add_argument("--routed")
    parser.add_argument("--output", required=True)
    parser.add_argument("--tech-lef")
    parser.add_argument("--route", nargs="+", default=[], help="name patterns of the nets to route")
    parser.add_argument("--route-file", metavar="FILE", help="names of further nets to route, one a line, without the DEF's escapes")
    parser.add_argument("--reroute-file", metavar="FILE",
                        help="names of nets, one a line, whose wiring is dropped and routed anew with the rest")
    parser.add_argument("--touching", help="splice: where to write the routed shapes that touch held wires")
    parser.add_argument("--keepouts", metavar="FILE",
                        help="hold: routing blockages at the boxes of flow/txd/spare_drc.tcl (layer, x1, y1, x2, y2)")
    parser.add_argument("--keepout-margin", type=int, default=100, help="units added round each keep-out")
    parser.add_argument("--clock-clearance", metavar="LAYER=UNITS,...",
                        help="hold: the clock nets' held shapes grow by this much on each side, per layer")
    parser.add_argument("--shadow-nets", metavar="FILE",
                        help="hold: clock nets (one a line, # comments, names without the DEF's escapes) that no routed net may pass near on any layer")
    parser.add_argument("--shadow-layers", nargs="+", default=["M2", "M3"], help="the routed nets' layers")
    parser.add_argument("--shadow-margin", type=int, default=400, help="units round each shape of those nets")
    args = parser.parse_args()
    names = set()
    if args.route_file:
        names = {line.strip() for line in open(args.route_file) if line.strip()}
    rerouted = set()
    if args.reroute_file:
        rerouted = {line.strip() for line in open(args.reroute_file) if line.strip()}
    names |= rerouted
    if not args.route and not names:
        parser.error("no net to route: give --route or --route-file")
    args.routes = lambda name: name.replace("\\", "") in names or any(
        fnmatch.fnmatchcase(name, pattern) for pattern in args.route)
    args.rerouted = lambda name: name.replace("\\", "") in rerouted
    try:
        if args.action == "hold":
            if not args.tech_lef:
                raise DefError("hold needs --tech-lef")
            hold(args)
        else:
            if not args.routed:
                raise DefError("splice needs --routed")
            if bool(args.tech_lef) != bool(args.touching):
                raise DefError("splice checks for touching shapes with both --tech-lef and --touching")
            splice(args)
    except (DefError, OSError) as error:
        print(f"held_wires: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
