#!/usr/bin/env python3
import argparse
import collections
import math
import re
import sys

OUTPUTS = {"Y", "QN", "GCLK", "CON", "SN", "H", "L"}
BUFFERS = ("BUF", "INV", "HB")
COUNTERS = 5
BUFFER_LOADS = 24
CLUSTER_UM = 20.0
DIRECT_LOADS = 3
TIE_LOADS = 12
BITS = 32


def read_netlist(path):
    text = open(path).read()
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^\s\)]+)\s*\)", body):
            pins[pin.group(1)] = pin.group(2).strip().lstrip("\\")
        instances[name.lstrip("\\")] = (cell, pins)
    return instances


def read_places(path):
    text = open(path).read()
    start = text.index("\nCOMPONENTS")
    end = text.index("\nEND COMPONENTS")
    places = {}
    pattern = re.compile(r"-\s+(\S+)\s+\S+[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)[^;]*;")
    for match in pattern.finditer(text, start, end):
        places[match.group(1).replace("\\", "")] = (int(match.group(2)) / 1000.0, int(match.group(3)) / 1000.0)
    return places


class Design:
    def __init__(self, instances, places):
        self.instances = instances
        self.places = places
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (cell, pins) in instances.items():
            for pin, net in pins.items():
                if pin in OUTPUTS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def cell(self, name):
        return self.instances[name][0]

    def net(self, name, pin):
        return self.instances[name][1][pin]

    def output(self, name):
        return [net for pin, net in self.instances[name][1].items() if pin in OUTPUTS][0]

    def distance(self, first, second):
        (x1, y1), (x2, y2) = self.places[first], self.places[second]
        return abs(x1 - x2) + abs(y1 - y2)


def is_buffer(cell):
    return cell.startswith(BUFFERS)


def is_register(cell):
    return cell.startswith(("SDF", "DFF", "ICG", "fakeram"))


