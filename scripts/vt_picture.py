#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db
import klayout.lay as lay

from eco_picture import ROTATED, def_components, lef_sizes

STYLES = {"outline": "#000000", "banks": "#5b7fbf", "SL": "#d01010", "L": "#e8a020", "R": "#9ad0a0"}


def main():
    parser = argparse.ArgumentParser(description="The standard cells of a layout coloured by Vt flavour, as a PNG.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1400)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    units, die, components = def_components(args.def_path)

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("txd_vt")
    layers = {name: layout.layer(number, 0, name) for number, name in enumerate(STYLES, 1)}
    top.shapes(layers["outline"]).insert(db.Box(*die))

    # CELLS
    counts = dict.fromkeys(("SL", "L", "R", "banks"), 0)
    for name, (master, x, y, orient) in components.items():
        if master not in sizes:
            sys.exit(f"vt_picture: no LEF size for {master}")
        if "FILL" in master or "DECAP" in master or "TAP" in master:
            continue
        if master.startswith("fakeram"):
            layer = "banks"
        else:
            layer = master.rsplit("_", 1)[1]
            if layer not in counts:
                sys.exit(f"vt_picture: {master} is of no known flavour")
        width, height = sizes[master]
        if orient in ROTATED:
            width, height = height, width
        top.shapes(layers[layer]).insert(db.Box(x, y, x + round(width * units), y + round(height * units)))
        counts[layer] += 1

    # VIEW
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
        props.dither_pattern = 1 if name == "outline" else 0
        props.width = 1 if name == "outline" else 0
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    height = round(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.out, args.width, height)
    print("vt_picture: " + ", ".join(f"{counts[key]} {key}" for key in counts) + f" in {args.out}")


if __name__ == "__main__":
    main()
