#!/usr/bin/env python3
import argparse
import re
import sys

PLAN = {
    "flop": "SDFHx1", "buf": "BUFx4", "mux": "AO22x1", "aoi": "AOI21x1", "oai": "OAI21x1", "nand": "NAND2x1",
    "nor": "NOR2x1", "inv0": "INVx1", "inv1": "INVx1", "tie_hi": "TIEHIx1", "tie_lo": "TIELOx1",
}
TIES = {"tie_hi": "H", "tie_lo": "L"}
SPARE = re.compile(r"^spare_g(\d+)_(\w+)$")
ORIENT_OF_ROW = {"N": "N", "FS": "FS"}


class InputError(Exception):
    pass


def read_lefs(paths):
    macros = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise InputError(f"cannot read {path}: {error.strerror}")
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+)(?: (\w+))?", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                use = re.search(r"USE (\w+)", pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else "", use.group(1) if use else "SIGNAL")
            if not size or not kind:
                raise InputError(f"{path}: macro {name} has no SIZE or CLASS")
            macros[name] = {"width": float(size.group(1)), "height": float(size.group(2)),
                            "class": " ".join(part for part in kind.groups() if part), "pins": pins}
    if not macros:
        raise InputError("no macro in the LEFs")
    return macros


def section(text, name):
    start = re.search(rf"^{name} (\d+) ;", text, re.M)
    if not start:
        return None, []
    end = text.index(f"\nEND {name}", start.end())
    body = text[start.end():end]
    return int(start.group(1)), [item for item in re.split(r"\n\s*- ", body)[1:]]


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA (.*?);", text, re.M)
    if not units or not die:
        raise InputError(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    die_points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", die.group(1))]
    if len(die_points) == 2:
        (x1, y1), (x2, y2) = die_points
        die_points = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (\d+) (\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, orient, count, _, step, _ = match.groups()
        rows.append({"x": int(x) / scale, "y": int(y) / scale, "orient": orient, "count": int(count),
                     "step": int(step) / scale})
    blockages = []
    for match in re.finditer(r"- PLACEMENT.*?RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text):
        blockages.append(tuple(int(value) / scale for value in match.groups()))
    count, items = section(text, "COMPONENTS")
    if count is None or count != len(items):
        raise InputError(f"{path}: COMPONENTS section unreadable ({count} declared, {len(items)} read)")
    components = {}
    for item in items:
        match = re.match(r"(\S+) (\S+).*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item, re.S)
        if not match:
            raise InputError(f"{path}: unparsed component: {item[:100]}")
        name, master, _, x, y, orient = match.groups()
        components[name] = {"master": master, "x": int(x) / scale, "y": int(y) / scale, "orient": orient}
    count, items = section(text, "NETS")
    if count is None or count != len(items):
        raise InputError(f"{path}: NETS section unreadable")
    nets = {}
    for item in items:
        name = item.split(None, 1)[0]
        head = item.split("\n      +", 1)[0].split(" + ", 1)
        connections = re.findall(r"\( (\S+) (\S+) \)", head[0])
        use = re.search(r"\+ USE (\w+)", item)
        nets[name] = {"pins": connections, "use": use.group(1) if use else "SIGNAL"}
    chains = re.search(r"^SCANCHAINS (\d+) ;(.*?)^END SCANCHAINS", text, re.M | re.S)
    return {"die": die_points, "rows": rows, "blockages": blockages, "components": components, "nets": nets,
            "chains": chains.group(2) if chains else ""}


def inside_polygon(x, y, points):
    inside = False
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        if (y1 > y) != (y2 > y):
            if x < x1 + (y - y1) * (x2 - x1) / (y2 - y1):
                inside = not inside
    return inside


def box_in_core(box, points, margin):
    x1, y1, x2, y2 = box
    corners = [(x1 - margin, y1 - margin), (x1 - margin, y2 + margin), (x2 + margin, y1 - margin),
               (x2 + margin, y2 + margin)]
    if not all(inside_polygon(x, y, points) for x, y in corners):
        return False
    # a reflex corner of the die inside the widened box would cut it
    return not any(x1 - margin < x < x2 + margin and y1 - margin < y < y2 + margin for x, y in points)


def main():
    parser = argparse.ArgumentParser(description="The spare cells of a final DEF held to the spare plan.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--groups", type=int, required=True)
    parser.add_argument("--flavour", default="R")
    parser.add_argument("--reach", type=float, required=True,
                        help="um (Manhattan) from any standard cell to the nearest group centre")
    parser.add_argument("--spread", type=float, required=True,
                        help="um (Manhattan) from a group's centre to each of its gates and ties")
    parser.add_argument("--flop-spread", type=float, required=True,
                        help="um (Manhattan) from a group's centre to its flop")
    parser.add_argument("--tie-fanout", type=int, required=True)
    parser.add_argument("--core-margin", type=float, required=True, help="um between the die's edge and the core")
    parser.add_argument("--used", metavar="TABLE", help="the spares that a change wired (first column), held apart")
    parser.add_argument("--connections", metavar="TABLE",
                        help="that change's connections (instance, pin, from, to): pins that it tied to a group's tie")
    args = parser.parse_args()

    failures = []

    def item(name, ok, text):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")
        if not ok:
            failures.append(name)

    try:
        macros = read_lefs(args.lef)
        layout = read_def(args.def_path)
    except InputError as error:
        print(f"error: {error}")
        print("spare_check: FAIL")
        return 1
    components = layout["components"]
    used = set()
    tied_by_change = set()
    try:
        if args.used:
            for line in open(args.used):
                fields = line.rstrip("\n").split("\t")
                if line.startswith("#") or fields[0] == "spare" or not fields[0]:
                    continue
                if fields[0] not in components:
                    raise InputError(f"{args.used} names {fields[0]}, which the DEF lacks")
                used.add(fields[0])
            if not used:
                raise InputError(f"{args.used} names no spare")
        if args.connections:
            for line in open(args.connections):
                fields = line.rstrip("\n").split("\t")
                if line.startswith("#") or fields[0] == "instance":
                    continue
                if len(fields) != 4:
                    raise InputError(f"{args.connections}: unparsed line {line.strip()}")
                if re.match(r"spare_g\d+_(hi|lo)$", fields[3]):
                    tied_by_change.add((fields[0], fields[1]))
    except OSError as error:
        print(f"error: {error}")
        print("spare_check: FAIL")
        return 1
    except InputError as error:
        print(f"error: {error}")
        print("spare_check: FAIL")
        return 1

    def box_of(name):
        component = components[name]
        macro = macros.get(component["master"])
        if macro is None:
            raise InputError(f"no LEF macro {component['master']} for {name}")
        return (component["x"], component["y"], component["x"] + macro["width"], component["y"] + macro["height"])

    try:
        # MIX
        groups = {}
        for name, component in components.items():
            match = SPARE.match(name)
            if match:
                groups.setdefault(int(match.group(1)), {})[match.group(2)] = name
            elif name.startswith("spare_"):
                groups.setdefault(-1, {})[name] = name
        bad = []
        if -1 in groups:
            bad.append(f"{len(groups[-1])} spare_ cells outside the naming plan, first {sorted(groups[-1])[0]}")
        for number, members in sorted(groups.items()):
            if number < 0:
                continue
            if set(members) != set(PLAN):
                bad.append(f"group {number:02d} holds {sorted(members)}")
                continue
            for kind, base in PLAN.items():
                want = f"{base}_ASAP7_75t_{args.flavour}"
                if components[members[kind]]["master"] != want:
                    bad.append(f"{members[kind]} is {components[members[kind]]['master']}, not {want}")
        groups.pop(-1, None)
        spares = {name for members in groups.values() for name in members.values()}
        item("mix", not bad and len(groups) == args.groups,
             f"{len(groups)} groups of {len(PLAN)} cells ({len(spares)} in all), plan {args.groups}"
             + (f"; {bad[0]}" if bad else ""))

        # LEGAL
        bad = []
        row_at = {}
        for row in layout["rows"]:
            row_at.setdefault(round(row["y"], 3), []).append(row)
        occupied = {}
        for name in components:
            macro = macros.get(components[name]["master"])
            if macro is None:
                raise InputError(f"no LEF macro {components[name]['master']} for {name}")
            box = box_of(name)
            occupied.setdefault(round(box[1], 3), []).append((box[0], box[2], name))
        for name in sorted(spares):
            box = box_of(name)
            component = components[name]
            rows = [row for row in row_at.get(round(component["y"], 3), [])
                    if row["x"] - 1e-6 <= box[0] and box[2] <= row["x"] + row["count"] * row["step"] + 1e-6]
            if not rows:
                bad.append(f"{name} stands on no row")
                continue
            row = rows[0]
            offset = (component["x"] - row["x"]) / row["step"]
            if abs(offset - round(offset)) > 1e-6:
                bad.append(f"{name} is off the site grid")
            if component["orient"] != ORIENT_OF_ROW.get(row["orient"]):
                bad.append(f"{name} is {component['orient']} on a row of {row['orient']}")
            if not box_in_core(box, layout["die"], args.core_margin - 1e-6):
                bad.append(f"{name} leaves the core")
            for x1, y1, x2, y2 in layout["blockages"]:
                if box[0] < x2 and box[2] > x1 and box[1] < y2 and box[3] > y1:
                    bad.append(f"{name} stands in a placement blockage")
            for left, right, other in occupied.get(round(box[1], 3), []):
                if other != name and left < box[2] - 1e-6 and right > box[0] + 1e-6:
                    bad.append(f"{name} overlaps {other}")
        item("legal", not bad, f"{len(spares)} spares on rows, sites, orientations, in the core and clear of "
             f"blockages and other cells" + (f"; {len(bad)} findings, first {bad[0]}" if bad else ""))

        # SPREAD AND REACH
        # A group's centre is that of its gates and ties; the flop may stand further off, on a site with no
        # released Metal2 wire over it
        centres = {}
        bad = []
        for number, members in groups.items():
            points = {}
            for kind, name in members.items():
                x1, y1, x2, y2 = box_of(name)
                points[kind] = ((x1 + x2) / 2, (y1 + y2) / 2)
            gates = [point for kind, point in points.items() if kind != "flop"]
            cx = sum(x for x, _ in gates) / len(gates)
            cy = sum(y for _, y in gates) / len(gates)
            centres[number] = (cx, cy)
            far = max(abs(x - cx) + abs(y - cy) for x, y in gates)
            if far > args.spread:
                bad.append(f"group {number:02d} gates spread {far:.2f} um")
            fx, fy = points["flop"]
            if abs(fx - cx) + abs(fy - cy) > args.flop_spread:
                bad.append(f"group {number:02d} flop {abs(fx - cx) + abs(fy - cy):.2f} um off")
        item("spread", not bad and bool(centres), f"every group's gates and ties within {args.spread} um of its "
             f"centre, its flop within {args.flop_spread} um" + (f"; {len(bad)} findings, first {bad[0]}" if bad else ""))
        worst = (0.0, "")
        units = {}
        standard = 0
        for name, component in components.items():
            if name in spares:
                continue
            macro = macros[component["master"]]
            if not macro["class"].startswith("CORE") or macro["class"] in ("CORE SPACER", "CORE WELLTAP") \
                    or component["master"].startswith(("FILLER", "DECAP", "TAPCELL")):
                continue
            standard += 1
            x1, y1, x2, y2 = box_of(name)
            x, y = (x1 + x2) / 2, (y1 + y2) / 2
            distance = min(abs(x - cx) + abs(y - cy) for cx, cy in centres.values())
            unit = name.split(".", 1)[0] if "." in name else "top"
            if distance > units.get(unit, (0.0, ""))[0]:
                units[unit] = (distance, name)
            if distance > worst[0]:
                worst = (distance, name)
        item("reach", worst[0] <= args.reach and standard > 0,
             f"{standard} standard cells, the farthest {worst[0]:.2f} um from a group ({worst[1]}), limit {args.reach} um")
        for unit, (distance, name) in sorted(units.items()):
            print(f"  reach {unit:28s} {distance:6.2f} um  {name}")

        # TIES, OPEN OUTPUTS, CHAINS AND CLOCKS
        on_net = {}
        for net, entry in layout["nets"].items():
            for inst, pin in entry["pins"]:
                on_net.setdefault((inst, pin), []).append(net)
        ties_bad, open_bad, clock_bad = [], [], []
        fanouts = []
        for number, members in sorted(groups.items()):
            group_names = set(members.values())
            tie_nets = {}
            for kind, pin in TIES.items():
                nets = on_net.get((members[kind], pin), [])
                if len(nets) != 1:
                    ties_bad.append(f"{members[kind]}/{pin} drives {len(nets)} nets")
                    continue
                net = layout["nets"][nets[0]]
                loads = [(inst, name) for inst, name in net["pins"] if (inst, name) != (members[kind], pin)]
                outside = [f"{inst}/{name}" for inst, name in loads
                           if inst not in group_names and (inst, name) not in tied_by_change]
                if outside:
                    ties_bad.append(f"{nets[0]} reaches {outside[0]} outside its group")
                if len(loads) > args.tie_fanout:
                    ties_bad.append(f"{nets[0]} has {len(loads)} loads, more than {args.tie_fanout}")
                fanouts.append(len(loads))
                tie_nets[nets[0]] = members[kind]
            for kind, name in members.items():
                macro = macros[components[name]["master"]]
                if name in used:
                    # A used spare has every input on a net; its output, clock and chain are the change's
                    for pin, (direction, use) in macro["pins"].items():
                        if direction == "INPUT" and use not in ("POWER", "GROUND") and len(on_net.get((name, pin), [])) != 1:
                            ties_bad.append(f"{name}/{pin} of a used spare is open")
                    continue
                for pin, (direction, use) in macro["pins"].items():
                    if use in ("POWER", "GROUND"):
                        continue
                    nets = on_net.get((name, pin), [])
                    for net in nets:
                        if layout["nets"][net]["use"] == "CLOCK":
                            clock_bad.append(f"{name}/{pin} is on clock net {net}")
                    if kind in TIES:
                        continue
                    if direction == "INPUT":
                        if len(nets) != 1 or nets[0] not in tie_nets:
                            ties_bad.append(f"{name}/{pin} is not tied in its group ({', '.join(nets) or 'open'})")
                    elif direction == "OUTPUT":
                        if nets:
                            open_bad.append(f"{name}/{pin} drives {nets[0]}")
                    else:
                        ties_bad.append(f"{name}/{pin} has direction {direction or 'none'}")
            flop = members["flop"]
            if flop not in used and re.search(rf"\b{re.escape(flop)}\b", layout["chains"]):
                clock_bad.append(f"{flop} is on a scan chain of the DEF")
        item("ties", not ties_bad and bool(fanouts), f"every spare input on its group's tie, tie fanout at most "
             f"{max(fanouts) if fanouts else 0} (limit {args.tie_fanout})"
             + (f"; {len(ties_bad)} findings, first {ties_bad[0]}" if ties_bad else ""))
        item("open", not open_bad, "no spare output on a net"
             + (f"; {len(open_bad)} findings, first {open_bad[0]}" if open_bad else ""))
        if used:
            left = {}
            for members in groups.values():
                for kind, name in members.items():
                    if kind not in TIES and name not in used:
                        left[kind] = left.get(kind, 0) + 1
            print(f"  used {len(used)} spares; left {', '.join(f'{kind} {count}' for kind, count in sorted(left.items()))}")
        item("chain_and_clock", not clock_bad, "no spare on a clock net or scan chain; spare flops' CLK, SI and SE tied"
             + (f"; {len(clock_bad)} findings, first {clock_bad[0]}" if clock_bad else ""))
    except InputError as error:
        print(f"error: {error}")
        print("spare_check: FAIL")
        return 1
    print("spare_check: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
