#!/usr/bin/env python3
import argparse
import math
import re
import sys

NEEDED = ("instance", "cell", "leakage_w")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
BANK = re.compile(r"^fakeram")
FILL_MASTERS = ("FILLER", "DECAP", "TAPCELL")
FILL_NAMES = ("FILLER_", "ECOFILL_", "SPAREFILL_", "TAP_", "PHY_EDGE_ROW_")
# Spare gates, flops and their tie cells (release 1.3) are named spare_*
SPARE_NAMES = ("spare_",)
SEQUENTIAL_MASTERS = ("SDF", "DFF", "DHL", "DLL", "ASYNC_DFF")
# The tree builder names its buffers clkbuf_*, and the banks' own clock buffers are bank_clock_buffer_*
CLOCK_TREE_NAMES = ("clkbuf", "clkload", "bank_clock_buffer")
KINDS = ("sequential", "clock gate", "clock tree", "combinational", "spare", "fill/tap/decap")


class InputError(Exception):
    pass


def kind_of(instance, cell):
    if cell.startswith(FILL_MASTERS) or instance.startswith(FILL_NAMES):
        return "fill/tap/decap"
    if instance.startswith(SPARE_NAMES):
        return "spare"
    if cell.startswith("ICG"):
        return "clock gate"
    if cell.startswith(SEQUENTIAL_MASTERS):
        return "sequential"
    if instance.startswith(CLOCK_TREE_NAMES):
        return "clock tree"
    return "combinational"


def add(table, key, leakage):
    count, total = table.get(key, (0, 0.0))
    table[key] = (count + 1, total + leakage)


