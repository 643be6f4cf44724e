#!/usr/bin/env python3
"""Draws the ECO's added cells over the released placement, as a PNG."""
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;")
ROTATED = {"W", "E", "FW", "FE"}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif name and words[:1] == ["SIZE"]:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def def_components(path):
    units = None
    die = None
    found = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return units, die, found
            elif inside and line.lstrip().startswith("- "):
                match = COMPONENT.match(line)
                if not match:
                    sys.exit(f"eco_picture: unparsed component line in {path}: {line.strip()}")
                name, master, x, y, orient = match.groups()
                found[name] = (master, int(x), int(y), orient)
    sys.exit(f"eco_picture: no COMPONENTS section ends in {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--eco", required=True, help="routed DEF of the ECO")
    parser.add_argument("--base", required=True, help="routed DEF of the released layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1400)
    parser.add_argument("--marker", type=float, default=1.6, help="side of an added cell's marker, um")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    units, die, eco = def_components(args.eco)
    _, _, base = def_components(args.base)

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("txd_eco")
    layers = {name: layout.layer(number, 0, name) for number, name in enumerate(["outline", "cells", "banks", "added"], 1)}
    top.shapes(layers["outline"]).insert(db.Box(*die))

    # CELLS
    added = 0
    marker = round(args.marker * units / 2)
    for name, (master, x, y, orient) in eco.items():
        if master not in sizes:
            sys.exit(f"eco_picture: no LEF size for {master}")
        if "FILL" in master or "DECAP" in master or "TAP" in master:
            continue
        width, height = sizes[master]
        if orient in ROTATED:
            width, height = height, width
        box = db.Box(x, y, x + round(width * units), y + round(height * units))
        if name in base:
            layer = "banks" if master.startswith("fakeram") else "cells"
            top.shapes(layers[layer]).insert(box)
        else:
            centre = box.center()
            top.shapes(layers["added"]).insert(db.Box(centre.x - marker, centre.y - marker, centre.x + marker, centre.y + marker))
            added += 1
    if added == 0:
        sys.exit("eco_picture: the ECO's DEF holds no cell that the released DEF lacks")

    # VIEW
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()
    styles = {"outline": ("#000000", 1), "cells": ("#b8b8b8", 0), "banks": ("#5b7fbf", 0), "added": ("#d01010", 0)}
    for name, layer in layers.items():
        colour, width = styles[name]
        props = lay.LayerPropertiesNode()
        props.source = f"{layout.get_info(layer).layer}/0@1"
        props.fill_color = int(colour[1:], 16)
        props.frame_color = int(colour[1:], 16)
        props.dither_pattern = 1 if name == "outline" else 0
        props.width = width
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    height = round(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.out, args.width, height)
    print(f"eco_picture: {added} added cells drawn over {len(base)} released components in {args.out}")


if __name__ == "__main__":
    main()
