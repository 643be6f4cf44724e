#!/usr/bin/env python3
"""Functional ECO patch: the cells that the patched RTL's synthesis adds to the released routed netlist.

Synthesis restructures logic far from an RTL change, so nets are matched by function, not by structure. Both
netlists are simulated on one set of random patterns of their registers, macro outputs and input ports. A
register of the patched netlist changes when its input's values differ or depend on an added register. Its
input cone is copied down to nets whose values a routed net already shows, and that depend on no added
register. Nets whose values are constant under the patterns are never matched. The equivalence checker
proves the patched layout against the patched RTL, so a wrong match cannot pass unseen.
"""
import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L", "rd_out"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class PatchError(Exception):
    pass


# NETLIST READING
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+|\d+|\S")


def clean(name):
    name = name[1:] if name.startswith("\\") else name
    return name


class Netlist:
    def __init__(self, path):
        self.path = path
        self.cells = {}          # name -> (master, {pin: [nets]})
        self.ports = {}          # name -> direction
        self.aliases = {}
        self.read(path)
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, nets in pins.items():
                for bit, net in enumerate(nets):
                    pin_bit = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - bit}]"
                    if pin in OUTPUT_PINS:
                        if net in self.driver:
                            raise PatchError(f"{path}: {net} has two drivers")
                        self.driver[net] = (name, pin_bit)
                    else:
                        self.loads[net].append((name, pin_bit))

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            head = tokens[0]
            if head in ("input", "output", "wire", "inout"):
                self.declare(head, tokens[1:])
            elif head == "assign":
                raise PatchError(f"{path}: assign statements are not expected: {statement.strip()[:80]}")
            else:
                self.instance(tokens)

    def declare(self, kind, tokens):
        width = None
        if tokens and tokens[0] == "[":
            width = (int(tokens[1]), int(tokens[3]))
            tokens = tokens[5:]
        for token in tokens:
            if token == ",":
                continue
            name = clean(token)
            if kind in ("input", "output"):
                if width:
                    high, low = width
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = kind
                else:
                    self.ports[name] = kind

    def instance(self, tokens):
        master = tokens[0]
        name = clean(tokens[1])
        position = 3
        pins = {}
        while position < len(tokens):
            if tokens[position] != ".":
                position += 1
                continue
            pin = tokens[position + 1]
            position += 3
            nets = []
            depth = 0
            while True:
                token = tokens[position]
                position += 1
                if token == "(":
                    depth += 1
                elif token == ")":
                    if depth == 0:
                        break
                    depth -= 1
                elif token in ("{", "}", ","):
                    continue
                else:
                    nets.append(constant(token) or clean(token))
            pins[pin] = nets
        if PHYSICAL.match(master):
            return
        self.cells[name] = (master, pins)


def constant(token):
    match = re.match(r"(\d+)'([bh])([0-9a-fA-F]+)$", token)
    if not match:
        return None
    if match.group(1) != "1":
        raise PatchError(f"multi-bit constant {token} in a pin connection")
    return "1'b" + str(int(match.group(3), 16 if match.group(2) == "h" else 2))


def family(master):
    base = re.sub(r"_ASAP7_75t_[A-Z]+$", "", master)
    match = re.match(r"^(.*?)x(p?\d.*)$", base)
    return match.group(1) if match else base


# CELL FUNCTIONS FROM LIBERTY
def read_functions(paths):
    """Output pin functions of every cell, compiled as Python expressions over the input pins."""
    functions = defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]+)"', line)
                if match and cell and pin:
                    functions[cell][pin] = compile_function(match.group(1))
    return functions


def compile_function(text):
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    return compile(expression.strip(), text, "eval")


# RANDOM-PATTERN SIGNATURES
PATTERNS = 4096
MASK = (1 << PATTERNS) - 1


