#!/usr/bin/env python3
import argparse
import os
import re
import sys

SLACK_CHECKS = ("setup", "hold")
SLACK_GROUPS = ("all", "inputs", "outputs")
PORT_CHECKS = ("setup", "hold", "output_max", "output_min", "insertion_min", "insertion_max")
SUPPLIES = ("VDD", "VSS")


class InputError(Exception):
    pass


def read_text(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"{what} {path}: {error.strerror or error}")


# LIBERTY
def groups(text, start):
    """Yields (head, body) of each group directly inside the braces that open at start."""
    depth = 0
    head_start = start + 1
    index = start + 1
    body_start = None
    while index < len(text):
        char = text[index]
        if char == "{":
            if depth == 0:
                body_start = index
            depth += 1
        elif char == "}":
            if depth == 0:
                return
            depth -= 1
            if depth == 0:
                head = text[head_start:body_start].strip().split(";")[-1].strip()
                yield head, text[body_start + 1:index], body_start
                head_start = index + 1
        elif char == ";" and depth == 0:
            head_start = index + 1
        index += 1


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d*)?(?:[eE]-?\d+)?", text)]


def attribute(body, name):
    match = re.search(rf"^\s*{name}\s*:\s*\"?([^\";]*)\"?\s*;", body, re.M)
    return match.group(1) if match else None


def read_liberty(path):
    """Templates, each pin's timing groups as dicts of type, related pin, early flag and tables, and each pin's
    capacitance."""
    text = read_text(path, "timing model")
    library = text.index("{")
    templates = {}
    pins = {}
    capacitances = {}
    cell_body = None
    for head, body, _ in groups(text, library):
        match = re.match(r"lu_table_template\s*\(\s*(\w+)\s*\)", head)
        if match:
            template = {}
            for number in (1, 2):
                variable = attribute(body, f"variable_{number}")
                index = re.search(rf"index_{number}\s*\(\s*\"([^\"]*)\"", body)
                if variable:
                    template[variable] = numbers(index.group(1))
                    template.setdefault("order", []).append(variable)
            templates[match.group(1)] = template
        elif head.startswith("cell"):
            cell_body = body
    if cell_body is None:
        raise InputError(f"{path}: no cell")

    def collect(body):
        for head, inner, _ in groups("{" + body + "}", 0):
            match = re.match(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)", head)
            if match:
                pins[match.group(1)] = read_timing(inner)
                capacitances[match.group(1)] = float(attribute(inner, "capacitance") or 0.0)
            elif head.startswith("bus"):
                collect(inner)

    collect(cell_body)
    return templates, pins, capacitances


def read_timing(body):
    arcs = []
    for head, inner, _ in groups("{" + body + "}", 0):
        if not head.startswith("timing"):
            continue
        arc = {
            "type": attribute(inner, "timing_type"),
            "related": attribute(inner, "related_pin"),
            "early": attribute(inner, "sdf_cond") is not None,
            "tables": {},
        }
        for table_head, table_body, _ in groups("{" + inner + "}", 0):
            match = re.match(r"(\w+)\s*\(\s*(\w+)\s*\)", table_head)
            if match:
                values = re.search(r"values\s*\((.*?)\)\s*;", table_body, re.S)
                rows = [numbers(row) for row in re.findall(r"\"([^\"]*)\"", values.group(1))]
                arc["tables"][match.group(1)] = (match.group(2), rows)
        arcs.append(arc)
    return arcs


def interpolate(axis, values, point):
    """Linear interpolation along one axis, extended past its ends."""
    if len(axis) == 1:
        return values[0]
    upper = next((index for index, mark in enumerate(axis) if mark >= point), len(axis) - 1)
    upper = min(max(upper, 1), len(axis) - 1)
    low, high = axis[upper - 1], axis[upper]
    share = (point - low) / (high - low)
    return values[upper - 1] + share * (values[upper] - values[upper - 1])


def lookup(templates, table, where):
    template_name, rows = table
    if template_name == "scalar":
        return rows[0][0]
    template = templates[template_name]
    first, *second = template["order"]
    if second:
        column = [interpolate(template[second[0]], row, where[second[0]]) for row in rows]
        return interpolate(template[first], column, where[first])
    return interpolate(template[first], rows[0], where[first])


