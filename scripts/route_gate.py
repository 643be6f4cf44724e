#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys

MODES = ("func", "shift")
CORNERS = ("ss", "ff")
# The session defines two scenes a mode, and the timer notes at each command that it takes the first
BENIGN_SDC_WARNINGS = ("[WARNING STA-1556] mode func has several scenes", "[WARNING STA-1556] mode shift has several scenes")
# The kit's RVT FF library gives XOR2 and XNOR2 a third, non-unate arc group that the SS library lacks. The
# session links the SS cell, so FF keeps the positive and negative arcs that both libraries share.
BENIGN_LIBRARY_WARNING = re.compile(r"^\[WARNING STA-1122\] asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407/X(N)?OR2x[12]_ASAP7_75t_R A to Y: ")
FIGURE_KEYS = ("unrouted_nets", "macros", "illegal_macros", "supply_nets", "unconnected_supplies", "complete")


class InputError(Exception):
    pass


def read_lines(path, what):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise InputError(f"{what} {path}: {error.strerror or error}")


# GATE FIGURES
def read_figures(path):
    figures = {}
    lists = {}
    for number, line in enumerate(read_lines(path, "gate figures"), 1):
        words = line.split(None, 1)
        if len(words) != 2:
            raise InputError(f"{path}:{number}: unreadable line {line!r}")
        key, value = words
        if key in ("unrouted_net", "illegal_macro", "unconnected_supply"):
            lists.setdefault(key, []).append(value)
        else:
            figures[key] = value
    if figures.get("complete") != "1":
        raise InputError(f"{path}: the report session did not finish")
    for key in FIGURE_KEYS + tuple(f"{kind}_{mode}_{corner}" for kind in ("setup", "hold")
                                   for mode in MODES for corner in CORNERS):
        if key not in figures:
            raise InputError(f"{path}: no figure {key}")
    return figures, lists


def number(figures, key):
    value = figures[key]
    try:
        return float(value)
    except ValueError:
        raise InputError(f"figure {key} is {value!r}, not a number")


# FLOW SUMMARY
def read_summary(path):
    lines = [line for line in read_lines(path, "stage summary") if line.strip()]
    if not lines:
        raise InputError(f"{path} is empty")
    fields = {}
    for word in lines[-1].split()[1:]:
        if "=" not in word:
            raise InputError(f"{path}: unreadable field {word!r}")
        key, value = word.split("=", 1)
        try:
            fields[key] = float(value)
        except ValueError:
            raise InputError(f"{path}: unreadable figure {word!r}")
    return lines[-1], fields


# ROUTER DRC
def router_drc(folder):
    try:
        names = [name for name in os.listdir(folder) if re.fullmatch(r"drc(_eco(_\d+)?)?\.rpt", name)]
    except OSError as error:
        raise InputError(f"route reports {folder}: {error.strerror or error}")
    if not names:
        raise InputError(f"{folder}: no DRC report of the router")
    # The last detailed route of the stage wrote the newest report
    newest = max(names, key=lambda name: os.path.getmtime(os.path.join(folder, name)))
    lines = read_lines(os.path.join(folder, newest), "DRC report")
    count = sum(1 for line in lines if line.strip().startswith("violation type:"))
    if lines and not count:
        raise InputError(f"{folder}/{newest}: no violation entries in a report that is not empty")
    return newest, count


# CONSTRAINT WARNINGS
def sdc_warnings(path):
    lines = read_lines(path, "report session log")
    warnings = {}
    for mode in MODES:
        try:
            begin = lines.index(f"GATE SDC BEGIN {mode}")
            end = lines.index(f"GATE SDC END {mode}")
        except ValueError:
            raise InputError(f"{path}: the constraints of mode {mode} were not read to the end")
        warnings[mode] = [line for line in lines[begin + 1:end]
                          if re.search(r"\[(WARNING|ERROR)\b|^(Warning|Error)\b", line)
                          and not any(benign in line for benign in BENIGN_SDC_WARNINGS)
                          and not BENIGN_LIBRARY_WARNING.match(line)]
    return warnings


def check_setup_findings(folder, unclocked_allowed=None):
    """Every line of check_setup's report is a finding; with unclocked_allowed, a block of unclocked register pins
    every one of which matches that pattern (the spare flops of release 1.3, whose clock is tied low by the plan)
    is not, and its pins are returned apart."""
    findings = {}
    allowed = {}
    for mode in MODES:
        lines = [line for line in read_lines(os.path.join(folder, f"check_setup_{mode}.rpt"), "check_setup report")
                 if line.strip()]
        kept, apart = [], []
        index = 0
        while index < len(lines):
            header = re.match(r"Warning: There (?:are|is) (\d+) unclocked register/latch pins?\.", lines[index].strip())
            if header and unclocked_allowed:
                count = int(header.group(1))
                pins = [line.strip() for line in lines[index + 1:index + 1 + count]]
                if len(pins) == count and all(fnmatch.fnmatchcase(pin, unclocked_allowed) for pin in pins):
                    apart += pins
                    index += 1 + count
                    continue
            kept.append(lines[index])
            index += 1
        findings[mode] = kept
        allowed[mode] = apart
    return findings, allowed