# READING
def read_table(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise InputError(f"{path}: cannot read: {error.strerror or error}")
    if not lines:
        raise InputError(f"{path}:1: empty file")

    header = lines[0].split("\t")
    missing = [column for column in NEEDED if column not in header]
    if missing:
        raise InputError(f"{path}:1: header lacks column {', '.join(missing)}")
    instance_column, cell_column, leakage_column = (header.index(column) for column in NEEDED)

    split = {"banks": [0, 0.0], "standard": [0, 0.0], "logic": [0, 0.0]}
    flavours = {name: (0, 0.0) for name in FLAVOURS.values()}
    units = {}
    kinds = {name: (0, 0.0) for name in KINDS}
    seen = set()
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise InputError(f"{path}:{number}: {len(fields)} fields where the header has {len(header)}")
        instance = fields[instance_column]
        cell = fields[cell_column]
        if not instance or not cell:
            raise InputError(f"{path}:{number}: empty instance or cell name")
        if instance in seen:
            raise InputError(f"{path}:{number}: instance {instance} is listed twice")
        seen.add(instance)
        try:
            leakage = float(fields[leakage_column])
        except ValueError:
            raise InputError(f"{path}:{number}: leakage_w '{fields[leakage_column]}' is not a number")
        if not math.isfinite(leakage) or leakage < 0:
            raise InputError(f"{path}:{number}: leakage_w '{fields[leakage_column]}' is not a finite value of 0 or more")
        leakage *= 1e6

        if BANK.match(cell):
            split["banks"][0] += 1
            split["banks"][1] += leakage
            continue
        match = FLAVOUR.search(cell)
        if not match:
            raise InputError(f"{path}:{number}: cell {cell} is neither a bank nor an ASAP7 standard cell")
        split["standard"][0] += 1
        split["standard"][1] += leakage
        kind = kind_of(instance, cell)
        add(kinds, kind, leakage)
        if kind == "fill/tap/decap":
            continue

        # Fill, tap and decap cells stay out of the flavour and unit tables, so that the
        # counts there are those of the cells that the Vt mix limit judges
        split["logic"][0] += 1
        split["logic"][1] += leakage
        add(flavours, FLAVOURS[match.group(1)], leakage)
        if kind == "spare":
            unit = "spare"
        else:
            unit = instance.split(".", 1)[0] if "." in instance else "top"
        add(units, unit, leakage)

    if split["standard"][0] == 0 or split["logic"][0] == 0:
        raise InputError(f"{path}:{len(lines)}: no standard cell other than fill, tap or decap")
    return {"split": split, "flavours": flavours, "units": units, "kinds": kinds}


# REPORT
def share(part, whole):
    return 100.0 * part / whole if whole > 0 else 0.0


def report(path, figures, rows):
    split = figures["split"]
    banks_count, banks = split["banks"]
    standard_count, standard = split["standard"]
    logic_count, logic = split["logic"]
    total = banks + standard
    print(f"== {path}")
    print(f"leakage total {total:10.2f} uW")
    print(f"  banks            {banks_count:7d} cells {banks:10.2f} uW {share(banks, total):6.2f} %")
    print(f"  standard cells   {standard_count:7d} cells {standard:10.2f} uW {share(standard, total):6.2f} %")
    rows += [(path, "split", "banks", banks_count, banks, share(banks, total)),
             (path, "split", "standard cells", standard_count, standard, share(standard, total))]

    print(f"standard cells by flavour (fill, tap and decap excluded, {logic_count} cells, {logic:.2f} uW)")
    for name, (count, leakage) in figures["flavours"].items():
        print(f"  {name:16s} {count:7d} cells {share(count, logic_count):6.2f} %  {leakage:10.2f} uW {share(leakage, logic):6.2f} %")
        rows.append((path, "flavour", name, count, leakage, share(leakage, logic)))

    print("standard cells by unit (fill, tap and decap excluded)")
    for name, (count, leakage) in sorted(figures["units"].items(), key=lambda item: -item[1][1]):
        print(f"  {name:16s} {count:7d} cells {leakage:10.2f} uW {share(leakage, logic):6.2f} %")
        rows.append((path, "unit", name, count, leakage, share(leakage, logic)))

    print("standard cells by kind")
    for name, (count, leakage) in figures["kinds"].items():
        print(f"  {name:16s} {count:7d} cells {leakage:10.2f} uW {share(leakage, standard):6.2f} %")
        rows.append((path, "kind", name, count, leakage, share(leakage, standard)))


def write_tsv(path, rows):
    try:
        with open(path, "w") as handle:
            handle.write("file\tgroup\tname\tcells\tleakage_uw\tshare_pct\n")
            for file_name, group, name, count, leakage, percent in rows:
                handle.write(f"{file_name}\t{group}\t{name}\t{count}\t{leakage:.4f}\t{percent:.3f}\n")
    except OSError as error:
        raise InputError(f"{path}: cannot write: {error.strerror or error}")


def main():
    parser = argparse.ArgumentParser(description="Leakage of a power instance table by banks, flavour, unit and kind.")
    parser.add_argument("tables", nargs="+", help="power/instances.tsv of a sign-off power run")
    parser.add_argument("--target-share", type=float, metavar="P",
                        help="fail when standard-cell leakage exceeds P percent of the baseline's")
    parser.add_argument("--baseline", metavar="FILE", help="instance table that shares refer to (--target-share)")
    parser.add_argument("--max-standard-uw", type=float, metavar="UW",
                        help="fail when standard-cell leakage, banks apart, exceeds UW")
    parser.add_argument("--tsv", metavar="OUT", help="also write the figures as a table")
    arguments = parser.parse_args()

    failures = []
    try:
        if arguments.target_share is not None and arguments.baseline is None:
            raise InputError("--target-share needs --baseline")
        if arguments.max_standard_uw is not None and arguments.max_standard_uw <= 0:
            raise InputError(f"--max-standard-uw {arguments.max_standard_uw} must be above 0")
        if arguments.target_share is not None and arguments.target_share <= 0:
            raise InputError(f"--target-share {arguments.target_share} must be above 0")
        rows = []
        results = {}
        for path in arguments.tables:
            results[path] = read_table(path)
            report(path, results[path], rows)

        if arguments.baseline is not None and arguments.target_share is None:
            baseline = results.get(arguments.baseline) or read_table(arguments.baseline)
            reference = baseline["split"]["standard"][1]
            print(f"baseline: {arguments.baseline}, standard cells {reference:.2f} uW")
            for path, figures in results.items():
                leakage = figures["split"]["standard"][1]
                print(f"  {path}: {leakage:.2f} uW, {share(leakage, reference):.2f} % of the baseline "
                      f"({leakage - reference:+.2f} uW)")

        if arguments.max_standard_uw is not None:
            print(f"target: standard-cell leakage at most {arguments.max_standard_uw:g} uW")
            for path, figures in results.items():
                leakage = figures["split"]["standard"][1]
                verdict = "PASS" if leakage <= arguments.max_standard_uw else "FAIL"
                print(f"  {verdict} {path}: {leakage:.2f} uW")
                if verdict == "FAIL":
                    failures.append(f"{path} {leakage:.2f} uW over {arguments.max_standard_uw:g} uW")

        if arguments.target_share is not None:
            baseline = results.get(arguments.baseline) or read_table(arguments.baseline)
            reference = baseline["split"]["standard"][1]
            limit = reference * arguments.target_share / 100.0
            print(f"target: standard-cell leakage at most {arguments.target_share:g} % of "
                  f"{arguments.baseline} ({limit:.2f} uW)")
            for path, figures in results.items():
                leakage = figures["split"]["standard"][1]
                verdict = "PASS" if leakage <= limit else "FAIL"
                print(f"  {verdict} {path}: {leakage:.2f} uW, {share(leakage, reference):.2f} % of the baseline")
                if verdict == "FAIL":
                    failures.append(f"{path} {leakage:.2f} uW over {limit:.2f} uW")

        if arguments.tsv:
            write_tsv(arguments.tsv, rows)
    except InputError as error:
        print(f"error: {error}")
        print("leakage_split: FAIL input error")
        return 2

    if failures:
        print(f"leakage_split: FAIL {'; '.join(failures)}")
        return 1
    print("leakage_split: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
