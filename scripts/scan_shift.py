#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import os
import re
import shlex
import subprocess
import sys
from random import Random


class ScanError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise ScanError(f"cannot read {path}: {error.strerror or error}")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return re.sub(r"\(\*(?!\)).*?\*\)", " ", text, flags=re.S)


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|`\w+|\S")
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


def name_of(token):
    # An escaped name that is also a plain identifier is the same name
    if token.startswith("\\") and SIMPLE_NAME.match(token[1:]):
        return token[1:]
    return token


def is_name(token):
    return token.startswith("\\") or SIMPLE_NAME.match(token) is not None


def constant_bits(token):
    match = re.match(r"(\d*)'[sS]?([bBoOdDhH])(.+)", token)
    size = int(match.group(1)) if match.group(1) else 32
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
    digits = match.group(3).replace("_", "").lower()
    if re.search(r"[xz?]", digits):
        raise ScanError(f"constant {token} holds unknown bits")
    value = int(digits, base)
    return ["1'b1" if value >> position & 1 else "1'b0" for position in range(size - 1, -1, -1)]


# CELL MODELS
PRIMITIVE = re.compile(r"\b(and|nand|or|nor|xor|xnor|buf|not)\s*(?:\w+\s*)?\(([^;()]*)\)\s*;")


class Model:
    def __init__(self, name, text, source):
        self.name = name
        self.text = text
        self.source = source
        self.directions = {}
        for direction, names in re.findall(r"\b(input|output|inout)\b([^;]*);", text):
            names = re.sub(r"\[[^\]]*\]", " ", names)
            names = re.sub(r"\b(wire|reg|logic|signed)\b", " ", names)
            for port in re.findall(r"[A-Za-z_]\w*", names):
                self.directions[port] = direction
        function = re.sub(r"\bspecify\b.*?\bendspecify\b", " ", text, flags=re.S)
        gates = re.findall(r"^\s*(\w+)\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*;", function, re.M)
        inputs = [port for port, direction in self.directions.items() if direction == "input"]
        outputs = [port for port, direction in self.directions.items() if direction == "output"]
        ports = set(self.directions)
        self.kind = "other"
        if len(inputs) == 1 and len(outputs) == 1 and len(gates) == 1 and \
                gates[0][0] in ("buf", "not") and gates[0][1:] == (outputs[0], inputs[0]):
            self.kind = "buffer" if gates[0][0] == "buf" else "inverter"
            self.input = inputs[0]
            self.output = outputs[0]
        elif {"SI", "SE", "CLK"} <= ports and outputs:
            self.kind = "scan_flop"
            self.output = outputs[0]
            self.inverting = outputs[0].endswith("N")
        elif {"GCLK", "CLK", "ENA"} <= ports:
            self.kind = "clock_gate"
        elif "CLK" in ports and re.search(r"\b(altos_dff|altos_latch)\w*\s*\(", function):
            self.kind = "register"
        self.network = {}
        for operator, arguments in PRIMITIVE.findall(function):
            names = [name.strip() for name in arguments.split(",")]
            if operator in ("buf", "not"):
                for output in names[:-1]:
                    self.network[output] = (operator, names[-1:])
            else:
                self.network[names[0]] = (operator, names[1:])


def split_blocks(text):
    blocks = []
    for match in re.finditer(r"\b(module|primitive)\s+(\\\S+|\w+)(.*?)\b(endmodule|endprimitive)\b", text, re.S):
        blocks.append((match.group(1), match.group(2), match.group(0)))
    return blocks


def read_models(cell_dir, model_files):
    models = {}
    primitives = {}
    paths = sorted(glob.glob(os.path.join(cell_dir, "*.v")))
    if not paths:
        raise ScanError(f"no cell models in {cell_dir}")
    for path in paths + list(model_files):
        for kind, name, text in split_blocks(strip_comments(read_text(path))):
            if kind == "primitive":
                primitives.setdefault(name, text)
            elif name not in models:
                models[name] = Model(name, text, path)
    return models, primitives


VT_SUFFIX = re.compile(r"^(.*_ASAP7_75t_)(SL|L|R|SRAM)$")


def model_for(master, models):
    if master in models:
        return models[master]
    match = VT_SUFFIX.match(master)
    if match and match.group(1) + "R" in models:
        base = models[match.group(1) + "R"]
        # Every Vt flavour behaves as the RVT cell, so the RVT model is copied under the flavour's name
        text = re.sub(r"\bmodule\s+" + re.escape(base.name) + r"\b", "module " + master, base.text, count=1)
        model = Model(master, text, base.source)
        models[master] = model
        return model
    raise ScanError(f"no simulation model for cell {master}")


# NETLIST
class Netlist:
    def __init__(self):
        self.parent = {}
        self.instances = []          # (path, master, {pin: net})
        self.ports = []              # (name, direction, bits)

    def find(self, net):
        root = net
        while self.parent.setdefault(root, root) != root:
            root = self.parent[root]
        while self.parent[net] != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first == second:
            return
        # Constants stay the root of their group, so that a tied net is seen as tied
        if second.startswith("1'b"):
            first, second = second, first
        if first.startswith("1'b") and second.startswith("1'b"):
            raise ScanError("a net is tied to both 0 and 1")
        self.parent[second] = first


class ModuleText:
    def __init__(self, name, statements, header):
        self.name = name
        self.statements = statements
        self.header = header


def parse_modules(path):
    text = strip_comments(read_text(path))
    modules = {}
    for kind, name, block in split_blocks(text):
        if kind != "module":
            continue
        body = block[block.index(name) + len(name):block.rindex("endmodule")]
        statements = [TOKEN.findall(statement) for statement in body.split(";")]
        modules[name_of(name)] = ModuleText(name_of(name), statements[1:], statements[0])
    if not modules:
        raise ScanError(f"{path} holds no module")
    return modules


def parse_range(tokens, position):
    if position < len(tokens) and tokens[position] == "[":
        end = tokens.index("]", position)
        words = tokens[position + 1:end]
        if len(words) != 3 or words[1] != ":":
            raise ScanError(f"unparsed range {' '.join(words)}")
        return (int(words[0]), int(words[2])), end + 1
    return None, position


def range_bits(name, width):
    if width is None:
        return [name]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Elaborator:
    def __init__(self, modules, netlist):
        self.modules = modules
        self.netlist = netlist
        self.masters = set()

    def expression(self, tokens, position, widths, prefix):
        token = tokens[position]
        if token == "{":
            bits = []
            position += 1
            if position + 1 < len(tokens) and tokens[position].isdigit() and tokens[position + 1] == "{":
                count = int(tokens[position])
                inner, position = self.expression(tokens, position + 1, widths, prefix)
                if tokens[position] != "}":
                    raise ScanError("unparsed replication")
                return inner * count, position + 1
            while True:
                part, position = self.expression(tokens, position, widths, prefix)
                bits.extend(part)
                if tokens[position] == ",":
                    position += 1
                elif tokens[position] == "}":
                    return bits, position + 1
                else:
                    raise ScanError(f"unparsed concatenation at '{tokens[position]}'")
        if "'" in token:
            return constant_bits(token), position + 1
        if not is_name(token):
            raise ScanError(f"unparsed expression at '{token}'")
        name = name_of(token)
        position += 1
        if position < len(tokens) and tokens[position] == "[":
            end = tokens.index("]", position)
            words = tokens[position + 1:end]
            if len(words) == 1:
                bits = [f"{name}[{int(words[0])}]"]
            elif len(words) == 3 and words[1] == ":":
                bits = range_bits(name, (int(words[0]), int(words[2])))
            else:
                raise ScanError(f"unparsed select {name}[{' '.join(words)}]")
            return [prefix + bit for bit in bits], end + 1
        return [prefix + bit for bit in range_bits(name, widths.get(name))], position

    def elaborate(self, name, prefix, bindings, top):
        module = self.modules[name]
        widths = {}
        directions = {}
        order = [name_of(token) for token in module.header if is_name(token)]

        # DECLARATIONS
        for tokens in module.statements:
            if tokens and tokens[0] in ("input", "output", "inout", "wire", "tri", "logic", "reg"):
                position = 1
                while position < len(tokens) and tokens[position] in ("wire", "logic", "reg", "signed"):
                    position += 1
                width, position = parse_range(tokens, position)
                for token in tokens[position:]:
                    if is_name(token):
                        widths[name_of(token)] = width
                        if tokens[0] in ("input", "output", "inout"):
                            directions[name_of(token)] = tokens[0]
        if top:
            for port in order:
                if port not in directions:
                    raise ScanError(f"port {port} of {name} has no direction")
                self.netlist.ports.append((port, directions[port], range_bits(port, widths.get(port))))
        else:
            for port, bits in bindings.items():
                local = range_bits(port, widths.get(port))
                if len(local) != len(bits):
                    raise ScanError(f"{prefix}{port}: {len(bits)} bits for a port of {len(local)}")
                for inner, outer in zip(local, bits):
                    self.netlist.join(prefix + inner, outer)

        # ASSIGNMENTS AND INSTANCES
        for tokens in module.statements:
            if not tokens or tokens[0] in ("input", "output", "inout", "wire", "tri", "logic", "reg",
                                           "supply0", "supply1"):
                continue
            if tokens[0] == "assign":
                equals = tokens.index("=")
                left, _ = self.expression(tokens, 1, widths, prefix)
                right, _ = self.expression(tokens, equals + 1, widths, prefix)
                if len(left) != len(right):
                    raise ScanError(f"assign of {len(right)} bits to {len(left)} in {name}")
                for target, source in zip(left, right):
                    self.netlist.join(target, source)
                continue
            position = 1
            if tokens[1] == "#":
                depth = 0
                for position in range(2, len(tokens)):
                    if tokens[position] == "(":
                        depth += 1
                    elif tokens[position] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                position += 1
            if not (is_name(tokens[0]) and position + 1 < len(tokens) and is_name(tokens[position])
                    and tokens[position + 1] == "("):
                raise ScanError(f"unparsed statement in {name}: '{' '.join(tokens[:6])}'")
            master = name_of(tokens[0])
            instance = prefix + name_of(tokens[position])
            connections = {}
            position += 2
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != ".":
                    raise ScanError(f"{instance}: only named connections are read")
                pin = name_of(tokens[position + 1])
                if tokens[position + 2] != "(":
                    raise ScanError(f"{instance}: unparsed connection of {pin}")
                position += 3
                if tokens[position] == ")":
                    connections[pin] = []
                    position += 1
                    continue
                bits, position = self.expression(tokens, position, widths, prefix)
                if tokens[position] != ")":
                    raise ScanError(f"{instance}: unparsed connection of {pin}")
                connections[pin] = bits
                position += 1
            if master in self.modules:
                self.elaborate(master, instance + "/", connections, False)
            else:
                self.masters.add(master)
                self.netlist.instances.append((instance, master, connections))


# CHAIN TRACING
def build_drivers(netlist, models):
    drivers = {}
    for index, (instance, master, connections) in enumerate(netlist.instances):
        model = model_for(master, models)
        for pin, bits in connections.items():
            if pin not in model.directions:
                raise ScanError(f"{instance}: cell {master} has no pin {pin}")
            if model.directions[pin] == "output":
                for bit in bits:
                    root = netlist.find(bit)
                    if root in drivers:
                        raise ScanError(f"net of {bit} has two drivers")
                    drivers[root] = (index, pin)
    for port, direction, bits in netlist.ports:
        if direction == "input":
            for bit in bits:
                drivers[netlist.find(bit)] = ("port", bit)
    return drivers


def single_net(netlist, instance, connections, pin):
    bits = connections.get(pin)
    if not bits or len(bits) != 1:
        raise ScanError(f"{instance} pin {pin} is not connected")
    return netlist.find(bits[0])


def trace_clock(netlist, models, drivers, net, memo):
    start = net
    seen = []
    while net not in memo:
        seen.append(net)
        if net.startswith("1'b"):
            raise ScanError(f"a clock net is tied to {net}")
        driver = drivers.get(net)
        if driver is None:
            raise ScanError(f"clock net {net} has no driver")
        if driver[0] == "port":
            memo[net] = (driver[1], False)
            break
        instance, master, connections = netlist.instances[driver[0]]
        model = model_for(master, models)
        if model.kind == "buffer":
            net = single_net(netlist, instance, connections, model.input)
        elif model.kind == "inverter":
            net = single_net(netlist, instance, connections, model.input)
            seen.append(None)
        elif model.kind == "clock_gate":
            net = single_net(netlist, instance, connections, "CLK")
        else:
            raise ScanError(f"clock net {start} passes through {instance} ({master})")
    root, phase = memo[net]
    # Fill the memo backwards, flipping the phase at each inverter passed
    for item in reversed(seen):
        if item is None:
            phase = not phase
        else:
            memo[item] = (root, phase)
    return memo[start]


def trace_chains(netlist, models, drivers, scan_in, scan_out):
    port_bits = {port: bits for port, direction, bits in netlist.ports}
    for port in (scan_in, scan_out):
        if port not in port_bits:
            raise ScanError(f"the netlist has no port {port}")
        expected = range_bits(port, (len(port_bits[port]) - 1, 0)) if len(port_bits[port]) > 1 else [port]
        if port_bits[port] != expected:
            raise ScanError(f"port {port} must be declared [N-1:0]")
    inputs = {bit: index for index, bit in enumerate(reversed(port_bits[scan_in]))}
    outputs = list(reversed(port_bits[scan_out]))
    chains = []
    on_chain = set()
    clock_memo = {}
    for index, bit in enumerate(outputs):
        net = netlist.find(bit)
        flops = []
        cells = []
        buffers = 0
        inverters = 0
        inverting = False
        clocks = set()
        while True:
            if net.startswith("1'b"):
                raise ScanError(f"chain {index} is tied to {net} after {len(flops)} flops")
            driver = drivers.get(net)
            if driver is None:
                raise ScanError(f"chain {index} reaches a net without driver after {len(flops)} flops")
            if driver[0] == "port":
                if driver[1] not in inputs:
                    raise ScanError(f"chain {index} starts at port {driver[1]}")
                start = inputs[driver[1]]
                break
            instance, master, connections = netlist.instances[driver[0]]
            model = model_for(master, models)
            if model.kind in ("buffer", "inverter"):
                buffers += model.kind == "buffer"
                inverters += model.kind == "inverter"
                inverting ^= model.kind == "inverter"
                net = single_net(netlist, instance, connections, model.input)
            elif model.kind == "scan_flop" and driver[1] == model.output:
                if driver[0] in on_chain:
                    raise ScanError(f"chain {index} meets {instance} twice or shares it with another chain")
                on_chain.add(driver[0])
                flops.append(instance)
                inverting ^= model.inverting
                cells.append((driver[0], inverting))
                clock = trace_clock(netlist, models, drivers,
                                    single_net(netlist, instance, connections, "CLK"), clock_memo)
                if clock[1]:
                    raise ScanError(f"{instance} on chain {index} is clocked by the inverse of {clock[0]}")
                clocks.add(clock[0])
                net = single_net(netlist, instance, connections, "SI")
            else:
                raise ScanError(f"chain {index} passes through {instance} ({master}, pin {driver[1]})")
        if start != index:
            raise ScanError(f"{scan_out}[{index}] is reached from {scan_in}[{start}]")
        if len(clocks) > 1:
            raise ScanError(f"chain {index} mixes the clocks {', '.join(sorted(clocks))}")
        chains.append({"index": index, "length": len(flops), "buffers": buffers, "inverters": inverters,
                       "inverting": inverting, "clock": clocks.pop() if clocks else None,
                       "first": flops[-1] if flops else None, "cells": cells})
    scan_flops = [index for index, (_, master, _) in enumerate(netlist.instances)
                  if models[master].kind == "scan_flop"]
    off_chain = [netlist.instances[index][0] for index in scan_flops if index not in on_chain]
    unscanned = [instance for instance, master, _ in netlist.instances if models[master].kind == "register"]
    return chains, len(scan_flops), off_chain, unscanned


# TESTBENCH
def chain_pattern(chain, chains):
    width = max(1, (chains - 1).bit_length())
    bits = [position % 2 for position in range(16)]
    bits += [0, 0, 1, 1, 0, 0, 1, 1]
    bits += [1] + [chain >> shift & 1 for shift in range(width - 1, -1, -1)] + [1]
    bits += [1 if position == chain else 0 for position in range(chains)]
    bits += [0, 0, 0, 0]
    return bits


def write_testbench(path, top, netlist, chains, scan_in, scan_out, scan_enable, test_mode, settings,
                    clocks, period):
    count = len(chains)
    patterns = [chain_pattern(chain["index"], count) for chain in chains]
    pattern_bits = len(patterns[0])
    cycles = max(chain["length"] for chain in chains) + pattern_bits
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    lines.append(f"  localparam int CHAINS = {count};")
    lines.append(f"  localparam int PATTERN_BITS = {pattern_bits};")
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append(f"  localparam real HALF = {period / 2.0};")
    lines.append(f"  localparam real SETTLE = {period * 0.4};")
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    lines.append(f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};")
    polarity = ", ".join("1'b1" if chain["inverting"] else "1'b0" for chain in chains)
    lines.append(f"  localparam bit INVERTING [CHAINS] = '{{{polarity}}};")
    lines.append("  // Bit 0 of each pattern is shifted in first")
    lines.append(f"  localparam logic [PATTERN_BITS-1:0] PATTERN [CHAINS] = '{{")
    for position, bits in enumerate(patterns):
        text = "".join(str(bit) for bit in reversed(bits))
        lines.append(f"    {pattern_bits}'b{text}{',' if position + 1 < count else ''}")
    lines.append("  };")
    lines.append("")
    lines.append("  logic clock = 1'b0;")
    lines.append(f"  logic [CHAINS-1:0] chain_in = '0;")
    lines.append(f"  wire [CHAINS-1:0] chain_out;")
    lines.append("  int errors [CHAINS];")
    lines.append("")
    connections = []
    for port, direction, bits in netlist.ports:
        width = f"[{len(bits) - 1}:0] " if len(bits) > 1 or bits[0] != port else ""
        if port == scan_in:
            connections.append(f".{port}(chain_in)")
        elif port == scan_out:
            connections.append(f".{port}(chain_out)")
        elif port in clocks:
            connections.append(f".{port}(clock)")
        elif direction == "input":
            value = 1 if port in (scan_enable, test_mode) else settings.get(port, 0)
            connections.append(f".{port}({len(bits)}'d{value})")
        else:
            lines.append(f"  wire {width}open_{port};")
            connections.append(f".{port}(open_{port})")
    lines.append("")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines.append("  );")
    lines.append("""
  initial begin
    logic expected;
    int offset;
    for (int chain = 0; chain < CHAINS; chain++)
      errors[chain] = 0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        chain_in[chain] = cycle < PATTERN_BITS ? PATTERN[chain][cycle] : 1'b0;
      #(SETTLE);
      for (int chain = 0; chain < CHAINS; chain++) begin
        offset = cycle - LENGTH[chain];
        if (offset >= 0 && offset < PATTERN_BITS) begin
          expected = PATTERN[chain][offset] ^ INVERTING[chain];
          if (chain_out[chain] !== expected) begin
            if (errors[chain] < 4)
              $display("MISMATCH chain %0d cycle %0d bit %0d expected %b got %b", chain, cycle, offset, expected, chain_out[chain]);
            errors[chain]++;
          end
        end
      end
      #(HALF - SETTLE) clock = 1'b1;
      #(HALF) clock = 1'b0;
    end
    for (int chain = 0; chain < CHAINS; chain++)
      $display("RESULT chain %0d errors %0d", chain, errors[chain]);
    $display("SHIFT DONE");
    $finish;
  end

endmodule""")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return cycles, pattern_bits


def write_cells(path, masters, models, primitives, model_files):
    given = {os.path.abspath(path) for path in model_files}
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/10ps\n\n")
        for text in primitives.values():
            handle.write(text + "\n\n")
        for master in sorted(masters):
            model = model_for(master, models)
            if os.path.abspath(model.source) not in given:
                handle.write(model.text + "\n\n")


# RESET IN CAPTURE
def gate_value(operator, values):
    if operator in ("buf", "not"):
        value = values[0]
    elif operator in ("and", "nand"):
        value = 0 if 0 in values else None if None in values else 1
    elif operator in ("or", "nor"):
        value = 1 if 1 in values else None if None in values else 0
    else:
        value = None if None in values else sum(values) % 2
    if value is not None and operator in ("not", "nand", "nor", "xnor"):
        value ^= 1
    return value


class Evaluator:
    """Three-valued levels of the netlist's nets in one capture cycle, None standing for unknown."""

    def __init__(self, netlist, models, drivers, inputs, state):
        self.netlist = netlist
        self.models = models
        self.drivers = drivers
        self.inputs = inputs         # port bit: level
        self.state = state           # flop index: stored level
        self.levels = {}

    def net(self, net):
        net = self.netlist.find(net)
        if net.startswith("1'b"):
            return int(net[3])
        if net in self.levels:
            return self.levels[net]
        self.levels[net] = None
        driver = self.drivers.get(net)
        if driver is None:
            level = None
        elif driver[0] == "port":
            level = self.inputs.get(driver[1])
        else:
            instance, master, connections = self.netlist.instances[driver[0]]
            model = model_for(master, self.models)
            if model.kind in ("scan_flop", "register"):
                stored = self.state.get(driver[0])
                level = None if stored is None else stored ^ driver[1].endswith("N")
            elif model.kind == "clock_gate" or driver[1] not in model.network:
                level = None
            else:
                level = self.cell(model, connections, driver[1], {})
        self.levels[net] = level
        return level

    def pin(self, connections, pin):
        bits = connections.get(pin)
        return self.net(bits[0]) if bits and len(bits) == 1 else None

    def cell(self, model, connections, wire, known):
        if wire in known:
            return known[wire]
        if wire in ("1'b0", "1'b1"):
            return int(wire[3])
        if wire in model.network:
            operator, arguments = model.network[wire]
            level = gate_value(operator, [self.cell(model, connections, argument, known) for argument in arguments])
        elif model.directions.get(wire) == "input":
            level = self.pin(connections, wire)
        else:
            level = None
        known[wire] = level
        return level

    def capture(self, index, gates):
        """Level that flop index holds after the capture edge."""
        instance, master, connections = self.netlist.instances[index]
        enable = self.pin(connections, "SE")
        data = self.pin(connections, "D")
        shifted = self.pin(connections, "SI")
        taken = data if enable == 0 else shifted if enable == 1 else data if data == shifted else None
        clocked = 1
        for gate in gates:
            _, _, gate_connections = self.netlist.instances[gate]
            clocked = gate_value("and", [clocked, gate_value("or", [self.pin(gate_connections, pin)
                                                                    for pin in ("ENA", "SE")
                                                                    if pin in gate_connections])])
        old = self.state.get(index)
        if clocked == 1:
            return taken
        if clocked == 0:
            return old
        return taken if taken == old else None


def clock_gates_of(netlist, models, drivers, net):
    gates = []
    net = netlist.find(net)
    while True:
        driver = drivers.get(net)
        if driver is None or driver[0] == "port":
            return gates
        instance, master, connections = netlist.instances[driver[0]]
        model = model_for(master, models)
        if model.kind in ("buffer", "inverter"):
            net = single_net(netlist, instance, connections, model.input)
        elif model.kind == "clock_gate":
            gates.append(driver[0])
            net = single_net(netlist, instance, connections, "CLK")
        else:
            return gates


def register_of(instance):
    name = instance.lstrip("\\").split("$")[0]
    return re.sub(r"\[\d+\]", "", name)


def port_levels(netlist, values):
    levels = {}
    for port, direction, bits in netlist.ports:
        if direction != "input" or port not in values:
            continue
        for position, bit in enumerate(bits):
            match = re.search(r"\[(\d+)\]$", bit)
            shift = int(match.group(1)) if match else len(bits) - 1 - position
            levels[bit] = None if values[port] is None else values[port] >> shift & 1
    return levels


def bits_literal(bits):
    return f"{len(bits)}'b" + "".join(str(bit) for bit in reversed(bits))


def write_capture_bench(path, top, netlist, chains, names, shift_values, capture_values, clocks, capture_clock,
                        reset, timing, stream, expected, compared):
    count = len(chains)
    cycles = len(stream[0])
    period = timing["period"]
    lines = ["`timescale 1ns/1ps", "", "module reset_capture_tb;", ""]
    lines.append(f"  localparam int CHAINS = {count};")
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append(f"  localparam real HALF = {period / 2.0};")
    lines.append(f"  localparam real INPUT_DELAY = {timing['input']};")
    lines.append(f"  localparam real SAMPLE_AHEAD = {timing['sample']};")
    lines.append(f"  localparam real RESET_SETUP = {timing['setup']};")
    lines.append(f"  localparam real RESET_HOLD = {timing['hold']};")
    lines.append(f"  localparam real KEEP_OUT = {timing['keep_out']};")
    lines.append("")
    lines.append("  // Bit k of STREAM goes in before shift edge k, bit k of EXPECTED comes out before shift-out edge k")
    for label, table in (("STREAM", stream), ("EXPECTED", expected), ("COMPARED", compared)):
        lines.append(f"  localparam logic [CYCLES-1:0] {label} [CHAINS] = '{{")
        for position, bits in enumerate(table):
            lines.append(f"    {bits_literal(bits)}{',' if position + 1 < count else ''}")
        lines.append("  };")
    lines.append("")
    lines.append("  logic capture_clock = 1'b0;")
    lines.append("  logic other_clock = 1'b0;")
    lines.append("  logic reset_pin = 1'b1;")
    lines.append("  logic scan_enable = 1'b1;")
    lines.append("  logic capture = 1'b0;")
    lines.append("  logic [CHAINS-1:0] chain_in = '0;")
    lines.append("  wire [CHAINS-1:0] chain_out;")
    lines.append("  int errors [CHAINS];")
    lines.append("  int protocol_errors = 0;")
    lines.append("  realtime last_edge = -1.0e9;")
    lines.append("  realtime last_change = -1.0e9;")
    connections = []
    for port, direction, bits in netlist.ports:
        width = f"[{len(bits) - 1}:0] " if len(bits) > 1 or bits[0] != port else ""
        if port == names["scan_in"]:
            connections.append(f".{port}(chain_in)")
        elif port == names["scan_out"]:
            connections.append(f".{port}(chain_out)")
        elif port == capture_clock:
            connections.append(f".{port}(capture_clock)")
        elif port in clocks:
            connections.append(f".{port}(other_clock)")
        elif port == reset:
            connections.append(f".{port}(reset_pin)")
        elif port == names["scan_enable"]:
            connections.append(f".{port}(scan_enable)")
        elif direction == "input":
            shift = 1 if port == names["test_mode"] else shift_values.get(port, 0)
            held = 1 if port == names["test_mode"] else capture_values.get(port, shift)
            if held == shift:
                connections.append(f".{port}({len(bits)}'d{shift})")
            else:
                connections.append(f".{port}(capture ? {len(bits)}'d{held} : {len(bits)}'d{shift})")
        else:
            lines.append(f"  wire {width}open_{port};")
            connections.append(f".{port}(open_{port})")
    lines.append("")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines.append("  );")
    lines.append("""
  // PROTOCOL MONITOR
  always @(posedge capture_clock) begin
    if ($realtime - last_change < KEEP_OUT) begin
      $display("PROTOCOL reset pin changed %0.3f ns before a capture clock edge at %0.3f ns", $realtime - last_change, $realtime);
      protocol_errors++;
    end
    last_edge = $realtime;
  end

  always @(reset_pin) begin
    if ($realtime - last_edge < KEEP_OUT) begin
      $display("PROTOCOL reset pin changed %0.3f ns after a capture clock edge at %0.3f ns", $realtime - last_edge, $realtime);
      protocol_errors++;
    end
    last_change = $realtime;
  end

  // SHIFT IN, CAPTURE, SHIFT OUT
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      chain_in[chain] = STREAM[chain][0];
    end
    #(2.0 * HALF);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      {capture_clock, other_clock} = 2'b11;
      #(INPUT_DELAY);
      for (int chain = 0; chain < CHAINS; chain++)
        chain_in[chain] = cycle + 1 < CYCLES ? STREAM[chain][cycle + 1] : 1'b0;
      if (cycle + 1 == CYCLES) begin
        scan_enable = 1'b0;
        capture = 1'b1;
      end
      #(HALF - INPUT_DELAY) {capture_clock, other_clock} = 2'b00;
      if (cycle + 1 < CYCLES)
        #(HALF);
    end

    // The other clock stays low through the capture cycle
    fork
      begin
        #(HALF - RESET_SETUP) reset_pin = 1'b0;
        #(RESET_SETUP + RESET_HOLD) reset_pin = 1'b1;
      end
      begin
        #(HALF) capture_clock = 1'b1;
        #(INPUT_DELAY);
        scan_enable = 1'b1;
        capture = 1'b0;
        #(HALF - INPUT_DELAY) capture_clock = 1'b0;
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
          #(HALF - SAMPLE_AHEAD);
          for (int chain = 0; chain < CHAINS; chain++) begin
            if (COMPARED[chain][cycle] && chain_out[chain] !== EXPECTED[chain][cycle]) begin
              if (errors[chain] < 4)
                $display("MISMATCH chain %0d bit %0d expected %b got %b", chain, cycle, EXPECTED[chain][cycle], chain_out[chain]);
              errors[chain]++;
            end
          end
          #(SAMPLE_AHEAD) {capture_clock, other_clock} = 2'b11;
          #(HALF) {capture_clock, other_clock} = 2'b00;
        end
      end
    join
    for (int chain = 0; chain < CHAINS; chain++)
      $display("RESULT chain %0d errors %0d", chain, errors[chain]);
    $display("PROTOCOL errors %0d", protocol_errors);
    $display("CAPTURE DONE");
    $finish;
  end

endmodule""")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def reset_capture(args, top, netlist, models, drivers, chains, settings, clocks, cells):
    reset = args.capture_reset
    period = args.period_ns
    timing = {"period": period, "input": 0.2 * period, "sample": 0.1 * period, "keep_out": args.keep_out_ns,
              "setup": period / 2.0 if args.reset_setup_ns is None else args.reset_setup_ns,
              "hold": period / 2.0 if args.reset_hold_ns is None else args.reset_hold_ns}
    if timing["setup"] > period / 2.0 or timing["setup"] + timing["hold"] <= 0:
        raise ScanError(f"{reset} must fall at most {period / 2.0:g} ns before the capture edge and rise after it falls")
    port_names = {port for port, _, _ in netlist.ports}
    for port in [reset, args.capture_clock] + list(args.capture_values):
        if port not in port_names:
            raise ScanError(f"the netlist has no port {port}")
    captured = [chain for chain in chains if chain["clock"] == args.capture_clock]
    if not captured:
        raise ScanError(f"no chain shifts on {args.capture_clock}")

    # CAPTURE LEVELS
    values = {port: settings.get(port, 0) for port, direction, _ in netlist.ports if direction == "input"}
    values.update(args.capture_values)
    values[args.scan_enable] = 0
    values[args.test_mode] = 1
    values[args.scan_in] = 0
    for clock in clocks:
        values[clock] = None
    low = port_levels(netlist, dict(values, **{reset: 0}))
    high = port_levels(netlist, dict(values, **{reset: 1}))

    # RESET VALUES FROM THE NETLIST AND THE RTL
    flops = []
    for chain in captured:
        for distance, (index, polarity) in enumerate(chain["cells"]):
            instance, _, connections = netlist.instances[index]
            gates = clock_gates_of(netlist, models, drivers, single_net(netlist, instance, connections, "CLK"))
            flops.append({"chain": chain, "distance": distance, "index": index, "polarity": polarity,
                          "register": register_of(instance), "gates": gates})
    unknown = Evaluator(netlist, models, drivers, low, {})
    for flop in flops:
        flop["derived"] = unknown.capture(flop["index"], flop["gates"])
        keys = [key for key in args.reset_values
                if flop["register"] == key or flop["register"].startswith(key + ".")]
        flop["listed"] = args.reset_values[max(keys, key=len)] if keys else None
        flop["reset"] = flop["listed"] if flop["listed"] is not None else flop["derived"]

    failed = False
    print(f"capture with {reset} low: one {args.capture_clock} edge with {args.scan_enable} low and the other clocks "
          f"stopped, {reset} falling at {-timing['setup']:+g} ns and rising at {timing['hold']:+g} ns from the edge")
    print(f"{args.capture_clock} flops and their reset values (netlist from an unknown state, RTL as listed):")
    groups = {}
    for flop in flops:
        groups.setdefault(flop["register"], []).append(flop)
    for register, members in sorted(groups.items()):
        derived = sorted({"none" if flop["derived"] is None else str(flop["derived"]) for flop in members})
        listed = sorted({"none" if flop["listed"] is None else str(flop["listed"]) for flop in members})
        wrong = [flop for flop in members if flop["listed"] is not None and flop["derived"] != flop["listed"]]
        unlisted = [flop for flop in members if flop["listed"] is None and flop["derived"] is not None]
        verdict = ""
        if wrong:
            verdict = f", FAIL: {len(wrong)} flops not reset to the RTL value"
        elif unlisted:
            verdict = ", FAIL: reset in the netlist but not in the RTL list"
        failed |= bool(wrong or unlisted)
        print(f"  {register}: {len(members)} flops, netlist {'/'.join(derived)}, RTL {'/'.join(listed)}{verdict}")
    for key in args.reset_values:
        if not any(flop["register"] == key or flop["register"].startswith(key + ".") for flop in flops):
            print(f"  {key}: listed with a reset value but no {args.capture_clock} flop has that name, FAIL")
            failed = True
    checked = [flop for flop in flops if flop["reset"] is not None]
    by_index = {flop["index"]: flop for flop in flops}

    # PATTERN
    random = Random(1)
    cycles = max(chain["length"] for chain in chains)
    stream = [[random.randint(0, 1) for _ in range(cycles)] for _ in chains]
    expected = [[0] * cycles for _ in chains]
    compared = [[0] * cycles for _ in chains]
    state = {}
    for position, chain in enumerate(chains):
        for distance, (index, polarity) in enumerate(chain["cells"]):
            cycle = cycles - chain["length"] + distance
            if index in by_index:
                # Load every flop with the opposite of its reset value, and the flops without reset with 1, so that
                # the reset synchronizer itself is out of reset and the reset can only come from the pin
                flop = by_index[index]
                stored = 1 if flop["reset"] is None else 1 - flop["reset"]
                stream[position][cycle] = stored ^ chain["inverting"] ^ polarity
            else:
                expected[position][distance] = stream[position][cycle] ^ chain["inverting"]
                compared[position][distance] = 1
            state[index] = stream[position][cycle] ^ chain["inverting"] ^ polarity
    for flop in checked:
        position = chains.index(flop["chain"])
        expected[position][flop["distance"]] = flop["reset"] ^ flop["polarity"]
        compared[position][flop["distance"]] = 1

    # Without the pin's reset, flops that would reach their reset value anyway show nothing
    released = Evaluator(netlist, models, drivers, high, state)
    showing = [flop for flop in checked if released.capture(flop["index"], flop["gates"]) not in (None, flop["reset"])]
    shown = {flop["index"] for flop in showing}
    silent = sorted({flop["register"] for flop in checked if flop["index"] not in shown})
    print(f"with {reset} high the capture would leave {len(showing)} of the {len(checked)} reset flops off their "
          f"reset value{', FAIL' if not showing else ''}"
          f"{' (not shown: ' + ', '.join(silent) + ')' if silent and showing else ''}")
    failed |= not showing

    # SIMULATION
    out = os.path.join(os.path.abspath(args.out), "reset_capture")
    os.makedirs(out, exist_ok=True)
    bench = os.path.join(out, "reset_capture_tb.sv")
    files = os.path.join(out, "files.f")
    log = os.path.join(out, "simulation.log")
    names = {"scan_in": args.scan_in, "scan_out": args.scan_out, "scan_enable": args.scan_enable,
             "test_mode": args.test_mode}
    write_capture_bench(bench, top, netlist, chains, names, settings, args.capture_values, clocks,
                        args.capture_clock, reset, timing, stream, expected, compared)
    macro_models = [os.path.abspath(path) for path in args.model]
    with open(files, "w") as handle:
        handle.write("\n".join([cells] + macro_models + [os.path.abspath(args.netlist), bench]) + "\n")
    command = [word.format(files=files, top="reset_capture_tb") for word in shlex.split(args.simulator)]
    print(f"simulation: {' '.join(command)}, {2 * cycles + 1} cycles at {period:g} ns")
    try:
        result = subprocess.run(command, cwd=out, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=args.timeout)
        output = result.stdout
        code = result.returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        output = str(error)
        code = None
    with open(log, "w") as handle:
        handle.write(output)
    results = {int(chain): int(errors) for chain, errors in re.findall(r"^RESULT chain (\d+) errors (\d+)", output, re.M)}
    protocol = re.search(r"^PROTOCOL errors (\d+)", output, re.M)
    if code != 0 or not re.search(r"^CAPTURE DONE", output, re.M):
        print(f"simulation failed (exit {code}), see {log}")
        for line in output.strip().splitlines()[-5:]:
            print(f"  {line}")
        failed = True
    for line in re.findall(r"^(?:MISMATCH|PROTOCOL reset pin) .*", output, re.M)[:20]:
        match = re.match(r"MISMATCH chain (\d+) bit (\d+)", line)
        if match:
            chain = next(chain for chain in chains if chain["index"] == int(match.group(1)))
            instance = netlist.instances[chain["cells"][int(match.group(2))][0]][0].lstrip("\\")
            line += f" ({instance})"
        print(f"  {line}")
    for position, chain in enumerate(chains):
        errors = results.get(chain["index"])
        if errors is None:
            print(f"chain {chain['index']}: no result")
            failed = True
            continue
        verdict = "PASS" if errors == 0 else "FAIL"
        failed |= errors != 0
        if chain in captured:
            count = sum(compared[position])
            print(f"chain {chain['index']}: {count} flops at their reset value, {chain['length'] - count} without "
                  f"reset not compared, {errors} wrong, {verdict}")
        else:
            print(f"chain {chain['index']}: {chain['length']} flops kept their data through the capture, "
                  f"{errors} wrong, {verdict}")
    if protocol is None:
        print("protocol: no result")
        failed = True
    else:
        violations = int(protocol.group(1))
        failed |= violations != 0
        print(f"protocol: {violations} changes of {reset} within {timing['keep_out']:g} ns of a {args.capture_clock} "
              f"edge, {'PASS' if violations == 0 else 'FAIL'}")
    return failed