def model_figure(templates, arcs, check, clock, load, any_clock=False):
    """The model's figure for one check at ideal slews, worst over rise and fall. Clock insertion is that of
    the rising edge. With any_clock, arcs related to any clock count."""
    where = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
             "input_net_transition": 0.0, "total_output_net_capacitance": load}
    if check in ("setup", "hold"):
        wanted = [arc for arc in arcs if arc["type"] == f"{check}_rising" and (any_clock or arc["related"] == clock)]
        names = ("rise_constraint", "fall_constraint")
    elif check in ("insertion_min", "insertion_max"):
        wanted = [arc for arc in arcs if arc["type"] == f"{check[len('insertion_'):]}_clock_tree_path"]
        names = ("cell_rise",)
    else:
        early = check == "output_min"
        wanted = [arc for arc in arcs if arc["type"] == "rising_edge" and (any_clock or arc["related"] == clock)
                  and arc["early"] == early]
        names = ("cell_rise", "cell_fall")
    values = [lookup(templates, arc["tables"][name], where) for arc in wanted for name in names if name in arc["tables"]]
    if not values:
        return None
    return min(values) if check in ("output_min", "insertion_min") else max(values)


# ROUTED FIGURES
def read_figures(path):
    text = read_text(path, "figures")
    lines = [line.split() for line in text.splitlines() if line.strip()]
    if ["complete", "1"] not in lines:
        raise InputError(f"{path}: the session did not finish")
    return lines


# COMPARISON
def timed(arcs):
    return any(arc["type"] not in ("min_pulse_width", "minimum_period") for arc in arcs)


def compare_ports(args):
    """Each port's figures of the routed block against the model of its mode and corner. Outputs are read at the
    routed sessions' load plus the pin's own capacitance, which a timer adds to the load at the top."""
    rows = []
    faults = []
    worst = {}
    for corner in args.corners:
        timed_ports = {}
        for mode in args.modes:
            templates, pins, capacitances = read_liberty(os.path.join(args.views, f"txd_{mode}_{corner}.lib"))
            timed_ports[mode] = {port for port, arcs in pins.items() if timed(arcs)}
            all_ports = set(pins) - set(SUPPLIES)
            routed = {}
            for words in read_figures(os.path.join(args.figures, f"ports_{mode}_{corner}.txt")):
                if words[0] == "complete":
                    continue
                if len(words) not in (3, 4):
                    raise InputError(f"ports_{mode}_{corner}.txt: unparsed line {' '.join(words)}")
                routed[(words[0], words[1])] = (None, None) if words[2] == "none" else (float(words[2]), words[3])
            ports = sorted({port for port, _ in routed} - set(args.clocks) - set(args.skip) - set(SUPPLIES))
            for port in sorted(all_ports - {port for port, _ in routed}):
                faults.append(f"{port} {mode} {corner}: a pin of the model that the routed block does not have")
            for port in ports + args.clocks:
                if port not in pins:
                    faults.append(f"{port} is not a pin of the {mode} {corner} model")
                    continue
                checks = PORT_CHECKS[4:] if port in args.clocks else PORT_CHECKS[:4]
                for check in checks:
                    if (port, check) not in routed:
                        continue
                    routed_value, clock = routed[(port, check)]
                    model_value = None
                    if clock is not None:
                        load = args.load + capacitances[port]
                        model_value = model_figure(templates, pins[port], check, clock, load)
                    elif model_figure(templates, pins[port], check, None, 0.0, any_clock=True) is not None:
                        faults.append(f"{port} {check} {mode} {corner}: the model has an arc that the routed block does not time")
                    if routed_value is not None and model_value is None:
                        faults.append(f"{port} {check} {mode} {corner}: no arc in the model")
                    difference = None if None in (model_value, routed_value) else model_value - routed_value
                    if difference is not None:
                        allowed = args.port_tolerance + args.port_share * abs(routed_value)
                        if abs(difference) > allowed:
                            faults.append(f"{port} {check} {mode} {corner}: model {model_value:.2f}, routed {routed_value:.2f},"
                                          f" over {allowed:.2f}")
                        if abs(difference) > abs(worst.get((corner, mode), (0.0, ""))[0]):
                            worst[(corner, mode)] = (difference, f"{port} {check}")
                    rows.append((port, mode, corner, check, model_value, routed_value, difference))
            untimed = sorted(all_ports - timed_ports[mode] - set(args.static))
            print(f"{mode} {corner}: {len(timed_ports[mode])} of {len(all_ports)} ports have arcs; without: "
                  f"{' '.join(untimed) or 'none'}")
        for port in sorted(all_ports - set(args.static) - set.union(*timed_ports.values())):
            faults.append(f"{port} {corner}: no arc in any mode's model")
        for port in sorted(set(args.static) & set.union(*timed_ports.values())):
            faults.append(f"{port} {corner}: held static, but a model has an arc")
    print()
    print(f"Port timing, model against routed block (ps; ideal slews, load {args.load:g} fF and the pin's own,"
          f" derates on, no clock uncertainty)")
    print(f"{'port':18} {'mode':6} {'corner':6} {'check':13} {'model':>9} {'routed':>9} {'difference':>10}")
    for port, mode, corner, check, model_value, routed_value, difference in rows:
        print(f"{port:18} {mode:6} {corner:6} {check:13} {fmt(model_value):>9} {fmt(routed_value):>9} {fmt(difference):>10}")
    summary = [f"Worst port difference per corner and mode, over {len(rows)} figures (allowed"
               f" {args.port_tolerance:g} ps plus {args.port_share:.1%} of the arc)"]
    for corner in args.corners:
        for mode in args.modes:
            if (corner, mode) not in worst:
                faults.append(f"{mode} {corner}: no port was compared")
                continue
            difference, where = worst[(corner, mode)]
            summary.append(f"{corner:6} {mode:6} {difference:+8.2f}  {where}")
    return faults, summary