# PENDING ROWS
def read_pending(path):
    rows = {}
    for line in read_lines(path, "pending list"):
        words = line.split(None, 1)
        if words and not words[0].startswith("#") and ":" not in words[0]:
            rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


def main():
    parser = argparse.ArgumentParser(description="CI gate on the routed layout")
    parser.add_argument("--figures", required=True, help="figures of the gate report session")
    parser.add_argument("--log", required=True, help="log of the gate report session")
    parser.add_argument("--route-reports", required=True, help="report folder of the routing stage")
    parser.add_argument("--layout-reports", required=True, help="report folder of the finished layout")
    parser.add_argument("--pending", required=True, help="signoff/pending")
    parser.add_argument("--unclocked-allowed", help="a pin pattern: unclocked register pins that all match it are no "
                        "finding (the spare flops, whose clock is tied by the plan)")
    args = parser.parse_args()

    try:
        figures, lists = read_figures(args.figures)
        summary_line, summary = read_summary(os.path.join(args.layout_reports, "summary.txt"))
        drc_report, drc_count = router_drc(args.route_reports)
        warnings = sdc_warnings(args.log)
        findings, allowed = check_setup_findings(os.path.dirname(os.path.abspath(args.figures)), args.unclocked_allowed)
        pending = read_pending(args.pending)

        setup = {f"{mode}_{corner}": number(figures, f"setup_{mode}_{corner}") for mode in MODES for corner in CORNERS}
        hold = {f"{mode}_{corner}": number(figures, f"hold_{mode}_{corner}") for mode in MODES for corner in CORNERS}
        for key, value in summary.items():
            if key.startswith("wns_"):
                setup[f"flow {key}"] = value
            elif key.startswith("hold_"):
                hold[f"flow {key}"] = value
        if not any(key.startswith("flow wns_") for key in setup):
            raise InputError("the stage summary has no setup figure")
        unrouted = int(number(figures, "unrouted_nets"))
        illegal = int(number(figures, "illegal_macros"))
        unconnected = int(number(figures, "unconnected_supplies"))
        if int(number(figures, "macros")) == 0:
            raise InputError("the layout holds no macro")
        if int(number(figures, "supply_nets")) == 0:
            raise InputError("the layout holds no supply net")
    except InputError as error:
        print(f"FAIL input: {error}")
        print("ROUTE GATE FAIL")
        return 1

    def slacks(values):
        return ", ".join(f"{key} {value:.1f} ps" for key, value in values.items())

    checks = [
        ("flow_setup_slack", min(setup.values()) >= 0, slacks(setup), []),
        ("flow_hold_slack", min(hold.values()) >= 0, slacks(hold), []),
        ("flow_route_drc", drc_count == 0, f"{drc_count} violations in {drc_report}", []),
        ("flow_unrouted_nets", unrouted == 0, f"{unrouted} nets", lists.get("unrouted_net", [])),
        ("flow_unconstrained", not any(findings.values()),
         ", ".join(f"{mode} {len(lines)} lines from check_setup"
                   + (f" ({len(allowed[mode])} unclocked spare pins apart)" if allowed[mode] else "")
                   for mode, lines in findings.items()),
         [line for lines in findings.values() for line in lines]),
        ("flow_sdc_unmatched", not any(warnings.values()),
         ", ".join(f"{mode} {len(lines)} warnings" for mode, lines in warnings.items()),
         [line for lines in warnings.values() for line in lines]),
        ("flow_illegal_macros", illegal == 0, f"{illegal} findings", lists.get("illegal_macro", [])),
        ("flow_unconnected_supplies", unconnected == 0, f"{unconnected} pins or nets", lists.get("unconnected_supply", [])),
    ]

    print(f"stage summary: {summary_line}")
    failed = False
    for key, passed, detail, items in checks:
        if passed and key in pending:
            print(f"FAIL {key}: passes ({detail}), so its pending row must go")
            failed = True
        elif passed:
            print(f"PASS {key}: {detail}")
        elif key in pending:
            print(f"PENDING {key}: {detail} (listed: {pending[key]})")
        else:
            print(f"FAIL {key}: {detail}")
            failed = True
        if not passed:
            for item in items[:10]:
                print(f"  {item}")
    print("ROUTE GATE FAIL" if failed else "ROUTE GATE PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
