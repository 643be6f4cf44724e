#!/usr/bin/env python3
import argparse
import re
import sys

EPSILON = 1e-6


class InputError(Exception):
    pass


# GEOMETRY
def polygon_rects(points):
    """Rectangles that make up a rectilinear polygon, one row of them between each pair of vertex heights."""
    edges = []
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        if abs(x1 - x2) > EPSILON and abs(y1 - y2) > EPSILON:
            raise InputError(f"polygon edge ({x1}, {y1}) to ({x2}, {y2}) is not rectilinear")
        if abs(x1 - x2) <= EPSILON and abs(y1 - y2) > EPSILON:
            edges.append((x1, min(y1, y2), max(y1, y2)))
    heights = sorted({y for _, y in points})
    rects = []
    for low, high in zip(heights, heights[1:]):
        crossings = sorted(x for x, bottom, top in edges if bottom <= low + EPSILON and top >= high - EPSILON)
        if len(crossings) % 2:
            raise InputError(f"polygon {points} is not closed between y {low} and {high}")
        rects += [(left, low, right, high) for left, right in zip(crossings[::2], crossings[1::2])]
    return rects


def overlap(a, b):
    return a[0] < b[2] - EPSILON and a[2] > b[0] + EPSILON and a[1] < b[3] - EPSILON and a[3] > b[1] + EPSILON


def inside(a, b):
    return a[0] >= b[0] - EPSILON and a[1] >= b[1] - EPSILON and a[2] <= b[2] + EPSILON and a[3] <= b[3] + EPSILON


def notch_rects(outline):
    """The parts of the outline's bounding box that the outline leaves out."""
    box = bounding_box(outline)
    rows = {}
    for left, low, right, high in polygon_rects(outline):
        rows.setdefault((low, high), []).append((left, right))
    notch = []
    for (low, high), spans in sorted(rows.items()):
        edge = box[0]
        for left, right in sorted(spans) + [(box[2], box[2])]:
            if left > edge + EPSILON:
                notch.append((edge, low, left, high))
            edge = max(edge, right)
    return notch


def bounding_box(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return (min(xs), min(ys), max(xs), max(ys))


def outline_edge(rect, outline, reach):
    """The outline edge that a pin shape lies on or within reach of, or 'inside'."""
    box = bounding_box(outline)
    for (x1, y1), (x2, y2) in zip(outline, outline[1:] + outline[:1]):
        if abs(x1 - x2) <= EPSILON:
            low, high = sorted((y1, y2))
            gap = min(abs(rect[0] - x1), abs(rect[2] - x1))
            if gap <= reach + EPSILON and rect[1] >= low - EPSILON and rect[3] <= high + EPSILON:
                return {box[0]: "west", box[2]: "east"}.get(x1, f"inner x={x1:.3f}"), gap
        else:
            low, high = sorted((x1, x2))
            gap = min(abs(rect[1] - y1), abs(rect[3] - y1))
            if gap <= reach + EPSILON and rect[0] >= low - EPSILON and rect[2] <= high + EPSILON:
                return {box[1]: "south", box[3]: "north"}.get(y1, f"inner y={y1:.3f}"), gap
    return "inside", 0.0


def orient(x, y, orientation):
    transforms = {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x),
    }
    if orientation not in transforms:
        raise InputError(f"unknown orientation {orientation}")
    return transforms[orientation]


# DEF
def read_def(path):
    """Die outline and pin shapes (layer, rectangle) in microns."""
    units = None
    outline = None
    pins = {}
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror or error}")
    with handle:
        record = ""
        in_pins = False
        for line in handle:
            if not in_pins:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
                    outline = list(zip(numbers[::2], numbers[1::2]))
                    if len(outline) == 2:
                        (x1, y1), (x2, y2) = outline
                        outline = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
                elif line.startswith("PINS "):
                    in_pins = True
                continue
            if line.startswith("END PINS"):
                break
            record += " " + line.strip()
            if record.rstrip().endswith(";"):
                name, shapes = read_def_pin(record, units)
                pins[name] = shapes
                record = ""
        else:
            raise InputError(f"{path}: no complete PINS section")
    if units is None or outline is None:
        raise InputError(f"{path}: no UNITS or DIEAREA")
    return outline, pins


