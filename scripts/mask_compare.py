#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db

TILE_UM = 30.0
LYP = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/KLayout/asap7.lyp")


class InputError(Exception):
    pass


def layer_names(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"layer properties {path}: {error.strerror}")
    names = {}
    for number, name in re.findall(r"<name>\s*(\d+)\s*/\s*\d+\s+(\S+)", text):
        names.setdefault(int(number), name)
    if not names:
        raise InputError(f"layer properties {path}: no layer names")
    return names


def read_layout(path, top):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    layout = db.Layout()
    layout.read(path)
    if not layout.has_cell(top):
        raise InputError(f"{path}: no cell {top}")
    return layout


def compare(args):
    names = layer_names(args.lyp)
    numbers = {name.upper(): number for number, name in names.items()}
    unknown = [name for name in args.allow if name.upper() not in numbers]
    if unknown:
        raise InputError(f"layers not in {args.lyp}: {' '.join(unknown)}")
    allowed = {numbers[name.upper()] for name in args.allow}

    layouts = [read_layout(path, args.top) for path in (args.released, args.changed)]
    present = [{(info.layer, info.datatype) for info in layout.layer_infos()} for layout in layouts]
    keys = sorted(present[0] | present[1])

    # XOR PER LAYER AND DATATYPE
    # Every layer goes through one tiled pass, and a layer missing from one file is read there as an empty one.
    # Texts are not mask data and are not compared, so a label layer differs only by being in one file alone.
    processor = db.TilingProcessor()
    processor.dbu = layouts[0].dbu
    processor.tile_size(TILE_UM, TILE_UM)
    processor.threads = args.threads
    differences = {}
    for index, key in enumerate(keys):
        for side, layout in zip("ab", layouts):
            processor.input(f"{side}{index}", layout, layout.cell(args.top).cell_index(), layout.layer(*key))
        differences[key] = db.Region()
        processor.output(f"x{index}", differences[key])
        processor.queue(f"_output(x{index}, a{index} ^ b{index})")
    processor.execute("mask compare")

    # REPORT
    failed = False
    for key in keys:
        region = differences[key].merged()
        only = ""
        if key not in present[1]:
            only = ", only in released"
        elif key not in present[0]:
            only = ", only in changed"
        if region.is_empty() and not only:
            continue
        status = "allowed" if key[0] in allowed else "NOT ALLOWED"
        failed |= key[0] not in allowed
        area = region.area() * processor.dbu ** 2
        print(f"{key[0]}/{key[1]} {names.get(key[0], '-')}: {area:.4f} um2, {region.count()} polygons{only}, {status}")
    print(f"mask compare: {len(keys)} layer/datatype pairs, {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("released")
    parser.add_argument("changed")
    parser.add_argument("--allow", nargs="*", default=[], metavar="LAYER")
    parser.add_argument("--top", default="txd")
    parser.add_argument("--lyp", default=LYP)
    parser.add_argument("--threads", type=int, default=8)
    args = parser.parse_args()
    try:
        return compare(args)
    except Exception as error:
        print(f"mask compare: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