class Signatures:
    """Each net's values under one set of random patterns of the registers, macro outputs and input ports."""

    def __init__(self, netlist, functions, seed, new_registers=()):
        self.netlist = netlist
        self.functions = functions
        self.seed = seed
        self.values = {"1'b0": 0, "1'b1": MASK}
        # Nets that depend on a register the released netlist lacks: no released net can carry them
        self.tainted = set()
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.values[port] = self.leaf(("port", port))
        for name, (master, pins) in netlist.cells.items():
            kind = family(master)
            for pin, nets in pins.items():
                if pin not in OUTPUT_PINS:
                    continue
                for bit, net in enumerate(nets):
                    if kind == "TIEHI":
                        self.values[net] = MASK
                    elif kind == "TIELO":
                        self.values[net] = 0
                    elif SEQUENTIAL.match(master):
                        self.values[net] = self.leaf(("reg", name, pin, bit))
                        if name in new_registers:
                            self.tainted.add(net)

    def leaf(self, key):
        generator = random.Random(f"{self.seed}:{key}")
        return generator.getrandbits(PATTERNS)

    def value(self, root):
        if root in self.values:
            return self.values[root]
        stack = [(root, False)]
        on_path = set()
        while stack:
            net, expanded = stack.pop()
            if net in self.values:
                continue
            if net not in self.netlist.driver:
                raise PatchError(f"{self.netlist.path}: net {net} has no driver")
            cell, pin = self.netlist.driver[net]
            master, pins = self.netlist.cells[cell]
            inputs = [(p, nets[0]) for p, nets in pins.items() if p not in OUTPUT_PINS]
            if not expanded:
                if net in on_path:
                    raise PatchError(f"{self.netlist.path}: combinational loop through {net}")
                on_path.add(net)
                stack.append((net, True))
                stack.extend((item, False) for _, item in inputs if item not in self.values)
                continue
            on_path.discard(net)
            if master not in self.functions or pin not in self.functions[master]:
                raise PatchError(f"{self.netlist.path}: no function for {master} pin {pin}")
            values = {p: self.values[item] for p, item in inputs}
            self.values[net] = eval(self.functions[master][pin], {}, {"v": values}) & MASK
            if any(item in self.tainted for _, item in inputs):
                self.tainted.add(net)
        return self.values[root]


# PATCH
def build_patch(patched, routed, functions, prefix):
    added = [name for name, (master, _) in patched.cells.items() if SEQUENTIAL.match(master) and name not in routed.cells]
    new_values = Signatures(patched, functions, "eco", set(added))
    old_values = Signatures(routed, functions, "eco")

    # Routed nets by signature, for nets that are neither constant nor register-free
    by_signature = {}
    for net in list(routed.driver) + [p for p, d in routed.ports.items() if d == "input"]:
        value = old_values.value(net)
        if value in (0, MASK):
            continue
        by_signature.setdefault(value, net)

    registers_new = []
    registers_changed = []
    for name, (master, pins) in patched.cells.items():
        if not SEQUENTIAL.match(master):
            continue
        if name not in routed.cells:
            registers_new.append(name)
            continue
        old_pins = routed.cells[name][1]
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS or pin == "CLK" or pin == "clk":
                continue
            if pin not in old_pins:
                raise PatchError(f"{name}: pin {pin} is not in the routed netlist")
            old = [old_values.value(n) for n in old_pins[pin]]
            new = [new_values.value(n) for n in nets]
            if old != new or any(n in new_values.tainted for n in nets):
                registers_changed.append((name, pin))
    removed = [name for name, (master, _) in routed.cells.items()
               if master.startswith(("DFF", "SDF")) and name not in patched.cells]
    if removed:
        raise PatchError(f"registers removed by the patched RTL are not handled: {removed[:5]}")
    # The scan outputs are tied low in the RTL and driven by the chains in the layout
    outputs_changed = [port for port, direction in patched.ports.items() if direction == "output"
                       and not port.startswith("scan_out") and port in patched.driver and port in routed.ports
                       and new_values.value(port) != old_values.value(port)]
    if outputs_changed:
        raise PatchError(f"outputs that change outside a register are not handled: {outputs_changed[:5]}")

    # Cone copy down to nets that the routed netlist already carries
    copied = {}
    new_nets = {}
    inverted = {}
    names = iter(range(1 << 30))

    def need(net):
        value = new_values.value(net)
        if net in ("1'b0", "1'b1"):
            return ("const", net)
        if net in new_values.tainted:
            pass
        elif value in by_signature:
            return ("routed", by_signature[value])
        elif value ^ MASK in by_signature:
            source = by_signature[value ^ MASK]
            if source not in inverted:
                inverted[source] = f"{prefix}_n{next(names)}"
            return ("inverted", inverted[source], source)
        cell, pin = patched.driver[net]
        if cell not in copied:
            copy(cell)
        return ("new", new_nets[net])

    def copy(cell):
        master, pins = patched.cells[cell]
        connections = {}
        copied[cell] = connections
        for pin, nets in pins.items():
            if len(nets) != 1:
                raise PatchError(f"{cell}: bus pin {pin} in the patch")
            if pin in OUTPUT_PINS:
                new_nets[nets[0]] = f"{prefix}_n{next(names)}"
                connections[pin] = ("new", new_nets[nets[0]])
        for pin, nets in pins.items():
            # A register's clock is a leaf of the released tree, chosen where the register is placed
            if pin not in OUTPUT_PINS and not (pin == "CLK" and SEQUENTIAL.match(master)):
                connections[pin] = need(nets[0])

    for name in registers_new:
        if name not in copied:
            copy(name)
    changes = [(name, pin, need(patched.cells[name][1][pin][0])) for name, pin in registers_changed]

    # Released registers on the same clock port, in the same unit first, for the clock leaf and the chain
    peers = {}
    clock_peers = {}
    clocks = {}
    for name in registers_new:
        clock = patched.cells[name][1].get("CLK", [None])[0]
        if clock not in patched.ports:
            raise PatchError(f"new register {name} is clocked by {clock}, not by a clock port")
        clocks[name] = clock
        same_clock = [cell for cell, (master, pins) in patched.cells.items()
                      if master.startswith("DFF") and cell in routed.cells
                      and pins.get("CLK", [None])[0] == clock]
        unit = name.split(".")[0] + "."
        peers[name] = [cell for cell in same_clock if cell.startswith(unit)] or same_clock
        clock_peers[name] = same_clock

    return {
        "peers": peers,
        "clock_peers": clock_peers,
        "clocks": clocks,
        "copied": copied,
        "inverted": inverted,
        "changes": changes,
        "registers_new": registers_new,
        "registers_changed": registers_changed,
        "masters": {cell: patched.cells[cell][0] for cell in copied},
    }


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*(\[\d+\])?", name) else "\\" + name + " "