def main():
    parser = argparse.ArgumentParser(description="netlist change of the counter clear, wired from the spare cells")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--edits", required=True, help="instance, pin and net of every new connection")
    parser.add_argument("--table", required=True, help="the spares used, for review and for the spare check")
    parser.add_argument("--complement", help="the held registers that keep the complement, one a line")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    design = Design(read_netlist(args.netlist), read_places(args.def_file))
    inst = design.instances
    edits = []
    used = []

    def connect(name, pin, net):
        edits.append((name, pin, net))

    counter = {(k, b): "u_ring.g_counter[%d].value[%d]$_SDFF_PP0_" % (k, b) for k in range(COUNTERS) for b in range(BITS)}
    held = {(k, b): "u_ring.held[%d][%d]$_SDFF_PP0_" % (k, b) for k in range(COUNTERS) for b in range(BITS)}
    gates = ["u_ring.g_counter[%d].u_count_gate.u_cell" % k for k in range(COUNTERS)]
    for name in list(counter.values()) + list(held.values()) + gates:
        if name not in inst:
            sys.exit("clear change: %s is not in the netlist" % name)

    # RESET TREE
    # Every net below the synchronized core reset, through buffers and inverters, with its polarity
    root = design.output("u_core_reset._08_")
    polarity = {root: 1}
    order = [root]
    for net in order:
        for name, pin in design.loads[net]:
            if is_buffer(design.cell(name)):
                out = design.output(name)
                if out not in polarity:
                    polarity[out] = polarity[net] * (-1 if design.cell(name).startswith("INV") else 1)
                    order.append(out)

    # The counters' own logic: back from their D and enable pins to the counters, the reset tree and the events
    state = {design.net(f, "QN") for f in counter.values()}
    forward = set(state)
    todo = list(state)
    while todo:
        net = todo.pop()
        for name, pin in design.loads[net]:
            if is_register(design.cell(name)):
                continue
            out = design.output(name)
            if out not in forward:
                forward.add(out)
                todo.append(out)

    def cone(starts):
        found = set()
        todo = list(starts)
        while todo:
            net = todo.pop()
            if net in polarity or net in state or net not in forward or net not in design.driver:
                continue
            name, pin = design.driver[net]
            if is_register(design.cell(name)) or name in found:
                continue
            found.add(name)
            todo.extend(n for p, n in inst[name][1].items() if p not in OUTPUTS)
        return found

    counter_logic = cone([design.net(f, "D") for f in counter.values()])

    # HELD COPY
    # Each held bit takes its counter without reset: the true value where a net carries it, else the counter's
    # QN, in which case the held register keeps the complement and its copy in the ring domain reads QN directly
    flipped = []
    held_ties = []
    for (k, b), name in sorted(held.items()):
        gate, _ = design.driver[design.net(name, "D")]
        gate_resets = [(p, n) for p, n in inst[gate][1].items() if p not in OUTPUTS and n in polarity]
        if gate not in counter_logic and len(gate_resets) == 1 and design.loads[design.output(gate)] == [(name, "D")]:
            # A gate of the held bit's own: its reset pin is tied off, and the bit keeps its gate
            held_ties.append((gate, gate_resets[0][0], polarity[gate_resets[0][1]]))
            continue
        value = design.net(counter[(k, b)], "QN")
        true_nets = [design.output(n) for n, p in design.loads[value] if design.cell(n).startswith("INV")]
        source = [n for p, n in inst[gate][1].items() if p not in OUTPUTS and n in true_nets]
        if source:
            connect(name, "D", source[0])
        else:
            connect(name, "D", value)
            flipped.append((k, b))
            held_qn = design.net(name, "QN")
            inverters = [n for n, p in design.loads[held_qn] if design.cell(n).startswith("INV")]
            if len(inverters) != 1:
                sys.exit("clear change: %s has %d inverters on QN" % (name, len(inverters)))
            copy_loads = design.loads[design.output(inverters[0])]
            copy_name = "u_ring.copy[%d][%d]$_DFF_P_" % (k, b)
            if copy_loads != [(copy_name, "D")]:
                sys.exit("clear change: the inverter after %s drives %s" % (name, copy_loads))
            connect(copy_name, "D", held_qn)

    # SPARE GROUPS NEAR THE COUNTERS
    groups = collections.defaultdict(dict)
    for name in inst:
        match = re.match(r"spare_g(\d+)_(\w+)$", name)
        if match:
            groups[int(match.group(1))][match.group(2)] = name
    taken = set()

    def spare(kind, near):
        best = None
        for group, cells in groups.items():
            for role, name in cells.items():
                if name in taken or not role.startswith(kind):
                    continue
                distance = sum(design.distance(name, n) for n in near) / len(near)
                if best is None or distance < best[0]:
                    best = (distance, name, group)
        if best is None:
            sys.exit("clear change: no %s spare left" % kind)
        taken.add(best[1])
        return best[1], best[2]

    def record(name, function, near):
        reach = max(design.distance(name, n) for n in near) if near else 0.0
        used.append((name, design.cell(name), function, reach))

    # A tie keeps at most TIE_LOADS loads, the plan's fanout: its own group's spares that stay unused and the
    # reset pins that the change ties off
    tie_use = collections.Counter()
    for group, cells in groups.items():
        for kind in ("tie_hi", "tie_lo"):
            if kind in cells:
                tie_use[cells[kind]] = len(design.loads[design.output(cells[kind])])

    def tie_for(kind, near):
        best = None
        for group, cells in groups.items():
            tie = cells.get(kind)
            freed = sum(1 for n, p, net in edits if inst[n][1].get(p) == design.output(tie)) if tie else 0
            if tie is None or tie_use[tie] - freed >= TIE_LOADS:
                continue
            distance = design.distance(tie, near)
            if best is None or distance < best[0]:
                best = (distance, tie)
        if best is None:
            sys.exit("clear change: no %s left" % kind)
        tie_use[best[1]] += 1
        return design.output(best[1])


    # CLEAR REGISTER
    # It takes capture | rst from the net that enabled the held copy's clock gate, joins the nearest clk leaf,
    # and is stitched into the chain of the nearest core scan flop ahead of that flop
    held_gate = "u_ring.u_held_gate.u_cell"
    capture_or_reset = design.net(held_gate, "ENA")
    capture_driver, _ = design.driver[capture_or_reset]
    flop, flop_group = spare("flop", [capture_driver, held_gate])
    leaves = [(design.distance(flop, n), n) for n, (c, p) in inst.items()
              if c.startswith("SDF") and not n.startswith("spare_") and re.match(r"clknet_leaf_\d+_clk$", p.get("CLK", ""))]
    _, successor = min(leaves)
    clock_net = design.net(successor, "CLK")
    connect(flop, "CLK", clock_net)
    connect(flop, "D", capture_or_reset)
    connect(flop, "SE", design.net(successor, "SE"))
    connect(flop, "SI", design.net(successor, "SI"))
    clear_q = "u_ring.clear_q"
    connect(flop, "QN", clear_q)
    connect(successor, "SI", clear_q)

    # ACKNOWLEDGE INTO THE RING
    # A second spare flop on the nearest clk leaf takes the acknowledge's QN, so that its own QN is the
    # acknowledge one edge later, and the ring's synchronizer takes that. It holds the complement of the RTL's
    # register, and joins the chain ahead of the nearest core scan flop as the clear register does.
    acknowledge = "u_ring.acknowledge$_SDFFE_PP0P_"
    acknowledge_qn = design.net(acknowledge, "QN")
    sync_input = [(n, p) for n, p in design.loads[acknowledge_qn] if design.cell(n).startswith("INV")]
    if len(sync_input) != 1:
        sys.exit("clear change: the acknowledge's QN drives %d inverters" % len(sync_input))
    acknowledge_true = design.output(sync_input[0][0])
    sync_stage = "u_ring.u_acknowledge_sync.stage1$_SDFF_PP0_"
    sync_gate, _ = design.driver[design.net(sync_stage, "D")]
    sync_pins = [(sync_gate, p) for p, n in inst[sync_gate][1].items() if n == acknowledge_true and p not in OUTPUTS]
    if len(sync_pins) != 1:
        sys.exit("clear change: the synchronizer's gate takes the acknowledge on %d pins" % len(sync_pins))
    held_flop, _ = spare("flop", [acknowledge, sync_gate])
    held_successor = min((design.distance(held_flop, n), n) for n, (c, p) in inst.items()
                         if c.startswith("SDF") and not n.startswith("spare_") and n != successor
                         and re.match(r"clknet_leaf_\d+_clk$", p.get("CLK", "")))[1]
    connect(held_flop, "CLK", design.net(held_successor, "CLK"))
    connect(held_flop, "D", acknowledge_qn)
    connect(held_flop, "SE", design.net(held_successor, "SE"))
    connect(held_flop, "SI", design.net(held_successor, "SI"))
    acknowledge_held = "u_ring.acknowledge_held"
    connect(held_flop, "QN", acknowledge_held)
    connect(held_successor, "SI", acknowledge_held)
    connect(sync_pins[0][0], sync_pins[0][1], acknowledge_held)
    complements = [held_flop]

    inverter, _ = spare("inv", [flop])
    connect(inverter, "A", clear_q)
    clear_pre = "u_ring.clear_pre"
    connect(inverter, "Y", clear_pre)

    # The loads of the clear and of its complement, driven at the end by spare BUFx4 cells near them
    clear = "u_ring.clear"
    clear_n = "u_ring.clear_n"
    wanted = {clear: [], clear_n: []}

    # RESET PINS OF THE COUNTERS
    # A branch of the reset tree that serves nothing but the counters and the held copy's old gating moves to the
    # clear whole, at its driver's input; elsewhere each pin moves
    counter_pins = collections.defaultdict(list)
    other_pins = collections.defaultdict(list)
    children = collections.defaultdict(list)
    for net in order:
        for name, pin in design.loads[net]:
            if is_buffer(design.cell(name)) and design.output(name) in polarity:
                children[net].append(name)
            elif name in counter_logic:
                counter_pins[net].append((name, pin))
            else:
                gate_out = design.output(name) if not is_register(design.cell(name)) else None
                feeds_held_only = gate_out is not None and all(n.startswith("u_ring.held[") and p == "D"
                                                                for n, p in design.loads[gate_out])
                if not feeds_held_only:
                    other_pins[net].append((name, pin))

    # The reset pins of each enable's own gates, a few levels back from the clock gate
    enable_pins = {}
    for k, gate in enumerate(gates):
        pins = []
        level = [design.net(gate, "ENA")]
        for depth in range(5):
            following = []
            for net in level:
                if net in polarity or net not in design.driver:
                    continue
                name, _ = design.driver[net]
                if is_register(design.cell(name)):
                    continue
                for pin, source in inst[name][1].items():
                    if pin in OUTPUTS:
                        continue
                    if source in polarity:
                        pins.append((name, pin))
                    else:
                        following.append(source)
            level = following
        enable_pins[k] = sorted(set(pins))
    enable_set = {pin for pins in enable_pins.values() for pin in pins}

    for net in order:
        other_pins[net] = [pin for pin in other_pins[net] if pin not in enable_set]

    keep = {}

    def must_stay(net):
        if net not in keep:
            keep[net] = bool(other_pins[net]) or any(must_stay(design.output(c)) for c in children[net])
        return keep[net]

    moved_whole = []
    rerooted = set()

    def signal(sign):
        return clear if sign > 0 else clear_n

    def below(net):
        found = {net}
        for child in children[net]:
            found |= below(design.output(child))
        return found

    def donor(net, near):
        # The nearest reset net of the same polarity that stays on the reset
        barred = below(net)
        best = None
        for candidate in order:
            if candidate in barred or candidate in rerooted or polarity[candidate] != polarity[net]:
                continue
            if any(candidate in below(r) for r in rerooted):
                continue
            driver = design.driver[candidate][0]
            if driver not in design.places:
                continue
            distance = design.distance(driver, near)
            if best is None or distance < best[0]:
                best = (distance, candidate)
        return best[1]

    # First the branches that move whole, then the connections, so that no load moves onto a branch that
    # moves later
    def plan(net):
        if net != root and not must_stay(net) and (counter_pins[net] or children[net]):
            rerooted.add(net)
            return
        for child in children[net]:
            plan(design.output(child))

    plan(root)

    def reroot(net):
        name, pin = design.driver[net]
        wanted[signal(polarity[design.net(name, "A")])].append((name, "A"))
        moved_whole.append(net)

    def visit(net):
        if net in rerooted:
            reroot(net)
            return 0
        count = 0
        for name, pin in counter_pins[net]:
            wanted[signal(polarity[net])].append((name, pin))
            count += 1
        for child in children[net]:
            count += visit(design.output(child))
        return count

    moved_pins = visit(root)

    # COUNTER ENABLES AND BIT 0
    # The reset pins of each enable's own gates are tied off from the nearest spare group's tie, so that the
    # clock gate's enable net carries the event alone, on its own fast path from the event logic. The clear
    # opens the five clock gates at their test enable instead: one spare AO22 forms scan_en | clear (its other
    # pair on its group's TIEHI) for the five. Bit 0 takes the event while the clear is high, from a spare AO22
    # beside the counter that forms clear & event | the bit's old data, the event taken from the enable net.
    ties = {}
    test_enable = design.net(gates[0], "SE")
    for gate in gates:
        source = design.net(gate, "SE")
        while source not in ("scan_en",) and source in design.driver and is_buffer(design.cell(design.driver[source][0])):
            if design.cell(design.driver[source][0]).startswith("INV"):
                sys.exit("clear change: the test enable of %s passes an inverter" % gate)
            source = design.net(design.driver[source][0], "A")
        if source != "scan_en":
            sys.exit("clear change: the test enable of %s does not come from scan_en" % gate)
    # Bit 0's AO22 sits on the event's path, so the counters take the nearest spares first, those with the
    # least setup in release 1.3 first (2, 0, 1, then 3 and 4); the test enable's AO22 has a full cycle
    bit0_mux = {}
    for k in (2, 0, 1, 3, 4):
        bit0_mux[k], _ = spare("mux", [counter[(k, 0)], gates[k]])
    opener, _ = spare("mux", gates)
    connect(opener, "A1", test_enable)
    wanted[clear].append((opener, "B1"))
    gate_open = "u_ring.clear_test_enable"
    connect(opener, "Y", gate_open)
    record(opener, "scan_en or clear, the counters' clock gates' test enable", gates)
    for k, gate in enumerate(gates):
        for name, pin in enable_pins[k]:
            sign = polarity[design.net(name, pin)]
            ties[(name, pin)] = sign
        connect(gate, "SE", gate_open)
        event = design.net(gate, "ENA")
        bit0 = counter[(k, 0)]
        old_d = design.net(bit0, "D")
        mux = bit0_mux[k]
        connect(mux, "A1", event)
        wanted[clear].append((mux, "A2"))
        connect(mux, "B1", old_d)
        bit0_d = "u_ring.clear_bit0_%d" % k
        connect(mux, "Y", bit0_d)
        connect(bit0, "D", bit0_d)
        record(mux, "counter %d bit 0: event and clear, or the count" % k, [bit0])

    wanted[clear].append((held_gate, "ENA"))

    # DRIVERS OF THE CLEAR
    # A root BUFx4 for each polarity, beside the register, feeds the clusters of its loads: the farthest load
    # first with the loads within CLUSTER_UM of it, at most BUFFER_LOADS. A cluster of more than DIRECT_LOADS
    # pins gets the spare BUFx4 nearest to it; a smaller one hangs on the root.
    buffers = {}
    roots = {}
    for net, source in ((clear, clear_pre), (clear_n, clear_q)):
        root_buffer, _ = spare("buf", [flop])
        root_net = "%s_root" % net
        connect(root_buffer, "A", source)
        connect(root_buffer, "Y", root_net)
        roots[root_buffer] = (net, [])
        left = [(name, pin) for name, pin in wanted[net]]
        index = 0
        while left:
            place = lambda item: item[0] if item[0] in design.places else flop
            seed = max(left, key=lambda item: design.distance(place(item), flop))
            share = sorted(left, key=lambda item: design.distance(place(item), place(seed)))
            share = [item for item in share if design.distance(place(item), place(seed)) <= CLUSTER_UM][:BUFFER_LOADS]
            left = [item for item in left if item not in share]
            if len(share) <= DIRECT_LOADS:
                for name, pin in share:
                    connect(name, pin, root_net)
                roots[root_buffer][1].extend(share)
                continue
            buffer, _ = spare("buf", [place(item) for item in share])
            out = "%s_%d" % (net, index)
            connect(buffer, "A", root_net)
            connect(buffer, "Y", out)
            for name, pin in share:
                connect(name, pin, out)
            buffers[buffer] = (net, share)
            roots[root_buffer][1].append((buffer, "A"))
            index += 1
    buffers.update(roots)

    # TIES
    # Taken last, once every used spare has left its tie
    for gate, pin, sign in held_ties:
        connect(gate, pin, tie_for("tie_lo" if sign > 0 else "tie_hi", gate))
    for (name, pin), sign in sorted(ties.items()):
        connect(name, pin, tie_for("tie_lo" if sign > 0 else "tie_hi", name))

    # Every reset pin of the counters' logic now hangs on the clear, and no other pin does
    moved = {(name, pin): net for name, pin, net in edits}
    clear_nets = {"%s_%d" % (net, index) for net in (clear, clear_n) for index in range(64)} | {clear + "_root", clear_n + "_root"}
    clear_side = set()
    todo = list(clear_nets)
    while todo:
        net = todo.pop()
        for name, pin in [(n, p) for (n, p), m in moved.items() if m == net] + design.loads.get(net, []):
            if moved.get((name, pin), net) != net or not is_buffer(design.cell(name)) or name.startswith("spare_"):
                continue
            out = design.output(name)
            if out in polarity and out not in clear_side:
                clear_side.add(out)
                todo.append(out)
    for net in order:
        for name, pin in design.loads[net]:
            now = moved.get((name, pin), net)
            on_clear = now in clear_nets or now in clear_side
            if name in counter_logic and not on_clear:
                sys.exit("clear change: %s/%s of the counters stays on the reset" % (name, pin))
            if (name, pin) in other_pins[net] and on_clear:
                sys.exit("clear change: %s/%s outside the counters moves to the clear" % (name, pin))

    record(flop, "clear register, capture | rst one clk edge later", [inverter, successor] + [b for b, (n, l) in buffers.items() if n == clear_n])
    record(held_flop, "acknowledge one clk edge later, into the ring's synchronizer", [sync_gate, held_successor])
    record(inverter, "clear from the register's QN", [b for b, (n, l) in buffers.items() if n == clear])
    for buffer, (net, loads) in buffers.items():
        record(buffer, "%s to %d pins" % (net.split(".")[-1], len(loads)), [n if n in design.places else flop for n, p in loads])

    pins_set = [(name, pin) for name, pin, net in edits]
    if len(pins_set) != len(set(pins_set)):
        sys.exit("clear change: a pin is connected twice")
    with open(args.edits, "w") as out:
        out.write("# written by flow/txd/clear_change.py from %s\n" % args.label)
        out.write("instance\tpin\tfrom\tto\n")
        for name, pin, net in edits:
            out.write("%s\t%s\t%s\t%s\n" % (name, pin, inst[name][1].get(pin, "-"), net))
    with open(args.table, "w") as out:
        out.write("# written by flow/txd/clear_change.py from %s\n" % args.label)
        out.write("spare\tcell\tfunction\ttakes\tgives\tloads\treach_um\n")
        for name, cell, function, reach in used:
            takes = ",".join("%s=%s" % (pin, net) for n, pin, net in edits if n == name and pin not in OUTPUTS)
            gives = [net for n, pin, net in edits if n == name and pin in OUTPUTS]
            loads = sum(1 for n, pin, net in edits if net in gives and n != name and pin not in OUTPUTS)
            loads += sum(1 for n, pin in design.loads.get(gives[0], []) if (n, pin) not in {(a, b) for a, b, c in edits}) if gives else 0
            out.write("%s\t%s\t%s\t%s\t%s\t%d\t%.2f\n" % (name, cell, function, takes, ",".join(gives), loads, reach))
    if args.complement:
        with open(args.complement, "w") as out:
            for k, b in flipped:
                out.write(held[(k, b)] + "\n")
            for name in complements:
                out.write(name + "\n")
    print("clear change: %d spares, %d connections, %d held bits flipped, %d held gates tied, %d reset branches moved whole, %d reset pins moved, %d enable pins tied"
          % (len(used), len(edits), len(flipped), len(held_ties), len(moved_whole), moved_pins, len(ties)))
    print("clear change: clear drives %d pins, clear_n %d, through %d BUFx4" % (len(wanted[clear]), len(wanted[clear_n]), len(buffers)))
    for net in moved_whole:
        print("clear change: branch %s moved whole" % net)


if __name__ == "__main__":
    main()
