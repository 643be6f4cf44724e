#!/usr/bin/env python3
"""Cells of a layout by the cause that added them, against the synthesized netlist.

Reads the synthesized netlist's instance names and the layout DEF's components, and prints one row a cause.
Fill cells are counted apart and are not placed cells. Exits 1 on any line of either file that it cannot read.
"""
import argparse
import re
import sys

# Name patterns of cells that the layout flow adds, first match wins
CAUSES = [
    ("taps and end caps", re.compile(r"^(TAP_|PHY_EDGE_)")),
    ("hold repair", re.compile(r"^hold\d+$")),
    ("clock tree", re.compile(r"^(clkbuf_|clkload|bank_clock_buffer_|cts_)")),
    ("port buffers", re.compile(r"^port_(load_)?buffer_")),
    ("scan output buffers", re.compile(r"^scan_out_buffer_")),
    ("logic rebuilt by timing repair", re.compile(r"^remap\d+$")),
    ("timing repair buffers", re.compile(r"^(rebuffer|split|clone|gate_clone)\d*")),
    ("design repair buffers", re.compile(r"^(load_slew|max_cap|max_length|wire|fanout|input|output)\d+$")),
]
TIE = re.compile(r"^TIE(HI|LO)")


class InputError(Exception):
    pass


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def netlist_instances(path):
    """Instance names of a flat structural netlist."""
    names = set()
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror or error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    modules = re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, flags=re.S)
    if len(modules) != 1:
        raise InputError(f"{path}: expected one flat module, found {len(modules)}")
    body = modules[0]
    skip = {"input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
    for statement in body.split(";")[1:]:
        words = statement.split()
        if not words or words[0] in skip:
            continue
        if len(words) < 2 or "(" not in statement:
            raise InputError(f"{path}: unparsed statement: {statement.strip()[:120]}")
        names.add(unescape(words[1]))
    if not names:
        raise InputError(f"{path}: no instances")
    return names


def def_components(path):
    components = []
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror or error}")
    with handle:
        inside = False
        declared = None
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                declared = int(line.split()[1])
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside and line.lstrip().startswith("- "):
                words = line.split()
                components.append((unescape(words[1]).replace("\\", ""), words[2]))
    if declared is None:
        raise InputError(f"{path}: no COMPONENTS section")
    if declared != len(components):
        raise InputError(f"{path}: {declared} components declared, {len(components)} read")
    return components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("def_file")
    args = parser.parse_args()
    try:
        synthesized = {name.replace("\\", "") for name in netlist_instances(args.netlist)}
        components = def_components(args.def_file)
    except InputError as error:
        print(f"cell_causes: {error}")
        return 1

    counts = {}
    kept = 0
    fill = 0
    macros = 0
    for name, master in components:
        if name.startswith("FILLER_") or master.startswith(("FILLER", "DECAP")):
            fill += 1
            continue
        if master.startswith("fakeram"):
            macros += 1
            continue
        if name in synthesized:
            kept += 1
            continue
        for cause, pattern in CAUSES:
            if pattern.match(name):
                break
        else:
            cause = "ties" if TIE.match(master) else "other added cells"
        counts[cause] = counts.get(cause, 0) + 1

    synth_cells = len(synthesized)
    placed = kept + sum(counts.values())
    print(f"{'cause':34s} {'cells':>8s}")
    print(f"{'synthesized (netlist)':34s} {synth_cells:8d}")
    print(f"{'  kept in the layout':34s} {kept:8d}")
    print(f"{'  removed or rebuilt':34s} {synth_cells - kept - macros:8d}")
    for cause, _ in CAUSES + [("ties", None), ("other added cells", None)]:
        if cause in counts:
            print(f"{'added: ' + cause:34s} {counts[cause]:8d}")
    print(f"{'placed cells (no fill, no macros)':34s} {placed:8d}")
    taps = counts.get("taps and end caps", 0)
    print(f"{'placed cells without taps':34s} {placed - taps:8d}")
    print(f"{'growth over synthesized':34s} {100.0 * (placed - synth_cells + macros) / (synth_cells - macros):7.1f}%")
    print(f"{'growth without taps':34s} {100.0 * (placed - taps - synth_cells + macros) / (synth_cells - macros):7.1f}%")
    print(f"{'macros':34s} {macros:8d}")
    print(f"{'fill cells (not counted)':34s} {fill:8d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
