#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--top", default="txd")
    parser.add_argument("--from-vt", default="R")
    parser.add_argument("--to-vt", default="L")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.input)
    if not layout.has_cell(args.top):
        sys.exit(f"vt_swap: {args.input} has no cell {args.top}")

    # FIRST LOGIC CELL WITH A TWIN
    suffix = f"_ASAP7_75t_{args.from_vt}"
    for instance in layout.cell(args.top).each_inst():
        name = instance.cell.name
        twin = name[: -len(args.from_vt)] + args.to_vt
        if name.endswith(suffix) and not name.startswith(("DECAP", "FILL", "TAP")) and layout.has_cell(twin):
            break
    else:
        sys.exit(f"vt_swap: no {suffix} instance with a {args.to_vt} twin in {args.input}")
    location = instance.dbbox().center()
    instance.cell_index = layout.cell(twin).cell_index()
    print(f"vt_swap: {name} at ({location.x:.3f}, {location.y:.3f}) now {twin}")

    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    layout.write(args.output)


if __name__ == "__main__":
    main()