def main():
    parser = argparse.ArgumentParser(description="scan shift simulation of every chain of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True, help="folder for the testbench, models and log")
    parser.add_argument("--simulator", required=True,
                        help="command with {files} (file list) and {top} (testbench module)")
    parser.add_argument("--cell-models", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                              "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--model", action="append", default=[], help="model of a macro, repeated")
    parser.add_argument("--top")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--spare-flops", default="", help="a name pattern of spare flops that stand on no chain by the plan")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--test-mode", default="scan_mode")
    parser.add_argument("--set", action="append", default=[], metavar="PORT=VALUE",
                        help="level of another input during shift, default 0")
    parser.add_argument("--period-ns", type=float, default=10.0)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds the simulation may take")
    parser.add_argument("--capture-reset", help="reset pin held low across one capture edge between two shifts")
    parser.add_argument("--capture-clock", help="the clock pulsed in that capture, the others stay low")
    parser.add_argument("--capture-set", action="append", default=[], metavar="PORT=VALUE",
                        help="level of another input during the capture, default its shift level")
    parser.add_argument("--reset-value", action="append", default=[], metavar="REGISTER=VALUE",
                        help="value that the RTL gives a register of the capture clock under that reset")
    parser.add_argument("--reset-setup-ns", type=float, help="time from the reset's fall to the capture edge")
    parser.add_argument("--reset-hold-ns", type=float, help="time from the capture edge to the reset's rise")
    parser.add_argument("--keep-out-ns", type=float, default=1.0,
                        help="the reset pin is stable this long before and after every edge of its clock")
    args = parser.parse_args()

    try:
        settings = {}
        for item in args.set:
            port, _, value = item.partition("=")
            if not value.isdigit():
                raise ScanError(f"--set {item}: the value must be a number")
            settings[port] = int(value)
        args.capture_values = {}
        for item in args.capture_set:
            port, _, value = item.partition("=")
            if not value.isdigit():
                raise ScanError(f"--capture-set {item}: the value must be a number")
            args.capture_values[port] = int(value)
        args.reset_values = {}
        for item in args.reset_value:
            register, _, value = item.partition("=")
            if value not in ("0", "1"):
                raise ScanError(f"--reset-value {item}: the value must be 0 or 1")
            args.reset_values[register] = int(value)
        if bool(args.capture_reset) != bool(args.capture_clock):
            raise ScanError("--capture-reset and --capture-clock go together")

        models, primitives = read_models(args.cell_models, args.model)
        modules = parse_modules(args.netlist)
        if args.top:
            top = args.top
        else:
            used = {name_of(tokens[0]) for module in modules.values() for tokens in module.statements if tokens}
            tops = [name for name in modules if name not in used]
            if len(tops) != 1:
                raise ScanError(f"expected one top module, found {', '.join(tops) or 'none'}")
            top = tops[0]
        if top not in modules:
            raise ScanError(f"the netlist has no module {top}")
        netlist = Netlist()
        elaborator = Elaborator(modules, netlist)
        elaborator.elaborate(top, "", {}, True)
        port_names = {port for port, _, _ in netlist.ports}
        for port in list(settings) + [args.scan_enable, args.test_mode]:
            if port not in port_names:
                raise ScanError(f"the netlist has no port {port}")
        drivers = build_drivers(netlist, models)
        chains, scan_flops, off_chain, unscanned = trace_chains(netlist, models, drivers, args.scan_in, args.scan_out)
    except (ScanError, IndexError, ValueError) as error:
        print(f"error: {error}")
        print("FAIL")
        return 1

    def listing(names):
        return f" ({', '.join(names[:5])}{' ...' if len(names) > 5 else ''})" if names else ""

    failed = False
    print(f"netlist {args.netlist}: top {top}, {len(netlist.instances)} cells, {scan_flops} scan flops")
    for chain in chains:
        polarity = "inverting" if chain["inverting"] else "non-inverting"
        empty = ", FAIL: no flop" if chain["length"] == 0 else ""
        failed |= chain["length"] == 0
        print(f"chain {chain['index']}: {args.scan_in}[{chain['index']}] to {args.scan_out}[{chain['index']}], "
              f"{chain['length']} flops, {chain['buffers']} buffers, {chain['inverters']} inverters, "
              f"clock {chain['clock']}, {polarity}{empty}")
    # The spare flops of release 1.3 stand on no chain by the plan (doc/plan.rst, Spare cells), which
    # scripts/spare_check.py holds; any other scan flop off the chains fails
    spares = [name for name in off_chain if fnmatch.fnmatchcase(name, args.spare_flops)] if args.spare_flops else []
    off_chain = [name for name in off_chain if name not in spares]
    print(f"scan flops on no chain: {len(off_chain)}{listing(off_chain)}")
    if args.spare_flops:
        print(f"spare flops on no chain, apart: {len(spares)}")
    print(f"registers without scan: {len(unscanned)}{listing(unscanned)}")
    failed |= bool(off_chain or unscanned)
    clocks = sorted({chain["clock"] for chain in chains if chain["clock"]})

    # SIMULATION
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    cells = os.path.join(out, "cells.v")
    bench = os.path.join(out, "scan_shift_tb.sv")
    files = os.path.join(out, "files.f")
    log = os.path.join(out, "simulation.log")
    try:
        write_cells(cells, elaborator.masters, models, primitives, args.model)
    except (ScanError, IndexError, ValueError) as error:
        print(f"error: {error}")
        print("FAIL")
        return 1
    cycles, pattern_bits = write_testbench(bench, top, netlist, chains, args.scan_in, args.scan_out,
                                           args.scan_enable, args.test_mode, settings, clocks, args.period_ns)
    macro_models = [os.path.abspath(path) for path in args.model]
    with open(files, "w") as handle:
        handle.write("\n".join([cells] + macro_models + [os.path.abspath(args.netlist), bench]) + "\n")
    command = [word.format(files=files, top="scan_shift_tb") for word in shlex.split(args.simulator)]
    print(f"simulation: {' '.join(command)}, {cycles} cycles at {args.period_ns:g} ns")
    try:
        result = subprocess.run(command, cwd=out, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=args.timeout)
        output = result.stdout
        code = result.returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        output = str(error)
        code = None
    with open(log, "w") as handle:
        handle.write(output)
    results = {int(chain): int(errors) for chain, errors in re.findall(r"^RESULT chain (\d+) errors (\d+)", output, re.M)}
    done = re.search(r"^SHIFT DONE", output, re.M) is not None
    if code != 0 or not done:
        print(f"simulation failed (exit {code}), see {log}")
        for line in output.strip().splitlines()[-5:]:
            print(f"  {line}")
        failed = True
    for line in re.findall(r"^MISMATCH .*", output, re.M)[:20]:
        print(f"  {line}")
    for chain in chains:
        errors = results.get(chain["index"])
        if errors is None:
            print(f"chain {chain['index']}: no result")
            failed = True
        else:
            verdict = "PASS" if errors == 0 else "FAIL"
            failed |= errors != 0
            print(f"chain {chain['index']}: {pattern_bits} bits out after {chain['length']} cycles, "
                  f"{errors} wrong, {verdict}")

    if args.capture_reset:
        try:
            failed |= reset_capture(args, top, netlist, models, drivers, chains, settings, clocks, cells)
        except (ScanError, IndexError, ValueError, RecursionError) as error:
            print(f"error: {error}")
            failed = True
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