def write_netlist(source, target, edits, clocks):
    """The source netlist with the edits of the patch: added wires and cells, and reconnected register inputs."""
    with open(source) as handle:
        text = handle.read()
    cells = {}
    order = []
    wires = []
    for line in edits:
        words = re.findall(r"\{[^}]*\}|\S+", line)
        words = [word[1:-1] if word.startswith("{") else word for word in words]
        if not words or words[0].startswith("#") or words[0] == "set" or len(words) < 2:
            continue
        if words[0] == "eco_net":
            wires.append(words[1])
        elif words[0] == "eco_cell":
            cells[words[1]] = [words[2], []]
            order.append(words[1])
            if words[1] in clocks:
                cells[words[1]][1].append(("CLK", clocks[words[1]]))
        elif words[0] == "eco_pin":
            cells[words[1]][1].append((words[2], words[4]))
        elif words[0] == "eco_reconnect":
            name, pin, net = words[1], words[2], words[4]
            start = text.find(verilog_name(name) + " (")
            if start < 0:
                raise PatchError(f"{source}: no instance {name} to reconnect")
            end = text.index(");", start)
            block = text[start:end]
            changed = re.sub(r"\." + pin + r"\((\\\S+ |[^()]*)\)", "." + pin + "(" + verilog_name(net) + ")", block, count=1)
            if changed == block:
                raise PatchError(f"{source}: {name} has no pin {pin}")
            text = text[:start] + changed + text[end:]
    body = ["  // Added by flow/txd/eco_patch.py"]
    body += [f"  wire {verilog_name(wire)};" for wire in wires]
    for name in order:
        master, pins = cells[name]
        connections = ", ".join(f".{pin}({verilog_name(net)})" for pin, net in pins)
        body.append(f"  {master} {verilog_name(name)} ({connections});")
    # The wires are declared before any use, right after the top module's port list; the cells go at its end
    header = re.search(r"^module\s+\S+\s*\(.*?\);\n", text, re.S | re.M)
    if header is None:
        raise PatchError(f"{source}: no module header")
    declarations = body[:1 + len(wires)]
    instances = body[1 + len(wires):]
    position = text.rindex("endmodule")
    text = text[:position] + "\n".join(instances) + "\n" + text[position:]
    text = text[:header.end()] + "\n".join(declarations) + "\n" + text[header.end():]
    with open(target, "w") as handle:
        handle.write(text)


