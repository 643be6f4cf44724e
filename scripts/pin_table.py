#!/usr/bin/env python3
"""The pin table of the integration notes, by interface, from a routed DEF.

Prints reStructuredText: for each interface and each edge that its pins use, the layer, the pin count and
the span of the pins along the edge, measured from the corner named in the table. Exits 1 on a DEF that it
cannot read or a pin that lies on no edge of the outline.
"""
import argparse
import re
import sys

INTERFACES = [
    ("clocks", ("clk", "ring_clk")),
    ("resets", ("rst_n", "ring_rst_n")),
    ("request", ("req_",)),
    ("L1 fetch", ("fetch_",)),
    ("L1 block response", ("blk_",)),
    ("texel output", ("tex_",)),
    ("register ring", ("ring_in", "ring_out")),
    ("scan test", ("scan_",)),
    ("supplies", ("VDD", "VSS")),
]


class InputError(Exception):
    pass


def interface_of(name):
    base = re.sub(r"\[\d+\]$", "", name)
    for interface, prefixes in INTERFACES:
        for prefix in prefixes:
            if base == prefix or (prefix.endswith("_") and base.startswith(prefix)) or \
                    (prefix in ("ring_in", "ring_out") and base.startswith(prefix)):
                return interface
    raise InputError(f"pin {name} belongs to no interface")


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror or error}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA (.*?);", text)
    pins = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, flags=re.S)
    if not (units and die and pins):
        raise InputError(f"{path}: no UNITS, DIEAREA or PINS")
    scale = float(units.group(1))
    numbers = [float(value) / scale for value in re.findall(r"-?\d+", die.group(1))]
    outline = list(zip(numbers[::2], numbers[1::2]))
    found = []
    for record in pins.group(1).split(";\n"):
        record = " ".join(record.split())
        if not record.startswith("- "):
            continue
        name = record.split()[1]
        layer = re.search(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", record)
        place = re.search(r"(?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", record)
        if not (layer and place):
            raise InputError(f"{path}: unparsed pin record: {record[:120]}")
        x1, y1, x2, y2 = (float(value) / scale for value in layer.groups()[1:])
        x, y = (float(value) / scale for value in place.groups()[:2])
        if place.group(3) not in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
            raise InputError(f"{path}: pin {name} has orientation {place.group(3)}")
        # The pin's centre; the shape is small against the spans measured here
        found.append((name, layer.group(1), x + (x1 + x2) / 2, y + (y1 + y2) / 2))
    if not found:
        raise InputError(f"{path}: no pins")
    return outline, found


def edge_of(x, y, outline, inner, reach=0.6):
    xs = [px for px, _ in outline]
    ys = [py for _, py in outline]
    west, east, south, north = min(xs), max(xs), min(ys), max(ys)
    notch_x, notch_y = inner
    if abs(x - west) <= reach:
        return "west", "south-west corner", y - south
    if abs(y - south) <= reach:
        return "south", "south-west corner", x - west
    if abs(x - notch_x) <= reach and y >= notch_y - reach:
        return "notch, facing east", "notch's inner corner", y - notch_y
    if abs(y - notch_y) <= reach and x >= notch_x - reach:
        return "notch, facing north", "notch's inner corner", x - notch_x
    if abs(x - east) <= reach:
        return "east", "south-east corner", y - south
    if abs(y - north) <= reach:
        return "north", "north-west corner", x - west
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    args = parser.parse_args()
    try:
        outline, pins = read_def(args.def_file)
        # The notch's inner corner is the outline's one reflex vertex
        corners = [point for point in outline
                   if point[0] not in (min(p[0] for p in outline), max(p[0] for p in outline))
                   and point[1] not in (min(p[1] for p in outline), max(p[1] for p in outline))]
        if len(corners) != 1:
            raise InputError(f"outline {outline} is not an L with one inner corner")
        rows = {}
        for name, layer, x, y in pins:
            interface = interface_of(name)
            if layer in ("M8", "M9") and interface == "supplies":
                key = (interface, "over the block", layer, "")
                rows.setdefault(key, []).append(0.0)
                continue
            edge = edge_of(x, y, outline, corners[0])
            if edge is None:
                raise InputError(f"pin {name} at ({x:.3f}, {y:.3f}) lies on no edge")
            side, corner, offset = edge
            rows.setdefault((interface, side, layer, corner), []).append(offset)
    except InputError as error:
        print(f"pin_table: {error}")
        return 1

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for heading in ("Interface", "Edge", "Layer", "Pins", "Span from the corner (um)"):
        print(f"   {'*' if heading == 'Interface' else ' '} - {heading}")
    order = [interface for interface, _ in INTERFACES]
    for (interface, side, layer, corner), offsets in sorted(rows.items(), key=lambda item: (order.index(item[0][0]), item[0][1])):
        span = "the M9 mesh straps across the block" if not corner else \
            f"{min(offsets):.1f} to {max(offsets):.1f} from the {corner}"
        print(f"   * - {interface}")
        print(f"     - {side}")
        print(f"     - {layer}")
        print(f"     - {len(offsets)}")
        print(f"     - {span}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