def read_def_pin(record, units):
    tokens = record.replace("(", " ( ").replace(")", " ) ").split()
    if tokens[0] != "-":
        raise InputError(f"unparsed DEF pin: {record[:120]}")
    name = tokens[1]
    pending = []
    shapes = []
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token == "LAYER":
            layer = tokens[index + 1]
            first = tokens.index("(", index)
            x1, y1, x2, y2 = (float(tokens[first + step]) / units for step in (1, 2, 5, 6))
            pending.append((layer, [(x1, y1), (x2, y2)]))
            index += 2
        elif token == "POLYGON":
            raise InputError(f"DEF pin {name}: polygon pins are not read")
        elif token in ("PLACED", "FIXED", "COVER"):
            x, y = float(tokens[index + 2]) / units, float(tokens[index + 3]) / units
            orientation = tokens[index + 5]
            for layer, corners in pending:
                placed = [orient(cx, cy, orientation) for cx, cy in corners]
                xs = [x + px for px, _ in placed]
                ys = [y + py for _, py in placed]
                shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
            pending = []
            index += 6
        else:
            index += 1
    if pending or not shapes:
        raise InputError(f"DEF pin {name} has shapes without a placement")
    return name, shapes


# LEF
def read_lef(path):
    """The one macro's size, pin shapes and obstructions (layer, rectangle) in microns."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror or error}")
    tokens = re.findall(r'"[^"]*"|;|[^\s;]+', re.sub(r"#[^\n]*", "", text))
    position = 0

    def statement():
        nonlocal position
        end = tokens.index(";", position)
        words = tokens[position:end]
        position = end + 1
        return words

    def geometry(owner):
        nonlocal position
        shapes = []
        layer = None
        while tokens[position] != "END":
            words = statement()
            if words[0] == "LAYER":
                layer = words[1]
                continue
            if layer is None or words[0] not in ("RECT", "POLYGON"):
                raise InputError(f"{owner}: unparsed geometry statement: {' '.join(words)}")
            values = [float(value) for value in words[1:] if value != "MASK"]
            if words[1] == "MASK":
                values = values[1:]
            if words[0] == "RECT":
                if len(values) != 4:
                    raise InputError(f"{owner}: unparsed RECT: {' '.join(words)}")
                x1, y1, x2, y2 = values
                shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            else:
                points = list(zip(values[::2], values[1::2]))
                shapes += [(layer, rect) for rect in polygon_rects(points)]
        position += 1
        return shapes

    macro = None
    size = None
    pins = {}
    obstructions = []
    while position < len(tokens):
        token = tokens[position]
        if token == "MACRO":
            if macro is not None:
                raise InputError(f"{path}: more than one macro")
            macro = tokens[position + 1]
            position += 2
        elif macro is None or token in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            if token == "UNITS":
                position = tokens.index("UNITS", position + 1) + 1
            elif token == "END" and tokens[position + 1] == "LIBRARY":
                position += 2
            else:
                statement()
        elif token == "SIZE":
            words = statement()
            size = (float(words[1]), float(words[3]))
        elif token == "ORIGIN":
            words = statement()
            if abs(float(words[1])) > EPSILON or abs(float(words[2])) > EPSILON:
                raise InputError(f"{path}: an ORIGIN other than 0 0 is not read")
        elif token == "PIN":
            name = tokens[position + 1]
            position += 2
            shapes = []
            while not (tokens[position] == "END" and tokens[position + 1] == name):
                if tokens[position] == "PORT":
                    position += 1
                    shapes += geometry(f"pin {name}")
                else:
                    statement()
            position += 2
            pins[name] = shapes
        elif token == "OBS":
            position += 1
            obstructions += geometry("OBS")
        elif token == "END" and tokens[position + 1] == macro:
            position += 2
        elif token == "END" and tokens[position + 1] == "LIBRARY":
            position += 2
        else:
            statement()
    if macro is None or size is None:
        raise InputError(f"{path}: no macro with a SIZE")
    return macro, size, pins, obstructions


# CHECK
def check(lef_path, def_path, reach):
    macro, size, lef_pins, obstructions = read_lef(lef_path)
    outline, def_pins = read_def(def_path)
    box = bounding_box(outline)
    notch = notch_rects(outline)
    if not notch:
        raise InputError(f"{def_path}: the die area is a rectangle, so there is no notch to keep free")
    faults = []

    # The abstract is placed at the die's origin, with a free box over each notch rectangle
    offset = (box[0], box[1])
    if abs(size[0] - (box[2] - box[0])) > EPSILON or abs(size[1] - (box[3] - box[1])) > EPSILON:
        faults.append(f"SIZE {size[0]} BY {size[1]} is not the die's bounding box {box}")

    def placed(rect):
        return (rect[0] + offset[0], rect[1] + offset[1], rect[2] + offset[0], rect[3] + offset[1])

    shapes = [(f"OBS {layer}", placed(rect)) for layer, rect in obstructions]
    shapes += [(f"PIN {name} {layer}", placed(rect)) for name, pin in lef_pins.items() for layer, rect in pin]
    for label, rect in shapes:
        for free in notch:
            if overlap(rect, free):
                faults.append(f"{label} {fmt(rect)} overlaps the notch {fmt(free)}")
        if not inside(rect, box):
            faults.append(f"{label} {fmt(rect)} lies outside the bounding box")

    # Pin layers and edges against the layout's own pins
    for name in sorted(set(def_pins) - set(lef_pins)):
        faults.append(f"pin {name} of the layout is missing from the abstract")
    for name in sorted(set(lef_pins) - set(def_pins)):
        faults.append(f"pin {name} of the abstract is not in the layout")
    for name in sorted(set(def_pins) & set(lef_pins)):
        expected = sorted({(layer, outline_edge(rect, outline, reach)[0]) for layer, rect in def_pins[name]})
        found = sorted({(layer, outline_edge(placed(rect), outline, reach)[0]) for layer, rect in lef_pins[name]})
        if expected != found:
            faults.append(f"pin {name}: layout {expected}, abstract {found}")

    edges = {}
    for name, pin in lef_pins.items():
        for layer, rect in pin:
            edge, gap = outline_edge(placed(rect), outline, reach)
            key = (layer, edge, round(gap, 3))
            edges[key] = edges.get(key, 0) + 1
    print(f"abstract {macro} from {lef_path}")
    print(f"layout outline {' '.join(fmt(point) for point in outline)}")
    print(f"notch {', '.join(fmt(rect) for rect in notch)}")
    print(f"obstruction shapes {len(obstructions)}, pins {len(lef_pins)} (layout {len(def_pins)})")
    for (layer, edge, gap), count in sorted(edges.items()):
        standoff = f", {gap:.3f} um inside it" if gap > EPSILON else ""
        place = "inside the outline" if edge == "inside" else f"{edge} edge{standoff}"
        print(f"  pin shapes on {layer}, {place}: {count}")
    return faults


def fmt(values):
    return "(" + " ".join(f"{value:.3f}" for value in values) + ")"


def main():
    parser = argparse.ArgumentParser(description="Checks a block abstract against its layout's outline and pins.")
    parser.add_argument("lef")
    parser.add_argument("def_file", metavar="def")
    parser.add_argument("--edge-reach", type=float, default=0.5,
                        help="microns between a pin shape and the outline edge that it belongs to (0.5)")
    args = parser.parse_args()
    try:
        faults = check(args.lef, args.def_file, args.edge_reach)
    except (InputError, ValueError, IndexError) as error:
        print(f"abstract check: FAIL: {error}")
        return 1
    for fault in faults[:20]:
        print(f"  {fault}")
    if len(faults) > 20:
        print(f"  ... and {len(faults) - 20} more")
    print(f"abstract check: {'FAIL' if faults else 'PASS'} ({len(faults)} faults)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