def compare_slack(args):
    faults = []
    print()
    print("Worst slack, committed against hand-off constraints (ps)")
    print(f"{'mode':6} {'corner':6} {'check':6} {'paths':8} {'committed':>10} {'hand-off':>10} {'difference':>10}")
    for mode in args.modes:
        for corner in args.corners:
            figures = {}
            for version in ("original", "handoff"):
                path = os.path.join(args.figures, f"slack_{version}_{mode}_{corner}.txt")
                for words in read_figures(path):
                    figures[(version, words[0])] = words[1:]
            sourced = figures.get(("handoff", "sourced"), ["missing"])
            if sourced[0] != "0":
                faults.append(f"{mode} {corner}: the hand-off constraints sourced {' '.join(sourced[1:]) or sourced[0]}")
            if figures.get(("handoff", "helper"), ["missing"])[0] != "0":
                faults.append(f"{mode} {corner}: the arrival procedure was defined while the hand-off constraints were read")
            for check in SLACK_CHECKS:
                for group in SLACK_GROUPS:
                    key = f"{check}_{group}"
                    original = figures.get(("original", key), ["missing"])[0]
                    handoff = figures.get(("handoff", key), ["missing"])[0]
                    if "missing" in (original, handoff):
                        faults.append(f"{mode} {corner} {key}: no figure")
                        continue
                    values = [None if value == "none" else float(value) for value in (original, handoff)]
                    difference = None if None in values else values[1] - values[0]
                    if group == "all" and (difference is None and values[0] != values[1]
                                           or difference is not None and abs(difference) > args.slack_tolerance):
                        faults.append(f"{mode} {corner} worst {check} slack: committed {original}, hand-off {handoff}")
                    print(f"{mode:6} {corner:6} {check:6} {group:8} {fmt(values[0]):>10} {fmt(values[1]):>10} {fmt(difference):>10}")
    return faults


def fmt(value):
    return "-" if value is None else f"{value:.2f}"


def main():
    parser = argparse.ArgumentParser(description="Compares the timing views with the routed block's own timing.")
    parser.add_argument("--figures", required=True, help="folder of the routed sessions' figure files")
    parser.add_argument("--views", required=True, help="folder of the timing models and hand-off constraints")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--skip", nargs="*", default=[], help="ports left out of the comparison")
    parser.add_argument("--clocks", nargs="+", required=True, help="clock ports, whose insertion is compared")
    parser.add_argument("--static", nargs="*", default=[], help="ports held constant in every mode, with no arc")
    parser.add_argument("--load", type=float, required=True, help="output load of the routed sessions, fF")
    parser.add_argument("--port-tolerance", type=float, required=True,
                        help="model error allowed at a port, ps, on top of --port-share")
    parser.add_argument("--port-share", type=float, required=True,
                        help="model error allowed at a port, as a share of the routed figure")
    parser.add_argument("--slack-tolerance", type=float, default=0.01,
                        help="largest change of the worst slack between the two constraint sets, ps (0.01)")
    args = parser.parse_args()
    try:
        faults, summary = compare_ports(args)
        faults += compare_slack(args)
    except (InputError, ValueError, KeyError, AttributeError) as error:
        print(f"view comparison: FAIL: {error}")
        return 1
    print()
    print("\n".join(summary))
    print()
    for fault in faults:
        print(f"  {fault}")
    print(f"view comparison: {'FAIL' if faults else 'PASS'} ({len(faults)} faults)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