def tcl_name(name):
    return "{" + name + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--routed", required=True, help="netlist of the released routed layout")
    parser.add_argument("--liberty", required=True, nargs="+", help="Liberty files of every cell in both")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--out", required=True, help="Tcl list of edits")
    parser.add_argument("--limit", type=int, default=800, help="most cells that the patch may add")
    parser.add_argument("--netlist-out", help="the --routed netlist with the patch applied, as Verilog")
    arguments = parser.parse_args()
    try:
        functions = read_functions(arguments.liberty)
        patched = Netlist(arguments.patched)
        routed = Netlist(arguments.routed)
        patch = build_patch(patched, routed, functions, arguments.prefix)
    except (PatchError, OSError) as error:
        print(f"eco_patch: {error}", file=sys.stderr)
        return 1

    prefix = arguments.prefix
    lines = ["# Generated by flow/txd/eco_patch.py from the patched synthesis and the released routed netlist", ""]
    new_nets = set()
    constants = {}
    cell_lines = []
    count = 0

    def target(connection):
        nonlocal count
        kind = connection[0]
        if kind == "new":
            new_nets.add(connection[1])
            return f"new {tcl_name(connection[1])}"
        if kind == "inverted":
            new_nets.add(connection[1])
            return f"new {tcl_name(connection[1])}"
        if kind == "const":
            if connection[1] not in constants:
                net = f"{prefix}_tie{len(constants)}"
                tie = f"{prefix}_tie{len(constants)}_cell"
                new_nets.add(net)
                master, pin = ("TIEHIx1_ASAP7_75t_L", "H") if connection[1] == "1'b1" else ("TIELOx1_ASAP7_75t_L", "L")
                cell_lines.append(f"eco_cell {tcl_name(tie)} {master} {{}}")
                cell_lines.append(f"eco_pin {tcl_name(tie)} {pin} new {tcl_name(net)}")
                constants[connection[1]] = net
                count += 1
            return f"new {tcl_name(constants[connection[1]])}"
        return f"routed {tcl_name(connection[1])}"

    for cell, connections in patch["copied"].items():
        count += 1
        name = cell if cell in patch["registers_new"] else f"{prefix}_c{count}"
        cell_lines.append(f"eco_cell {tcl_name(name)} {patch['masters'][cell]} {tcl_name(cell)}")
        for pin, connection in sorted(connections.items()):
            cell_lines.append(f"eco_pin {tcl_name(name)} {pin} {target(connection)}")
    for source, net in patch["inverted"].items():
        count += 1
        name = f"{prefix}_c{count}"
        new_nets.add(net)
        cell_lines.append(f"eco_cell {tcl_name(name)} INVx1_ASAP7_75t_L {{}}")
        cell_lines.append(f"eco_pin {tcl_name(name)} A routed {tcl_name(source)}")
        cell_lines.append(f"eco_pin {tcl_name(name)} Y new {tcl_name(net)}")
    change_lines = [f"eco_reconnect {tcl_name(name)} {pin} {target(connection)}"
                    for name, pin, connection in patch["changes"]]
    lines += [f"eco_net {tcl_name(net)}" for net in sorted(new_nets)]
    lines += cell_lines + change_lines
    lines.append("set eco_register_peers {")
    for name, candidates in patch["peers"].items():
        lines.append(f"  {tcl_name(name)} {{" + " ".join(tcl_name(cell) for cell in candidates) + "}")
    lines.append("}")
    lines.append("set eco_clock_peers {")
    for name, candidates in patch["clock_peers"].items():
        lines.append(f"  {tcl_name(name)} {{" + " ".join(tcl_name(cell) for cell in candidates) + "}")
    lines.append("}")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if arguments.netlist_out:
        try:
            write_netlist(arguments.routed, arguments.netlist_out, lines, patch["clocks"])
        except (PatchError, OSError) as error:
            print(f"eco_patch: {error}", file=sys.stderr)
            return 1

    print(f"new registers {len(patch['registers_new'])}")
    for name in patch["registers_new"]:
        print(f"  new {name}")
    print(f"changed register inputs {len(patch['registers_changed'])}")
    for name, pin in patch["registers_changed"]:
        print(f"  changed {name} {pin}")
    by_master = defaultdict(int)
    for cell in patch["copied"]:
        by_master[family(patch["masters"][cell])] += 1
    by_master["INV"] += len(patch["inverted"])
    by_master["TIE"] += len(constants)
    print(f"cells added {count}: " + " ".join(f"{kind} {number}" for kind, number in sorted(by_master.items())))
    if count > arguments.limit:
        print(f"eco_patch: {count} cells exceed the limit of {arguments.limit}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
