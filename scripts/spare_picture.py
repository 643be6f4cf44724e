#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

from eco_picture import ROTATED, def_components, lef_sizes

STYLES = {"outline": "#000000", "cells": "#d8d8d8", "banks": "#5b7fbf", "spares": "#d01010", "groups": "#d01010"}
SPARE = re.compile(r"^spare_g(\d+)_")


def main():
    parser = argparse.ArgumentParser(description="A layout's spare groups drawn over its standard cells and banks, "
                                                 "as a PNG.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1400)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    units, die, components = def_components(args.def_path)

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("txd_spares")
    layers = {name: layout.layer(number, 0, name) for number, name in enumerate(STYLES, 1)}
    top.shapes(layers["outline"]).insert(db.Box(*die))

    groups = {}
    counts = dict.fromkeys(("cells", "banks", "spares"), 0)
    for name, (master, x, y, orient) in components.items():
        if master not in sizes:
            sys.exit(f"spare_picture: no LEF size for {master}")
        if "FILL" in master or "DECAP" in master or "TAP" in master:
            continue
        width, height = sizes[master]
        if orient in ROTATED:
            width, height = height, width
        box = db.Box(x, y, x + round(width * units), y + round(height * units))
        match = SPARE.match(name)
        if match:
            layer = "spares"
            groups[match.group(1)] = groups[match.group(1)] + box if match.group(1) in groups else box
        elif master.startswith("fakeram"):
            layer = "banks"
        else:
            layer = "cells"
        top.shapes(layers[layer]).insert(box)
        counts[layer] += 1
    if not groups:
        sys.exit("spare_picture: no spare_gNN_ cell in the DEF")
    # Group outlines stand 2 um off their cells, to show at the picture's scale
    margin = round(2.0 * units)
    for box in groups.values():
        top.shapes(layers["groups"]).insert(box.enlarged(margin, margin))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()
    for name, layer in layers.items():
        props = lay.LayerPropertiesNode()
        props.source = f"{layout.get_info(layer).layer}/0@1"
        props.fill_color = int(STYLES[name][1:], 16)
        props.frame_color = int(STYLES[name][1:], 16)
        props.dither_pattern = 1 if name in ("outline", "groups") else 0
        props.width = 2 if name == "groups" else (1 if name == "outline" else 0)
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    height = round(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.out, args.width, height)
    print(f"spare_picture: {len(groups)} groups, {counts['spares']} spares, {counts['cells']} other cells, "
          f"{counts['banks']} banks in {args.out}")


if __name__ == "__main__":
    main()
